# Layout picture of a saved stage of the slice, from its DEF

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

source flow/lib/picture_view.tcl

# Units in the order of the data flow, with the gui colour of each
set units {
  "input queues"         cyan    {{^g_pipe\[} {^u_input_register\.}}
  "arbiters"             yellow  {{^g_bank\[\d\]\.u_arbiter\.}}
  "bank pipelines"       orange  {{^g_bank\[\d\]\.u_pipeline\.}}
  "macro ports, correct" pink    {{^g_bank\[\d\]\.u_memory\.}}
  "scanner, clear sweep" magenta {{^u_scanner\.} {^u_clear_sweep\.}}
  "record packer"        green   {{^u_record_packer\.}}
  "commands, response"   red     {{^u_input_register\.command} {^rsp_} {^u_response_gate\.} {^u_error_injection\.}}
}

save_layout_picture stats_slice $units
