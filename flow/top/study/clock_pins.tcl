# Study for the tile clock pins (runs/top-r10.rst), on a finished top and its extraction:
# - the worst setup at SS and hold at FF between each pair of tiles and the top's own registers
#   ("T"), with the count of failing endpoints: lines "setup A>B slack ps, N failing";
# - the tiles' clock pin arrivals at SS and FF, as is and with each level-2 trunk buffer and tile
#   clock gate swapped in turn to its LVT and RVT twin (same footprint and pins): lines
#   "base ..." and "<cell> <tag> ...", eight "SS/FF" pairs in ps in tile order.
# flow/top/study/clock_offsets.py reads the console and picks the swaps.
#   env TILE_VIEWS=views/monrovia_tile TOP_VT="RVT LVT" TOP_THREADS=8 STUDY_DB=<odb> STUDY_SPEF=<spef> \
#     openroad -no_init -no_splash -threads 8 -exit flow/top/study/clock_pins.tcl > <console>
source flow/top/study/session.tcl
set block [ord::get_db_block]

# tile of a pin's name, or T for the top's own
proc owner {name} {
  if {[regexp {gen_tile\\?\[(\d)} $name -> tile]} {
    return $tile
  }
  return T
}
foreach {kind corner table} {max slow setup min fast hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $kind -group_path_count 30000 -endpoint_path_count 1 \
      -slack_max 150 -corner $corner] {
    set key "[owner [get_property [get_property $path startpoint] full_name]]>[owner [get_property [get_property $path endpoint] full_name]]"
    set slack [get_property $path slack]
    set entry [expr {[dict exists $worst $key] ? [dict get $worst $key] : [list $slack 0]}]
    dict set worst $key [list [expr {min($slack, [lindex $entry 0])}] [expr {[lindex $entry 1] + ($slack < 0)}]]
  }
  dict for {key entry} $worst {
    puts [format "%s %s %.1f ps, %d failing" $table $key {*}$entry]
  }
}

set tiles {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst ref_name] eq "monrovia_tile"} {
    lappend tiles [list [owner [get_full_name $inst]] [sta::find_pin [get_full_name $inst]/clk]]
  }
}
set tiles [lsort -index 0 $tiles]
proc arrivals {} {
  sta::worst_slack_cmd max
  set out {}
  foreach entry $::tiles {
    set found [::clock_arrival::at_vertex [lindex [[lindex $entry 1] vertices] 0] rise]
    lappend out [format "%.1f/%.1f" [expr {[dict get $found clk slow] * 1e12}] [expr {[dict get $found clk fast] * 1e12}]]
  }
  return $out
}
puts "base [arrivals]"
set cells {clock_trunk_2_0 clock_trunk_2_2 clock_trunk_2_4 clock_trunk_2_6}
foreach inst [$block getInsts] {
  if {[string match "gen_tile_gate*gate" [$inst getName]]} {
    lappend cells [$inst getName]
  }
}
foreach name $cells {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  foreach tag {L R} {
    regsub {_SL$} [$master getName] "_$tag" twin
    $inst swapMaster [[ord::get_db] findMaster $twin]
    puts "[string map {\\ {}} $name] $tag [arrivals]"
  }
  $inst swapMaster $master
}
