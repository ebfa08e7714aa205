source flow/top/open.tcl
set block [ord::get_db_block]

# signals on M2 to M7; M8 and M9 carry only the supply mesh, M1 only cell pins
top_routing_layers
top_routing_adjustments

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
