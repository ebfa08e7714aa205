source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/tile/scan.tcl

set tile_build build/monrovia_tile
if {[info exists ::env(TILE_BUILD)]} {
  set tile_build $::env(TILE_BUILD)
}
set tile_flavours $::env(TILE_VT)
set_thread_count 4

# strips along the east and west edges, free of cells and of M3 and M5 wires
set tile_strip 2.16

# M6 straps, also the block's supply pins; the link pins keep clear of them
set tile_m6_width 0.288
set tile_m6_spacing 0.096
set tile_m6_pitch 5.4
set tile_m6_offset 2.7

# routing layers of the tile; the top's M7 only lands on the M6 straps
set tile_signal_layers M2-M6
set tile_clock_layers M4-M6

# a fresh session on a database of this flow
proc tile_open {database sdc} {
  global tile_flavours
  read_db $database
  asap7_read_liberty SS $tile_flavours
  read_sdc_strict $sdc
  set_dont_use [asap7_dont_use]
  asap7_parasitics
  global tile_signal_layers tile_clock_layers
  set_routing_layers -signal $tile_signal_layers -clock $tile_clock_layers
}
