# Settings of revision 3: the 950 MHz part with gated SRAM clocks, laid out anew in release 1.1's outline
# Revision 3 takes every setting of the 950 MHz part, and adds its own below.
source flow/part_950.tcl

# Floorplan
# Each SRAM clock pin has a clock gate of its own, which stands on the free site nearest the pin.
set macro_gates_at_pins 1

# Clock tree
# The gate in front of each SRAM clock pin adds its own delay to the pin's arrival, so an SRAM feed may
# climb up to three levels. It climbs while its pins come later than the registers' mean by more than the
# lead at which an early leaf is delayed, since the latest register can stand 50 ps above the mean and
# pins held only under it took up most of the skew.
set clock_sram_feed_levels 3
set clock_sram_feed_above $clock_leaf_lead
# The latest leaves, a spare flop's and the tile counter's among them, stood 40 ps after the mean behind
# an extra buffer, so they skip one buffer where their capture slack allows
set clock_late_leaf_lead [expr {2 * $clock_leaf_lead}]
# The placement's wires put the SRAM pins up to 54 ps later than the routing does, and the registers 10 to
# 18 ps, so the routed tree is evened out once more in the timing ECO
set clock_eco_lead 25

# Timing repair
set remove_unloaded 1
