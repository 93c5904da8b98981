// Control outputs after reset, four-state

`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD = 1.111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        coef_valid = 1'b0;
  logic [63:0] coef_data = '0;
  logic        coef_first = 1'b0;
  logic        coef_last = 1'b0;
  logic        coef_cfg = 1'b0;
  logic [1:0]  coef_tu_size = '0;
  logic [6:0]  coef_qp = '0;
  logic [3:0]  coef_lambda_idx = '0;
  logic        lvl_ready = 1'b1;
  logic        cost_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  wire         coef_ready;
  wire         lvl_valid;
  wire  [51:0] lvl_data;
  wire         lvl_first;
  wire         lvl_last;
  wire  [1:0]  lvl_tu_size;
  wire  [9:0]  lvl_last_pos;
  wire         cost_valid;
  wire  [31:0] cost_data;
  wire         cost_status;
  wire  [15:0] scan_out;

  brocket_rdoq dut (
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_first      (coef_first),
    .coef_last       (coef_last),
    .coef_cfg        (coef_cfg),
    .coef_tu_size    (coef_tu_size),
    .coef_qp         (coef_qp),
    .coef_lambda_idx (coef_lambda_idx),
    .lvl_valid       (lvl_valid),
    .lvl_ready       (lvl_ready),
    .lvl_data        (lvl_data),
    .lvl_first       (lvl_first),
    .lvl_last        (lvl_last),
    .lvl_tu_size     (lvl_tu_size),
    .lvl_last_pos    (lvl_last_pos),
    .cost_valid      (cost_valid),
    .cost_ready      (cost_ready),
    .cost_data       (cost_data),
    .cost_status     (cost_status),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  int edges = 0;
  int x_errors = 0;
  int levels_seen = 0;
  int costs_seen = 0;
  bit checking = 1'b0;

  // count rising edges
  always @(posedge clk) edges <= edges + 1;

  // watch the control outputs between edges
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({coef_ready, lvl_valid, cost_valid})) begin
        x_errors <= x_errors + 1;
        $display("XPROP: handshake output unknown at edge %0d: coef_ready=%b lvl_valid=%b cost_valid=%b",
                 edges, coef_ready, lvl_valid, cost_valid);
      end
      if ($isunknown({lvl_first, lvl_last, cost_status})) begin
        x_errors <= x_errors + 1;
        $display("XPROP: flag output unknown at edge %0d: lvl_first=%b lvl_last=%b cost_status=%b",
                 edges, lvl_first, lvl_last, cost_status);
      end
      if (lvl_valid === 1'b1 && $isunknown({lvl_tu_size, lvl_last_pos})) begin
        x_errors <= x_errors + 1;
        $display("XPROP: level sideband unknown at edge %0d", edges);
      end
    end
  end

  // count transfers
  always @(posedge clk) begin
    if (lvl_valid === 1'b1 && lvl_ready === 1'b1) levels_seen <= levels_seen + 1;
    if (cost_valid === 1'b1 && cost_ready === 1'b1) costs_seen <= costs_seen + 1;
  end

  // offer one beat and wait for it to be taken
  task automatic send(input logic [63:0] data, input logic first, input logic last,
                      input logic cfg, input logic [1:0] size);
    coef_valid <= 1'b1;
    coef_data <= data;
    coef_first <= first;
    coef_last <= last;
    coef_cfg <= cfg;
    coef_tu_size <= size;
    coef_qp <= 7'd30;
    coef_lambda_idx <= 4'd1;
    @(posedge clk);
    while (coef_ready !== 1'b1) @(posedge clk);
    coef_valid <= 1'b0;
    coef_first <= 1'b0;
    coef_last <= 1'b0;
    coef_cfg <= 1'b0;
  endtask

  // load one configuration table with a fixed fill pattern
  task automatic load(input logic [7:0] command, input int beats, input logic [63:0] fill);
    send({56'd0, command}, 1'b1, beats == 0, 1'b1, 2'd0);
    for (int b = 0; b < beats; b++) send(fill ^ 64'(b), 1'b0, b == beats - 1, 1'b0, 2'd0);
  endtask

  // send one TU with a simple ramp
  task automatic tu(input logic [1:0] size);
    int beats;
    beats = 4 << (2 * size);
    for (int b = 0; b < beats; b++)
      send({16'(b * 3), 16'(-b), 16'(b + 7), 16'(40 - b)}, b == 0, b == beats - 1, 1'b0, size);
  endtask

  initial begin
    // check from the edge after the reset registers are set
    repeat (3) @(posedge clk);
    checking = 1'b1;

    // release after the minimum length
    @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;

    load(8'h01, 4, 64'h0040_0030_0020_0010);
    load(8'h02, 16, 64'h4000_3800_3000_2800);
    load(8'h03, 64, 64'h2018_1008_1810_0820);
    load(8'h04, 3, 64'h0403_0201_0807_0605);
    for (int size = 0; size < 4; size++) tu(2'(size));
    load(8'h05, 0, 64'h0);

    repeat (3000) @(posedge clk);
    $display("XPROP: %0d level beats and %0d cost words seen, %0d unknown control outputs",
             levels_seen, costs_seen, x_errors);
    if (x_errors == 0 && levels_seen == 340 && costs_seen == 5)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL");
    $finish;
  end

endmodule
