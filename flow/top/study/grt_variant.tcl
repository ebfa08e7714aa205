# Global route of a clocked top database with the eight tiles swapped to a variant of the tile
# LEF (edge_pin_variants.py), with the top's layers, adjustments and pin access, for the study
# in runs/top-r7.rst. Not timing-driven and not resistance-aware: the variants are compared with
# each other, not with the flow's global route.
#   env STUDY_DB=<4_cts.odb> STUDY_LEF=<variant LEF> STUDY_OUT=<folder> \
#     openroad -no_init -no_splash -exit -threads 4 flow/top/study/grt_variant.tcl
source flow/top/routing.tcl
set_thread_count 4
read_db $::env(STUDY_DB)
read_lef -library $::env(STUDY_LEF)
set variant [[ord::get_db] findMaster monrovia_tile_v]
if {$variant eq "NULL"} { error "no master monrovia_tile_v in $::env(STUDY_LEF)" }
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "monrovia_tile"} {
    if {![$inst swapMaster $variant]} { error "could not swap [$inst getName]" }
    incr swapped
  }
}
if {$swapped != 8} { error "swapped $swapped tiles, expected 8" }
top_routing_layers
top_routing_adjustments
if {![info exists ::env(STUDY_NO_PIN_ACCESS)]} { pin_access }
global_route -verbose -allow_congestion -congestion_iterations 3 \
  -congestion_report_file $::env(STUDY_OUT)/grt.congestion.rpt
