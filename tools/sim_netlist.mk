# Netlist simulations of the own checks, in four states with Poppy

SIM_THREADS := 4

# $(call sim_netlist,TOP,DEFINES,FILES,PLUSARGS,LOG)
# A netlist starts from X, with the timing of the cell models left out.
sim_netlist = poppy sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--top $(1) $(addprefix -D,$(2)) $(3) $(4) > $(5) 2>&1
