source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"]

# layer adjustments as in the study of the placed top, which also holds the reasons
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.10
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

# A round of rip-up takes about five minutes here and 50 rounds took overflow down by a fifth in
# five rounds on the first trial, so the routes keep what three rounds leave for the detailed
# router, which sees the same channels with all their tracks.
pin_access
global_route -verbose -resistance_aware -allow_congestion -congestion_iterations $::env(TOP_GRT_ITERATIONS) \
  -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt
estimate_parasitics -global_routing
top_clock_report "grt: routed"
report_worst_slack -max
report_tns
report_worst_slack -min

# repair on the routes' parasitics
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [asap7_dont_use]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].repaired.rpt

estimate_parasitics -global_routing
top_clock_report "grt: repaired"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
check_antennas

write_guides [file rootname $::env(STAGE_OUTPUT)].guide
write_db $::env(STAGE_OUTPUT)
