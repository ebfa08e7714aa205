# ECO on the routed top, after the threshold-voltage ECO (flow/top/eco_vt.tcl), timed with the
# layout's own extracted parasitics:
# - the port reset synchronisers' clock: a buffer beside each port's pair of registers, in place
#   of one leaf net of about 190 um for four ports (clock slew and port skew at sign-off);
# - hold repair, and with TOP_ECO_REPAIR=1 slew, capacitance and setup repair before it;
# - the nets of every new, resized or moved cell and of its neighbours, and every net that the
#   detailed route left a violation on (TOP_ECO_DRC, the router's report), are routed again in one
#   incremental global and detailed route.
# Changed nets are timed without wire until the layout is extracted again at the end.
source flow/top/corners.tcl
source flow/top/eco_common.tcl
top_open_corners $::env(STAGE_INPUT) 1
top_read_slvt
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The extracted parasitics stand for every net that the ECO leaves alone. Nets that it changes
# lose them and are timed without wire until the layout is extracted again at the end: with
# placement estimates loaded as well, the first insert_buffer stopped on EST-0104.
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
top_figures "eco-route: start"

# where each cell stands and its footprint, to find what the ECO touched: a twin of another
# flavour has the same footprint and pins, and keeps its place and wires
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" name
  return $name
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint $inst] {*}[$inst getLocation]]
}

remove_fillers
top_routing_adjustments
global_route -start_incremental

# --- tile clock pins ------------------------------------------------------------------------
# The stage-3 links fail setup in both directions between each tile pair i and i^4, by unequal
# amounts; moving a tile's clock moves slack from one direction to the other. TOP_ECO_CLOCK_VT
# lists trunk buffers and tile clock gates with the flavour each takes ("name:tag", tag R, L
# or SL): a twin of the same footprint and pins, so that no wire changes. The list comes from
# the tile pin arrivals measured with each swap on the routed layout (see the run's record).
foreach entry $::env(TOP_ECO_CLOCK_VT) {
  lassign [split $entry :] name tag
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # the database keeps the brackets of generated names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco-route: no clock cell $name"
  }
  if {![regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$tag" twin]} {
    error "eco-route: $name is no kit cell with a flavour"
  }
  set master [$db findMaster $twin]
  if {$master eq "NULL"} {
    error "eco-route: no master $twin"
  }
  puts "eco-route: $name [[$inst getMaster] getName] -> $twin"
  $inst swapMaster $master
}
top_clock_report "eco-route: clock cells swapped"

# --- slew -----------------------------------------------------------------------------------
# The driver of every pin over its slew limit takes its twin in the flavour TOP_ECO_SLEW_VT
# (R, L or SL; empty leaves them), except in the clock network. Most such pins are link repeater
# inputs at the far end of a long segment, where a stronger driver of the same footprint needs
# no new wire.
if {$::env(TOP_ECO_SLEW_VT) ne ""} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set over 0
  set drivers [dict create]
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr over
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      dict set drivers [$inst getName] $inst
    }
  }
  set swapped 0
  dict for {name inst} $drivers {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    if {![regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$::env(TOP_ECO_SLEW_VT)" twin]} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL" || $master eq [$inst getMaster]} continue
    $inst swapMaster $master
    incr swapped
  }
  puts "eco-route: $over pins over their slew limit, $swapped of their [dict size $drivers] drivers to $::env(TOP_ECO_SLEW_VT)"
}

# --- slew at the tiles' outputs --------------------------------------------------------------
# Most pins over their slew limit are link repeater inputs driven straight from a tile output
# 140 to 190 um away, whose driver inside the tile no swap at the top reaches. Each such pin
# takes a TOP_ECO_SLEW_BUFFER halfway along the link's planned route (flow/top/links.tcl): out
# of the tile into the middle of its 12 um channel, along the channel to the load's height and
# across to the load. Halfway on the straight line between the pins put 41 of 110 such buffers
# over a tile on the layout of run top-r24. Empty leaves them.
if {$::env(TOP_ECO_SLEW_BUFFER) ne ""} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violators [sta::redirect_string_end]
  set split 0
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set driver [sta::sta_to_db_pin $drivers]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "monrovia_tile"} continue
    set from [$driver getBBox]
    set to [[sta::sta_to_db_pin $pin] getBBox]
    set tile [[$driver getInst] getBBox]
    set x0 [expr {([$from xMin] + [$from xMax]) / 2.0 / $dbu}]
    set y0 [expr {([$from yMin] + [$from yMax]) / 2.0 / $dbu}]
    set x1 [expr {([$to xMin] + [$to xMax]) / 2.0 / $dbu}]
    set y1 [expr {([$to yMin] + [$to yMax]) / 2.0 / $dbu}]
    if {2 * $x0 > ([$tile xMin] + [$tile xMax]) / double($dbu)} {
      set channel [expr {[$tile xMax] / double($dbu) + 6.0}]
    } else {
      set channel [expr {[$tile xMin] / double($dbu) - 6.0}]
    }
    set out [expr {abs($channel - $x0)}]
    set along [expr {abs($y1 - $y0)}]
    set across [expr {abs($x1 - $channel)}]
    set half [expr {($out + $along + $across) / 2.0}]
    if {$half <= $out + $along} {
      set x $channel
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * max($half - $out, 0.0)}]
    } else {
      set x [expr {$channel + ($x1 > $channel ? 1 : -1) * ($half - $out - $along)}]
      set y $y1
    }
    incr split
    insert_buffer -buffer_cell $::env(TOP_ECO_SLEW_BUFFER) -load_pins [list $pin] -location [list $x $y] \
      -buffer_name slew_split_$split -net_name slew_split_${split}_net
  }
  puts "eco-route: $split tile outputs over the slew limit split by a $::env(TOP_ECO_SLEW_BUFFER)"
}

