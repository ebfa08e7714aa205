source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
read_guides [file rootname $::env(STAGE_INPUT)].guide

# The global route sends two trunk nets to the gates of tiles 2 and 3 through M6 rows crowded
# with supply pads and local nets, where the detailed route drops them to M4 and back some ten
# times each; they take guides of their own (runs/top-r23.rst).
source flow/top/clock_guides.tcl
top_clock_guides $::env(TOP_CLOCK_ROUTE_GUIDES) route

# Trunk nets at twice the width and spacing on M4 to M7. At the kit's width the branch of
# clock_trunk_1_0_out to clock_trunk_2_2 took 39.9 ps by Elmore sum against 26.1 ps to its twin,
# with 27 fF against 18 fF in crowded rows (run top-r24), and tiles 2 and 3 set the insertion.
create_ndr -name trunk -spacing {M4:M7 *2} -width {M4:M7 *2}
set trunk_nets 0
foreach inst [$block getInsts] {
  if {![string match clock_trunk* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} continue
  assign_ndr -ndr trunk -net [$net getName]
  incr trunk_nets
}
puts "route: $trunk_nets trunk nets at twice the width and spacing"

# TOP_DROUTE_END_ITER is the index of the router's last pass (0 for the first alone). The first
# detailed route of the top (run top-r2, unbounded) ended its first pass with 28,685 violations
# after 83 minutes at 8 threads and needed about as long for the second; a bounded run writes a
# layout with what is left, which then stands in the DRC count.
set passes {}
if {$::env(TOP_DROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(TOP_DROUTE_END_ITER)]
}
# the global router's M8 had no capacity; the detailed router ends at M7
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -verbose 1 -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -drc_report_iter_step 1 \
  {*}$passes
check_antennas

write_db $::env(STAGE_OUTPUT)
