# Runs one layout script of the top, or of the slice's hand-off views, under laypnr.
# The run ends by the checks in LAYOUT_CHECKS, and --no-guess stops it where a
# constraint matches nothing or a value is guessed.

# The slices' command and injection inputs are one broadcast net each. Timed jointly,
# laypnr warns on every such pin of a timing model (STA-3792), so inputs are timed one
# by one, as sign-off does.
set_joint_inputs 0

check_run $::env(LAYOUT_CHECKS)
source $::env(LAYOUT_SCRIPT)
