# Unit benches in the simulator

SIM_THREADS ?= 2

# $(call sim_unit,TOP,FILES,LOG)
sim_unit = poppy sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps $(2) > $(3) 2>&1

# The FP adder's bench forces the alignment shift from a process, and the simulator above resolves that force
# differently from the one that sign-off uses, so this bench runs in the sign-off's simulator.
# $(call sim_unit_alt,TOP,FILES,LOG,FOLDER)
sim_unit_alt = verilator --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(1) -Mdir $(4) $(2) > $(3) 2>&1 && $(4)/V$(1) >> $(3) 2>&1

# Benches of their own top, with include folders and defines
# $(call sim_bench,TOP,INCLUDE_DIRS,DEFINES,FILES,LOG)
sim_bench = poppy sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
	$(addprefix +incdir+,$(2)) $(addprefix +define+,$(3)) $(4) > $(5) 2>&1

# Gate-level netlists run from X with the cells' timing paths and checks off
# $(call sim_gate,TOP,INCLUDE_DIRS,DEFINES,FILES,LOG)
sim_gate = poppy sim --top $(1) --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify \
	$(addprefix +incdir+,$(2)) $(addprefix +define+,$(3)) $(4) > $(5) 2>&1
