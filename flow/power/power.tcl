source flow/common/asap7.tcl
set netlists $::env(POWER_BUILD)/netlist
set results $::env(POWER_RESULTS)
set workload $::env(POWER_WORKLOAD)

foreach file [asap7_liberty_files TT $::env(POWER_VT)] {
  read_liberty $file
}
read_liberty $asap7_platform/lib/NLDM/fakeram_256x128.lib
read_verilog $netlists/monrovia_tile.v
read_verilog $netlists/monrovia.v
link_design monrovia

# clocks at the periods of the functional constraints
set sdc [open $::env(POWER_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*create_clock\s} $line]} {
    eval $line
  }
}
close $sdc
set_propagated_clock [all_clocks]

# parasitics
if {$::env(POWER_NO_TOP_SPEF) == 1} {
  puts "top parasitics: none (development run, the top's wires count only their pin loads)"
  set top_parasitics none
} else {
  read_spef $::env(POWER_TOP_SPEF)
  set top_parasitics $::env(POWER_TOP_SPEF)
}
set tiles [get_cells -filter "ref_name == monrovia_tile" *]
if {[llength $tiles] != 8} {
  error "[llength $tiles] instances of monrovia_tile, not 8"
}
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
report_parasitic_annotation

# activity of the windows
read_saif -scope monrovia_tb/dut $::env(POWER_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {saif\s+(\d+)} $annotation -> annotated]} {
  set annotated 0
}
regexp {unannotated\s+(\d+)} $annotation -> unannotated
set pins [expr {$annotated + $unannotated}]
set share [expr {100.0 * $annotated / $pins}]
puts [format "pins with activity from the simulation: %d of %d (%.2f%%)" $annotated $pins $share]

report_power

# power groups, each as internal, switching, leakage and total
set scene [sta::cmd_scene]
set design [sta::design_power $scene]
set total [lrange $design 0 3]
set macro [lrange $design 16 19]
set cells [lmap a $total b $macro {expr {$a - $b}}]
set tile_sum {0 0 0 0}
foreach tile $tiles {
  set tile_sum [lmap a $tile_sum b [sta::instance_power $tile $scene] {expr {$a + $b}}]
}
set top [lmap a $cells b $tile_sum {expr {$a - $b}}]

# The specification counts an SRAM at 3 mW under full load, which enables it on half of the
# cycles, so the duty of ce_in scales that figure.
set enables 0.0
set srams [get_cells -filter "ref_name == fakeram_256x128" *]
foreach sram $srams {
  set enable [get_pins -of_objects $sram -filter "lib_pin_name == ce_in"]
  set enables [expr {$enables + [lindex [get_property $enable activity] 1]}]
}
set sram_rated [expr {0.003 * $enables / 0.5}]

set out [open $results w]
puts $out "workload $workload"
puts $out "top_parasitics $top_parasitics"
puts $out "pins $pins"
puts $out "annotated $annotated"
puts $out "cells $cells"
puts $out "tiles $tile_sum"
puts $out "top $top"
puts $out "sram_liberty $macro"
puts $out "sram_count [llength $srams]"
puts $out "sram_enables $enables"
puts $out "sram_rated $sram_rated"
close $out

proc milliwatts {powers} {
  join [lmap value $powers {format %8.3f [expr {1000.0 * $value}]}] " "
}
puts "power at TT, mW   internal switching  leakage    total"
puts "standard cells    [milliwatts $cells]"
puts "  tiles           [milliwatts $tile_sum]"
puts "  top             [milliwatts $top]"
puts "SRAM, Liberty     [milliwatts $macro]"
puts [format "SRAM enables per cycle %.3f, counted at 3 mW per SRAM at 0.5: %.3f mW" $enables [expr {1000.0 * $sram_rated}]]

if {$share < 95.0} {
  puts [format "FAIL %s: %.2f%% of pins have activity from the simulation, fewer than 95%%" $workload $share]
  exit 1
}
