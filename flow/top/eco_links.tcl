# ECO on the routed top after the routing ECO (flow/top/eco_route.tcl): more repeaters on the
# link chains that miss setup or slew, timed with the layout's own extracted parasitics.
#
# A link chain runs from a tile's output pin through the repeaters that flow/top/links.tcl
# placed (about 180 um apart) to the partner tile's input pin. On run top-r11 the worst setup
# path (tile 6 to tile 2, stage 3) spent 393 ps in the tile's clock-to-output into 52 fF of wire,
# 151 ps in the first repeater, whose input slew was 384 ps, and 66 ps in the last wire. Wires of
# 180 um on M4 to M6 make slews of 300 to 400 ps, which the repeaters turn into delay; shorter
# segments cut both the wire's own delay and the slew.
#
# The chains chosen are those whose tile input has setup slack under TOP_LINK_MARGIN ps at SS in
# functional mode, and those with a pin over TOP_LINK_SLEW ps of slew at SS. Each segment of a
# chosen chain longer than TOP_LINK_SEGMENT um along its planned route (channel, band, channel)
# takes buffers (TOP_LINK_BUFFER) evenly along it, kept on the band's run, on the rows nearest
# the planned point. The new cells are legalised with all others locked; their nets and the
# nets of cells within TOP_LINK_REACH um of them are routed again by an incremental global and
# detailed route. Changed nets are timed without wire until the layout is extracted again at
# the end.
#
# Segments that end at a tile pin take buffers only with TOP_LINK_PIN_SEGMENTS=1. Run top-r12
# split them too (380 chains, 1,200 buffers): 133 of its 705 new or rerouted nets at a tile pin
# came out of the detailed route with over 2.5 times the capacitance of their straight path,
# up to 139 fF and 13.6 kohm for 73 um, since the channels that they must cross are full at
# global route, and its extracted setup fell to -1,631.7 ps (runs/top-r12.rst). Of its 1,695
# nets between two band cells, 27 did.
#
# The incremental global route runs TOP_LINK_GRT_ITERATIONS rounds against overflow. A first
# try on top-r11's layout with a margin of 25 ps and a slew bound of 300 ps chose 723 chains and
# put 2,317 buffers on them; with three rounds its 4,634 new nets kept the global route in maze
# routing for over half an hour, and it was stopped.
source flow/top/corners.tcl
source flow/top/eco_common.tcl
top_open_corners $::env(STAGE_INPUT) 1
top_read_slvt
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
# the clock figures and paths at the start are those at the end of the routing ECO
report_worst_slack -max
report_tns

set buffer_master [$db findMaster $::env(TOP_LINK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "eco-links: no master $::env(TOP_LINK_BUFFER)"
}
set segment_limit [expr {$::env(TOP_LINK_SEGMENT) * $dbu}]
set mouth [expr {round(10.0 * $dbu)}]

# --- chains to repair ---------------------------------------------------------------------
# the timer's pin of a database pin (the database keeps generated names' brackets escaped)
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "eco-links: the timer has no pin $name"
  }
  return $pin
}
proc is_link_input {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] getName] eq "monrovia_tile"
    && [regexp {^(s|r)\d_in_(flit|valid|stop)} [[$iterm getMTerm] getName]]}]
}
set sinks [dict create]
set by_slack 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(TOP_LINK_MARGIN) -corner slow] {
  set endpoint [get_property $path endpoint]
  if {![regexp {tile/(s|r)\d_in_(flit|valid|stop)} [get_full_name $endpoint]]} continue
  set iterm [sta::sta_to_db_pin $endpoint]
  if {![dict exists $sinks $iterm]} {
    dict set sinks $iterm [get_property $path slack]
    incr by_slack
  }
}
# a pin over the slew limit: the tile input at the end of its chain
set by_slew 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match BUF* [$master getName]]} continue
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set pin [sta::find_pin "[$inst getName]/A"]
  if {$pin eq "" || [get_property $pin slew_max] <= $::env(TOP_LINK_SLEW)} continue
  # forward through single-load buffers to a tile's link input
  set iterm $input
  while {1} {
    set output [[$iterm getInst] findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} break
    set loads {}
    foreach other [[$output getNet] getITerms] {
      if {$other ne $output} { lappend loads $other }
    }
    if {[llength $loads] != 1} break
    set iterm [lindex $loads 0]
    if {[is_link_input $iterm]} {
      if {![dict exists $sinks $iterm]} {
        dict set sinks $iterm slew
        incr by_slew
      }
      break
    }
    set next [[$iterm getInst] getMaster]
    if {[$next isBlock] || ![string match BUF* [$next getName]] && ![string match HB* [$next getName]]} break
  }
}
# a tile's link input over the slew limit itself
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "monrovia_tile"} continue
  foreach iterm [$inst getITerms] {
    if {![is_link_input $iterm] || [$iterm getNet] eq "NULL" || [dict exists $sinks $iterm]} continue
    if {[get_property [sta_pin $iterm] slew_max] > $::env(TOP_LINK_SLEW)} {
      dict set sinks $iterm slew
      incr by_slew
    }
  }
}
puts "eco-links: [dict size $sinks] chains chosen, $by_slack by setup slack under\
  $::env(TOP_LINK_MARGIN) ps, $by_slew more by slew over $::env(TOP_LINK_SLEW) ps"

