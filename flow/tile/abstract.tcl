source flow/tile/tile.tcl

# TILE_VIEW is SS, TT or FF for a timing view, or lef; TILE_FINAL is the stage the views
# describe (4_place before the tree, 4_cts with it, 6_final, 7_eco or 8_eco_repair once routed), and TILE_VIEWS
# where they go
set view $::env(TILE_VIEW)
set final $::env(TILE_FINAL)
set out $::env(TILE_VIEWS)
read_db $tile_build/$final.odb

# the layers of a wire's or special wire's shape: its own, or a via's two metal layers
# (block_via names the accessor of a via that is not the technology's)
proc shape_layers {shape block_via} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape $block_via] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/monrovia_tile.lef.full

  # The bloated obstruction covers the whole tile. On M3 and M5 it is cut back to the core,
  # because the tile keeps its east and west strips free of those layers for the top.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set strip_layers {M3 M5}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $strip_layers} continue
        if {[$box xMin] < round($tile_strip * $dbu) || [$box xMax] > round(($width - $tile_strip) * $dbu)} {
          error "[$net getName] has [$layer getName] in an edge strip"
        }
      }
    }
  }

  # Edge pins on M4 and M6. The bloated obstruction covers each pin too, and a pin 84 or 70 nm long
  # under it leaves the top's router no room for a via's enclosure or a wire's end: on top-r5
  # most of the router's remaining violations sat at the inner end of these pins. The
  # obstruction on a pin's layer leaves a window around the pin (its margin is set below). The pin
  # keeps its own length at the edge: drawn along its net's wire across the strip (top-r6), it
  # gave the top's router its access points up to 2.16 um inside the tile, and the global
  # route closed the tiles' edge gcells (overflow 13,392 against 1,614 with the short pins on
  # top-r7).
  # Inside a window, the pin's own net on the pin's track is left out: it continues the pin for
  # the window's margin, where no other net's metal fits by the rules (40 nm end to end from the
  # pin, 72 nm from the wide obstruction beyond, and a wire's own width, more than the margin).
  # Every other shape of the tile there, of any net, the supply included, stays an
  # obstruction, and so does the pin's own wire beyond the window.
  set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set strip_dbu [expr {round($tile_strip * $dbu)}]
  set width_dbu [[$block getDieArea] xMax]
  set pin_layers {M4 M6}
  set near [expr {$strip_dbu + round(1.0 * $dbu)}]
  foreach layer_name $pin_layers { set shapes($layer_name) {} }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set itr [odb::dbWirePathItr]
      $itr begin $wire
      while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set s [$path_shape cget -shape]
          if {[$s xMin] > $near && [$s xMax] < $width_dbu - $near} continue
          set on [shape_layers $s getVia]
          foreach layer_name $on {
            if {$layer_name in $pin_layers} {
              lappend shapes($layer_name) [list [$net getName] [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
            } elseif {$layer_name in $strip_layers
                      && ([$s xMin] < $strip_dbu || [$s xMax] > $width_dbu - $strip_dbu)} {
              error "[$net getName] has $layer_name in an edge strip"
            }
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] > $near && [$box xMax] < $width_dbu - $near} continue
        set on [shape_layers $box getBlockVia]
        foreach layer_name $on {
          if {$layer_name in $pin_layers} {
            lappend shapes($layer_name) [list "" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }

  # The margin of a window, in track pitches of its layer: the obstruction is wide metal to the
  # top's router, which then wants 72 nm from it on M4 and M6 (the spacing tables), so that one
  # pitch (48 or 64 nm) left every pin in violation against the obstruction beside it (run
  # top-r7). TILE_PIN_WINDOW_PITCHES overrides it for a study.
  set window_pitches 2
  if {[info exists ::env(TILE_PIN_WINDOW_PITCHES)]} { set window_pitches $::env(TILE_PIN_WINDOW_PITCHES) }
  set tech [ord::get_db_tech]
  set drawn_of [dict create]
  foreach layer_name $pin_layers {
    set pitch($layer_name) [[$tech findLayer $layer_name] getPitch]
    set windows($layer_name) {}
    set foreign($layer_name) {}
  }
  # first the pins, then their windows, since a window may hold a neighbour's pin
  set edge_pins 0
  set drawn {}
  foreach bterm [$block getBTerms] {
    set net_name [[$bterm getNet] getName]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name ni $pin_layers} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 != 0 && $x1 != $width_dbu} continue
        incr edge_pins
        lappend drawn [list $net_name $layer_name $x0 $y0 $x1 $y1]
      }
    }
  }
  foreach pin $drawn {
    lassign $pin net_name layer_name ex0 y0 ex1 y1
    dict lappend drawn_of $net_name,$layer_name [list $ex0 $y0 $ex1 $y1]
  }
  foreach pin $drawn {
    lassign $pin net_name layer_name ex0 y0 ex1 y1
    set p [expr {$window_pitches * $pitch($layer_name)}]
    set window [list [expr {max(0, $ex0 - $p)}] [expr {$y0 - $p}] \
                  [expr {min($width_dbu, $ex1 + $p)}] [expr {$y1 + $p}]]
    lappend windows($layer_name) $window
    lassign $window wx0 wy0 wx1 wy1
    foreach shape $shapes($layer_name) {
      lassign $shape owner sx0 sy0 sx1 sy1
      if {$sx1 <= $wx0 || $sx0 >= $wx1 || $sy1 <= $wy0 || $sy0 >= $wy1} continue
      set pieces [list [list $sx0 $sx1]]
      # a net's own metal on the track of one of its pins: only what lies beyond the pin's window
      if {[dict exists $drawn_of $owner,$layer_name]} {
        foreach own [dict get $drawn_of $owner,$layer_name] {
          lassign $own qx0 oy0 qx1 oy1
          if {$sy0 < $oy0 || $sy1 > $oy1} continue
          set ox0 [expr {max(0, $qx0 - $p)}]
          set ox1 [expr {min($width_dbu, $qx1 + $p)}]
          set rest {}
          foreach piece $pieces {
            lassign $piece px0 px1
            if {$px0 < $ox0} { lappend rest [list $px0 [expr {min($px1, $ox0)}]] }
            if {$px1 > $ox1} { lappend rest [list [expr {max($px0, $ox1)}] $px1] }
          }
          set pieces $rest
        }
      }
      foreach piece $pieces {
        lassign $piece px0 px1
        set r [list [expr {max($px0, $wx0)}] [expr {max($sy0, $wy0)}] \
                 [expr {min($px1, $wx1)}] [expr {min($sy1, $wy1)}]]
        if {[lindex $r 0] < [lindex $r 2] && [lindex $r 1] < [lindex $r 3]} {
          lappend foreign($layer_name) $r
        }
      }
    }
  }
  if {$edge_pins == 0} {
    error "no edge pins on $pin_layers"
  }

  # the obstruction of a pin layer: the die less the windows, in bands between the windows'
  # edges, plus whatever else of the tile lies inside a window
  set die_y1 [[$block getDieArea] yMax]
  foreach layer_name $pin_layers {
    set ys [list 0 $die_y1]
    foreach w $windows($layer_name) {
      lassign $w wx0 wy0 wx1 wy1
      lappend ys [expr {max(0, $wy0)}] [expr {min($die_y1, $wy1)}]
    }
    set ys [lsort -integer -unique $ys]
    set rects {}
    set sorted [lsort -integer -index 1 $windows($layer_name)]
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
      set b0 [lindex $ys $i]; set b1 [lindex $ys [expr {$i + 1}]]
      set cuts {}
      foreach w $sorted {
        lassign $w wx0 wy0 wx1 wy1
        if {$wy0 >= $b1} break
        if {$wy1 > $b0} { lappend cuts [list $wx0 $wx1] }
      }
      set x 0
      foreach c [lsort -integer -index 0 $cuts] {
        lassign $c cx0 cx1
        if {$cx0 > $x} { lappend rects [list $x $b0 $cx0 $b1] }
        set x [expr {max($x, $cx1)}]
      }
      if {$x < $width_dbu} { lappend rects [list $x $b0 $width_dbu $b1] }
    }
    set foreign($layer_name) [lsort -unique $foreign($layer_name)]
    set obs_rects($layer_name) [concat $rects $foreign($layer_name)]
    puts "abstract: $layer_name obstruction in [llength $rects] rectangles around\
      [llength $windows($layer_name)] pin windows, [llength $foreign($layer_name)] shapes of\
      the tile kept inside the windows"
  }
  puts "abstract: $edge_pins edge pins on $pin_layers"

  # An optional band along the east and west edges obstructed on M3 and M5, so that the top
  # reaches the link pins on M4 and M6 only along their tracks from the channel and drops no via
  # onto them. On run top-r7 the top's vias from M5 onto the pins collided, but with windows of
  # two pitches a band of 0.3 um (run top-r8) left more router violations after two passes than
  # none (top-r9: 4,308 against 3,628), and its global route delayed four tiles' clocks by 25 ps.
  # None is drawn; TILE_EDGE_VIA_BAND (um) draws one for a study.
  set edge_band 0
  if {[info exists ::env(TILE_EDGE_VIA_BAND)]} { set edge_band $::env(TILE_EDGE_VIA_BAND) }

  proc abstract_um {value dbu} { return [format "%.3f" [expr {double($value) / $dbu}]] }

  set source [open $out/monrovia_tile.lef.full]
  set target [open $out/monrovia_tile.lef w]
  set in_obs 0
  set in_pin ""
  set layer ""
  set cut 0
  set replaced_obs 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
      set layer ""
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> in_pin]} {
      set layer ""
    } elseif {$in_pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line]} {
      set in_pin ""
    } elseif {($in_obs || $in_pin ne "") && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && $layer in $strip_layers
              && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set x0 [expr {max($x0, $tile_strip)}]
      set x1 [expr {min($x1, $width - $tile_strip)}]
      set line [format "%s%.3f %s %.3f %s ;" $indent $x0 $y0 $x1 $y1]
      if {$edge_band > 0} {
        append line [format "\n%s%.3f %s %.3f %s ;" $indent 0 $y0 $edge_band $y1]
        append line [format "\n%s%.3f %s %.3f %s ;" $indent [expr {$width - $edge_band}] $y0 $width $y1]
      }
      incr cut
    } elseif {$in_obs && $layer in $pin_layers
              && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x0 != 0 || $y0 != 0 || abs($x1 - $width) > 1e-6 || abs($y1 - $height) > 1e-6} {
        error "expected the whole tile as the $layer obstruction, read $line"
      }
      set lines {}
      foreach r $obs_rects($layer) {
        lassign $r rx0 ry0 rx1 ry1
        lappend lines "${indent}[abstract_um $rx0 $dbu] [abstract_um $ry0 $dbu]\
          [abstract_um $rx1 $dbu] [abstract_um $ry1 $dbu] ;"
      }
      set line [join $lines "\n"]
      incr replaced_obs
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $out/monrovia_tile.lef.full
  if {$cut != [llength $strip_layers]} {
    error "expected one obstruction on each of $strip_layers, cut $cut"
  }
  if {$replaced_obs != [llength $pin_layers]} {
    error "expected one obstruction on each of $pin_layers, replaced $replaced_obs"
  }
  if {$edge_band > 0} {
    puts "abstract: M3 and M5 obstruction from $tile_strip to [expr {$width - $tile_strip}] um,\
      and within $edge_band um of the east and west edges"
  } else {
    puts "abstract: M3 and M5 obstruction from $tile_strip to [expr {$width - $tile_strip}] um"
  }
  puts "abstract: windows of $window_pitches track pitches around the edge pins"
  exit
}

