# Top pins: tuples on the south edge in the scan engine's order, the rest on the west edge

source $::env(FLOW_DIR)/edge_pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr { [[$block getDieArea] xMax] / double($dbu) }]
set height [expr { [[$block getDieArea] yMax] / double($dbu) }]
set lanes [llength [bus_bits tin_valid]]

# One byte group holds byte k of every lane in lane order, bit 0 first: key bytes, then row-ID bytes
proc byte_groups { key rid lanes } {
  set names {}
  foreach bus [list $key $rid] {
    for { set byte 0 } { $byte < 8 } { incr byte } {
      for { set lane 0 } { $lane < $lanes } { incr lane } {
        for { set bit 0 } { $bit < 8 } { incr bit } {
          lappend names "$bus\[[expr { 64 * $lane + 8 * $byte + $bit }]\]"
        }
      }
    }
  }
  return $names
}

# South edge, west to east
set south [byte_groups tin_key tin_rid $lanes]
lappend south {*}[bus_bits tin_valid] {*}[bus_bits tin_ready]
lappend south {*}[byte_groups tout_key tout_rid $lanes]
lappend south {*}[bus_bits tout_part] {*}[bus_bits tout_valid] {*}[bus_bits tout_ready]
place_edge_pins south M5 $south 2.0 [expr { $width - 2.0 }]

# West edge, north to south: the AXI4-Lite port next to the register file in the north band, then
# clocks and resets, then test
set west {}
foreach base {
  s_axil_awaddr s_axil_awprot s_axil_awvalid s_axil_awready
  s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_wready
  s_axil_bresp s_axil_bvalid s_axil_bready
  s_axil_araddr s_axil_arprot s_axil_arvalid s_axil_arready
  s_axil_rdata s_axil_rresp s_axil_rvalid s_axil_rready
  axi_clk axi_rst_n clk rst_n scan_en scan_in scan_out
} {
  lappend west {*}[bus_bits $base]
}
place_edge_pins west M4 $west 2.0 [expr { $height - 2.0 }]

check_all_pins_placed
