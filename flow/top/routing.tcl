# Global-route layers and capacity shared by the placement study and the back end
# With M7 as its top layer the global router takes M7 over a tile as blocked, since the tile's
# obstruction ends on M6 below it, and so every link climbed through the 12 um channels. M8 is
# named as a layer so that M7 over the tiles stays open, and it gets no capacity, so that no
# signal reaches it. The detailed router stops at M7 in any case.
proc top_routing_layers {} {
  set_routing_layers -signal M2-M8 -clock M4-M7
}

proc top_routing_adjustments {} {
  set block [ord::get_db_block]
  # M2 keeps a quarter for the pins of the cells in the bank row and the strips. Above it the
  # bands and channels carry long parallel links only, which the detailed router packs closely.
  set_global_routing_layer_adjustment M2 0.25
  set_global_routing_layer_adjustment M3 0.15
  set_global_routing_layer_adjustment M4-M7 0.10
  set_global_routing_layer_adjustment M8 1.0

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
