`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 2.0;
  localparam int RESET_HCLK_CYCLES = 10;
  localparam int IDLE_CLK_CYCLES = 400;
  localparam int PORTS = 8;
  localparam int WORDS = 16;
  // each port reads its own row and its neighbour's: responses reach return stage 3 of every
  // tile on both of its inputs
  localparam int READS = 2 * WORDS;
  localparam int SETTLE_CLK_CYCLES = 100;
  localparam int TRAFFIC_WATCHDOG_CLK_CYCLES = 4000;

  logic          clk = 1'b0;
  logic          hclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          hresetn = 1'b0;

  logic [7:0]    req_valid = '0;
  logic [7:0]    req_ready;
  logic [95:0]   req_addr = '0;
  logic [7:0]    req_write = '0;
  logic [1023:0] req_wdata = '0;
  logic [7:0]    rsp_valid;
  logic [1023:0] rsp_rdata;

  logic          hsel = 1'b0;
  logic [31:0]   haddr = '0;
  logic [1:0]    htrans = 2'b00;
  logic          hwrite = 1'b0;
  logic [2:0]    hsize = 3'd2;
  logic [2:0]    hburst = 3'd0;
  logic [3:0]    hprot = 4'd3;
  logic          hmastlock = 1'b0;
  logic [31:0]   hwdata = '0;
  logic          hready = 1'b1;
  logic          hreadyout;
  logic [31:0]   hrdata;
  logic          hresp;

  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [34:0]   scan_in = '0;
  logic [34:0]   scan_out;

  monrovia dut (.*);

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // monitors
  // Sampling starts once both resets have been low for two hclk cycles, so every output
  // must be known from inside the reset onward, not only after it, and goes on through the
  // traffic; rsp_rdata is sampled only where its port's rsp_valid is high.
  localparam int SIGNALS = 7;

  logic  watching = 1'b0;
  string names [SIGNALS];
  int    unknown_count [SIGNALS];
  real   first_unknown_ns [SIGNALS];

  initial begin
    names[0] = "req_ready";
    names[1] = "rsp_valid";
    names[2] = "scan_out";
    names[3] = "hreadyout";
    names[4] = "hresp";
    names[5] = "hrdata";
    names[6] = "rsp_rdata";
    foreach (unknown_count[index]) begin
      unknown_count[index] = 0;
    end
  end

  function automatic void sample(int index, logic known);
    if (!known) begin
      if (unknown_count[index] == 0) begin
        first_unknown_ns[index] = $realtime;
      end
      unknown_count[index]++;
    end
  endfunction

  // a run that never leaves reset would pass the rest with constant outputs
  logic ports_opened = 1'b0;

  always @(negedge clk) begin
    if (req_ready === 8'hff) begin
      ports_opened = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (watching) begin
      sample(0, !$isunknown(req_ready));
      sample(1, !$isunknown(rsp_valid));
      sample(2, !$isunknown(scan_out));
      for (int port = 0; port < PORTS; port++) begin
        if (rsp_valid[port] === 1'b1) begin
          sample(6, !$isunknown(rsp_rdata[128 * port +: 128]));
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (watching) begin
      sample(3, !$isunknown(hreadyout));
      sample(4, !$isunknown(hresp));
      sample(5, !$isunknown(hrdata));
    end
  end


  // traffic: every port writes WORDS words of its own row, one in each bank, and after they
  // have landed reads them back and then the words of port p^1's row
  function automatic logic [11:0] word_address(int row, int column);
    return {8'(row), 4'(column)};
  endfunction

  function automatic logic [127:0] word_data(int row, int column);
    return {8{8'(row), 8'(column)}};
  endfunction

  logic        start_writes = 1'b0;
  logic        start_reads = 1'b0;
  logic [7:0]  writes_done = '0;
  logic [7:0]  reads_done = '0;
  int          returned [PORTS];
  int          mismatched [PORTS];

  // a request set at a falling edge is accepted at the next rising edge when req_ready is high,
  // since req_ready changes only after rising edges while rst_n is high
  task automatic request(int port, bit write, logic [11:0] address, logic [127:0] data);
    @(negedge clk);
    req_valid[port] = 1'b1;
    req_write[port] = write;
    req_addr[12 * port +: 12] = address;
    req_wdata[128 * port +: 128] = data;
    while (req_ready[port] !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  for (genvar port = 0; port < PORTS; port++) begin : g_requester
    initial begin
      wait (start_writes === 1'b1);
      for (int column = 0; column < WORDS; column++) begin
        request(port, 1'b1, word_address(port, column), word_data(port, column));
      end
      @(negedge clk);
      req_valid[port] = 1'b0;
      writes_done[port] = 1'b1;

      wait (start_reads === 1'b1);
      for (int read = 0; read < READS; read++) begin
        request(port, 1'b0, word_address(read < WORDS ? port : port ^ 1, read % WORDS), '0);
      end
      @(negedge clk);
      req_valid[port] = 1'b0;
      reads_done[port] = 1'b1;
    end

    // responses come in the order of the port's reads
    initial begin
      returned[port] = 0;
      mismatched[port] = 0;
      forever begin
        @(negedge clk);
        if (rsp_valid[port] === 1'b1) begin
          if (returned[port] >= READS || rsp_rdata[128 * port +: 128] !== word_data(
              returned[port] < WORDS ? port : port ^ 1, returned[port] % WORDS)) begin
            mismatched[port]++;
          end
          returned[port]++;
        end
      end
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS %s %s", name, detail);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  logic [31:0] status;
  int          traffic_cycles;

  function automatic bit all_returned();
    for (int port = 0; port < PORTS; port++) begin
      if (returned[port] < READS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_all(bit reads);
    traffic_cycles = 0;
    while ((reads ? reads_done : writes_done) !== 8'hff
           && traffic_cycles < TRAFFIC_WATCHDOG_CLK_CYCLES) begin
      @(posedge clk);
      traffic_cycles++;
    end
  endtask

  initial begin
    // reset with both clocks running
    repeat (2) @(posedge hclk);
    watching = 1'b1;
    repeat (RESET_HCLK_CYCLES - 2) @(posedge hclk);

    // rst_n released between clk edges, hresetn just after an hclk edge as AHB-Lite gives it
    #0.3 rst_n = 1'b1;
    @(posedge hclk);
    #0.1 hresetn = 1'b1;

    // idle
    repeat (IDLE_CLK_CYCLES) @(posedge clk);

    // read STATUS
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = 32'h004;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = '0;
    status = hrdata;
    repeat (4) @(posedge hclk);

    // traffic, with a watchdog on each phase
    @(negedge clk);
    start_writes = 1'b1;
    wait_all(1'b0);
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);
    start_reads = 1'b1;
    wait_all(1'b1);
    traffic_cycles = 0;
    while (!all_returned() && traffic_cycles < TRAFFIC_WATCHDOG_CLK_CYCLES) begin
      @(posedge clk);
      traffic_cycles++;
    end
    repeat (SETTLE_CLK_CYCLES) @(posedge clk);
    watching = 1'b0;

    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_count[index] == 0) begin
        check(names[index], 1'b1, "known in every sample");
      end else begin
        check(names[index], 1'b0, $sformatf("unknown in %0d samples, first at %.3f ns",
                                             unknown_count[index], first_unknown_ns[index]));
      end
    end
    check("ports_opened", ports_opened, "req_ready high at every port after the configuration");
    check("status_read", !$isunknown(status), $sformatf("STATUS = 0x%08h, bits 5:0 %06b", status, status[5:0]));
    check("requests_taken", writes_done === 8'hff && reads_done === 8'hff,
          $sformatf("ports with all %0d writes taken %08b, with all %0d reads taken %08b",
                    WORDS, writes_done, READS, reads_done));
    for (int port = 0; port < PORTS; port++) begin
      check($sformatf("reads_returned port %0d", port),
            returned[port] == READS && mismatched[port] == 0,
            $sformatf("%0d of %0d responses, %0d with unknown or wrong data", returned[port], READS,
                      mismatched[port]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
