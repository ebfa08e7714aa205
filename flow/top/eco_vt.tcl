# ECO on the finished top by threshold voltage only, as the tile's (flow/tile/eco_vt.tcl): cells
# on the failing setup paths take their SLVT twin, and cells on the failing hold paths that are
# LVT or SLVT take their RVT twin where their setup slack allows. ASAP7's flavours share one
# footprint and one pin layout, so the routed wires stay as they are; the GDS is written again.
# Clock cells keep their flavour, since a faster gate or buffer moves every register behind it.
source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set db [ord::get_db]

# the top is built in RVT and LVT; the SLVT cells are read for the swap
top_read_slvt
set spef [file rootname $::env(STAGE_INPUT)].spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]
top_figures "eco: start"

set margin $::env(TOP_ECO_MARGIN)

set clock_cells [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set clock_cells [$inst getName] 1
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set clock_cells [$inst getName] 1
  }
}
puts "eco: [dict size $clock_cells] cells of the clock network keep their flavour"

# the twin of a kit cell in flavour tag (R, L or SL), or empty
proc twin {master tag} {
  if {![regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] "_ASAP7_75t_$tag" name]} {
    return ""
  }
  if {$name eq [$master getName]} {
    return ""
  }
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    return ""
  }
  return $found
}

# the cells of a path that may change flavour (its endpoint's cell is left alone), as pairs of
# the timing cell and the database instance
proc path_cells {path} {
  global clock_cells
  set cells {}
  foreach point [lrange [get_property $path points] 0 end-1] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $clock_cells [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    lappend cells [list $cell $inst]
  }
  return $cells
}

set to_slvt [dict create]
for {set round 1} {$round <= 12} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
  set this_round 0
  foreach path $paths {
    foreach pair [path_cells $path] {
      set inst [lindex $pair 1]
      set found [twin [$inst getMaster] SL]
      if {$found eq ""} continue
      $inst swapMaster $found
      dict set to_slvt [$inst getName] 1
      incr this_round
    }
  }
  puts "eco: round $round, [llength $paths] setup endpoints below $margin ps, $this_round cells to SLVT"
  if {!$this_round} {
    break
  }
}
puts "eco: [dict size $to_slvt] cells to SLVT"

# hold: the LVT and SLVT cells on the failing hold paths take their RVT twin all at once; then
# each of them whose own setup slack fell below the margin goes back, in one more timing update
set candidates [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
  foreach pair [path_cells $path] {
    lassign $pair cell inst
    if {[dict exists $candidates [$inst getName]]} continue
    set found [twin [$inst getMaster] R]
    if {$found eq ""} continue
    dict set candidates [$inst getName] [list $cell $inst [$inst getMaster]]
    $inst swapMaster $found
  }
}
set reverted 0
dict for {name entry} $candidates {
  lassign $entry cell inst before
  # slack in the libraries' unit, ps
  set pin [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
  if {$pin eq "" || [get_property $pin slack_max] < $margin} {
    $inst swapMaster $before
    incr reverted
  }
}
puts "eco: [expr {[dict size $candidates] - $reverted}] cells on hold paths to RVT, $reverted kept for setup"
top_figures "eco: swapped"

# Written before extraction, which drops the router's patches from the database.
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
# the netlist leaves out the filler cells (1.8 million in run top-r2), for flat timing and power
set fillers {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[string match FILLER* [$master getName]]} {
      lappend fillers [$master getName]
    }
  }
}
write_verilog -remove_cells $fillers $final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
top_figures "eco: extracted"
