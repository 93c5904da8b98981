// Lane quantizer

module quantizer (
  input  logic         clk,
  input  logic         rst,

  input  logic         cg_valid,
  output logic         cg_ready,
  input  logic [255:0] cg_coef,
  input  logic [5:0]   cg_index,
  input  logic         cg_half,
  input  logic         cg_first,
  input  logic         cg_last,
  input  logic [15:0]  cg_lambda,
  input  logic [15:0]  cg_scale,

  output logic         qz_next_valid,
  output logic [3:0]   qz_next_k,
  output logic         qz_valid,
  output logic [3:0]   qz_k,
  output logic         qz_sign,
  output logic         qz_nz,
  output logic [11:0]  qz_level,
  output logic [1:0]   qz_class,
  output logic [15:0]  qz_dist_zero,
  output logic [15:0]  qz_dist_level,
  output logic [20:0]  qz_lambda_escape,
  output logic [15:0]  qz_lambda,
  output logic [5:0]   qz_index,
  output logic         qz_half,
  output logic         qz_last,

  output logic         busy
);

  localparam logic [11:0] LEVEL_MAX = 12'd4095;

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

  // Escape rate of level x + 1 in units of 8, or 0 for x = 0
  function automatic logic [4:0] escape_code(input logic [11:0] x);
    escape_code = 5'd0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (x[bit_index]) begin
        escape_code = 5'(2 * bit_index + 1);
      end
    end
  endfunction

  // Squared residual, saturated
  function automatic logic [15:0] square_sat(input logic big, input logic [7:0] e);
    square_sat = big ? 16'hFFFF : {8'd0, e} * {8'd0, e};
  endfunction

  // CG register
  logic [255:0] cg_coef_q;
  logic [15:0]  cg_scale_q;
  logic [15:0]  cg_lambda_q;
  logic [5:0]   cg_index_q;
  logic         cg_half_q;
  logic         cg_last_q;
  logic         active;
  logic [3:0]   issue_k;
  logic         issue_last;
  logic         take;

  assign issue_last = active & (issue_k == 4'd15);
  assign cg_ready = ~rst & (~active | issue_last);
  assign take = cg_valid & cg_ready;

  // Issue one coefficient a cycle
  // issue_k wraps from 15 to 0, so it is 0 whenever no CG is held.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issue_k <= 4'd0;
    end else begin
      active <= take | (active & ~issue_last);
      if (active) begin
        issue_k <= issue_k + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      cg_coef_q <= cg_coef;
      cg_scale_q <= cg_scale;
      cg_lambda_q <= cg_lambda;
      cg_index_q <= cg_index;
      cg_half_q <= cg_half;
      cg_last_q <= cg_last;
    end
  end

  // Q1: select coefficient k, magnitude
  logic [15:0] q1_coef;
  logic [15:0] q1_magnitude;

  assign q1_coef = cg_coef_q[{raster_of(issue_k), 4'b0000} +: 16];
  assign q1_magnitude = q1_coef[15] ? 16'(-q1_coef) : q1_coef;

  logic        q1_valid;
  logic [3:0]  q1_k;
  logic        q1_sign;
  logic [14:0] q1_abs;
  logic [15:0] q1_scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      q1_valid <= 1'b0;
    end else begin
      q1_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      q1_k <= issue_k;
      q1_sign <= q1_coef[15];
      q1_abs <= q1_magnitude[15] ? 15'h7FFF : q1_magnitude[14:0];
    end

    // Load per-CG values with coefficient 0
    // The CG register keeps them until coefficient 15 issues, so any stage up
    // to 15 cycles on can still load them there.
    if (active && issue_k == 4'd0) begin
      q1_scale <= cg_scale_q;
    end
  end

  // Q2: partial products of a * scale
  logic        q2_valid;
  logic [3:0]  q2_k;
  logic        q2_sign;
  logic [22:0] q2_low;
  logic [22:0] q2_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      q2_valid <= 1'b0;
    end else begin
      q2_valid <= q1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q1_valid) begin
      q2_k <= q1_k;
      q2_sign <= q1_sign;
      q2_low <= {8'd0, q1_abs} * {15'd0, q1_scale[7:0]};
      q2_high <= {8'd0, q1_abs} * {15'd0, q1_scale[15:8]};
    end
  end

  // Q3: product p
  logic        q3_valid;
  logic [3:0]  q3_k;
  logic        q3_sign;
  logic [30:0] q3_product;

  always_ff @(posedge clk) begin
    if (rst) begin
      q3_valid <= 1'b0;
    end else begin
      q3_valid <= q2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q2_valid) begin
      q3_k <= q2_k;
      q3_sign <= q2_sign;
      q3_product <= {q2_high, 8'b0} + {8'b0, q2_low};
    end
  end

  // Q4: levels, residuals and escape codes
  logic [14:0] q4_integer;
  logic        q4_saturated;
  logic [11:0] q4_floor;
  logic        q4_rounds_up;
  logic [20:0] q4_saturated_residual;
  logic [5:0]  q4_up_residual;

  // Clamp Lf, and find whether Lc is Lf + 1
  // Lc equals Lf when p[15] is clear or Lf is already 4095.
  assign q4_integer = q3_product[30:16];
  assign q4_saturated = |q4_integer[14:12];
  assign q4_floor = q4_saturated ? LEVEL_MAX : q4_integer[11:0];
  assign q4_rounds_up = q3_product[15] & ~q4_saturated & (q4_integer[11:0] != LEVEL_MAX);

  // Residuals in units of 1/64 level
  // A clamped Lf leaves (p >> 10) - 4095 * 64, which can still be below 256.
  // The residual of Lc is (65536 - p[15:0]) >> 10, taken as 63 - p[15:10]
  // plus one when p[9:0] is zero.
  assign q4_saturated_residual = q3_product[30:10] - 21'd262080;
  assign q4_up_residual = ~q3_product[15:10] + {5'b00000, q3_product[9:0] == 10'd0};

  logic        q4_valid;
  logic [3:0]  q4_k;
  logic        q4_sign;
  logic [11:0] q4_level;
  logic        q4_ceil_valid;
  logic        q4_zero_big;
  logic [7:0]  q4_zero_residual;
  logic        q4_floor_big;
  logic [7:0]  q4_floor_residual;
  logic [5:0]  q4_ceil_residual;
  logic [4:0]  q4_floor_escape;
  logic [4:0]  q4_ceil_escape;
  logic [15:0] q4_lambda;

  always_ff @(posedge clk) begin
    if (rst) begin
      q4_valid <= 1'b0;
    end else begin
      q4_valid <= q3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q3_valid) begin
      q4_k <= q3_k;
      q4_sign <= q3_sign;
      q4_level <= q4_floor;
      q4_ceil_valid <= q4_rounds_up;
      q4_zero_big <= |q3_product[30:18];
      q4_zero_residual <= q3_product[17:10];
      q4_floor_big <= q4_saturated & (|q4_saturated_residual[20:8]);
      q4_floor_residual <= q4_saturated ? q4_saturated_residual[7:0] : {2'b00, q3_product[15:10]};
      q4_ceil_residual <= q4_up_residual;
      q4_floor_escape <= escape_code(q4_floor - 12'd1);
      // Lc - 1 is Lf
      q4_ceil_escape <= escape_code(q4_floor);
    end
    if (q3_valid && q3_k == 4'd0) begin
      q4_lambda <= cg_lambda_q;
    end
  end

  // Q5: distortions and lambda times escape rate
  logic        q5_valid;
  logic [3:0]  q5_k;
  logic        q5_sign;
  logic [11:0] q5_level;
  logic        q5_ceil_valid;
  logic [15:0] q5_zero_dist;
  logic [15:0] q5_floor_dist;
  logic [15:0] q5_ceil_dist;
  logic [20:0] q5_floor_lambda_escape;
  logic [20:0] q5_ceil_lambda_escape;

  always_ff @(posedge clk) begin
    if (rst) begin
      q5_valid <= 1'b0;
    end else begin
      q5_valid <= q4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q4_valid) begin
      q5_k <= q4_k;
      q5_sign <= q4_sign;
      q5_level <= q4_level;
      q5_ceil_valid <= q4_ceil_valid;
      q5_zero_dist <= square_sat(q4_zero_big, q4_zero_residual);
      q5_floor_dist <= square_sat(q4_floor_big, q4_floor_residual);
      q5_ceil_dist <= square_sat(1'b0, {2'b00, q4_ceil_residual});
      q5_floor_lambda_escape <= {5'd0, q4_lambda} * {16'd0, q4_floor_escape};
      q5_ceil_lambda_escape <= {5'd0, q4_lambda} * {16'd0, q4_ceil_escape};
    end
  end

  assign qz_next_valid = q5_valid;
  assign qz_next_k = q5_k;

  // Q6: choice of L* by J, smaller level first on a tie
  // Candidates are listed in ascending level. A candidate wins when it is
  // valid, below every smaller level and not above any larger one, so the
  // compares run in parallel. The final drop adds Lf - 1 ahead of Lf.
  localparam int CANDIDATES = 2;

  logic        cand_valid [CANDIDATES];
  logic [11:0] cand_level [CANDIDATES];
  logic [1:0]  cand_class [CANDIDATES];
  logic [15:0] cand_dist [CANDIDATES];
  logic [20:0] cand_lambda_escape [CANDIDATES];
  logic [16:0] cand_cost [CANDIDATES];
  logic        cand_win [CANDIDATES];
  logic        pick_valid;
  logic [11:0] pick_level;
  logic [1:0]  pick_class;
  logic [15:0] pick_dist;
  logic [20:0] pick_lambda_escape;

  always_comb begin
    cand_valid[0] = q5_level != 12'd0;
    cand_level[0] = q5_level;
    cand_class[0] = (q5_level > 12'd3) ? 2'd3 : q5_level[1:0];
    cand_dist[0] = q5_floor_dist;
    cand_lambda_escape[0] = q5_floor_lambda_escape;

    cand_valid[1] = q5_ceil_valid;
    cand_level[1] = q5_level + 12'd1;
    cand_class[1] = (q5_level > 12'd2) ? 2'd3 : q5_level[1:0] + 2'd1;
    cand_dist[1] = q5_ceil_dist;
    cand_lambda_escape[1] = q5_ceil_lambda_escape;

    for (int i = 0; i < CANDIDATES; i++) begin
      cand_cost[i] = {1'b0, cand_dist[i]} + {1'b0, cand_lambda_escape[i][20:5]};
    end

    for (int i = 0; i < CANDIDATES; i++) begin
      cand_win[i] = cand_valid[i];
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other < i) begin
          cand_win[i] = cand_win[i] & (~cand_valid[other] | (cand_cost[i] < cand_cost[other]));
        end else if (other > i) begin
          cand_win[i] = cand_win[i] & (~cand_valid[other] | (cand_cost[i] <= cand_cost[other]));
        end
      end
    end

    pick_valid = 1'b0;
    pick_level = 12'd0;
    pick_class = 2'd0;
    pick_dist = 16'd0;
    pick_lambda_escape = 21'd0;
    for (int i = 0; i < CANDIDATES; i++) begin
      pick_valid = pick_valid | cand_win[i];
      pick_level = pick_level | (cand_level[i] & {12{cand_win[i]}});
      pick_class = pick_class | (cand_class[i] & {2{cand_win[i]}});
      pick_dist = pick_dist | (cand_dist[i] & {16{cand_win[i]}});
      pick_lambda_escape = pick_lambda_escape | (cand_lambda_escape[i] & {21{cand_win[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      qz_valid <= 1'b0;
    end else begin
      qz_valid <= q5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (q5_valid) begin
      qz_k <= q5_k;
      qz_sign <= q5_sign;
      qz_nz <= pick_valid;
      qz_level <= pick_level;
      qz_class <= pick_class;
      qz_dist_zero <= q5_zero_dist;
      qz_dist_level <= pick_dist;
      qz_lambda_escape <= pick_lambda_escape;
    end
    if (q5_valid && q5_k == 4'd0) begin
      qz_lambda <= cg_lambda_q;
      qz_index <= cg_index_q;
      qz_half <= cg_half_q;
      qz_last <= cg_last_q;
    end
  end

  assign busy = active | q1_valid | q2_valid | q3_valid | q4_valid | q5_valid | qz_valid;

  // Check the CG numbers against the TU order
  a_first_cg: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(take && cg_first) || cg_index == 6'd0 || cg_index == 6'd3 || cg_index == 6'd15 || cg_index == 6'd63);
  a_last_cg: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(take && cg_last) || cg_index == 6'd0);

endmodule
