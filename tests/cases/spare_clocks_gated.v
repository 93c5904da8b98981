// Spare flop behind a clock gate

module spare_top (clk,
    en,
    d,
    q);
 input clk;
 input en;
 input [1:0] d;
 output [1:0] q;

 wire clknet_0_clk;
 wire clknet_1_clk;
 wire clknet_2_clk;
 wire clknet_3_clk;
 wire clknet_4_clk;
 wire \u_core.gclk ;
 wire \u_core.gclk_buf ;
 wire \u_core.gclk_spare ;
 wire spare_g0_tie_lo;
 wire spare_g1_tie_lo;

 // Clock tree from the port
 BUFx12f_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_L clkbuf_1_clk (.A(clknet_0_clk),
    .Y(clknet_1_clk));
 CKINVDCx12_ASAP7_75t_L clkinv_2_clk (.A(clknet_0_clk),
    .Y(clknet_2_clk));
 CKINVDCx12_ASAP7_75t_L clkinv_3_clk (.A(clknet_2_clk),
    .Y(clknet_3_clk));
 ICGx1_ASAP7_75t_R \u_core.clockgate$_2  (.ENA(en),
    .GCLK(\u_core.gclk_spare ),
    .SE(1'b0),
    .CLK(clknet_3_clk));
 assign clknet_4_clk = \u_core.gclk_spare ;

 // Gated functional flops
 ICGx2_ASAP7_75t_R \u_core.clockgate$_1  (.ENA(en),
    .GCLK(\u_core.gclk ),
    .SE(1'b0),
    .CLK(clknet_1_clk));
 BUFx4_ASAP7_75t_L \u_core.gclkbuf  (.A(\u_core.gclk ),
    .Y(\u_core.gclk_buf ));
 SDFHx1_ASAP7_75t_L \u_core.q_reg[0]  (.CLK(\u_core.gclk_buf ),
    .D(d[0]),
    .QN(q[0]),
    .SE(1'b0),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_core.q_reg[1]  (.CLK(\u_core.gclk_buf ),
    .D(d[1]),
    .QN(q[1]),
    .SE(1'b0),
    .SI(1'b0));

 // Spare groups
 SDFHx1_ASAP7_75t_L spare_g0_SDFHx1_0 (.CLK(clknet_1_clk),
    .D(spare_g0_tie_lo),
    .SE(spare_g0_tie_lo),
    .SI(spare_g0_tie_lo));
 SDFHx1_ASAP7_75t_L spare_g0_SDFHx1_1 (.CLK(clknet_1_clk),
    .D(spare_g0_tie_lo),
    .SE(spare_g0_tie_lo),
    .SI(spare_g0_tie_lo));
 TIELOx1_ASAP7_75t_L spare_g0_tie (.L(spare_g0_tie_lo));
 SDFHx1_ASAP7_75t_L spare_g1_SDFHx1_0 (.CLK(clknet_4_clk),
    .D(spare_g1_tie_lo),
    .SE(spare_g1_tie_lo),
    .SI(spare_g1_tie_lo));
 INVx1_ASAP7_75t_L spare_g1_INVx1_0 (.A(spare_g1_tie_lo),
    .Y());
 TIELOx1_ASAP7_75t_L spare_g1_tie (.L(spare_g1_tie_lo));
 FILLER_ASAP7_75t_L FILLER_0_0 ();
endmodule
