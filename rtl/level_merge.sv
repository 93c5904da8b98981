// Level and cost merge

module level_merge #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   rst_early,

  output logic                   lvl_valid,
  input  logic                   lvl_ready,
  output logic [51:0]            lvl_data,
  output logic                   lvl_first,
  output logic                   lvl_last,
  output logic [1:0]             lvl_tu_size,
  output logic [9:0]             lvl_last_pos,

  output logic                   cost_valid,
  input  logic                   cost_ready,
  output logic [31:0]            cost_data,
  output logic                   cost_status,

  input  logic                   status_push,
  input  logic [31:0]            status_word,
  output logic                   status_full,

  input  logic [LANES-1:0]       lane_lvl_valid,
  output logic [LANES-1:0]       lane_lvl_ready,
  input  logic [LANES-1:0]       lane_lvl_first,
  input  logic [LANES-1:0]       lane_lvl_last,
  input  logic [LANES-1:0][51:0] lane_lvl_data,
  input  logic [LANES-1:0][1:0]  lane_lvl_tu_size,
  input  logic [LANES-1:0][9:0]  lane_lvl_last_pos,
  input  logic [LANES-1:0]       lane_cost_valid,
  output logic [LANES-1:0]       lane_cost_ready,
  input  logic [LANES-1:0][31:0] lane_cost_data
);

  // Level side
  logic [LANES-1:0] lvl_ptr_q;
  logic             lvl_sel_valid;
  logic             lvl_sel_first;
  logic             lvl_sel_last;
  logic [51:0]      lvl_sel_data;
  logic [1:0]       lvl_sel_tu_size;
  logic [9:0]       lvl_sel_last_pos;
  logic             lvl_take;
  logic             lvl_pop;

  logic             lvl_main_valid_q;
  logic             lvl_first_q;
  logic             lvl_last_q;
  logic [51:0]      lvl_data_q;
  logic [1:0]       lvl_tu_size_q;
  logic [9:0]       lvl_last_pos_q;

  logic             lvl_skid_valid_q;
  logic             lvl_skid_first_q;
  logic             lvl_skid_last_q;
  logic [51:0]      lvl_skid_data_q;
  logic [1:0]       lvl_skid_tu_size_q;
  logic [9:0]       lvl_skid_last_pos_q;

  // Cost side
  logic [LANES-1:0] cost_ptr_q;
  logic [15:0]      cost_count_q;
  logic             cost_sel_valid;
  logic [31:0]      cost_sel_data;
  logic             status_due;
  logic             take_status;
  logic             take_cost;
  logic             cost_take;
  logic [31:0]      cost_in_data;
  logic             cost_pop;

  logic             cost_main_valid_q;
  logic [31:0]      cost_data_q;
  logic             cost_status_q;
  logic             cost_skid_valid_q;
  logic [31:0]      cost_skid_data_q;
  logic             cost_skid_status_q;

  // Status queue
  logic [31:0]      status_q [4];
  logic [1:0]       status_wr_ptr_q;
  logic [1:0]       status_rd_ptr_q;
  logic [2:0]       status_count_q;
  logic [31:0]      status_head;

  // Select the lane that owns the next TU
  always_comb begin
    lvl_sel_valid    = 1'b0;
    lvl_sel_first    = 1'b0;
    lvl_sel_last     = 1'b0;
    lvl_sel_data     = '0;
    lvl_sel_tu_size  = '0;
    lvl_sel_last_pos = '0;
    for (int i = 0; i < LANES; i++) begin
      if (lvl_ptr_q[i]) begin
        lvl_sel_valid    = lane_lvl_valid[i];
        lvl_sel_first    = lane_lvl_first[i];
        lvl_sel_last     = lane_lvl_last[i];
        lvl_sel_data     = lane_lvl_data[i];
        lvl_sel_tu_size  = lane_lvl_tu_size[i];
        lvl_sel_last_pos = lane_lvl_last_pos[i];
      end
    end
  end

  assign lane_lvl_ready = lvl_ptr_q & {LANES{~lvl_skid_valid_q}};

  assign lvl_take = lvl_sel_valid & ~lvl_skid_valid_q;
  assign lvl_pop  = lvl_valid & lvl_ready;

  // Advance to the next lane after the last beat of a TU
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_ptr_q <= LANES'(1);
    end else if (lvl_take && lvl_sel_last) begin
      lvl_ptr_q <= {lvl_ptr_q[LANES-2:0], lvl_ptr_q[LANES-1]};
    end
  end

  // Run the level output skid buffer, whose main register drives the pins
  always_ff @(posedge clk) begin
    if (rst) begin
      lvl_main_valid_q <= 1'b0;
      lvl_skid_valid_q <= 1'b0;
    end else if (lvl_pop || !lvl_main_valid_q) begin
      lvl_main_valid_q <= lvl_skid_valid_q | lvl_take;
      lvl_skid_valid_q <= 1'b0;
    end else if (lvl_take) begin
      lvl_skid_valid_q <= 1'b1;
    end
  end

  // Reset the flags from the synchronizer so that they are known from the
  // same edge as the valids, one edge before the unit reset reaches them
  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      lvl_first_q <= 1'b0;
      lvl_last_q  <= 1'b0;
    end else if (lvl_pop || !lvl_main_valid_q) begin
      lvl_first_q <= lvl_skid_valid_q ? lvl_skid_first_q : lvl_sel_first;
      lvl_last_q  <= lvl_skid_valid_q ? lvl_skid_last_q : lvl_sel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (lvl_pop || !lvl_main_valid_q) begin
      lvl_data_q     <= lvl_skid_valid_q ? lvl_skid_data_q : lvl_sel_data;
      lvl_tu_size_q  <= lvl_skid_valid_q ? lvl_skid_tu_size_q : lvl_sel_tu_size;
      lvl_last_pos_q <= lvl_skid_valid_q ? lvl_skid_last_pos_q : lvl_sel_last_pos;
    end
    if (lvl_take && lvl_main_valid_q && !lvl_pop) begin
      lvl_skid_first_q    <= lvl_sel_first;
      lvl_skid_last_q     <= lvl_sel_last;
      lvl_skid_data_q     <= lvl_sel_data;
      lvl_skid_tu_size_q  <= lvl_sel_tu_size;
      lvl_skid_last_pos_q <= lvl_sel_last_pos;
    end
  end

  assign lvl_valid    = lvl_main_valid_q & ~rst;
  assign lvl_first    = lvl_first_q;
  assign lvl_last     = lvl_last_q;
  assign lvl_data     = lvl_data_q;
  assign lvl_tu_size  = lvl_tu_size_q;
  assign lvl_last_pos = lvl_last_pos_q;

  // Queue status words
  always_ff @(posedge clk) begin
    if (status_push) begin
      status_q[status_wr_ptr_q] <= status_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_wr_ptr_q <= '0;
      status_rd_ptr_q <= '0;
      status_count_q  <= '0;
    end else begin
      if (status_push) begin
        status_wr_ptr_q <= status_wr_ptr_q + 2'd1;
      end
      if (take_status) begin
        status_rd_ptr_q <= status_rd_ptr_q + 2'd1;
      end
      status_count_q <= status_count_q + 3'(status_push) - 3'(take_status);
    end
  end

  assign status_full = status_count_q == 3'd4;
  assign status_head = status_q[status_rd_ptr_q];

  // Send a status word once the costs of every earlier TU have been taken.
  // Its upper half is the count of TUs taken before it.
  assign status_due = (status_count_q != 3'd0) && (status_head[31:16] == cost_count_q);

  always_comb begin
    cost_sel_valid = 1'b0;
    cost_sel_data  = '0;
    for (int i = 0; i < LANES; i++) begin
      if (cost_ptr_q[i]) begin
        cost_sel_valid = lane_cost_valid[i];
        cost_sel_data  = lane_cost_data[i];
      end
    end
  end

  assign lane_cost_ready = cost_ptr_q & {LANES{~cost_skid_valid_q & ~status_due}};

  assign take_status  = status_due & ~cost_skid_valid_q;
  assign take_cost    = cost_sel_valid & ~cost_skid_valid_q & ~status_due;
  assign cost_take    = take_status | take_cost;
  assign cost_in_data = status_due ? status_head : cost_sel_data;
  assign cost_pop     = cost_valid & cost_ready;

  // Count TU costs and rotate the cost pointer
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_ptr_q   <= LANES'(1);
      cost_count_q <= '0;
    end else if (take_cost) begin
      cost_ptr_q   <= {cost_ptr_q[LANES-2:0], cost_ptr_q[LANES-1]};
      cost_count_q <= cost_count_q + 16'd1;
    end
  end

  // Run the cost output skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      cost_main_valid_q <= 1'b0;
      cost_skid_valid_q <= 1'b0;
    end else if (cost_pop || !cost_main_valid_q) begin
      cost_main_valid_q <= cost_skid_valid_q | cost_take;
      cost_skid_valid_q <= 1'b0;
    end else if (cost_take) begin
      cost_skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || rst_early) begin
      cost_status_q <= 1'b0;
    end else if (cost_pop || !cost_main_valid_q) begin
      cost_status_q <= cost_skid_valid_q ? cost_skid_status_q : status_due;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_pop || !cost_main_valid_q) begin
      cost_data_q <= cost_skid_valid_q ? cost_skid_data_q : cost_in_data;
    end
    if (cost_take && cost_main_valid_q && !cost_pop) begin
      cost_skid_data_q   <= cost_in_data;
      cost_skid_status_q <= status_due;
    end
  end

  assign cost_valid  = cost_main_valid_q & ~rst;
  assign cost_data   = cost_data_q;
  assign cost_status = cost_status_q;

endmodule
