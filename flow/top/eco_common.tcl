# Detailed route of a routing ECO round, with END_ITER passes after the first. The router writes
# the layout after every pass into ATTEMPT, a folder of the round, with its report of each
# pass. A pin left without access point stops the router (DRT-1231, at a tile pin in the 24th
# pass of a round on run top-r20); the round then notes the pin in the folder and ends, and
# flow/top/eco_resume.tcl goes on from the last snapshot in a new session. A second
# detailed_route in the same session began again from the first pass, with about as many
# violations as the round's own first pass (runs/tile-r8.rst). DONE counts the passes of the
# round's earlier attempts.
proc top_eco_detailed_route {stage attempt end_iter {done 0}} {
  file delete -force $attempt
  file mkdir $attempt
  set file [open $attempt/done w]
  puts $file $done
  close $file
  write_db $attempt/start.odb
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir [file normalize $attempt]
  set_routing_layers -signal M2-M7 -clock M4-M7
  utl::teeStringBegin
  set failed [catch {detailed_route -verbose 1 -output_drc $attempt/drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $end_iter} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    file copy -force $attempt/drc.rpt [file rootname $::env(STAGE_OUTPUT)].drc.rpt
    return
  }
  if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
    error "$stage: detailed route: $message"
  }
  set file [open $attempt/no_access w]
  puts $file $pin
  close $file
  puts "$stage: no access at $pin, the round goes on from the last snapshot in $attempt"
  exit 3
}

# end of a round: antennas, fill in every flavour that the rows hold, the database, DEF and
# netlist, then extraction and the figures
proc top_eco_finish {stage} {
  global asap7_platform
  check_antennas

  set fillers {}
  foreach flavour [concat $::env(TOP_VT) SLVT] {
    set tag [asap7_tag $flavour]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # written before extraction, which drops the router's patches from the database
  set final [file rootname $::env(STAGE_OUTPUT)]
  write_db $::env(STAGE_OUTPUT)
  write_def $final.def
  set filler_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match FILLER* [$master getName]]} {
        lappend filler_masters [$master getName]
      }
    }
  }
  write_verilog -remove_cells $filler_masters $final.v

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $asap7_platform/rcx_patterns.rules
  write_spef $final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $final.spef
  }
  top_figures "$stage: extracted"
}
