package spx_pkg;

  // age
  localparam int AGE_W = 10;
  localparam int AGE_WINDOW = 1 << AGE_W;
  localparam int AGE_LIMIT = AGE_WINDOW / 4;

  // request flit
  localparam int REQ_W = 155;
  localparam int REQ_AGE_LSB = 145;
  localparam int REQ_TAG_LSB = 141;
  localparam int REQ_WRITE = 140;
  localparam int REQ_BANK_LSB = 136;
  localparam int REQ_ROW_LSB = 128;

  // return flit
  localparam int RSP_W = 145;
  localparam int RSP_AGE_LSB = 135;
  localparam int RSP_TAG_LSB = 131;
  localparam int RSP_PORT_LSB = 128;

  // common fields
  localparam int DATA_W = 128;
  localparam int TAG_W = 4;
  localparam int BANK_W = 4;
  localparam int ROW_W = 8;
  localparam int PORT_W = 3;
  localparam int ADDR_W = ROW_W + BANK_W;

  // replay queues
  localparam int REQ_QUEUE_DEPTH = 2;
  localparam int REQ_QUEUE_INFLIGHT = 0;
  localparam int REQ3_STRAIGHT_QUEUE_DEPTH = 2;
  localparam int REQ3_CROSS_QUEUE_DEPTH = 3;
  localparam int RSP1_STRAIGHT_QUEUE_DEPTH = 5;
  localparam int RSP1_QUEUE_INFLIGHT = 3;
  localparam int RSP1_CROSS_QUEUE_DEPTH = 6;
  localparam int RSP_QUEUE_DEPTH = 2;
  localparam int RSP_QUEUE_INFLIGHT = 0;

  function automatic int index_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  // a is older than b when (a - b) mod 1024 is at least 512
  function automatic logic age_older(logic [AGE_W-1:0] a, logic [AGE_W-1:0] b);
    logic [AGE_W-1:0] difference;
    difference = a - b;
    return difference[AGE_W-1];
  endfunction

  function automatic logic age_close(logic [AGE_W-1:0] a, logic [AGE_W-1:0] b);
    logic [AGE_W-1:0] difference;
    difference = a - b;
    return (difference < AGE_W'(AGE_LIMIT)) || (difference > AGE_W'(AGE_WINDOW - AGE_LIMIT));
  endfunction

endpackage
