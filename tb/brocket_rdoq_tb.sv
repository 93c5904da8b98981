// Brocket-RDOQ top-level testbench

`timescale 1ns/1ps

// Lane count of the RTL under test
// The bench may not read the parameter inside dut, so BENCH_LANES must match
// the LANES default of the RTL copy that is built with it.
`ifndef BENCH_LANES
`define BENCH_LANES 3
`endif

module brocket_rdoq_tb;

  import rdoq_model_pkg::*;
  import rdoq_stimulus_pkg::*;

  localparam int LANES = `BENCH_LANES;

  // Levels sent where Lf - 1 wins, of each kind, that the third_candidate run needs
  localparam int THIRD_MIN_SENT = 128;

  // Cycles by which a TU's cost must lead the last level beat of the TU ahead for the two to meet.
  // A lane stages the first beat of a decided TU at most 16 cycles after its cost can first leave,
  // with the trellis of its other half on the buffer port, and the lead is twice that.
  localparam int HANDOVER_LEAD = 32;

  // Run options
  real         period_ns = 1.111;
  string       test_name = "sizes";
  int          seed = 1;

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
  logic        lvl_ready = 1'b0;
  logic        cost_ready = 1'b0;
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
  rdoq_stimulus stimulus;

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          gap_percent = 0;
  int          gap_max = 1;
  bit          flush_source = 1'b0;
  bit          stop_traffic = 1'b0;
  bit          traffic_done = 1'b1;
  int          lvl_ready_percent = 100;
  int          cost_ready_percent = 100;
  bit          lvl_stall = 1'b0;
  bit          cost_stall = 1'b0;

  // Source state
  source_beat_t source_beat = '0;
  bit          source_loaded = 1'b0;
  bit          source_offered = 1'b0;
  int          source_idle = 0;
  int          source_high_edges = 0;

  // Monitor state
  int          low_edges = 0;
  int          high_edges = 0;
  int          last_low_run = 0;
  bit          x_check_on = 1'b0;
  int          resets_seen = 0;
  int          beats_taken = 0;
  int          level_beats = 0;
  int          cost_words = 0;
  int          status_words = 0;
  int          tus_checked = 0;
  int          stream_beat = 0;
  bit          ready_unbroken = 1'b0;
  int          stream_serial = -1;
  int          stream_lane = 0;
  int          level_tus = 0;
  int          level_pauses [LANES] = '{default: 0};
  int          short_tus [LANES] = '{default: 0};
  bit          handover_due = 1'b0;
  int          handover_serial = -1;
  int          handover_lead = 0;
  int          handovers [LANES] = '{default: 0};
  logic [1:0]  stream_size = '0;
  logic [9:0]  stream_last_pos = '0;
  bit          lvl_held = 1'b0;
  logic [65:0] lvl_held_value = '0;
  bit          cost_held = 1'b0;
  logic [32:0] cost_held_value = '0;
  int          coef_ready_low_run = 0;
  int          first_level_cycle [int];
  int          first_level_lane [int];
  int          taken_cycle [$];
  int          tu_last_cycle [int];
  int          cost_cycle [int];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
    if (errors == 40) $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic string tu_text(int serial);
    tu_summary_t s;
    string note;
    if (serial < 0 || serial >= model.summaries.size()) return "status word";
    s = model.summaries[serial];
    note = "";
    if (s.malformed) note = ", malformed";
    return $sformatf("TU %0d (size %0d, qp %0d, lambda_idx %0d, lambda %0d, scale %0d%s, G %0d)",
                     serial, s.tu_size, s.qp, s.lambda_idx, s.lambda, s.scale, note, s.last_group);
  endfunction

  function automatic string lane_counts(int counts [LANES]);
    string text;
    text = $sformatf("lane 0 %0d", counts[0]);
    for (int lane = 1; lane < LANES; lane++) text = {text, $sformatf(", lane %0d %0d", lane, counts[lane])};
    return text;
  endfunction

  task automatic finish_run();
    $display("[%0d] %s: %0d beats taken, %0d level beats, %0d TU costs, %0d status words, %0d resets, %0d errors",
             cycle, test_name, beats_taken, level_beats, cost_words, status_words, resets_seen, errors);
    $display("[%0d] model: %s", cycle, model.case_counts());
    $display("[%0d] level bus: %0d idle cycles inside TUs with lvl_ready high (%s)", cycle, level_pauses.sum(),
             lane_counts(level_pauses));
    $display("[%0d] level bus: %0d TUs whose cost led by %0d cycles followed the TU ahead at once (%s)", cycle,
             handovers.sum(), HANDOVER_LEAD, lane_counts(handovers));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Clock
  task automatic run_clock();
    realtime high_time;
    realtime low_time;
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      cycle++;
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  endtask

  // Sinks
  always @(posedge clk) begin
    if (stimulus != null) begin
      lvl_ready <= !lvl_stall && stimulus.below(LEVEL_SINK, 100) < lvl_ready_percent;
      cost_ready <= !cost_stall && stimulus.below(COST_SINK, 100) < cost_ready_percent;
    end
  end

  // Offer queued beats one at a time, with random idle gaps
  always @(posedge clk) begin
    if (source_offered && coef_ready === 1'b1) source_offered = 1'b0;
    source_high_edges = (rst_n === 1'b1) ? source_high_edges + 1 : 0;

    // A beat that follows a reset is held back until the second edge with rst_n high
    if (source_offered && source_beat.after_reset && source_high_edges == 4)
      fail("first beat after reset not taken in the cycle after the reset registers clear");

    if (flush_source) begin
      stimulus.queue.delete();
      source_loaded = 1'b0;
      source_offered = 1'b0;
      source_idle = 0;
      flush_source = 1'b0;
    end

    if (!source_offered) begin
      if (!source_loaded && stimulus != null && stimulus.queue.size() > 0) begin
        source_beat = stimulus.queue.pop_front();
        source_loaded = 1'b1;
        source_idle = int'(source_beat.idle_before);
        if (!source_beat.after_reset && gap_percent > 0 && stimulus.below(SOURCE, 100) < gap_percent)
          source_idle = 1 + stimulus.below(SOURCE, gap_max);
      end
      if (source_loaded && source_idle == 0 && (!source_beat.after_reset || source_high_edges >= 3)) begin
        coef_valid <= 1'b1;
        coef_data <= source_beat.data;
        coef_first <= source_beat.first;
        coef_last <= source_beat.last;
        coef_cfg <= source_beat.cfg;
        coef_tu_size <= source_beat.tu_size;
        coef_qp <= source_beat.qp;
        coef_lambda_idx <= source_beat.lambda_idx;
        source_loaded = 1'b0;
        source_offered = 1'b1;
      end else begin
        coef_valid <= 1'b0;
        if (stimulus != null && gap_percent > 0) begin
          coef_data <= stimulus.random_word(SOURCE);
          coef_first <= 1'(stimulus.draw(SOURCE));
          coef_last <= 1'(stimulus.draw(SOURCE));
          coef_cfg <= 1'(stimulus.draw(SOURCE));
        end
        if (source_idle > 0) source_idle--;
      end
    end
  end

  function automatic bit source_empty();
    return stimulus.queue.size() == 0 && !source_loaded && !source_offered;
  endfunction

  task automatic wait_sent();
    while (!source_empty()) @(posedge clk);
  endtask

  // Check one level beat against the model and the stream rules
  function automatic void check_level_beat();
    level_beat_t expected;
    int beats;
    int raster;
    int position;
    int width;
    int last_position;
    logic signed [12:0] level;
    logic signed [12:0] expected_level;

    level_beats++;

    // Stream rules
    if (stream_beat == 0) begin
      ready_unbroken = 1'b1;
      if (lvl_first !== 1'b1) fail("first level beat of a TU without lvl_first");
      stream_size = lvl_tu_size;
      stream_last_pos = lvl_last_pos;
      stream_lane = level_tus % LANES;
      if (lvl_tu_size === 2'd0) short_tus[stream_lane]++;
      stream_serial = (model.level_queue.size() > 0) ? model.level_queue[0].tu_serial : -1;
    end else begin
      if (lvl_first !== 1'b0) fail($sformatf("lvl_first on beat %0d of a TU", stream_beat));
      if (lvl_tu_size !== stream_size || lvl_last_pos !== stream_last_pos)
        fail($sformatf("lvl_tu_size or lvl_last_pos changed on beat %0d of a TU", stream_beat));
    end
    beats = 4 << (2 * stream_size);
    // Positions count in the scan order: CGs in zig-zag order, then the 4x4 scan
    width = 1 << stream_size;
    last_position = 16 * group_scan(width, int'(stream_last_pos) / 16) + int'(stream_last_pos) % 16;
    for (int p = 0; p < 4; p++) begin
      raster = 4 * (stream_beat % 4) + p;
      position = 16 * group_scan(width, stream_beat / 4) + raster_scan(raster);
      level = lvl_data[13 * p +: 13];
      if (level !== 13'sd0 && position > last_position)
        fail($sformatf("nonzero level %0d in CG %0d at scan position %0d, after lvl_last_pos %0d (scan position %0d)",
                       level, stream_beat / 4, position, stream_last_pos, last_position));
    end
    if (lvl_last !== (stream_beat == beats - 1))
      fail($sformatf("lvl_last is %b on beat %0d of a TU of %0d beats", lvl_last, stream_beat, beats));
    stream_beat = (lvl_last === 1'b1 || stream_beat >= beats - 1) ? 0 : stream_beat + 1;
    if (stream_beat == 0) level_tus++;

    // Model
    if (model.level_queue.size() == 0) begin
      fail($sformatf("level beat with none expected: data %h first %b last %b", lvl_data, lvl_first, lvl_last));
      return;
    end
    expected = model.level_queue.pop_front();
    if (expected.first) begin
      first_level_cycle[expected.tu_serial] = cycle;
      first_level_lane[expected.tu_serial] = stream_lane;
    end
    if (lvl_data !== expected.data) begin
      for (int p = 0; p < 4; p++) begin
        level = lvl_data[13 * p +: 13];
        expected_level = expected.data[13 * p +: 13];
        if (level !== expected_level)
          fail($sformatf("%s beat %0d position %0d (CG %0d raster %0d): level %0d, expected %0d",
                         tu_text(expected.tu_serial), expected.beat, p, expected.beat / 4,
                         4 * (expected.beat % 4) + p, level, expected_level));
      end
    end
    if (lvl_first !== expected.first || lvl_last !== expected.last)
      fail($sformatf("%s beat %0d: lvl_first %b lvl_last %b, expected %b %b", tu_text(expected.tu_serial),
                     expected.beat, lvl_first, lvl_last, expected.first, expected.last));
    if (lvl_tu_size !== expected.tu_size)
      fail($sformatf("%s beat %0d: lvl_tu_size %0d, expected %0d", tu_text(expected.tu_serial), expected.beat,
                     lvl_tu_size, expected.tu_size));
    if (lvl_last_pos !== expected.last_pos)
      fail($sformatf("%s beat %0d: lvl_last_pos %0d, expected %0d", tu_text(expected.tu_serial), expected.beat,
                     lvl_last_pos, expected.last_pos));
  endfunction

  // Check one cost-bus word against the model
  function automatic void check_cost_word();
    cost_word_t expected;

    if (cost_status === 1'b0 && cost_data >= 32'h0400_0000)
      fail($sformatf("TU cost %0d is not below 2^26", cost_data));
    if (model.cost_queue.size() == 0) begin
      fail($sformatf("cost word with none expected: data %h status %b", cost_data, cost_status));
      return;
    end
    expected = model.cost_queue.pop_front();
    if (expected.status) begin
      status_words++;
      if (cost_status !== 1'b1 || cost_data !== expected.data)
        fail($sformatf("status word: cost_status %b data %h (TUs %0d, malformed %0d), expected status word %h (TUs %0d, malformed %0d)",
                       cost_status, cost_data, cost_data[31:16], cost_data[15:0], expected.data,
                       expected.data[31:16], expected.data[15:0]));
    end else begin
      cost_words++;
      tus_checked++;
      cost_cycle[expected.tu_serial] = cycle;
      if (cost_status !== 1'b0 || cost_data !== expected.data)
        fail($sformatf("%s: cost_status %b cost %0d, expected TU cost %0d", tu_text(expected.tu_serial),
                       cost_status, cost_data, expected.data));
      if (tus_checked % 16 == 0) $display("[%0d] %0d TU costs checked", cycle, tus_checked);
    end
  endfunction

  // Monitor every edge
  always @(posedge clk) begin
    bit reset_window;
    int serial_before;

    reset_window = (low_edges >= 3) || (low_edges == 0 && last_low_run >= 3 && high_edges <= 2);

    // Handshake outputs during reset
    if (reset_window && (coef_ready !== 1'b0 || lvl_valid !== 1'b0 || cost_valid !== 1'b0))
      fail($sformatf("handshake output high in reset (%0d low edges, %0d high edges): coef_ready %b lvl_valid %b cost_valid %b",
                     low_edges, high_edges, coef_ready, lvl_valid, cost_valid));

    // Unknown control outputs
    if (x_check_on && $isunknown({coef_ready, lvl_valid, cost_valid, lvl_first, lvl_last, cost_status}))
      fail($sformatf("control output unknown: coef_ready %b lvl_valid %b cost_valid %b lvl_first %b lvl_last %b cost_status %b",
                     coef_ready, lvl_valid, cost_valid, lvl_first, lvl_last, cost_status));
    if (x_check_on && lvl_valid === 1'b1 && $isunknown({lvl_data, lvl_tu_size, lvl_last_pos}))
      fail("level bus unknown while lvl_valid is high");
    if (x_check_on && cost_valid === 1'b1 && $isunknown(cost_data))
      fail("cost_data unknown while cost_valid is high");

    // Held outputs
    if (low_edges == 0 && !reset_window) begin
      if (lvl_held && (lvl_valid !== 1'b1 || {lvl_data, lvl_first, lvl_last, lvl_tu_size, lvl_last_pos} !== lvl_held_value))
        fail("level beat changed or withdrawn before lvl_ready");
      if (cost_held && (cost_valid !== 1'b1 || {cost_data, cost_status} !== cost_held_value))
        fail("cost word changed or withdrawn before cost_ready");
    end
    lvl_held = lvl_valid === 1'b1 && lvl_ready !== 1'b1;
    lvl_held_value = {lvl_data, lvl_first, lvl_last, lvl_tu_size, lvl_last_pos};
    cost_held = cost_valid === 1'b1 && cost_ready !== 1'b1;
    cost_held_value = {cost_data, cost_status};

    // Transfers
    if (x_check_on) begin
      if (coef_valid && coef_ready === 1'b1) begin
        beats_taken++;
        taken_cycle.push_back(cycle);

        // A beat taken at the second edge after rst_n is seen low is lost with the reset
        if (!(rst_n !== 1'b1 && low_edges == 2)) begin
          serial_before = model.tu_serial;
          model.take_beat(coef_data, coef_first, coef_last, coef_cfg, coef_tu_size, coef_qp, coef_lambda_idx);
          if (model.tu_serial != serial_before) tu_last_cycle[serial_before] = cycle;
        end
      end

      // The beats of a TU leave back to back while lvl_ready stays high
      if (stream_beat != 0 && lvl_ready !== 1'b1) ready_unbroken = 1'b0;
      if (stream_beat != 0 && ready_unbroken && rst_n === 1'b1 && lvl_valid !== 1'b1) begin
        level_pauses[stream_lane]++;
        fail($sformatf("level bus idle before beat %0d of a %0dx%0d TU in lane %0d, with lvl_ready high since its first beat: %s",
                       stream_beat, 4 << stream_size, 4 << stream_size, stream_lane,
                       (stream_serial < 0) ? "TU not expected" : tu_text(stream_serial)));
      end

      // A TU whose cost has left follows the last beat of the TU ahead with no idle cycle
      if (handover_due && rst_n === 1'b1) begin
        if (lvl_valid === 1'b1) handovers[level_tus % LANES]++;
        else fail($sformatf("level bus idle after the last beat of the TU ahead of %s in lane %0d, whose cost left %0d cycles before that beat",
                            tu_text(handover_serial), level_tus % LANES, handover_lead));
      end
      handover_due = 1'b0;

      if (lvl_valid === 1'b1 && lvl_ready) begin
        check_level_beat();

        // Arm the handover check when the next TU's cost has left early enough
        if (lvl_last === 1'b1 && model.level_queue.size() > 0) begin
          handover_serial = model.level_queue[0].tu_serial;
          if (cost_cycle.exists(handover_serial)) begin
            handover_lead = cycle - cost_cycle[handover_serial];
            handover_due = handover_lead >= HANDOVER_LEAD;
          end
        end
      end
      if (cost_valid === 1'b1 && cost_ready) check_cost_word();
    end
    coef_ready_low_run = (coef_valid && coef_ready !== 1'b1) ? coef_ready_low_run + 1 : 0;

    // Count reset edges and drop everything in flight at the second edge after rst_n is seen low
    if (rst_n !== 1'b1) begin
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges > 0) last_low_run = low_edges;
      low_edges = 0;
      high_edges++;
    end
    if (low_edges == 3) begin
      x_check_on = 1'b1;
      resets_seen++;
      model.reset_state();
      stream_beat = 0;
      level_tus = 0;
      handover_due = 1'b0;
      lvl_held = 1'b0;
      cost_held = 1'b0;
    end
  end

  // Wait until every expected output has left, then watch for strays
  task automatic wait_drained(int limit = 20000);
    int waited;
    wait_sent();
    waited = 0;
    while ((model.level_queue.size() > 0 || model.cost_queue.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("outputs still missing after %0d cycles: %0d level beats, %0d cost words", limit,
                     model.level_queue.size(), model.cost_queue.size()));
    repeat (40) @(posedge clk);
  endtask

  // Reset for exactly the minimum length
  task automatic start_run();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  // Keep the source busy with random TUs until told to stop
  task automatic traffic(int sizes_mask, int count, bit with_config = 1'b0);
    int size;
    bit [7:0] command;
    for (int t = 0; (count == 0 || t < count) && !stop_traffic; t++) begin
      do size = stimulus.random_size(); while (((sizes_mask >> size) & 1) == 0);
      stimulus.random_tu(size, stimulus.below(STIMULUS, 2) ? STYLE_REAL : STYLE_SPARSE);
      if (with_config && stimulus.below(STIMULUS, 100) < 15) begin
        command = 8'(1 + stimulus.below(STIMULUS, 5));
        stimulus.config_packet(command, model.config_beats(command));
      end
      while (stimulus.queue.size() > 32 && !stop_traffic) @(posedge clk);
    end
    traffic_done = 1'b1;
  endtask

  // Stall the sinks and count what moves meanwhile
  task automatic stall_phase(bit stall_levels, bit stall_costs, int length);
    int levels_before;
    int costs_before;
    levels_before = level_beats;
    costs_before = cost_words;
    lvl_stall = stall_levels;
    cost_stall = stall_costs;
    repeat (length) @(posedge clk);
    $display("[%0d] stall of %0d cycles (levels %b, costs %b): %0d level beats, %0d TU costs, coef_ready low for %0d cycles",
             cycle, length, stall_levels, stall_costs, level_beats - levels_before, cost_words - costs_before,
             coef_ready_low_run);
    if (stall_levels && !stall_costs && cost_words - costs_before < LANES)
      fail($sformatf("only %0d TU costs left while the level bus stalled", cost_words - costs_before));
    if (stall_costs && !stall_levels && level_beats - levels_before < 16)
      fail($sformatf("only %0d level beats left while the cost bus stalled", level_beats - levels_before));
    if (coef_ready_low_run < 100)
      fail($sformatf("coefficient bus still moving at the end of a %0d cycle stall", length));
    lvl_stall = 1'b0;
    cost_stall = 1'b0;
  endtask

  // Tests

  task automatic test_workload();
    int window_start;
    int window_end;
    int qp;
    real throughput;
    int latency;
    int latency_min;
    int latency_max;

    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    $display("[%0d] workload: 64 back-to-back 32x32 TUs", cycle);

    for (int t = 0; t < 64; t++) begin
      qp = 20 + stimulus.below(STIMULUS, 24);
      stimulus.make_coefficients(3, STYLE_REAL, qp);
      stimulus.tu(3, qp, 4 + stimulus.below(STIMULUS, 8));
    end
    wait_drained();

    // Steady state runs from the first level beat of TU 8 to the first level beat of TU 56, 48 TUs apart
    if (!first_level_cycle.exists(8) || !first_level_cycle.exists(56)) begin
      fail("throughput window not seen");
    end else begin
      window_start = first_level_cycle[8];
      window_end = first_level_cycle[56];
      throughput = (48.0 * 1024.0) / real'(window_end - window_start) / real'(LANES);
      $display("[%0d] TUs 8 to 56 took %0d cycles", cycle, window_end - window_start);
      $display("FIGURE lane_throughput %0.3f", throughput);

      // Check for bubbles in the trellis
      // With three lanes the buses never hold the lanes back, so every lane
      // must run one coefficient a cycle with no bubble between CGs or TUs.
      if (LANES == 3 && throughput < 0.99) fail($sformatf("lane throughput %0.3f shows bubbles in the trellis", throughput));

      // Check the four-lane floor
      // Four lanes take four coefficients a cycle, a full beat on both buses, and the
      // distributor and the merge change lanes without an idle beat, so every idle bus
      // cycle is lost to the lanes. The buses at 90% of their beat rate leave 28 idle
      // cycles for the 256 beats of a 32x32 TU, and 256 / (256 + 28) gives a floor of 0.90.
      if (LANES == 4 && throughput < 0.9) fail($sformatf("lane throughput %0.3f is below 0.9 at four lanes", throughput));

      // Compare the lanes
      // At four lanes the buses set the rate and hide a slow lane. Every TU then
      // starts its trellis as soon as it is filled, so all TUs of the window must
      // leave their first level beat after the same latency, within one CG period.
      if (LANES == 4) begin
        latency_min = first_level_cycle[8] - tu_last_cycle[8];
        latency_max = latency_min;
        for (int t = 9; t < 56; t++) begin
          latency = first_level_cycle[t] - tu_last_cycle[t];
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
        end
        $display("[%0d] TUs 8 to 56 left their first level beat %0d to %0d cycles after their last coefficient beat",
                 cycle, latency_min, latency_max);
        if (latency_max - latency_min > 16)
          fail($sformatf("latency of the TUs in the window spreads over %0d cycles", latency_max - latency_min));
      end
    end
  endtask

  task automatic test_third_candidate();
    int size;
    int qp;
    int sent;
    int sent_clamped;
    string outcome;

    stimulus.third_candidate_tables();
    stimulus.load_tables(1'b1);
    gap_percent = 10;
    gap_max = 3;
    lvl_ready_percent = 90;
    // Scales of 32,768 and 16,384 serve both kinds, the others mostly near misses
    for (int t = 0; t < 36; t++) begin
      size = t % 3;
      qp = stimulus.below(STIMULUS, (t % 2) ? 2 : 10);
      stimulus.third_candidate_coefficients(size, qp);
      stimulus.tu(size, qp, stimulus.below(STIMULUS, (t < 24) ? 8 : 16));
    end
    stimulus.status();
    wait_drained();

    // Fail unless the levels sent include enough of both kinds of win
    sent_clamped = model.count_below_sent_clamped;
    sent = model.count_below_sent - sent_clamped;
    outcome = model.third_candidate ? "won" : "would have won";
    $display("[%0d] third_candidate: Lf - 1 %s on %0d levels sent with Lf clamped and %0d without", cycle, outcome,
             sent_clamped, sent);
    if (sent_clamped < THIRD_MIN_SENT || sent < THIRD_MIN_SENT)
      fail($sformatf("Lf - 1 wins on too few levels sent: %0d with Lf clamped and %0d without, at least %0d each expected",
                     sent_clamped, sent, THIRD_MIN_SENT));
  endtask

  task automatic test_staging();
    int offset;

    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    wait_drained();

    // Hold the cost bus so that the merge's output registers take two costs and every
    // lane keeps one more. The group decision of TU LANES + 2, an 8x8 TU, is then the
    // first to wait, while TU 2 * LANES + 2 runs its trellis in the same lane. Releasing
    // the bus at 16 successive offsets starts the output reads of the 8x8 TU at every
    // phase of the buffer accesses of that trellis, while the level bus waits for it.
    // A round of 3 * LANES + 1 TUs moves the next round to the next lane.
    for (int round = 0; round < 16 * LANES; round++) begin
      offset = round / LANES;
      cost_stall = 1'b1;
      for (int t = 0; t < LANES + 2; t++) stimulus.random_tu(0, STYLE_REAL);
      stimulus.random_tu(1, STYLE_REAL);
      for (int t = 0; t < LANES - 1; t++) stimulus.random_tu(0, STYLE_REAL);
      stimulus.random_tu(2, STYLE_REAL);
      wait_sent();
      repeat (40 + offset) @(posedge clk);
      cost_stall = 1'b0;
      for (int t = 0; t < LANES - 2; t++) stimulus.random_tu(0, STYLE_REAL);
      wait_drained();
      if (round % LANES == LANES - 1)
        $display("[%0d] staging: cost bus released after %0d cycles in every lane", cycle, 40 + offset);
    end
  endtask

  // 4x4 TUs against the other half of their lane
  int          short_crossed [2][LANES];
  bit [15:0]   short_phases [2][LANES];

  // Count a 4x4 TU whose first level beat falls between the last coefficient beat and
  // the first level beat of the next TU in its lane. The phase is the source-side offset
  // between the two TUs, taken modulo the 16 cycles of one CG.
  function automatic void count_short_crossing(int part, int serial, int other_last_beat, int phase);
    int lane;
    if (!first_level_cycle.exists(serial) || !first_level_cycle.exists(serial + LANES)) return;
    if (first_level_cycle[serial] <= other_last_beat || first_level_cycle[serial] >= first_level_cycle[serial + LANES])
      return;
    lane = first_level_lane[serial];
    short_crossed[part][lane]++;
    short_phases[part][lane][phase % 16] = 1'b1;
  endfunction

  task automatic test_short_phases();
    int serial;
    int first_beat;
    int last_beat;
    int release_cycle;
    int covered;
    string against [2];

    foreach (short_crossed[part, lane]) begin
      short_crossed[part][lane] = 0;
      short_phases[part][lane] = '0;
    end
    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    wait_drained();

    // Source gaps before an 8x8 TU
    // The 8x8 TU follows the 4x4 TU in the same lane after a gap of 0 to 31 cycles, so
    // the buffer reads of its CGs meet the two output reads of the 4x4 TU at every phase
    // of the 16-cycle CG period. A round of LANES + 1 TUs moves the next round to the
    // next lane.
    for (int round = 0; round < 32 * LANES; round++) begin
      serial = model.tu_serial;
      first_beat = taken_cycle.size();
      for (int t = 0; t < LANES; t++) stimulus.random_tu(0, STYLE_REAL);
      stimulus.idle(round / LANES);
      stimulus.random_tu(1, STYLE_REAL);
      wait_sent();
      last_beat = taken_cycle[$];
      wait_drained();
      count_short_crossing(0, serial, last_beat, last_beat - taken_cycle[first_beat + 3]);
      if (round % (8 * LANES) == 8 * LANES - 1)
        $display("[%0d] short_phases: source gaps up to %0d cycles in every lane", cycle, round / LANES);
    end

    // Cost-bus hold during a 16x16 trellis
    // Source gaps alone never bring the write-backs of the next TU onto the output reads,
    // because that TU is filled too late. The held cost bus keeps the group decision of
    // the 4x4 TU LANES + 2 waiting, as in the staging run, while the 16x16 TU
    // 2 * LANES + 2 runs its trellis in the same lane, and 16 successive release times
    // start the 4x4 output at every phase of that trellis. A round of 3 * LANES + 1 TUs
    // moves the next round to the next lane.
    for (int round = 0; round < 16 * LANES; round++) begin
      serial = model.tu_serial + LANES + 2;
      cost_stall = 1'b1;
      for (int t = 0; t < 2 * LANES + 2; t++) stimulus.random_tu(0, STYLE_REAL);
      stimulus.random_tu(2, STYLE_REAL);
      wait_sent();
      last_beat = taken_cycle[$];
      repeat (40 + round / LANES) @(posedge clk);
      cost_stall = 1'b0;
      release_cycle = cycle;
      for (int t = 0; t < LANES - 2; t++) stimulus.random_tu(0, STYLE_REAL);
      wait_drained();
      count_short_crossing(1, serial, last_beat, release_cycle - last_beat);
      if (round % (8 * LANES) == 8 * LANES - 1)
        $display("[%0d] short_phases: cost bus released up to %0d cycles late in every lane", cycle, round / LANES);
    end

    // Report each lane
    against = '{"against an 8x8 TU", "against a 16x16 trellis"};
    for (int lane = 0; lane < LANES; lane++) begin
      $display("[%0d] short_phases: lane %0d: %0d 4x4 TUs sent, %0d of them %s (%0d of 16 phases) and %0d %s (%0d of 16 phases)",
               cycle, lane, short_tus[lane], short_crossed[0][lane], against[0], $countones(short_phases[0][lane]),
               short_crossed[1][lane], against[1], $countones(short_phases[1][lane]));
      if (short_tus[lane] == 0) fail($sformatf("short_phases: no 4x4 TU in lane %0d", lane));
      for (int part = 0; part < 2; part++) begin
        covered = $countones(short_phases[part][lane]);
        if (covered < 16)
          fail($sformatf("short_phases: only %0d of 16 phases covered in lane %0d %s", covered, lane, against[part]));
      end
    end
  endtask

  task automatic test_sizes();
    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    gap_percent = 10;
    gap_max = 3;
    lvl_ready_percent = 85;
    cost_ready_percent = 85;
    stimulus.scramble_sideband = 1'b1;
    for (int round = 0; round < 3; round++) begin
      for (int size = 0; size < 4; size++) begin
        stimulus.random_tu(size, STYLE_REAL);
        stimulus.random_tu(size, (round == 2) ? STYLE_FULL : STYLE_EXTREME);
      end
      $display("[%0d] sizes: round %0d queued", cycle, round);
      wait_sent();
    end
    stimulus.status();
    wait_drained();
  endtask

  task automatic test_mixed();
    int choice;
    bit [7:0] command;

    if (stimulus.below(STIMULUS, 2)) stimulus.realistic_tables();
    else stimulus.random_tables();
    stimulus.load_tables(1'b1);
    gap_percent = 25;
    gap_max = 4;
    lvl_ready_percent = 50 + stimulus.below(STIMULUS, 50);
    cost_ready_percent = 50 + stimulus.below(STIMULUS, 50);
    stimulus.scramble_sideband = 1'b1;
    $display("[%0d] mixed: ready %0d%% and %0d%%", cycle, lvl_ready_percent, cost_ready_percent);
    for (int packet = 0; packet < 48; packet++) begin
      choice = stimulus.below(STIMULUS, 100);
      if (choice < 6) begin
        stimulus.status();
      end else if (choice < 14) begin
        stimulus.random_malformed();
      end else if (choice < 18) begin
        if (stimulus.below(STIMULUS, 2)) stimulus.realistic_tables();
        else stimulus.random_tables();
        command = 8'(1 + stimulus.below(STIMULUS, 4));
        stimulus.config_packet(command, model.config_beats(command));
      end else begin
        stimulus.random_tu(stimulus.random_size(), stimulus.below(STIMULUS, STYLE_COUNT));
      end
      if (packet % 16 == 15) begin
        $display("[%0d] mixed: %0d packets queued", cycle, packet + 1);
        wait_sent();
      end
    end
    stimulus.status();
    wait_drained();
  endtask

  task automatic test_backpressure();
    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);

    // Level bus stalled, then cost bus stalled, with the source always offering 8x8 TUs
    traffic_done = 1'b0;
    fork
      traffic(4'b0010, 0);
    join_none
    repeat (200) @(posedge clk);
    stall_phase(1'b1, 1'b0, 700);
    repeat (300) @(posedge clk);
    stall_phase(1'b0, 1'b1, 700);
    repeat (200) @(posedge clk);
    stop_traffic = 1'b1;
    wait (traffic_done);
    stop_traffic = 1'b0;
    wait_drained();

    // Independent random stalls of both sinks under mixed traffic
    $display("[%0d] backpressure: independent stalls", cycle);
    gap_percent = 5;
    gap_max = 2;
    traffic_done = 1'b0;
    fork
      traffic(4'b1111, 24);
    join_none
    while (!traffic_done || !source_empty()) begin
      lvl_stall = stimulus.below(SOURCE, 2);
      cost_stall = stimulus.below(SOURCE, 2);
      repeat (100 + stimulus.below(SOURCE, 300)) @(posedge clk);
    end
    lvl_stall = 1'b0;
    cost_stall = 1'b0;
    wait_drained();
  endtask

  task automatic test_malformed();
    int first;
    int gap;

    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    lvl_ready_percent = 60;
    cost_ready_percent = 60;
    gap_percent = 10;
    gap_max = 3;
    stimulus.scramble_sideband = 1'b1;

    // Fill every lane, then TUs cut short or interrupted
    $display("[%0d] malformed: short and interrupted TUs", cycle);
    stimulus.status();
    for (int t = 0; t < LANES; t++) stimulus.random_tu(2, STYLE_REAL);
    stimulus.make_coefficients(3, STYLE_REAL, 30);
    stimulus.tu_beats(3, 30, 5, 200, 1'b1);
    stimulus.status();
    stimulus.make_coefficients(2, STYLE_REAL, 25);
    stimulus.tu_beats(2, 25, 3, 30, 1'b0);
    stimulus.random_tu(1, STYLE_REAL);
    stimulus.make_coefficients(2, STYLE_REAL, 28);
    stimulus.tu_beats(2, 28, 7, 1, 1'b1);
    stimulus.make_coefficients(0, STYLE_REAL, 28);
    stimulus.tu_beats(0, 28, 7, 1, 1'b0);
    stimulus.status();

    // Long and unterminated TUs
    $display("[%0d] malformed: long and unterminated TUs", cycle);
    stimulus.make_coefficients(1, STYLE_REAL, 22);
    stimulus.tu_beats(1, 22, 2, 16, 1'b0);
    stimulus.random_tu(0, STYLE_REAL);
    stimulus.make_coefficients(1, STYLE_REAL, 22);
    stimulus.tu_beats(1, 22, 2, 21, 1'b1);
    stimulus.make_coefficients(0, STYLE_REAL, 40);
    stimulus.tu_beats(0, 40, 9, 7, 1'b0);
    stimulus.random_tu(2, STYLE_REAL);
    stimulus.make_coefficients(0, STYLE_REAL, 40);
    stimulus.tu_beats(0, 40, 9, 9, 1'b1);
    stimulus.status();

    // QP above 63
    $display("[%0d] malformed: QP above 63", cycle);
    stimulus.make_coefficients(1, STYLE_REAL, 63);
    stimulus.tu(1, 64, 6);
    stimulus.random_tu(1, STYLE_REAL);
    stimulus.make_coefficients(2, STYLE_REAL, 63);
    stimulus.tu(2, 127, 11);
    stimulus.make_coefficients(1, STYLE_REAL, 63);
    stimulus.tu_beats(1, 100, 1, 9, 1'b1);
    stimulus.random_tu(0, STYLE_REAL);
    stimulus.status();
    wait_sent();

    // Stray beats and unknown commands
    $display("[%0d] malformed: stray beats and unknown commands", cycle);
    stimulus.stray_beat();
    stimulus.random_tu(1, STYLE_REAL);
    for (int b = 0; b < 5; b++) stimulus.stray_beat();
    stimulus.status();
    stimulus.config_packet(8'h00, 0);
    stimulus.config_packet(8'h06, 3);
    stimulus.random_tu(1, STYLE_REAL);
    stimulus.config_packet(8'hFF, 10);
    stimulus.config_packet(8'h85, 1);
    stimulus.status();

    // Configuration packets of the wrong length
    $display("[%0d] malformed: short and long configuration packets", cycle);
    for (int e = 0; e < 16; e++) stimulus.lambda_values[e] = stimulus.lambda_values[e] * 3 + 16'd100;
    stimulus.config_packet(8'h01, 2);
    for (int qp = 0; qp < 64; qp++)
      stimulus.scale_values[qp] = stimulus.scale_values[qp] + 16'(stimulus.below(STIMULUS, 4000));
    stimulus.config_packet(8'h02, 5);
    stimulus.realistic_tables();
    stimulus.config_packet(8'h03, 10);
    stimulus.config_packet(8'h04, 1);
    stimulus.status();
    for (int t = 0; t < 8; t++) stimulus.random_tu(1 + t % 2, STYLE_REAL);
    stimulus.realistic_tables();
    stimulus.config_packet(8'h01, 6);
    stimulus.config_packet(8'h04, 5);
    stimulus.config_packet(8'h05, 2);
    stimulus.config_packet(8'h02, 7, 1'b0);
    stimulus.make_coefficients(1, STYLE_REAL, 33);
    stimulus.tu_beats(1, 33, 4, 15, 1'b0);
    stimulus.status();
    for (int t = 0; t < 4; t++) stimulus.random_tu(t, STYLE_REAL);
    stimulus.status();
    wait_drained();

    // Short TUs padded while every lane buffer is full
    $display("[%0d] malformed: padding behind full lanes", cycle);
    lvl_stall = 1'b1;
    for (int t = 0; t < 3 * LANES; t++) stimulus.random_tu(1, STYLE_SPARSE);
    for (int t = 0; t < 3; t++) begin
      stimulus.make_coefficients(2, STYLE_REAL, 30);
      stimulus.tu_beats(2, 30, t, 5 + 20 * t, 1'b1);
    end
    stimulus.status();
    repeat (1500) @(posedge clk);
    lvl_stall = 1'b0;
    wait_drained();

    // Bus time of padding and discarded beats, with idle lanes and ready sinks
    $display("[%0d] malformed: bus time of padding and discarded beats", cycle);
    lvl_ready_percent = 100;
    cost_ready_percent = 100;
    gap_percent = 0;
    first = taken_cycle.size();
    stimulus.make_coefficients(3, STYLE_REAL, 30);
    stimulus.tu_beats(3, 30, 5, 200, 1'b1);
    stimulus.random_tu(0, STYLE_REAL);
    stimulus.make_coefficients(0, STYLE_REAL, 30);
    stimulus.tu_beats(0, 30, 5, 10, 1'b1);
    for (int b = 0; b < 6; b++) stimulus.stray_beat();
    stimulus.random_tu(0, STYLE_REAL);
    wait_drained();
    gap = taken_cycle[first + 203] - taken_cycle[first + 199] - 4;
    $display("[%0d] TU cut at beat 200 of 256 held the bus for %0d cycles", cycle, gap);
    if (gap > 56 + 8) fail($sformatf("a TU cut at beat 200 of 256 held the bus for %0d cycles", gap));
    for (int b = first + 207; b < first + 219; b++)
      if (taken_cycle[b + 1] - taken_cycle[b] > 2)
        fail($sformatf("discarded beat %0d waited %0d cycles", b - first, taken_cycle[b + 1] - taken_cycle[b]));
  endtask

  task automatic test_reset();
    real offsets [4];
    int low_length;

    offsets = '{0.1, 0.5, 0.9, 0.3};
    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    lvl_ready_percent = 80;
    cost_ready_percent = 80;
    for (int round = 0; round < 4; round++) begin

      // Traffic in flight on every bus
      traffic_done = 1'b0;
      fork
        traffic(4'b0111, 0, 1'b1);
      join_none
      repeat (250 + stimulus.below(STIMULUS, 250)) @(posedge clk);

      // Assert rst_n inside a cycle, and drop the traffic once the block is in reset
      low_length = (round == 3) ? 4 : 4 + stimulus.below(STIMULUS, 4);
      $display("[%0d] reset: rst_n low at %0.0f%% of the cycle for %0d edges", cycle, 100.0 * offsets[round],
               low_length);
      #(period_ns * offsets[round]);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      stop_traffic = 1'b1;
      wait (traffic_done);
      stop_traffic = 1'b0;
      flush_source = 1'b1;
      wait (!flush_source);

      // Offer a status packet in the first cycle after reset ends
      stimulus.config_packet(8'h05, 0, 1'b1, 1'b1);
      while (low_edges < low_length) @(posedge clk);
      #(period_ns * (1.0 - offsets[round]) * 0.8);
      rst_n = 1'b1;

      // Scales are zero after reset, so every level and cost is zero until they are loaded
      for (int qp = 0; qp < 64; qp += (round == 0) ? 1 : 9) begin
        stimulus.make_coefficients(0, STYLE_FULL, qp);
        stimulus.tu(0, qp, stimulus.below(STIMULUS, 16));
      end
      stimulus.realistic_tables();
      stimulus.load_tables();
      for (int t = 0; t < 6; t++) stimulus.random_tu(stimulus.random_size(), STYLE_REAL);
      stimulus.status();
      wait_drained();
    end

    // Reset in the group decision of every lane
    // The random resets above seldom meet the group decision of the fourth lane.
    // Only four lanes take these rounds, so the three-lane runs keep their stimulus.
    if (LANES == 4) reset_in_decisions();
  endtask

  // Reset the block 30 cycles before the cost of a 32x32 TU is due in each lane in turn.
  // A TU sent to an idle lane takes the same time from its last beat to its cost in
  // every lane, so one TU measures it first.
  task automatic reset_in_decisions();
    int serial;
    int cost_latency;
    int due;

    lvl_ready_percent = 100;
    cost_ready_percent = 100;
    stimulus.realistic_tables();
    stimulus.load_tables();
    serial = model.tu_serial;
    stimulus.random_tu(3, STYLE_REAL);
    wait_drained();
    cost_latency = cost_cycle[serial] - tu_last_cycle[serial];
    $display("[%0d] reset: a 32x32 TU gives its cost %0d cycles after its last beat", cycle, cost_latency);

    for (int lane = 0; lane < LANES; lane++) begin
      start_run();
      stimulus.load_tables(1'b1);
      serial = model.tu_serial + lane;
      for (int t = 0; t <= lane; t++) stimulus.random_tu(3, STYLE_REAL);
      wait_sent();
      repeat (2) @(posedge clk);
      due = tu_last_cycle[serial] + cost_latency;
      while (cycle < due - 32) @(posedge clk);
      $display("[%0d] reset: rst_n low in the group decision of lane %0d", cycle, lane);
      start_run();
      stimulus.load_tables(1'b1);
      for (int t = 0; t < 2 * LANES; t++) stimulus.random_tu(t % 4, STYLE_REAL);
      stimulus.status();
      wait_drained();
    end
  endtask

  task automatic test_extremes();
    // Saturate every branch cost with maximum lambda and rates
    $display("[%0d] extremes: maximum lambda, scales and rates", cycle);
    stimulus.flat_tables(16'hFFFF, 16'hFFFF, 8'hFF);
    stimulus.load_tables(1'b1);
    stimulus.make_coefficients(3, STYLE_FULL, 0);
    foreach (stimulus.coef_buffer[i])
      if (stimulus.coef_buffer[i] > -16'sd8 && stimulus.coef_buffer[i] < 16'sd8) stimulus.coef_buffer[i] = -16'sd32768;
    stimulus.tu(3, 0, 15);
    for (int size = 0; size < 4; size++) stimulus.random_tu(size, STYLE_EXTREME);
    stimulus.status();

    // Flat rate tables
    $display("[%0d] extremes: flat rate tables", cycle);
    stimulus.flat_tables(16'hFFFF, 16'hFFFF, 8'h00);
    stimulus.load_tables();
    for (int size = 0; size < 3; size++) stimulus.random_tu(size, STYLE_EXTREME);
    stimulus.realistic_tables();
    foreach (stimulus.rate_words[word]) stimulus.rate_words[word] = {8{8'h80}};
    foreach (stimulus.last_rates[i]) stimulus.last_rates[i] = 8'h80;
    stimulus.load_tables();
    for (int size = 0; size < 3; size++) stimulus.random_tu(size, STYLE_REAL);
    wait_sent();

    // Rates of 0 or 255 only
    $display("[%0d] extremes: rates of 0 and 255", cycle);
    stimulus.realistic_tables();
    stimulus.lambda_values[15] = 16'hFFFF;
    foreach (stimulus.rate_words[word])
      for (int j = 0; j < 8; j++) stimulus.rate_words[word][8 * j +: 8] = stimulus.below(STIMULUS, 2) ? 8'hFF : 8'h00;
    foreach (stimulus.last_rates[i]) stimulus.last_rates[i] = stimulus.below(STIMULUS, 2) ? 8'hFF : 8'h00;
    stimulus.flag_zero = 8'hFF;
    stimulus.flag_coded = 8'h00;
    stimulus.load_tables();
    for (int t = 0; t < 6; t++) stimulus.random_tu(stimulus.random_size(), (t % 2) ? STYLE_EXTREME : STYLE_REAL);
    stimulus.make_coefficients(2, STYLE_FULL, 0);
    stimulus.tu(2, 0, 15);
    wait_sent();

    // Coefficients that all round to 0, and lambda or scale of 0
    $display("[%0d] extremes: groups that round to zero", cycle);
    stimulus.realistic_tables();
    stimulus.lambda_values[0] = 16'd0;
    stimulus.scale_values[63] = 16'd0;
    stimulus.load_tables();
    for (int size = 0; size < 4; size++) begin
      stimulus.make_coefficients(size, STYLE_ROUND_ZERO, 30);
      stimulus.tu(size, 30, stimulus.below(STIMULUS, 16));
    end
    for (int t = 0; t < 4; t++) begin
      stimulus.make_coefficients(2, STYLE_SPARSE, 30);
      stimulus.tu(2, 30, t);
    end
    stimulus.make_coefficients(1, STYLE_FULL, 63);
    stimulus.tu(1, 63, 3);
    stimulus.make_coefficients(1, STYLE_EXTREME, 20);
    stimulus.tu(1, 20, 0);
    stimulus.status();
    wait_drained();
  endtask

  task automatic test_levels();
    int worked_cost;

    // Check the model on a hand-worked TU (one coefficient of 10, scale 16384, lambda 1.0, R1 20, Rlast 30, cost 1070)
    stimulus.flat_tables(16'd256, 16'd16384, 8'd10);
    foreach (stimulus.rate_words[word]) stimulus.rate_words[word] = {{4{8'd20}}, {4{8'd10}}};
    foreach (stimulus.last_rates[i]) stimulus.last_rates[i] = 8'd30;
    stimulus.flag_zero = 8'd0;
    stimulus.flag_coded = 8'd0;
    stimulus.load_tables(1'b1);
    foreach (stimulus.coef_buffer[i]) stimulus.coef_buffer[i] = '0;
    stimulus.coef_buffer[0] = 16'sd10;
    stimulus.tu(0, 10, 0);
    wait_sent();
    @(posedge clk);
    worked_cost = model.summaries[model.summaries.size() - 1].cost;
    if (worked_cost != 1070) fail($sformatf("model gives %0d for the worked case, not 1070", worked_cost));

    // Lc and L* in different classes
    $display("[%0d] levels: rounding between classes", cycle);
    stimulus.realistic_tables();
    stimulus.load_tables();
    for (int t = 0; t < 8; t++) begin
      stimulus.make_coefficients(1 + t % 2, STYLE_HALF, 30);
      stimulus.tu(1 + t % 2, 30, 2 * t);
    end

    // One significant coefficient at each reverse index
    $display("[%0d] levels: one coefficient at each position", cycle);
    for (int position = 0; position < 16; position++)
      stimulus.single_coefficient_tu(0, 0, position, 10 + stimulus.below(STIMULUS, 40), stimulus.below(STIMULUS, 16));
    for (int position = 0; position < 16; position += 3)
      stimulus.single_coefficient_tu(1 + position % 2, stimulus.below(STIMULUS, 4), position,
                                     16 + stimulus.below(STIMULUS, 60), 8);
    wait_sent();

    // Two strong DC levels in CGs whose raster and zig-zag orders disagree:
    // the last CG is the later one in the zig-zag CG order
    $display("[%0d] levels: last CG in the zig-zag CG order", cycle);
    for (int t = 0; t < 3; t++) begin
      int size;
      int zigzag_early;
      int zigzag_late;
      size = (t == 0) ? 2 : 3;
      zigzag_early = (t == 0) ? 4 : (t == 1) ? 8 : 16;
      zigzag_late = (t == 0) ? 2 : (t == 1) ? 7 : 9;
      foreach (stimulus.coef_buffer[i]) stimulus.coef_buffer[i] = '0;
      stimulus.coef_buffer[16 * zigzag_early] = stimulus.coef_for_level(640, stimulus.scale_values[30], 1'b0);
      stimulus.coef_buffer[16 * zigzag_late] = stimulus.coef_for_level(640, stimulus.scale_values[30], 1'b1);
      stimulus.tu(size, 30, 3);
      wait_sent();
      @(posedge clk);
      if (model.summaries[model.summaries.size() - 1].last_group != zigzag_late)
        fail($sformatf("model chose CG %0d as the last CG, not CG %0d",
                       model.summaries[model.summaries.size() - 1].last_group, zigzag_late));
    end

    // An isolated small level in the last CG of a 16x16 TU
    $display("[%0d] levels: isolated level in a late group", cycle);
    for (int t = 0; t < 8; t++) begin
      stimulus.make_coefficients(2, STYLE_REAL, 30);
      for (int i = 64; i < 256; i++) stimulus.coef_buffer[i] = '0;
      stimulus.coef_buffer[240 + scan_raster(stimulus.below(STIMULUS, 16))] =
        stimulus.coef_for_level(12 + stimulus.below(STIMULUS, 12), stimulus.scale_values[30], 1'b0);
      stimulus.tu(2, 30, 2 * t + 1);
    end

    // A small coefficient at reverse index 0 with zeros after it
    $display("[%0d] levels: small coefficient at reverse index 0", cycle);
    for (int t = 0; t < 16; t++) begin
      foreach (stimulus.coef_buffer[i]) stimulus.coef_buffer[i] = '0;
      stimulus.coef_buffer[15] = stimulus.coef_for_level(9 + stimulus.below(STIMULUS, 14), stimulus.scale_values[30],
                                                         1'(stimulus.draw(STIMULUS)));
      if (t >= 8)
        stimulus.coef_buffer[scan_raster(stimulus.below(STIMULUS, 8))] =
          stimulus.coef_for_level(4 + stimulus.below(STIMULUS, 12), stimulus.scale_values[30], 1'b1);
      stimulus.tu(0, 30, t);
    end
    stimulus.status();
    wait_drained();
  endtask

  task automatic test_config();
    // Lambda load directly after a 32x32 TU
    $display("[%0d] config: lambda load after a 32x32 TU", cycle);
    stimulus.realistic_tables();
    stimulus.load_tables(1'b1);
    stimulus.make_coefficients(3, STYLE_REAL, 26);
    stimulus.tu(3, 26, 9);
    for (int e = 0; e < 16; e++) stimulus.lambda_values[e] = 16'(stimulus.lambda_values[e] * 8 + 16'd1);
    stimulus.config_packet(8'h01, 4);
    stimulus.make_coefficients(3, STYLE_REAL, 26);
    stimulus.tu(3, 26, 9);
    stimulus.status();
    wait_sent();

    // Rate table load with TUs in flight in every lane
    $display("[%0d] config: rate table load with every lane busy", cycle);
    for (int t = 0; t < 2 * LANES; t++) stimulus.random_tu(2, STYLE_REAL);
    stimulus.realistic_tables();
    foreach (stimulus.rate_words[word]) stimulus.rate_words[word] = ~stimulus.rate_words[word];
    stimulus.config_packet(8'h03, 64);
    for (int t = 0; t < LANES; t++) stimulus.random_tu(1 + t % 3, STYLE_REAL);
    wait_sent();

    // Scales, last-position rates and status words among TUs
    $display("[%0d] config: scales and last-position rates among TUs", cycle);
    stimulus.status();
    for (int qp = 0; qp < 64; qp++) stimulus.scale_values[qp] = 16'(stimulus.scale_values[qp] / 2 + 16'd7);
    stimulus.config_packet(8'h02, 16);
    stimulus.random_tu(2, STYLE_REAL);
    stimulus.status();
    stimulus.status();
    for (int i = 0; i < 16; i++) stimulus.last_rates[i] = 8'(stimulus.draw(STIMULUS));
    stimulus.flag_zero = 8'(stimulus.draw(STIMULUS));
    stimulus.flag_coded = 8'(stimulus.draw(STIMULUS));
    stimulus.config_packet(8'h04, 3);
    for (int t = 0; t < LANES; t++) stimulus.random_tu(t, STYLE_HALF);
    stimulus.random_tables();
    stimulus.load_tables();
    for (int t = 0; t < LANES; t++) stimulus.random_tu(stimulus.random_size(), STYLE_EXTREME);
    stimulus.status();
    wait_drained();
  endtask

  // Watchdog
  // The staging and short_phases runs send a set of rounds for every lane, so their
  // limits grow with the lane count.
  initial begin : watchdog
    int limit;
    limit = 20000 * LANES;
    wait (cycle > 0);
    if (test_name == "workload") limit = 40000;
    if (test_name == "short_phases") limit = 80000 * LANES / 3;
    while (cycle < limit) @(posedge clk);
    fail($sformatf("watchdog: %s did not finish in %0d cycles", test_name, limit));
    finish_run();
  end

  // Main
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    model = new();
    model.third_candidate = $test$plusargs("third_candidate");
    stimulus = new(seed);
    $display("[0] %s: seed %0d, period %0.3f ns", test_name, seed, period_ns);
    fork
      run_clock();
    join_none

    start_run();
    case (test_name)
      "workload": test_workload();
      "sizes": test_sizes();
      "mixed": test_mixed();
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "reset": test_reset();
      "extremes": test_extremes();
      "levels": test_levels();
      "config": test_config();
      "staging": test_staging();
      "third_candidate": test_third_candidate();
      "short_phases": test_short_phases();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
