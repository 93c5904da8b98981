// Lane

module lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         in_free,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [63:0]  in_data,
  input  logic [1:0]   in_tu_size,
  input  logic [15:0]  in_scale,
  input  logic [15:0]  in_lambda,

  input  logic         cfg_rate_we,
  input  logic [5:0]   cfg_rate_addr,
  input  logic [63:0]  cfg_rate_data,
  input  logic         cfg_last_we,
  input  logic [1:0]   cfg_last_beat,
  input  logic [63:0]  cfg_last_data,
  output logic         busy,

  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_first,
  output logic         lvl_last,
  output logic [51:0]  lvl_data,
  output logic [1:0]   lvl_tu_size,
  output logic [9:0]   lvl_last_pos,

  output logic         cost_valid,
  input  logic         cost_ready,
  output logic [31:0]  cost_data
);

  logic               gclk;
  logic               clock_en;
  logic               buffer_active;
  logic               decision_busy;
  logic               quantizer_busy;
  logic               rate_busy;
  logic               trellis_busy;

  // Last-position and CG flag rates
  logic [127:0]       rlast_q;
  logic [7:0]         rflag0_q;
  logic [7:0]         rflag1_q;

  // CG hand-over
  logic               cg_valid;
  logic               cg_ready;
  logic [255:0]       cg_coef;
  logic [5:0]         cg_index;
  logic               cg_half;
  logic               cg_first;
  logic               cg_last;
  logic [15:0]        cg_lambda;
  logic [15:0]        cg_scale;

  // Trellis results
  logic               wb_valid;
  logic [207:0]       wb_level;
  logic [5:0]         wb_index;
  logic               wb_half;
  logic               rec_valid;
  logic [63:0]        rec_data;
  logic [5:0]         rec_index;
  logic               rec_half;
  logic               rec_last;

  // Group decision results
  logic               decided;
  logic               decided_half;
  logic [1:0]         last_cg_valid;
  logic [1:0][5:0]    last_cg;
  logic [1:0][9:0]    last_pos;
  logic [1:0][63:0]   coded;
  logic [1:0][1:0]    half_size;
  logic [1:0][15:0]   half_lambda;

  // Macro ports
  logic               buf_req_ce;
  logic               buf_req_we;
  logic [7:0]         buf_req_addr;
  logic [127:0]       buf_req_wdata;
  logic [127:0]       buf_rdata;
  logic               rec_req_ce;
  logic               rec_req_we;
  logic [6:0]         rec_req_addr;
  logic [63:0]        rec_req_wdata;
  logic [63:0]        rec_rdata;

  // Gate the lane clock while it is idle
  assign clock_en = rst
                 || in_valid
                 || cfg_rate_we
                 || cfg_last_we
                 || buffer_active
                 || decision_busy
                 || cost_valid
                 || quantizer_busy
                 || rate_busy
                 || trellis_busy;

  clk_gate u_clk_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  // Load the rates of configuration command 0x04
  always_ff @(posedge gclk) begin
    if (rst) begin
      rlast_q  <= '0;
      rflag0_q <= 8'd0;
      rflag1_q <= 8'd0;
    end else if (cfg_last_we) begin
      case (cfg_last_beat)
        2'd0: begin
          rlast_q[63:0] <= cfg_last_data;
        end
        2'd1: begin
          rlast_q[127:64] <= cfg_last_data;
        end
        2'd2: begin
          rflag0_q <= cfg_last_data[7:0];
          rflag1_q <= cfg_last_data[15:8];
        end
        default: begin
        end
      endcase
    end
  end

  lane_buffer_ctrl u_buffer_ctrl (
    .clk           (gclk),
    .rst           (rst),
    .in_free       (in_free),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_data       (in_data),
    .in_tu_size    (in_tu_size),
    .in_scale      (in_scale),
    .in_lambda     (in_lambda),
    .busy          (busy),
    .active        (buffer_active),
    .cg_valid      (cg_valid),
    .cg_ready      (cg_ready),
    .cg_coef       (cg_coef),
    .cg_index      (cg_index),
    .cg_half       (cg_half),
    .cg_first      (cg_first),
    .cg_last       (cg_last),
    .cg_lambda     (cg_lambda),
    .cg_scale      (cg_scale),
    .wb_valid      (wb_valid),
    .wb_level      (wb_level),
    .wb_index      (wb_index),
    .wb_half       (wb_half),
    .decided       (decided),
    .decided_half  (decided_half),
    .last_cg_valid (last_cg_valid),
    .last_cg       (last_cg),
    .last_pos      (last_pos),
    .coded         (coded),
    .half_size     (half_size),
    .half_lambda   (half_lambda),
    .buf_req_ce    (buf_req_ce),
    .buf_req_we    (buf_req_we),
    .buf_req_addr  (buf_req_addr),
    .buf_req_wdata (buf_req_wdata),
    .buf_rdata     (buf_rdata),
    .lvl_valid     (lvl_valid),
    .lvl_ready     (lvl_ready),
    .lvl_first     (lvl_first),
    .lvl_last      (lvl_last),
    .lvl_data      (lvl_data),
    .lvl_tu_size   (lvl_tu_size),
    .lvl_last_pos  (lvl_last_pos)
  );

  sram_coef_buf u_coef_buf (
    .clk       (gclk),
    .rst       (rst),
    .req_ce    (buf_req_ce),
    .req_we    (buf_req_we),
    .req_addr  (buf_req_addr),
    .req_wdata (buf_req_wdata),
    .rdata     (buf_rdata)
  );

  group_decision u_group_decision (
    .clk           (gclk),
    .rst           (rst),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_index     (rec_index),
    .rec_half      (rec_half),
    .rec_last      (rec_last),
    .half_size     (half_size),
    .half_lambda   (half_lambda),
    .rflag0        (rflag0_q),
    .rflag1        (rflag1_q),
    .rec_req_ce    (rec_req_ce),
    .rec_req_we    (rec_req_we),
    .rec_req_addr  (rec_req_addr),
    .rec_req_wdata (rec_req_wdata),
    .rec_rdata     (rec_rdata),
    .decided       (decided),
    .decided_half  (decided_half),
    .last_cg_valid (last_cg_valid),
    .last_cg       (last_cg),
    .last_pos      (last_pos),
    .coded         (coded),
    .cost_valid    (cost_valid),
    .cost_ready    (cost_ready),
    .cost_data     (cost_data),
    .busy          (decision_busy)
  );

  sram_cost_rec u_cost_rec (
    .clk       (gclk),
    .rst       (rst),
    .req_ce    (rec_req_ce),
    .req_we    (rec_req_we),
    .req_addr  (rec_req_addr),
    .req_wdata (rec_req_wdata),
    .rdata     (rec_rdata)
  );

  // CG engine
  logic               qz_next_valid;
  logic [3:0]         qz_next_k;
  logic               qz_valid;
  logic [3:0]         qz_k;
  logic               qz_sign;
  logic               qz_nz;
  logic [11:0]        qz_level;
  logic [1:0]         qz_class;
  logic [15:0]        qz_dist_zero;
  logic [15:0]        qz_dist_level;
  logic [20:0]        qz_lambda_escape;
  logic [15:0]        qz_lambda;
  logic [5:0]         qz_index;
  logic               qz_half;
  logic               qz_last;
  logic               rc_valid;
  logic [3:0]         rc_k;
  logic               rc_sign;
  logic               rc_nz;
  logic [11:0]        rc_level;
  logic [15:0]        rc_dist_zero;
  logic [15:0]        rc_dist_level;
  logic [20:0]        rc_lambda_escape;
  logic [63:0]        rc_rates;
  logic [15:0]        rc_lambda;
  logic [5:0]         rc_index;
  logic               rc_half;
  logic               rc_last;

  quantizer u_quantizer (
    .clk              (gclk),
    .rst              (rst),
    .cg_valid         (cg_valid),
    .cg_ready         (cg_ready),
    .cg_coef          (cg_coef),
    .cg_index         (cg_index),
    .cg_half          (cg_half),
    .cg_first         (cg_first),
    .cg_last          (cg_last),
    .cg_lambda        (cg_lambda),
    .cg_scale         (cg_scale),
    .qz_next_valid    (qz_next_valid),
    .qz_next_k        (qz_next_k),
    .qz_valid         (qz_valid),
    .qz_k             (qz_k),
    .qz_sign          (qz_sign),
    .qz_nz            (qz_nz),
    .qz_level         (qz_level),
    .qz_class         (qz_class),
    .qz_dist_zero     (qz_dist_zero),
    .qz_dist_level    (qz_dist_level),
    .qz_lambda_escape (qz_lambda_escape),
    .qz_lambda        (qz_lambda),
    .qz_index         (qz_index),
    .qz_half          (qz_half),
    .qz_last          (qz_last),
    .busy             (quantizer_busy)
  );

  rate_ctx u_rate_ctx (
    .clk              (gclk),
    .rst              (rst),
    .qz_next_valid    (qz_next_valid),
    .qz_next_k        (qz_next_k),
    .qz_valid         (qz_valid),
    .qz_k             (qz_k),
    .qz_sign          (qz_sign),
    .qz_nz            (qz_nz),
    .qz_level         (qz_level),
    .qz_class         (qz_class),
    .qz_dist_zero     (qz_dist_zero),
    .qz_dist_level    (qz_dist_level),
    .qz_lambda_escape (qz_lambda_escape),
    .qz_lambda        (qz_lambda),
    .qz_index         (qz_index),
    .qz_half          (qz_half),
    .qz_last          (qz_last),
    .cfg_rate_we      (cfg_rate_we),
    .cfg_rate_addr    (cfg_rate_addr),
    .cfg_rate_data    (cfg_rate_data),
    .rc_valid         (rc_valid),
    .rc_k             (rc_k),
    .rc_sign          (rc_sign),
    .rc_nz            (rc_nz),
    .rc_level         (rc_level),
    .rc_dist_zero     (rc_dist_zero),
    .rc_dist_level    (rc_dist_level),
    .rc_lambda_escape (rc_lambda_escape),
    .rc_rates         (rc_rates),
    .rc_lambda        (rc_lambda),
    .rc_index         (rc_index),
    .rc_half          (rc_half),
    .rc_last          (rc_last),
    .busy             (rate_busy)
  );

  rdoq_trellis u_trellis (
    .clk              (gclk),
    .rst              (rst),
    .rc_valid         (rc_valid),
    .rc_k             (rc_k),
    .rc_sign          (rc_sign),
    .rc_nz            (rc_nz),
    .rc_level         (rc_level),
    .rc_dist_zero     (rc_dist_zero),
    .rc_dist_level    (rc_dist_level),
    .rc_lambda_escape (rc_lambda_escape),
    .rc_rates         (rc_rates),
    .rc_lambda        (rc_lambda),
    .rc_index         (rc_index),
    .rc_half          (rc_half),
    .rc_last          (rc_last),
    .rlast            (rlast_q),
    .wb_valid         (wb_valid),
    .wb_level         (wb_level),
    .wb_index         (wb_index),
    .wb_half          (wb_half),
    .rec_valid        (rec_valid),
    .rec_data         (rec_data),
    .rec_index        (rec_index),
    .rec_half         (rec_half),
    .rec_last         (rec_last),
    .busy             (trellis_busy)
  );

endmodule
