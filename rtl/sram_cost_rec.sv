// Cost record macro wrapper

module sram_cost_rec (
  input  logic        clk,
  input  logic        rst,
  input  logic        req_ce,
  input  logic        req_we,
  input  logic [6:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] macro_rdata;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= req_ce;
    end
  end

  always_ff @(posedge clk) begin
    we_q    <= req_we;
    addr_q  <= req_addr;
    wdata_q <= req_wdata;
  end

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