# --- port reset synchronisers -------------------------------------------------------------
# Each port's synchroniser (two registers side by side under the port's pins) takes a buffer of
# its own, placed between its registers and fed from the leaf net that fed them. The second
# round of the ECO (TOP_ECO_SYNC=0) finds them buffered already.
if {$::env(TOP_ECO_SYNC)} {
  set sync_groups [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^gen_port_reset\\?\[(\d+)\\?\]\.port_reset_synchroniser/} [$inst getName] -> port]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    dict lappend sync_groups $port $clock_pin
  }
  if {[dict size $sync_groups] != 8} {
    error "eco-route: expected the synchronisers of 8 ports, found [dict size $sync_groups]"
  }
  dict for {port pins} $sync_groups {
    set xs {}
    set ys {}
    set loads {}
    set feed [[lindex $pins 0] getNet]
    foreach pin $pins {
      if {[$pin getNet] ne $feed} {
        error "eco-route: port $port's synchroniser registers sit on different clock nets"
      }
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      set load [sta::find_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
      if {$load eq ""} {
        error "eco-route: the timer has no pin for [[$pin getInst] getName]"
      }
      lappend loads $load
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
    set y [expr {[lindex [lsort -integer $ys] 0] / double($dbu)}]
    insert_buffer -buffer_cell $::env(TOP_ECO_SYNC_BUFFER) -load_pins $loads -location [list $x $y] \
      -buffer_name port_reset_clock_$port -net_name port_reset_clock_${port}_net
  }
  puts "eco-route: [dict size $sync_groups] port reset synchronisers on a buffer of their own"

  # Sign-off holds registers on port paths within 5% of the period of the mean clock arrival of
  # all registers. The leaf net delays the far ports by some 70 ps against the near ones, so the
  # near ports take a second buffer in series: TOP_ECO_SYNC_CHAIN gives the buffers of each port
  # ("port:count"). The ECO's own timing cannot choose them, since it times the changed nets
  # without wire. On run top-r10 every port had two: 520.2 and 532.7 ps at SS for ports 4 and 3,
  # near their leaf buffers, and 584 to 600 ps for the others, against a mean of 529.8 ps.
  foreach entry $::env(TOP_ECO_SYNC_CHAIN) {
    lassign [split $entry :] port count
    if {![dict exists $sync_groups $port]} {
      error "eco-route: no synchroniser of port $port"
    }
    for {set round 1} {$round < $count} {incr round} {
      set loads {}
      set xs {}
      set ys {}
      foreach pin [dict get $sync_groups $port] {
        lappend loads [sta::find_pin "[[$pin getInst] getName]/CLK"]
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}]
      set y [expr {[lindex [lsort -integer $ys] end] / double($dbu)}]
      insert_buffer -buffer_cell $::env(TOP_ECO_SYNC_BUFFER) -load_pins $loads -location [list $x $y] \
        -buffer_name port_reset_clock_${port}_$round -net_name port_reset_clock_${port}_${round}_net
    }
    puts "eco-route: port $port's synchroniser behind $count buffers"
  }
}

# --- repair ---------------------------------------------------------------------------------
# Slew and setup repair are off by default (TOP_ECO_REPAIR=0). On run top-r10 they ran with
# the changed nets timed without wire: the slew repair put 348 buffers on the links, some a
# BUFx2 beside the tile's output, and the extracted layout read -762 ps of setup against -99.7
# before (runs/top-r10.rst).
if {$::env(TOP_ECO_REPAIR)} {
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin 10
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_buffer_removal -max_passes $::env(TOP_ECO_SETUP_PASSES)
}
# hold with the scan enable, test mode and BIST selects free, as in the global route stage, so
# that shift paths are repaired too
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"]
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 2

