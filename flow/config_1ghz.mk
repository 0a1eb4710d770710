# the 1 GHz grade of the base revision: settings that differ from the 830 MHz flow

# placement
# the last flop of the pclk chain also drives apb_prdata logic, and at 1 GHz repair left
# scan_out[15] without a buffer between port and logic
export SCAN_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R

# routing
# the 830 MHz settings left 5 single-track overflows after 30 rounds, still falling by
# about half every five rounds
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# clock tree and routing
# every timing repair keeps 20 ps of setup slack in hand, so that the changes of later
# steps (legalization, routing, extraction) do not take the block below zero
export SETUP_SLACK_MARGIN = 20
