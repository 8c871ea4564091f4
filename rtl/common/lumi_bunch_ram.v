// Single-port 1024x64 per-bunch SRAM with registered read data.
module lumi_bunch_ram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [9:0]  addr,
    input  wire [63:0] wdata,
    output reg  [63:0] rdata
);

    wire [63:0] dout;

    // Each access is started by the macro enable alone. The read enable is the inverse of the write enable, so
    // that the access condition of the macro's power model equals its macro enable.
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // Read data register at the macro, no logic in between
    always @(posedge clk) begin
        rdata <= dout;
    end

endmodule
