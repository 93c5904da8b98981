// TU distributor

module tu_distributor #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 tu_valid,
  output logic                 tu_ready,
  input  logic                 tu_first,
  input  logic                 tu_last,
  input  logic [63:0]          tu_data,
  input  logic [1:0]           tu_size,
  input  logic [15:0]          tu_scale,
  input  logic [15:0]          tu_lambda,

  output logic                 idle,

  input  logic [LANES-1:0]     lane_free,
  input  logic [LANES-1:0]     lane_busy,
  output logic [LANES-1:0]     lane_valid,
  input  logic [LANES-1:0]     lane_ready,
  output logic                 lane_first,
  output logic                 lane_last,
  output logic [63:0]          lane_data,
  output logic [1:0]           lane_tu_size,
  output logic [15:0]          lane_scale,
  output logic [15:0]          lane_lambda
);

  localparam int BEAT_W = 100;

  logic [BEAT_W-1:0] beat_in;

  // Input skid buffer
  logic              main_valid_q;
  logic [BEAT_W-1:0] main_q;
  logic              skid_valid_q;
  logic [BEAT_W-1:0] skid_q;
  logic              take;
  logic              main_pop;
  logic              main_first;
  logic              main_last;

  // Lane stage
  logic [LANES-1:0]  out_valid_q;
  logic [BEAT_W-1:0] out_q;
  logic [LANES-1:0]  lane_ptr_q;
  logic [LANES-1:0]  lane_busy_q;
  logic              out_done;
  logic              out_load_ok;
  logic              lane_open;

  assign beat_in = {tu_first, tu_last, tu_size, tu_scale, tu_lambda, tu_data};

  assign tu_ready = ~skid_valid_q;
  assign take     = tu_valid & tu_ready;

  assign main_first = main_q[99];
  assign main_last  = main_q[98];

  // Fill the input skid buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (main_pop || !main_valid_q) begin
        main_valid_q <= skid_valid_q | take;
        skid_valid_q <= 1'b0;
      end else if (take) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_pop || !main_valid_q) begin
      main_q <= skid_valid_q ? skid_q : beat_in;
    end
    if (take && main_valid_q && !main_pop) begin
      skid_q <= beat_in;
    end
  end

  // Move a beat to the lane stage, a first beat only when its lane is free
  assign out_done    = |(out_valid_q & lane_ready);
  assign out_load_ok = ~|out_valid_q | out_done;
  assign lane_open   = ~main_first | |(lane_ptr_q & lane_free);
  assign main_pop    = main_valid_q & out_load_ok & lane_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= '0;
      lane_ptr_q  <= LANES'(1);
    end else begin
      if (main_pop) begin
        out_valid_q <= lane_ptr_q;
      end else if (out_done) begin
        out_valid_q <= '0;
      end
      if (main_pop && main_last) begin
        lane_ptr_q <= {lane_ptr_q[LANES-2:0], lane_ptr_q[LANES-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_pop) begin
      out_q <= main_q;
    end
  end

  assign lane_valid   = out_valid_q;
  assign lane_first   = out_q[99];
  assign lane_last    = out_q[98];
  assign lane_tu_size = out_q[97:96];
  assign lane_scale   = out_q[95:80];
  assign lane_lambda  = out_q[79:64];
  assign lane_data    = out_q[63:0];

  // Report idle for the configuration drain. The busy flags are registered
  // because they cross the lane columns. A lane raises busy with its first
  // beat, and a TU stays here for at least four cycles, so the copy is
  // never late.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy_q <= '0;
    end else begin
      lane_busy_q <= lane_busy;
    end
  end

  assign idle = ~main_valid_q & ~skid_valid_q & ~|out_valid_q & ~|lane_busy_q;

endmodule
