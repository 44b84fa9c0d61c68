# Runs one script of the hand-off views, or of their read-back, under laypnr. The run
# ends by the checks in VIEW_CHECKS, and --no-guess stops it where a constraint matches
# nothing or a value is guessed.

# Inputs are timed one by one, as sign-off times them. Timed jointly, the slices'
# broadcast inputs warn at every pin of their timing views (STA-3792).
set_joint_inputs 0

# The timing model leaves out the bounds between core_clk and reg_clk (LPN-0006). An
# arc of the model starts at a port or a clock pin, and the clock that launches an
# input is known only in the chip, whose constraints set those bounds. A run may allow
# more messages in VIEW_ALLOW, with its reason beside the call.
set allowed {LPN-0006}
if {[info exists ::env(VIEW_ALLOW)]} { lappend allowed {*}$::env(VIEW_ALLOW) }
check_run -allow $allowed $::env(VIEW_CHECKS)
source $::env(VIEW_SCRIPT)
