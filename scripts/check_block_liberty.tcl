# Block Liberty at the parent level

source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set suffix [dict get {slow ss fast ff} $corner]
set library [expr {$mode eq "func" ? "${design_top}_$suffix" : "${design_top}_${mode}_$suffix"}]
set label "$mode $corner"
set view_dir $::env(VIEW_DIR)
set out_dir $::env(OUT_DIR)
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Check that every input is there before reading any
if {$corner eq "slow"} {
  set kit_liberty $liberty_files
} else {
  set kit_liberty $fast_liberty_files
}
set block_liberty $view_dir/$library.lib
set block_lef $view_dir/$design_top.lef
set signoff_config $::env(SIGNOFF_CONFIG)
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs [list $block_lef]]
set inputs [concat $lefs $kit_liberty [list $block_liberty $signoff_config]]
foreach path $inputs {
  if {![file isfile $path]} {
    fail "$label: missing file $path"
  }
}
if {$failures} {
  exit 1
}

# Read the kit and the block
foreach lef $lefs {
  read_lef $lef
}
foreach lib [concat $kit_liberty [list $block_liberty]] {
  read_liberty $lib
}
foreach path $inputs {
  puts "read: [file size $path] bytes $path"
}

# Take the unused inputs from the sign-off configuration's unread_input allowances
proc unread_inputs {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set names {}
  set tables [regexp -all -inline -lineanchor {^\[[^\n]*\n(?:[^\[\n][^\n]*\n|\n)*} $text]
  foreach table $tables {
    if {![string match {\[\[allow\]\]*} $table]
        || ![regexp {\nwhat\s*=\s*"unread_input"} $table]} {
      continue
    }
    if {![regexp {\nnames\s*=\s*\[(.*)\n\]} $table -> list]} {
      error "an unread_input allowance in $path has no names list"
    }
    foreach {quoted name} [regexp -all -inline {"([^"]+)"} $list] {
      lappend names $name
    }
  }
  return $names
}
set unused [unread_inputs $signoff_config]
if {[llength $unused] == 0} {
  fail "$label: no unread_input names in $signoff_config"
  exit 1
}

# Write a parent that ties every signal port of the block to a port of its own
set master [[ord::get_db] findMaster $design_top]
set ports [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    if {[dict exists $ports $base]} {
      lassign [dict get $ports $base] direction low high
      set low [expr {min($low, $bit)}]
      set high [expr {max($high, $bit)}]
    } else {
      set low $bit
      set high $bit
    }
    dict set ports $base [list $direction $low $high]
  } else {
    dict set ports $name [list $direction]
  }
}
set names [lsort [dict keys $ports]]
set parent_top ${design_top}_parent
file mkdir $out_dir
set netlist $out_dir/${parent_top}_${mode}_$suffix.v
set handle [open $netlist w]
puts $handle "module $parent_top ([join $names {, }]);"
foreach name $names {
  lassign [dict get $ports $name] direction low high
  if {$low eq ""} {
    puts $handle "  $direction $name;"
  } else {
    puts $handle "  $direction \[$high:$low\] $name;"
  }
}
puts $handle "  $design_top u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
puts $handle "endmodule"
close $handle
puts "check_liberty: $label: parent netlist $netlist, [dict size $ports] ports"
read_verilog $netlist
link_design $parent_top

