# Every pin over its slew limit at SS on a routed top and its extraction, with its net's driver,
# the driver's cell, the net's loads and the pins' distance (um, Manhattan) (runs/top-r23.rst).
# Lines "slew PIN SLEW_PS drv DRIVER CELL loads N dist D".
#   env TILE_VIEWS=views/monrovia_tile TOP_VT="RVT LVT" TOP_THREADS=2 STUDY_DB=<odb> STUDY_SPEF=<spef> \
#     openroad -no_init -no_splash -threads 2 -exit flow/top/study/slew_drivers.tcl > <console>
source flow/top/study/session.tcl
set block [ord::get_db_block]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set violators [sta::redirect_string_end]
set listed 0
foreach line [split $violators "\n"] {
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)} $line -> name lim sl sk]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "slew $name no pin"
    continue
  }
  incr listed
  set net [get_nets -of_objects $pin]
  set drv [get_pins -quiet -of_objects $net -filter "direction == output"]
  set dcell [get_cells -of_objects $drv]
  set ref [get_property $dcell ref_name]
  set loads [llength [get_pins -of_objects $net -filter "direction == input"]]
  set b1 [[sta::sta_to_db_pin $pin] getBBox]
  set b2 [[sta::sta_to_db_pin $drv] getBBox]
  set d [expr {(abs([$b1 xMin]-[$b2 xMin]) + abs([$b1 yMin]-[$b2 yMin]))/1000.0}]
  puts [format "slew %-30s %.3f drv %-40s %-24s loads %d dist %.1f" $name $sl [get_full_name $drv] $ref $loads $d]
}
puts "slew: $listed pins over their limit at SS"

