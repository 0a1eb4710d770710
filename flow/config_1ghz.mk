# the 1 GHz grade of the base revision: settings that differ from the 830 MHz flow