# The chain of a tile input, from the partner's output pin: a list of nodes {kind in out}, kind
# "pin" for a tile pin (in and out both that pin) or "cell" for a buffer.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco-links: net [$net getName] has no driver"
}
proc chain_of {sink} {
  set nodes [list [list pin $sink $sink]]
  set iterm $sink
  while {1} {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      error "eco-links: net [$net getName] of a link chain is not point to point"
    }
    set driver [driver_of $net]
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [linsert $nodes 0 [list pin $driver $driver]]
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} { lappend inputs $other }
    }
    if {[llength $inputs] != 1} {
      error "eco-links: [$inst getName] on a link chain is not a buffer"
    }
    set nodes [linsert $nodes 0 [list cell [lindex $inputs 0] $driver]]
    set iterm [lindex $inputs 0]
  }
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cell_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# centre of the channel that a pin on a tile's east or west edge faces
proc channel_x {iterm} {
  lassign [pin_xy $iterm] x y
  set box [[$iterm getInst] getBBox]
  set half [expr {round(6.0 * $::dbu)}]
  return [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $half : [$box xMax] + $half}]
}

# rows, to put a planned point on the nearest one
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
}
set buffer_width [$buffer_master getWidth]
proc on_row {x y} {
  set best ""
  set best_distance -1
  foreach row $::rows {
    lassign $row x0 x1 y0 y1
    set cx [expr {min(max($x, $x0 + $::buffer_width), $x1 - 2 * $::buffer_width)}]
    set distance [expr {abs($cx - $x) + abs($y - ($y0 + $y1) / 2)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $cx $y0]
    }
  }
  return $best
}

# planned points of new buffers on one segment, from its driver to its load, in dbu
proc segment_points {from to} {
  lassign $from kind_from - out_from
  lassign $to kind_to in_to -
  if {$kind_from eq "pin" && $kind_to eq "pin"} {
    return {}
  }
  # a segment that ends at a tile pin runs through a channel (see the header)
  if {!$::env(TOP_LINK_PIN_SEGMENTS) && ($kind_from eq "pin" || $kind_to eq "pin")} {
    return {}
  }
  # the band point of each end: a buffer's own place; a pin's channel at the buffer's height
  if {$kind_from eq "cell"} {
    lassign [cell_xy $out_from] x0 y0
  }
  if {$kind_to eq "cell"} {
    lassign [cell_xy $in_to] x1 y1
  }
  set approach_from 0
  set approach_to 0
  if {$kind_from eq "pin"} {
    lassign [pin_xy $out_from] px py
    set y0 $y1
    set x0 [channel_x $out_from]
    set approach_from [expr {abs($px - $x0) + abs($py - $y0)}]
  }
  if {$kind_to eq "pin"} {
    lassign [pin_xy $in_to] px py
    set y1 $y0
    set x1 [channel_x $in_to]
    set approach_to [expr {abs($px - $x1) + abs($py - $y1)}]
  }
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$approach_from + $run + abs($y1 - $y0) + $approach_to}]
  set count [expr {int(ceil(double($length) / $::segment_limit)) - 1}]
  if {$count < 1} {
    return {}
  }
  set low [expr {$kind_from eq "pin" ? $::mouth : 0}]
  set high [expr {$run - ($kind_to eq "pin" ? $::mouth : 0)}]
  if {$high <= $low} {
    return {}
  }
  set direction [expr {$x1 >= $x0 ? 1 : -1}]
  set points {}
  set last ""
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {double($length) * $index / ($count + 1) - $approach_from}]
    set along [expr {min(max($along, $low), $high)}]
    set fraction [expr {$run > 0 ? $along / $run : 0.5}]
    set x [expr {round($x0 + $direction * $along)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    # two points clamped to the same place make one buffer
    if {"$x $y" eq $last} continue
    set last "$x $y"
    lappend points [on_row $x $y]
  }
  return $points
}

