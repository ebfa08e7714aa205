# A session of a stage from the clock tree on: the slow and fast corners together, so that
# repair sees setup and hold where sign-off does, with the tile's view of each corner.
source flow/common/asap7.tcl
source flow/common/checks.tcl
source flow/top/routing.tcl
set_thread_count $::env(TOP_THREADS)

proc top_open_corners {database tree_built} {
  global asap7_platform
  read_db $database
  define_corners slow fast
  source $asap7_platform/liberty_suppressions.tcl
  foreach {corner scene} {SS slow FF fast} {
    foreach file [asap7_liberty_files $corner $::env(TOP_VT)] {
      read_liberty -corner $scene $file
    }
    read_liberty -corner $scene $asap7_platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $scene $::env(TILE_VIEWS)/monrovia_tile_$corner.lib
  }
  # SLVT cells in the database (a trunk built with TOP_CLOCK_TRUNK, or an ECO) are timed with
  # their own views; repair keeps to the flavours of TOP_VT.
  set ::top_slvt_read 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      top_read_slvt
      break
    }
  }
  set ::clock_tree_built $tree_built
  read_sdc_strict constraints/monrovia_func.sdc
  set_dont_use [asap7_dont_use]
  set_dont_use [get_lib_cells -quiet *_ASAP7_75t_SL]
  asap7_parasitics
  set_wire_rc -signal -layers {M4 M5}
  set_wire_rc -clock -layer M5
  top_routing_layers
}

# the SLVT cells' LEF, unless the database holds it already, and their views at both corners
proc top_read_slvt {} {
  global asap7_platform
  if {$::top_slvt_read} return
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
    read_lef -library $asap7_platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  foreach {corner scene} {SS slow FF fast} {
    foreach file [asap7_liberty_files $corner SLVT] {
      read_liberty -corner $scene $file
    }
  }
  # Repair keeps to the flavours of TOP_VT: run top-r4 read these views before its clock tree
  # was repaired without this line, and repair there took SLVT buffers.
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
  set ::top_slvt_read 1
}

# the same figures at the end of every stage
proc top_figures {stage} {
  top_clock_report $stage
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 -format end
}

# Mean clock arrival of the top's registers, of each tile's registers (its clk pin plus the
# view's insertion) and of the SRAM clock pins, at each corner, in ps.
proc top_clock_report {stage} {
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner {slow fast} {
    set registers {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend registers [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set registers [lsort -real $registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    puts [format "%s: %s, %d top registers on clk, %.1f to %.1f ps, mean %.1f ps" $stage $corner \
      [llength $registers] [lindex $registers 0] [lindex $registers end] $mean]
    set insertion [top_view_insertion $corner]
    set tiles {}
    set srams {}
    foreach inst [get_cells -hierarchical *] {
      switch [get_property $inst ref_name] {
        monrovia_tile {
          set arrival [top_arrival [sta::find_pin [get_full_name $inst]/clk] $corner]
          lappend tiles [format "%.1f" [expr {$arrival + $insertion}]]
        }
        fakeram_256x128 {
          lappend srams [format "%.1f" [top_arrival [sta::find_pin [get_full_name $inst]/clk] $corner]]
        }
      }
    }
    puts "$stage: $corner, tile registers (clk pin and $insertion ps inside): [join $tiles {, }]"
    puts "$stage: $corner, SRAM clock pins: [join $srams {, }]"
  }
}

# the clk edge at a pin, midway between early and late, in ps; empty if clk does not reach it
proc top_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [expr {[dict get $found clk $corner] * 1e12}]
}

# the tile view's insertion from its clk pin to its registers, as the view states it
proc top_view_insertion {corner} {
  set view [open $::env(TILE_VIEWS)/monrovia_tile_[dict get {slow SS fast FF} $corner].lib]
  set values {}
  set pending 0
  while {[gets $view line] >= 0} {
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
      set pending 2
    } elseif {$pending && [regexp {values\("([^"]*)"\)} $line -> value]} {
      lappend values $value
      incr pending -1
    }
  }
  close $view
  if {[llength $values] != 4} {
    error "tile view for $corner: expected four clock tree path values, found [llength $values]"
  }
  return [expr {[tcl::mathop::+ {*}$values] / 4.0}]
}
