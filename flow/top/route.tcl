source flow/top/corners.tcl
top_open_corners $::env(STAGE_INPUT) 1
set block [ord::get_db_block]
read_guides [file rootname $::env(STAGE_INPUT)].guide

detailed_route -verbose 1 -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -drc_report_iter_step 10
check_antennas

write_db $::env(STAGE_OUTPUT)
