# Prints the global route's guides of the trunk nets that flow/top/clock_route.guides replaces
# (and of clock_trunk_2_0_out, the left half's twin), one box a line:
#   g NET LAYER via VIA_LAYER cong CONGESTED term TO_TERM x1 y1 x2 y2   (um)
# Run from the project's root: STAGE=build/monrovia/11_eco_vt.odb openroad -exit flow/top/study/guides.tcl
read_db $::env(STAGE)
set block [ord::get_db_block]
foreach name {clock_trunk_2_2_out clock_trunk_1_0_out clock_trunk_2_0_out} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "guides: no net $name"
  }
  foreach g [$net getGuides] {
    set b [$g getBox]
    set v [$g getViaLayer]
    puts [format "g %s %s via %s cong %s term %s %.2f %.2f %.2f %.2f" $name [[$g getLayer] getName] \
      [expr {$v eq "NULL" ? "-" : [$v getName]}] [$g isCongested] [$g isConnectedToTerm] \
      [expr {[$b xMin] / 1000.0}] [expr {[$b yMin] / 1000.0}] [expr {[$b xMax] / 1000.0}] [expr {[$b yMax] / 1000.0}]]
  }
}
