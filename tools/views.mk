# Hand-off views and their read-back with laypnr, from the finished databases

VIEWS_DIR := $(BUILD)/views
VIEWS_THREADS := 4
VIEW_TOP_DB := $(BUILD)/stats_engine/final/stats_engine.odb
VIEW_SLICE_DB := $(BUILD)/stats_slice/finish/stats_slice.odb
VIEW_SLICE_VIEWS := $(BUILD)/stats_slice/abstract
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS_LOG := $(VIEWS_DIR)/logs
VIEW_RUNNER := tools/views_stage.tcl
# The constraints that the views are written from, up to the mode (release 2.0 has its own)
VIEW_CONSTRAINTS ?= constraints/stats_engine

# $(call views_run,SCRIPT,CHECKS,LOG,SETTINGS)
# SETTINGS are the script's own variables. A failed run leaves no target behind.
define views_run
	@mkdir -p $(VIEWS_LOG)
	@echo "views: $(basename $(notdir $(3)))"
	@FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) $(4) VIEW_SCRIPT=$(1) VIEW_CHECKS="$(2)" \
		laypnr -threads $(VIEWS_THREADS) -no_splash --no-guess -exit -log $(3) tools/views_stage.tcl > /dev/null 2>&1 \
		|| { rm -f $@; grep -v '^\[INFO' $(3) | tail -20; exit 1; }
	@grep -h '^[a-z][a-z -]*: \|^The run ends' $(3) | grep -v '^read \|^wrote \|^generated-by' | sed 's/^/  /'
endef

VIEW_SLICE := VIEW_DESIGN=stats_slice VIEW_DB=$(VIEW_SLICE_DB)
VIEW_TOP := VIEW_DESIGN=stats_engine VIEW_DB=$(VIEW_TOP_DB)

# Netlists
$(VIEWS_DIR)/stats_slice.v $(VIEWS_DIR)/stats_slice_supplies.v &: $(VIEWS_DIR)/inputs/slice.sha flow/views/netlist.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/netlist.tcl,,$(VIEWS_LOG)/netlist_slice.log,$(VIEW_SLICE))

$(VIEWS_DIR)/stats_engine.v $(VIEWS_DIR)/stats_engine_supplies.v &: $(VIEWS_DIR)/inputs/top.sha flow/views/netlist.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/netlist.tcl,,$(VIEWS_LOG)/netlist_top.log,$(VIEW_TOP))

# Scan chains, the slice's first since the top's chains pass through them
$(VIEWS_DIR)/stats_slice_scan.def $(VIEWS_DIR)/stats_slice_scan.txt &: $(VIEWS_DIR)/inputs/slice.sha flow/views/scan_chains.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/scan_chains.tcl,,$(VIEWS_LOG)/scan_slice.log,$(VIEW_SLICE))

$(VIEWS_DIR)/stats_engine_scan.def $(VIEWS_DIR)/stats_engine_scan.txt &: $(VIEWS_DIR)/inputs/top.sha \
		flow/views/scan_chains.tcl $(VIEWS_DIR)/stats_slice_scan.txt $(VIEW_RUNNER)
	$(call views_run,flow/views/scan_chains.tcl,,$(VIEWS_LOG)/scan_top.log,$(VIEW_TOP))

# Spare cells of each level, where the release has them
$(VIEWS_DIR)/stats_slice_spares.txt: $(VIEWS_DIR)/inputs/slice.sha flow/views/spares.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/spares.tcl,,$(VIEWS_LOG)/spares_slice.log,$(VIEW_SLICE))

$(VIEWS_DIR)/stats_engine_spares.txt: $(VIEWS_DIR)/inputs/top.sha flow/views/spares.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/spares.tcl,,$(VIEWS_LOG)/spares_top.log,$(VIEW_TOP))

# Abstract
$(VIEWS_DIR)/stats_engine.lef: $(VIEWS_DIR)/inputs/top.sha flow/views/abstract.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/abstract.tcl,,$(VIEWS_LOG)/abstract.log,$(VIEW_TOP))

