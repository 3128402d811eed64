# Scan flop swap

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
run_hook scan

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set twins [dict create {*}$scan_twins]

# Swap each flop for its scan twin under the same name and guide
# The shift input takes the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base flavor]} continue
  if {![dict exists $twins $base]} continue
  set twin [[ord::get_db] findMaster [dict get $twins $base]$flavor]
  if {$twin eq "NULL"} {
    error "no scan twin [dict get $twins $base]$flavor for [$inst getName]"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach term [$inst getITerms] {
    dict set nets [[$term getMTerm] getName] [$term getNet]
  }
  set group [$inst getGroup]
  $inst rename $name.swapped
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} {
    [$scan findITerm $pin] connect [dict get $nets $pin]
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets QN]
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  odb::dbInst_destroy $inst
  incr swapped
}
global_connect

# Leave no flop outside the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || [string match SDF* [$master getName]]} continue
  error "[$inst getName] ([$master getName]) has no scan twin"
}
puts "scan swap: $swapped flops swapped"

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
