# Global-route capacity shared by the placement study and the back end
proc top_routing_adjustments {} {
  set block [ord::get_db_block]
  # M2 keeps a quarter for the pins of the cells in the bank row and the strips. Above it the
  # bands and channels carry long parallel links only, which the detailed router packs closely.
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-M7 0.10

  # The router puts a long run on the lowest free layer, and in the north band that was M2,
  # 46 ohm a micron against 20 on M4 and 12 on M6: a stage-3 link there lost 414 ps in its
  # wires. The band has no cells but its repeater strips, so it keeps a tenth of its M2 for
  # the pins there.
  set tile_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "monrovia_tile"} {
      set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    }
  }
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set_global_routing_region_adjustment \
    [list 0 [expr {double($tile_top) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
    -layer M2 -adjustment 0.90
}
