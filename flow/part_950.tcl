# Settings of the 950 MHz part: revision 2's function, laid out anew in release 1.1's outline

# Placement
# Repair and clock buffers that stand inside an array, feeder or drain guide join its group, so that
# legalizing leaves them beside the cells that they drive. At 1.052 ns the broadcast wires from the
# feeder had no slack for the 40 to 50 um that the legalizer moved them out of the guides.
set guide_new_cells 1
