# gate-level runs: the netlist in four states from unknown, without delays
GATE_SIMULATION = poppy sim -nospecify --threads 4 -f $(1) --top $(2)

# the testbench on the RTL in four states, one run per call
RTL_SIMULATION = poppy sim --threads 2 -f $(1) --top $(2) --seed 1 $(3)
