source flow/tile/tile.tcl
source flow/tile/corners.tcl

tile_open_corners $tile_build/4_place.odb constraints/monrovia_tile_func.sdc 0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tag [asap7_tag [lindex $tile_flavours 0]]

# scan enable tree
# repair_design strings the enable through a dozen levels of buffers, each with a share of
# the scan flops. The buffers behind the port buffer are replaced by a tree of three levels,
# cut by location into leaves of at most 64 pins, branches of at most 10 leaves and trunks of
# at most four branches.
set port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
if {![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_en has no port buffer"
}
# An x16 by the pin drives the buffers below it, spread over the whole tile: with an x6 the
# input slew was 0.344 ns at SS against the limit of 0.32 (run tile-r1).
$port_buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_$tag]
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set enable [$iterm getNet]
  }
}
set loads {}
set nets [list $enable]
set removed 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend loads [list $iterm $x $y]
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        lappend nets [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  if {$net ne $enable} {
    odb::dbNet_destroy $net
  }
}

# halves along the longer side until each part holds at most limit items {object x y}
proc location_clusters {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [location_clusters [lrange $sorted 0 [expr {$middle - 1}]] $limit] \
    [location_clusters [lrange $sorted $middle end] $limit]]
}

proc centre {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

proc enable_buffer {name location input} {
  global block db tag
  set inst [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_$tag] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $output
}

set leaves {}
foreach cluster [location_clusters $loads 64] {
  lappend leaves [list $cluster {*}[centre $cluster]]
}
set branches {}
foreach branch [location_clusters $leaves 10] {
  lappend branches [list $branch {*}[centre $branch]]
}

# The port buffer drives trunk buffers of at most four branches each. Driving all 16 branches
# over the 103.9 um tile, it left 13 branch inputs at up to 0.448 ns of slew (run tile-r6).
set trunks [location_clusters $branches 4]
set index 0
set trunk_index 0
foreach trunk $trunks {
  set trunk_net [enable_buffer scan_enable_trunk_$trunk_index [centre $trunk] $enable]
  incr trunk_index
  foreach branch_item $trunk {
    set branch [lindex $branch_item 0]
    set branch_net [enable_buffer scan_enable_branch_$index [centre $branch] $trunk_net]
    foreach leaf $branch {
      set cluster [lindex $leaf 0]
      set leaf_net [enable_buffer scan_enable_leaf_$index [centre $cluster] $branch_net]
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      incr index
    }
  }
}
global_connect
puts "cts: scan enable tree of [llength $trunks] trunk, [llength $branches] branch and [llength $leaves] leaf buffers for [llength $loads] pins, $removed buffers removed"
detailed_placement

# clock gates
# With TILE_CLOCK_BALANCE set, synthesis's ICGx1 in RVT each become an ICGx2 in the first
# flavour, about 15 ps faster at SS, which leaves room for the delays of the balance below.
# The balance has been tried on the tree alone, not yet through routing.
set balance [expr {[info exists ::env(TILE_CLOCK_BALANCE)] && $::env(TILE_CLOCK_BALANCE)}]
set fast_gate [$db findMaster ICGx2_ASAP7_75t_$tag]
set slow_gate [$db findMaster ICGx1_ASAP7_75t_$tag]
foreach inst [$block getInsts] {
  if {$balance && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $fast_gate
  }
}

# clock tree
set buffers [list BUFx12f_ASAP7_75t_$tag BUFx8_ASAP7_75t_$tag BUFx4f_ASAP7_75t_$tag]
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers 0] -sink_clustering_enable \
  -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tile_figures "cts: tree built"

# The registers behind one gate, or behind none (group ""), form a group. Returns each
# group's entry pin, where its branch leaves the nets it shares with other groups, with the
# buffers that lead from there to the gate alone, and the group of every register.
proc clock_branches {block} {
  set root [[$block findBTerm clk] getNet]
  set order {}
  set loads [dict create]
  set above [dict create $root ""]
  set members [dict create]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend order $net
    dict set loads $net {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set next ""
      if {[string match ICG* $master]} {
        set next [[$inst findITerm GCLK] getNet]
        dict set above $next [$inst getName]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        dict set above $next [dict get $above $net]
      } else {
        dict set members [$inst getName] [dict get $above $net]
      }
      if {$next ne ""} {
        lappend queue $next
      }
      dict lappend loads $net [list $iterm $next]
    }
  }

  set groups [dict create]
  foreach net [lreverse $order] {
    set found {}
    foreach load [dict get $loads $net] {
      lassign $load iterm next
      if {$next eq ""} {
        lappend found [dict get $above $net]
      } else {
        lappend found {*}[dict get $groups $next]
      }
    }
    dict set groups $net [lsort -unique $found]
  }

  set branches [dict create]
  foreach net $order {
    if {[llength [dict get $groups $net]] < 2} continue
    foreach load [dict get $loads $net] {
      lassign $load iterm next
      if {$next eq "" || [llength [dict get $groups $next]] != 1} continue
      set group [lindex [dict get $groups $next] 0]
      set own {}
      set inst [$iterm getInst]
      while {![string match ICG* [[$inst getMaster] getName]]} {
        set below [dict get $loads $next]
        if {[llength $below] != 1} break
        lappend own $inst
        lassign [lindex $below 0] pin next
        set inst [$pin getInst]
      }
      dict set branches $group [list $iterm $own]
    }
  }
  return [list $branches $members]
}

