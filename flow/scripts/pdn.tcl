# Power grid: quadrant to M6 with supply pins there, top to M9

source flow/scripts/common.tcl
read_db $build_dir/pins.odb
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and the M5 and M6 mesh
if {$level eq "vrf_quadrant"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Top mesh up to the bumps
# pdngen's V6 and V8 arrays break the deck's cut spacing, so both get a cut pitch.
if {$level eq "vrf_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# SRAM supplies are M4 rails, reached from the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Quadrant supply pins on M6, reached from the top's M7 straps
if {$level eq "vrf_top"} {
  define_pdn_grid -name quadrant -voltage_domains CORE -macro -cells vrf_quadrant
  add_pdn_connect -grid quadrant -layers {M6 M7} -cut_pitch {0.078 0.078}
}

pdngen

# Every supply pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins} {
  stage_error "$open_pins supply pins are unconnected"
}

write_db $build_dir/pdn.odb