# Check that the Liberty and the LEF have the same signal ports
set liberty_ports [lmap pin [get_lib_pins $library/$design_top/*] { get_name $pin }]
set lef_ports [lmap port [get_ports *] { get_full_name $port }]
foreach name $liberty_ports {
  if {$name ni $lef_ports} {
    fail "$label: $name is in the Liberty but not in the LEF"
  }
}
foreach name $lef_ports {
  if {$name ni $liberty_ports} {
    fail "$label: $name is in the LEF but not in the Liberty"
  }
}

# Port groups with their clocks, budget in ps and the checks that their inputs must have
# Chain 7 holds the apb_clk registers and chains 0 to 6 the core_clk registers.
set core_chains [lmap chain {0 1 2 3 4 5 6} { string cat scan_in\[$chain\] }]
set core_chain_ends [lmap chain {0 1 2 3 4 5 6} { string cat scan_out\[$chain\] }]
set apb_inputs {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr}
set groups [list \
  act [list core_clk 590 {setup hold} {act_tvalid act_tdata[*] act_tlast} {act_tready}] \
  err [list core_clk 590 {setup hold} {err_tvalid err_tdata[*] err_tlast} {err_tready}] \
  grad [list core_clk 470 {setup hold} {grad_tready} {grad_tvalid grad_tdata[*] grad_tlast}] \
  apb [list apb_clk 2250 {setup hold} $apb_inputs $apb_outputs] \
]
if {$mode eq "func"} {
  # The resets reach only the first stage of their synchronizers, whose hold the block drops, so they
  # carry a setup check alone. The test controls are held at 0 in functional use and carry no arc.
  lappend groups \
    scan_core [list core_clk 590 {setup hold} $core_chains $core_chain_ends] \
    scan_apb [list apb_clk 590 {setup hold} {scan_in[7]} {scan_out[7]}] \
    core_reset [list core_clk 0 {setup} {core_rst_n} {}] \
    apb_reset [list apb_clk 0 {setup} {apb_rst_n} {}]
  set constants {test_mode 0 scan_en 0}
  # The core clock's period is the part's
  source $period_sdc
  set clocks [list core_clk $core_clk_period apb_clk 5000]
} else {
  # The tester drives the chain ends, scan_en and both resets within 4 ns of its 10 ns cycle, and holds
  # test_mode at 1. The resets reach every register of their domain through the test bypass, and
  # core_rst_n the APB side's core-reset synchronizer too.
  lappend groups \
    scan_core [list core_clk 4000 {setup hold} $core_chains $core_chain_ends] \
    scan_apb [list apb_clk 4000 {setup hold} {scan_in[7]} {scan_out[7]}] \
    scan_enable [list {core_clk apb_clk} 4000 {setup hold} {scan_en} {}] \
    core_reset [list {core_clk apb_clk} 4000 {setup hold} {core_rst_n} {}] \
    apb_reset [list apb_clk 4000 {setup hold} {apb_rst_n} {}]
  set constants {test_mode 1}
  set clocks {core_clk 10000 apb_clk 10000}
}

# Clocks
foreach {clock period} $clocks {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Check the insertion delay of each clock
# The clocks stay ideal, so that the budgets count from the clock's arrival at the block's registers. The
# timer then starts the block's clock pins early by the insertion that the Liberty gives as their clock
# tree paths, and without those every hold check would be short by the whole insertion.
foreach {clock period} $clocks {
  with_output_to_variable text { report_clock_latency -clock $clock -include_internal_latency -digits 3 }
  if {![regexp {rise -> rise\n.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n} $text -> early late]
      || $late <= 0} {
    fail "$label: no clock tree path for $clock in the Liberty"
    exit 1
  }
  puts "check_liberty: $label: $clock $period ps, insertion $early to $late ps"
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
dict for {name value} $constants {
  set_case_analysis $value [get_ports $name]
}

# Budgets
dict for {group settings} $groups {
  lassign $settings group_clocks budget checks inputs outputs
  foreach clock $group_clocks {
    if {[llength $inputs]} {
      set_input_delay -clock $clock -max $budget -add_delay [get_ports $inputs]
      set_input_delay -clock $clock -min 0 -add_delay [get_ports $inputs]
    }
    if {[llength $outputs]} {
      set_output_delay -clock $clock -max $budget -add_delay [get_ports $outputs]
      set_output_delay -clock $clock -min 0 -add_delay [get_ports $outputs]
    }
  }
}

# Collect the block's arcs by the port that they end at
set arcs [dict create]
foreach edge [get_timing_edges -of_objects [get_cells u_block]] {
  set from [get_full_name [get_property $edge from_pin]]
  set to [get_full_name [get_property $edge to_pin]]
  set role [string range [get_full_name $edge] [string length "$from -> $to "] end]
  dict lappend arcs [string range $to [string length u_block/] end] \
    [list $role [string range $from [string length u_block/] end]]
}

# Sort the ports into their groups, and check that none is left over
set group_of [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clocks $name]} {
    dict set group_of $name clock
  } elseif {[dict exists $constants $name]} {
    dict set group_of $name constant
  } elseif {$name in $unused} {
    dict set group_of $name unused
  }
}
dict for {group settings} $groups {
  lassign $settings clock budget checks inputs outputs
  foreach port [get_ports [concat $inputs $outputs]] {
    set name [get_full_name $port]
    if {![dict exists $group_of $name]} {
      dict set group_of $name $group
    } elseif {[dict get $group_of $name] ne "unused"} {
      fail "$label: $name falls in $group and [dict get $group_of $name]"
    }
  }
}
foreach port [get_ports *] {
  if {![dict exists $group_of [get_full_name $port]]} {
    fail "$label: [get_full_name $port] belongs to no port group"
  }
}

# Check the arcs of each port
foreach name $unused {
  if {![dict exists $group_of $name]} {
    fail "$label: unused input $name is no port of the block"
  }
}
dict for {name group} $group_of {
  set found {}
  if {[dict exists $arcs $name]} {
    set found [dict get $arcs $name]
  }
  switch -- $group {
    clock {}
    constant - unused {
      if {[llength $found]} {
        fail "$label: $name is $group but has arcs: [lsort -unique $found]"
      }
    }
    default {
      lassign [dict get $groups $group] group_clocks budget checks
      set direction [get_property [get_ports $name] direction]
      if {$direction eq "input"} {
        set wanted $checks
      } else {
        set wanted {{Reg Clk to Q}}
      }
      foreach clock $group_clocks {
        foreach role $wanted {
          if {[list $role $clock] ni $found} {
            fail "$label: $name has no $role arc with $clock"
          }
        }
      }
    }
  }
}

# Time every group against its budget
dict for {group settings} $groups {
  lassign $settings group_clocks budget checks inputs outputs
  set timed {}
  foreach port [get_ports [concat $inputs $outputs]] {
    if {[dict get $group_of [get_full_name $port]] eq $group} {
      lappend timed $port
    }
  }
  set summary {}
  foreach {check property} {setup slack_max hold slack_min} {
    if {$check ni $checks} {
      lappend summary "$check none"
      continue
    }
    set worst ""
    set worst_port ""
    foreach port $timed {
      set slack [get_property $port $property]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        fail "$label: $group: [get_full_name $port] is not timed for $check"
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port [get_full_name $port]
      }
    }
    if {$worst eq ""} {
      fail "$label: $group: no $check slack"
      continue
    }
    if {$worst < 0} {
      fail "$label: $group: $check slack [format %+.1f $worst] ps at $worst_port misses the $budget ps budget"
    }
    lappend summary "$check [format %+.1f $worst] ps ($worst_port)"
  }
  set input_count 0
  set output_count 0
  foreach port $timed {
    if {[get_property $port direction] eq "input"} {
      incr input_count
    } else {
      incr output_count
    }
  }
  set arc_text {}
  if {$input_count} {
    lappend arc_text "$input_count in, [join $checks { and }] to [join $group_clocks { and }]"
  }
  if {$output_count} {
    lappend arc_text "$output_count out, clock to output from [join $group_clocks { and }]"
  }
  puts "check_liberty: $label: $group $budget ps: [join $arc_text {; }]: [join $summary {, }]"
}
set unused_count [llength [lsearch -all [dict values $group_of] unused]]
puts "check_liberty: $label: unused inputs: $unused_count, test controls held: [join [lmap {name value} $constants { string cat $name = $value }] {, }]"

if {$failures} {
  puts "check_liberty: $label: $failures failures"
  exit 1
}
puts "check_liberty: $label: PASS"
