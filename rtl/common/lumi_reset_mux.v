// Test-mode bypass of a reset synchronizer, kept as one kit mux so that the pin reset reaches the flops only through its select.
module lumi_reset_mux (
    input  wire test_mode,
    input  wire pin_rst_n,
    input  wire sync_rst_n,
    output wire rst_n
);

    sg13g2_mux2_2 u_cell (
        .A0 (sync_rst_n),
        .A1 (pin_rst_n),
        .S  (test_mode),
        .X  (rst_n)
    );

endmodule
