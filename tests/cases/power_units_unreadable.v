module lumi_quad (clk_core,
    rst_n,
    smp_valid,
    sum_valid);
 input clk_core;
 input rst_n;
 input smp_valid;
 output sum_valid;

 wire net1;
 wire net2;
 wire clknet_0_clk_core;

 sg13g2_buf_2 input1 (.A(smp_valid),
    .X(net1));
 sg13g2_buf_8 clkbuf_0_clk_core (.A(clk_core),
    .X(clknet_0_clk_core));
 sg13g2_nand2_1 _100_ (.A(net1)
    .B(\u_clear.busy$_DFF_PN0_ ),
    .Y(net2));
 sg13g2_sdfrbpq_1 \u_clear.busy$_DFF_PN0_  (.CLK(clknet_0_clk_core),
    .D(net1),
    .RESET_B(rst_n),
    .SCD(net1),
    .SCE(rst_n),
    .Q(\u_clear.busy$_DFF_PN0_ ));
 sg13g2_sdfrbpq_1 \sum_valid$_DFF_PN0_  (.CLK(clknet_0_clk_core),
    .D(net2),
    .RESET_B(rst_n),
    .SCD(\u_clear.busy$_DFF_PN0_ ),
    .SCE(rst_n),
    .Q(sum_valid));
endmodule
