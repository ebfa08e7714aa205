source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Verilog can't hold a cell and a net of one name
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_out
  }
}

# fill every gap in the rows; the placer wants fillers of every implant in the rows, SLVT too
# when the database holds SLVT cells (DPL-0050 otherwise)
set flavours $::env(TOP_VT)
if {$::top_slvt_read} {
  lappend flavours SLVT
}
set fillers {}
foreach flavour $flavours {
  set tag [asap7_tag $flavour]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose

# Written before extraction, which drops the router's patches from the database.
set final [file rootname $::env(STAGE_OUTPUT)]
write_db $::env(STAGE_OUTPUT)
write_def $final.def
write_verilog $final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_platform/rcx_patterns.rules
write_spef $final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final.spef
}
top_figures "finish: extracted"
