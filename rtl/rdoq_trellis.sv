// Run-level trellis

module rdoq_trellis (
  input  logic         clk,
  input  logic         rst,

  input  logic         rc_valid,
  input  logic [3:0]   rc_k,
  input  logic         rc_sign,
  input  logic         rc_nz,
  input  logic [11:0]  rc_level,
  input  logic [15:0]  rc_dist_zero,
  input  logic [15:0]  rc_dist_level,
  input  logic [20:0]  rc_lambda_escape,
  input  logic [63:0]  rc_rates,
  input  logic [15:0]  rc_lambda,
  input  logic [5:0]   rc_index,
  input  logic         rc_half,
  input  logic         rc_last,

  input  logic [127:0] rlast,

  output logic         wb_valid,
  output logic [207:0] wb_level,
  output logic [5:0]   wb_index,
  output logic         wb_half,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  output logic [5:0]   rec_index,
  output logic         rec_half,
  output logic         rec_last,

  output logic         busy
);

  localparam logic [15:0] COST_MAX = 16'hFFFF;
  localparam logic [19:0] NO_COST = 20'hFFFFF;
  localparam logic [1:0]  FROM_START = 2'd2;

  // Raster index of reverse index k (scan position 15 - k)
  function automatic logic [3:0] raster_of(input logic [3:0] k);
    case (k)
      4'd0:    raster_of = 4'd15;
      4'd1:    raster_of = 4'd14;
      4'd2:    raster_of = 4'd11;
      4'd3:    raster_of = 4'd7;
      4'd4:    raster_of = 4'd10;
      4'd5:    raster_of = 4'd13;
      4'd6:    raster_of = 4'd12;
      4'd7:    raster_of = 4'd9;
      4'd8:    raster_of = 4'd6;
      4'd9:    raster_of = 4'd3;
      4'd10:   raster_of = 4'd2;
      4'd11:   raster_of = 4'd5;
      4'd12:   raster_of = 4'd8;
      4'd13:   raster_of = 4'd4;
      4'd14:   raster_of = 4'd1;
      default: raster_of = 4'd0;
    endcase
  endfunction

  // T1: lambda times the nine rates
  // Every B1 and BS sum shares the term D(L*) * 256 + lambda * E(L*), so it
  // is added once here and the shift by 8 is taken after the full sum.
  logic [7:0]  last_rate;
  logic [12:0] unsigned_level;

  logic [23:0] zero_product [4];
  logic [23:0] one_product [4];
  logic [23:0] last_product;

  assign last_rate = rlast[{~rc_k, 3'b000} +: 8];
  assign unsigned_level = {1'b0, rc_level};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      zero_product[s] = {8'd0, rc_lambda} * {16'd0, rc_rates[8*s +: 8]};
      one_product[s] = {8'd0, rc_lambda} * {16'd0, rc_rates[32+8*s +: 8]};
    end
    last_product = {8'd0, rc_lambda} * {16'd0, last_rate};
  end

  logic        t1_valid;
  logic [3:0]  t1_k;
  logic        t1_nz;
  logic [12:0] t1_level;
  logic [15:0] t1_dist_zero;
  logic [24:0] t1_base;
  logic [15:0] t1_zero_term [4];
  logic [23:0] t1_one_term [4];
  logic [23:0] t1_last_term;

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else begin
      t1_valid <= rc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rc_valid) begin
      t1_k <= rc_k;
      t1_nz <= rc_nz;
      t1_level <= rc_sign ? -unsigned_level : unsigned_level;
      t1_dist_zero <= rc_dist_zero;
      t1_base <= {1'b0, rc_dist_level, 8'b0} + {1'b0, rc_lambda_escape, 3'b000};
      for (int s = 0; s < 4; s++) begin
        t1_zero_term[s] <= zero_product[s][23:8];
        t1_one_term[s] <= one_product[s];
      end
      t1_last_term <= last_product;
    end
  end

  // T2: branch costs, and U + BS a cycle ahead of the loop
  logic [16:0] zero_sum [4];
  logic [17:0] one_sum [4];
  logic [17:0] start_sum;
  logic [15:0] branch_zero [4];
  logic [15:0] branch_one [4];
  logic [15:0] branch_start;
  logic [19:0] unstarted_before;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      zero_sum[s] = {1'b0, t1_dist_zero} + {1'b0, t1_zero_term[s]};
      one_sum[s] = 18'(({1'b0, t1_base} + {2'b00, t1_one_term[s]}) >> 8);
      branch_zero[s] = zero_sum[s][16] ? COST_MAX : zero_sum[s][15:0];
      branch_one[s] = (|one_sum[s][17:16]) ? COST_MAX : one_sum[s][15:0];
    end
    start_sum = 18'(({1'b0, t1_base} + {2'b00, t1_last_term}) >> 8);
    branch_start = (|start_sum[17:16]) ? COST_MAX : start_sum[15:0];
  end

  logic        t2_valid;
  logic [3:0]  t2_k;
  logic        t2_nz;
  logic [12:0] t2_level;
  logic [15:0] t2_zero [4];
  logic [15:0] t2_one [4];
  logic [19:0] t2_start;
  logic [19:0] unstarted;

  // Restart U with coefficient 0
  assign unstarted_before = (t1_k == 4'd0) ? 20'd0 : unstarted;

  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t1_valid) begin
      t2_k <= t1_k;
      t2_nz <= t1_nz;
      t2_level <= t1_level;
      t2_zero <= branch_zero;
      t2_one <= branch_one;
      t2_start <= unstarted_before + {4'b0000, branch_start};
      unstarted <= unstarted_before + {4'b0000, t1_dist_zero};
    end
  end

  // Test Pa + Ba < Pb + Bb
  // The compare is taken from the four terms in carry-save form, so it runs
  // beside the adders instead of after them. The two free carry inputs add the
  // 2 that completes both inverted terms.
  function automatic logic sum_less(input logic [19:0] pa, input logic [15:0] ba,
                                    input logic [19:0] pb, input logic [15:0] bb);
    logic [21:0] term_a;
    logic [21:0] term_b;
    logic [21:0] term_c;
    logic [21:0] term_d;
    logic [21:0] save_1;
    logic [21:0] carry_1;
    logic [21:0] save_2;
    logic [21:0] carry_2;
    term_a = {2'b00, pa};
    term_b = {6'd0, ba};
    term_c = ~{2'b00, pb};
    term_d = ~{6'd0, bb};
    save_1 = term_a ^ term_b ^ term_c;
    carry_1 = {((term_a[20:0] & term_b[20:0]) | (term_a[20:0] & term_c[20:0]) | (term_b[20:0] & term_c[20:0])), 1'b1};
    save_2 = save_1 ^ carry_1 ^ term_d;
    carry_2 = {((save_1[20:0] & carry_1[20:0]) | (save_1[20:0] & term_d[20:0]) | (carry_1[20:0] & term_d[20:0])), 1'b1};
    sum_less = 1'((save_2 + carry_2) >> 21);
  endfunction

  // T3: add-compare-select
  // Path costs stay below 2^20 (16 branches of at most 65535), so the sums
  // cannot wrap. An invalid input loses every compare.
  logic [19:0] path_cost [4];
  logic [3:0]  path_valid;
  logic [3:0]  live;
  logic [19:0] sum_00;
  logic [19:0] sum_02;
  logic [19:0] sum_10;
  logic [19:0] sum_12;
  logic [19:0] sum_21;
  logic [19:0] sum_23;
  logic [19:0] sum_31;
  logic [19:0] sum_33;
  logic        pick_0;
  logic        pick_2;
  logic        pick_3;
  logic        take_10;
  logic        take_12;
  logic [1:0]  pick_1;
  logic        valid_10;
  logic        valid_12;
  logic [19:0] next_cost [4];
  logic [3:0]  next_valid;

  always_comb begin
    live = path_valid & {4{t2_k != 4'd0}};

    sum_00 = path_cost[0] + {4'b0000, t2_zero[0]};
    sum_02 = path_cost[2] + {4'b0000, t2_zero[2]};
    sum_10 = path_cost[0] + {4'b0000, t2_one[0]};
    sum_12 = path_cost[2] + {4'b0000, t2_one[2]};
    sum_21 = path_cost[1] + {4'b0000, t2_zero[1]};
    sum_23 = path_cost[3] + {4'b0000, t2_zero[3]};
    sum_31 = path_cost[1] + {4'b0000, t2_one[1]};
    sum_33 = path_cost[3] + {4'b0000, t2_one[3]};

    // State 0 from states 0 and 2, zero coefficient
    pick_0 = live[2] & (~live[0] | sum_less(path_cost[2], t2_zero[2], path_cost[0], t2_zero[0]));
    next_valid[0] = live[0] | live[2];
    next_cost[0] = pick_0 ? sum_02 : sum_00;

    // State 1 from states 0 and 2, or from the unstarted prefix
    valid_10 = live[0] & t2_nz;
    valid_12 = live[2] & t2_nz;
    take_10 = valid_10 & (~valid_12 | ~sum_less(path_cost[2], t2_one[2], path_cost[0], t2_one[0]))
              & ~sum_less(t2_start, 16'd0, path_cost[0], t2_one[0]);
    take_12 = ~take_10 & valid_12 & ~sum_less(t2_start, 16'd0, path_cost[2], t2_one[2]);
    pick_1 = take_10 ? 2'd0 : (take_12 ? 2'd1 : FROM_START);
    next_valid[1] = t2_nz;
    next_cost[1] = take_10 ? sum_10 : (take_12 ? sum_12 : t2_start);

    // State 2 from states 1 and 3, zero coefficient
    pick_2 = live[3] & (~live[1] | sum_less(path_cost[3], t2_zero[3], path_cost[1], t2_zero[1]));
    next_valid[2] = live[1] | live[3];
    next_cost[2] = pick_2 ? sum_23 : sum_21;

    // State 3 from states 1 and 3, nonzero coefficient
    pick_3 = live[3] & t2_nz & (~live[1] | sum_less(path_cost[3], t2_one[3], path_cost[1], t2_one[1]));
    next_valid[3] = (live[1] | live[3]) & t2_nz;
    next_cost[3] = pick_3 ? sum_33 : sum_31;
  end

  logic        dec_valid;
  logic [3:0]  dec_k;
  logic [4:0]  dec_bits;
  logic [12:0] dec_level;
  logic [19:0] zero_cost;
  logic [5:0]  hold_index;
  logic        hold_half;
  logic        hold_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      path_valid <= 4'b0000;
      dec_valid <= 1'b0;
    end else begin
      if (t2_valid) begin
        path_valid <= next_valid;
      end
      dec_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t2_valid) begin
      path_cost <= next_cost;
      dec_k <= t2_k;
      dec_bits <= {pick_3, pick_2, pick_1, pick_0};
      dec_level <= t2_level;
    end

    // Keep Z and the CG number for the traceback
    // Both copies upstream are overwritten by the next CG before the
    // traceback starts, so they are held here.
    if (t2_valid && t2_k == 4'd15) begin
      zero_cost <= unstarted;
    end
    if (t2_valid && t2_k == 4'd0) begin
      hold_index <= rc_index;
      hold_half <= rc_half;
      hold_last <= rc_last;
    end
  end

  // T4: survivor and level store, two banks
  logic [4:0]  survivor [2][16];
  logic [12:0] level_store [2][16];
  logic        write_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= 1'b0;
    end else if (dec_valid && dec_k == 4'd15) begin
      write_bank <= ~write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      survivor[write_bank][dec_k] <= dec_bits;
      level_store[write_bank][dec_k] <= dec_level;
    end
  end

  // Coded cost and final state of the finished CG
  // The six pairwise compares run in parallel. A state wins when it is valid,
  // below every lower state and not above any higher one.
  logic        tb_load;
  logic [3:0]  final_win;
  logic        coded_valid;
  logic [19:0] coded_cost;
  logic [1:0]  final_state;

  always_comb begin
    tb_load = dec_valid & (dec_k == 4'd15);
    for (int s = 0; s < 4; s++) begin
      final_win[s] = path_valid[s];
      for (int other = 0; other < 4; other++) begin
        if (other < s) begin
          final_win[s] = final_win[s] & (~path_valid[other] | (path_cost[s] < path_cost[other]));
        end else if (other > s) begin
          final_win[s] = final_win[s] & (~path_valid[other] | (path_cost[s] <= path_cost[other]));
        end
      end
    end
    coded_valid = |path_valid;
    coded_cost = 20'd0;
    for (int s = 0; s < 4; s++) begin
      coded_cost = coded_cost | (path_cost[s] & {20{final_win[s]}});
    end
    final_state = {final_win[3] | final_win[2], final_win[3] | final_win[1]};
  end

  // T5: traceback, one coefficient a cycle from k = 15
  logic        tb_active;
  logic        tb_tracing;
  logic [3:0]  tb_k;
  logic [1:0]  tb_state;
  logic        tb_bank;
  logic [19:0] tb_coded_cost;
  logic [19:0] tb_zero_cost;
  logic [3:0]  tb_last_pos;
  logic [5:0]  tb_index;
  logic        tb_half;
  logic        tb_last;
  logic [15:0] keep;

  logic [4:0]  step_bits;
  logic        step_choice;
  logic        step_start;
  logic [3:0]  step_last_pos;

  always_comb begin
    step_bits = survivor[tb_bank][tb_k];
    case (tb_state)
      2'd0:    step_choice = step_bits[0];
      2'd1:    step_choice = step_bits[1];
      2'd2:    step_choice = step_bits[3];
      default: step_choice = step_bits[4];
    endcase
    step_start = tb_tracing & (tb_state == 2'd1) & (step_bits[2:1] == FROM_START);
    step_last_pos = step_start ? ~tb_k : tb_last_pos;
  end

  logic        out_valid;
  logic        out_bank;
  logic [43:0] out_record;
  logic [5:0]  out_index;
  logic        out_half;
  logic        out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      tb_active <= 1'b0;
      tb_tracing <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= tb_active & (tb_k == 4'd0);
      if (tb_load) begin
        tb_active <= 1'b1;
        tb_tracing <= coded_valid;
      end else if (tb_active) begin
        tb_active <= tb_k != 4'd0;
        if (step_start) begin
          tb_tracing <= 1'b0;
        end
      end
    end
  end

  // Step back one coefficient
  // The predecessor of state s by choice d is 2 d + s[1]. A zero level is
  // kept for even states and for every k below the start.
  always_ff @(posedge clk) begin
    if (tb_active) begin
      keep[tb_k] <= tb_tracing & tb_state[0];
      tb_k <= tb_k - 4'd1;
      tb_state <= {step_choice, tb_state[1]};
      tb_last_pos <= step_last_pos;
    end
    if (tb_load) begin
      tb_k <= 4'd15;
      tb_state <= final_state;
      tb_bank <= write_bank;
      tb_coded_cost <= coded_valid ? coded_cost : NO_COST;
      tb_zero_cost <= zero_cost;
      tb_last_pos <= 4'd0;
      tb_index <= hold_index;
      tb_half <= hold_half;
      tb_last <= hold_last;
    end
    if (tb_active && tb_k == 4'd0) begin
      out_bank <= tb_bank;
      out_record <= {step_last_pos, tb_zero_cost, tb_coded_cost};
      out_index <= tb_index;
      out_half <= tb_half;
      out_last <= tb_last;
    end
  end

  // Write-back and record
  // The levels are read from the bank in the output cycle. The CG after the
  // next one writes that bank first at the edge that ends this cycle.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      wb_level[13*raster_of(4'(k)) +: 13] = keep[k] ? level_store[out_bank][k] : 13'd0;
    end
  end

  assign wb_valid = out_valid;
  assign wb_index = out_index;
  assign wb_half = out_half;
  assign rec_valid = out_valid;
  assign rec_data = {out_record[43:40], 20'd0, out_record[39:0]};
  assign rec_index = out_index;
  assign rec_half = out_half;
  assign rec_last = out_last;

  assign busy = t1_valid | t2_valid | dec_valid | tb_active | out_valid;

  // Check decisions and traceback
  a_cg_contiguous: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(t2_valid && t2_k != 4'd15) || (t1_valid && t1_k == t2_k + 4'd1));
  a_state1_decision: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(t2_valid && t2_nz) || pick_1 != 2'd3);
  a_selected_valid: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !t2_valid || ((!next_valid[0] || (pick_0 ? live[2] : live[0]))
                  && (!next_valid[2] || (pick_2 ? live[3] : live[1]))
                  && (!next_valid[3] || (pick_3 ? live[3] : live[1]))
                  && (!next_valid[1] || pick_1 == FROM_START || (pick_1[0] ? valid_12 : valid_10))));
  a_one_final_state: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tb_load && coded_valid) || (final_win != 4'd0 && (final_win & (final_win - 4'd1)) == 4'd0));
  a_traceback_starts: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(tb_active && tb_k == 4'd0 && tb_tracing) || step_start);
  a_traceback_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !tb_load || !tb_active || tb_k == 4'd0);

endmodule
