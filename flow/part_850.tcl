# Settings of the 850 MHz part: release 1.1's layout, which revision 2 changes in metal alone

# Spare cells
# Kind, master and count in every cluster. The kit has no 2:1 mux, so AO22 with one of the
# cluster's inverters on the select stands in for it.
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
}
