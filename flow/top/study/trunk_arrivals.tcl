# Clock arrival (mid of early and late, ps) at SS and FF and the worst slew (ps) at every pin of
# the top's trunk buffers and tile clock gates, and the arrival at each tile's clk pin, on a
# routed top and its extraction (runs/top-r23.rst). Lines "arr PIN SS FF slew S net NET" and
# "tile N clk SS FF net NET".
#   env TILE_VIEWS=views/monrovia_tile TOP_VT="RVT LVT" TOP_THREADS=2 STUDY_DB=<odb> STUDY_SPEF=<spef> \
#     openroad -no_init -no_splash -threads 2 -exit flow/top/study/trunk_arrivals.tcl > <console>
source flow/top/study/session.tcl
::clock_arrival::measure clk
set cells [concat [get_cells clock_trunk*] [get_cells -hierarchical *tile_gate.gate]]
if {[llength $cells] < 8} {
  error "trunk-arrivals: found [llength $cells] trunk buffers and gates"
}
foreach inst $cells {
  foreach pin [get_pins -of_objects $inst] {
    set slow [top_arrival $pin slow]
    if {$slow eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    puts [format "arr %-45s %7.1f %7.1f slew %.1f net %s" [get_full_name $pin] $slow \
      [top_arrival $pin fast] [get_property $pin slew_max] [expr {$net eq "" ? "-" : [get_full_name $net]}]]
  }
}
foreach tile {0 1 2 3 4 5 6 7} {
  set pin [get_pins "gen_tile\\\[$tile\\\].tile/clk"]
  puts [format "tile %d clk %7.1f %7.1f net %s" $tile [top_arrival [sta::find_pin [get_full_name $pin]] slow] \
    [top_arrival [sta::find_pin [get_full_name $pin]] fast] [get_full_name [get_nets -of_objects $pin]]]
}
