proc clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# trunk
# A balanced H-tree from a root buffer at the clk pin to the eight tile gates, which sit under
# the tile pins and drive them directly. The tree builder is not given the trunk, since it
# would buffer each of its nets again, and the trunk nets are kept from repair. The horizontal
# runs lie halfway up the SRAM row, where the SRAMs block M4, so they are routed on M6.
# BUFx24 in place of BUFx16f was 12 ps slower at the tile pins.
set trunk_master BUFx16f_ASAP7_75t_SL
set sram_y {}
foreach entry $sram_pins {
  set box [[lindex $entry 0] getBBox]
  lappend sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set trunk_y [expr {round([mean $sram_y])}]
set clock_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root [clock_buffer clock_root $trunk_master $clock_x [expr {[$pin_box yMax] + 2 * $dbu}]]
[$root findITerm A] connect $clock_net
[$port_root findITerm A] connect [[$root findITerm Y] getNet]

set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "monrovia_tile"} {
    regexp {(\d+)} [$inst getName] -> index
    dict set tile_pins $index [$inst findITerm clk]
  }
}
set tile_x {}
foreach index [lsort -integer [dict keys $tile_pins]] {
  lappend tile_x [lindex [pin_centre [dict get $tile_pins $index]] 0]
}
set centre [clock_buffer clock_trunk $trunk_master [mean $tile_x] $trunk_y]
[$centre findITerm A] connect [[$root findITerm Y] getNet]
set trunk_nets [list [[$root findITerm Y] getNet] [[$centre findITerm Y] getNet]]
set level_drivers [list $centre]
foreach level {1 2} {
  set span [expr {8 >> $level}]
  set drivers {}
  for {set first 0} {$first < 8} {incr first $span} {
    set parent [lindex $level_drivers [expr {$first / ($span * 2)}]]
    set node_x [mean [lrange $tile_x $first [expr {$first + $span - 1}]]]
    set node [clock_buffer clock_trunk_${level}_$first $trunk_master $node_x $trunk_y]
    # a repeater halfway along each of the two 220 um runs from the centre
    if {$level == 1} {
      lassign [$parent getLocation] parent_x
      set repeater [clock_buffer clock_trunk_r_$first $trunk_master [expr {($node_x + $parent_x) / 2}] $trunk_y]
      [$repeater findITerm A] connect [[$parent findITerm Y] getNet]
      lappend trunk_nets [[$repeater findITerm Y] getNet]
      set parent $repeater
    }
    [$node findITerm A] connect [[$parent findITerm Y] getNet]
    lappend drivers $node
    lappend trunk_nets [[$node findITerm Y] getNet]
  }
  set level_drivers $drivers
}

# tile gates under their tile pins
# Each gate drives its tile pin and one buffer, the root of its BIST multiplexer's registers.
set tap_nets {}
set bist_roots {}
foreach index [lsort -integer [dict keys $tile_pins]] {
  set tile_pin [dict get $tile_pins $index]
  set gated [$tile_pin getNet]
  set gate [[$gated getFirstOutput] getInst]
  lassign [pin_centre $tile_pin] x y
  set width [[$gate getMaster] getWidth]
  $gate setLocation [expr {round($x - $width / 2)}] [expr {$y - 4 * $dbu}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [[[lindex $level_drivers [expr {$index / 2}]] findITerm Y] getNet]
  set registers {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal] && ![[$iterm getInst] isBlock]} {
      lappend registers $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [pin_centre $iterm] rx ry
    lappend xs $rx
    lappend ys $ry
  }
  set bist_root [clock_buffer clock_bist_$index BUFx12f_ASAP7_75t_L [mean $xs] [mean $ys]]
  [$bist_root findITerm A] connect $gated
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [[$bist_root findITerm Y] getNet]
  }
  lappend bist_roots $bist_root
  dict set bist_of_net [$gated getName] $bist_root
  lappend tap_nets [[$bist_root findITerm Y] getNet]
}

# top registers and the counters' gates on the trunk's last level
# Hung on the root, their branches ran on LVT cells alone, and balanced to the tile registers at
# SS they came 45 ps early at FF (run top-r4), since the tiles see the clock through the SLVT
# trunk, which slows less from FF to SS. Each sink now hangs on the nearest of the four nodes
# that feed the tile gates, so that both share the trunk.
set top_registers {}
set counter_gates {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  if {$inst eq $root} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend counter_gates $iterm
  } else {
    lappend top_registers $iterm
  }
}
set node_x [lmap node $level_drivers {lindex [pin_centre [$node findITerm Y]] 0}]
set node_taps [dict create]
set top_roots {}
foreach {name sinks} [list clock_top_registers $top_registers clock_top_gates $counter_gates] {
  set groups [dict create]
  foreach iterm $sinks {
    set x [lindex [pin_centre $iterm] 0]
    set nearest 0
    for {set k 1} {$k < [llength $node_x]} {incr k} {
      if {abs($x - [lindex $node_x $k]) < abs($x - [lindex $node_x $nearest])} {
        set nearest $k
      }
    }
    dict lappend groups $nearest $iterm
  }
  dict for {k group} $groups {
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    # a tap buffer beside the node keeps the branch's wire off the tile gates' net, which
    # otherwise reached tiles 3 and 4 up to 26 ps after the outer tiles
    if {![dict exists $node_taps $k]} {
      set node [lindex $level_drivers $k]
      lassign [$node getLocation] x y
      set tap [clock_buffer clock_top_tap_$k $trunk_master [expr {double($x) + [[$node getMaster] getWidth]}] $y]
      [$tap findITerm A] connect [[$node findITerm Y] getNet]
      lappend trunk_nets [[$tap findITerm Y] getNet]
      dict set node_taps $k $tap
    }
    set branch [clock_buffer ${name}_$k BUFx12f_ASAP7_75t_L [mean $xs] [mean $ys]]
    [$branch findITerm A] connect [[[dict get $node_taps $k] findITerm Y] getNet]
    foreach iterm $group {
      $iterm disconnect
      $iterm connect [[$branch findITerm Y] getNet]
    }
    lappend top_roots $branch
    lappend tap_nets [[$branch findITerm Y] getNet]
  }
}
foreach iterm $counter_gates {
  lappend tap_nets [[[$iterm getInst] findITerm GCLK] getNet]
}
lappend tap_nets [[$block findBTerm hclk] getNet] $port_clock
puts "cts: trunk of [expr {[llength $trunk_nets] - 1}] buffers to 8 tile gates,\
  [llength $top_registers] top registers and [llength $counter_gates] counter gates on [llength $top_roots] branches"

