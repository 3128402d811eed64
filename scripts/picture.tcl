# Floorplan picture

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / $dbu}]
set die_bottom [expr {[$die yMin] / $dbu}]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]

# Show the placed cells and macros alone
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Regions" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible false
gui::set_display_controls "Misc/Labels" visible true

# Colour the feeder, the array and the drain
# The colours named here are those that the GUI gives highlight groups 0, 2 and 3, for the legend.
set regions {
  feeder u_feeder.* 0 green
  array u_mac_array.* 2 cyan
  drain u_grad_acc.* 3 magenta
}
foreach {region pattern group colour} $regions {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      incr count
    }
  }
  if {$count == 0} {
    error "no instance matches $pattern"
  }
  gui::select Inst $pattern "" "" true $group
  puts "picture: $region: $count cells"
}
gui::clear_selections

# Mark the spare clusters in red, each cell highlighted and a ring round each cluster
# The cells are a few pixels wide at this scale, so the ring is what shows them.
set spare_count 0
set spare_clusters [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}_(\[a-z\]+_\[0-9\]+)_" [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  dict lappend spare_clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  incr spare_count
}
if {$spare_count == 0} {
  error "no instance matches ${spare_prefix}_*"
}
gui::select Inst ${spare_prefix}_* "" "" true 4
dict for {cluster points} $spare_clusters {
  set xs [lmap {x y} $points { set x }]
  set ys [lmap {x y} $points { set y }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  gui::add_label $x $y "◯" center #ff3030 16
}
puts "picture: spare: $spare_count cells in [dict size $spare_clusters] clusters"

# Highlight the decap cells by master, in blue
set decap_count 0
foreach inst [$block getInsts] {
  if {[string match DECAP* [[$inst getMaster] getName]]} {
    gui::highlight_inst [$inst getName] 7
    incr decap_count
  }
}
puts "picture: decap: $decap_count cells"

# Highlight the ECO's nets, wires included, where a list of them is given
# Each wire is a fraction of a pixel wide, so a label also marks each net's driver.
set eco_count 0
if {[info exists ::env(ECO_NETS)] && $::env(ECO_NETS) ne ""} {
  foreach name $::env(ECO_NETS) {
    # The DEF keeps the bus brackets of a net's name escaped
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set name [string map {[ \\[ ] \\]} $name]
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      error "ECO net $name is not in the layout"
    }
    if {[$net getWire] eq "NULL"} {
      error "ECO net $name has no wire"
    }
    gui::select Net $name "" "" true 6
    incr eco_count
  }
  foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}_" [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match eco_* [[$iterm getNet] getName]]} {
        set box [$inst getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] \
          "●" center #ffff00 9
      }
    }
  }
  puts "picture: ECO: $eco_count nets"
}

# Name each macro after its wrapper instance, and outline its halo
set halo [expr {round($macro_halo * $dbu)}]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set found 0
  foreach blockage [$block getBlockages] {
    set outline [$blockage getBBox]
    if {[$outline xMin] == max([$die xMin], [$box xMin] - $halo)
        && [$outline yMin] == max([$die yMin], [$box yMin] - $halo)
        && [$outline xMax] == min([$die xMax], [$box xMax] + $halo)
        && [$outline yMax] == min([$die yMax], [$box yMax] + $halo)} {
      set found 1
    }
  }
  if {!$found} {
    error "macro [$inst getName] has no halo of $macro_halo um"
  }
  set name [lindex [split [$inst getName] .] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  # Break the name before its last underscore, because a label holds one line and the banks are narrow
  set split [string last _ $name]
  gui::add_label $x [expr {$y + 1.2}] [string range $name 0 $split-1] center white 7
  gui::add_label $x [expr {$y - 1.2}] [string range $name $split end] center white 7
  incr macros
}
# Select every placement blockage, which draws its outline in the selection colour (yellow). The
# highlight groups would fill it instead, so every blockage must be a halo.
if {$macros == 0 || $macros != [llength [$block getBlockages]]} {
  error "found $macros macros and [llength [$block getBlockages]] placement blockages"
}
gui::select Blockage * "" "" true
puts "picture: $macros macros with halos"

# Mark the pins outside the die edge, one colour for each interface
# Pin shapes are far narrower than a pixel, so each pin gets a coloured label instead.
set interfaces {
  act #ff8c00
  err #ff3030
  grad #3399ff
  apb #ffffff
  "clock and reset" #b070ff
  "scan and test" #ff80c0
}
set offset 1.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    core_clk - apb_clk - core_rst_n - apb_rst_n { set interface "clock and reset" }
    act_* { set interface act }
    err_* { set interface err }
    grad_* { set interface grad }
    apb_* { set interface apb }
    scan_* - test_mode { set interface "scan and test" }
    default { error "pin $name belongs to no interface" }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
  if {[$box xMin] <= [$die xMin]} {
    set x [expr {$die_left - $offset}]
  } elseif {[$box xMax] >= [$die xMax]} {
    set x [expr {$die_right + $offset}]
  } elseif {[$box yMin] <= [$die yMin]} {
    set y [expr {$die_bottom - $offset}]
  } elseif {[$box yMax] >= [$die yMax]} {
    set y [expr {$die_top + $offset}]
  } else {
    error "pin $name is not on the die edge"
  }
  gui::add_label $x $y "■" center [dict get $interfaces $interface] 5
  dict incr pin_count $interface
}
dict for {interface count} $pin_count {
  puts "picture: $interface: $count pins"
}

# Add the legend below the die, two rows spread over its width
set margin 6.0
set row_pitch 4.0
set legend_top [expr {$die_bottom - $margin + 1.0}]
set entries {}
foreach {region pattern group colour} $regions {
  lappend entries "■ $region" $colour
}
lappend entries "□ halo" yellow "◯ spare" #ff3030 "■ decap" #0000ff
if {$eco_count > 0} {
  lappend entries "● ECO spare and wires" #ffff00
}
foreach {interface colour} $interfaces {
  lappend entries "■ $interface" $colour
}
set columns 5
set column_width [expr {($die_right - $die_left) / $columns}]
set index 0
foreach {entry colour} $entries {
  set x [expr {$die_left + ($index % $columns) * $column_width}]
  set y [expr {$legend_top - ($index / $columns) * $row_pitch}]
  gui::add_label $x $y $entry "top left" $colour 8
  incr index
}
set legend_bottom [expr {$legend_top - ceil($index / double($columns)) * $row_pitch - 1.0}]

# Draw at 0.25 um a pixel
file delete -force $::env(IMAGE)
save_image -resolution 0.25 \
  -area [list [expr {$die_left - $margin}] $legend_bottom [expr {$die_right + $margin}] [expr {$die_top + $margin}]] \
  $::env(IMAGE)
if {![file exists $::env(IMAGE)]} {
  error "no image written to $::env(IMAGE)"
}
puts "picture: wrote $::env(IMAGE)"
