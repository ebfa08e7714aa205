source flow/top/open.tcl
set block [ord::get_db_block]

# signals on M2 to M7; M8 and M9 carry only the supply mesh, M1 only cell pins
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 keeps a quarter for the pins of the cells in the bank row and the strips. Above it the
# bands and channels carry long parallel links only, which the detailed router packs closely.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10

# The router puts a long run on the lowest free layer, and in the north band that was M2,
# 46 ohm a micron against 20 on M4 and 12 on M6: a stage-3 link there lost 414 ps in its
# wires. The band has no cells but its repeater strip, so it keeps a tenth of its M2 for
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

# Resistance-aware layer assignment keeps long nets off the resistive low layers where it can.
# Each round of rip-up takes minutes at this size. What overflows after three rounds is the
# south routes at the centre, which lack the tracks for the links that the tile's pins send
# there, and more rounds only move it; a report every third round shows the trend.
global_route -allow_congestion -verbose -resistance_aware -congestion_iterations $::env(TOP_GRT_ITERATIONS) \
    -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -congestion_report_iter_step 3

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(STAGE_OUTPUT)
