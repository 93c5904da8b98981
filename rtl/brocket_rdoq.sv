// Brocket-RDOQ top

module brocket_rdoq #(
  parameter int LANES = 3
) (
  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,
  input  logic        coef_first,
  input  logic        coef_last,
  input  logic        coef_cfg,
  input  logic [1:0]  coef_tu_size,
  input  logic [6:0]  coef_qp,
  input  logic [3:0]  coef_lambda_idx,

  output logic        lvl_valid,
  input  logic        lvl_ready,
  output logic [51:0] lvl_data,
  output logic        lvl_first,
  output logic        lvl_last,
  output logic [1:0]  lvl_tu_size,
  output logic [9:0]  lvl_last_pos,

  output logic        cost_valid,
  input  logic        cost_ready,
  output logic [31:0] cost_data,
  output logic        cost_status,

  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Reset
  logic             rst_sync_out;
  logic             rst_ingress_q;
  logic             rst_cfg_q;
  logic             rst_dist_q;
  logic             rst_merge_q;
  logic [LANES-1:0] rst_lane_q;

  // Ingress to distributor
  logic        tu_valid;
  logic        tu_ready;
  logic        tu_first;
  logic        tu_last;
  logic [63:0] tu_data;
  logic [1:0]  tu_size;
  logic [15:0] tu_scale;
  logic [15:0] tu_lambda;
  logic        dist_idle;

  // Ingress to configuration
  logic        cfg_wr_valid;
  logic [2:0]  cfg_wr_cmd;
  logic [5:0]  cfg_wr_beat;
  logic [63:0] cfg_wr_data;
  logic        cfg_write_pending;
  logic [3:0]  lookup_lambda_idx;
  logic [5:0]  lookup_qp;
  logic [15:0] lookup_lambda;
  logic [15:0] lookup_scale;
  logic        tu_inc;
  logic        malformed_inc;
  logic [31:0] status_word;
  logic        status_push;
  logic        status_full;

  // Configuration broadcast
  logic        cfg_rate_we;
  logic [5:0]  cfg_rate_addr;
  logic [63:0] cfg_rate_data;
  logic        cfg_last_we;
  logic [1:0]  cfg_last_beat;
  logic [63:0] cfg_last_data;

  // Distributor to lanes
  logic [LANES-1:0] lane_in_free;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_in_valid;
  logic [LANES-1:0] lane_in_ready;
  logic             lane_in_first;
  logic             lane_in_last;
  logic [63:0]      lane_in_data;
  logic [1:0]       lane_in_tu_size;
  logic [15:0]      lane_in_scale;
  logic [15:0]      lane_in_lambda;

  // Lanes to merge
  logic [LANES-1:0]       lane_lvl_valid;
  logic [LANES-1:0]       lane_lvl_ready;
  logic [LANES-1:0]       lane_lvl_first;
  logic [LANES-1:0]       lane_lvl_last;
  logic [LANES-1:0][51:0] lane_lvl_data;
  logic [LANES-1:0][1:0]  lane_lvl_tu_size;
  logic [LANES-1:0][9:0]  lane_lvl_last_pos;
  logic [LANES-1:0]       lane_cost_valid;
  logic [LANES-1:0]       lane_cost_ready;
  logic [LANES-1:0][31:0] lane_cost_data;

  // Synchronize the reset pin
  rst_sync u_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst_sync_out)
  );

  // Register one reset per unit
  always_ff @(posedge clk) begin
    rst_ingress_q <= rst_sync_out;
    rst_cfg_q     <= rst_sync_out;
    rst_dist_q    <= rst_sync_out;
    rst_merge_q   <= rst_sync_out;
    rst_lane_q    <= {LANES{rst_sync_out}};
  end

  coef_ingress u_coef_ingress (
    .clk               (clk),
    .rst               (rst_ingress_q),
    .coef_valid        (coef_valid),
    .coef_ready        (coef_ready),
    .coef_data         (coef_data),
    .coef_first        (coef_first),
    .coef_last         (coef_last),
    .coef_cfg          (coef_cfg),
    .coef_tu_size      (coef_tu_size),
    .coef_qp           (coef_qp),
    .coef_lambda_idx   (coef_lambda_idx),
    .out_valid         (tu_valid),
    .out_ready         (tu_ready),
    .out_first         (tu_first),
    .out_last          (tu_last),
    .out_data          (tu_data),
    .out_tu_size       (tu_size),
    .out_scale         (tu_scale),
    .out_lambda        (tu_lambda),
    .drain_idle        (dist_idle),
    .wr_valid          (cfg_wr_valid),
    .wr_cmd            (cfg_wr_cmd),
    .wr_beat           (cfg_wr_beat),
    .wr_data           (cfg_wr_data),
    .write_pending     (cfg_write_pending),
    .lookup_lambda_idx (lookup_lambda_idx),
    .lookup_qp         (lookup_qp),
    .lookup_lambda     (lookup_lambda),
    .lookup_scale      (lookup_scale),
    .tu_inc            (tu_inc),
    .malformed_inc     (malformed_inc),
    .status_push       (status_push),
    .status_full       (status_full)
  );

  cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst               (rst_cfg_q),
    .scan_en           (scan_en),
    .wr_valid          (cfg_wr_valid),
    .wr_cmd            (cfg_wr_cmd),
    .wr_beat           (cfg_wr_beat),
    .wr_data           (cfg_wr_data),
    .write_pending     (cfg_write_pending),
    .lookup_lambda_idx (lookup_lambda_idx),
    .lookup_qp         (lookup_qp),
    .lookup_lambda     (lookup_lambda),
    .lookup_scale      (lookup_scale),
    .tu_inc            (tu_inc),
    .malformed_inc     (malformed_inc),
    .status_word       (status_word),
    .cfg_rate_we       (cfg_rate_we),
    .cfg_rate_addr     (cfg_rate_addr),
    .cfg_rate_data     (cfg_rate_data),
    .cfg_last_we       (cfg_last_we),
    .cfg_last_beat     (cfg_last_beat),
    .cfg_last_data     (cfg_last_data)
  );

  tu_distributor #(
    .LANES (LANES)
  ) u_tu_distributor (
    .clk          (clk),
    .rst          (rst_dist_q),
    .tu_valid     (tu_valid),
    .tu_ready     (tu_ready),
    .tu_first     (tu_first),
    .tu_last      (tu_last),
    .tu_data      (tu_data),
    .tu_size      (tu_size),
    .tu_scale     (tu_scale),
    .tu_lambda    (tu_lambda),
    .idle         (dist_idle),
    .lane_free    (lane_in_free),
    .lane_busy    (lane_busy),
    .lane_valid   (lane_in_valid),
    .lane_ready   (lane_in_ready),
    .lane_first   (lane_in_first),
    .lane_last    (lane_in_last),
    .lane_data    (lane_in_data),
    .lane_tu_size (lane_in_tu_size),
    .lane_scale   (lane_in_scale),
    .lane_lambda  (lane_in_lambda)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    lane u_lane (
      .clk           (clk),
      .rst           (rst_lane_q[i]),
      .scan_en       (scan_en),
      .in_free       (lane_in_free[i]),
      .in_valid      (lane_in_valid[i]),
      .in_ready      (lane_in_ready[i]),
      .in_first      (lane_in_first),
      .in_last       (lane_in_last),
      .in_data       (lane_in_data),
      .in_tu_size    (lane_in_tu_size),
      .in_scale      (lane_in_scale),
      .in_lambda     (lane_in_lambda),
      .cfg_rate_we   (cfg_rate_we),
      .cfg_rate_addr (cfg_rate_addr),
      .cfg_rate_data (cfg_rate_data),
      .cfg_last_we   (cfg_last_we),
      .cfg_last_beat (cfg_last_beat),
      .cfg_last_data (cfg_last_data),
      .busy          (lane_busy[i]),
      .lvl_valid     (lane_lvl_valid[i]),
      .lvl_ready     (lane_lvl_ready[i]),
      .lvl_first     (lane_lvl_first[i]),
      .lvl_last      (lane_lvl_last[i]),
      .lvl_data      (lane_lvl_data[i]),
      .lvl_tu_size   (lane_lvl_tu_size[i]),
      .lvl_last_pos  (lane_lvl_last_pos[i]),
      .cost_valid    (lane_cost_valid[i]),
      .cost_ready    (lane_cost_ready[i]),
      .cost_data     (lane_cost_data[i])
    );
  end

  level_merge #(
    .LANES (LANES)
  ) u_level_merge (
    .clk               (clk),
    .rst               (rst_merge_q),
    .rst_early         (rst_sync_out),
    .lvl_valid         (lvl_valid),
    .lvl_ready         (lvl_ready),
    .lvl_data          (lvl_data),
    .lvl_first         (lvl_first),
    .lvl_last          (lvl_last),
    .lvl_tu_size       (lvl_tu_size),
    .lvl_last_pos      (lvl_last_pos),
    .cost_valid        (cost_valid),
    .cost_ready        (cost_ready),
    .cost_data         (cost_data),
    .cost_status       (cost_status),
    .status_push       (status_push),
    .status_word       (status_word),
    .status_full       (status_full),
    .lane_lvl_valid    (lane_lvl_valid),
    .lane_lvl_ready    (lane_lvl_ready),
    .lane_lvl_first    (lane_lvl_first),
    .lane_lvl_last     (lane_lvl_last),
    .lane_lvl_data     (lane_lvl_data),
    .lane_lvl_tu_size  (lane_lvl_tu_size),
    .lane_lvl_last_pos (lane_lvl_last_pos),
    .lane_cost_valid   (lane_cost_valid),
    .lane_cost_ready   (lane_cost_ready),
    .lane_cost_data    (lane_cost_data)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
