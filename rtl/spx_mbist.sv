module spx_mbist (
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       bist_req,
  input  logic       network_quiet,
  output logic       bist_ack,
  output logic       bist_started,
  output logic       bist_ended,
  output logic       bist_stop,
  output logic       bist_select,
  output logic       cmd_ce,
  output logic       cmd_we,
  output logic [7:0] cmd_addr,
  output logic       cmd_bit,
  output logic       cmd_clear
);

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_WAIT,
    BIST_RUN,
    BIST_DRAIN,
    BIST_ACK
  } bist_state_t;

  logic        bist_req_sync;
  logic        armed_q;
  bist_state_t state_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [7:0]  index_q;
  logic [2:0]  drain_count_q;
  logic        start;
  logic        is_read;
  logic        op_bit;
  logic        descending;
  logic        last_phase;
  logic        last_op;
  logic        select_q;
  logic        ack_q;
  logic        started_q;
  logic        ended_q;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        bit_q;
  logic        clear_q;

  spx_sync bist_req_synchroniser (
    .clk(clk),
    .rst_n(core_rst_n),
    .data_in(bist_req),
    .data_out(bist_req_sync)
  );

  // stale request after a core reset
  // The synchroniser resets low, so armed_q sets in the first cycle after the core reset and a
  // request still high from before it starts a March. hclk must run until the handshake ends.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed_q <= 1'b0;
    end else if (!bist_req_sync) begin
      armed_q <= 1'b1;
    end
  end

  assign start = (state_q == BIST_IDLE) & bist_req_sync & armed_q;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign is_read = (element_q == 3'd5) | ((element_q != 3'd0) & ~phase_q);
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign last_phase = (element_q == 3'd0) | (element_q == 3'd5) | phase_q;
  assign last_op = (element_q == 3'd5) & (index_q == 8'hff);

  always_comb begin
    case (element_q)
      3'd1: op_bit = phase_q;
      3'd2: op_bit = ~phase_q;
      3'd3: op_bit = phase_q;
      3'd4: op_bit = ~phase_q;
      default: op_bit = 1'b0;
    endcase
  end

  // sequencer
  // The select is held four cycles after the last command, until the muxes have taken it to the
  // SRAM and their compare has settled.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state_q <= BIST_IDLE;
      element_q <= '0;
      phase_q <= 1'b0;
      index_q <= '0;
      drain_count_q <= '0;
      select_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (state_q)
        BIST_IDLE: begin
          if (start) begin
            state_q <= BIST_WAIT;
          end
        end
        BIST_WAIT: begin
          if (network_quiet) begin
            state_q <= BIST_RUN;
            select_q <= 1'b1;
            element_q <= '0;
            phase_q <= 1'b0;
            index_q <= '0;
          end
        end
        BIST_RUN: begin
          if (!last_phase) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            index_q <= index_q + 8'd1;
            if (index_q == 8'hff) begin
              element_q <= element_q + 3'd1;
            end
          end
          if (last_op) begin
            state_q <= BIST_DRAIN;
            drain_count_q <= '0;
          end
        end
        BIST_DRAIN: begin
          drain_count_q <= drain_count_q + 3'd1;
          if (drain_count_q == 3'd3) begin
            state_q <= BIST_ACK;
            select_q <= 1'b0;
            ack_q <= 1'b1;
          end
        end
        default: begin
          if (!bist_req_sync) begin
            state_q <= BIST_IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // status levels for the AHB-Lite slave
  // STATUS must show a running or ended BIST after hresetn, which clears the slave's handshake.
  // Started stays set from the first start until the core reset, and ended is set as the
  // acknowledge falls and cleared at the next start, so each status change moves one level.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      started_q <= 1'b0;
      ended_q <= 1'b0;
    end else if (start) begin
      started_q <= 1'b1;
      ended_q <= 1'b0;
    end else if ((state_q == BIST_ACK) && !bist_req_sync) begin
      ended_q <= 1'b1;
    end
  end

  // command registers
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ce_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      ce_q <= (state_q == BIST_RUN);
      clear_q <= (state_q == BIST_WAIT) & network_quiet;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= ~is_read;
    addr_q <= descending ? ~index_q : index_q;
    bit_q <= op_bit;
  end

  assign bist_ack = ack_q;
  assign bist_started = started_q;
  assign bist_ended = ended_q;
  assign bist_stop = start | (state_q == BIST_WAIT) | (state_q == BIST_RUN) | (state_q == BIST_DRAIN);
  assign bist_select = select_q;
  assign cmd_ce = ce_q;
  assign cmd_we = we_q;
  assign cmd_addr = addr_q;
  assign cmd_bit = bit_q;
  assign cmd_clear = clear_q;

endmodule
