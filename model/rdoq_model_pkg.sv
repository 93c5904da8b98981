// RDOQ reference model

`timescale 1ns/1ps

package rdoq_model_pkg;

  localparam int MAX_BEATS = 256;
  localparam int MAX_COEFS = 1024;
  localparam int MAX_GROUPS = 64;

  typedef struct packed {
    logic [51:0] data;
    logic        first;
    logic        last;
    logic [1:0]  tu_size;
    logic [9:0]  last_pos;
    int          tu_serial;
    int          beat;
  } level_beat_t;

  typedef struct packed {
    logic [31:0] data;
    logic        status;
    int          tu_serial;
  } cost_word_t;

  typedef struct packed {
    bit [11:0] level;
    bit [11:0] round_level;
    bit        nz;
    bit        negative;
    bit [15:0] dist_zero;
    bit [15:0] dist_level;
    bit [7:0]  escape;
    bit [1:0]  level_class;
    bit        below_wins;
    bit        clamped;
  } quant_t;

  typedef struct packed {
    int        serial;
    bit [1:0]  tu_size;
    bit [6:0]  qp;
    bit [3:0]  lambda_idx;
    bit [15:0] lambda;
    bit [15:0] scale;
    bit        malformed;
    int        last_group;
    bit [9:0]  last_pos;
    bit [31:0] cost;
  } tu_summary_t;

  // Map zig-zag scan position to raster index
  function automatic int scan_raster(int position);
    case (position)
      0: return 0;
      1: return 1;
      2: return 4;
      3: return 8;
      4: return 5;
      5: return 2;
      6: return 3;
      7: return 6;
      8: return 9;
      9: return 12;
      10: return 13;
      11: return 10;
      12: return 7;
      13: return 11;
      14: return 14;
      default: return 15;
    endcase
  endfunction

  // Map raster index to zig-zag scan position
  function automatic int raster_scan(int raster);
    for (int i = 0; i < 16; i++)
      if (scan_raster(i) == raster) return i;
    return 0;
  endfunction

  // Map the zig-zag position of a CG in a TU to its raster number
  // g = cg_row * w + cg_col, for w CGs a row
  function automatic int group_raster(int w, int position);
    int n;
    n = 0;
    for (int d = 0; d <= 2 * (w - 1); d++) begin
      for (int j = 0; j <= d; j++) begin
        int r;
        int c;
        r = (d % 2 == 1) ? j : d - j;
        c = d - r;
        if (r < w && c < w) begin
          if (n == position) return r * w + c;
          n++;
        end
      end
    end
    return 0;
  endfunction

  // Map the raster number of a CG to its zig-zag position
  function automatic int group_scan(int w, int raster);
    for (int i = 0; i < w * w; i++)
      if (group_raster(w, i) == raster) return i;
    return 0;
  endfunction

  function automatic int floor_log2(longint unsigned value);
    int result;
    result = 0;
    while (value > 1) begin
      value = value >> 1;
      result++;
    end
    return result;
  endfunction

  function automatic longint unsigned sat16(longint unsigned value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic longint unsigned square_sat(longint unsigned error);
    return (error >= 256) ? 65535 : error * error;
  endfunction

  function automatic longint unsigned lambda_rate(longint unsigned lambda, longint unsigned rate);
    return (lambda * rate) >> 8;
  endfunction

  function automatic longint unsigned distortion(longint unsigned product, longint unsigned level);
    longint signed difference;
    difference = longint'(product) - longint'(level) * 65536;
    if (difference < 0) difference = -difference;
    return square_sat(longint'(difference) >> 10);
  endfunction

  function automatic longint unsigned escape_rate(longint unsigned level);
    if (level <= 1) return 0;
    return 8 * (2 * floor_log2(level - 1) + 1);
  endfunction

  function automatic longint unsigned level_cost(longint unsigned product, longint unsigned level,
                                                 longint unsigned lambda);
    return distortion(product, level) + lambda_rate(lambda, escape_rate(level));
  endfunction

  // Quantize one coefficient and choose L*
  function automatic quant_t quantize(logic signed [15:0] coef, bit [15:0] scale, bit [15:0] lambda,
                                      bit third_candidate);
    quant_t result;
    longint unsigned magnitude;
    longint unsigned product;
    longint unsigned floor_level;
    longint unsigned round_level;
    longint unsigned best_level;
    longint unsigned best_cost;
    longint unsigned cost;

    magnitude = (coef < 0) ? longint'(-int'(coef)) : longint'(coef);
    if (magnitude > 32767) magnitude = 32767;
    product = magnitude * scale;
    floor_level = product >> 16;
    if (floor_level > 4095) floor_level = 4095;
    round_level = (product + 32768) >> 16;
    if (round_level > 4095) round_level = 4095;

    result = '0;
    result.round_level = 12'(round_level);
    result.negative = (coef < 0);
    result.clamped = (product >> 16) > 4095;
    result.dist_zero = 16'(square_sat(product >> 10));
    if (round_level == 0) return result;

    // Note where Lf - 1 wins, or would win with the candidate switched off
    if (floor_level >= 2) begin
      cost = level_cost(product, floor_level - 1, lambda);
      result.below_wins = cost <= level_cost(product, floor_level, lambda)
                          && (round_level == floor_level || cost <= level_cost(product, round_level, lambda));
    end

    // Try candidates in ascending order so that a tie keeps the smaller level
    best_level = 0;
    best_cost = 0;
    if (third_candidate && floor_level >= 2) begin
      best_level = floor_level - 1;
      best_cost = level_cost(product, best_level, lambda);
    end
    if (floor_level >= 1) begin
      cost = level_cost(product, floor_level, lambda);
      if (best_level == 0 || cost < best_cost) begin
        best_level = floor_level;
        best_cost = cost;
      end
    end
    if (round_level != floor_level) begin
      cost = level_cost(product, round_level, lambda);
      if (best_level == 0 || cost < best_cost) begin
        best_level = round_level;
        best_cost = cost;
      end
    end

    result.nz = 1'b1;
    result.level = 12'(best_level);
    result.dist_level = 16'(distortion(product, best_level));
    result.escape = 8'(escape_rate(best_level));
    result.level_class = (best_level >= 3) ? 2'd3 : 2'(best_level);
    return result;
  endfunction

  class rdoq_model;

    // Configuration tables
    bit [15:0] lambda_table [16];
    bit [15:0] scale_table [64];
    bit [63:0] rate_table [64];
    bit [7:0]  rate_last [16];
    bit [7:0]  rate_flag0;
    bit [7:0]  rate_flag1;
    bit        third_candidate;

    // Status counts
    int        malformed_count;
    int        tu_count;

    // Packet parser
    typedef enum int {
      IDLE,
      STRAY,
      TU_BODY,
      TU_SURPLUS,
      CFG_BODY,
      CFG_SURPLUS,
      CFG_UNKNOWN
    } parse_state_t;

    parse_state_t state;
    bit [7:0]  command;
    int        expected_beats;
    int        beat_count;
    bit        packet_malformed;

    // TU being collected and its results
    bit [1:0]  tu_size;
    bit [6:0]  tu_qp;
    bit [3:0]  tu_lambda_idx;
    bit [15:0] tu_lambda;
    bit [15:0] tu_scale;
    logic signed [15:0] tu_coef [MAX_COEFS];
    logic signed [12:0] tu_level [MAX_COEFS];
    bit        tu_below [MAX_COEFS];
    bit        tu_clamped [MAX_COEFS];
    int        group_coded_cost [MAX_GROUPS];
    bit        group_coded_valid [MAX_GROUPS];
    int        group_zero_cost [MAX_GROUPS];
    int        group_last_pos [MAX_GROUPS];
    bit        group_coded [MAX_GROUPS];
    int        last_group;
    bit [9:0]  last_pos;
    longint    tu_cost;
    int        tu_serial;

    // Case counts
    int        count_tus;
    int        count_all_zero_tus;
    int        count_groups;
    int        count_groups_uncoded;
    int        count_groups_zeroed;
    int        count_levels_below_round;
    int        count_saturated_branches;
    int        count_below_chosen;
    int        count_below_sent;
    int        count_below_sent_clamped;

    // Expected outputs in order
    level_beat_t level_queue [$];
    cost_word_t  cost_queue [$];
    tu_summary_t summaries [$];

    function new();
      tu_serial = 0;
      count_tus = 0;
      count_all_zero_tus = 0;
      count_groups = 0;
      count_groups_uncoded = 0;
      count_groups_zeroed = 0;
      count_levels_below_round = 0;
      count_saturated_branches = 0;
      count_below_chosen = 0;
      count_below_sent = 0;
      count_below_sent_clamped = 0;
      third_candidate = 1'b0;
      foreach (rate_table[i]) rate_table[i] = '0;
      reset_state();
    endfunction

    // Apply a block reset, which leaves the rate table as it is
    function void reset_state();
      foreach (lambda_table[i]) lambda_table[i] = '0;
      foreach (scale_table[i]) scale_table[i] = '0;
      foreach (rate_last[i]) rate_last[i] = '0;
      rate_flag0 = '0;
      rate_flag1 = '0;
      malformed_count = 0;
      tu_count = 0;
      state = IDLE;
      command = '0;
      expected_beats = 0;
      beat_count = 0;
      packet_malformed = 1'b0;
      level_queue.delete();
      cost_queue.delete();
    endfunction

    function void mark_malformed();
      if (!packet_malformed && malformed_count < 65535) malformed_count++;
      packet_malformed = 1'b1;
    endfunction

    function bit [31:0] status_word();
      return {16'(tu_count), 16'(malformed_count)};
    endfunction

    function int config_beats(bit [7:0] code);
      case (code)
        8'h01: return 4;
        8'h02: return 16;
        8'h03: return 64;
        8'h04: return 3;
        8'h05: return 0;
        default: return -1;
      endcase
    endfunction

    function void write_config(bit [7:0] code, int beat, bit [63:0] data);
      case (code)
        8'h01: for (int j = 0; j < 4; j++) lambda_table[4 * beat + j] = data[16 * j +: 16];
        8'h02: for (int j = 0; j < 4; j++) scale_table[4 * beat + j] = data[16 * j +: 16];
        8'h03: rate_table[beat] = data;
        8'h04: begin
          if (beat < 2) begin
            for (int j = 0; j < 8; j++) rate_last[8 * beat + j] = data[8 * j +: 8];
          end else begin
            rate_flag0 = data[7:0];
            rate_flag1 = data[15:8];
          end
        end
        default: ;
      endcase
    endfunction

    // Take one beat that the block accepted
    function void take_beat(bit [63:0] data, bit first, bit last, bit cfg, bit [1:0] size,
                            bit [6:0] qp, bit [3:0] lambda_idx);
      if (first) begin
        close_packet();
        open_packet(data, last, cfg, size, qp, lambda_idx);
        return;
      end

      case (state)
        IDLE: begin

          // A run of stray beats ends only at the next coef_first
          packet_malformed = 1'b0;
          mark_malformed();
          state = STRAY;
        end
        STRAY: ;
        TU_BODY: begin
          for (int p = 0; p < 4; p++) tu_coef[4 * beat_count + p] = data[16 * p +: 16];
          beat_count++;
          if (beat_count == expected_beats) begin
            if (!last) mark_malformed();
            finish_tu();
            state = last ? IDLE : TU_SURPLUS;
          end else if (last) begin
            mark_malformed();
            finish_tu();
            state = IDLE;
          end
        end
        TU_SURPLUS: if (last) state = IDLE;
        CFG_BODY: begin
          write_config(command, beat_count, data);
          beat_count++;
          if (beat_count == expected_beats) begin
            if (!last) mark_malformed();
            state = last ? IDLE : CFG_SURPLUS;
          end else if (last) begin
            mark_malformed();
            state = IDLE;
          end
        end
        CFG_SURPLUS, CFG_UNKNOWN: if (last) state = IDLE;
        default: ;
      endcase
    endfunction

    // End the open packet when a new one starts
    function void close_packet();
      case (state)
        TU_BODY: begin
          mark_malformed();
          finish_tu();
        end
        CFG_BODY: mark_malformed();
        default: ;
      endcase
      state = IDLE;
    endfunction

    function void open_packet(bit [63:0] data, bit last, bit cfg, bit [1:0] size, bit [6:0] qp,
                              bit [3:0] lambda_idx);
      packet_malformed = 1'b0;
      beat_count = 0;

      // Configuration header
      if (cfg) begin
        command = data[7:0];
        expected_beats = config_beats(command);
        if (expected_beats < 0) begin
          mark_malformed();
          state = last ? IDLE : CFG_UNKNOWN;
          return;
        end
        if (command == 8'h05) cost_queue.push_back('{data: status_word(), status: 1'b1, tu_serial: -1});
        if (expected_beats == 0) begin
          if (!last) mark_malformed();
          state = last ? IDLE : CFG_SURPLUS;
        end else if (last) begin
          mark_malformed();
          state = IDLE;
        end else begin
          state = CFG_BODY;
        end
        return;
      end

      // TU header
      tu_count = (tu_count + 1) % 65536;
      tu_size = size;
      tu_qp = qp;
      tu_lambda_idx = lambda_idx;
      if (qp > 63) begin
        mark_malformed();
        qp = 63;
      end
      tu_lambda = lambda_table[lambda_idx];
      tu_scale = scale_table[qp];
      expected_beats = 4 << (2 * size);
      foreach (tu_coef[i]) tu_coef[i] = '0;
      for (int p = 0; p < 4; p++) tu_coef[p] = data[16 * p +: 16];
      beat_count = 1;
      if (last) begin
        mark_malformed();
        finish_tu();
        state = IDLE;
      end else begin
        state = TU_BODY;
      end
    endfunction

    // Run the trellis over one CG
    function void process_group(int group);
      quant_t    quant [16];
      bit [1:0]  decision [16][4];
      longint    path_cost [4];
      bit        path_valid [4];
      longint    next_cost [4];
      bit        next_valid [4];
      longint    unstarted;
      longint    branch_zero [4];
      longint    branch_one [4];
      longint    branch_start;
      bit [63:0] word;
      int        previous_class;
      int        state_index;
      int        start_k;
      longint    best_cost;
      bit        best_valid;

      // Quantize in reverse scan
      for (int k = 0; k < 16; k++) begin
        quant[k] = quantize(tu_coef[16 * group + scan_raster(15 - k)], tu_scale, tu_lambda, third_candidate);
        if (quant[k].level < quant[k].round_level) count_levels_below_round++;
        if (quant[k].below_wins) count_below_chosen++;
      end

      unstarted = 0;
      for (int s = 0; s < 4; s++) begin
        path_cost[s] = 0;
        path_valid[s] = 1'b0;
      end

      for (int k = 0; k < 16; k++) begin

        // Branch costs
        previous_class = (k == 0) ? 0 : quant[k - 1].level_class;
        word = rate_table[4 * k + previous_class];
        for (int s = 0; s < 4; s++) begin
          branch_zero[s] = sat16(quant[k].dist_zero + lambda_rate(tu_lambda, word[8 * s +: 8]));
          branch_one[s] = sat16(quant[k].dist_level
                                + lambda_rate(tu_lambda, word[32 + 8 * s +: 8] + quant[k].escape));
        end
        branch_start = sat16(quant[k].dist_level
                             + lambda_rate(tu_lambda, rate_last[15 - k] + quant[k].escape));
        if (branch_zero[0] == 65535) count_saturated_branches++;

        // Add, compare, select
        for (int s = 0; s < 4; s++) begin
          next_valid[s] = 1'b0;
          next_cost[s] = 0;
          decision[k][s] = 2'd0;
        end
        for (int s = 0; s < 4; s++) begin
          for (int input_index = 0; input_index < 3; input_index++) begin
            int from;
            bit candidate_valid;
            longint candidate_cost;
            from = (input_index == 0) ? (s >> 1) : (s >> 1) + 2;
            if (input_index == 2) begin
              if (s != 1) continue;
              candidate_valid = quant[k].nz;
              candidate_cost = unstarted + branch_start;
            end else begin
              candidate_valid = path_valid[from] && ((s & 1) == 0 || quant[k].nz);
              candidate_cost = path_cost[from] + (((s & 1) == 0) ? branch_zero[from] : branch_one[from]);
            end
            if (candidate_valid && (!next_valid[s] || candidate_cost < next_cost[s])) begin
              next_valid[s] = 1'b1;
              next_cost[s] = candidate_cost;
              decision[k][s] = 2'(input_index);
            end
          end
        end
        for (int s = 0; s < 4; s++) begin
          path_cost[s] = next_cost[s];
          path_valid[s] = next_valid[s];
        end
        unstarted = unstarted + quant[k].dist_zero;
      end

      // Coded cost
      best_valid = 1'b0;
      best_cost = 0;
      state_index = 0;
      for (int s = 0; s < 4; s++) begin
        if (path_valid[s] && (!best_valid || path_cost[s] < best_cost)) begin
          best_valid = 1'b1;
          best_cost = path_cost[s];
          state_index = s;
        end
      end
      group_coded_valid[group] = best_valid;
      group_coded_cost[group] = best_valid ? int'(best_cost) : 32'hFFFFF;
      group_zero_cost[group] = int'(unstarted);
      group_last_pos[group] = 0;
      for (int i = 0; i < 16; i++) begin
        tu_level[16 * group + i] = '0;
        tu_below[16 * group + i] = 1'b0;
        tu_clamped[16 * group + i] = 1'b0;
      end
      if (!best_valid) return;

      // Traceback
      start_k = -1;
      for (int k = 15; k >= 0 && start_k < 0; k--) begin
        int raster;
        raster = scan_raster(15 - k);
        if (state_index & 1) begin
          tu_level[16 * group + raster] = quant[k].negative ? -13'(quant[k].level) : 13'(quant[k].level);
          tu_below[16 * group + raster] = quant[k].below_wins;
          tu_clamped[16 * group + raster] = quant[k].clamped;
        end
        if (state_index == 1 && decision[k][1] == 2'd2) begin
          start_k = k;
        end else begin
          case (state_index)
            0: state_index = decision[k][0] ? 2 : 0;
            1: state_index = decision[k][1] ? 2 : 0;
            2: state_index = decision[k][2] ? 3 : 1;
            default: state_index = decision[k][3] ? 3 : 1;
          endcase
        end
      end
      group_last_pos[group] = 15 - start_k;
    endfunction

    // Choose the last CG and the TU cost, stepping through the CGs in the
    // zig-zag CG order of AVS2; n is the zig-zag position, g the raster number
    function void decide_groups(int groups);
      longint flag_zero;
      longint flag_coded;
      longint accumulated;
      longint zero_sum;
      longint best;
      longint candidate;
      int width;
      int g;
      int last_scan;

      width = 1;
      while (width * width < groups) width++;
      flag_zero = lambda_rate(tu_lambda, rate_flag0);
      flag_coded = lambda_rate(tu_lambda, rate_flag1);
      accumulated = 0;
      zero_sum = 0;
      best = 0;
      last_group = -1;
      last_scan = -1;
      for (int n = 0; n < groups; n++) begin
        g = group_raster(width, n);
        zero_sum = zero_sum + group_zero_cost[g];
        if (group_coded_valid[g]) begin
          candidate = longint'(group_coded_cost[g]) - group_zero_cost[g]
                      + lambda_rate(tu_lambda, 8 * (2 * floor_log2(n + 1) + 1)) + accumulated;
          if (candidate < best) begin
            last_group = g;
            last_scan = n;
            best = candidate;
          end
        end
        group_coded[g] = group_coded_valid[g]
                         && (longint'(group_coded_cost[g]) + flag_coded < longint'(group_zero_cost[g]) + flag_zero);
        accumulated = accumulated + (group_coded[g] ? longint'(group_coded_cost[g]) + flag_coded - group_zero_cost[g]
                                                    : flag_zero);
      end
      tu_cost = zero_sum + best;
      last_pos = (last_group < 0) ? 10'd0 : 10'(16 * last_group + group_last_pos[last_group]);

      // Zero the CGs that are not sent
      for (int n = 0; n < groups; n++) begin
        g = group_raster(width, n);
        count_groups++;
        if (!group_coded_valid[g]) count_groups_uncoded++;
        if (group_coded_valid[g] && (n > last_scan || (n < last_scan && !group_coded[g]))) count_groups_zeroed++;
        if (n > last_scan || (n < last_scan && !group_coded[g]))
          for (int i = 0; i < 16; i++) tu_level[16 * g + i] = '0;

        // Count the levels sent where Lf - 1 wins
        for (int i = 0; i < 16; i++) begin
          if (tu_level[16 * g + i] != 0 && tu_below[16 * g + i]) begin
            count_below_sent++;
            if (tu_clamped[16 * g + i]) count_below_sent_clamped++;
          end
        end
      end
      count_tus++;
      if (last_group < 0) count_all_zero_tus++;
    endfunction

    // Price a complete TU and queue its outputs
    function void finish_tu();
      int groups;
      int beats;
      level_beat_t beat;
      tu_summary_t summary;

      beats = 4 << (2 * tu_size);
      groups = beats / 4;
      for (int g = 0; g < groups; g++) process_group(g);
      decide_groups(groups);

      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int p = 0; p < 4; p++) beat.data[13 * p +: 13] = tu_level[16 * (b / 4) + 4 * (b % 4) + p];
        beat.first = (b == 0);
        beat.last = (b == beats - 1);
        beat.tu_size = tu_size;
        beat.last_pos = last_pos;
        beat.tu_serial = tu_serial;
        beat.beat = b;
        level_queue.push_back(beat);
      end
      cost_queue.push_back('{data: 32'(tu_cost), status: 1'b0, tu_serial: tu_serial});

      summary.serial = tu_serial;
      summary.tu_size = tu_size;
      summary.qp = tu_qp;
      summary.lambda_idx = tu_lambda_idx;
      summary.lambda = tu_lambda;
      summary.scale = tu_scale;
      summary.malformed = packet_malformed;
      summary.last_group = last_group;
      summary.last_pos = last_pos;
      summary.cost = 32'(tu_cost);
      summaries.push_back(summary);
      tu_serial++;
    endfunction

    function string case_counts();
      string below_result;
      below_result = third_candidate ? "wins" : "would win";
      return $sformatf("%0d TUs (%0d all zero), %0d CGs (%0d never started, %0d zeroed by the group decision), %0d levels below Lc, %0d saturated zero branches, %0d coefficients where Lf - 1 %s (%0d sent, %0d of them with Lf clamped)",
                       count_tus, count_all_zero_tus, count_groups, count_groups_uncoded, count_groups_zeroed,
                       count_levels_below_round, count_saturated_branches, count_below_chosen,
                       below_result, count_below_sent, count_below_sent_clamped);
    endfunction

  endclass

endpackage
