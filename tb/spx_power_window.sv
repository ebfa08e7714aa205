`timescale 1ns/1ps

module spx_power_window;

  // given by the power harness, flow/power/sim_main.cpp
  import "DPI-C" function void spx_power_trace(input int on);

  string workload;
  string windows_name;
  int settle;
  int cycles;
  int windows_file;

  // the tiles' clock pins in the final netlist
  logic [7:0] tile_clk;
  assign tile_clk = {monrovia_tb.dut.\gen_tile[7].tile .clk, monrovia_tb.dut.\gen_tile[6].tile .clk,
                     monrovia_tb.dut.\gen_tile[5].tile .clk, monrovia_tb.dut.\gen_tile[4].tile .clk,
                     monrovia_tb.dut.\gen_tile[3].tile .clk, monrovia_tb.dut.\gen_tile[2].tile .clk,
                     monrovia_tb.dut.\gen_tile[1].tile .clk, monrovia_tb.dut.\gen_tile[0].tile .clk};

  int held;
  bit open;
  realtime start;
  realtime last_check;
  int window_cycles;
  int total_cycles;
  int window_count;

  function automatic bit condition();
    logic [7:0] valid;
    bit running;
    valid = monrovia_tb.req_valid;
    running = tile_clk != 0;
    if (monrovia_tb.rst_n !== 1'b1 || monrovia_tb.hresetn !== 1'b1) return 0;
    case (workload)
      "full": return valid == 8'hFF && running;
      "partial": return $countones(valid) == 2 && running;
      "idle": return valid == 8'h00 && !running;
      default: return 0;
    endcase
  endfunction

  function automatic void close_window(realtime finish);
    if (window_cycles > 0) begin
      $fdisplay(windows_file, "window %0d %0d", longint'(start * 1000.0), longint'(finish * 1000.0));
      total_cycles += window_cycles;
      window_count++;
    end
    open = 0;
    spx_power_trace(0);
  endfunction

  // Each check covers the cycle since the previous one: the tile clock edge and the
  // requests driven just after it. The window therefore ends at the last check that held.
  initial begin
    if ($value$plusargs("power_workload=%s", workload)) begin
      if (!$value$plusargs("power_settle=%d", settle)) settle = 16;
      if (!$value$plusargs("power_cycles=%d", cycles)) cycles = 1000;
      if (!$value$plusargs("power_windows=%s", windows_name)) windows_name = "windows.txt";
      windows_file = $fopen(windows_name, "w");
      if (windows_file == 0) $fatal(1, "power window: cannot write %s", windows_name);
      $fdisplay(windows_file, "workload %s settle %0d cycles %0d", workload, settle, cycles);
      forever begin
        @(posedge monrovia_tb.clk);
        #0.2;
        if (condition()) begin
          held++;
          if (open) begin
            window_cycles++;
            if (total_cycles + window_cycles >= cycles) close_window($realtime);
          end else if (held >= settle && total_cycles < cycles) begin
            open = 1;
            start = $realtime;
            window_cycles = 0;
            spx_power_trace(1);
          end
        end else begin
          held = 0;
          if (open) close_window(last_check);
        end
        last_check = $realtime;
      end
    end
  end

  final begin
    if (workload != "") begin
      if (open) close_window(last_check);
      $fdisplay(windows_file, "total %0d windows %0d cycles", window_count, total_cycles);
      $fclose(windows_file);
      $display("power window %s: %0d windows, %0d cycles", workload, window_count, total_cycles);
    end
  end

endmodule

bind monrovia_tb spx_power_window power_window();
