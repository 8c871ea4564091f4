// Glauconite-LUMI chip top with its pad ring.
module lumi_top (
    input  wire        clk_core,
    input  wire        rst_n,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        adc_clk,
    input  wire        adc_orbit,
    input  wire [3:0]  adc_ch00,
    input  wire [3:0]  adc_ch01,
    inout  wire [3:0]  adc_ch02,
    inout  wire [3:0]  adc_ch03,
    input  wire [3:0]  adc_ch04,
    input  wire [3:0]  adc_ch05,
    input  wire [3:0]  adc_ch06,
    input  wire [3:0]  adc_ch07,
    input  wire [3:0]  adc_ch08,
    input  wire [3:0]  adc_ch09,
    input  wire [3:0]  adc_ch10,
    input  wire [3:0]  adc_ch11,
    input  wire [3:0]  adc_ch12,
    input  wire [3:0]  adc_ch13,
    input  wire [3:0]  adc_ch14,
    input  wire [3:0]  adc_ch15
);

    // PAD SIDE NETS
    wire         clk_core_in;
    wire         rst_n_in;
    wire         spi_sck_in;
    wire         spi_cs_n_in;
    wire         spi_mosi_in;
    wire         spi_miso_out;
    wire         irq_out;
    wire         scan_en_in;
    wire         test_mode_in;
    wire         adc_clk_in;
    wire         adc_orbit_in;
    wire [7:0]   adc_scan_in_pins;
    wire [47:0]  adc_data_pins;
    wire [63:0]  adc_data_in;
    wire [7:0]   scan_out;

    // CLOCKS AND RESETS
    wire         core_reset_sync;
    wire         core_rst_n;
    wire         adc_reset_sync;
    wire         adc_rst_n;
    reg          axi_phase;
    wire         clk_axi;

    // RECEIVE TO CORE
    wire         pop_valid;
    wire [127:0] pop_codes;
    wire         pop_marker;
    wire         pop_framing_error;
    wire         link_fault;
    wire         link_up;
    wire         link_reset;

    // CORE TO PARTITIONS
    wire         smp_valid;
    wire [127:0] smp_code;
    wire [127:0] smp_next;
    wire         smp_buffer;
    wire         smp_dp_clear;
    wire         smp_clear_start;
    wire         smp_clear_buffer;
    wire [3:0]   sum_valid;
    wire [71:0]  sum_energy;
    wire [15:0]  sum_hits;

    // BRIDGE TO INTERCONNECT
    wire [17:0]  host_awaddr;
    wire         host_awvalid;
    wire         host_awready;
    wire [31:0]  host_wdata;
    wire [3:0]   host_wstrb;
    wire         host_wvalid;
    wire         host_wready;
    wire [1:0]   host_bresp;
    wire         host_bvalid;
    wire         host_bready;
    wire [17:0]  host_araddr;
    wire         host_arvalid;
    wire         host_arready;
    wire [31:0]  host_rdata;
    wire [1:0]   host_rresp;
    wire         host_rvalid;
    wire         host_rready;
    wire         bus_error;

    // INTERCONNECT TO TARGETS
    wire [17:0]  target_awaddr;
    wire [5:0]   target_awvalid;
    wire [5:0]   target_awready;
    wire [31:0]  target_wdata;
    wire [3:0]   target_wstrb;
    wire [5:0]   target_wvalid;
    wire [5:0]   target_wready;
    wire [11:0]  target_bresp;
    wire [5:0]   target_bvalid;
    wire [5:0]   target_bready;
    wire [17:0]  target_araddr;
    wire [5:0]   target_arvalid;
    wire [5:0]   target_arready;
    wire [191:0] target_rdata;
    wire [11:0]  target_rresp;
    wire [5:0]   target_rvalid;
    wire [5:0]   target_rready;

    genvar pin;

    // PAD RING
    // The kit's pad models declare every pad pin inout and leave the supply pins open in RTL, so the simulator
    // would flag each input pad as a driver of its input port and each supply pin as missing.
    /* verilator lint_off ASSIGNIN */
    /* verilator lint_off PINMISSING */

    // NORTH SIGNAL PADS
    sg13g2_IOPadIn u_pad_clk_core (
        .pad (clk_core),
        .p2c (clk_core_in)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_in)
    );

    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_in)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_in)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_in)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_out)
    );

    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (irq_out)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_in)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_in)
    );

    // ADC PADS
    sg13g2_IOPadIn u_pad_adc_clk (
        .pad (adc_clk),
        .p2c (adc_clk_in)
    );

    sg13g2_IOPadIn u_pad_adc_orbit (
        .pad (adc_orbit),
        .p2c (adc_orbit_in)
    );

    // Channels 0 and 1 also carry the scan inputs, and channels 2 and 3 drive the scan outputs in test mode.
    assign adc_scan_in_pins = {adc_ch01, adc_ch00};
    assign adc_data_pins = {adc_ch15, adc_ch14, adc_ch13, adc_ch12, adc_ch11, adc_ch10, adc_ch09, adc_ch08,
                            adc_ch07, adc_ch06, adc_ch05, adc_ch04};

    generate
        for (pin = 0; pin < 8; pin = pin + 1) begin : g_adc_scan_in
            sg13g2_IOPadIn u_pad (
                .pad (adc_scan_in_pins[pin]),
                .p2c (adc_data_in[pin])
            );
        end

        for (pin = 0; pin < 4; pin = pin + 1) begin : g_adc_ch02
            sg13g2_IOPadInOut16mA u_pad (
                .pad    (adc_ch02[pin]),
                .c2p    (scan_out[pin]),
                .c2p_en (test_mode_in),
                .p2c    (adc_data_in[8 + pin])
            );
        end

        for (pin = 0; pin < 4; pin = pin + 1) begin : g_adc_ch03
            sg13g2_IOPadInOut16mA u_pad (
                .pad    (adc_ch03[pin]),
                .c2p    (scan_out[4 + pin]),
                .c2p_en (test_mode_in),
                .p2c    (adc_data_in[12 + pin])
            );
        end

        for (pin = 16; pin < 64; pin = pin + 1) begin : g_adc_data
            sg13g2_IOPadIn u_pad (
                .pad (adc_data_pins[pin - 16]),
                .p2c (adc_data_in[pin])
            );
        end
    endgenerate

    // SUPPLY PADS
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
    (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
    (* keep *) sg13g2_IOPadVss u_pad_north_vss1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss1 ();

    (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_east_vdd1 ();
    (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();
    (* keep *) sg13g2_IOPadVss u_pad_east_vss1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss1 ();

    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_south_vdd1 ();
    (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();
    (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss1 ();

    (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_west_vdd1 ();
    (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();
    (* keep *) sg13g2_IOPadVss u_pad_west_vss1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss1 ();

    /* verilator lint_on PINMISSING */
    /* verilator lint_on ASSIGNIN */

    // RESET SYNCHRONIZERS
    // In test mode the pin reset drives every flop directly.
    lumi_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk   (clk_core_in),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (core_reset_sync)
    );

    lumi_reset_mux u_core_reset_mux (
        .test_mode  (test_mode_in),
        .pin_rst_n  (rst_n_in),
        .sync_rst_n (core_reset_sync),
        .rst_n      (core_rst_n)
    );

    lumi_sync #(
        .RESET_VALUE (1'b0)
    ) u_adc_reset_sync (
        .clk   (adc_clk_in),
        .rst_n (rst_n_in),
        .d     (1'b1),
        .q     (adc_reset_sync)
    );

    lumi_reset_mux u_adc_reset_mux (
        .test_mode  (test_mode_in),
        .pin_rst_n  (rst_n_in),
        .sync_rst_n (adc_reset_sync),
        .rst_n      (adc_rst_n)
    );

    // BUS CLOCK
    always @(posedge clk_core_in or negedge core_rst_n) begin
        if (!core_rst_n) begin
            axi_phase <= 1'b0;
        end else begin
            axi_phase <= ~axi_phase;
        end
    end

    lumi_clock_gate u_axi_clock_gate (
        .clk         (clk_core_in),
        .enable      (axi_phase),
        .test_enable (scan_en_in),
        .gated_clk   (clk_axi)
    );

    // RECEIVE
    lumi_receive u_receive (
        .clk_adc           (adc_clk_in),
        .adc_rst_n         (adc_rst_n),
        .clk_core          (clk_core_in),
        .core_rst_n        (core_rst_n),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .adc_data          (adc_data_in),
        .adc_orbit         (adc_orbit_in),
        .link_reset        (link_reset),
        .pop_valid         (pop_valid),
        .pop_codes         (pop_codes),
        .pop_marker        (pop_marker),
        .pop_framing_error (pop_framing_error),
        .link_fault        (link_fault),
        .link_up           (link_up)
    );

    // CORE
    lumi_core u_core (
        .clk_core          (clk_core_in),
        .core_rst_n        (core_rst_n),
        .axi_phase         (axi_phase),
        .scan_en           (scan_en_in),
        .pop_valid         (pop_valid),
        .pop_codes         (pop_codes),
        .pop_marker        (pop_marker),
        .pop_framing_error (pop_framing_error),
        .link_fault        (link_fault),
        .link_up           (link_up),
        .link_reset        (link_reset),
        .smp_valid         (smp_valid),
        .smp_code          (smp_code),
        .smp_next          (smp_next),
        .smp_buffer        (smp_buffer),
        .smp_dp_clear      (smp_dp_clear),
        .smp_clear_start   (smp_clear_start),
        .smp_clear_buffer  (smp_clear_buffer),
        .sum_valid         (sum_valid),
        .sum_energy        (sum_energy),
        .sum_hits          (sum_hits),
        .s_reg_awaddr      (target_awaddr),
        .s_reg_awvalid     (target_awvalid[0]),
        .s_reg_awready     (target_awready[0]),
        .s_reg_wdata       (target_wdata),
        .s_reg_wstrb       (target_wstrb),
        .s_reg_wvalid      (target_wvalid[0]),
        .s_reg_wready      (target_wready[0]),
        .s_reg_bresp       (target_bresp[1:0]),
        .s_reg_bvalid      (target_bvalid[0]),
        .s_reg_bready      (target_bready[0]),
        .s_reg_araddr      (target_araddr),
        .s_reg_arvalid     (target_arvalid[0]),
        .s_reg_arready     (target_arready[0]),
        .s_reg_rdata       (target_rdata[31:0]),
        .s_reg_rresp       (target_rresp[1:0]),
        .s_reg_rvalid      (target_rvalid[0]),
        .s_reg_rready      (target_rready[0]),
        .s_bunch_awaddr    (target_awaddr),
        .s_bunch_awvalid   (target_awvalid[1]),
        .s_bunch_awready   (target_awready[1]),
        .s_bunch_wdata     (target_wdata),
        .s_bunch_wstrb     (target_wstrb),
        .s_bunch_wvalid    (target_wvalid[1]),
        .s_bunch_wready    (target_wready[1]),
        .s_bunch_bresp     (target_bresp[3:2]),
        .s_bunch_bvalid    (target_bvalid[1]),
        .s_bunch_bready    (target_bready[1]),
        .s_bunch_araddr    (target_araddr),
        .s_bunch_arvalid   (target_arvalid[1]),
        .s_bunch_arready   (target_arready[1]),
        .s_bunch_rdata     (target_rdata[63:32]),
        .s_bunch_rresp     (target_rresp[3:2]),
        .s_bunch_rvalid    (target_rvalid[1]),
        .s_bunch_rready    (target_rready[1]),
        .bus_error         (bus_error),
        .irq               (irq_out)
    );

    // PARTITIONS
    lumi_quad u_quad0 (  // NW
        .clk_core         (clk_core_in),
        .rst_n            (core_rst_n),
        .axi_phase        (axi_phase),
        .smp_valid        (smp_valid),
        .smp_code         (smp_code[31:0]),
        .smp_next         (smp_next[31:0]),
        .smp_buffer       (smp_buffer),
        .smp_dp_clear     (smp_dp_clear),
        .smp_clear_start  (smp_clear_start),
        .smp_clear_buffer (smp_clear_buffer),
        .sum_valid        (sum_valid[0]),
        .sum_energy       (sum_energy[17:0]),
        .sum_hits         (sum_hits[3:0]),
        .s_axi_awaddr     (target_awaddr[13:0]),
        .s_axi_awvalid    (target_awvalid[2]),
        .s_axi_awready    (target_awready[2]),
        .s_axi_wdata      (target_wdata),
        .s_axi_wstrb      (target_wstrb),
        .s_axi_wvalid     (target_wvalid[2]),
        .s_axi_wready     (target_wready[2]),
        .s_axi_bresp      (target_bresp[5:4]),
        .s_axi_bvalid     (target_bvalid[2]),
        .s_axi_bready     (target_bready[2]),
        .s_axi_araddr     (target_araddr[13:0]),
        .s_axi_arvalid    (target_arvalid[2]),
        .s_axi_arready    (target_arready[2]),
        .s_axi_rdata      (target_rdata[95:64]),
        .s_axi_rresp      (target_rresp[5:4]),
        .s_axi_rvalid     (target_rvalid[2]),
        .s_axi_rready     (target_rready[2]),
        .scan_en          (scan_en_in),
        .test_mode        (test_mode_in),
        .scan_in          (adc_data_in[1:0]),
        .scan_out         (scan_out[1:0])
    );

    lumi_quad u_quad1 (  // NE
        .clk_core         (clk_core_in),
        .rst_n            (core_rst_n),
        .axi_phase        (axi_phase),
        .smp_valid        (smp_valid),
        .smp_code         (smp_code[63:32]),
        .smp_next         (smp_next[63:32]),
        .smp_buffer       (smp_buffer),
        .smp_dp_clear     (smp_dp_clear),
        .smp_clear_start  (smp_clear_start),
        .smp_clear_buffer (smp_clear_buffer),
        .sum_valid        (sum_valid[1]),
        .sum_energy       (sum_energy[35:18]),
        .sum_hits         (sum_hits[7:4]),
        .s_axi_awaddr     (target_awaddr[13:0]),
        .s_axi_awvalid    (target_awvalid[3]),
        .s_axi_awready    (target_awready[3]),
        .s_axi_wdata      (target_wdata),
        .s_axi_wstrb      (target_wstrb),
        .s_axi_wvalid     (target_wvalid[3]),
        .s_axi_wready     (target_wready[3]),
        .s_axi_bresp      (target_bresp[7:6]),
        .s_axi_bvalid     (target_bvalid[3]),
        .s_axi_bready     (target_bready[3]),
        .s_axi_araddr     (target_araddr[13:0]),
        .s_axi_arvalid    (target_arvalid[3]),
        .s_axi_arready    (target_arready[3]),
        .s_axi_rdata      (target_rdata[127:96]),
        .s_axi_rresp      (target_rresp[7:6]),
        .s_axi_rvalid     (target_rvalid[3]),
        .s_axi_rready     (target_rready[3]),
        .scan_en          (scan_en_in),
        .test_mode        (test_mode_in),
        .scan_in          (adc_data_in[3:2]),
        .scan_out         (scan_out[3:2])
    );

    lumi_quad u_quad2 (  // SE
        .clk_core         (clk_core_in),
        .rst_n            (core_rst_n),
        .axi_phase        (axi_phase),
        .smp_valid        (smp_valid),
        .smp_code         (smp_code[95:64]),
        .smp_next         (smp_next[95:64]),
        .smp_buffer       (smp_buffer),
        .smp_dp_clear     (smp_dp_clear),
        .smp_clear_start  (smp_clear_start),
        .smp_clear_buffer (smp_clear_buffer),
        .sum_valid        (sum_valid[2]),
        .sum_energy       (sum_energy[53:36]),
        .sum_hits         (sum_hits[11:8]),
        .s_axi_awaddr     (target_awaddr[13:0]),
        .s_axi_awvalid    (target_awvalid[4]),
        .s_axi_awready    (target_awready[4]),
        .s_axi_wdata      (target_wdata),
        .s_axi_wstrb      (target_wstrb),
        .s_axi_wvalid     (target_wvalid[4]),
        .s_axi_wready     (target_wready[4]),
        .s_axi_bresp      (target_bresp[9:8]),
        .s_axi_bvalid     (target_bvalid[4]),
        .s_axi_bready     (target_bready[4]),
        .s_axi_araddr     (target_araddr[13:0]),
        .s_axi_arvalid    (target_arvalid[4]),
        .s_axi_arready    (target_arready[4]),
        .s_axi_rdata      (target_rdata[159:128]),
        .s_axi_rresp      (target_rresp[9:8]),
        .s_axi_rvalid     (target_rvalid[4]),
        .s_axi_rready     (target_rready[4]),
        .scan_en          (scan_en_in),
        .test_mode        (test_mode_in),
        .scan_in          (adc_data_in[5:4]),
        .scan_out         (scan_out[5:4])
    );

    lumi_quad u_quad3 (  // SW
        .clk_core         (clk_core_in),
        .rst_n            (core_rst_n),
        .axi_phase        (axi_phase),
        .smp_valid        (smp_valid),
        .smp_code         (smp_code[127:96]),
        .smp_next         (smp_next[127:96]),
        .smp_buffer       (smp_buffer),
        .smp_dp_clear     (smp_dp_clear),
        .smp_clear_start  (smp_clear_start),
        .smp_clear_buffer (smp_clear_buffer),
        .sum_valid        (sum_valid[3]),
        .sum_energy       (sum_energy[71:54]),
        .sum_hits         (sum_hits[15:12]),
        .s_axi_awaddr     (target_awaddr[13:0]),
        .s_axi_awvalid    (target_awvalid[5]),
        .s_axi_awready    (target_awready[5]),
        .s_axi_wdata      (target_wdata),
        .s_axi_wstrb      (target_wstrb),
        .s_axi_wvalid     (target_wvalid[5]),
        .s_axi_wready     (target_wready[5]),
        .s_axi_bresp      (target_bresp[11:10]),
        .s_axi_bvalid     (target_bvalid[5]),
        .s_axi_bready     (target_bready[5]),
        .s_axi_araddr     (target_araddr[13:0]),
        .s_axi_arvalid    (target_arvalid[5]),
        .s_axi_arready    (target_arready[5]),
        .s_axi_rdata      (target_rdata[191:160]),
        .s_axi_rresp      (target_rresp[11:10]),
        .s_axi_rvalid     (target_rvalid[5]),
        .s_axi_rready     (target_rready[5]),
        .scan_en          (scan_en_in),
        .test_mode        (test_mode_in),
        .scan_in          (adc_data_in[7:6]),
        .scan_out         (scan_out[7:6])
    );

    // CONTROL BUS
    lumi_spi_bridge u_spi_bridge (
        .clk_axi       (clk_axi),
        .axi_rst_n     (core_rst_n),
        .rst_n         (rst_n_in),
        .test_mode     (test_mode_in),
        .spi_sck       (spi_sck_in),
        .spi_cs_n      (spi_cs_n_in),
        .spi_mosi      (spi_mosi_in),
        .spi_miso      (spi_miso_out),
        .m_axi_awaddr  (host_awaddr),
        .m_axi_awvalid (host_awvalid),
        .m_axi_awready (host_awready),
        .m_axi_wdata   (host_wdata),
        .m_axi_wstrb   (host_wstrb),
        .m_axi_wvalid  (host_wvalid),
        .m_axi_wready  (host_wready),
        .m_axi_bresp   (host_bresp),
        .m_axi_bvalid  (host_bvalid),
        .m_axi_bready  (host_bready),
        .m_axi_araddr  (host_araddr),
        .m_axi_arvalid (host_arvalid),
        .m_axi_arready (host_arready),
        .m_axi_rdata   (host_rdata),
        .m_axi_rresp   (host_rresp),
        .m_axi_rvalid  (host_rvalid),
        .m_axi_rready  (host_rready),
        .bus_error     (bus_error)
    );

    lumi_axi_interconnect u_axi_interconnect (
        .clk_axi       (clk_axi),
        .axi_rst_n     (core_rst_n),
        .s_axi_awaddr  (host_awaddr),
        .s_axi_awvalid (host_awvalid),
        .s_axi_awready (host_awready),
        .s_axi_wdata   (host_wdata),
        .s_axi_wstrb   (host_wstrb),
        .s_axi_wvalid  (host_wvalid),
        .s_axi_wready  (host_wready),
        .s_axi_bresp   (host_bresp),
        .s_axi_bvalid  (host_bvalid),
        .s_axi_bready  (host_bready),
        .s_axi_araddr  (host_araddr),
        .s_axi_arvalid (host_arvalid),
        .s_axi_arready (host_arready),
        .s_axi_rdata   (host_rdata),
        .s_axi_rresp   (host_rresp),
        .s_axi_rvalid  (host_rvalid),
        .s_axi_rready  (host_rready),
        .m_axi_awaddr  (target_awaddr),
        .m_axi_awvalid (target_awvalid),
        .m_axi_awready (target_awready),
        .m_axi_wdata   (target_wdata),
        .m_axi_wstrb   (target_wstrb),
        .m_axi_wvalid  (target_wvalid),
        .m_axi_wready  (target_wready),
        .m_axi_bresp   (target_bresp),
        .m_axi_bvalid  (target_bvalid),
        .m_axi_bready  (target_bready),
        .m_axi_araddr  (target_araddr),
        .m_axi_arvalid (target_arvalid),
        .m_axi_arready (target_arready),
        .m_axi_rdata   (target_rdata),
        .m_axi_rresp   (target_rresp),
        .m_axi_rvalid  (target_rvalid),
        .m_axi_rready  (target_rready)
    );

endmodule
