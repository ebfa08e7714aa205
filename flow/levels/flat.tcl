# one corner and one mode a session
source flow/common/asap7.tcl

set corner $::env(LEVELS_CORNER)
set mode $::env(LEVELS_MODE)
set top_netlist $::env(LEVELS_TOP_NETLIST)
set top_spef $::env(LEVELS_TOP_SPEF)
set tile_netlist $::env(LEVELS_TILE_NETLIST)
set tile_spef $::env(LEVELS_TILE_SPEF)
set top_spef_optional [expr {[info exists ::env(LEVELS_TOP_SPEF_OPTIONAL)] && $::env(LEVELS_TOP_SPEF_OPTIONAL) eq "1"}]
set tiles {0 1 2 3 4 5 6 7}

# limits of the specification, section Clocking
set insertion_limit 595.0
set skew_limit 100.0

set failures 0
set started [clock seconds]

proc say {args} {
    global corner mode
    puts "flat $corner $mode [join $args { }]"
}

# Every figure rests on complete inputs, so a missing or damaged one ends the run.
proc stop {message} {
    say error $message
    exit 2
}

proc verdict {judged passed} {
    global failures
    if {!$judged} {
        return "not_judged"
    }
    if {!$passed} {
        incr failures
        return "fail"
    }
    return "pass"
}

# runs a read and returns its warnings
proc warnings_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        stop "[string trim $log] $message"
    }
    return [regexp -all -line -inline {^Warning.*$} $log]
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

if {$corner ni {SS FF}} {
    stop "LEVELS_CORNER is $corner, not SS or FF"
}
set sdc constraints/monrovia_$mode.sdc
foreach file [list $sdc $top_netlist $tile_netlist $tile_spef] {
    if {![file readable $file]} {
        stop "cannot read $file"
    }
}
if {$top_spef eq "" && $top_spef_optional} {
    say warning top parasitics absent, top nets are timed without wires, development only
} elseif {![file readable $top_spef]} {
    stop "cannot read the top's parasitics $top_spef"
}

# libraries
suppress_msg 1212
foreach file [asap7_liberty_files $corner {RVT LVT SLVT}] {
    read_liberty $file
}
read_liberty $asap7_platform/lib/NLDM/fakeram_256x128.lib

