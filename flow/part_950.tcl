# Settings of the 950 MHz part: revision 2's function, laid out anew in release 1.1's outline

# Placement
# Every placed cell that belongs to no group and stands inside an array, feeder or drain guide joins
# its group, the repair and clock buffers among them, so that legalizing leaves them beside the cells
# that they drive. At 1.052 ns the broadcast wires from the
# feeder had no slack for the 40 to 50 um that the legalizer moved them out of the guides.
set guide_new_cells 1

# Scan chain ends
# The scan pins stay where release 1.1 has them, so that the parent's abstract keeps every pin. The
# stitching would otherwise move each pair above its own chain's strip, up to 2 um from release 1.1's.
set scan_pin_positions {
  {scan_in[0]} 8.700 {scan_out[0]} 20.220
  {scan_in[1]} 29.052 {scan_out[1]} 35.292
  {scan_in[2]} 45.420 {scan_out[2]} 59.436
  {scan_in[3]} 71.820 {scan_out[3]} 82.620
  {scan_in[4]} 92.412 {scan_out[4]} 101.244
  {scan_in[5]} 110.172 {scan_out[5]} 119.196
  {scan_in[6]} 129.612 {scan_out[6]} 141.420
  {scan_in[7]} 55.788 {scan_out[7]} 101.052
}

# Spare cells
# Kind, master and count in every cluster, as for the 850 MHz part with one more flop. That flop takes
# the clock of the nearest free-running register, core_clk or apb_clk, since the nearest register's
# clock that the first flop takes is mostly a gated leaf. The kit has no 2:1 mux, so AO22 with one of
# the cluster's inverters on the select stands in for it.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  inv INVx2_ASAP7_75t_R 3
  ao21 AO21x1_ASAP7_75t_R 1
  oa21 OA21x2_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 2
  buf2 BUFx2_ASAP7_75t_R 1
  buf4 BUFx4_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 1
  free_flop SDFHx1_ASAP7_75t_R 1
}
set spare_free_kinds {free_flop}
# The array's clusters keep to the tenth of its cells along its west and east edges, where the
# feeder's data enters each row and the results leave through the drain multiplexers. A change inside
# a MAC cell would repeat in all 32 of them, more than the array's spares could serve.
set spare_edge_shares {array 0.1}
