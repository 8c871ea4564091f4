// Core of the chip top in the clk_core domain, from the FIFO pop to the per-bunch buffers and the top registers.
module lumi_core (
    input  wire         clk_core,
    input  wire         core_rst_n,
    input  wire         axi_phase,
    input  wire         scan_en,

    // POPPED CROSSINGS
    input  wire         pop_valid,
    input  wire [127:0] pop_codes,
    input  wire         pop_marker,
    input  wire         pop_framing_error,
    input  wire         link_fault,
    input  wire         link_up,
    output wire         link_reset,

    // PARTITION SAMPLES
    output wire         smp_valid,
    output wire [127:0] smp_code,
    output wire [127:0] smp_next,
    output wire         smp_buffer,
    output wire         smp_dp_clear,
    output wire         smp_clear_start,
    output wire         smp_clear_buffer,

    // PARTITION SUMMARIES
    input  wire [3:0]   sum_valid,
    input  wire [71:0]  sum_energy,
    input  wire [15:0]  sum_hits,

    // TOP REGISTERS
    input  wire [17:0]  s_reg_awaddr,
    input  wire         s_reg_awvalid,
    output wire         s_reg_awready,
    input  wire [31:0]  s_reg_wdata,
    input  wire [3:0]   s_reg_wstrb,
    input  wire         s_reg_wvalid,
    output wire         s_reg_wready,
    output wire [1:0]   s_reg_bresp,
    output wire         s_reg_bvalid,
    input  wire         s_reg_bready,
    input  wire [17:0]  s_reg_araddr,
    input  wire         s_reg_arvalid,
    output wire         s_reg_arready,
    output wire [31:0]  s_reg_rdata,
    output wire [1:0]   s_reg_rresp,
    output wire         s_reg_rvalid,
    input  wire         s_reg_rready,

    // PER-BUNCH WINDOW
    input  wire [17:0]  s_bunch_awaddr,
    input  wire         s_bunch_awvalid,
    output wire         s_bunch_awready,
    input  wire [31:0]  s_bunch_wdata,
    input  wire [3:0]   s_bunch_wstrb,
    input  wire         s_bunch_wvalid,
    output wire         s_bunch_wready,
    output wire [1:0]   s_bunch_bresp,
    output wire         s_bunch_bvalid,
    input  wire         s_bunch_bready,
    input  wire [17:0]  s_bunch_araddr,
    input  wire         s_bunch_arvalid,
    output wire         s_bunch_arready,
    output wire [31:0]  s_bunch_rdata,
    output wire [1:0]   s_bunch_rresp,
    output wire         s_bunch_rvalid,
    input  wire         s_bunch_rready,

    input  wire         bus_error,
    output wire         irq
);

    wire         dp_reset;
    wire         run;
    wire [11:0]  bunch_offset;
    wire [12:0]  period_orbits;
    wire [47:0]  delays;
    wire         release_write;
    wire [15:0]  release_number;

    wire         locked;
    wire         accumulating;
    wire         active_buffer;
    wire         inactive_clean;
    wire [11:0]  bunch;
    wire [15:0]  inactive_number;
    wire [12:0]  info_orbits;
    wire         info_link_error;
    wire         period_ready;
    wire         overrun;
    wire         link_error;
    wire         stale_release;

    wire [11:0]  smp_bunch;
    wire         staged_valid;
    wire         staged_buffer;

    wire         init_done;
    wire         clear_active;
    wire         clear_busy;
    wire [1:0]   clear_write;
    wire [9:0]   clear_address;

    wire         bcast_valid;
    wire [1:0]   bcast_bank;
    wire [9:0]   bcast_word;
    wire         bcast_buffer;
    wire         bcast_zero;
    wire         bcast_coincidence;
    wire [19:0]  bcast_energy;
    wire [1:0]   pending;

    wire         host_read;
    wire [1:0]   host_bank;
    wire         host_buffer;
    wire [9:0]   host_word;
    wire [511:0] read_data;
    wire [7:0]   write_done;
    wire         blocked_read;

    // DATAPATH RESET
    // DP_RESET reaches the partitions and the core's own data path through one register, so both start together.
    reg          dp_clear;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dp_clear <= 1'b0;
        end else begin
            dp_clear <= dp_reset;
        end
    end

    assign smp_dp_clear = dp_clear;

    // REGISTERS
    // bus_error stays high for a whole clk_axi cycle, so it is taken only in the cycle that ends on its edge.
    lumi_core_regs u_regs (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .axi_phase       (axi_phase),
        .s_reg_awaddr    (s_reg_awaddr),
        .s_reg_awvalid   (s_reg_awvalid),
        .s_reg_awready   (s_reg_awready),
        .s_reg_wdata     (s_reg_wdata),
        .s_reg_wstrb     (s_reg_wstrb),
        .s_reg_wvalid    (s_reg_wvalid),
        .s_reg_wready    (s_reg_wready),
        .s_reg_bresp     (s_reg_bresp),
        .s_reg_bvalid    (s_reg_bvalid),
        .s_reg_bready    (s_reg_bready),
        .s_reg_araddr    (s_reg_araddr),
        .s_reg_arvalid   (s_reg_arvalid),
        .s_reg_arready   (s_reg_arready),
        .s_reg_rdata     (s_reg_rdata),
        .s_reg_rresp     (s_reg_rresp),
        .s_reg_rvalid    (s_reg_rvalid),
        .s_reg_rready    (s_reg_rready),
        .dp_reset        (dp_reset),
        .link_reset      (link_reset),
        .run             (run),
        .bunch_offset    (bunch_offset),
        .period_orbits   (period_orbits),
        .delays          (delays),
        .release_write   (release_write),
        .release_number  (release_number),
        .locked          (locked),
        .accumulating    (accumulating),
        .link_up         (link_up),
        .clear_busy      (clear_busy),
        .init_done       (init_done),
        .inactive_clean  (inactive_clean),
        .active_buffer   (active_buffer),
        .period_number   (inactive_number),
        .info_orbits     (info_orbits),
        .info_link_error (info_link_error),
        .bunch           (bunch),
        .flag_set        ({link_fault, blocked_read, bus_error && axi_phase, stale_release, link_error, overrun,
                          period_ready}),
        .irq             (irq)
    );

    // ALIGNMENT
    lumi_core_align u_align (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .scan_en   (scan_en),
        .pop_valid (pop_valid),
        .pop_codes (pop_codes),
        .delays    (delays),
        .smp_code  (smp_code),
        .smp_next  (smp_next)
    );

    // BUNCHES AND PERIODS
    lumi_core_sequence u_sequence (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .dp_clear          (dp_clear),
        .pop_valid         (pop_valid),
        .pop_marker        (pop_marker),
        .pop_framing_error (pop_framing_error),
        .link_fault        (link_fault),
        .link_reset        (link_reset),
        .run               (run),
        .bunch_offset      (bunch_offset),
        .period_orbits     (period_orbits),
        .release_write     (release_write),
        .release_number    (release_number),
        .init_done         (init_done),
        .clear_active      (clear_active),
        .clear_start       (smp_clear_start),
        .clear_buffer      (smp_clear_buffer),
        .smp_valid         (smp_valid),
        .smp_bunch         (smp_bunch),
        .smp_buffer        (smp_buffer),
        .staged_valid      (staged_valid),
        .staged_buffer     (staged_buffer),
        .locked            (locked),
        .accumulating      (accumulating),
        .active_buffer     (active_buffer),
        .inactive_clean    (inactive_clean),
        .bunch             (bunch),
        .inactive_number   (inactive_number),
        .info_orbits       (info_orbits),
        .info_link_error   (info_link_error),
        .period_ready      (period_ready),
        .overrun           (overrun),
        .link_error        (link_error),
        .stale_release     (stale_release)
    );

    // CLEARS
    lumi_core_clear u_clear (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .dp_clear      (dp_clear),
        .start         (smp_clear_start),
        .start_buffer  (smp_clear_buffer),
        .pending       (pending),
        .clear_write   (clear_write),
        .clear_address (clear_address),
        .clear_busy    (clear_busy),
        .clear_active  (clear_active),
        .init_done     (init_done)
    );

    // SUMMARIES
    lumi_core_summary u_summary (
        .clk               (clk_core),
        .rst_n             (core_rst_n),
        .dp_clear          (dp_clear),
        .smp_valid         (smp_valid),
        .smp_bunch         (smp_bunch),
        .smp_buffer        (smp_buffer),
        .staged_valid      (staged_valid),
        .staged_buffer     (staged_buffer),
        .sum_valid         (sum_valid),
        .sum_energy        (sum_energy),
        .sum_hits          (sum_hits),
        .bcast_valid       (bcast_valid),
        .bcast_bank        (bcast_bank),
        .bcast_word        (bcast_word),
        .bcast_buffer      (bcast_buffer),
        .bcast_zero        (bcast_zero),
        .bcast_coincidence (bcast_coincidence),
        .bcast_energy      (bcast_energy),
        .write_done        ({write_done[7] || write_done[5] || write_done[3] || write_done[1],
                             write_done[6] || write_done[4] || write_done[2] || write_done[0]}),
        .pending           (pending)
    );

    // PER-BUNCH BANKS
    genvar       bank;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            lumi_core_bank #(
                .BANK (bank[1:0])
            ) u_bank (
                .clk               (clk_core),
                .rst_n             (core_rst_n),
                .dp_clear          (dp_clear),
                .bcast_valid       (bcast_valid),
                .bcast_bank        (bcast_bank),
                .bcast_word        (bcast_word),
                .bcast_buffer      (bcast_buffer),
                .bcast_zero        (bcast_zero),
                .bcast_coincidence (bcast_coincidence),
                .bcast_energy      (bcast_energy),
                .clear_write       (clear_write),
                .clear_address     (clear_address),
                .host_read         (host_read),
                .host_bank         (host_bank),
                .host_buffer       (host_buffer),
                .host_word         (host_word),
                .read_data0        (read_data[64 * bank +: 64]),
                .read_data1        (read_data[64 * (bank + 4) +: 64]),
                .write_done        (write_done[2 * bank +: 2])
            );
        end
    endgenerate

    // PER-BUNCH WINDOW
    lumi_core_window u_window (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .axi_phase       (axi_phase),
        .s_bunch_awaddr  (s_bunch_awaddr),
        .s_bunch_awvalid (s_bunch_awvalid),
        .s_bunch_awready (s_bunch_awready),
        .s_bunch_wdata   (s_bunch_wdata),
        .s_bunch_wstrb   (s_bunch_wstrb),
        .s_bunch_wvalid  (s_bunch_wvalid),
        .s_bunch_wready  (s_bunch_wready),
        .s_bunch_bresp   (s_bunch_bresp),
        .s_bunch_bvalid  (s_bunch_bvalid),
        .s_bunch_bready  (s_bunch_bready),
        .s_bunch_araddr  (s_bunch_araddr),
        .s_bunch_arvalid (s_bunch_arvalid),
        .s_bunch_arready (s_bunch_arready),
        .s_bunch_rdata   (s_bunch_rdata),
        .s_bunch_rresp   (s_bunch_rresp),
        .s_bunch_rvalid  (s_bunch_rvalid),
        .s_bunch_rready  (s_bunch_rready),
        .dp_reset        (dp_reset),
        .init_done       (init_done),
        .clear_busy      (clear_busy),
        .active_buffer   (active_buffer),
        .pending         (pending),
        .host_read       (host_read),
        .host_bank       (host_bank),
        .host_buffer     (host_buffer),
        .host_word       (host_word),
        .read_data       (read_data),
        .blocked_read    (blocked_read)
    );

endmodule
