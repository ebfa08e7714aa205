module spx_reorder_buffer #(
  parameter int DEPTH = 14,
  localparam int TAG_W = spx_pkg::TAG_W,
  localparam int DATA_W = spx_pkg::DATA_W,
  localparam int COUNT_W = TAG_W + 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              allocate,
  output logic [TAG_W-1:0]  allocate_tag,
  output logic              room_next,

  input  logic              return_valid,
  input  logic [TAG_W-1:0]  return_tag,
  input  logic [DATA_W-1:0] return_data,

  output logic              rsp_valid,
  output logic [DATA_W-1:0] rsp_rdata,
  output logic              busy
);

  logic [TAG_W-1:0]   head;
  logic [COUNT_W-1:0] count;
  logic [DEPTH-1:0]   done;
  logic [DATA_W-1:0]  entry [DEPTH];
  logic               release_head;
  logic               rsp_clk;

  function automatic logic [TAG_W-1:0] advance(logic [TAG_W-1:0] pointer);
    if (pointer == TAG_W'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  assign release_head = done[head];

  // allocation in acceptance order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_tag <= '0;
      head <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        allocate_tag <= advance(allocate_tag);
      end
      if (release_head) begin
        head <= advance(head);
      end
      if (allocate && !release_head) begin
        count <= count + 1'b1;
      end else if (release_head && !allocate) begin
        count <= count - 1'b1;
      end
    end
  end

  // room for one more read after this edge, counting an entry that leaves at it
  always_comb begin
    if (allocate && !release_head) begin
      room_next = count < COUNT_W'(DEPTH - 1);
    end else if (release_head && !allocate) begin
      room_next = 1'b1;
    end else begin
      room_next = count < COUNT_W'(DEPTH);
    end
  end

  // entries written by tag
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic             write;
    logic [DATA_W-1:0] stored;

    assign write = return_valid && return_tag == TAG_W'(i);

    spx_clock_gate entry_gate (
      .clk(clk),
      .enable(write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= return_data;
    end

    assign entry[i] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[i] <= 1'b0;
      end else if (write) begin
        done[i] <= 1'b1;
      end else if (release_head && head == TAG_W'(i)) begin
        done[i] <= 1'b0;
      end
    end
  end

  // response register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= release_head;
    end
  end

  spx_clock_gate rsp_gate (
    .clk(clk),
    .enable(release_head),
    .test_enable(scan_en),
    .gated_clk(rsp_clk)
  );

  always_ff @(posedge rsp_clk) begin
    rsp_rdata <= entry[head];
  end

  assign busy = count != '0 || rsp_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(return_valid && done[return_tag]));
      assert (!(allocate && count == COUNT_W'(DEPTH)));
    end
  end

endmodule
