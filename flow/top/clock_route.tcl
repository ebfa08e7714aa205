# Routes the clock nets of TOP_CLOCK_ROUTE_GUIDES again on the routed and extracted top, along
# guides given by hand: the file holds one box a line, "net layer x1 y1 x2 y2" in um on the
# global route's 0.57 um grid, and a net listed there loses its wire and its guides and takes
# those boxes as its guides. Every other net keeps its wires and guides. Then the detailed
# route's passes (TOP_DROUTE_END_ITER after the first), extraction and the figures.
#
# Why: on the layouts since top-r19 the clock of tiles 2 and 3 reaches their clk pins some 24 ps
# after that of tiles 0 and 1 at SS, with the same trunk buffers and about the same wire length.
# Two trunk nets, clock_trunk_1_0_out towards clock_trunk_2_2 and clock_trunk_2_2_out to the
# gates of tiles 2 and 3, run their M6 stretches between x 315 and 353 um in rows where supply
# stack pads and local nets leave few free M6 tracks, and drop to M4 and back some ten times
# each (61 vias on clock_trunk_2_2_out against 27 on clock_trunk_2_0_out): 10.7 ps more to
# clock_trunk_2_2's input and about 12 ps more from its output to the gates (runs/top-r23.rst).
# The global route cannot be asked again for these nets alone: its incremental mode keeps the
# guides of a net whose wire alone is removed.
# the guide file first, before the database is read
set guides [dict create]
set file [open $::env(TOP_CLOCK_ROUTE_GUIDES)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  if {[llength $line] != 6} {
    error "clock-route: line $number of $::env(TOP_CLOCK_ROUTE_GUIDES) is no 'net layer x1 y1 x2 y2'"
  }
  lassign $line name layer x1 y1 x2 y2
  foreach value [list $x1 $y1 $x2 $y2] {
    if {![string is double -strict $value]} {
      error "clock-route: line $number: '$value' is no number"
    }
  }
  if {$x2 <= $x1 || $y2 <= $y1} {
    error "clock-route: line $number: no box"
  }
  if {![regexp {^M[1-9]$} $layer]} {
    error "clock-route: line $number: no metal layer $layer"
  }
  dict lappend guides $name [list $layer $x1 $y1 $x2 $y2]
}
close $file
if {![dict size $guides]} {
  error "clock-route: $::env(TOP_CLOCK_ROUTE_GUIDES) names no net"
}
source flow/top/corners.tcl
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

set db_tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
dict for {name boxes} $guides {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock-route: no net $name"
  }
  if {[$net getSigType] ne "CLOCK"} {
    error "clock-route: $name is no clock net"
  }
  # every pin of the net, on M1 in the kit's cells, must meet an M1 box
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set covered 0
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {[$pin xMin] < round($x2 * $dbu) && [$pin xMax] > round($x1 * $dbu)
          && [$pin yMin] < round($y2 * $dbu) && [$pin yMax] > round($y1 * $dbu) && $layer eq "M1"} {
        set covered 1
      }
    }
    if {!$covered} {
      error "clock-route: no M1 guide box over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name"
    }
  }
  odb::dbWire_destroy [$net getWire]
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set tech_layer [$db_tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "clock-route: no layer $layer"
    }
    set rect [odb::new_Rect [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    odb::dbGuide_create $net $tech_layer $tech_layer $rect 0
  }
  puts "clock-route: $name routed again along [llength $boxes] guide boxes"
}

set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report [file rootname $::env(STAGE_OUTPUT)].drc.rpt
detailed_route -verbose 1 -output_drc $drc_report -drc_report_iter_step 1 \
  -droute_end_iter $::env(TOP_DROUTE_END_ITER)
check_antennas

set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
set filler_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend filler_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $filler_masters $final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
top_figures "clock-route: extracted"
