source /opt/signoff/sdc.tcl

# clocks, both at the scan rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 40 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan shift: every scan flop takes its scan input, every clock gate is open and the reset
# synchroniser is bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# every port at 40% of its clock: the tester drives and strobes all of them
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]
set core_chains {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_inputs [get_ports -filter "direction == input" \
    [concat {req_valid[*] req_addr[*] req_write[*] req_wdata[*] rst_n scan_en test_mode} $core_chains]]
set core_outputs [get_ports -filter "direction == output" \
    [concat {req_ready[*] rsp_valid[*] rsp_rdata[*]} $core_chains]]
set fabric_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hwdata[*] hready \
    hresetn scan_in[34]}]
set fabric_outputs [get_ports {hreadyout hrdata[*] hresp scan_out[34]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# clock domain crossings
# Scan chains stay in one domain, so no shift path crosses; the functional synchronisers and
# handshakes between clk and hclk keep a bound of one scan period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# rst_n is held released through shift (the scan shift simulation drives it high) and, with the
# reset synchroniser bypassed, reaches the flops' asynchronous resets directly; as in func it is
# taken as an asynchronous input: a bound of one scan period and no hold or removal check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