# --- new buffers ----------------------------------------------------------------------------
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
top_routing_adjustments
global_route -start_incremental

set added 0
set segments 0
set chains_changed 0
set old_nets {}
dict for {sink slack} $sinks {
  set nodes [chain_of $sink]
  set changed 0
  for {set index 0} {$index < [llength $nodes] - 1} {incr index} {
    set from [lindex $nodes $index]
    set to [lindex $nodes [expr {$index + 1}]]
    set points [segment_points $from $to]
    if {![llength $points]} continue
    incr segments
    set changed 1
    lappend old_nets [[lindex $to 1] getNet]
    # from the load back to the driver: each new buffer drives the one after it
    set load [sta_pin [lindex $to 1]]
    foreach point [lreverse $points] {
      lassign $point x y
      set name link_eco_[incr added]
      insert_buffer -buffer_cell $::env(TOP_LINK_BUFFER) -load_pins [list $load] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name -net_name ${name}_net
      set load [sta::find_pin $name/A]
    }
  }
  incr chains_changed $changed
}
puts "eco-links: $added buffers on $segments segments of $chains_changed chains"

# Cells that the ECO left alone are locked while the new ones are legalised, with a site of
# padding each side (an abutting new cell can take an old pin's access).
set kept {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend moved $name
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

# nets to route again: those of the new cells (the split ones among them) and of the cells
# within TOP_LINK_REACH um of a new cell. The new cells stand in the repeater strips beside the
# old repeaters; on trial a reach of 2 um, as in the routing ECO, took in 18,664 cells and 23,912
# nets for 2,317 new buffers, so the default reaches only the cells that touch a new one.
set reach [expr {round($::env(TOP_LINK_REACH) * $dbu)}]
set new_boxes {}
foreach name $moved {
  lappend new_boxes [[$block findInst $name] getBBox]
}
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
set bins [dict create]
foreach box $new_boxes {
  foreach key [bin_keys $box $reach] {
    dict lappend bins $key $box
  }
}
proc near_new {box} {
  foreach key [bin_keys $box 0] {
    if {![dict exists $::bins $key]} continue
    foreach other [dict get $::bins $key] {
      if {[$box xMax] + $::reach >= [$other xMin] && [$box xMin] - $::reach <= [$other xMax]
          && [$box yMax] + $::reach >= [$other yMin] && [$box yMin] - $::reach <= [$other yMax]} {
        return 1
      }
    }
  }
  return 0
}
set reroute [dict create]
proc add_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::reroute [$net getName] $net
  }
}
foreach net $old_nets {
  add_net $net
}
set nearby 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} continue
  if {![near_new [$inst getBBox]]} continue
  incr nearby
  foreach iterm [$inst getITerms] {
    add_net [$iterm getNet]
  }
}
set destroyed 0
dict for {name net} $reroute {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco-links: [llength $moved] new cells, $nearby cells near them; [dict size $reroute] nets to\
  route ($destroyed of them lost their wires)"
global_connect
# as in the routing ECO: without these flags the incremental route falls back to 50 rounds
global_route -end_incremental -verbose -resistance_aware -allow_congestion \
  -congestion_iterations $::env(TOP_LINK_GRT_ITERATIONS)

set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report [file rootname $::env(STAGE_OUTPUT)].drc.rpt
set passes {}
if {$::env(TOP_DROUTE_END_ITER) ne ""} {
  set passes [list -droute_end_iter $::env(TOP_DROUTE_END_ITER)]
}
# A pin left without access stops the router (DRT-1231): the nets of its cell and of the cells
# within 2 um of it are then routed again too, at most three times.
set reach [expr {2 * $dbu}]
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1 -output_drc $drc_report -drc_report_iter_step 1 \
    {*}$passes} message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "eco-links: detailed route: $message"
  }
  set cell [[sta::sta_to_db_pin [get_pins $pin]] getInst]
  set bins [dict create]
  foreach key [bin_keys [$cell getBBox] $reach] {
    dict lappend bins $key [$cell getBBox]
  }
  set reroute [dict create]
  foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && [near_new [$inst getBBox]]} {
      foreach iterm [$inst getITerms] {
        add_net [$iterm getNet]
      }
    }
  }
  global_route -start_incremental
  puts "eco-links: no access at $pin, [dict size $reroute] nets around it routed again"
  dict for {name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -resistance_aware -allow_congestion \
    -congestion_iterations $::env(TOP_LINK_GRT_ITERATIONS)
}
top_eco_finish eco-links
