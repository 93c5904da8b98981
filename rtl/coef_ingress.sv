// Coefficient bus ingress

module coef_ingress (
  input  logic        clk,
  input  logic        rst,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_first,
  input  logic        coef_last,
  input  logic        coef_cfg,
  input  logic [1:0]  coef_tu_size,
  input  logic [6:0]  coef_qp,
  input  logic [3:0]  coef_lambda_idx,

  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic        out_last,
  output logic [63:0] out_data,
  output logic [1:0]  out_tu_size,
  output logic [15:0] out_scale,
  output logic [15:0] out_lambda,

  input  logic        drain_idle,

  output logic        wr_valid,
  output logic [2:0]  wr_cmd,
  output logic [5:0]  wr_beat,
  output logic [63:0] wr_data,
  input  logic        write_pending,
  output logic [3:0]  lookup_lambda_idx,
  output logic [5:0]  lookup_qp,
  input  logic [15:0] lookup_lambda,
  input  logic [15:0] lookup_scale,
  output logic        tu_inc,
  output logic        malformed_inc,

  output logic        status_push,
  input  logic        status_full
);

  localparam int BEAT_W = 80;

  localparam logic [7:0] CMD_LAMBDA = 8'h01;
  localparam logic [7:0] CMD_SCALE  = 8'h02;
  localparam logic [7:0] CMD_RATE   = 8'h03;
  localparam logic [7:0] CMD_LAST   = 8'h04;
  localparam logic [7:0] CMD_STATUS = 8'h05;

  typedef enum logic [2:0] {
    IDLE,
    TU,
    PAD,
    SURPLUS,
    JUNK,
    CFG
  } parse_state_t;

  // Pin registers
  logic              pin_valid_q;
  logic              pin_ready_q;
  logic [63:0]       pin_data_q;
  logic              pin_first_q;
  logic              pin_last_q;
  logic              pin_cfg_q;
  logic [1:0]        pin_tu_size_q;
  logic [6:0]        pin_qp_q;
  logic [3:0]        pin_lambda_idx_q;

  // Skid buffer
  logic [BEAT_W-1:0] skid_q [3];
  logic [1:0]        skid_wr_ptr_q;
  logic [1:0]        skid_rd_ptr_q;
  logic [1:0]        skid_count_q;
  logic [1:0]        skid_count_next;
  logic              ready_q;
  logic              push;
  logic              pop;

  logic [BEAT_W-1:0] head;
  logic              head_valid;
  logic [63:0]       head_data;
  logic              head_first;
  logic              head_last;
  logic              head_cfg;
  logic [1:0]        head_tu_size;
  logic [6:0]        head_qp;
  logic [3:0]        head_lambda_idx;
  logic [7:0]        head_cmd;

  // Parser
  parse_state_t      state_q;
  parse_state_t      state_next;
  logic [7:0]        beats_left_q;
  logic [7:0]        beats_left_next;
  logic              bad_q;
  logic              bad_next;
  logic [2:0]        cfg_cmd_q;
  logic [2:0]        cfg_cmd_next;
  logic [6:0]        cfg_expect_q;
  logic [6:0]        cfg_expect_next;
  logic [6:0]        cfg_beat_q;
  logic [6:0]        cfg_beat_next;

  logic              idle_view;
  logic              out_load_ok;
  logic              drain_ok;
  logic              emit;
  logic              emit_pad;
  logic              emit_first;
  logic              emit_last;
  logic              start_tu;
  logic              fault;
  logic              cmd_known;
  logic [6:0]        cmd_expect;
  logic              cfg_in_range;

  logic              out_valid_q;
  logic              out_first_q;
  logic              out_last_q;
  logic [63:0]       out_data_q;
  logic [1:0]        out_tu_size_q;
  logic [15:0]       out_scale_q;
  logic [15:0]       out_lambda_q;

  // Capture the pins every cycle
  always_ff @(posedge clk) begin
    pin_valid_q      <= coef_valid;
    pin_ready_q      <= coef_ready;
    pin_data_q       <= coef_data;
    pin_first_q      <= coef_first;
    pin_last_q       <= coef_last;
    pin_cfg_q        <= coef_cfg;
    pin_tu_size_q    <= coef_tu_size;
    pin_qp_q         <= coef_qp;
    pin_lambda_idx_q <= coef_lambda_idx;
  end

  assign coef_ready = ready_q & ~rst;

  assign push = pin_valid_q & pin_ready_q;

  // Write taken beats into the skid buffer
  always_ff @(posedge clk) begin
    if (push) begin
      skid_q[skid_wr_ptr_q] <= {pin_first_q, pin_last_q, pin_cfg_q, pin_tu_size_q,
                                pin_qp_q, pin_lambda_idx_q, pin_data_q};
    end
  end

  assign skid_count_next = skid_count_q + 2'(push) - 2'(pop);

  // Keep room for the beat that may be taken at the next edge. Ready is a
  // flop, so one more beat can arrive after it falls.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr_ptr_q <= '0;
      skid_rd_ptr_q <= '0;
      skid_count_q  <= '0;
      ready_q       <= 1'b1;
    end else begin
      if (push) begin
        skid_wr_ptr_q <= (skid_wr_ptr_q == 2'd2) ? 2'd0 : skid_wr_ptr_q + 2'd1;
      end
      if (pop) begin
        skid_rd_ptr_q <= (skid_rd_ptr_q == 2'd2) ? 2'd0 : skid_rd_ptr_q + 2'd1;
      end
      skid_count_q <= skid_count_next;
      ready_q      <= (3'(skid_count_next) + 3'(ready_q)) <= 3'd2;
    end
  end

  // Split the head beat
  // The pointer never reaches 3; the loop keeps synthesis from reading an
  // undefined fourth entry.
  always_comb begin
    head = '0;
    for (int i = 0; i < 3; i++) begin
      if (skid_rd_ptr_q == 2'(i)) head = skid_q[i];
    end
  end
  assign head_valid = skid_count_q != 2'd0;

  assign head_first      = head[79];
  assign head_last       = head[78];
  assign head_cfg        = head[77];
  assign head_tu_size    = head[76:75];
  assign head_qp         = head[74:68];
  assign head_lambda_idx = head[67:64];
  assign head_data       = head[63:0];
  assign head_cmd        = head_data[7:0];

  // Look up lambda and scale for a TU header
  assign lookup_lambda_idx = head_lambda_idx;
  assign lookup_qp         = (head_qp > 7'd63) ? 6'd63 : head_qp[5:0];

  // Decode the configuration command
  always_comb begin
    cmd_known  = 1'b1;
    cmd_expect = 7'd0;
    case (head_cmd)
      CMD_LAMBDA: cmd_expect = 7'd4;
      CMD_SCALE:  cmd_expect = 7'd16;
      CMD_RATE:   cmd_expect = 7'd64;
      CMD_LAST:   cmd_expect = 7'd3;
      CMD_STATUS: cmd_expect = 7'd0;
      default:    cmd_known  = 1'b0;
    endcase
  end

  assign out_load_ok  = ~out_valid_q | out_ready;
  assign drain_ok     = ~out_valid_q & drain_idle;
  assign cfg_in_range = cfg_beat_q < cfg_expect_q;

  // Step the packet parser
  always_comb begin
    state_next      = state_q;
    beats_left_next = beats_left_q;
    bad_next        = bad_q;
    cfg_cmd_next    = cfg_cmd_q;
    cfg_expect_next = cfg_expect_q;
    cfg_beat_next   = cfg_beat_q;
    idle_view       = 1'b0;
    pop             = 1'b0;
    emit            = 1'b0;
    emit_pad        = 1'b0;
    emit_first      = 1'b0;
    emit_last       = 1'b0;
    start_tu        = 1'b0;
    fault           = 1'b0;
    tu_inc          = 1'b0;
    malformed_inc   = 1'b0;
    wr_valid        = 1'b0;
    status_push     = 1'b0;

    case (state_q)
      TU: begin
        if (head_valid && out_load_ok) begin
          emit      = 1'b1;
          emit_last = beats_left_q == 8'd1;
          beats_left_next = beats_left_q - 8'd1;
          if (head_first) begin
            emit_pad   = 1'b1;
            fault      = 1'b1;
            state_next = (beats_left_q == 8'd1) ? IDLE : PAD;
          end else begin
            pop = 1'b1;
            if (beats_left_q == 8'd1) begin
              fault      = ~head_last;
              state_next = head_last ? IDLE : SURPLUS;
            end else if (head_last) begin
              fault      = 1'b1;
              state_next = PAD;
            end
          end
          malformed_inc = fault & ~bad_q;
          bad_next      = bad_q | fault;
        end
      end

      PAD: begin
        if (out_load_ok) begin
          emit      = 1'b1;
          emit_pad  = 1'b1;
          emit_last = beats_left_q == 8'd1;
          beats_left_next = beats_left_q - 8'd1;
          if (beats_left_q == 8'd1) begin
            state_next = IDLE;
          end
        end
      end

      SURPLUS, JUNK: begin
        if (head_valid) begin
          if (head_first) begin
            // A TU header is taken in this cycle. A configuration header
            // waits for IDLE, so the status word never misses a count.
            if (head_cfg) begin
              state_next = IDLE;
            end else begin
              idle_view = 1'b1;
            end
          end else begin
            pop = 1'b1;
            if (state_q == SURPLUS && head_last) begin
              state_next = IDLE;
            end
          end
        end
      end

      CFG: begin
        if (head_valid) begin
          if (head_first) begin
            fault      = 1'b1;
            state_next = IDLE;
          end else begin
            pop      = 1'b1;
            wr_valid = cfg_in_range;
            if (cfg_in_range) begin
              cfg_beat_next = cfg_beat_q + 7'd1;
            end
            fault = ~cfg_in_range | (head_last & (cfg_beat_q + 7'd1 < cfg_expect_q));
            if (head_last) begin
              state_next = IDLE;
            end
          end
          malformed_inc = fault & ~bad_q;
          bad_next      = bad_q | fault;
        end
      end

      default: begin
        idle_view = 1'b1;
      end
    endcase

    // Start a new packet
    if (idle_view && head_valid) begin
      if (head_first && !head_cfg) begin
        if (out_load_ok && !write_pending) begin
          pop        = 1'b1;
          emit       = 1'b1;
          emit_first = 1'b1;
          start_tu   = 1'b1;
          tu_inc     = 1'b1;
          fault      = (head_qp > 7'd63) | head_last;
          malformed_inc   = fault;
          bad_next        = fault;
          beats_left_next = (head_tu_size == 2'd0) ? 8'd3 :
                            (head_tu_size == 2'd1) ? 8'd15 :
                            (head_tu_size == 2'd2) ? 8'd63 : 8'd255;
          state_next      = head_last ? PAD : TU;
        end
      end else if (head_first) begin
        if (drain_ok && !(head_cmd == CMD_STATUS && status_full)) begin
          pop           = 1'b1;
          status_push   = head_cmd == CMD_STATUS;
          fault         = ~cmd_known | (head_last & (cmd_expect != 7'd0));
          malformed_inc = fault;
          bad_next      = fault;
          cfg_cmd_next    = head_cmd[2:0];
          cfg_expect_next = cmd_known ? cmd_expect : 7'd0;
          cfg_beat_next   = '0;
          state_next      = head_last ? IDLE : CFG;
        end
      end else begin
        pop           = 1'b1;
        malformed_inc = 1'b1;
        state_next    = JUNK;
      end
    end
  end

  assign wr_cmd  = cfg_cmd_q;
  assign wr_beat = cfg_beat_q[5:0];
  assign wr_data = head_data;

  // Update the parser state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q      <= IDLE;
      beats_left_q <= '0;
      bad_q        <= 1'b0;
      cfg_cmd_q    <= '0;
      cfg_expect_q <= '0;
      cfg_beat_q   <= '0;
    end else begin
      state_q      <= state_next;
      beats_left_q <= beats_left_next;
      bad_q        <= bad_next;
      cfg_cmd_q    <= cfg_cmd_next;
      cfg_expect_q <= cfg_expect_next;
      cfg_beat_q   <= cfg_beat_next;
    end
  end

  // Load the output register toward the distributor
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (emit) begin
      out_valid_q <= 1'b1;
    end else if (out_ready) begin
      out_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      out_first_q <= emit_first;
      out_last_q  <= emit_last;
      out_data_q  <= emit_pad ? '0 : head_data;
    end
    if (start_tu) begin
      out_tu_size_q <= head_tu_size;
      out_scale_q   <= lookup_scale;
      out_lambda_q  <= lookup_lambda;
    end
  end

  assign out_valid   = out_valid_q;
  assign out_first   = out_first_q;
  assign out_last    = out_last_q;
  assign out_data    = out_data_q;
  assign out_tu_size = out_tu_size_q;
  assign out_scale   = out_scale_q;
  assign out_lambda  = out_lambda_q;

endmodule
