source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode: no scan, the reset synchroniser in use, the SRAM pins with the tiles
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Each BIST multiplexer takes its select from its own register. Holding that register's
# output gives the tiles the SRAM pins, as they have them whenever BIST is not running.
# ASAP7 flops drive only QN, which carries the inverted select.
foreach pin [get_pins -of_objects [get_cells {gen_bank*bist_mux.select_q*}] -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 1 : 0}] $pin
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# requester ports
set core [at_mean_arrival clk]
set request_inputs [get_ports {req_valid[*] req_addr[*] req_write[*] req_wdata[*]}]
set request_outputs [get_ports {req_ready[*] rsp_valid[*] rsp_rdata[*]}]
set_input_delay {*}$core -max 380 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 380 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# The wake flops sample req_valid, which arrives 380 ps after the mean register clock of the
# tiles. Until the tree is built they are timed as clocked with the tile registers' own
# insertion (280 ps), which the tree must then give them.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set wake_flops [get_cells {clock_ctrl.req_valid_wake_q*}]
    set_clock_latency 280 [get_pins -of_objects $wake_flops -filter "is_register_clock"]
}

# ahb-lite, with hresetn timed as an AHB input
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports carry nothing while scan_en is 0, but every port is budgeted. The outside takes
# 20% of the cycle here: the chains' ends are the tiles' registers, up to 450 um from the
# south-edge pins. Chain 34 is the hclk chain.
set core_chains {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports -filter "direction == input" $core_chains]
set core_scan_out [get_ports -filter "direction == output" $core_chains]
set_input_delay {*}$core -max [expr {0.2 * 943}] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [expr {0.2 * 943}] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 400 [get_ports {scan_in[34]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$fabric -max 400 [get_ports {scan_out[34]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[34]}]

# clock domain crossings
# Every signal between clk and hclk passes a two-flop synchroniser or is data held still by
# a four-phase handshake until the synchronised request or acknowledge is seen. Its path is
# bounded by one clk period so that it settles before the first synchroniser edge that can
# use it. Hold does not apply between asynchronous clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# hresetn reaches the core only through its two-flop synchroniser. It is timed as an AHB
# input, 900 ps after an hclk edge, so the bound from the pin is that delay plus one clk period.
set_max_delay [expr {900 + 943}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# rst_n is asserted asynchronously at the synchroniser and released on clk inside it, so its
# paths keep a bound of one clk period and no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
