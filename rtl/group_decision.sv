// Group decision

module group_decision (
  input  logic              clk,
  input  logic              rst,

  input  logic              rec_valid,
  input  logic [63:0]       rec_data,
  input  logic [5:0]        rec_index,
  input  logic              rec_half,
  input  logic              rec_last,

  input  logic [1:0][1:0]   half_size,
  input  logic [1:0][15:0]  half_lambda,
  input  logic [7:0]        rflag0,
  input  logic [7:0]        rflag1,

  output logic              rec_req_ce,
  output logic              rec_req_we,
  output logic [6:0]        rec_req_addr,
  output logic [63:0]       rec_req_wdata,
  input  logic [63:0]       rec_rdata,

  output logic              decided,
  output logic              decided_half,
  output logic [1:0]        last_cg_valid,
  output logic [1:0][5:0]   last_cg,
  output logic [1:0][9:0]   last_pos,
  output logic [1:0][63:0]  coded,

  output logic              cost_valid,
  input  logic              cost_ready,
  output logic [31:0]       cost_data,

  output logic              busy
);

  logic [1:0]         pending_q;
  logic               ptr_q;
  logic               active_q;
  logic               half_q;
  logic [5:0]         rd_g_q;
  logic [5:0]         rd_n_q;
  logic [2:0]         rd_row_q;
  logic [2:0]         rd_col_q;
  logic [1:0]         rd_size_q;
  logic [2:0]         rd_edge;
  logic [2:0]         next_row;
  logic [2:0]         next_col;
  logic               rd_done_q;
  logic [5:0]         max_g_q;
  logic [15:0]        lambda_q;
  logic [19:0]        f0_low_q;
  logic [19:0]        f0_high_q;
  logic [19:0]        f1_low_q;
  logic [19:0]        f1_high_q;
  logic [15:0]        f0_q;
  logic [15:0]        f1_q;
  logic               start;
  logic               rd_issue;

  // Read tags, aligned with the macro read data
  logic [2:0]         tag_valid_q;
  logic [5:0]         tag0_g_q;
  logic               tag0_last_q;
  logic [3:0]         tag0_odd_q;
  logic [5:0]         tag1_g_q;
  logic               tag1_last_q;
  logic [17:0]        tag1_low_q;
  logic [17:0]        tag1_high_q;
  logic [5:0]         tag2_g_q;
  logic               tag2_last_q;
  logic [14:0]        tag2_lcg_q;
  logic [6:0]         g_plus_one;
  logic [2:0]         g_log2;
  logic [14:0]        lcg;

  // Record fields
  logic [19:0]        rec_c;
  logic [19:0]        rec_z;
  logic               rec_c_valid;

  // Stage 1
  logic               s1_valid_q;
  logic               s1_last_q;
  logic [5:0]         s1_g_q;
  logic               s1_c_valid_q;
  logic [19:0]        s1_z_q;
  logic [3:0]         s1_lastpos_q;
  logic signed [27:0] s1_diff_q;
  logic [20:0]        s1_cf1_q;
  logic [20:0]        s1_zf0_q;

  // Stage 2
  logic               s2_valid_q;
  logic               s2_last_q;
  logic [5:0]         s2_g_q;
  logic               s2_c_valid_q;
  logic [19:0]        s2_z_q;
  logic [3:0]         s2_lastpos_q;
  logic signed [27:0] s2_diff_q;
  logic signed [27:0] s2_inc_q;
  logic               s2_coded_q;
  logic               coded_now;
  logic signed [27:0] coded_inc;

  // Accumulators
  logic signed [27:0] acc_a_q;
  logic signed [27:0] best_k_q;
  logic [5:0]         best_g_q;
  logic               best_valid_q;
  logic [3:0]         best_lastpos_q;
  logic [27:0]        zsum_q;
  logic signed [27:0] candidate;
  logic               finish_q;
  logic signed [27:0] tu_cost;

  logic               decided_q;
  logic               decided_half_q;
  logic               cost_valid_q;
  logic [31:0]        cost_data_q;

  assign start    = !active_q && pending_q[ptr_q] && !cost_valid_q;
  assign rd_issue = active_q && !rd_done_q && !rec_valid;

  // Track TUs whose records are complete
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 2'b00;
      ptr_q     <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (rec_valid && rec_last && rec_half == h[0]) begin
          pending_q[h] <= 1'b1;
        end else if (start && ptr_q == h[0]) begin
          pending_q[h] <= 1'b0;
        end
      end
      if (start) begin
        ptr_q <= !ptr_q;
      end
    end
  end

  // Step through the records of one half
  always_ff @(posedge clk) begin
    if (rst) begin
      active_q  <= 1'b0;
      rd_done_q <= 1'b0;
    end else if (start) begin
      active_q  <= 1'b1;
      rd_done_q <= 1'b0;
    end else begin
      if (finish_q) begin
        active_q <= 1'b0;
      end
      if (rd_issue && rd_n_q == max_g_q) begin
        rd_done_q <= 1'b1;
      end
    end
  end

  // The CGs are read in the zig-zag CG order of AVS2: rd_n_q is the position
  // in that order, rd_row_q and rd_col_q the CG's place in the W/4 x W/4 grid,
  // and rd_g_q its raster number, which addresses the records.
  assign rd_edge = 3'((4'd1 << rd_size_q) - 4'd1);

  always_comb begin
    next_row = rd_row_q;
    next_col = rd_col_q;
    if (rd_row_q[0] == rd_col_q[0]) begin
      // Even diagonal: up and to the right
      if (rd_col_q == rd_edge) begin
        next_row = rd_row_q + 3'd1;
      end else if (rd_row_q == 3'd0) begin
        next_col = rd_col_q + 3'd1;
      end else begin
        next_row = rd_row_q - 3'd1;
        next_col = rd_col_q + 3'd1;
      end
    end else begin
      // Odd diagonal: down and to the left
      if (rd_row_q == rd_edge) begin
        next_col = rd_col_q + 3'd1;
      end else if (rd_col_q == 3'd0) begin
        next_row = rd_row_q + 3'd1;
      end else begin
        next_row = rd_row_q + 3'd1;
        next_col = rd_col_q - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      half_q    <= ptr_q;
      rd_g_q    <= 6'd0;
      rd_n_q    <= 6'd0;
      rd_row_q  <= 3'd0;
      rd_col_q  <= 3'd0;
      rd_size_q <= half_size[ptr_q];
      max_g_q   <= 6'((7'd1 << (2 * half_size[ptr_q])) - 7'd1);
      lambda_q  <= half_lambda[ptr_q];
    end else if (rd_issue) begin
      rd_n_q   <= rd_n_q + 6'd1;
      rd_row_q <= next_row;
      rd_col_q <= next_col;
      rd_g_q   <= 6'((7'(next_row) << rd_size_q) | 7'(next_col));
    end
  end

  // Weight the CG flag rates with the TU lambda, over two cycles
  always_ff @(posedge clk) begin
    f0_low_q  <= 20'(lambda_q) * 20'(rflag0[3:0]);
    f0_high_q <= 20'(lambda_q) * 20'(rflag0[7:4]);
    f1_low_q  <= 20'(lambda_q) * 20'(rflag1[3:0]);
    f1_high_q <= 20'(lambda_q) * 20'(rflag1[7:4]);
    f0_q      <= 16'(({4'd0, f0_low_q} + {f0_high_q, 4'd0}) >> 8);
    f1_q      <= 16'(({4'd0, f1_low_q} + {f1_high_q, 4'd0}) >> 8);
  end

  // Share the record port, trellis writes first
  assign rec_req_ce    = rec_valid || rd_issue;
  assign rec_req_we    = rec_valid;
  assign rec_req_addr  = rec_valid ? {rec_half, rec_index} : {half_q, rd_g_q};
  assign rec_req_wdata = rec_data;

  // Find floor(log2(n + 1)) for the last-CG rate, n the zig-zag position
  assign g_plus_one = {1'b0, rd_n_q} + 7'd1;

  always_comb begin
    g_log2 = 3'd0;
    for (int b = 1; b < 7; b++) begin
      if (g_plus_one[b]) begin
        g_log2 = 3'(b);
      end
    end
  end

  // The last-CG rate (lambda * 8 * odd) >> 8 equals (lambda * odd) >> 5, formed over two cycles.
  assign lcg = 15'(({2'd0, tag1_low_q} + {tag1_high_q, 2'd0}) >> 5);

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 3'b000;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], rd_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag0_g_q    <= rd_g_q;
    tag0_last_q <= rd_n_q == max_g_q;
    tag0_odd_q  <= {g_log2, 1'b1};
    tag1_g_q    <= tag0_g_q;
    tag1_last_q <= tag0_last_q;
    tag1_low_q  <= 18'(lambda_q) * 18'(tag0_odd_q[1:0]);
    tag1_high_q <= 18'(lambda_q) * 18'(tag0_odd_q[3:2]);
    tag2_g_q    <= tag1_g_q;
    tag2_last_q <= tag1_last_q;
    tag2_lcg_q  <= lcg;
  end

  // Unpack the record and form the sums
  assign rec_c       = rec_rdata[19:0];
  assign rec_z       = rec_rdata[39:20];
  assign rec_c_valid = rec_c != 20'hFFFFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= tag_valid_q[2];
    end
  end

  always_ff @(posedge clk) begin
    s1_last_q    <= tag2_last_q;
    s1_g_q       <= tag2_g_q;
    s1_c_valid_q <= rec_c_valid;
    s1_z_q       <= rec_z;
    s1_lastpos_q <= rec_rdata[63:60];
    s1_diff_q    <= $signed({8'd0, rec_c}) - $signed({8'd0, rec_z}) + $signed({13'd0, tag2_lcg_q});
    s1_cf1_q     <= {1'b0, rec_c} + {5'd0, f1_q};
    s1_zf0_q     <= {1'b0, rec_z} + {5'd0, f0_q};
  end

  // Choose the CG flag and the increment of A
  assign coded_now = s1_c_valid_q && s1_cf1_q < s1_zf0_q;
  assign coded_inc = $signed({7'd0, s1_cf1_q}) - $signed({8'd0, s1_z_q});

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    s2_last_q    <= s1_last_q;
    s2_g_q       <= s1_g_q;
    s2_c_valid_q <= s1_c_valid_q;
    s2_z_q       <= s1_z_q;
    s2_lastpos_q <= s1_lastpos_q;
    s2_diff_q    <= s1_diff_q;
    s2_coded_q   <= coded_now;
    s2_inc_q     <= coded_now ? coded_inc : $signed({12'd0, f0_q});
  end

  // Accumulate A, Zsum and the best last CG
  assign candidate = s2_diff_q + acc_a_q;

  always_ff @(posedge clk) begin
    if (start) begin
      acc_a_q      <= '0;
      best_k_q     <= '0;
      best_valid_q <= 1'b0;
      zsum_q       <= '0;
    end else if (s2_valid_q) begin
      acc_a_q <= acc_a_q + s2_inc_q;
      zsum_q  <= zsum_q + {8'd0, s2_z_q};
      if (s2_c_valid_q && candidate < best_k_q) begin
        best_k_q       <= candidate;
        best_g_q       <= s2_g_q;
        best_valid_q   <= 1'b1;
        best_lastpos_q <= s2_lastpos_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid_q) begin
      coded[half_q][s2_g_q] <= s2_coded_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= s2_valid_q && s2_last_q;
    end
  end

  // Hand over the decision and the TU cost
  assign tu_cost = $signed(zsum_q) + best_k_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      decided_q    <= 1'b0;
      cost_valid_q <= 1'b0;
    end else begin
      decided_q <= finish_q;
      if (finish_q) begin
        cost_valid_q <= 1'b1;
      end else if (cost_ready) begin
        cost_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_q) begin
      decided_half_q        <= half_q;
      cost_data_q           <= 32'(tu_cost);
      last_cg_valid[half_q] <= best_valid_q;
      last_cg[half_q]       <= best_g_q;
      last_pos[half_q]      <= best_valid_q ? {best_g_q, best_lastpos_q} : 10'd0;
    end
  end

  assign decided      = decided_q;
  assign decided_half = decided_half_q;
  assign cost_valid   = cost_valid_q;
  assign cost_data    = cost_data_q;
  assign busy         = active_q || (pending_q != 2'b00);

endmodule
