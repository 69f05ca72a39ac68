# Lane power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# SRAMs: the M5 straps cross their M4 supply pins
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
# Each SRAM's M4 supply stripes span the macro, and the core grid's M5 straps cross a 6 um SRAM
# only once, so their vias and the stripes' length took the drop at the SRAMs to 1.7%. M5 straps at
# a 1.08 um pitch over the SRAMs meet every stripe of their rail each 1.08 um.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
