# the 1 GHz grade of the base revision: settings that differ from the 830 MHz flow

# clock tree and routing
# every timing repair keeps 20 ps of setup slack in hand, so that the changes of later
# steps (legalization, routing, extraction) do not take the block below zero
export SETUP_SLACK_MARGIN = 20