# mean latency of each group at SS in ps
proc branch_means {members} {
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set group [dict get $members [[sta::sta_to_db_inst [$pin instance]] getName]]
    dict incr counts $group
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + [dict get $corners slow] * 1e12}]
  }
  return [dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}]
}

# balance by clock gate
# The builder balances the gated branches from its own estimate of each, and their means
# ended 31 ps apart at SS.
# Each group is moved towards the latest group that has no buffer of its own to lose: by a
# BUFx4f at its entry pin (16 ps at SS, 9 at FF), by removing one of its own buffers (the
# builder's delay buffers, about the same) or by the gate's size (ICGx1 is 7 ps slower).
set tolerance 4
set index 0
set rounds [expr {$balance ? 6 : 0}]
for {set round 0} {$round < $rounds} {incr round} {
  lassign [clock_branches $block] branches members
  set means [branch_means $members]
  if {$round == 0} {
    set target 0
    dict for {group mean} $means {
      if {![llength [lindex [dict get $branches $group] 1]]} {
        set target [expr {max($target, $mean - $tolerance)}]
      }
    }
  }
  set changes 0
  dict for {group mean} $means {
    set error [expr {$mean - $target}]
    if {abs($error) <= $tolerance} continue
    lassign [dict get $branches $group] entry own
    set moves {add 16}
    if {[llength $own]} {
      lappend moves remove -16
    }
    if {$group ne ""} {
      set gate [$block findInst $group]
      if {[$gate getMaster] eq $fast_gate} {
        lappend moves slower 7
      } else {
        lappend moves faster -7
      }
    }
    set best ""
    set left [expr {abs($error) - 2}]
    foreach {move shift} $moves {
      if {abs($error + $shift) < $left} {
        set left [expr {abs($error + $shift)}]
        set best $move
      }
    }
    switch $best {
      add {
        set name clock_balance_$index
        set delay [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_$tag] $name]
        set delayed [odb::dbNet_create $block ${name}_out]
        $delayed setSigType CLOCK
        set net [$entry getNet]
        $entry disconnect
        $entry connect $delayed
        [$delay findITerm A] connect $net
        [$delay findITerm Y] connect $delayed
        $delay setLocation {*}[[$entry getInst] getLocation]
        $delay setPlacementStatus PLACED
        incr index
      }
      remove {
        set buffer [lindex $own end]
        set input [[$buffer findITerm A] getNet]
        set output [[$buffer findITerm Y] getNet]
        set pins [lsearch -all -inline -not [$output getITerms] [$buffer findITerm Y]]
        odb::dbInst_destroy $buffer
        foreach pin $pins {
          $pin disconnect
          $pin connect $input
        }
        odb::dbNet_destroy $output
      }
      slower {
        $gate swapMaster $slow_gate
      }
      faster {
        $gate swapMaster $fast_gate
      }
      default continue
    }
    incr changes
  }
  if {!$changes} break
  estimate_parasitics -placement
}
if {$balance} {
  puts [format "cts: gates balanced to %.1f ps at SS, %d delay buffers" $target $index]
  estimate_parasitics -placement
  tile_figures "cts: gates balanced"
}

# budgets from the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/monrovia_tile_func.sdc
estimate_parasitics -placement
tile_figures "cts: before repair"

# setup in functional use, then hold with the scan enable free, so that the shift paths
# from each QN to the next SI are repaired too
# The margins cover what routing took back in run tile-r1: 2 ps of output setup and 3 ps
# of hold at FF on the shift paths, with flat timing about 5 ps worse again.
repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
set_case_analysis 0 [get_ports scan_en]

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
tile_figures "cts: after repair"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 1

write_db $tile_build/4_cts.odb
