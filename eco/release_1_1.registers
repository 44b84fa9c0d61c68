# Registers whose next state release 1.1 changes, by their names in the netlist
u_csr.u_core_regs.irq_status[3]     new
u_csr.u_core_regs.irq_enable[3]     new
u_csr.u_core_regs.irq               changed
u_csr.u_core_side.cross_rdata[3]    changed
