source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# shift: every scan flop takes its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
# The timing views for the top are written without a driver on the clock port, because
# write_timing_model would add that buffer's delay to every arc of the view.
set driven [all_inputs]
if {[info exists ::tile_view_undriven_clock]} {
  set driven [all_inputs -no_clocks]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# every port at 40% of the shift period, as at the top
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

# the links into link registers keep their minimum of the functional mode
set_input_delay {*}$outside -min 30 [get_ports {s3_in_* r1_in_*}]

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
