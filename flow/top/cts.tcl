source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 0
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# With TOP_CLOCK_TRUNK set, a trunk of SLVT buffers is built by hand from clk to the tile
# gates (flow/top/trunk.tcl): in LVT it reached the tile pins 25 to 45 ps later than the
# 300 ps that the insertion limit leaves. The later stages read the SLVT views when the
# database holds SLVT cells (flow/top/corners.tcl).
set trunk [expr {[info exists ::env(TOP_CLOCK_TRUNK)] && $::env(TOP_CLOCK_TRUNK)}]
if {$trunk} {
  top_read_slvt
}

# The flow frees the test pins and the BIST selects, as in placement.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"]

# The tree builder puts the SRAMs on one tree with the tiles, which the tiles' insertion
# delays by about 200 ps. Their clock pins are left out of the tree and joined afterwards to
# the leaf net of their own BIST multiplexer's registers, whose arrival is the tile's.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $inst $pin [$pin getNet]]
    $pin disconnect
  }
}

# Placement's repair buffered the longer clock nets as plain wires, and the tree builder
# would keep those buffers as fixed stages. They go, with every buffer and inverter pair fed
# from the clk pin or a clock gate's output.
set clock_buffers {}
set nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend nets [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend clock_buffers [$inst getName]
    lappend nets [[$inst findITerm Y] getNet]
  }
}
if {[llength $clock_buffers]} {
  remove_buffers {*}$clock_buffers
}
puts "cts: [llength $clock_buffers] buffers from placement removed from the clock nets"

# Clock gates: the tile gates drive a tile, two SRAMs and a BIST multiplexer's registers,
# the counters' gates 32 registers each. Both take the tree's LVT.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICGx1_* [[$inst getMaster] getName]]} continue
  set size [expr {[string match gen_tile_gate* [$inst getName]] ? "x5" : "x2"}]
  set flavour [expr {$trunk && $size eq "x5" ? "SL" : "L"}]
  $inst swapMaster [$db findMaster ICG${size}_ASAP7_75t_$flavour]
  incr gates
}
puts "cts: $gates clock gates resized"

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_net [[$block findBTerm clk] getNet]

# The synchronisers that gate each port's outputs sit by the port pins on the north edge,
# 250 um from the clock pin. Their net is left to be buffered after the tree, since built
# into it they set the latency that every other branch was padded to (740 ps at SS against a
# limit of 595). Their release is bounded by a max delay that ignores clock latency.
set port_clock [odb::dbNet_create $block port_reset_clk]
set port_root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] port_reset_clk_root]
if {!$trunk} {
  [$port_root findITerm A] connect $clock_net
}
[$port_root findITerm Y] connect $port_clock
$port_root setLocation [expr {[$pin_box xMin] + 6000}] [expr {[$pin_box yMax] + 3000}]
$port_root setPlacementStatus PLACED
set moved 0
foreach iterm [$clock_net getITerms] {
  if {[string first gen_port_reset [[$iterm getInst] getName]] == 0} {
    $iterm disconnect
    $iterm connect $port_clock
    incr moved
  }
}
global_connect
detailed_placement
puts "cts: $moved port synchroniser flops on a net of their own"
if {$trunk} {
  source flow/top/trunk.tcl
} else {
  set_cts_config -skip_nets port_reset_clk

  # clock tree
  # LVT buffers: the clock must reach the tile pins and the north edge within the insertion
  # budget, which RVT buffers at SS missed by about 200 ps.
  set buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
  clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers 0] -sink_clustering_enable \
    -repair_clock_nets -dont_use_dummy_load

  foreach entry $sram_pins {
    lassign $entry sram pin gated
    set name [$sram getName]
    set bank [string range $name 0 [expr {[string first ".sram" $name] - 1}]]
    set leaf ""
    foreach inst [$block getInsts] {
      if {[string first "$bank.bist_mux." [$inst getName]] == 0 && [string match SDF* [[$inst getMaster] getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
        break
      }
    }
    if {$leaf eq ""} {
      error "no register of $bank.bist_mux to take the SRAM clock from"
    }
    $pin connect $leaf
  }
  puts "cts: [llength $sram_pins] SRAM clock pins joined to their multiplexers' leaf nets"
  global_connect
  detailed_placement
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length 120
  detailed_placement
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
top_clock_report "cts: tree built"

# budgets from the built tree; the wake flops' planned latency gives way to the tree's
set ::clock_tree_built 1
unset_clock_latency [get_pins -of_objects [get_cells {clock_ctrl.req_valid_wake_q*}] -filter "is_register_clock"]
read_sdc_strict constraints/monrovia_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# setup, then hold with the test pins free so that the shift paths are repaired too
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use [asap7_dont_use]

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
top_figures "cts: after repair"
report_design_area

write_db $::env(STAGE_OUTPUT)
