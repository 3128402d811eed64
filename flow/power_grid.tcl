# Power grid

source flow/settings.tcl
source flow/load.tcl
set out_dir $::env(STAGE_DIR)

read_db $::env(STAGE_IN)
run_hook power_grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, then M7 straps that join M6 to the M8 and M9 mesh
proc strap {grid layer settings args} {
  dict with settings {
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
  }
}
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
# Run the M9 straps, which are the block's supply pins, out to the die edge, so that the parent can
# join them at their ends.
strap core M9 $m9_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the V6, V7 and V8 cuts for the via spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grid: M5 straps across the macros' M4 supply pins, joined to the core's M6
define_pdn_grid -macro -name macros -cells $macro_masters -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] \
  -voltage_domains CORE
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check that both supplies reach every cell
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $out_dir/$design_top.odb
write_def $out_dir/$design_top.def
