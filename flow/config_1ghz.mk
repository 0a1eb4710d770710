# the 1 GHz grade of the base revision: settings that differ from the 830 MHz flow

# placement
# Every chain's last flop also drives logic, and at 1 GHz repair left scan_out[15] with no
# buffer between port and logic, so each scan output gets a buffer of its own.
export SCAN_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R

# routing
# Ten of the 20 single-track overflows after the first global route lay on M6 over the
# context tables of engines 2 and 3, where the supply via stacks leave 3 to 8 tracks in a
# gcell and no cell pin needs the reserve. A global route that weighed every net alike left
# 2, but cost 30 ps of setup at sign-off.
export M6_ADJUSTMENT = 0.0

# clock tree and routing
# every timing repair keeps 20 ps of setup slack in hand, so that the changes of later
# steps (legalization, routing, extraction) do not take the block below zero
export SETUP_SLACK_MARGIN = 20
