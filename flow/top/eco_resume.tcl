# The rest of a round of the routing ECO whose detailed route stopped on a pin without access
# point (flow/top/eco_common.tcl): on the router's last snapshot the pin's net loses its wire,
# and at a kit cell's pin so do the nets of the cells within 2 um of the cell. Then the passes
# that the round has left, the fill, extraction and figures.
source flow/top/corners.tcl
source flow/top/eco_common.tcl
set resume_round [file rootname $::env(STAGE_OUTPUT)]
set attempts [lsort -dictionary [glob -nocomplain -type d $resume_round.route*]]
if {![llength $attempts]} {
  error "eco-resume: no detailed route of $resume_round to go on from"
}
set last [lindex $attempts end]
if {![regexp {\.route(\d+)$} $last -> resume_number] || ![file exists $last/no_access] || ![file exists $last/done]} {
  error "eco-resume: $last did not stop on a pin without access point"
}
set file [open $last/no_access]
set stopped_pin [string trim [read $file]]
close $file
set file [open $last/done]
set resume_done [string trim [read $file]]
close $file

# the newest snapshot, or the attempt's start when its first pass stopped
set snapshot $last/start.odb
set passes 0
foreach path [glob -nocomplain $last/drt_iter*.odb] {
  regexp {drt_iter(\d+)\.odb$} $path -> iter
  if {$iter + 1 > $passes} {
    set passes [expr {$iter + 1}]
    set snapshot $path
  }
}
set resume_done [expr {$resume_done + $passes}]
set resume_left [expr {max($::env(TOP_DROUTE_END_ITER) - $resume_done, 0)}]
puts "eco-resume: $snapshot, $resume_done passes of the round done, $stopped_pin without access point"

top_open_corners $snapshot 1
top_read_slvt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
top_routing_adjustments
global_route -start_incremental

# the router names a cell with the brackets of its generated name escaped, as the database does
set split [string last / $stopped_pin]
set cell_name [string range $stopped_pin 0 [expr {$split - 1}]]
set term_name [string range $stopped_pin [expr {$split + 1}] end]
set cell [$block findInst $cell_name]
if {$cell eq "NULL"} {
  set cell [$block findInst [string map {\\ {}} $cell_name]]
}
if {$cell eq "NULL" || [$cell findITerm $term_name] eq "NULL"} {
  error "eco-resume: no pin $stopped_pin in the database"
}
set nets [list [[$cell findITerm $term_name] getNet]]
if {[string match CORE* [[$cell getMaster] getType]]} {
  set box [$cell getBBox]
  set reach [expr {2 * $dbu}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax]
        || [$other yMax] + $reach < [$box yMin] || [$other yMin] - $reach > [$box yMax]} continue
    foreach iterm [$inst getITerms] {
      lappend nets [$iterm getNet]
    }
  }
}
set routed 0
foreach net [lsort -unique $nets] {
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr routed
}
puts "eco-resume: $routed nets at $stopped_pin routed again"
global_connect
global_route -end_incremental -verbose -resistance_aware -allow_congestion \
  -congestion_iterations $::env(TOP_GRT_ITERATIONS)

top_eco_detailed_route eco-resume $resume_round.route[expr {$resume_number + 1}] $resume_left $resume_done
top_eco_finish eco-resume