global_connect
detailed_placement

# clock tree below the taps
# Only the listed nets get a tree; a gated net is built only if it is listed.
set buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
$port_root setPlacementStatus FIRM
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers 0] -sink_clustering_enable \
  -dont_use_dummy_load -clk_nets [join [lmap net $tap_nets {$net getName}]]

$port_root setPlacementStatus PLACED

# An SRAM clock pin takes 25 fF, which on a leaf net of the tree made the SRAM pins 10 to 40 ps
# later than their multiplexer's registers.
foreach entry $sram_pins {
  lassign $entry sram pin gated
  $pin connect [[[dict get $bist_of_net [$gated getName]] findITerm Y] getNet]
}
puts "cts: [llength $sram_pins] SRAM clock pins joined to their multiplexers' root nets"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# padding
# The builder balances each tap net on its own, so the BIST registers and the top's registers
# would see the clock some 240 ps ahead of the tile registers behind the view's insertion.
# Buffers are added in front of each branch root until its registers' mean arrival at the
# slow corner reaches the tile registers' mean. The first round adds one buffer to each
# branch to measure the step there.
proc branch_sinks {inst} {
  set sinks {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|ICG)} [$master getName]]} {
        lappend nets [[[$iterm getInst] getFirstOutput] getNet]
      } else {
        lappend sinks [sta::find_pin [$iterm getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  return [mean [lmap pin $pins {top_arrival $pin slow}]]
}

proc insert_pad {inst master} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name [$inst getName]_pad[incr ::pad_count]
  lassign [$inst getLocation] x y
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $block $name]
  $padded setSigType CLOCK
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $padded
  $input disconnect
  $input connect $padded
}

set pad_count 0
set pad_master BUFx4_ASAP7_75t_L
set insertion [top_view_insertion slow]
set target [expr {[mean_arrival [lmap pin [dict values $tile_pins] {sta::find_pin [$pin getName]}]] + $insertion}]
set branches [concat $bist_roots $top_roots [list $port_root]]
foreach branch $branches {
  dict set step $branch 20.0
}
# Every branch is measured before any gets a buffer: a new buffer on a trunk node's net drops
# that net's parasitics until they are estimated again, which made the other branches on the
# node read up to 86 ps early.
foreach round {1 2 3 4 5 6} {
  set added 0
  set before {}
  set arrivals [lmap branch $branches {mean_arrival [branch_sinks $branch]}]
  foreach branch $branches arrival $arrivals {
    set count [expr {int(floor(($target - $arrival) / [dict get $step $branch] + 0.5))}]
    if {$round == 1} {
      set count [expr {min($count, 1)}]
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_pad $branch $pad_master
    }
    if {$count > 0} {
      lappend before $branch $arrival $count
      incr added $count
    }
    puts [format "cts: round %d, %s at %.1f ps, %d buffers" $round [$branch getName] $arrival $count]
  }
  estimate_parasitics -placement
  puts [format "cts: padding round %d, %d buffers, target %.1f ps" $round $added $target]
  if {!$added} break
  foreach {branch arrival count} $before {
    set moved [expr {[mean_arrival [branch_sinks $branch]] - $arrival}]
    dict set step $branch [expr {max($moved / $count, 5.0)}]
  }
}
puts "cts: $pad_count padding buffers"

# balance at the fast corner, for the record
set tile_sinks [lmap pin [dict values $tile_pins] {sta::find_pin [$pin getName]}]
sta::worst_slack_cmd max
set fast_target [expr {[mean [lmap pin $tile_sinks {top_arrival $pin fast}]] + [top_view_insertion fast]}]
foreach branch $branches {
  set sinks [branch_sinks $branch]
  puts [format "cts: %s, %d sinks, slow %.1f ps against %.1f, fast %.1f ps against %.1f" [$branch getName] \
    [llength $sinks] [mean_arrival $sinks] $target [mean [lmap pin $sinks {top_arrival $pin fast}]] $fast_target]
}
set_dont_touch [get_nets [lmap net $trunk_nets {$net getName}]]

global_connect
detailed_placement
