# Spare flops that release 2.1 turns into the registers of the patched RTL, by their
# names in the ECO's netlist and in the synthesized netlist of that RTL
spare_04_sdfh0  u_command.inject_armed[0]$_DFFE_PP_
spare_04_sdfh1  u_command.inject_sent[0]$_DFF_P_
spare_12_sdfh0  u_command.inject_armed[1]$_DFFE_PP_
spare_12_sdfh1  u_command.inject_sent[1]$_DFF_P_
spare_07_sdfh0  u_command.inject_armed[2]$_DFFE_PP_
spare_07_sdfh1  u_command.inject_sent[2]$_DFF_P_
spare_15_sdfh0  u_command.inject_armed[3]$_DFFE_PP_
spare_15_sdfh1  u_command.inject_sent[3]$_DFF_P_
