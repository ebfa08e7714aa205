# Worst setup paths in func at SS, each split into cell and wire delay and sorted by kind:
# links (tile to tile), bank buses, port paths and top logic.
source flow/top/open.tcl
top_routing_layers
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

proc kind {start end} {
    foreach pin [list $start $end] {
        if {[regexp {tile/((s|r)\d)_(in|out)_} $pin -> link]} { return "link $link" }
    }
    foreach pin [list $start $end] {
        if {[regexp {tile/bank\d_|sram\.macro} $pin]} { return "bank bus" }
    }
    foreach pin [list $start $end] {
        if {[regexp {^[^/]+$} $pin]} { return "port" }
    }
    return "top logic"
}

set paths [find_timing_paths -path_delay max -group_path_count $::env(PATH_COUNT) -endpoint_path_count 1 \
    -sort_by_slack]
set summary [dict create]
set shown 0
foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$slack >= 0} break
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set what [kind $start $end]
    set wire 0.0
    set cell 0.0
    set previous ""
    set route {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            lassign $previous previous_pin previous_arrival
            set delta [expr {$arrival - $previous_arrival}]
            if {[get_property $pin direction] eq "input" && [get_property $previous_pin direction] ne "input"} {
                set wire [expr {$wire + $delta}]
            } else {
                set cell [expr {$cell + $delta}]
            }
        }
        if {[get_property $pin direction] ne "input"} {
            lappend route [get_full_name $pin]
        }
        set previous [list $pin $arrival]
    }
    dict lappend summary $what $slack
    if {$shown < $::env(PATH_SHOW)} {
        puts [format "%8.1f ps  %-10s  cells %6.1f  wire %6.1f  %s -> %s" $slack $what $cell $wire $start $end]
        puts "           through [join [lrange $route 1 end] { }]"
        incr shown
    }
}
puts ""
puts "failing endpoints among the worst $::env(PATH_COUNT) by kind:"
dict for {what slacks} $summary {
    puts [format "  %-10s %5d  worst %8.1f ps" $what [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
