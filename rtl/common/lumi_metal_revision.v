// Metal revision bits, each drawn from its own pair of kit tie cells placed side by side. The bit's net is
// connected to one cell of the pair and the other cell's output is open, so that a change of metal and via
// layers alone moves the bit to the other cell. Both cells are kept through synthesis and layout.
module lumi_metal_revision #(
    parameter [7:0] VALUE = 8'd0
) (
    output wire [7:0] revision
);

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            (* keep *) wire high;
            (* keep *) wire low;

            (* keep *) sg13g2_tiehi u_tie_hi (
                .L_HI (high)
            );

            (* keep *) sg13g2_tielo u_tie_lo (
                .L_LO (low)
            );

            assign revision[bit_index] = VALUE[bit_index] ? high : low;
        end
    endgenerate

endmodule
