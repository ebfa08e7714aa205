source flow/top/open.tcl
set_dont_use [asap7_dont_use]

# Repair leaves nets under case analysis alone, and scan_en alone drives every clock gate's
# test enable. The flow frees the test pins and the BIST selects; sign-off's modes hold them.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"]
top_routing_layers

# top logic around fixed tiles and SRAMs
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "macro [$inst getName] is not fixed"
    }
}
global_placement -density 0.6 -pad_left 1 -pad_right 1

# scan chains, stitched by location
source flow/top/scan.tcl
puts "scan: chains of [join [top_scan_stitch $block] {, }] flops"

# port buffers
# The rows nearest the requester pins are the highest repeater strip, so their buffers go
# there below each pin, and the others to the rows of the south edge below theirs.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set dbu [$block getDbUnitsPerMicron]
set tile_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "monrovia_tile"} {
        set tile_top [expr {max($tile_top, [[$inst getBBox] yMax])}]
    }
}
set north_buffer_y [expr {$tile_top + round(([lindex $::env(TOP_STRIP_Y) end] + $::env(TOP_STRIP_HEIGHT) - 1.0) * $dbu)}]
set south_buffer_y [expr {round(2.0 * $dbu)}]
set half_height [expr {[[$block getDieArea] yMax] / 2}]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set buffer [[lindex $iterms 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
    set y [expr {[$box yMin] > $half_height ? $north_buffer_y : $south_buffer_y}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
puts "port buffers placed by their pins: $port_buffers"

# repeaters on the links, then repair of the other nets
source flow/top/links.tcl
estimate_parasitics -placement
repair_design -max_wire_length $::env(TOP_REPEATER_SPACING) -slew_margin 20 -cap_margin 20
repair_tie_fanout -separation 5 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 5 TIEHIx1_ASAP7_75t_R/H

detailed_placement

# The synthesised tree of the core reset to the tiles is of x1 and x2 cells.
# Buffer removal is off: on the links it took out planned repeaters (148 in one run) whose
# wires then follow the bands, not the straight line that placement estimates.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement -verbose

# figures
estimate_parasitics -placement
set cells 0
set repeaters 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[regexp {^(link_|wire|repeater)} [$inst getName]]} { incr repeaters }
}
puts "placed cells of the top: $cells, of them repeaters: $repeaters"
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(STAGE_OUTPUT)
