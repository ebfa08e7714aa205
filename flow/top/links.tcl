# Repeaters on the stage-2 and stage-3 links, placed along a planned route: out of the tile
# into its channel, up or down the channel into a band, along the band to the partner's
# channel and into the partner. Each link is routed in one band as a whole. Over a tile the
# horizontal layers belong to the tile, so a repeater left where the straight line between
# the pins would put it (over a tile) drags its wires across the tile.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tile splits each of these links by bit: valid, stop and the high flit bits, 54% of the
# link, lie in the upper part of the edge and turn north, the low flit bits lie below and turn
# south. Both parts nest in the channel, so no wire crosses another there.
set link_north [dict create]
set tile_master [[ord::get_db] findMaster monrovia_tile]
foreach link {s2 s3 r1 r2} {
    set width 0
    foreach mterm [$tile_master getMTerms] {
        if {[string match "${link}_out_flit*" [$mterm getName]]} { incr width }
    }
    set pairs [expr {$width + 2}]
    dict set link_north $link [expr {$pairs - int(ceil(0.54 * $pairs))}]
}
proc link_side {link bit} {
    if {$bit eq "" || $bit >= [dict get $::link_north $link]} { return north }
    return south
}

# the north part of each link must lie above its south part on the tile's edge
proc mterm_y {name} {
    set box [[$::tile_master findMTerm $name] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach link {s2 s3 r1 r2} {
    set lowest_north [mterm_y ${link}_out_stop]
    set highest_south 0
    foreach mterm [$tile_master getMTerms] {
        set name [$mterm getName]
        if {![string match "${link}_out_flit*" $name] || ![regexp {\[(\d+)\]$} $name -> bit]} continue
        set y [mterm_y $name]
        if {[link_side $link $bit] eq "north"} {
            set lowest_north [expr {min($lowest_north, $y)}]
        } else {
            set highest_south [expr {max($highest_south, $y)}]
        }
    }
    if {$highest_south >= $lowest_north} {
        error "$link: the tile's pins do not split at flit bit [dict get $link_north $link]"
    }
}

set repeater_master [[ord::get_db] findMaster $::env(TOP_REPEATER)]
if {$repeater_master eq "NULL"} { error "no master $::env(TOP_REPEATER)" }
set spacing [expr {$::env(TOP_REPEATER_SPACING) * $dbu}]

# geometry of the bands and of the free stretches of the bank row between SRAM pairs
set tile_top 0
set sram_top 0
set sram_spans {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        monrovia_tile {
            set tile_top [$box yMax]
        }
        fakeram_256x128 {
            lappend sram_spans [list [$box xMin] [$box xMax]]
            set sram_top [expr {max($sram_top, [$box yMax])}]
        }
    }
}
set north_lines [lmap offset $::env(TOP_STRIP_Y) {
    expr {$tile_top + round(($offset + $::env(TOP_STRIP_HEIGHT) / 2.0) * $dbu)}
}]
set south_y [expr {$sram_top - round(3.0 * $dbu)}]

# southern lines
# Each southern wire runs at a height set by its bit, from 3 um below the SRAM tops down,
# because with one height for all of them every wire in a gap turned there and M4 overflowed.
# At the cut between tiles 3 and 4 about 1,112 wires go south (s3 72 and r1 67 bits,
# both ways, four pairs). The mid channel takes about 390 of them (12 um of M4 and M6 at 90%).
# The other 720 cross the SRAMs, where only M6 is free, 14 tracks a micron at 90%. So the
# lines must span at least 51 um of the bank row, and with lines 2.7 um (ten rows) apart each
# line's share, 720 / 20 = 36 wires, fits the 38 M6 tracks of its own 2.7 um over an SRAM.
set south_lines 20
set line_pitch [expr {round(2.7 * $dbu)}]
proc band_y {link bit} {
    if {[link_side $link $bit] eq "north"} {
        return [lindex $::north_lines [expr {($bit eq "" ? 0 : $bit) % [llength $::north_lines]}]]
    }
    return [expr {$::south_y - ($bit % $::south_lines) * $::line_pitch}]
}
set sram_spans [lsort -integer -index 0 $sram_spans]
set free {}
set x [expr {round(3.0 * $dbu)}]
foreach span $sram_spans {
    lassign $span x0 x1
    if {$x0 - round(3.0 * $dbu) > $x} { lappend free [list $x [expr {$x0 - round(3.0 * $dbu)}]] }
    set x [expr {max($x, $x1 + round(3.0 * $dbu))}]
}
set die_x [[$block getDieArea] xMax]
lappend free [list $x [expr {$die_x - round(3.0 * $dbu)}]]
# the 16 um bus gap under a tile holds the BIST multiplexers, not the repeaters
set free [lmap span $free {
    lassign $span x0 x1
    if {$x1 - $x0 < 20 * $dbu} continue
    set span
}]

proc nearest_free {x} {
    set best $x
    set distance -1
    foreach span $::free {
        lassign $span x0 x1
        set clamped [expr {min(max($x, $x0), $x1)}]
        if {$distance < 0 || abs($clamped - $x) < $distance} {
            set distance [expr {abs($clamped - $x)}]
            set best $clamped
        }
    }
    return $best
}

proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# centre of the channel that a pin on a tile's east or west edge faces
proc channel_x {iterm} {
    lassign [pin_xy $iterm] x y
    set box [[$iterm getInst] getBBox]
    set half [expr {round(6.0 * $::dbu)}]
    return [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? [$box xMin] - $half : [$box xMax] + $half}]
}

