# Routes the clock nets of TOP_CLOCK_ROUTE_GUIDES again on a routed and extracted top, along the
# guides of that file (flow/top/clock_guides.tcl), then the detailed route's passes
# (TOP_DROUTE_END_ITER after the first), extraction and the figures. The global route cannot be
# asked again for these nets alone: its incremental mode keeps the guides of a net whose wire
# alone is removed.
source flow/top/corners.tcl
source flow/top/eco_common.tcl
top_open_corners $::env(STAGE_INPUT) 1
top_read_slvt
set block [ord::get_db_block]
set db [ord::get_db]
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
top_figures "clock-route: start"

source flow/top/clock_guides.tcl
top_clock_guides $::env(TOP_CLOCK_ROUTE_GUIDES) clock-route

top_eco_detailed_route clock-route [file rootname $::env(STAGE_OUTPUT)].route1 $::env(TOP_DROUTE_END_ITER)
top_eco_finish clock-route
