// Clock gate testbench

`timescale 1ns/1ps

// Lane count of the RTL under test, which must match its LANES default
`ifndef BENCH_LANES
`define BENCH_LANES 3
`endif

package gate_probe_pkg;
  int gates = 0;
  int window = 0;
  bit watching = 1'b0;
  int opened = 0;
endpackage

// Count each clock gate once per window in which its enable is seen high
module gate_probe (
  input logic clk,
  input logic ena
);
  int counted_window = -1;

  initial gate_probe_pkg::gates++;

  always @(posedge clk) begin
    if (gate_probe_pkg::watching && counted_window != gate_probe_pkg::window && ena !== 1'b0) begin
      counted_window = gate_probe_pkg::window;
      gate_probe_pkg::opened++;
    end
  end
endmodule

// The probe sits on the kit cell, which the RTL and every netlist instantiate by this name
bind ICGx1_ASAP7_75t_R gate_probe u_gate_probe (.clk(CLK), .ena(ENA));

module lane_clock_gate_tb;

  localparam int LANES = `BENCH_LANES;

  real         period_ns = 1.111;
  int          errors = 0;
  int          cycle = 0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        coef_valid = 1'b0;
  logic [63:0] coef_data = '0;
  logic        coef_first = 1'b0;
  logic        coef_last = 1'b0;
  wire         coef_ready;
  wire  [15:0] scan_out;

  brocket_rdoq dut (
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .coef_first      (coef_first),
    .coef_last       (coef_last),
    .coef_cfg        (1'b0),
    .coef_tu_size    (2'd1),
    .coef_qp         (7'd0),
    .coef_lambda_idx (4'd0),
    .lvl_valid       (),
    .lvl_ready       (1'b1),
    .lvl_data        (),
    .lvl_first       (),
    .lvl_last        (),
    .lvl_tu_size     (),
    .lvl_last_pos    (),
    .cost_valid      (),
    .cost_ready      (1'b1),
    .cost_data       (),
    .cost_status     (),
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (clk) cycle++;
    end
  end

  task automatic open_window();
    gate_probe_pkg::window++;
    gate_probe_pkg::opened = 0;
    gate_probe_pkg::watching = 1'b1;
  endtask

  // Every gate must stay closed while the block is idle
  task automatic check_idle(string when);
    open_window();
    repeat (32) @(posedge clk);
    gate_probe_pkg::watching = 1'b0;
    $display("[%0d] %s: %0d of %0d clock gates open while idle", cycle, when, gate_probe_pkg::opened,
             gate_probe_pkg::gates);
    if (gate_probe_pkg::opened != 0) errors++;
  endtask

  // Send one 8x8 TU to every lane, and wait until all have left
  task automatic send_tus();
    open_window();
    for (int t = 0; t < LANES; t++) begin
      for (int b = 0; b < 16; b++) begin
        coef_valid <= 1'b1;
        coef_first <= (b == 0);
        coef_last <= (b == 15);
        coef_data <= {4{16'(100 * b + t)}};
        @(posedge clk);
        while (coef_ready !== 1'b1) @(posedge clk);
      end
      coef_valid <= 1'b0;
    end
    repeat (600) @(posedge clk);
    gate_probe_pkg::watching = 1'b0;
    $display("[%0d] %0d TUs: %0d of %0d clock gates opened", cycle, LANES, gate_probe_pkg::opened,
             gate_probe_pkg::gates);
    if (gate_probe_pkg::opened < LANES) errors++;
  endtask

  initial begin : watchdog
    wait (cycle >= 20000);
    $display("[%0d] watchdog: the run did not finish", cycle);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    repeat (6) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (gate_probe_pkg::gates < LANES) begin
      $display("[%0d] only %0d clock gates found", cycle, gate_probe_pkg::gates);
      errors++;
    end
    check_idle("after reset");
    for (int round = 0; round < 2; round++) begin
      send_tus();
      check_idle("after the TUs");
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