# One corner a session: with several loaded, every view gets the slow clock-to-output.
asap7_read_liberty $view $tile_flavours
set ::tile_view_undriven_clock 1

# The clocked tile before routing (4_cts) is timed on its built tree with wires estimated from
# placement: views for a top that starts before the tile is routed.
if {$final eq "4_cts"} {
  set ::clock_tree_built 1
  read_sdc_strict constraints/monrovia_tile_func.sdc
  asap7_parasitics
  estimate_parasitics -placement
  write_timing_model -library_name monrovia_tile_$view -cell_name monrovia_tile \
    $out/monrovia_tile_$view.lib
  exit
}

# A routed tile is timed on its extracted tree, from the registers' mean clock arrival.
if {$final ne "4_place"} {
  set ::clock_tree_built 1
  read_sdc_strict constraints/monrovia_tile_func.sdc
  read_spef $tile_build/$final.spef
  write_timing_model -library_name monrovia_tile_$view -cell_name monrovia_tile \
    $out/monrovia_tile_$view.lib
  exit
}

read_sdc_strict constraints/monrovia_tile_func.sdc
asap7_parasitics
estimate_parasitics -placement

# The placed tile has no clock tree yet. Its arcs are timed from the registers' clock with
# the planned tree's 280 ps (at every corner) as ideal latency, and the view's insertion
# from the clk pin to the registers is set to the same figure: the model would otherwise
# give the unbuffered clock net's delay, which the top subtracts from every arc while its
# clock is ideal and balances its tree against once it is built.
set tile_clock_insertion 280
set_clock_latency $tile_clock_insertion [get_clocks clk]
write_timing_model -library_name monrovia_tile_$view -cell_name monrovia_tile \
  $out/monrovia_tile_$view.lib.model

set source [open $out/monrovia_tile_$view.lib.model]
set target [open $out/monrovia_tile_$view.lib w]
set pending 0
set replaced 0
while {[gets $source line] >= 0} {
  if {[regexp {time_unit\s*:\s*"(\S+)"} $line -> unit] && $unit ne "1ps"} {
    error "timing view in $unit, expected 1ps"
  }
  if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
    set pending 2
  } elseif {$pending && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    set line [format "%s%.5f%s" $head $tile_clock_insertion $tail]
    incr pending -1
    incr replaced
  }
  puts $target $line
}
close $source
close $target
file delete $out/monrovia_tile_$view.lib.model
if {$replaced != 4} {
  error "expected rise and fall of the min and max clock tree paths, replaced $replaced values"
}
puts "abstract: clk insertion in the $view view set to $tile_clock_insertion ps"
