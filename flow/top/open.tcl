# database of the previous stage with timing views, parasitics and the functional constraints
source flow/top/libraries.tcl
source flow/top/routing.tcl
read_db $::env(STAGE_INPUT)
read_sdc constraints/monrovia_func.sdc
asap7_parasitics
# The platform's signal estimate (32 ohm/um) is fitted to blocks whose nets run on M2 and M3.
# The top's long nets are the links, planned on M4 to M7 in the bands and channels and
# globally routed with resistance-aware layer assignment, so wires are estimated on M4 and M5
# (about 20 ohm/um); global route then reads its own layers.
set_wire_rc -signal -layers {M4 M5}