# Parasitics, one extraction a level
$(VIEWS_DIR)/stats_slice.spef: $(VIEWS_DIR)/inputs/slice.sha flow/views/parasitics.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/parasitics.tcl,routed,$(VIEWS_LOG)/parasitics_slice.log,$(VIEW_SLICE))

$(VIEWS_DIR)/stats_engine.spef: $(VIEWS_DIR)/inputs/top.sha flow/views/parasitics.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/parasitics.tcl,routed,$(VIEWS_LOG)/parasitics_top.log,$(VIEW_TOP))

# Constraints, one session a mode and corner
# $(call view_constraints,MODE,CORNER)
define view_constraints
$(VIEWS_DIR)/stats_engine_$(1)_$(2).sdc: $(VIEWS_DIR)/inputs/top.sha $(VIEWS_DIR)/stats_engine.spef \
		flow/views/constraints.tcl flow/views/corner.tcl $(VIEW_CONSTRAINTS)_$(1).sdc /opt/signoff/sdc.tcl $(VIEW_RUNNER)
	$$(call views_run,flow/views/constraints.tcl,clocked timed,$(VIEWS_LOG)/constraints_$(1)_$(2).log,$(VIEW_TOP) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_SLICE_VIEWS=$(VIEW_SLICE_VIEWS) VIEW_CONSTRAINTS=$(VIEW_CONSTRAINTS))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# Timing models, one session a corner, since several corners loaded together give
# every view the slow clock to output
# $(call view_timing_model,CORNER)
define view_timing_model
$(VIEWS_DIR)/stats_engine_$(1).lib: $(VIEWS_DIR)/stats_engine_func_$(1).sdc $(VIEWS_DIR)/stats_engine.v $(VIEWS_DIR)/stats_slice.v \
		$(VIEWS_DIR)/stats_engine.spef $(VIEWS_DIR)/stats_slice.spef flow/views/timing_model.tcl flow/views/corner.tcl $(VIEW_RUNNER)
	$$(call views_run,flow/views/timing_model.tcl,clocked timed,$(VIEWS_LOG)/timing_model_$(1).log,VIEW_CORNER=$(1))
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_model,$(corner))))

# Read-back
# The abstract, the netlists and the scan chains in the layout tool, the constraints
# and the timing models in the timer. Each run leaves its lines under readback/.
VIEWS_READBACK := $(VIEWS_DIR)/readback
VIEW_READBACK_CORNERS := slow fast

$(VIEWS_READBACK)/abstract.txt $(VIEWS_READBACK)/views_chip.v &: $(VIEWS_DIR)/stats_engine.lef $(VIEWS_DIR)/stats_engine.v \
		$(VIEWS_DIR)/stats_engine_slow.lib flow/views/readback_abstract.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/readback_abstract.tcl,,$(VIEWS_LOG)/readback_abstract.log,)

$(VIEWS_READBACK)/netlist_logical.txt: $(VIEWS_DIR)/stats_engine.v $(VIEWS_DIR)/stats_slice.v $(VIEWS_DIR)/stats_engine_scan.txt \
		flow/views/readback_netlist.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/readback_netlist.tcl,,$(VIEWS_LOG)/readback_netlist_logical.log,VIEW_CORNER=slow VIEW_NETLIST=logical)

# The netlists with supplies hold the fillers and taps, which have a LEF view only
# (ORD-2011).
$(VIEWS_READBACK)/netlist_supplies.txt: $(VIEWS_DIR)/stats_engine_supplies.v $(VIEWS_DIR)/stats_slice_supplies.v \
		$(VIEWS_DIR)/stats_engine_scan.txt flow/views/readback_netlist.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/readback_netlist.tcl,,$(VIEWS_LOG)/readback_netlist_supplies.log,VIEW_CORNER=slow VIEW_NETLIST=supplies VIEW_ALLOW=ORD-2011)

# The ScanDEF of each level is read onto that level's own database.
$(VIEWS_READBACK)/scan_stats_slice.txt: $(VIEWS_DIR)/stats_slice_scan.def $(VIEWS_DIR)/stats_slice_scan.txt flow/views/readback_scan.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/readback_scan.tcl,,$(VIEWS_LOG)/readback_scan_slice.log,$(VIEW_SLICE))

