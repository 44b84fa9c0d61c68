# Runs one layout script of the top, or of the slice's hand-off views, under laypnr.
# The run ends by the checks in LAYOUT_CHECKS, and --no-guess stops it where a
# constraint matches nothing or a value is guessed.

# The slices' command and injection inputs are one broadcast net each. Timed jointly,
# laypnr warns on every such pin of a timing model (STA-3792), so inputs are timed one
# by one, as sign-off does.
set_joint_inputs 0

# laypnr's repairs also buffer nets against crosstalk, which no limit of ours asks for.
# At the top's global route that came to 3,274 buffers for no gain in slack, so the cure
# is turned off. The setting is kept in the database, so it follows every read_db.
trace add execution read_db leave {apply {args { set_signoff_parts -noise_cures 0 }}}

# The kit's FF view of XOR2x2 and XNOR2x2 (RVT) holds a non-unate arc beside the two
# unate ones that the SS view has. The cell is linked to the SS view, so that extra arc
# is passed by at FF (STA-1122), and the unate arcs still time it. With two corners a
# command that names none, such as all_registers, takes the first (STA-1556), which
# is the slow one. The technology LEF gives M5 and Pad density limits, which no step of
# the router holds (DRT-9890); the kit leaves density to fill, and the block has none.
check_run -allow {STA-1122 STA-1556 DRT-9890} $::env(LAYOUT_CHECKS)
source $::env(LAYOUT_SCRIPT)
