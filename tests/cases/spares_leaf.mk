export SPARE_FLOP_CLOCK = leaf
