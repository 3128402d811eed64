# Broken reset cone for the scan chain end check

source flow/settings.tcl
source flow/load.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Tie every load of the APB domain's synchronized reset high, so that no register sees it
set bypass [$block findInst u_apb_rst.u_bypass]
set reset_net [[$bypass findITerm Y] getNet]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] u_apb_rst.reset_tie]
$tie setLocation {*}[$bypass getLocation]
$tie setPlacementStatus PLACED
set high [odb::dbNet_create $block u_apb_rst.reset_high]
[$tie findITerm H] connect $high
set loads 0
foreach term [$reset_net getITerms] {
  if {![$term isInputSignal]} continue
  $term disconnect
  $term connect $high
  incr loads
}
if {$loads == 0} {
  error "break_reset_cone: [$reset_net getName] has no loads to tie"
}
puts "break_reset_cone: $loads loads of [$reset_net getName] now tied high"

write_db $::env(OUT)
