# Broken layout for the check tests

source flow/settings.tcl
source flow/load.tcl
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# Move a tile off the grid and turn it
set macro [$block findInst u_act_tile0.u_macro]
set box [$macro getBBox]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation [expr {[$box xMin] + 7}] [$box yMin]
$macro setPlacementStatus FIRM

# Cut one cell's supply pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set term [$inst findITerm VDD]
  if {$term ne "NULL"} {
    $term disconnect
    break
  }
}

write_db $::env(OUT)
