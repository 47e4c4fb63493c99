module power_case (clk,
    pclk,
    d_in,
    en_in,
    scan_en,
    scan_in,
    q_out,
    addr);
 input clk;
 input pclk;
 input d_in;
 input en_in;
 input scan_en;
 input scan_in;
 output q_out;
 input [1:0] addr;

 wire clknet_0_clk;
 wire gclk;
 wire hold_y;
 wire en_n;
 wire q0n;
 wire q0;
 wire q1n;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 ICGx1_ASAP7_75t_R \u_ctrl.u_send.g_skid[0].u_gate.u_icg  (.ENA(en_in),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clknet_0_clk));
 INVx1_ASAP7_75t_R _000001_ (.A(en_in),
    .Y(en_n));
 AO22x1_ASAP7_75t_R _000002_ (.A1(en_in),
    .A2(d_in),
    .B1(en_n),
    .B2(q0),
    .Y(hold_y));
 SDFHx1_ASAP7_75t_L \u_ctrl.u_send.skid_data[0]$_DFFE_PP_  (.CLK(clknet_0_clk),
    .QN(q0n),
    .D(hold_y),
    .SE(scan_en),
    .SI(scan_in));
 INVx1_ASAP7_75t_R _000003_ (.A(q0n),
    .Y(q0));
 SDFHx1_ASAP7_75t_L \u_ctrl.u_send.skid_valid$_DFF_P_  (.CLK(gclk),
    .QN(q1n),
    .D(q0),
    .SE(scan_en),
    .SI(q0n));
 INVx1_ASAP7_75t_R _000004_ (.A(q1n),
    .Y(q_out));
 fakeram7_256x32 \u_ctrl.u_pmap.g_pmap[0].u_sram.u_macro  (.addr_in({addr[1],
    addr[0]}),
    .ce_in(en_in),
    .clk(clknet_0_clk));
endmodule
