// Brocket-RDOQ throughput and configuration drain

`timescale 1ns/1ps

module throughput_tb;

  import rdoq_stimulus_pkg::*;

  // Run options
  int          size = -1;
  int          lanes = 0;
  int          tus = 0;
  int          seed = 1;
  bit          drain = 1'b0;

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

  rdoq_stimulus stimulus;
  source_beat_t source [$];

  // Bench state
  int          cycle = 0;
  int          beats_taken = 0;
  int          level_tus = 0;
  int          cost_words = 0;
  int          first_level_cycle [int];
  int          last_level_cycle [int];
  int          cost_cycle [int];
  int          errors = 0;

  // Window in which the longest coef_ready low run is taken, as beat indices
  int          watch_from = -1;
  int          watch_to = -1;
  bit          watching = 1'b0;
  int          low_run = 0;
  int          longest_low = 0;
  int          done_cycle [$];

  function automatic void fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  // Clock
  initial begin
    forever begin
      #0.5555;
      cycle++;
      clk = 1'b1;
      #0.5555;
      clk = 1'b0;
    end
  end

  // Offer the queued beats back to back
  always @(posedge clk) begin
    if (coef_valid && coef_ready) begin
      if (beats_taken == watch_from) watching = 1'b1;
      if (beats_taken == watch_to) watching = 1'b0;
      beats_taken++;
    end
    if (watching) begin
      low_run = coef_ready ? 0 : low_run + 1;
      if (low_run > longest_low) longest_low = low_run;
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

  // Count TUs on both output buses
  always @(posedge clk) begin
    if (lvl_valid && lvl_ready) begin
      if (lvl_first) first_level_cycle[level_tus] = cycle;
      if (lvl_last) begin
        last_level_cycle[level_tus] = cycle;
        level_tus++;
      end
    end
    if (cost_valid && cost_ready && !cost_status) begin
      cost_cycle[cost_words] = cycle;
      cost_words++;
    end
  end

  // Run the workload and measure it
  task automatic run_workload();
    int qp;
    int coefficients;
    int window_start;
    int window_end;
    int limit;
    real throughput;

    // Read the run options
    void'($value$plusargs("size=%d", size));
    void'($value$plusargs("lanes=%d", lanes));
    void'($value$plusargs("seed=%d", seed));
    if (size < 0 || size > 3) begin
      fail($sformatf("+size=%0d is not a TU size (0 to 3)", size));
      return;
    end
    if (lanes < 1) begin
      fail("+lanes must give the lane count of the RTL under test");
      return;
    end
    tus = 64 << (3 - size);
    void'($value$plusargs("tus=%d", tus));
    coefficients = 16 << (2 * size);
    $display("[0] throughput: %0d TUs of %0dx%0d at %0d lanes, seed %0d", tus, 4 << size, 4 << size, lanes, seed);

    // Queue the tables and the TUs
    stimulus = new(seed);
    stimulus.realistic_tables();
    stimulus.load_tables();
    for (int t = 0; t < tus; t++) begin
      qp = 20 + stimulus.below(STIMULUS, 24);
      stimulus.make_coefficients(size, STYLE_REAL, qp);
      stimulus.tu(size, qp, 4 + stimulus.below(STIMULUS, 8));
    end

    // Reset for eight cycles
    source = stimulus.queue;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    $display("[%0d] reset released, %0d beats queued", cycle, stimulus.queue.size());

    // Wait for every level beat and cost
    limit = cycle + 200 * tus * coefficients / lanes + 20000;
    while ((level_tus < tus || cost_words < tus) && cycle < limit) @(posedge clk);
    if (level_tus < tus || cost_words < tus) begin
      fail($sformatf("%0d of %0d TUs left on the level bus and %0d costs by cycle %0d", level_tus, tus,
                     cost_words, limit));
      return;
    end
    $display("[%0d] all %0d TUs left, %0d beats taken", cycle, tus, beats_taken);

    // Measure the steady state over the middle three quarters of the run
    window_start = tus / 8;
    window_end = tus - tus / 8;
    if (window_end - window_start < 16) begin
      fail($sformatf("%0d TUs leave no steady-state window", tus));
      return;
    end
    throughput = real'((window_end - window_start) * coefficients)
               / real'(first_level_cycle[window_end] - first_level_cycle[window_start]) / real'(lanes);
    $display("[%0d] TUs %0d to %0d took %0d cycles", cycle, window_start, window_end,
             first_level_cycle[window_end] - first_level_cycle[window_start]);

    // Check the figure against one coefficient a cycle per lane
    // A higher figure means that +lanes is below the lane count of the RTL.
    if (throughput > 1.005) begin
      fail($sformatf("%0.3f coefficients per cycle per lane is above one", throughput));
      return;
    end
    $display("FIGURE lane_throughput %0.3f", throughput);
  endtask

  // Run one stream from a reset and keep the cycle, counted from the
  // release, at which each TU had left both buses
  task automatic run_stream(source_beat_t beats [$], int from_beat, int to_beat, int stream_tus, int limit);
    int release_cycle;

    // Reset the block and the counters
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    source = beats;
    beats_taken = 0;
    level_tus = 0;
    cost_words = 0;
    first_level_cycle.delete();
    last_level_cycle.delete();
    cost_cycle.delete();
    watch_from = from_beat;
    watch_to = to_beat;
    watching = 1'b0;
    low_run = 0;
    longest_low = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    // Wait for every TU on both buses
    while ((level_tus < stream_tus || cost_words < stream_tus) && cycle < release_cycle + limit) @(posedge clk);
    done_cycle.delete();
    if (level_tus < stream_tus || cost_words < stream_tus) begin
      fail($sformatf("%0d of %0d TUs left on the level bus and %0d costs within %0d cycles", level_tus,
                     stream_tus, cost_words, limit));
      return;
    end
    for (int t = 0; t < stream_tus; t++)
      done_cycle.push_back(((last_level_cycle[t] > cost_cycle[t]) ? last_level_cycle[t] : cost_cycle[t])
                           - release_cycle);
  endtask

  // Measure one configuration packet behind a TU against the same stream without it
  task automatic run_drain();
    string        names [6] = '{"lambda", "scale", "rate", "last", "status", "unknown"};
    bit [7:0]     commands [6] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h3C};
    int           payloads [6] = '{4, 16, 64, 3, 0, 0};
    rdoq_stimulus packets;
    source_beat_t stream [$];
    int           tu_end [$];
    int           baseline [$];
    int           settle;
    int           first_placement;
    int           last_placement;
    int           limit;
    int           qp;
    int           delay;
    int           tail_delay;
    int           kind_delay;
    int           kind_low;
    int           worst_delay;
    int           worst_low;
    int           steady_low;

    // Read the run options
    lanes = $bits(dut.lane_busy);
    void'($value$plusargs("seed=%d", seed));
    first_placement = 2 * lanes;
    last_placement = 5 * lanes - 1;
    settle = 2 * lanes + 2;
    void'($value$plusargs("settle=%d", settle));
    tus = last_placement + 1 + settle;
    limit = 200 * tus * 1024 / lanes + 20000;
    void'($value$plusargs("limit=%d", limit));
    $display("[%0d] drain: %0d TUs of 32x32 at %0d lanes, packets behind TUs %0d to %0d, seed %0d", cycle, tus, lanes,
             first_placement, last_placement, seed);

    // Queue the tables and the TUs
    stimulus = new(seed);
    stimulus.realistic_tables();
    stimulus.load_tables();
    for (int t = 0; t < tus; t++) begin
      qp = 20 + stimulus.below(STIMULUS, 24);
      stimulus.make_coefficients(3, STYLE_REAL, qp);
      stimulus.tu(3, qp, 4 + stimulus.below(STIMULUS, 8));
      tu_end.push_back(stimulus.queue.size());
    end

    // Run the stream without a packet
    run_stream(stimulus.queue, tu_end[first_placement - 1], stimulus.queue.size() - 1, tus, limit);
    if (errors > 0) return;
    baseline = done_cycle;
    steady_low = longest_low;
    $display("[%0d] without a packet: last TU out at %0d, coef_ready low for at most %0d cycles", cycle,
             baseline[tus - 1], steady_low);

    // Place each kind of packet behind each TU in turn
    worst_delay = 0;
    worst_low = 0;
    foreach (commands[kind]) begin
      kind_delay = 0;
      kind_low = 0;
      for (int k = first_placement; k <= last_placement; k++) begin
        packets = new(seed);
        packets.realistic_tables();
        packets.config_packet(commands[kind], payloads[kind]);
        stream.delete();
        for (int b = 0; b < tu_end[k]; b++) stream.push_back(stimulus.queue[b]);
        foreach (packets.queue[b]) stream.push_back(packets.queue[b]);
        for (int b = tu_end[k]; b < stimulus.queue.size(); b++) stream.push_back(stimulus.queue[b]);
        run_stream(stream, tu_end[k], tu_end[k + 1] + packets.queue.size() - 1, tus, limit);
        if (errors > 0) return;

        // Take the largest delay of a TU behind the packet
        // The delays repeat with the lane order once the lanes have refilled, so
        // the largest one must come before the last LANES TUs of the stream.
        delay = -1;
        tail_delay = -1;
        for (int t = k + 1; t < tus; t++) begin
          if (t < tus - lanes && done_cycle[t] - baseline[t] > delay) delay = done_cycle[t] - baseline[t];
          if (t >= tus - lanes && done_cycle[t] - baseline[t] > tail_delay) tail_delay = done_cycle[t] - baseline[t];
        end
        if (tail_delay > delay) begin
          fail($sformatf("%s behind TU %0d: the delay still grows in the last %0d TUs, so +settle=%0d is too short",
                         names[kind], k, lanes, settle));
          return;
        end
        $display("[%0d] %s behind TU %0d: TUs behind it delayed by up to %0d cycles, coef_ready low for %0d", cycle,
                 names[kind], k, delay, longest_low);
        if (delay > kind_delay) kind_delay = delay;
        if (longest_low > kind_low) kind_low = longest_low;
      end
      $display("[%0d] %s packet: delay up to %0d cycles, coef_ready low for up to %0d", cycle, names[kind],
               kind_delay, kind_low);
      if (kind_delay > worst_delay) worst_delay = kind_delay;
      if (kind_low > worst_low) worst_low = kind_low;
    end

    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE drain_delay %0d", worst_delay);
    $display("FIGURE drain_ready_low %0d", worst_low);
    $display("FIGURE steady_ready_low %0d", steady_low);
  endtask

  // Main
  initial begin
    string mode;
    drain = $test$plusargs("drain");
    mode = drain ? "DRAIN" : "THROUGHPUT";
    if (drain) run_drain();
    else run_workload();
    if (errors == 0) $display("%s PASS", mode);
    else $display("%s FAIL", mode);
    $finish;
  end

endmodule
