source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"]

top_routing_adjustments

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
# The detailed route detours some of these wires, and extraction reads them longer: run
# top-r3 left 153 repeater inputs over the 320 ps slew limit at SS (worst 426 ps), which a
# repair to the limit itself at this stage had passed. Slew and load are repaired with margins.
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use [asap7_dont_use]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
# Without these flags the incremental route falls back to 50 rounds and no overflow allowed,
# which ran over 100 minutes here (run top-r1).
global_route -end_incremental -verbose -resistance_aware -allow_congestion \
  -congestion_iterations $::env(TOP_GRT_ITERATIONS) \
  -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].repaired.rpt

estimate_parasitics -global_routing
top_figures "grt: repaired"
check_antennas

write_guides [file rootname $::env(STAGE_OUTPUT)].guide
write_db $::env(STAGE_OUTPUT)
