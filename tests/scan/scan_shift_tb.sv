`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 35;
`else
  localparam int CHAINS = 4;
`endif
  localparam int WINDOW = 256;
  localparam int MAX_CYCLES = 16384;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay open, since SE selects SI at every flop and the clock gates
  // pass the clock while SE is high.
`ifdef SCAN_TOP
  monrovia dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  monrovia_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // hclk rises 2.5 ns after clk. A chain that passes from a clk flop to an hclk flop then
  // loses a cycle, while chains that stay in one domain shift as they would apart.
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 hclk = ~hclk;
  end

  int   cycles;
  int   length [CHAINS];
  bit   inverted [CHAINS];
  bit   checked [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  function automatic bit returns(int chain, int source, int delay, bit invert);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (pattern[source][cycle - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Literals of different lengths in one conditional come out padded with spaces, so
  // these choose in statements.
  function automatic string polarity(bit invert);
    if (invert) begin
      return ", inverted";
    end
    return "";
  endfunction

  function automatic string owner(int chain, int source);
    if (source == chain) begin
      return "its";
    end
    return $sformatf("chain%0d's", source);
  endfunction

  // what a chain returns instead of its own pattern at the netlist's length
  function automatic string diagnose(int chain);
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (checked[source] && returns(chain, source, delay, invert[0])) begin
            return $sformatf("returns %s pattern after %0d cycles%s", owner(chain, source), delay,
                             polarity(invert[0]));
          end
        end
      end
    end
    return $sformatf("returns no pattern within %0d cycles", cycles - WINDOW);
  endfunction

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

  int    seed;
  int    span;
  int    given;
  string expected;

  initial begin
    // +lengthN and +invertN from the netlist select the chains to check, -1 for a chain
    // whose trace failed; +span bounds the search for one of those
    span = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = $value$plusargs($sformatf("length%0d=%%d", chain), length[chain]);
      given = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), given));
      inverted[chain] = given != 0;
      if (checked[chain] && length[chain] > span) begin
        span = length[chain];
      end
    end
    void'($value$plusargs("span=%d", span));

    cycles = span + WINDOW + 1;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL setup %0d cycles needed, more than %0d", cycles, MAX_CYCLES);
      $display("0 passed, 1 failed");
      $finish;
    end

    // independent random patterns, so that a chain that returns another's data fails
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain][cycle] = $urandom() & 1;
      end
    end

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!checked[chain]) begin
        continue;
      end
      expected = $sformatf("%0d cycles%s", length[chain], polarity(inverted[chain]));
      if (length[chain] >= 0 && returns(chain, chain, length[chain], inverted[chain])) begin
        check($sformatf("chain%0d", chain), 1'b1, $sformatf("returns its pattern after %s",
              expected));
      end else if (length[chain] >= 0) begin
        check($sformatf("chain%0d", chain), 1'b0, $sformatf("%s, the netlist gives %s",
              diagnose(chain), expected));
      end else begin
        check($sformatf("chain%0d", chain), 1'b0, $sformatf(
              "%s, and the netlist has no chain from scan_in[%0d]", diagnose(chain), chain));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
