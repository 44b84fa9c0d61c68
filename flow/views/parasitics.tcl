# Parasitics of one level, extracted from its final database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set design $::env(VIEW_DESIGN)
read_db $::env(VIEW_DB)
source $platform_dir/setRC.tcl

# The platform's rules hold one RC model, with no minimum or maximum table, so the one
# extraction serves the slow, typical and fast corners alike.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/$design.spef
