// Brocket-RDOQ lambda table after reset
//
// The specification and the interface document state that a reset leaves
// the lambda table at zero. The bench runs one set of TUs three times and
// checks every level beat and TU cost against the reference model:
//   1. after the first reset, with the scales, the rates and the
//      last-position and flag rates loaded but the lambda table not;
//   2. after a lambda packet, with lambdas of the realistic set;
//   3. after a second reset, with the scales and the last-position and flag
//      rates loaded again but neither the lambda table nor the rate table.
// Run 3 therefore expects lambda zero, where a table that kept its entries
// through the reset gives run 2's lambdas. The bench fails unless the model
// gives run 2 and run 3 different costs and different levels, so that the
// run can tell the two apart; +lambda_zero loads zeros in run 2 to see that
// check fail.

`timescale 1ns/1ps

module reset_tables_tb;

  import rdoq_model_pkg::*;
  import rdoq_stimulus_pkg::*;

  localparam int RUNS = 3;

  // Run options
  int          seed = 1;
  int          tus = 24;
  // Load zeros in run 2, so that the run cannot show a kept table
  bit          lambda_zero = 1'b0;

  // Ports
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

  rdoq_model    model;
  rdoq_stimulus tables;
  source_beat_t source [$];

  // Bench state
  int          cycle = 0;
  int          beats_taken = 0;
  int          level_beats = 0;
  int          cost_words = 0;
  int          errors = 0;
  int          level_errors = 0;
  int          cost_errors = 0;
  bit          checking = 1'b0;

  // Expected outputs of each TU as the model gave them, by TU serial
  longint unsigned level_hash [int];
  bit [31:0]       tu_cost [int];
  bit [15:0]       tu_lambda [int];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // Clock at 900 MHz
  initial begin
    forever begin
      #0.5555;
      cycle++;
      clk = 1'b1;
      #0.5555;
      clk = 1'b0;
    end
  end

  // Offer the queued beats back to back and give each taken beat to the model
  always @(posedge clk) begin
    if (rst_n && coef_valid && coef_ready === 1'b1) begin
      model.take_beat(coef_data, coef_first, coef_last, coef_cfg, coef_tu_size, coef_qp, coef_lambda_idx);
      beats_taken++;
    end
    if (rst_n && beats_taken < source.size()) begin
      coef_valid <= 1'b1;
      coef_data <= source[beats_taken].data;
      coef_first <= source[beats_taken].first;
      coef_last <= source[beats_taken].last;
      coef_cfg <= source[beats_taken].cfg;
      coef_tu_size <= source[beats_taken].tu_size;
      coef_qp <= source[beats_taken].qp;
      coef_lambda_idx <= source[beats_taken].lambda_idx;
    end else begin
      coef_valid <= 1'b0;
    end
  end

  // Check every level beat and cost word against the model, in order
  always @(posedge clk) begin
    level_beat_t expected_beat;
    cost_word_t  expected_cost;

    if (checking && lvl_valid === 1'b1 && lvl_ready) begin
      level_beats++;
      if (model.level_queue.size() == 0) begin
        fail($sformatf("level beat with none expected: data %h", lvl_data));
      end else begin
        expected_beat = model.level_queue.pop_front();
        level_hash[expected_beat.tu_serial] = (level_hash[expected_beat.tu_serial] ^ 64'(expected_beat.data))
                                              * 64'h0000_0100_0000_01B3;
        if (lvl_data !== expected_beat.data || lvl_first !== expected_beat.first
            || lvl_last !== expected_beat.last || lvl_tu_size !== expected_beat.tu_size
            || lvl_last_pos !== expected_beat.last_pos) begin
          level_errors++;
          fail($sformatf("TU %0d (lambda %0d) beat %0d: data %h first %b last %b size %0d last_pos %0d, expected data %h first %b last %b size %0d last_pos %0d",
                         expected_beat.tu_serial, tu_lambda[expected_beat.tu_serial], expected_beat.beat, lvl_data,
                         lvl_first, lvl_last, lvl_tu_size, lvl_last_pos, expected_beat.data, expected_beat.first,
                         expected_beat.last, expected_beat.tu_size, expected_beat.last_pos));
        end
      end
    end

    if (checking && cost_valid === 1'b1 && cost_ready) begin
      cost_words++;
      if (model.cost_queue.size() == 0) begin
        fail($sformatf("cost word with none expected: data %h status %b", cost_data, cost_status));
      end else begin
        expected_cost = model.cost_queue.pop_front();
        if (!expected_cost.status) tu_cost[expected_cost.tu_serial] = expected_cost.data;
        if (cost_status !== expected_cost.status || cost_data !== expected_cost.data) begin
          cost_errors++;
          fail($sformatf("TU %0d (lambda %0d): cost_status %b cost %0d, expected status %b cost %0d",
                         expected_cost.tu_serial, tu_lambda[expected_cost.tu_serial], cost_status, cost_data,
                         expected_cost.status, expected_cost.data));
        end
      end
    end
  end

  // Keep the lambda of each TU as the model used it
  always @(posedge clk) begin
    while (model.summaries.size() > 0) begin
      tu_lambda[model.summaries[0].serial] = model.summaries[0].lambda;
      void'(model.summaries.pop_front());
    end
  end

  // Reset the block for a number of edges and let the model follow
  task automatic reset_block(int edges);
    rst_n = 1'b0;
    coef_valid = 1'b0;
    checking = 1'b0;
    repeat (edges) @(posedge clk);
    model.reset_state();
    source.delete();
    beats_taken = 0;
    #0.25;
    rst_n = 1'b1;
    checking = 1'b1;
  endtask

  // Queue beats behind those already sent and wait until every expected output has left
  task automatic send(source_beat_t beats [$], string name);
    int limit;
    foreach (beats[b]) source.push_back(beats[b]);
    limit = cycle + 400 * beats.size() + 5000;
    while ((beats_taken < source.size() || model.level_queue.size() > 0 || model.cost_queue.size() > 0)
           && cycle < limit) @(posedge clk);
    if (beats_taken < source.size() || model.level_queue.size() > 0 || model.cost_queue.size() > 0)
      fail($sformatf("%s: %0d of %0d beats taken, %0d level beats and %0d costs still missing by cycle %0d", name,
                     beats_taken, source.size(), model.level_queue.size(), model.cost_queue.size(), limit));
    repeat (40) @(posedge clk);
  endtask

  // Main
  initial begin
    rdoq_stimulus workload;
    rdoq_stimulus packets;
    int           size;
    int           qp;
    int           cost_differ;
    int           level_differ;
    int           zero_lambda;
    longint       cost_sum [RUNS];

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("tus=%d", tus));
    lambda_zero = $test$plusargs("lambda_zero");
    model = new();
    $display("[0] reset_tables: %0d TUs of all sizes, three runs, seed %0d", tus, seed);

    // One set of TUs over every lambda entry
    tables = new(seed);
    tables.realistic_tables();
    workload = new(seed + 1000);
    workload.realistic_tables();
    for (int t = 0; t < tus; t++) begin
      size = t % 4;
      qp = 20 + workload.below(STIMULUS, 24);
      workload.make_coefficients(size, STYLE_REAL, qp);
      workload.tu(size, qp, t % 16);
    end

    // Run 1: the first reset, every table but lambda loaded
    reset_block(8);
    packets = new(seed);
    packets.realistic_tables();
    packets.config_packet(8'h02, 16);
    packets.config_packet(8'h03, 64);
    packets.config_packet(8'h04, 3);
    foreach (workload.queue[b]) packets.queue.push_back(workload.queue[b]);
    send(packets.queue, "run 1, after the first reset");

    // Run 2: the lambda table loaded
    packets = new(seed);
    packets.realistic_tables();
    if (lambda_zero) packets.flat_tables(16'd0, 16'd0, 8'd0);
    packets.config_packet(8'h01, 4);
    foreach (workload.queue[b]) packets.queue.push_back(workload.queue[b]);
    send(packets.queue, "run 2, lambda loaded");

    // Run 3: a reset of the minimum length, the scales and the
    // last-position and flag rates loaded again
    reset_block(4);
    packets = new(seed);
    packets.realistic_tables();
    packets.config_packet(8'h02, 16);
    packets.config_packet(8'h04, 3);
    foreach (workload.queue[b]) packets.queue.push_back(workload.queue[b]);
    send(packets.queue, "run 3, after a second reset");

    // The model must see the lambda of run 3 at zero and run 2's not
    cost_differ = 0;
    level_differ = 0;
    zero_lambda = 0;
    foreach (cost_sum[r]) cost_sum[r] = 0;
    for (int t = 0; t < tus; t++) begin
      if (!tu_cost.exists(t + tus) || !tu_cost.exists(t + 2 * tus) || !tu_lambda.exists(t + 2 * tus)) begin
        fail($sformatf("TU %0d of the set has no cost in run 2 or run 3", t));
        continue;
      end
      for (int r = 0; r < RUNS; r++) cost_sum[r] += longint'(tu_cost[t + r * tus]);
      if (tu_lambda[t] == 16'd0 && tu_lambda[t + 2 * tus] == 16'd0 && tu_lambda[t + tus] != 16'd0) zero_lambda++;
      if (tu_cost[t + tus] != tu_cost[t + 2 * tus]) cost_differ++;
      if (level_hash[t + tus] != level_hash[t + 2 * tus]) level_differ++;
    end
    $display("[%0d] runs 2 and 3: %0d of %0d TUs differ in cost, %0d in levels; lambda zero in runs 1 and 3 and not in run 2 on %0d",
             cycle, cost_differ, tus, level_differ, zero_lambda);
    $display("[%0d] sum of the TU costs: run 1 %0d, run 2 %0d, run 3 %0d", cycle, cost_sum[0], cost_sum[1],
             cost_sum[2]);
    if (zero_lambda != tus)
      fail($sformatf("the model used lambda zero in runs 1 and 3 and a loaded lambda in run 2 on %0d of %0d TUs",
                     zero_lambda, tus));
    if (cost_differ == 0 || level_differ == 0)
      fail("runs 2 and 3 expect the same costs or levels, so the run cannot show a lambda table kept through reset");
    $display("[%0d] reset_tables: %0d beats taken since the last reset, %0d level beats (%0d wrong), %0d cost words (%0d wrong), %0d errors",
             cycle, beats_taken, level_beats, level_errors, cost_words, cost_errors, errors);
    if (errors == 0) $display("RESET TABLES PASS");
    else $display("RESET TABLES FAIL");
    $finish;
  end

endmodule
