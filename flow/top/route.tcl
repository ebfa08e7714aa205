source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
read_guides [file rootname $::env(STAGE_INPUT)].guide

# TOP_DROUTE_END_ITER is the index of the router's last pass (0 for the first alone). The first
# detailed route of the top (run top-r2, unbounded) ended its first pass with 28,685 violations
# after 83 minutes at 8 threads and needed about as long for the second; a bounded run writes a
# layout with what is left, which then stands in the DRC count.
set passes {}
if {$::env(TOP_DROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(TOP_DROUTE_END_ITER)]
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
  -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -drc_report_iter_step 1 {*}$passes
check_antennas

write_db $::env(STAGE_OUTPUT)
