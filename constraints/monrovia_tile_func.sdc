source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan shift is off in functional use; every scan mux and clock gate test pin then sees 0
set_case_analysis 0 [get_ports scan_en]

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

# requester port
set request_inputs [get_ports {req_valid req_write req_addr[*] req_wdata[*]}]
set request_outputs [get_ports {req_ready rsp_valid rsp_rdata[*]}]
set_input_delay {*}$outside -max 420 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 440 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs

# stage-1 links, across one channel
set near_inputs [get_ports {s1_in_* r3_in_*}]
set_input_delay {*}$outside -max 190 $near_inputs
set_input_delay {*}$outside -min 0 $near_inputs

# stage-2 links, through the top's bands
set far_inputs [get_ports {s2_in_* r2_in_*}]
set_input_delay {*}$outside -max 390 $far_inputs
set_input_delay {*}$outside -min 0 $far_inputs

# The stage-3 and return stage-1 links (partner i^4) end in the link register and the stop
# register at their pins, with only the take condition of the link register's clock gate
# between. As for the reset below, 680 ps of the cycle go to the partner and the top's wire.
# Their minimum of 30 ps is the partner's register and at least two of the top's repeaters
# at FF. With 0 the ungated link registers, clocked 46 ps after the mean at FF, missed hold by
# 4.8 ps (run tile-r6); the top times hold at these pins against the tile's view.
set register_inputs [get_ports {s3_in_* r1_in_*}]
set_input_delay {*}$outside -max 680 $register_inputs
set_input_delay {*}$outside -min 30 $register_inputs

# every link output leaves a register
set link_outputs [get_ports {s1_out_* s2_out_* s3_out_* r1_out_* r2_out_* r3_out_*}]
set_output_delay {*}$outside -max 763 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# bank ports
set bank_outputs [get_ports {bank0_ce bank0_we bank0_addr[*] bank0_wdata[*] bank1_ce bank1_we bank1_addr[*] bank1_wdata[*]}]
set bank_inputs [get_ports {bank0_rdata[*] bank1_rdata[*]}]
set_output_delay {*}$outside -max 340 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs
set_input_delay {*}$outside -max 320 $bank_inputs
set_input_delay {*}$outside -min 0 $bank_inputs

# shared control and test
set control_inputs [get_ports {cfg_hash[*] cfg_accept scan_en scan_in[*]}]
set control_outputs [get_ports {tile_busy evt_read evt_write evt_conflict[*] scan_out[*]}]
set_input_delay {*}$outside -max 390 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max 763 $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# The reset goes to one flop at its pin and nowhere else. Of the 943 ps cycle that flop needs
# the 30 ps uncertainty, about 40 ps of setup and 20 ps from the pin, which leaves about 850 ps;
# 680 ps keeps 170 of them for derate and placement and gives the top's reset wire from the
# centre of the bank row a whole cycle less its own clock-to-output.
set_input_delay {*}$outside -max 680 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# tile_id is tied at the top, by tie cells beside the tile, and never switches
set_input_delay {*}$outside -max 50 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*]}]
