module lumi_quad_preload;

  // PAIR OF THIS SRAM
  function automatic int pair_of(string path);
    for (int i = 0; i + 9 <= path.len(); i++)
      for (int pair = 0; pair < 2; pair++)
        if (path.substr(i, i + 8) == $sformatf("g_pair[%0d]", pair))
          return pair;
    return -1;
  endfunction

  initial
    lumi_quad_tb.preload_present = 1'b1;

  always @(posedge lumi_quad_tb.preload_request) begin
    int pair = pair_of($sformatf("%m"));
    if (pair >= 0) begin
      for (int i = 0; i < lumi_quad_tb.preload_count; i++)
        if (lumi_quad_tb.preload_pair[i] == pair)
          i_SRAM_2P_behavioral_bm_bist.mem_arr[lumi_quad_tb.preload_word[i]] = lumi_quad_tb.preload_value[i];
      lumi_quad_tb.preload_seen[pair] = 1'b1;
    end
  end

endmodule

// Bound into the kit's SRAM model, which the RTL and the mutated netlists keep alike
bind SRAM_2P_behavioral_bm_bist lumi_quad_preload u_preload ();
