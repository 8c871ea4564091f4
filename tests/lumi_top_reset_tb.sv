`timescale 1ns/1ps

module lumi_top_reset_tb;

  import lumi_model_pkg::*;

  // SETTINGS
  localparam real CORE_PERIOD_NS = 9.98;
  localparam real ADC_PERIOD_NS  = 24.95;
  localparam real SCK_HALF_NS    = 50.0;
  localparam real RESET_NS       = 100.0;   // shortest rst_n pulse
  localparam real ASSERT_NS      = 20.0;    // outputs are watched from this long after rst_n falls
  localparam int  WATCH_CYCLES   = 1500;    // covers the SRAM clear after reset
  localparam real TIME_LIMIT_NS  = 200000.0;

  // PINS
  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        adc_orbit = 1'b0;
  logic [55:0] adc_level = '0;      // every data pin but the scan outputs
  wire         spi_miso;
  wire         irq;
  wire  [63:0] adc_data;

  assign adc_data[7:0] = adc_level[7:0];
  assign adc_data[63:16] = adc_level[55:8];

  // The scan-out pads drive only in test mode, so a weak pull holds them low and an unknown pad enable shows as x.
  assign (weak0, weak1) adc_data[15:8] = 8'h00;

  lumi_top dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .adc_clk   (adc_clk),
    .adc_orbit (adc_orbit),
    .adc_ch00  (adc_data[3:0]),
    .adc_ch01  (adc_data[7:4]),
    .adc_ch02  (adc_data[11:8]),
    .adc_ch03  (adc_data[15:12]),
    .adc_ch04  (adc_data[19:16]),
    .adc_ch05  (adc_data[23:20]),
    .adc_ch06  (adc_data[27:24]),
    .adc_ch07  (adc_data[31:28]),
    .adc_ch08  (adc_data[35:32]),
    .adc_ch09  (adc_data[39:36]),
    .adc_ch10  (adc_data[43:40]),
    .adc_ch11  (adc_data[47:44]),
    .adc_ch12  (adc_data[51:48]),
    .adc_ch13  (adc_data[55:52]),
    .adc_ch14  (adc_data[59:56]),
    .adc_ch15  (adc_data[63:60])
  );

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(3.1);
    forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
  end

  // Data change 3 ns after each ADC edge, a fixed pattern with no orbit marker
  int unsigned pattern = 32'h1357_9BDF;

  always @(adc_clk) begin
    #(3.0);
    pattern = pattern ^ (pattern << 13);
    pattern = pattern ^ (pattern >> 17);
    pattern = pattern ^ (pattern << 5);
    adc_level = {pattern[23:0], pattern, pattern[31:24]} ^ {adc_level[54:0], adc_level[55]};
  end

  // CONTROL OUTPUTS
  int errors = 0;
  int samples = 0;
  bit watching = 0;

  task automatic sample_outputs(string where);
    samples++;
    if ($isunknown(irq) || $isunknown(spi_miso) || $isunknown(adc_data[15:8])) begin
      errors++;
      if (errors <= 20)
        $display("RESET CHECK FAIL unknown output %s at %0.2f ns: irq %b spi_miso %b scan-out pads %b",
                 where, $realtime, irq, spi_miso, adc_data[15:8]);
    end
  endtask

  always @(posedge clk_core)
    if (watching)
      sample_outputs("at a core clock edge");

  always @(negedge adc_clk)
    if (watching)
      sample_outputs("at an ADC clock edge");

  // SPI HOST
  task automatic spi_read(input logic [23:0] address, output logic [31:0] data);
    logic [63:0] out_bits;
    logic [31:0] word;
    out_bits = {8'h03, address, 32'h0};
    spi_cs_n = 1'b0;
    #(100.0);
    for (int i = 0; i < 80; i++) begin
      if (i < 64)
        spi_mosi = out_bits[63 - i];
      else
        spi_mosi = 1'b0;
      #(SCK_HALF_NS);
      spi_sck = 1'b1;
      sample_outputs("at a rising SCK edge");
      if (i >= 48)
        word[79 - i] = spi_miso;
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
      #(10.0);
    end
    #(40.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(400.0);
    data = word;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;

    // power-up with rst_n low before the first clock edge
    #(1.0);
    rst_n = 1'b0;
    #(ASSERT_NS);
    watching = 1;
    #(RESET_NS - ASSERT_NS);
    rst_n = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk_core);

    // a frame after reset shows that the chip runs and that spi_miso stays known while it shifts
    spi_read(24'(ID), value);
    if (value !== ID_VALUE) begin
      errors++;
      $display("RESET CHECK FAIL ID read %h, expected %h", value, ID_VALUE);
    end
    spi_read(24'(STATUS), value);
    if ($isunknown(value) || !value[STATUS_INIT_DONE]) begin
      errors++;
      $display("RESET CHECK FAIL STATUS read %h, INIT_DONE expected", value);
    end

    repeat (200) @(posedge clk_core);
    $display("RESET CHECK samples %0d, failures %0d, reset %0.1f ns", samples, errors, RESET_NS);
    if (errors == 0 && samples > WATCH_CYCLES)
      $display("RESET CHECK PASS");
    else
      $error("RESET CHECK FAIL %0d unknown outputs or wrong reads", errors);
    $finish;
  end

  initial begin
    #(TIME_LIMIT_NS);
    $error("RESET CHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