$(VIEWS_READBACK)/scan_stats_engine.txt: $(VIEWS_DIR)/stats_engine_scan.def $(VIEWS_DIR)/stats_engine_scan.txt flow/views/readback_scan.tcl $(VIEW_RUNNER)
	$(call views_run,flow/views/readback_scan.tcl,,$(VIEWS_LOG)/readback_scan_top.log,$(VIEW_TOP))

# $(call view_constraints_readback,MODE,CORNER)
define view_constraints_readback
$(VIEWS_READBACK)/constraints_signed_$(1)_$(2)_project.txt: $(VIEWS_DIR)/inputs/top.sha $(VIEWS_DIR)/stats_engine.spef \
		$(VIEW_CONSTRAINTS)_$(1).sdc flow/views/readback_constraints.tcl $(VIEW_RUNNER)
	$$(call views_run,flow/views/readback_constraints.tcl,,$(VIEWS_LOG)/readback_signed_$(1)_$(2)_project.log,$(VIEW_TOP) VIEW_SLICE_VIEWS=$(VIEW_SLICE_VIEWS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_FORM=signed VIEW_SDC=project VIEW_CONSTRAINTS=$(VIEW_CONSTRAINTS))

$(VIEWS_READBACK)/signed_$(1)_$(2)_written.log: $(VIEWS_READBACK)/constraints_signed_$(1)_$(2)_project.txt $(VIEWS_DIR)/stats_engine_$(1)_$(2).sdc
	$$(call views_run,flow/views/readback_constraints.tcl,,$(VIEWS_LOG)/readback_signed_$(1)_$(2)_written.log,$(VIEW_TOP) VIEW_SLICE_VIEWS=$(VIEW_SLICE_VIEWS) VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_FORM=signed VIEW_SDC=written)

$(VIEWS_READBACK)/flat_$(1)_$(2)_written.log: $(VIEWS_DIR)/stats_engine_$(1)_$(2).sdc $(VIEWS_DIR)/stats_engine.v $(VIEWS_DIR)/stats_slice.v \
		$(VIEWS_DIR)/stats_engine.spef $(VIEWS_DIR)/stats_slice.spef flow/views/readback_constraints.tcl $(VIEW_RUNNER)
	$$(call views_run,flow/views/readback_constraints.tcl,,$(VIEWS_LOG)/readback_flat_$(1)_$(2).log,VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_FORM=flat VIEW_SDC=written)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_READBACK_CORNERS),$(eval $(call view_constraints_readback,$(mode),$(corner)))))

# $(call view_timing_readback,CORNER)
define view_timing_readback
$(VIEWS_READBACK)/ports_$(1)_model.txt: $(VIEWS_DIR)/stats_engine_$(1).lib $(VIEWS_READBACK)/views_chip.v flow/views/readback_timing.tcl $(VIEW_RUNNER)
	$$(call views_run,flow/views/readback_timing.tcl,,$(VIEWS_LOG)/readback_timing_$(1)_model.log,VIEW_CORNER=$(1) VIEW_SIDE=model)

$(VIEWS_READBACK)/ports_$(1).txt: $(VIEWS_READBACK)/ports_$(1)_model.txt $(VIEWS_DIR)/stats_engine.v $(VIEWS_DIR)/stats_slice.v \
		$(VIEWS_DIR)/stats_engine.spef $(VIEWS_DIR)/stats_slice.spef
	$$(call views_run,flow/views/readback_timing.tcl,,$(VIEWS_LOG)/readback_timing_$(1)_flat.log,VIEW_CORNER=$(1) VIEW_SIDE=flat)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing_readback,$(corner))))

VIEWS_READBACK_RESULTS := $(VIEWS_READBACK)/abstract.txt $(VIEWS_READBACK)/netlist_logical.txt $(VIEWS_READBACK)/netlist_supplies.txt \
	$(VIEWS_READBACK)/scan_stats_slice.txt $(VIEWS_READBACK)/scan_stats_engine.txt \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_READBACK_CORNERS),$(VIEWS_READBACK)/signed_$(mode)_$(corner)_written.log $(VIEWS_READBACK)/flat_$(mode)_$(corner)_written.log)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_READBACK)/ports_$(corner).txt)
