source flow/top/libraries.tcl

asap7_read_lef $flavours
read_lef $asap7_platform/lef/fakeram_256x128.lef
read_lef $tile_views/monrovia_tile.lef
read_verilog $::env(STAGE_INPUT)
link_design monrovia

# scan flops, stitched after global placement
source flow/top/scan.tcl
lassign [top_scan_swap [ord::get_db_block] scan_en] swapped skipped
puts "scan: $swapped flops swapped, [llength $skipped] left off the chains: [join [lsort $skipped] {, }]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

# bands, south to north
# The butterfly sets the width. A stage-3 pair exchanges two request links of 157 wires and
# two return links of 147 (608), and four such pairs cross the cut between tiles 3 and 4,
# 2,432 wires. Over the SRAMs M6 gives 84 um x 15.6 tracks/um less the supply straps,
# about 1,180 tracks; the mid channel gives 12 um x 36.5 M4 and M6 tracks/um, 437. The north
# band adds 36.5 tracks a micron, so at 70% use 52 um (1,898 tracks) carries the remainder
# once at least 53.4% of the links across the centre leave their tiles northwards.
set south_band 10.0
set mid_channel 12.0
set north_band [expr {[info exists ::env(TOP_NORTH_BAND)] ? $::env(TOP_NORTH_BAND) : 52.0}]

# Each 12 um channel between tiles takes the links of two tile edges that turn north or
# south, up to 628 wires each way. Its M3, M5 and M7 give 333 + 250 + 187 = 770 tracks, and
# the 2.16 um strips of free M3 and M5 along the edges of its two tiles about 210 more.
set channel 12.0
set bus_gap 16.0

set tiles {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "monrovia_tile" && [regexp {(\d+)} [$inst getName] -> index]} {
        lappend tiles [list $index $inst]
    } elseif {$master eq "fakeram_256x128" && [regexp {(\d+)} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    }
}
set tiles [lsort -integer -index 0 $tiles]
set banks [lsort -integer -index 0 $banks]
if {[llength $tiles] != 8 || [llength $banks] != 16} {
    error "expected 8 tiles and 16 SRAMs, found [llength $tiles] and [llength $banks]"
}

set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[lindex $banks 0 1] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set die_width [expr {8 * $tile_width + 9 * $channel}]
set bank_y $south_band
set tile_y [expr {$bank_y + $sram_height + $mid_channel}]
set die_height [expr {$tile_y + $tile_height + $north_band}]
puts [format "outline %.2f x %.2f um, north band %.1f um" $die_width $die_height $north_band]

# rows start one rail pair inside the die, so that the edge rails get their vias
set core_margin 0.54
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 $core_margin $die_width [expr {$die_height - $core_margin}]" -site asap7sc7p5t
source $asap7_platform/openRoad/make_tracks.tcl

# tiles, mirrored on odd indices so that partners of stage 1 face each other
foreach entry $tiles {
    lassign $entry index inst
    set x [expr {$channel + $index * ($tile_width + $channel)}]
    set orientation [expr {$index % 2 ? "MY" : "R0"}]
    place_macro -macro_name [$inst getName] -location "$x $tile_y" -orientation $orientation
}

# side of the tile's south edge that carries bank K in the master
proc pin_side {master prefix} {
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {![string match "${prefix}*" [$mterm getName]]} continue
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    if {$count == 0} { error "tile master has no pins $prefix*" }
    return [expr {$sum / $count < [$master getWidth] / 2.0 ? "west" : "east"}]
}
set bank0_side [pin_side $tile_master bank0_]

# SRAMs i and i+8 under tile i, pin edges facing the bus gap between them
set pair_width [expr {2 * $sram_width + $bus_gap}]
foreach entry $banks {
    lassign $entry index inst
    set tile [expr {$index % 8}]
    set tile_x [expr {$channel + $tile * ($tile_width + $channel)}]
    set west_x [expr {$tile_x + ($tile_width - $pair_width) / 2.0}]
    set side $bank0_side
    if {$tile % 2} { set side [expr {$side eq "west" ? "east" : "west"}] }
    if {$index >= 8} { set side [expr {$side eq "west" ? "east" : "west"}] }
    if {$side eq "west"} {
        place_macro -macro_name [$inst getName] -location "$west_x $bank_y" -orientation MY
    } else {
        set x [expr {$west_x + $sram_width + $bus_gap}]
        place_macro -macro_name [$inst getName] -location "$x $bank_y" -orientation R0
    }
}

# requester port p on the north edge above tile p, each pin over the tile's own pin
set north_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(req_valid|req_ready|req_addr|req_write|req_wdata|rsp_valid|rsp_rdata)\[(\d+)\]$} $name -> base bit]} continue
    set width [dict get {req_valid 1 req_ready 1 req_write 1 rsp_valid 1 req_addr 12 req_wdata 128 rsp_rdata 128} $base]
    set port [expr {$bit / $width}]
    set tile_pin [expr {$width == 1 ? $base : "$base\[[expr {$bit % $width}]\]"}]
    set tile [lindex $tiles $port 1]
    set iterm [$tile findITerm $tile_pin]
    if {$iterm eq "NULL"} { error "tile $port has no pin $tile_pin" }
    lassign [$iterm getAvgXY] found x y
    place_pin -pin_name $name -layer M5 -location "[um $x] [expr {$die_height - 0.1}]" -pin_size {0.024 0.2} \
        -force_to_die_boundary
    lappend north_pins $name
}

