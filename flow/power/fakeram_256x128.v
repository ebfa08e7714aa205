// Behavioural SRAM for the power runs. A read updates rd_out and every other cycle leaves
// it as it was, as a macro with held outputs does, so the read-data pins toggle only on
// reads and not with random data.

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input       [7:0]   addr_in,
  input               we_in,
  input       [127:0] wd_in,
  input               clk,
  input               ce_in
);

  reg [127:0] mem [0:255];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end

endmodule
