# Layout and the floorplan checks with laypnr, and pictures with openroad

LAYOUT_THREADS ?= 4
PLACE_THREADS ?= 4
LAYOUT_TOOL := $(shell laypnr -version 2>&1 | tail -1)

# $(call layout_stage,DESIGN,STAGE,THREADS)
define layout_stage
	@mkdir -p $(BUILD)/$(1)/$(2)
	@echo "layout of $(1): $(2)"
	@LAYOUT_DESIGN=$(1) LAYOUT_STAGE=$(2) laypnr -threads $(3) -no_splash --no-guess -exit \
		-log $(BUILD)/$(1)/$(2)/$(2).log tools/pnr_stage.tcl > /dev/null 2>&1 \
		|| { grep -v '^\[INFO' $(BUILD)/$(1)/$(2)/$(2).log | tail -20; rm -f $@; exit 1; }
	@grep -h '^worst slack\|^tns' $(BUILD)/$(1)/$(2)/timing.rpt 2>/dev/null || true
endef

# $(call layout_picture,DEF,PNG[,VIEW]), VIEW placement or routed, else taken from the DEF
define layout_picture
	@rm -f $(2)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_VIEW=$(3) \
		openroad -no_splash -exit flow/lib/picture.tcl > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
	@test -s $(2) || { echo "no picture written: $(2)"; exit 1; }
endef

# $(call congestion_picture,DEF,PNG), for either level
define congestion_picture
	@rm -f $(2)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
		openroad -threads 4 -no_splash -exit flow/lib/congestion_picture.tcl > $(basename $(2)).log 2>&1 \
		|| { tail -20 $(basename $(2)).log; exit 1; }
	@test -s $(2) || { echo "no picture written: $(2)"; exit 1; }
endef

# $(call layout_check,SCRIPT,DATABASE_DEF,LOG)
define layout_check
	@CHECK_DEF=$(2) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(3) 2>&1; status=$$?; \
		grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^license' $(3); exit $$status
endef

# $(call layout_case,SCRIPT,ENVIRONMENT,WHAT), which must fail
define layout_case
	@mkdir -p $(BUILD)/layout_cases
	@if $(2) laypnr -threads $(LAYOUT_THREADS) -no_splash --no-guess -exit $(1) > $(BUILD)/layout_cases/last.log 2>&1; \
		then tail -20 $(BUILD)/layout_cases/last.log; echo "FAIL: the flow accepted $(3)"; exit 1; \
		else echo "ok: the flow refused $(3): $$(grep -m1 '^Error\|^\[ERROR' $(BUILD)/layout_cases/last.log)"; fi
endef

# Clock tree, routing and the final stage of the slice
ROUTE_THREADS ?= 8