# clock, resets, AHB-Lite and test pins on the south edge near the centre, clk in the middle
set west_group {hclk hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready \
    hreadyout hrdata* hresp}
set east_group {rst_n test_mode scan_en scan_in* scan_out*}
set pin_pitch 0.48
set centre [expr {$die_width / 2.0}]
place_pin -pin_name clk -layer M5 -location "$centre 0.1" -pin_size {0.024 0.2} -force_to_die_boundary
foreach group [list $west_group $east_group] direction {-1 1} {
    set names {}
    foreach pattern $group {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    set step 1
    foreach name [lsort -dictionary -unique $names] {
        set x [expr {$centre + $direction * $step * $pin_pitch}]
        place_pin -pin_name $name -layer M5 -location "$x 0.1" -pin_size {0.024 0.2} -force_to_die_boundary
        incr step
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getBPins] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no place in the floorplan"
    }
}

# rows only where cells go
# The bank row and the middle of the south edge hold the top's logic. The rest of the south
# edge, the mid channel, the channels and most of the north band carry wires only: rows there
# would bring M1 and M2 rails and their via stacks up to M7, which take a share of every
# layer's tracks. The north band keeps strips of rows for the link repeaters at a few
# heights, cut at the channel mouths where the links turn: with one strip every wire ran
# between repeaters at the same height, and the band overflowed there and above while its
# upper part stayed below 60% (run top-g7).
set south_rows 200.0
set strips {}
foreach offset $::env(TOP_STRIP_Y) {
    set strip_y0 [expr {$tile_y + $tile_height + $offset}]
    lappend strips [list $strip_y0 [expr {$strip_y0 + $::env(TOP_STRIP_HEIGHT)}]]
}
proc in_strip {y} {
    foreach strip $::strips {
        lassign $strip y0 y1
        if {$y >= $y0 && $y < $y1} { return 1 }
    }
    return 0
}
set mid_y0 [expr {$bank_y + $sram_height}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set strip_rows {}
set south_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [um [$box yMin]]
    if {$y0 >= $bank_y - 0.27 && $y0 < $mid_y0 - 0.27} continue
    if {$y0 < $bank_y - 0.27} {
        lappend south_pieces [list [$box yMin] [$row getOrient]]
    } elseif {[in_strip $y0]} {
        lappend strip_rows [list [$box yMin] [$row getOrient]]
    }
    odb::dbRow_destroy $row
}
set segment 0
foreach entry $south_pieces {
    lassign $entry y orient
    set first [expr {int(ceil(($die_width - $south_rows) / 2.0 * $dbu / $site_width))}]
    set sites [expr {int(floor($south_rows * $dbu / $site_width))}]
    odb::dbRow_create $block "south_[incr segment]" $site [expr {$first * $site_width}] $y $orient \
        HORIZONTAL $sites $site_width
}
set mouth 4.0
foreach entry $strip_rows {
    lassign $entry y orient
    set x0 0.0
    for {set gap 0} {$gap <= 9} {incr gap} {
        set x1 [expr {$gap <= 8 ? $gap * ($tile_width + $channel) - $mouth : $die_width}]
        set first [expr {int(ceil($x0 * $dbu / $site_width))}]
        set sites [expr {int(floor($x1 * $dbu / $site_width)) - $first}]
        if {$sites > 20} {
            odb::dbRow_create $block "strip_[incr segment]" $site [expr {$first * $site_width}] $y $orient \
                HORIZONTAL $sites $site_width
        }
        set x0 [expr {$gap * ($tile_width + $channel) + $channel + $mouth}]
    }
}
puts [format "rows: bank row, %.0f um of the south edge, north strips from %s um" $south_rows \
    [join [lmap strip $strips {format "%.2f to %.2f" {*}$strip}] ", "]]

# taps, kept 2 um off every macro
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# The placer fills the mouths of the channels with logic, and the links then overflow
# where they turn. Soft blockages keep the global placer out of the mid channel, of every
# channel between tiles and of 12 um of the north band above each.
proc soft_blockage {x0 y0 x1 y1} {
    set blockage [odb::dbBlockage_create $::block [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]]
    $blockage setSoft
}
soft_blockage 0 $mid_y0 $die_width $tile_y
set mouth [expr {$tile_y + $tile_height + 12.0}]
for {set gap 0} {$gap <= 8} {incr gap} {
    set x0 [expr {$gap * ($tile_width + $channel)}]
    soft_blockage $x0 $tile_y [expr {$x0 + $channel}] $mouth
}

write_db $::env(STAGE_OUTPUT)
