# Settings of revision 3: the 950 MHz part with gated SRAM clocks, laid out anew in release 1.1's outline
# Revision 3 takes every setting of the 950 MHz part, and adds its own below.
source flow/part_950.tcl

# Floorplan
# Each SRAM clock pin has a clock gate of its own, which stands on the free site nearest the pin.
set macro_gates_at_pins 1

# Clock tree
# The gate in front of each SRAM clock pin adds its own delay to the pin's arrival, so an SRAM feed may
# climb up to two levels while its pins come later than every register.
set clock_sram_feed_levels 2

# Timing repair
set remove_unloaded 1
