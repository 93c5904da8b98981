// Configuration registers

module cfg_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        wr_valid,
  input  logic [2:0]  wr_cmd,
  input  logic [5:0]  wr_beat,
  input  logic [63:0] wr_data,
  output logic        write_pending,

  input  logic [3:0]  lookup_lambda_idx,
  input  logic [5:0]  lookup_qp,
  output logic [15:0] lookup_lambda,
  output logic [15:0] lookup_scale,

  input  logic        tu_inc,
  input  logic        malformed_inc,
  output logic [31:0] status_word,

  output logic        cfg_rate_we,
  output logic [5:0]  cfg_rate_addr,
  output logic [63:0] cfg_rate_data,
  output logic        cfg_last_we,
  output logic [1:0]  cfg_last_beat,
  output logic [63:0] cfg_last_data
);

  localparam logic [2:0] CMD_LAMBDA = 3'd1;
  localparam logic [2:0] CMD_SCALE  = 3'd2;
  localparam logic [2:0] CMD_RATE   = 3'd3;
  localparam logic [2:0] CMD_LAST   = 3'd4;

  logic        wr_valid_q;
  logic [2:0]  wr_cmd_q;
  logic [5:0]  wr_beat_q;
  logic [63:0] wr_data_q;

  logic        lambda_we;
  logic        scale_we;
  logic        lambda_clk;
  logic        scale_clk;

  logic [15:0] lambda_q [16];
  logic [15:0] scale_q [64];

  logic [15:0] tu_count_q;
  logic [15:0] malformed_count_q;

  // Register the write request
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      wr_cmd_q  <= wr_cmd;
      wr_beat_q <= wr_beat;
      wr_data_q <= wr_data;
    end
  end

  // A TU header must not read the tables in the cycle of a table write
  assign write_pending = wr_valid_q;

  assign lambda_we = wr_valid_q && wr_cmd_q == CMD_LAMBDA;
  assign scale_we  = wr_valid_q && wr_cmd_q == CMD_SCALE;

  // Gate the table clocks, kept open during reset so the tables clear
  clk_gate u_lambda_gate (
    .clk     (clk),
    .en      (lambda_we | rst),
    .test_en (scan_en),
    .gclk    (lambda_clk)
  );

  clk_gate u_scale_gate (
    .clk     (clk),
    .en      (scale_we | rst),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  // Write four lambda entries a beat
  always_ff @(posedge lambda_clk) begin
    for (int e = 0; e < 16; e++) begin
      if (rst) begin
        lambda_q[e] <= '0;
      end else if (lambda_we && wr_beat_q[1:0] == 2'(e / 4)) begin
        lambda_q[e] <= wr_data_q[16 * (e % 4) +: 16];
      end
    end
  end

  // Write four scales a beat
  always_ff @(posedge scale_clk) begin
    for (int e = 0; e < 64; e++) begin
      if (rst) begin
        scale_q[e] <= '0;
      end else if (scale_we && wr_beat_q[3:0] == 4'(e / 4)) begin
        scale_q[e] <= wr_data_q[16 * (e % 4) +: 16];
      end
    end
  end

  // Look up the values of a starting TU
  assign lookup_lambda = lambda_q[lookup_lambda_idx];
  assign lookup_scale  = scale_q[lookup_qp];

  // Count TUs and malformed packets
  always_ff @(posedge clk) begin
    if (rst) begin
      tu_count_q        <= '0;
      malformed_count_q <= '0;
    end else begin
      if (tu_inc) begin
        tu_count_q <= tu_count_q + 16'd1;
      end
      if (malformed_inc && malformed_count_q != 16'hFFFF) begin
        malformed_count_q <= malformed_count_q + 16'd1;
      end
    end
  end

  assign status_word = {tu_count_q, malformed_count_q};

  // Broadcast rate and last-position writes to the lanes
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rate_we <= 1'b0;
      cfg_last_we <= 1'b0;
    end else begin
      cfg_rate_we <= wr_valid_q && wr_cmd_q == CMD_RATE;
      cfg_last_we <= wr_valid_q && wr_cmd_q == CMD_LAST;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid_q) begin
      cfg_rate_addr <= wr_beat_q;
      cfg_rate_data <= wr_data_q;
      cfg_last_beat <= wr_beat_q[1:0];
      cfg_last_data <= wr_data_q;
    end
  end

endmodule
