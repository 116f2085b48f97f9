source $::env(FLOW_ROOT)/lib/load.tcl
load_stage 2_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# rails and lower straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# each M5 strap is centred between the two M7 tracks that the block keeps of every three, so
# the single-cut stacks up to M8 land on them and stay clear of the reserved one; the pitch and
# the pair's centre distance are multiples of three M7 tracks, and the offset names the first
# strap's centre
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch [expr {14 * 3 * $m7_pitch}]
set own_pair [expr {$m7_offset + ($m7_reserved_phase + 1.5) * $m7_pitch}]
set first [expr {ceil(($core_x0 + 1.0 - $own_pair) / (3 * $m7_pitch))}]
set m5_offset [expr {$own_pair + $first * 3 * $m7_pitch - $core_x0}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
set m6_width 0.288
set m6_pitch 5.4
set m6_spacing [expr {$m6_pitch / 2 - $m6_width}]
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset

# upper straps
# each M8 strap lies midway between two M6 straps, as pdngen refuses a stack whose M6
# landing would meet an M6 strap
set m8_width 1.0
set m8_offset [expr {$m6_offset + $m6_pitch / 4 - $m8_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m6_pitch / 2 - $m8_width}] \
  -pitch $m6_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -max_rows 1 -max_columns 1 -ongrid M7 -min_width_layers {M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories
# their supply pins are M4 stripes, met by the M5 straps that cross them
define_pdn_grid -name memories -macro -cells $macro_names -halo $macro_halo -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}

pdngen -failed_via_report $build/3_grid_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_grid
