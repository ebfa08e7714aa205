# Hand guides for clock nets: the file holds one box a line, "net layer x1 y1 x2 y2" in um on
# the global route's 0.57 um grid. A net listed there loses its wire, if it has one, and its
# guides, and takes those boxes as its guides. Every other net keeps its wires and guides.
proc top_clock_guides {path stage} {
  set guides [dict create]
  set file [open $path]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 6} {
      error "$stage: line $number of $path is no 'net layer x1 y1 x2 y2'"
    }
    lassign $line name layer x1 y1 x2 y2
    foreach value [list $x1 $y1 $x2 $y2] {
      if {![string is double -strict $value]} {
        error "$stage: line $number: '$value' is no number"
      }
    }
    if {$x2 <= $x1 || $y2 <= $y1} {
      error "$stage: line $number: no box"
    }
    if {![regexp {^M[1-9]$} $layer]} {
      error "$stage: line $number: no metal layer $layer"
    }
    dict lappend guides $name [list $layer $x1 $y1 $x2 $y2]
  }
  close $file
  if {![dict size $guides]} {
    error "$stage: $path names no net"
  }

  set db [ord::get_db]
  set block [ord::get_db_block]
  set db_tech [$db getTech]
  set dbu [$block getDbUnitsPerMicron]
  dict for {name boxes} $guides {
    set net [$block findNet $name]
    # before the finish stage a net still shares its name with its driver (flow/top/finish.tcl)
    if {$net eq "NULL" && [regsub {_out$} $name "" driver]} {
      set net [$block findNet $driver]
    }
    if {$net eq "NULL"} {
      error "$stage: no net $name"
    }
    if {[$net getSigType] ne "CLOCK"} {
      error "$stage: $name is no clock net"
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
        error "$stage: no M1 guide box over [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name"
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      set tech_layer [$db_tech findLayer $layer]
      if {$tech_layer eq "NULL"} {
        error "$stage: no layer $layer"
      }
      set rect [odb::new_Rect [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
      odb::dbGuide_create $net $tech_layer $tech_layer $rect 0
    }
    puts "$stage: $name routed along [llength $boxes] guide boxes"
  }
}
