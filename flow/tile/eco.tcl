source flow/tile/tile.tcl
source flow/tile/corners.tcl
source flow/tile/eco_common.tcl
set_thread_count 8

tile_open_corners $tile_build/6_final.odb constraints/monrovia_tile_func.sdc 1
set block [ord::get_db_block]

# parasitics of the finished layout, as the finish stage extracted them
foreach corner {slow fast} {
  read_spef -corner $corner $tile_build/6_final.spef
}
tile_figures "eco: start"

# where each cell stands and what it is, to find what the repair touched
set before [eco_snapshot]

remove_fillers
global_route -start_incremental

# Clock gates whose enable misses the gating check: each becomes an ICGx5 in SLVT, whose
# branch is about 20 ps faster, and takes a buffer ahead of its clock pin that gives the
# time back. The registers keep their latency and the gate sees its clock 20 ps later.
set db [ord::get_db]
set gates {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 5] {
  set pin [get_full_name [get_property $path endpoint]]
  if {[string match */ENA $pin]} {
    lappend gates [sta::sta_to_db_inst [get_cells [string range $pin 0 end-4]]]
  }
}
set index 0
foreach gate $gates {
  $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_SL]
  set clock_pin [$gate findITerm CLK]
  set clock [$clock_pin getNet]
  set delay [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_SL] gate_delay_$index]
  set delayed [odb::dbNet_create $block gate_delay_${index}_out]
  $clock_pin disconnect
  $clock_pin connect $delayed
  [$delay findITerm A] connect $clock
  [$delay findITerm Y] connect $delayed
  $delay setLocation {*}[$gate getLocation]
  $delay setPlacementStatus PLACED
  incr index
}
puts "eco: $index clock gates resized and delayed"

# repair: setup with the scan enable held, hold with it free
repair_timing -setup -setup_margin 3 -repair_tns 100
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
set_case_analysis 0 [get_ports scan_en]

eco_legalise $before
eco_route $before $tile_build/7_eco_route.drc.rpt
eco_fill

write_db $tile_build/7_eco_route.odb
write_def $tile_build/7_eco_route.def
write_verilog $tile_build/7_eco_route.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $asap7_platform/rcx_patterns.rules
write_spef $tile_build/7_eco_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $tile_build/7_eco_route.spef
}
tile_figures "eco: extracted"
