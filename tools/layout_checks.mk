# Own layout and flat timing checks, and the placed views they read, with laypnr

CHECK_LAYOUT_THREADS := 4

# $(call check_layout_run,SCRIPT,ENVIRONMENT,LOG)
check_layout_run = $(2) laypnr -threads $(CHECK_LAYOUT_THREADS) -no_splash -exit $(1) > $(3) 2>&1
