// Stimulus for the Brocket-RDOQ testbench

`timescale 1ns/1ps

package rdoq_stimulus_pkg;

  import rdoq_model_pkg::*;

  // Random streams
  localparam int STIMULUS = 0;
  localparam int SOURCE = 1;
  localparam int LEVEL_SINK = 2;
  localparam int COST_SINK = 3;

  // Coefficient styles
  localparam int STYLE_REAL = 0;
  localparam int STYLE_EXTREME = 1;
  localparam int STYLE_ROUND_ZERO = 2;
  localparam int STYLE_SPARSE = 3;
  localparam int STYLE_HALF = 4;
  localparam int STYLE_FULL = 5;
  localparam int STYLE_COUNT = 6;

  typedef struct packed {
    bit [63:0] data;
    bit        first;
    bit        last;
    bit        cfg;
    bit [1:0]  tu_size;
    bit [6:0]  qp;
    bit [3:0]  lambda_idx;
    bit        after_reset;
    bit [7:0]  idle_before;
  } source_beat_t;

  class rdoq_stimulus;

    bit [63:0]          random_state [4];
    bit                 scramble_sideband;
    source_beat_t       queue [$];
    int                 tus_queued;
    int                 next_idle;

    // Tables as last sent
    logic signed [15:0] coef_buffer [MAX_COEFS];
    bit [15:0]          lambda_values [16];
    bit [15:0]          scale_values [64];
    bit [63:0]          rate_words [64];
    bit [7:0]           last_rates [16];
    bit [7:0]           flag_zero;
    bit [7:0]           flag_coded;
    bit [63:0]          config_payload [80];

    function new(int seed);
      foreach (random_state[i])
        random_state[i] = 64'h9E37_79B9_7F4A_7C15 * (64'(seed) + 1) + 64'(i + 1) * 64'h1234_5678_9ABC_DEF1;
      for (int i = 0; i < 64; i++) void'(draw(i % 4));
      scramble_sideband = 1'b0;
      tus_queued = 0;
      next_idle = 0;
      foreach (coef_buffer[i]) coef_buffer[i] = '0;
      foreach (lambda_values[i]) lambda_values[i] = '0;
      foreach (scale_values[i]) scale_values[i] = '0;
      foreach (rate_words[i]) rate_words[i] = '0;
      foreach (last_rates[i]) last_rates[i] = '0;
      foreach (config_payload[i]) config_payload[i] = '0;
      flag_zero = '0;
      flag_coded = '0;
    endfunction

    // Draw from one random stream
    function int unsigned draw(int stream);
      bit [63:0] x;
      x = random_state[stream];
      x = x ^ (x >> 12);
      x = x ^ (x << 25);
      x = x ^ (x >> 27);
      random_state[stream] = x;
      return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
    endfunction

    function int below(int stream, int limit);
      return int'(draw(stream) % limit);
    endfunction

    function bit [63:0] random_word(int stream);
      return {draw(stream), draw(stream)};
    endfunction

    // Queue one beat; sideband other than on a first beat is ignored by the block
    function void push_beat(bit [63:0] data, bit first, bit last, bit cfg, bit [1:0] tu_size, bit [6:0] qp,
                            bit [3:0] lambda_idx, bit after_reset = 1'b0);
      source_beat_t beat;
      beat.data = data;
      beat.first = first;
      beat.last = last;
      beat.after_reset = after_reset;
      beat.idle_before = 8'(next_idle);
      next_idle = 0;
      if (first || !scramble_sideband) begin
        beat.cfg = cfg;
        beat.tu_size = tu_size;
        beat.qp = qp;
        beat.lambda_idx = lambda_idx;
      end else begin
        beat.cfg = 1'(draw(STIMULUS));
        beat.tu_size = 2'(draw(STIMULUS));
        beat.qp = 7'(draw(STIMULUS));
        beat.lambda_idx = 4'(draw(STIMULUS));
      end
      queue.push_back(beat);
    endfunction

    // Hold the next queued beat back for a number of idle cycles
    function void idle(int cycles);
      next_idle = (cycles > 255) ? 255 : cycles;
    endfunction

    function void stray_beat();
      push_beat(random_word(STIMULUS), 1'b0, 1'b0, 1'b0, 2'd0, 7'd0, 4'd0);
    endfunction

    // Coefficient that quantizes near a level given in sixteenths
    function logic signed [15:0] coef_for_level(int sixteenths, int scale, bit negative);
      longint magnitude;
      if (scale == 0) magnitude = below(STIMULUS, 32768);
      else magnitude = (longint'(sixteenths) * 4096) / scale;
      if (magnitude > 32767) magnitude = 32767;
      return negative ? -16'(magnitude) : 16'(magnitude);
    endfunction

    // Smallest coefficient whose product with the scale reaches a target
    function logic signed [15:0] coef_for_product(longint product, int scale, bit negative);
      longint magnitude;
      magnitude = (scale == 0) ? 32767 : (product + scale - 1) / scale;
      if (magnitude > 32767) magnitude = 32767;
      return negative ? -16'(magnitude) : 16'(magnitude);
    endfunction

    // Coefficients where Lf - 1 can win
    // Lf - 1 ties with Lf where Lf is 2^m + 1, p is within 1/64 level of Lf and lambda is
    // near 65,535, or where Lf is clamped at 4,095 with both distortions saturated. The
    // product is rounded up to a multiple of the scale, so only scales of a power of two or
    // below 1,024 place it close enough. Near misses lie beside both kinds, and small
    // levels make the CGs worth coding.
    function void third_candidate_coefficients(int size, int qp);
      int scale;
      int exponent;
      longint target;

      scale = scale_values[qp];
      foreach (coef_buffer[i]) coef_buffer[i] = '0;
      for (int i = 0; i < (16 << (2 * size)); i++) begin
        exponent = 1 + below(STIMULUS, 11);
        case (below(STIMULUS, 10))
          0, 1, 2, 3: target = ((64'd1 << exponent) + 1) * 65536;
          4: target = (((64'd1 << exponent) + below(STIMULUS, 2)) * 65536) + 1024 * (1 + below(STIMULUS, 2));
          5, 6: target = (4095 + below(STIMULUS, 8)) * 65536 + below(STIMULUS, 65536);
          7: target = 2 * 65536;
          8: target = (1 + below(STIMULUS, 8)) * 65536 + below(STIMULUS, 65536);
          default: target = 0;
        endcase
        coef_buffer[i] = coef_for_product(target, scale, 1'(draw(STIMULUS)));
      end
    endfunction

    // Fill the coefficient buffer of one TU, in arrival order
    function void make_coefficients(int size, int style, int qp);
      int width;
      int scale;
      int row;
      int column;
      int zero_percent;
      int sixteenths;

      width = 4 << size;
      scale = scale_values[(qp > 63) ? 63 : qp];
      foreach (coef_buffer[i]) coef_buffer[i] = '0;
      for (int i = 0; i < width * width; i++) begin
        row = 4 * ((i / 16) / (width / 4)) + (i % 16) / 4;
        column = 4 * ((i / 16) % (width / 4)) + i % 4;
        case (style)
          STYLE_REAL: begin
            zero_percent = 35 + 60 * (row + column) / (2 * width - 1);
            if (below(STIMULUS, 100) < zero_percent) sixteenths = below(STIMULUS, 2) ? 0 : below(STIMULUS, 8);
            else if (below(STIMULUS, 100) < 2) sixteenths = below(STIMULUS, 65536);
            else sixteenths = 8 + below(STIMULUS, 16 << below(STIMULUS, 5));
            coef_buffer[i] = coef_for_level(sixteenths, scale, 1'(draw(STIMULUS)));
          end
          STYLE_EXTREME: begin
            case (below(STIMULUS, 8))
              0: coef_buffer[i] = 16'sd0;
              1: coef_buffer[i] = draw(STIMULUS) % 2 ? 16'sd1 : -16'sd1;
              2: coef_buffer[i] = 16'sd32767;
              3: coef_buffer[i] = -16'sd32768;
              4: coef_buffer[i] = -16'sd32767;
              5: coef_buffer[i] = 16'(draw(STIMULUS));
              default: coef_buffer[i] = coef_for_level(below(STIMULUS, 64), scale, 1'(draw(STIMULUS)));
            endcase
          end
          STYLE_ROUND_ZERO: coef_buffer[i] = coef_for_level(below(STIMULUS, 8), scale, 1'(draw(STIMULUS)));
          STYLE_SPARSE: begin
            if (below(STIMULUS, 100) < 8) sixteenths = 8 + below(STIMULUS, 40);
            else sixteenths = below(STIMULUS, 4) ? 0 : below(STIMULUS, 8);
            coef_buffer[i] = coef_for_level(sixteenths, scale, 1'(draw(STIMULUS)));
          end
          STYLE_HALF: begin
            if (below(STIMULUS, 100) < 30) sixteenths = below(STIMULUS, 8);
            else sixteenths = 16 * (1 + below(STIMULUS, 3)) + 8 + below(STIMULUS, 5);
            coef_buffer[i] = coef_for_level(sixteenths, scale, 1'(draw(STIMULUS)));
          end
          default: coef_buffer[i] = 16'(draw(STIMULUS));
        endcase
      end
    endfunction

    // Queue a TU from the coefficient buffer, with a chosen beat count and termination
    function void tu_beats(int size, int qp, int lambda_idx, int beats, bit terminate);
      bit [63:0] data;
      for (int b = 0; b < beats; b++) begin
        for (int p = 0; p < 4; p++)
          data[16 * p +: 16] = (b < MAX_BEATS) ? coef_buffer[4 * b + p] : 16'(draw(STIMULUS));
        push_beat(data, b == 0, terminate && b == beats - 1, 1'b0, 2'(size), 7'(qp), 4'(lambda_idx));
      end
      tus_queued++;
    endfunction

    function void tu(int size, int qp, int lambda_idx);
      tu_beats(size, qp, lambda_idx, 4 << (2 * size), 1'b1);
    endfunction

    function void random_tu(int size, int style);
      int qp;
      qp = below(STIMULUS, 64);
      make_coefficients(size, style, qp);
      tu(size, qp, below(STIMULUS, 16));
    endfunction

    function int random_size();
      int choice;
      choice = below(STIMULUS, 100);
      if (choice < 30) return 0;
      if (choice < 60) return 1;
      if (choice < 88) return 2;
      return 3;
    endfunction

    // One malformed packet of a random kind
    function void random_malformed();
      int size;
      int beats;
      size = random_size();
      beats = 4 << (2 * size);
      make_coefficients(size, STYLE_REAL, 30);
      case (below(STIMULUS, 6))
        0: tu_beats(size, 30, below(STIMULUS, 16), 1 + below(STIMULUS, beats - 1), 1'b1);
        1: tu_beats(size, 30, below(STIMULUS, 16), 1 + below(STIMULUS, beats - 1), 1'b0);
        2: tu_beats(size, 30, below(STIMULUS, 16), beats + below(STIMULUS, 6), 1'b0);
        3: tu_beats(size, 30, below(STIMULUS, 16), beats + 1 + below(STIMULUS, 6), 1'b1);
        4: tu(size, 64 + below(STIMULUS, 64), below(STIMULUS, 16));
        default: begin
          status();
          for (int b = 0; b <= below(STIMULUS, 4); b++) stray_beat();
        end
      endcase
    endfunction

    // One nonzero coefficient at a scan position of one CG
    function void single_coefficient_tu(int size, int group, int position, int sixteenths, int lambda_idx);
      foreach (coef_buffer[i]) coef_buffer[i] = '0;
      coef_buffer[16 * group + scan_raster(position)] = coef_for_level(sixteenths, scale_values[30],
                                                                       1'(draw(STIMULUS)));
      tu(size, 30, lambda_idx);
    endfunction

    // Payload of a command from the tables, followed by random surplus beats
    function void build_payload(bit [7:0] command);
      foreach (config_payload[b]) config_payload[b] = random_word(STIMULUS);
      case (command)
        8'h01: for (int b = 0; b < 4; b++)
          config_payload[b] = {lambda_values[4 * b + 3], lambda_values[4 * b + 2], lambda_values[4 * b + 1],
                               lambda_values[4 * b]};
        8'h02: for (int b = 0; b < 16; b++)
          config_payload[b] = {scale_values[4 * b + 3], scale_values[4 * b + 2], scale_values[4 * b + 1],
                               scale_values[4 * b]};
        8'h03: for (int b = 0; b < 64; b++) config_payload[b] = rate_words[b];
        8'h04: begin
          for (int b = 0; b < 2; b++)
            for (int j = 0; j < 8; j++) config_payload[b][8 * j +: 8] = last_rates[8 * b + j];
          config_payload[2][15:0] = {flag_coded, flag_zero};
        end
        default: ;
      endcase
    endfunction

    // Queue a configuration packet with a chosen payload length and termination
    function void config_packet(bit [7:0] command, int beats, bit terminate = 1'b1, bit after_reset = 1'b0);
      bit [63:0] header;
      build_payload(command);
      header = random_word(STIMULUS);
      header[7:0] = command;
      push_beat(header, 1'b1, terminate && beats == 0, 1'b1, 2'(draw(STIMULUS)), 7'(draw(STIMULUS)),
                4'(draw(STIMULUS)), after_reset);
      for (int b = 0; b < beats; b++)
        push_beat(config_payload[b], 1'b0, terminate && b == beats - 1, 1'b0, 2'd0, 7'd0, 4'd0);
    endfunction

    function void status();
      config_packet(8'h05, 0);
    endfunction

    function void load_tables(bit after_reset = 1'b0);
      config_packet(8'h01, 4, 1'b1, after_reset);
      config_packet(8'h02, 16);
      config_packet(8'h03, 64);
      config_packet(8'h04, 3);
    endfunction

    // Table sets
    function void realistic_tables();
      int factor [6];
      factor = '{64, 57, 51, 45, 40, 36};
      for (int e = 0; e < 16; e++)
        lambda_values[e] = 16'((1 << (8 + e / 2)) + below(STIMULUS, 1 << (7 + e / 2)));
      for (int qp = 0; qp < 64; qp++)
        scale_values[qp] = 16'(((51000 * factor[qp % 6]) / 64) >> (qp / 6));
      for (int word = 0; word < 64; word++)
        for (int s = 0; s < 4; s++) begin
          rate_words[word][8 * s +: 8] = 8'(4 + below(STIMULUS, 20) + ((s >= 2) ? 4 : 0));
          rate_words[word][32 + 8 * s +: 8] = 8'(12 + 6 * (word % 4) + below(STIMULUS, 32));
        end
      for (int i = 0; i < 16; i++) last_rates[i] = 8'(10 + below(STIMULUS, 50));
      flag_zero = 8'(2 + below(STIMULUS, 20));
      flag_coded = 8'(4 + below(STIMULUS, 30));
    endfunction

    function void random_tables();
      for (int e = 0; e < 16; e++) lambda_values[e] = 16'(draw(STIMULUS) >> below(STIMULUS, 32));
      for (int qp = 0; qp < 64; qp++) scale_values[qp] = 16'(draw(STIMULUS) >> below(STIMULUS, 32));
      for (int word = 0; word < 64; word++) rate_words[word] = random_word(STIMULUS);
      for (int i = 0; i < 16; i++) last_rates[i] = 8'(draw(STIMULUS));
      flag_zero = 8'(draw(STIMULUS));
      flag_coded = 8'(draw(STIMULUS));
    endfunction

    // Lambda near 65,535, scales that place p exactly, cheap nonzero levels after a nonzero
    function void third_candidate_tables();
      bit [15:0] lambdas [16];
      bit [15:0] scales [8];
      lambdas = '{16'd65535, 16'd65535, 16'd65535, 16'd65534, 16'd65533, 16'd65531, 16'd65527, 16'd65521,
                  16'd65520, 16'd60000, 16'd256, 16'd1024, 16'd4096, 16'd16384, 16'd32768, 16'd0};
      scales = '{16'd32768, 16'd16384, 16'd8192, 16'd4096, 16'd2048, 16'd1024, 16'd1000, 16'd65535};
      realistic_tables();
      foreach (lambda_values[e]) lambda_values[e] = lambdas[e];
      foreach (scales[qp]) scale_values[qp] = scales[qp];
      for (int word = 0; word < 64; word++)
        for (int s = 0; s < 4; s++) begin
          rate_words[word][8 * s +: 8] = 8'(8 + below(STIMULUS, 24));
          rate_words[word][32 + 8 * s +: 8] = 8'((s % 2) ? below(STIMULUS, 4) : 4 + below(STIMULUS, 16));
        end
      foreach (last_rates[i]) last_rates[i] = 8'(below(STIMULUS, 12));
      flag_zero = 8'(below(STIMULUS, 8));
      flag_coded = 8'(below(STIMULUS, 8));
    endfunction

    function void flat_tables(bit [15:0] lambda, bit [15:0] scale, bit [7:0] rate);
      foreach (lambda_values[e]) lambda_values[e] = lambda;
      foreach (scale_values[qp]) scale_values[qp] = scale;
      foreach (rate_words[word]) rate_words[word] = {8{rate}};
      foreach (last_rates[i]) last_rates[i] = rate;
      flag_zero = rate;
      flag_coded = rate;
    endfunction

  endclass

endpackage
