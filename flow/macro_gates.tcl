# SRAM clock gates beside their pins

# Place each clock gate that drives an SRAM clock pin on the free site nearest that pin, and fix it
# there, so that the gated wire stays a few microns long and placement builds the enable's logic around
# it. Rows are already cut around the macros' halos, so a site in a row is outside every halo.
set gate_width_sites {}
set placed_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" || [$term getNet] eq "NULL"} continue
    set gate ""
    foreach driver [[$term getNet] getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq ""} {
      error "macro gates: [$inst getName]/[[$term getMTerm] getName] is not driven by a clock gate"
    }
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]

    # Try every site of every row, nearest first, until one is free of taps and earlier gates
    set candidates {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      set x_low [$row_box xMin]
      set x_high [expr {[$row_box xMax] - $width}]
      if {$x_high < $x_low} continue
      set x [expr {min(max($pin_x - $width / 2, $x_low), $x_high)}]
      set x [expr {$x_low + (($x - $x_low) / $site_width) * $site_width}]
      for {set step -4} {$step <= 4} {incr step} {
        set site_x [expr {$x + $step * $site_width}]
        if {$site_x < $x_low || $site_x > $x_high} continue
        set distance [expr {abs($site_x + $width / 2 - $pin_x) + abs([$row_box yMin] + $height / 2 - $pin_y)}]
        lappend candidates [list $distance $site_x [$row_box yMin] [$row getOrient]]
      }
    }
    set chosen ""
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y orient
      set overlap 0
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || [$other getPlacementStatus] eq "UNPLACED"} continue
        set box [$other getBBox]
        if {[$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + $height && [$box yMax] > $y} {
          set overlap 1
          break
        }
      }
      if {!$overlap} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq ""} {
      error "macro gates: no free site near [$inst getName]/[[$term getMTerm] getName]"
    }
    lassign $chosen distance x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    incr placed_gates
    puts [format "macro gates: %s at %.3f %.3f, %.1f um from %s/%s" [$gate getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] \
      [$inst getName] [[$term getMTerm] getName]]
  }
}
puts "macro gates: $placed_gates clock gates placed beside their SRAM clock pins"
