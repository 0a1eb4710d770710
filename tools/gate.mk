# gate-level runs: the netlist in four states from unknown, without delays
GATE_SIMULATION = poppy sim -nospecify --threads 4 -f $(1) --top $(2)
