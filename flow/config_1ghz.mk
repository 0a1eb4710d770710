# the 1 GHz grade of the base revision: settings that differ from the 830 MHz flow

# clock tree and routing
# every timing repair keeps 20 ps of setup slack in hand, so that the changes of later
# steps (legalization, routing, extraction) do not take the block below zero
export SETUP_SLACK_MARGIN = 20

# The routed repair counts the port delays from the register that sign-off chooses on
# extracted wires, and keeps 30 ps of setup in hand for the difference between the router's
# extraction and sign-off's, which was 23 ps on a through-bus input path of run r16.
export ROUTED_PORT_REFERENCE = 1
export ROUTED_SETUP_MARGIN = 30

# Every input port's net is held again before global routing (rel_out_ready, whose only load
# after placement was an inverter, had an OR2 beside its buffer at sign-off in run r17).
export PORT_NETS_AT_ROUTE = 1