# netlists
# The tile is read as a netlist, so no timing view of monrovia_tile may be loaded. Filler, tap
# and decap masters have no Liberty and are left as black boxes; any other black box is a cell
# that did not link.
if {[llength [get_lib_cells -quiet */monrovia_tile]]} {
    stop "a timing view of monrovia_tile is loaded"
}
set link_warnings [warnings_of {
    read_verilog $tile_netlist
    read_verilog $top_netlist
    link_design monrovia
}]
set physical {}
foreach warning $link_warnings {
    if {![regexp {module (\S+) not found} $warning -> master]} {
        stop "link: $warning"
    }
    if {![regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
        stop "unlinked cell $master: $warning"
    }
    lappend physical $master
}
say physical_only_masters [llength $physical] [lsort $physical]
foreach tile $tiles {
    set instance [get_cells -quiet "gen_tile\\\[$tile\\\].tile"]
    if {![llength $instance] || [get_property $instance ref_name] ne "monrovia_tile"} {
        stop "gen_tile\[$tile\].tile is not an instance of monrovia_tile"
    }
}

# parasitics
# The top goes first: its reader replaces a net's whole network, while a tile's reader adds
# the inside part of a net that crosses the tile's edge to the network of the net outside.
if {$top_spef ne ""} {
    set spef_warnings [warnings_of { read_spef $top_spef }]
    if {[llength $spef_warnings]} {
        stop "[llength $spef_warnings] warnings reading $top_spef, first: [lindex $spef_warnings 0]"
    }
}
foreach tile $tiles {
    set spef_warnings [warnings_of { read_spef -path "gen_tile\[$tile\].tile" $tile_spef }]
    if {[llength $spef_warnings]} {
        stop "[llength $spef_warnings] warnings reading $tile_spef into gen_tile\[$tile\].tile, first: [lindex $spef_warnings 0]"
    }
}

# annotation
# A driver with no load, such as an unused input port, has no wire to extract.
proc load_count {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
        stop "no pin $name"
    }
    set count 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
        set other [$others next]
        if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
            incr count
        }
    }
    $others finish
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set loaded {}
set list ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
        set list unannotated
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
        set list partial
    } elseif {$list ne "" && [regexp {^ (\S+)$} $line -> name]} {
        lappend $list $name
    }
}
set unloaded 0
foreach name $unannotated {
    if {[load_count $name]} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
set unannotated $loaded
say unloaded_drivers $unloaded
if {$top_spef eq ""} {
    set unannotated [lsearch -all -inline -regexp $unannotated {^gen_tile\\?\[}]
    say partially_unannotated_drivers [llength $partial] not_judged
} elseif {[llength $partial]} {
    stop "[llength $partial] drivers partially annotated, first: [lrange $partial 0 4]"
}
if {[llength $unannotated]} {
    stop "[llength $unannotated] drivers without parasitics, first: [lrange $unannotated 0 4]"
}
say unannotated_drivers 0

# constraints
set ::clock_tree_built 1
set sdc_warnings [warnings_of { read_sdc $sdc }]
if {[llength $sdc_warnings]} {
    stop "[llength $sdc_warnings] warnings reading $sdc, first: [lindex $sdc_warnings 0]"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# setup and hold
# Setup is judged at SS and hold at both corners, as in the specification's timing views.
foreach {check side judged} [list setup max [expr {$corner eq "SS"}] hold min 1] {
    set path_ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
        stop "no constrained $check path"
    }
    # Path ends point into the search, which the totals below recompute, so they are read first.
    set worst [lindex $path_ends 0]
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    say $check [verdict $judged [expr {$slack >= 0}]] wns_ps [format %.1f $slack] tns_ps $tns failing_endpoints $failing \
        from $start to $end
}

# clock arrivals
set clock [sta::find_clock clk]

# the edge of a clock pin that clocks its cell, or "" for a clock gate
proc active_edge {pin} {
    set vertex [lindex [$pin vertices] 0]
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# latency of clk at a pin for one transition there, late (max) or early (min), and the
# transition of clk at the port that it started from
proc latency {pin transition side} {
    global clock
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition $side]
    if {$path eq "NULL" || ![regexp {\s(\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    if {$name ne "clk" || $kind ne "prop"} {
        stop "[get_full_name $pin] has $kind clock $name"
    }
    set source [expr {$mark eq "^" ? "rise" : "fall"}]
    return [list [expr {[$path arrival] - [$clock time $source]}] $source $path]
}

# sinks: the registers on clk and the SRAM clock pins
set sinks {}
foreach pin [get_pins [all_registers -clock_pins -clock clk]] {
    set edge [active_edge $pin]
    if {$edge ne ""} {
        lappend sinks $pin $edge
    }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128" *]] {
    if {[get_property $pin lib_pin_name] eq "clk" && $pin ni $sinks} {
        lappend sinks $pin rise
    }
}

set late_max -1.0
set tile_sinks 0
set sram_sinks 0
set unclocked {}
foreach {pin edge} $sinks {
    if {[sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max] eq "NULL"} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lassign [latency $pin $edge max] late
    if {$late > $late_max} {
        set late_max $late
        set latest_any $pin
    }
    if {![regexp {^gen_tile\[(\d)\]\.tile/} [get_full_name $pin] -> tile]} {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
            incr sram_sinks
        }
        continue
    }
    incr tile_sinks
    lassign [latency $pin $edge min] early
    if {![info exists tile_late($tile)] || $late > $tile_late($tile)} {
        set tile_late($tile) $late
        set tile_latest($tile) [list $pin $edge]
    }
    if {![info exists tile_early($tile)] || $early < $tile_early($tile)} {
        set tile_early($tile) $early
        set tile_earliest($tile) [list $pin $edge]
    }
}
if {[llength $unclocked]} {
    stop "[llength $unclocked] of [expr {[llength $sinks] / 2}] clock sinks see no active edge of clk, first: [lrange $unclocked 0 2]"
}
if {[array size tile_late] != [llength $tiles]} {
    stop "registers found in [array size tile_late] tiles, not [llength $tiles]"
}
say sinks registers_in_tiles $tile_sinks srams $sram_sinks all [expr {[llength $sinks] / 2}]

# OpenSTA puts the delay of the SDC's driving cell on the wires from the clk pin, so the
# insertion includes it. With the tree built the pin drives a single root buffer.
set judged [expr {$corner eq "SS"}]
say insertion [verdict $judged [expr {[ps $late_max] <= $insertion_limit}]] insertion_ps [ps $late_max] \
    limit_ps $insertion_limit at [get_full_name $latest_any]

foreach tile $tiles {
    say tile $tile late_ps [ps $tile_late($tile)] early_ps [ps $tile_early($tile)] \
        latest [get_full_name [lindex $tile_latest($tile) 0]] earliest [get_full_name [lindex $tile_earliest($tile) 0]]
}

# common part of the tiles' clock paths
# The path to each tile's latest register is cut where it enters the tile. The last pin that
# all eight cuts share is where the tree divides among the tiles, and the derate up to it is
# common to every pair of registers.
set common {}
foreach tile $tiles {
    lassign $tile_latest($tile) pin edge
    lassign [latency $pin $edge max] late source path
    set outside {}
    foreach step [lreverse [$path pins]] {
        if {[string match "gen_tile\\\[$tile\\\].tile/*" [get_full_name $step]]} break
        lappend outside $step
    }
    if {$common eq ""} {
        set common $outside
        set common_source $source
        continue
    }
    if {$source ne $common_source} {
        stop "tile $tile is clocked from the other edge of clk"
    }
    set shared 0
    while {$shared < [llength $common] && $shared < [llength $outside]
           && [lindex $common $shared] eq [lindex $outside $shared]} {
        incr shared
    }
    set common [lrange $common 0 [expr {$shared - 1}]]
}
if {![llength $common]} {
    stop "the tiles' clock paths share no pin"
}
set split_pin [lindex $common end]
set credit ""
foreach transition {rise fall} {
    lassign [latency $split_pin $transition max] split_late source
    if {$source ne $common_source} continue
    lassign [latency $split_pin $transition min] split_early
    set credit [expr {$split_late - $split_early}]
    break
}
if {$credit eq ""} {
    stop "no arrival of clk at [get_full_name $split_pin]"
}

# skew across all tiles
set late_tile [lindex [lsort -real -decreasing -stride 2 -index 1 [array get tile_late]] 0]
set early_tile [lindex [lsort -real -increasing -stride 2 -index 1 [array get tile_early]] 0]
set spread [expr {$tile_late($late_tile) - $tile_early($early_tile)}]
set skew [expr {$spread - $credit}]
say skew [verdict $judged [expr {[ps $skew] <= $skew_limit}]] skew_ps [ps $skew] limit_ps $skew_limit \
    latest_ps [ps $tile_late($late_tile)] latest [get_full_name [lindex $tile_latest($late_tile) 0]] \
    earliest_ps [ps $tile_early($early_tile)] earliest [get_full_name [lindex $tile_earliest($early_tile) 0]] \
    common_credit_ps [ps $credit] common_pin [get_full_name $split_pin]
say skew_without_credit skew_ps [ps $spread]

say run_time_s [expr {[clock seconds] - $started}]
say result [expr {$failures ? "fail" : "pass"}] failures $failures
exit [expr {$failures ? 1 : 0}]
