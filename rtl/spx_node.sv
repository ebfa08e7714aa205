module spx_node #(
  parameter int WIDTH = 155,
  parameter int DEPTH = 2,
  parameter int INFLIGHT = 0,
  parameter int AGE_LSB = 145,
  parameter int REPLACE_POS = -1,
  parameter int ROUTE_POS = -1,
  parameter int FREE_POS = -1,
  // the cross input: its queue depth, the flits that may still reach its pins after its stop
  // rises (0: the sender holds on the stop and an arrival under it is refused), a stop that
  // reaches the sender through one register in the sender's tile (the refusal then uses a copy
  // of the stop delayed here the same way), and a link register at the cross pins
  // a link register at the straight input too, so that both inputs of a node see the same delay
  // and a load that is conflict-free in each cycle stays so from cycle to cycle
  parameter bit STRAIGHT_REGISTER = 1'b0,
  parameter int CROSS_DEPTH = DEPTH,
  parameter int CROSS_INFLIGHT = INFLIGHT,
  parameter bit CROSS_STOP_REGISTER = 1'b0,
  parameter bit CROSS_REGISTER = 1'b0,
  localparam int COUNT_W = spx_pkg::index_width(DEPTH + 1),
  localparam int CROSS_COUNT_W = spx_pkg::index_width(CROSS_DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             route_bit,

  input  logic             straight_valid,
  input  logic [WIDTH-1:0] straight_flit,
  output logic             straight_stop,

  input  logic             cross_valid,
  input  logic [WIDTH-1:0] cross_flit,
  output logic             cross_stop,

  output logic             out_straight_valid,
  output logic             out_cross_valid,
  output logic [WIDTH-1:0] out_flit,
  input  logic             out_straight_stop,
  input  logic             out_cross_stop,
  output logic             out_moves,

  output logic             parked,
  output logic             busy
);

  import spx_pkg::AGE_W;

  // with flits already in flight when the stop rises, arrivals cannot be refused
  localparam bit REFUSE_ON_STOP = INFLIGHT == 0;
  localparam bit CROSS_REFUSE_ON_STOP = CROSS_INFLIGHT == 0;
  localparam int STOP_AT = DEPTH - INFLIGHT - int'(STRAIGHT_REGISTER);
  // a delayed stop and a link register each let one more flit reach the cross queue
  localparam int CROSS_STOP_AT = CROSS_DEPTH - CROSS_INFLIGHT - int'(CROSS_STOP_REGISTER) - int'(CROSS_REGISTER);

  if (STOP_AT < 1 || CROSS_STOP_AT < 1) begin : g_depth_check
    $error("spx_node: a replay queue is too shallow for the flits in flight");
  end

  logic               straight_arrives;
  logic               cross_arrives;
  logic               straight_push;
  logic               cross_push;
  logic               straight_pop;
  logic               cross_pop;
  logic               straight_queued;
  logic               cross_queued;
  logic [WIDTH-1:0]   straight_head;
  logic [WIDTH-1:0]   cross_head;
  logic [COUNT_W-1:0] straight_count;
  logic [CROSS_COUNT_W-1:0] cross_count;
  logic               cross_link_valid;
  logic [WIDTH-1:0]   cross_arriving_flit;

  logic               straight_candidate_valid;
  logic               cross_candidate_valid;
  logic [WIDTH-1:0]   straight_candidate;
  logic [WIDTH-1:0]   cross_candidate;
  logic [WIDTH-1:0]   straight_marked;
  logic [WIDTH-1:0]   cross_marked;
  logic [AGE_W-1:0]   straight_age;
  logic [AGE_W-1:0]   cross_age;
  logic               any_candidate;
  logic               cross_wins;
  logic               straight_wins;
  logic               straight_route_cross;
  logic               cross_route_cross;
  logic               straight_exempt;
  logic               cross_exempt;
  logic               winner_route_cross;
  logic               winner_exempt;
  logic [WIDTH-1:0]   winner;

  logic               wait_straight;
  logic               wait_cross;
  logic               hold;
  logic               load;
  logic               out_clk;

  // the straight input, taken under its stop
  logic               straight_pins_take;
  logic               straight_link_valid;
  logic [WIDTH-1:0]   straight_arriving_flit;

  assign straight_pins_take = straight_valid && (!REFUSE_ON_STOP || !straight_stop);

  if (STRAIGHT_REGISTER) begin : g_straight_link
    logic             link_valid;
    logic [WIDTH-1:0] link_flit;
    logic             link_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid <= 1'b0;
      end else begin
        link_valid <= straight_pins_take;
      end
    end

    spx_clock_gate link_gate (
      .clk(clk),
      .enable(straight_pins_take),
      .test_enable(scan_en),
      .gated_clk(link_clk)
    );

    always_ff @(posedge link_clk) begin
      link_flit <= straight_flit;
    end

    assign straight_arrives = link_valid;
    assign straight_arriving_flit = link_flit;
    assign straight_link_valid = link_valid;
  end else begin : g_straight_direct
    assign straight_arrives = straight_pins_take;
    assign straight_arriving_flit = straight_flit;
    assign straight_link_valid = 1'b0;
  end

  // the cross input, taken at its pins under the stop the sender sees
  logic cross_pins_take;
  logic cross_stop_seen;

  if (CROSS_STOP_REGISTER && CROSS_REFUSE_ON_STOP) begin : g_cross_stop_copy
    logic cross_stop_delayed;
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cross_stop_delayed <= 1'b0;
      end else begin
        cross_stop_delayed <= cross_stop;
      end
    end
    assign cross_stop_seen = cross_stop_delayed;
  end else begin : g_cross_stop_direct
    assign cross_stop_seen = cross_stop;
  end

  assign cross_pins_take = cross_valid && (!CROSS_REFUSE_ON_STOP || !cross_stop_seen);

  // The cross link register loads every cycle. A clock gate would need the take condition
  // before the edge by its setup and its branch's early clock, which the flit over the link
  // does not leave; the flit only changes when the sender loads a new one.
  if (CROSS_REGISTER) begin : g_cross_link
    logic             link_valid;
    logic [WIDTH-1:0] link_flit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_valid <= 1'b0;
      end else begin
        link_valid <= cross_pins_take;
      end
    end

    always_ff @(posedge clk) begin
      link_flit <= cross_flit;
    end

    // the link register's flit was taken under the stop, so it is never refused here
    assign cross_arrives = link_valid;
    assign cross_arriving_flit = link_flit;
    assign cross_link_valid = link_valid;
  end else begin : g_cross_pins
    assign cross_arrives = cross_pins_take;
    assign cross_arriving_flit = cross_flit;
    assign cross_link_valid = 1'b0;
  end

  // candidates
  assign straight_candidate_valid = straight_queued || straight_arrives;
  assign cross_candidate_valid = cross_queued || cross_arrives;
  assign straight_candidate = straight_queued ? straight_head : straight_arriving_flit;
  assign cross_candidate = cross_queued ? cross_head : cross_arriving_flit;
  assign straight_age = straight_candidate[AGE_LSB +: AGE_W];
  assign cross_age = cross_candidate[AGE_LSB +: AGE_W];

  // route bit replaced by the input the flit came from
  if (REPLACE_POS >= 0) begin : g_replace
    always_comb begin
      straight_marked = straight_candidate;
      cross_marked = cross_candidate;
      straight_marked[REPLACE_POS] = 1'b0;
      cross_marked[REPLACE_POS] = 1'b1;
    end
  end else begin : g_keep
    assign straight_marked = straight_candidate;
    assign cross_marked = cross_candidate;
  end

  // next route and write exemption, per candidate
  if (ROUTE_POS >= 0) begin : g_route
    assign straight_route_cross = straight_marked[ROUTE_POS] != route_bit;
    assign cross_route_cross = cross_marked[ROUTE_POS] != route_bit;
  end else begin : g_no_route
    logic unused_route_bit;
    assign unused_route_bit = route_bit;
    assign straight_route_cross = 1'b0;
    assign cross_route_cross = 1'b0;
  end

  if (FREE_POS >= 0) begin : g_free
    assign straight_exempt = straight_candidate[FREE_POS];
    assign cross_exempt = cross_candidate[FREE_POS];
  end else begin : g_no_free
    assign straight_exempt = 1'b0;
    assign cross_exempt = 1'b0;
  end

  // age grant, straight wins on equal ages
  assign any_candidate = straight_candidate_valid || cross_candidate_valid;
  assign cross_wins = cross_candidate_valid && (!straight_candidate_valid || spx_pkg::age_older(cross_age, straight_age));
  assign straight_wins = straight_candidate_valid && !cross_wins;

  assign winner = cross_wins ? cross_marked : straight_marked;
  assign winner_route_cross = cross_wins ? cross_route_cross : straight_route_cross;
  assign winner_exempt = cross_wins ? cross_exempt : straight_exempt;

  // output register hold, late stop at the last gate
  assign hold = (wait_straight && out_straight_stop) || (wait_cross && out_cross_stop);
  assign load = !hold && any_candidate;
  assign out_moves = (out_straight_valid || out_cross_valid) && !hold;

  // queue writes and reads
  assign straight_pop = !hold && straight_wins && straight_queued;
  assign cross_pop = !hold && cross_wins && cross_queued;
  assign straight_push = straight_arrives && (straight_queued || !straight_wins || hold);
  assign cross_push = cross_arrives && (cross_queued || !cross_wins || hold);
  assign parked = straight_push || cross_push;

  spx_replay_queue #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH)
  ) straight_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(straight_push),
    .push_data(straight_arriving_flit),
    .pop(straight_pop),
    .head_valid(straight_queued),
    .head_data(straight_head),
    .count(straight_count)
  );

  spx_replay_queue #(
    .WIDTH(WIDTH),
    .DEPTH(CROSS_DEPTH)
  ) cross_queue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(cross_push),
    .push_data(cross_arriving_flit),
    .pop(cross_pop),
    .head_valid(cross_queued),
    .head_data(cross_head),
    .count(cross_count)
  );

  // stops from the count after this edge, with the grant and the late stop at the last gate
  function automatic logic stop_from(logic [COUNT_W-1:0] count, logic push, logic pop);
    logic [COUNT_W:0] next_count;
    next_count = {1'b0, count} + {{COUNT_W{1'b0}}, push} - {{COUNT_W{1'b0}}, pop};
    return next_count >= (COUNT_W + 1)'(STOP_AT);
  endfunction

  function automatic logic cross_stop_from(logic [CROSS_COUNT_W-1:0] count, logic push, logic pop);
    logic [CROSS_COUNT_W:0] next_count;
    next_count = {1'b0, count} + {{CROSS_COUNT_W{1'b0}}, push} - {{CROSS_COUNT_W{1'b0}}, pop};
    return next_count >= (CROSS_COUNT_W + 1)'(CROSS_STOP_AT);
  endfunction

  logic straight_stop_if_held;
  logic straight_stop_if_popped;
  logic cross_stop_if_held;
  logic cross_stop_if_popped;

  assign straight_stop_if_held = stop_from(straight_count, straight_arrives, 1'b0);
  assign straight_stop_if_popped = stop_from(straight_count, straight_arrives && straight_queued, straight_queued);
  assign cross_stop_if_held = cross_stop_from(cross_count, cross_arrives, 1'b0);
  assign cross_stop_if_popped = cross_stop_from(cross_count, cross_arrives && cross_queued, cross_queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      straight_stop <= 1'b0;
      cross_stop <= 1'b0;
    end else begin
      straight_stop <= (hold || !straight_wins) ? straight_stop_if_held : straight_stop_if_popped;
      cross_stop <= (hold || !cross_wins) ? cross_stop_if_held : cross_stop_if_popped;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_straight_valid <= 1'b0;
      out_cross_valid <= 1'b0;
      wait_straight <= 1'b0;
      wait_cross <= 1'b0;
    end else if (!hold) begin
      out_straight_valid <= any_candidate && !winner_route_cross;
      out_cross_valid <= any_candidate && winner_route_cross;
      wait_straight <= any_candidate && !winner_route_cross && !winner_exempt;
      wait_cross <= any_candidate && winner_route_cross && !winner_exempt;
    end
  end

  spx_clock_gate out_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_flit <= winner;
  end

  assign busy = straight_queued || cross_queued || straight_link_valid || cross_link_valid
    || out_straight_valid || out_cross_valid;

  // ages compared must lie within a quarter of the window
  always_ff @(posedge clk) begin
    if (rst_n && straight_candidate_valid && cross_candidate_valid) begin
      assert (spx_pkg::age_close(straight_age, cross_age));
    end
  end

endmodule
