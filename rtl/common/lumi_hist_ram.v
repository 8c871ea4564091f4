// Two-port 1024x32 histogram SRAM with registered read data.
module lumi_hist_ram (
    input  wire        clk,

    // PORT A, READ
    input  wire        a_read,
    input  wire [9:0]  a_addr,
    output reg  [31:0] a_data,

    // PORT B, WRITE
    input  wire        b_write,
    input  wire [9:0]  b_addr,
    input  wire [31:0] b_data
);

    wire [31:0] a_dout;
    wire [31:0] b_dout_unused;

    // Each access is started by the macro enable alone. Port A's read enable and port B's write enable are tied
    // high, so that the access condition of the macro's power model equals its macro enable.
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_read),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (a_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (10'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_write),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (b_addr),
        .B_DIN       (b_data),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout_unused),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (10'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Read data register at the macro, no logic in between
    always @(posedge clk) begin
        a_data <= a_dout;
    end

    // The macro has no collision handling, so a read must never meet a write on one word. Unknown controls
    // before reset are not judged.
    always @(posedge clk) begin
        assert ((a_read && b_write && (a_addr == b_addr)) !== 1'b1)
            else $error("lumi_hist_ram: read and write of word %0d on one edge", a_addr);
    end

endmodule
