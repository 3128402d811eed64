# Clock tree moves on the routed wires

set block [ord::get_db_block]

# Find the clock and the rising arrival at a clock pin at SS, midway between early and late
proc arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 2 $pin }
  if {[regexp {\((\S+) \^\) r ([0-9.]+):([0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}

# Find the driver of the net on a pin
proc clock_driver {term} {
  foreach other [[$term getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Return the worst setup slack at one pin of each register in a list
proc worst_slack_at {registers pin} {
  set worst ""
  foreach register $registers {
    set slack [get_property [get_pins [$register getName]/$pin] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Measure the core clock's registers, and each leaf that drives them: a buffer or clock gate, with its
# clock input and the earliest and latest of its registers
set register_times {}
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    set input A
    set output Y
  } elseif {[string match ICG* $master]} {
    set input CLK
    set output GCLK
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers {}
  set times {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal] || ![string match SDF* [[[$term getInst] getMaster] getName]]} continue
    set found [arrival [get_pins [[$term getInst] getName]/CLK]]
    if {$found eq "" || [lindex $found 0] ne "core_clk"} continue
    lappend registers [$term getInst]
    lappend times [lindex $found 1]
  }
  if {[llength $times]} {
    lappend register_times {*}$times
    lappend leaves [list $inst $input [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $registers]
  }
}
if {![llength $register_times]} {
  error "no core_clk registers behind a clock buffer or gate"
}
set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set early_bound [expr {$mean - $clock_eco_lead}]
set late_bound [expr {$mean + $clock_eco_lead}]
puts [format "clock moves: core_clk registers at %.1f to %.1f ps, mean %.1f ps, bounds %.1f and %.1f ps" \
  [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] $mean $early_bound $late_bound]

# Registers that capture from the stream and APB inputs, whose hold a later clock would cost
set input_registers [dict create]
foreach pin [get_fanout -from [get_ports {act_t* err_t* grad_tready apb_p*}] -endpoints_only -flat] {
  dict set input_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# Plan the moves: a lag buffer in front of a clock input, or a clock input fed from its driver's input
set clock_moves {}
set moved [dict create]
foreach leaf $leaves {
  lassign $leaf inst input earliest latest registers
  set name [$inst getName]
  if {[string match clkbuf_loop_* $name]} continue
  if {$earliest < $early_bound && $latest < $late_bound} {
    set slack [worst_slack_at $registers QN]
    if {$slack ne "" && $slack < $clock_lag_slack} {
      puts [format "clock moves: %s early at %.1f ps, kept for its launch slack of %.1f ps" $name $earliest $slack]
      continue
    }
    if {[llength [lmap register $registers { if {[dict exists $input_registers [$register getName]]} { set register } else continue }]]} {
      puts [format "clock moves: %s early at %.1f ps, kept for its inputs' hold" $name $earliest]
      continue
    }
    lappend clock_moves [list lag $name/$input]
    puts [format "clock moves: %s early at %.1f ps, delayed by a buffer" $name $earliest]
  } elseif {$latest > $late_bound && $earliest > $early_bound} {
    set term [$inst findITerm $input]
    set driver [clock_driver $term]
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
      set term [$driver findITerm CLK]
      set driver [clock_driver $term]
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set pin [[$term getInst] getName]/[[$term getMTerm] getName]
    if {[dict exists $moved $pin]} continue
    set slack [worst_slack_at $registers D]
    if {$slack ne "" && $slack < $clock_lag_slack} {
      puts [format "clock moves: %s late at %.1f ps, kept for its capture slack of %.1f ps" $name $latest $slack]
      continue
    }
    dict set moved $pin 1
    lappend clock_moves [list climb $pin]
    puts [format "clock moves: %s late at %.1f ps, %s fed one level up" $name $latest $pin]
  }
}

# Plan the SRAM clock pins' moves: the gate in front of an early pin gets a lag buffer, and the feed of a
# late one climbs a level
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" || [$term getNet] eq "NULL"} continue
    set pin [$inst getName]/[[$term getMTerm] getName]
    set found [arrival [get_pins $pin]]
    if {$found eq "" || [lindex $found 0] ne "core_clk"} continue
    set time [lindex $found 1]
    set gate [clock_driver $term]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set gate_pin [$gate getName]/CLK
    if {$time < $early_bound && ![dict exists $moved $gate_pin]} {
      dict set moved $gate_pin 1
      lappend clock_moves [list lag $gate_pin]
      puts [format "clock moves: %s early at %.1f ps, its gate delayed by a buffer" $pin $time]
    } elseif {$time > $late_bound} {
      set feed [clock_driver [$gate findITerm CLK]]
      if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]]} continue
      set feed_pin [$feed getName]/A
      if {[dict exists $moved $feed_pin] || [clock_driver [$feed findITerm A]] eq ""} continue
      dict set moved $feed_pin 1
      lappend clock_moves [list climb $feed_pin]
      puts [format "clock moves: %s late at %.1f ps, %s fed one level up" $pin $time $feed_pin]
    }
  }
}
puts "clock moves: [llength $clock_moves] planned"

# Carry out the moves, and keep the new buffers through the repairs
proc apply_clock_moves {moves} {
  set block [ord::get_db_block]
  set index 0
  foreach move $moves {
    lassign $move kind pin
    lassign [split $pin /] name terminal
    set term [[$block findInst $name] findITerm $terminal]
    if {$kind eq "lag"} {
      insert_buffer -buffer_cell $::clock_lag_buffer -load_pins [get_pins $pin] \
        -buffer_name clkbuf_eco_lag_$index -net_name clknet_eco_lag_$index
      incr index
    } else {
      set driver [clock_driver $term]
      $term disconnect
      $term connect [[$driver findITerm A] getNet]
    }
  }
  if {$index} {
    set_dont_touch [get_cells clkbuf_eco_lag_*]
  }
}
