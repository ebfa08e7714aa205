# The opening of a study session on a routed top and its extraction: the database STUDY_DB with
# both corners, the SLVT views and the parasitics STUDY_SPEF at both, clocks propagated.
source flow/top/corners.tcl
top_open_corners $::env(STUDY_DB) 1
top_read_slvt
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STUDY_SPEF)
}
set_propagated_clock [all_clocks]
