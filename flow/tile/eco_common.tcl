# Procedures shared by the tile's routing ECOs (flow/tile/eco.tcl, flow/tile/eco_repair.tcl):
# legalise what a repair added or changed around the cells it left alone, route the touched nets
# again, and fill. Each ECO opens its session, calls global_route -start_incremental and
# remove_fillers, snapshots the cells with eco_snapshot, and repairs before calling these.

# every cell's master and location, to find what a repair touched
proc eco_snapshot {} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
  }
  return $before
}

# Cells that the repair left alone are locked while the new and resized ones are legalised.
# A site of padding on each side of the new and resized cells: abutting an untouched flop, one
# took the access to its scan input, and the router stopped on that pin twice (DRT-1231).
proc eco_legalise {before} {
  set block [ord::get_db_block]
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$inst getMaster]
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
  if {$moved ne ""} {
    set_placement_padding -instances [get_cells $moved] -left 1 -right 1
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return [llength $kept]
}

# whether box lies within reach (dbu) of one of the boxes in changed
proc eco_near {box changed reach} {
  foreach other $changed {
    if {[$box xMax] + $reach >= [$other xMin] && [$box xMin] - $reach <= [$other xMax]
        && [$box yMax] + $reach >= [$other yMin] && [$box yMin] - $reach <= [$other yMax]} {
      return 1
    }
  }
  return 0
}

# destroys the wires of every net on the cells within reach of a box in changed; their count
proc eco_destroy_near {changed reach} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || ![eco_near [$inst getBBox] $changed $reach]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Nets of every new, resized or moved cell are routed again, and those of the cells within
# 2 um of one: a new cell beside an untouched one can take its pin's access, and the router then
# stops on that pin (DRT-1231). A pin left without access still stops the router: its cell's and
# neighbours' nets are then routed again too, at most three times.
proc eco_route {before drc_report} {
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} continue
    lappend changed [$inst getBBox]
  }
  puts "eco: [llength $changed] cells changed, [eco_destroy_near $changed $reach] nets to route again"
  global_connect
  global_route -end_incremental

  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -verbose 1 -output_drc $drc_report} message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin]} {
      error "eco: detailed route: $message"
    }
    set cell [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    global_route -start_incremental
    puts "eco: no access at $pin, [eco_destroy_near [list [$cell getBBox]] $reach] nets around it routed again"
    global_route -end_incremental
  }
  check_antennas
}

# fill again, in the tile's flavours
proc eco_fill {} {
  global tile_flavours
  set fillers {}
  foreach flavour $tile_flavours {
    set tag [asap7_tag $flavour]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
