module lumi_top_preload;

  initial
    lumi_top_tb.period_preload_present = 1'b1;

  always @(posedge lumi_top_tb.period_preload_request)
    u_sequence.period_number = lumi_top_tb.period_preload_value;

endmodule

// Bound into the sequence block, which only the RTL has, so the wrap run stays out of the sign-off bench
bind lumi_core_sequence lumi_top_preload u_preload ();
