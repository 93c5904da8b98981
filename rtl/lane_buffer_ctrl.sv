// Lane buffer control

module lane_buffer_ctrl (
  input  logic              clk,
  input  logic              rst,

  output logic              in_free,
  input  logic              in_valid,
  output logic              in_ready,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [63:0]       in_data,
  input  logic [1:0]        in_tu_size,
  input  logic [15:0]       in_scale,
  input  logic [15:0]       in_lambda,
  output logic              busy,
  output logic              active,

  output logic              cg_valid,
  input  logic              cg_ready,
  output logic [255:0]      cg_coef,
  output logic [5:0]        cg_index,
  output logic              cg_half,
  output logic              cg_first,
  output logic              cg_last,
  output logic [15:0]       cg_lambda,
  output logic [15:0]       cg_scale,

  input  logic              wb_valid,
  input  logic [207:0]      wb_level,
  input  logic [5:0]        wb_index,
  input  logic              wb_half,

  input  logic              decided,
  input  logic              decided_half,
  input  logic [1:0]        last_cg_valid,
  input  logic [1:0][5:0]   last_cg,
  input  logic [1:0][9:0]   last_pos,
  input  logic [1:0][63:0]  coded,
  output logic [1:0][1:0]   half_size,
  output logic [1:0][15:0]  half_lambda,

  output logic              buf_req_ce,
  output logic              buf_req_we,
  output logic [7:0]        buf_req_addr,
  output logic [127:0]      buf_req_wdata,
  input  logic [127:0]      buf_rdata,

  output logic              lvl_valid,
  input  logic              lvl_ready,
  output logic              lvl_first,
  output logic              lvl_last,
  output logic [51:0]       lvl_data,
  output logic [1:0]        lvl_tu_size,
  output logic [9:0]        lvl_last_pos
);

  localparam logic [2:0] FREE    = 3'd0;
  localparam logic [2:0] FILLING = 3'd1;
  localparam logic [2:0] FULL    = 3'd2;
  localparam logic [2:0] TRELLIS = 3'd3;
  localparam logic [2:0] DECIDED = 3'd4;
  localparam logic [2:0] OUTPUT  = 3'd5;

  // Key of a CG in the zig-zag CG order, from its raster number in a grid of
  // 2^size CGs a side: {diagonal, step inside the diagonal}
  function automatic logic [6:0] group_scan_key(input logic [1:0] size, input logic [5:0] g);
    logic [2:0] row;
    logic [2:0] col;
    logic [3:0] diag;
    case (size)
      2'd3:    begin row = g[5:3];         col = g[2:0];         end
      2'd2:    begin row = {1'b0, g[3:2]}; col = {1'b0, g[1:0]}; end
      2'd1:    begin row = {2'b0, g[1]};   col = {2'b0, g[0]};   end
      default: begin row = 3'd0;           col = 3'd0;           end
    endcase
    diag = {1'b0, row} + {1'b0, col};
    return {diag, diag[0] ? row : col};
  endfunction

  // Half descriptors
  logic [1:0][2:0]    state_q;
  logic [1:0][2:0]    state_next;
  logic [1:0][1:0]    size_q;
  logic [1:0][15:0]   lambda_q;
  logic [1:0][15:0]   scale_q;
  logic [1:0]         wb_done_q;
  logic               busy_q;
  logic               busy_next;
  logic               in_free_q;
  logic               in_ready_q;

  // Fill side
  logic               beat_take;
  logic [7:0]         beat;
  logic               fill_ptr_q;
  logic               fill_ptr_next;
  logic [7:0]         fill_beat_q;
  logic [1:0][63:0]   fill_lo_q;
  logic [1:0][63:0]   fill_hi_q;
  logic [1:0][7:0]    fill_addr_q;
  logic [1:0]         fill_last_q;
  logic [1:0]         fill_full_q;
  logic [1:0]         fill_full_next;
  logic               fill_wp_q;
  logic               fill_wp_next;
  logic               fill_rp_q;
  logic               fill_push;

  // Write-back side
  logic [103:0]       wb_hi_q;
  logic               wb_hi_half_q;
  logic [5:0]         wb_hi_index_q;
  logic               wb_hi_pending_q;

  // Trellis read side
  logic               rd_active_q;
  logic               rd_half_q;
  logic [5:0]         rd_g_q;
  logic [5:0]         rd_max_g_q;
  logic               rd_w_q;
  logic               rd_start;
  logic [255:0]       slot_coef_q;
  logic [5:0]         slot_index_q;
  logic               slot_half_q;
  logic               slot_first_q;
  logic               slot_last_q;
  logic [1:0]         ld_issued_q;
  logic [1:0]         ld_count_q;
  logic               cg_valid_q;
  logic               cg_take;

  // Output side
  logic               out_active_q;
  logic               out_half_q;
  logic [5:0]         out_g_q;
  logic [5:0]         out_max_g_q;
  logic [1:0]         out_size_q;
  logic [3:0]         out_diag;
  logic [2:0]         out_step;
  logic [3:0]         last_diag;
  logic [2:0]         last_step;
  logic               out_after_last;
  logic               out_w_q;
  logic               out_start;
  logic               out_zero;
  logic [2:0]         out_used_q;
  logic [4:0][103:0]  ofifo_data_q;
  logic [4:0]         ofifo_first_q;
  logic [4:0]         ofifo_last_q;
  logic [4:0]         ofifo_half_q;
  logic [2:0]         ofifo_wp_q;
  logic [2:0]         ofifo_rp_q;
  logic [2:0]         ofifo_count_q;
  logic               ofifo_push;
  logic               ofifo_pop;
  logic [103:0]       ofifo_word;
  logic [103:0]       head_data;
  logic               head_first;
  logic               head_last;
  logic               head_half;
  logic               beat_sub_q;
  logic               beat_load;
  logic               beat_hold;
  logic               reads_open;
  logic               last_in_flight;
  logic               lvl_done;
  logic               lvl_valid_q;
  logic               lvl_first_q;
  logic               lvl_last_q;
  logic               lvl_half_q;
  logic [51:0]        lvl_data_q;
  logic [1:0]         lvl_tu_size_q;
  logic [9:0]         lvl_last_pos_q;

  // Read tags, aligned with the buffer read data
  logic [2:0]         tag_valid_q;
  logic [2:0]         tag_out_q;
  logic [2:0]         tag_w_q;
  logic [2:0]         tag_zero_q;
  logic [2:0]         tag_first_q;
  logic [2:0]         tag_last_q;
  logic [2:0]         tag_half_q;

  // Port schedule
  logic               tr_req;
  logic               out_req;
  logic               fill_req;
  logic               grant_wb0;
  logic               grant_wb1;
  logic               grant_tr;
  logic               grant_out;
  logic               grant_fill;
  logic [127:0]       wb_word_lo;
  logic [127:0]       wb_word_hi;

  // Sign-extend 13-bit levels into 16-bit slots
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      wb_word_lo[16*j +: 16] = {{3{wb_level[13*j + 12]}}, wb_level[13*j +: 13]};
      wb_word_hi[16*j +: 16] = {{3{wb_hi_q[13*j + 12]}}, wb_hi_q[13*j +: 13]};
    end
  end

  // Arbitrate the buffer port
  assign tr_req   = rd_active_q && !cg_valid_q && ld_issued_q != 2'd2;
  assign out_req  = out_active_q && out_used_q != 3'd5;
  assign fill_req = fill_full_q[fill_rp_q];

  assign grant_wb0  = wb_valid;
  assign grant_wb1  = !wb_valid && wb_hi_pending_q;
  assign grant_tr   = !wb_valid && !wb_hi_pending_q && tr_req;
  assign grant_out  = !wb_valid && !wb_hi_pending_q && !tr_req && out_req;
  assign grant_fill = !wb_valid && !wb_hi_pending_q && !tr_req && !out_req && fill_req;

  assign buf_req_ce = grant_wb0 || grant_wb1 || grant_tr || grant_out || grant_fill;
  assign buf_req_we = grant_wb0 || grant_wb1 || grant_fill;

  always_comb begin
    if (grant_wb0) begin
      buf_req_addr = {wb_half, wb_index, 1'b0};
    end else if (grant_wb1) begin
      buf_req_addr = {wb_hi_half_q, wb_hi_index_q, 1'b1};
    end else if (grant_tr) begin
      buf_req_addr = {rd_half_q, rd_g_q, rd_w_q};
    end else if (grant_out) begin
      buf_req_addr = {out_half_q, out_g_q, out_w_q};
    end else begin
      buf_req_addr = fill_addr_q[fill_rp_q];
    end
  end

  always_comb begin
    if (grant_wb0) begin
      buf_req_wdata = wb_word_lo;
    end else if (grant_wb1) begin
      buf_req_wdata = wb_word_hi;
    end else begin
      buf_req_wdata = {fill_hi_q[fill_rp_q], fill_lo_q[fill_rp_q]};
    end
  end

  // Half states
  assign beat_take = in_valid && in_ready;
  assign rd_start  = !rd_active_q && state_q[rd_half_q] == FULL;
  assign out_start = !out_active_q && state_q[out_half_q] == DECIDED && wb_done_q[out_half_q];
  assign lvl_done  = lvl_valid_q && lvl_ready && lvl_last_q;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      state_next[h] = state_q[h];
      case (state_q[h])
        FREE: begin
          if (beat_take && in_first && fill_ptr_q == h[0]) begin
            state_next[h] = FILLING;
          end
        end
        FILLING: begin
          if (grant_fill && fill_last_q[fill_rp_q] && fill_addr_q[fill_rp_q][7] == h[0]) begin
            state_next[h] = FULL;
          end
        end
        FULL: begin
          if (rd_start && rd_half_q == h[0]) begin
            state_next[h] = TRELLIS;
          end
        end
        TRELLIS: begin
          if (decided && decided_half == h[0]) begin
            state_next[h] = DECIDED;
          end
        end
        DECIDED: begin
          if (out_start && out_half_q == h[0]) begin
            state_next[h] = OUTPUT;
          end
        end
        default: begin
          if (lvl_done && lvl_half_q == h[0]) begin
            state_next[h] = FREE;
          end
        end
      endcase
    end
  end

  always_comb begin
    busy_next = 1'b0;
    for (int h = 0; h < 2; h++) begin
      if (state_next[h] == FILLING || state_next[h] == FULL || state_next[h] == TRELLIS) begin
        busy_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q   <= {FREE, FREE};
      busy_q    <= 1'b0;
      in_free_q <= 1'b1;
    end else begin
      state_q   <= state_next;
      busy_q    <= busy_next;
      in_free_q <= state_next[fill_ptr_next] == FREE;
    end
  end

  // Latch the TU sideband
  always_ff @(posedge clk) begin
    if (beat_take && in_first) begin
      size_q[fill_ptr_q]   <= in_tu_size;
      lambda_q[fill_ptr_q] <= in_lambda;
      scale_q[fill_ptr_q]  <= in_scale;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_done_q <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (beat_take && in_first && fill_ptr_q == h[0]) begin
          wb_done_q[h] <= 1'b0;
        end else if (grant_wb1 && wb_hi_index_q == 6'd0 && wb_hi_half_q == h[0]) begin
          wb_done_q[h] <= 1'b1;
        end
      end
    end
  end

  // Assemble two beats into one word
  assign beat          = in_first ? 8'd0 : fill_beat_q;
  assign fill_push     = beat_take && beat[0];
  assign fill_ptr_next = fill_ptr_q ^ (beat_take && in_last);
  assign fill_wp_next  = fill_wp_q ^ fill_push;

  always_comb begin
    fill_full_next = fill_full_q;
    if (grant_fill) begin
      fill_full_next[fill_rp_q] = 1'b0;
    end
    if (fill_push) begin
      fill_full_next[fill_wp_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ptr_q  <= 1'b0;
      fill_beat_q <= 8'd0;
      fill_full_q <= 2'b00;
      fill_wp_q   <= 1'b0;
      fill_rp_q   <= 1'b0;
      in_ready_q  <= 1'b1;
    end else begin
      fill_ptr_q  <= fill_ptr_next;
      fill_full_q <= fill_full_next;
      fill_wp_q   <= fill_wp_next;
      in_ready_q  <= !fill_full_next[fill_wp_next];
      if (beat_take) begin
        fill_beat_q <= beat + 8'd1;
      end
      if (grant_fill) begin
        fill_rp_q <= !fill_rp_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take && !beat[0]) begin
      fill_lo_q[fill_wp_q] <= in_data;
    end
    if (fill_push) begin
      fill_hi_q[fill_wp_q]   <= in_data;
      fill_addr_q[fill_wp_q] <= {fill_ptr_q, beat[7:2], beat[1]};
      fill_last_q[fill_wp_q] <= in_last;
    end
  end

  // Hold the upper write-back word for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_hi_pending_q <= 1'b0;
    end else if (grant_wb0) begin
      wb_hi_pending_q <= 1'b1;
    end else if (grant_wb1) begin
      wb_hi_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_wb0) begin
      wb_hi_q       <= wb_level[207:104];
      wb_hi_half_q  <= wb_half;
      wb_hi_index_q <= wb_index;
    end
  end

  // Read the CGs of a TU in reverse order
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_active_q <= 1'b0;
      rd_half_q   <= 1'b0;
      rd_w_q      <= 1'b0;
    end else if (rd_start) begin
      rd_active_q <= 1'b1;
      rd_w_q      <= 1'b0;
    end else if (grant_tr) begin
      rd_w_q <= !rd_w_q;
      if (rd_w_q && rd_g_q == 6'd0) begin
        rd_active_q <= 1'b0;
        rd_half_q   <= !rd_half_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_start) begin
      rd_g_q     <= 6'((7'd1 << (2 * size_q[rd_half_q])) - 7'd1);
      rd_max_g_q <= 6'((7'd1 << (2 * size_q[rd_half_q])) - 7'd1);
    end else if (grant_tr && rd_w_q) begin
      rd_g_q <= rd_g_q - 6'd1;
    end
  end

  // Stage one CG for the quantizer, which keeps its own copy from the transfer on
  always_ff @(posedge clk) begin
    if (grant_tr && !rd_w_q) begin
      slot_index_q <= rd_g_q;
      slot_half_q  <= rd_half_q;
      slot_first_q <= rd_g_q == rd_max_g_q;
      slot_last_q  <= rd_g_q == 6'd0;
    end
    if (tag_valid_q[2] && !tag_out_q[2] && tag_w_q[2]) begin
      slot_coef_q[255:128] <= buf_rdata;
    end
    if (tag_valid_q[2] && !tag_out_q[2] && !tag_w_q[2]) begin
      slot_coef_q[127:0] <= buf_rdata;
    end
  end

  assign cg_take = cg_valid_q && cg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ld_issued_q <= 2'd0;
      ld_count_q  <= 2'd0;
      cg_valid_q  <= 1'b0;
    end else if (ld_count_q == 2'd2) begin
      ld_issued_q <= 2'd0;
      ld_count_q  <= 2'd0;
      cg_valid_q  <= 1'b1;
    end else begin
      if (grant_tr) begin
        ld_issued_q <= ld_issued_q + 2'd1;
      end
      if (tag_valid_q[2] && !tag_out_q[2]) begin
        ld_count_q <= ld_count_q + 2'd1;
      end
      if (cg_take) begin
        cg_valid_q <= 1'b0;
      end
    end
  end

  // Read a decided half in arrival order. A CG is sent as zeros when it comes
  // after the last CG in the zig-zag CG order, or before it with coded = 0.
  // In that order CGs go by diagonal (row + column), and inside an odd
  // diagonal by row, inside an even one by column.
  always_comb begin
    {out_diag, out_step} = group_scan_key(out_size_q, out_g_q);
    {last_diag, last_step} = group_scan_key(out_size_q, last_cg[out_half_q]);
  end

  assign out_after_last = out_diag > last_diag || (out_diag == last_diag && out_step > last_step);

  assign out_zero = !last_cg_valid[out_half_q]
                 || out_after_last
                 || (out_g_q != last_cg[out_half_q] && !coded[out_half_q][out_g_q]);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_active_q <= 1'b0;
      out_half_q   <= 1'b0;
      out_w_q      <= 1'b0;
    end else if (out_start) begin
      out_active_q <= 1'b1;
      out_w_q      <= 1'b0;
    end else if (grant_out) begin
      out_w_q <= !out_w_q;
      if (out_w_q && out_g_q == out_max_g_q) begin
        out_active_q <= 1'b0;
        out_half_q   <= !out_half_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_start) begin
      out_g_q     <= 6'd0;
      out_size_q  <= size_q[out_half_q];
      out_max_g_q <= 6'((7'd1 << (2 * size_q[out_half_q])) - 7'd1);
    end else if (grant_out && out_w_q) begin
      out_g_q <= out_g_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= 3'b000;
    end else begin
      tag_valid_q <= {tag_valid_q[1:0], grant_tr || grant_out};
    end
  end

  always_ff @(posedge clk) begin
    tag_out_q   <= {tag_out_q[1:0], grant_out};
    tag_w_q     <= {tag_w_q[1:0], grant_out ? out_w_q : rd_w_q};
    tag_zero_q  <= {tag_zero_q[1:0], out_zero};
    tag_first_q <= {tag_first_q[1:0], out_g_q == 6'd0 && !out_w_q};
    tag_last_q  <= {tag_last_q[1:0], out_g_q == out_max_g_q && out_w_q};
    tag_half_q  <= {tag_half_q[1:0], out_half_q};
  end

  // Queue output words as two beats of 13-bit levels. Five words cover the read latency
  // and the four cycles per CG that write-back and trellis reads can take from the port.
  assign ofifo_push = tag_valid_q[2] && tag_out_q[2];

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ofifo_word[13*c +: 13] = tag_zero_q[2] ? 13'd0 : buf_rdata[16*c +: 13];
    end
  end

  always_ff @(posedge clk) begin
    if (ofifo_push) begin
      ofifo_data_q[ofifo_wp_q]  <= ofifo_word;
      ofifo_first_q[ofifo_wp_q] <= tag_first_q[2];
      ofifo_last_q[ofifo_wp_q]  <= tag_last_q[2];
      ofifo_half_q[ofifo_wp_q]  <= tag_half_q[2];
    end
  end

  // Pick the queue head
  // The pointer never passes 4; the loop keeps synthesis from reading an
  // undefined sixth to eighth entry.
  always_comb begin
    head_data  = '0;
    head_first = 1'b0;
    head_last  = 1'b0;
    head_half  = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (ofifo_rp_q == 3'(i)) begin
        head_data  = ofifo_data_q[i];
        head_first = ofifo_first_q[i];
        head_last  = ofifo_last_q[i];
        head_half  = ofifo_half_q[i];
      end
    end
  end

  // Hold the first beat of a TU until the queue is full or the whole TU is read.
  // This keeps the beats of a TU back to back on the level bus.
  // A TU's last word counts as read once it has left the first tag stage,
  // because from there it reaches the queue before the TU's beat 2 is due.
  assign last_in_flight = tag_valid_q[0] && tag_out_q[0] && tag_last_q[0];
  assign reads_open     = (out_active_q && out_half_q == head_half) || last_in_flight;
  assign beat_hold  = head_first && !beat_sub_q && ofifo_count_q != 3'd5 && reads_open;
  assign beat_load  = (!lvl_valid_q || lvl_ready) && ofifo_count_q != 3'd0 && !beat_hold;
  assign ofifo_pop = beat_load && beat_sub_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ofifo_wp_q    <= 3'd0;
      ofifo_rp_q    <= 3'd0;
      ofifo_count_q <= 3'd0;
      out_used_q    <= 3'd0;
      beat_sub_q    <= 1'b0;
    end else begin
      ofifo_count_q <= ofifo_count_q + {2'd0, ofifo_push} - {2'd0, ofifo_pop};
      out_used_q    <= out_used_q + {2'd0, grant_out} - {2'd0, ofifo_pop};
      if (ofifo_push) begin
        ofifo_wp_q <= ofifo_wp_q == 3'd4 ? 3'd0 : ofifo_wp_q + 3'd1;
      end
      if (ofifo_pop) begin
        ofifo_rp_q <= ofifo_rp_q == 3'd4 ? 3'd0 : ofifo_rp_q + 3'd1;
      end
      if (beat_load) begin
        beat_sub_q <= !beat_sub_q;
      end
    end
  end

  // Drive the level beat
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_valid_q <= 1'b0;
      lvl_first_q <= 1'b0;
      lvl_last_q  <= 1'b0;
    end else if (beat_load) begin
      lvl_valid_q <= 1'b1;
      lvl_first_q <= head_first && !beat_sub_q;
      lvl_last_q  <= head_last && beat_sub_q;
    end else if (lvl_ready) begin
      lvl_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      lvl_data_q     <= beat_sub_q ? head_data[103:52] : head_data[51:0];
      lvl_half_q     <= head_half;
      lvl_tu_size_q  <= size_q[head_half];
      lvl_last_pos_q <= last_pos[head_half];
    end
  end

  assign in_free      = in_free_q && !rst;
  assign in_ready     = in_ready_q && !rst;
  assign busy         = busy_q;
  assign active       = state_q != {FREE, FREE};

  assign cg_valid     = cg_valid_q;
  assign cg_coef      = slot_coef_q;
  assign cg_index     = slot_index_q;
  assign cg_half      = slot_half_q;
  assign cg_first     = slot_first_q;
  assign cg_last      = slot_last_q;
  assign cg_lambda    = lambda_q[slot_half_q];
  assign cg_scale     = scale_q[slot_half_q];

  assign half_size    = size_q;
  assign half_lambda  = lambda_q;

  assign lvl_valid    = lvl_valid_q;
  assign lvl_first    = lvl_first_q;
  assign lvl_last     = lvl_last_q;
  assign lvl_data     = lvl_data_q;
  assign lvl_tu_size  = lvl_tu_size_q;
  assign lvl_last_pos = lvl_last_pos_q;

endmodule