# Repair leaves some port inputs into the tiles below the margin (req_addr[8] of tiles 2 and 3 at
# -8.8 and -3.2 ps on top-r19, with some 50 ps of setup slack). Each endpoint still below it takes
# a TOP_ECO_HOLD_BUFFER beside its pin, at most three in series, while its setup slack is over
# 25 ps. Empty leaves them.
if {$::env(TOP_ECO_HOLD_BUFFER) ne ""} {
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set loads {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(TOP_ECO_HOLD_MARGIN)] {
      set pin [get_property $path endpoint]
      if {[get_property $pin slack_max] > 25} {
        lappend loads $pin
      }
    }
    if {![llength $loads]} break
    foreach pin $loads {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      incr added
      insert_buffer -buffer_cell $::env(TOP_ECO_HOLD_BUFFER) -load_pins [list $pin] -location [list $x $y] \
        -buffer_name hold_pin_$added -net_name hold_pin_${added}_net
    }
  }
  puts "eco-route: $added buffers ahead of pins that repair left below the hold margin"
}
# functional mode again, as constraints/monrovia_func.sdc holds it
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach pin [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"] {
  set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}] $pin
}
top_figures "eco-route: repaired"

# Cells that the ECO left alone are locked while the new and resized ones are legalised, with a
# site of padding each side (an abutting new cell can take an old pin's access).
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [footprint $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  set_placement_padding -instances [get_cells $moved] -left 1 -right 1
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set reach [expr {2 * $dbu}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [footprint $inst] {*}[$inst getLocation]]} continue
  lappend changed [$inst getBBox]
}
proc near {box boxes} {
  foreach other $boxes {
    if {[$box xMax] + $::reach >= [$other xMin] && [$box xMin] - $::reach <= [$other xMax]
        && [$box yMax] + $::reach >= [$other yMin] && [$box yMin] - $::reach <= [$other yMax]} {
      return 1
    }
  }
  return 0
}
set reroute [dict create]
proc add_net {net} {
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    dict set ::reroute [$net getName] $net
  }
}
# the changed cells by 20 um bins, so that their neighbours are found without a full product
set bin [expr {20 * $dbu}]
proc bin_keys {box margin} {
  set keys {}
  for {set bx [expr {([$box xMin] - $margin) / $::bin}]} {$bx <= ([$box xMax] + $margin) / $::bin} {incr bx} {
    for {set by [expr {([$box yMin] - $margin) / $::bin}]} {$by <= ([$box yMax] + $margin) / $::bin} {incr by} {
      lappend keys "$bx,$by"
    }
  }
  return $keys
}
proc near_changed {box} {
  foreach key [bin_keys $box 0] {
    if {[dict exists $::bins $key] && [near $box [dict get $::bins $key]]} {
      return 1
    }
  }
  return 0
}
proc bin_boxes {boxes} {
  set ::bins [dict create]
  foreach box $boxes {
    foreach key [bin_keys $box $::reach] {
      dict lappend ::bins $key $box
    }
  }
}
bin_boxes $changed
# The clock trunk's nets (dont_touch) keep their wires unless the router's report names them:
# routed again near the first round's new cells on run top-r19, they put tile 2's clock 9 ps
# later at SS (runs/top-r23.rst).
set nearby 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  if {![near_changed [$inst getBBox]]} continue
  incr nearby
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} continue
    add_net $net
  }
}
set by_cells [dict size $reroute]

# nets that the detailed route left a violation on
set listed 0
set report [open $::env(TOP_ECO_DRC)]
while {[gets $report line] >= 0} {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    # the finish stage renames a net that shares its name with a cell (flow/top/finish.tcl)
    if {$net eq "NULL"} {
      set plain [string map {\\ {}} $name]
      if {[$block findInst $plain] ne "NULL"} {
        set net [$block findNet ${plain}_out]
      }
    }
    if {$net eq "NULL"} {
      error "eco-route: net $name of the router's report is not in the database"
    }
    if {[$net isSpecial]} continue
    incr listed
    add_net $net
  }
}
close $report
puts "eco-route: [llength $kept] cells kept, [llength $changed] changed, $nearby cells near them;\
  [dict size $reroute] nets to route again ($by_cells of the cells, the rest of $listed entries in the router's report)"
dict for {name net} $reroute {
  odb::dbWire_destroy [$net getWire]
}
global_connect
# as in the global route stage: without these flags the incremental route falls back to 50
# rounds and no overflow allowed (run top-r1 took over 100 minutes so; this ECO's first try was
# stopped after 30 minutes in it)
global_route -end_incremental -verbose -resistance_aware -allow_congestion \
  -congestion_iterations $::env(TOP_GRT_ITERATIONS)

set round [file rootname $::env(STAGE_OUTPUT)]
foreach folder [glob -nocomplain $round.route*] {
  file delete -force $folder
}
top_eco_detailed_route eco-route $round.route1 $::env(TOP_DROUTE_END_ITER)
top_eco_finish eco-route
