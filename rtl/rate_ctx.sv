// Rate context read

module rate_ctx (
  input  logic         clk,
  input  logic         rst,

  input  logic         qz_next_valid,
  input  logic [3:0]   qz_next_k,
  input  logic         qz_valid,
  input  logic [3:0]   qz_k,
  input  logic         qz_sign,
  input  logic         qz_nz,
  input  logic [11:0]  qz_level,
  input  logic [1:0]   qz_class,
  input  logic [15:0]  qz_dist_zero,
  input  logic [15:0]  qz_dist_level,
  input  logic [20:0]  qz_lambda_escape,
  input  logic [15:0]  qz_lambda,
  input  logic [5:0]   qz_index,
  input  logic         qz_half,
  input  logic         qz_last,

  input  logic         cfg_rate_we,
  input  logic [5:0]   cfg_rate_addr,
  input  logic [63:0]  cfg_rate_data,

  output logic         rc_valid,
  output logic [3:0]   rc_k,
  output logic         rc_sign,
  output logic         rc_nz,
  output logic [11:0]  rc_level,
  output logic [15:0]  rc_dist_zero,
  output logic [15:0]  rc_dist_level,
  output logic [20:0]  rc_lambda_escape,
  output logic [63:0]  rc_rates,
  output logic [15:0]  rc_lambda,
  output logic [5:0]   rc_index,
  output logic         rc_half,
  output logic         rc_last,

  output logic         busy
);

  // Macro input registers
  // The address of coefficient k is formed while k is in the last quantizer
  // stage, from the class of k - 1 that leaves that stage in the same cycle.
  logic        read_en;
  logic [5:0]  read_addr;
  logic        write_en;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= 1'b0;
      write_en <= 1'b0;
    end else begin
      read_en <= qz_next_valid;
      write_en <= cfg_rate_we;
    end
  end

  always_ff @(posedge clk) begin
    if (qz_next_valid) begin
      read_addr <= {qz_next_k, (qz_next_k == 4'd0) ? 2'd0 : qz_class};
    end
    if (cfg_rate_we) begin
      write_addr <= cfg_rate_addr;
      write_data <= cfg_rate_data;
    end
  end

  sram_rate_table u_rate_table (
    .clk     (clk),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data),
    .wr_en   (write_en),
    .wr_addr (write_addr),
    .wr_data (write_data)
  );

  // R1: coefficient waits for the macro
  logic        r1_valid;
  logic [3:0]  r1_k;
  logic        r1_sign;
  logic        r1_nz;
  logic [11:0] r1_level;
  logic [15:0] r1_dist_zero;
  logic [15:0] r1_dist_level;
  logic [20:0] r1_lambda_escape;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= qz_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (qz_valid) begin
      r1_k <= qz_k;
      r1_sign <= qz_sign;
      r1_nz <= qz_nz;
      r1_level <= qz_level;
      r1_dist_zero <= qz_dist_zero;
      r1_dist_level <= qz_dist_level;
      r1_lambda_escape <= qz_lambda_escape;
    end
  end

  // R2: rate word registered beside its coefficient
  always_ff @(posedge clk) begin
    if (rst) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      rc_k <= r1_k;
      rc_sign <= r1_sign;
      rc_nz <= r1_nz;
      rc_level <= r1_level;
      rc_dist_zero <= r1_dist_zero;
      rc_dist_level <= r1_dist_level;
      rc_lambda_escape <= r1_lambda_escape;
      rc_rates <= read_data;
    end
    if (r1_valid && r1_k == 4'd0) begin
      rc_lambda <= qz_lambda;
      rc_index <= qz_index;
      rc_half <= qz_half;
      rc_last <= qz_last;
    end
  end

  assign busy = read_en | r1_valid | rc_valid;

  // Check the read schedule
  a_no_write_during_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_en && write_en));
  a_previous_class: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(qz_next_valid && qz_next_k != 4'd0) || (qz_valid && qz_k == qz_next_k - 4'd1));
  a_read_pairs_coefficient: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    read_en == qz_valid);

endmodule