set count 0
set per_link [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "monrovia_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(s2|s3|r1|r2)_out_(flit|valid|stop)(\[(\d+)\])?$} $pin -> link kind - bit]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach other [$net getITerms] {
            if {$other ne $iterm} { lappend loads $other }
        }
        if {[llength $loads] != 1 || [llength [$net getBTerms]]} {
            error "link net [$net getName] is not a point-to-point net between tiles"
        }
        set load [lindex $loads 0]

        # route: channel, band, channel
        lassign [pin_xy $iterm] x0 y0
        lassign [pin_xy $load] x3 y3
        set x1 [channel_x $iterm]
        set x2 [channel_x $load]
        set band_y [band_y $link $bit]
        set southern [expr {[link_side $link $bit] eq "south"}]
        set rise0 [expr {abs($band_y - $y0) + abs($x1 - $x0)}]
        set run [expr {abs($x2 - $x1)}]
        set rise1 [expr {abs($band_y - $y3) + abs($x3 - $x2)}]
        set length [expr {$rise0 + $run + $rise1}]
        set repeaters [expr {max(1, int(ceil(double($length) / $spacing)) - 1)}]

        # repeaters evenly along the route, kept on the band's run out of the channel mouths
        # and staggered by bit, so that the repeaters of one bus do not pile up
        set direction [expr {$x2 > $x1 ? 1 : -1}]
        set stagger [expr {round((($bit eq "" ? 0 : $bit) % 17 - 8) * 2.5 * $dbu)}]
        set mouth [expr {round(10.0 * $dbu)}]
        set driver_net $net
        for {set index 1} {$index <= $repeaters} {incr index} {
            set along [expr {double($length) * $index / ($repeaters + 1) - $rise0}]
            set along [expr {min(max($along, $mouth), $run - $mouth) + $stagger}]
            set x [expr {$x1 + $direction * round($along)}]
            if {$southern} { set x [nearest_free $x] }

            set name "link_[incr count]"
            set buffer [odb::dbInst_create $block $repeater_master $name]
            $buffer setLocation [expr {$x - [$repeater_master getWidth] / 2}] $band_y
            $buffer setPlacementStatus PLACED
            set next_net [odb::dbNet_create $block "${name}_net"]
            $load disconnect
            $load connect $next_net
            [$buffer findITerm A] connect $driver_net
            [$buffer findITerm Y] connect $next_net
            set driver_net $next_net
        }
        dict incr per_link $link $repeaters
    }
}
global_connect
puts "link repeaters: $count ([join [lmap {link number} $per_link {format "%s %d" $link $number}] {, }])"
