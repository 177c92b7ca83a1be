# gate-level simulation of the routed netlists, in four states with the cells' timing
# blocks off; the scripts fill in the file list and the top
GATE_SIM = $(SIM) sim --threads $(THREADS) -nospecify -f {files} --top {top}

# the kit's cell models, copied for each threshold flavour into build/gsim at run time
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

gate_sim_env = GATE_SIM='$(GATE_SIM)' CELL_MODELS='$(CELL_MODELS)'

.PHONY: scan-check reset-check

# both levels, then a damaged tile copy that the check must fail
define gate_check
	$(gate_sim_env) python3 scripts/$(1).py tile engine
	$(gate_sim_env) python3 scripts/$(1)_selftest.py
endef
