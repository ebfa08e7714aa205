# ECO on the routed tile after its ECO by threshold voltage (7_eco): slew repair on the extracted
# parasitics and hold repair, then the touched nets routed again (flow/tile/eco_common.tcl).
# On run tile-r7 the extracted layout had 25 loads of one net over the 0.32 ns slew limit at FF
# (a placement buffer with 104 loads, 0.338 ns after extraction against 0.283 ns that global
# route's estimate gave repair_design), and one input hold miss of 0.46 ps at FF in sign-off.
# TILE_ECO_SLEW_MARGIN (percent) and TILE_ECO_HOLD_MARGIN (ps) leave room for the difference
# between this session's timing and sign-off's.
source flow/tile/tile.tcl
source flow/tile/corners.tcl
source flow/tile/eco_common.tcl
set_thread_count 8

tile_open_corners $tile_build/7_eco.odb constraints/monrovia_tile_func.sdc 1
foreach corner {slow fast} {
  read_spef -corner $corner $tile_build/7_eco.spef
}
set_propagated_clock [all_clocks]
tile_figures "eco_repair: start"

set before [eco_snapshot]
remove_fillers
global_route -start_incremental

# slew, capacitance and fanout on the extracted parasitics; new nets are estimated
repair_design -slew_margin $::env(TILE_ECO_SLEW_MARGIN)
# hold with the scan enable free, as the tree's and global route's repairs
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(TILE_ECO_HOLD_MARGIN) -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]
tile_figures "eco_repair: repaired"

puts "eco_repair: [eco_legalise $before] cells kept in place"
eco_route $before $tile_build/8_eco_repair.drc.rpt
eco_fill

write_db $tile_build/8_eco_repair.odb
write_def $tile_build/8_eco_repair.def
write_verilog $tile_build/8_eco_repair.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_platform/rcx_patterns.rules
write_spef $tile_build/8_eco_repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $tile_build/8_eco_repair.spef
}
tile_figures "eco_repair: extracted"
