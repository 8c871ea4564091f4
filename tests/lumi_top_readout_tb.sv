`timescale 1ns/1ps

module lumi_top_readout_tb;

  import lumi_model_pkg::*;

  // SETTINGS
  localparam real CORE_PERIOD_NS = 9.98;
  localparam real ADC_PERIOD_NS  = 24.95;
  localparam real SCK_HALF_NS    = 50.0;     // 10 MHz
  localparam real CS_LEAD_NS     = 100.0;    // spi_cs_n fall to the first rising SCK edge
  localparam real CS_GAP_NS      = 400.0;    // shortest spi_cs_n high time
  localparam int  ORBITS         = 8;        // PERIOD_ORBITS of the simulated periods
  localparam int  BIN_SHIFT      = 2;        // HIST_SHIFT of every partition

  // The host reads one period as one burst per partition and one for the per-bunch window.
  localparam int  HIST_WORDS     = 1024;     // one partition's inactive buffer
  localparam int  BUNCH_WORDS    = 7128;
  localparam real FULL_PERIOD_NS = 4096.0 * BUNCHES * ADC_PERIOD_NS;
  localparam real BUDGET_NS      = FULL_PERIOD_NS / 5.0;

  // Simulated bursts: two lengths, so that the frame overhead and the cost of a word are both measured
  localparam int  SHORT_BURST = 12;
  localparam int  LONG_BURST  = 28;

  // PINS
  logic        clk_core = 1'b0;
  logic        adc_clk = 1'b0;
  logic        rst_n = 1'bx;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        adc_orbit = 1'b0;
  logic [63:0] adc_level = '0;
  wire         spi_miso;
  wire         irq;
  wire  [63:0] adc_data;

  assign adc_data = adc_level;

  lumi_top dut (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .scan_en   (1'b0),
    .test_mode (1'b0),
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

  // PLUSARGS
  real burst_half_ns = SCK_HALF_NS;         // SCK half period of the measured bursts
  int  host_burst = 0;                      // most words in one frame of the host, 0 for no limit

  initial begin
    void'($value$plusargs("burst_half_ns=%f", burst_half_ns));
    void'($value$plusargs("host_burst=%d", host_burst));
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("READOUT CHECK FAIL %s (at %0.1f ns)", message, $realtime);
  endfunction

  // CROSSING CONTENT
  // Bunches divisible by 5 are empty, and quadrants 0 and 1 are empty at bunches 3 mod 7, so that the zero and
  // coincidence counts vary from bunch to bunch.
  function automatic logic [7:0] code_of(int channel, int bunch);
    if (bunch % 5 == 0 || (bunch % 7 == 3 && channel < 8))
      return 8'h00;
    return {2'((bunch + channel) % 4), 6'((3 * bunch + 7 * channel) % 64)};
  endfunction

  function automatic int energy_of(logic [7:0] code);
    int base[4] = '{0, 64, 192, 448};
    return base[code[7:6]] + (int'(code[5:0]) << code[7:6]);
  endfunction

  int unsigned expected_histogram[16][256];
  int unsigned expected_bunch[2 * BUNCHES];

  function automatic void build_expected();
    for (int channel = 0; channel < 16; channel++)
      for (int bin = 0; bin < 256; bin++)
        expected_histogram[channel][bin] = 0;
    for (int bunch = 0; bunch < BUNCHES; bunch++) begin
      bit quadrant_hit[4] = '{0, 0, 0, 0};
      int total = 0;
      bit zero;
      bit coincidence;
      for (int channel = 0; channel < 16; channel++) begin
        int energy = energy_of(code_of(channel, bunch));
        int bin = energy >> BIN_SHIFT;
        if (bin > 255)
          bin = 255;
        expected_histogram[channel][bin] += ORBITS;
        if (energy > 0)
          quadrant_hit[channel / 4] = 1;
        total += energy;
      end
      zero = !(quadrant_hit[0] || quadrant_hit[1] || quadrant_hit[2] || quadrant_hit[3]);
      coincidence = (quadrant_hit[0] && quadrant_hit[2]) || (quadrant_hit[1] && quadrant_hit[3]);
      expected_bunch[2 * bunch] = {3'd0, 13'(coincidence ? ORBITS : 0), 3'd0, 13'(zero ? ORBITS : 0)};
      expected_bunch[2 * bunch + 1] = ORBITS * total;
    end
  endfunction

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  // ADC SOURCE
  // A crossing starts at a rising edge, and pin 4c+k carries code bit 2k+1 at that edge and bit 2k at the
  // falling one. Data change 3 ns after each edge and are taken at the next.
  int position = 3000;

  function automatic logic [63:0] pin_levels(int bunch, bit rising);
    logic [63:0] levels;
    for (int channel = 0; channel < 16; channel++) begin
      logic [7:0] code = code_of(channel, bunch);
      for (int k = 0; k < 4; k++)
        levels[4 * channel + k] = rising ? code[2 * k + 1] : code[2 * k];
    end
    return levels;
  endfunction

  initial begin
    #(3.1);
    adc_level = pin_levels(position, 1);
    adc_orbit = (position == 0);
    forever begin
      #(ADC_PERIOD_NS / 2.0 - 3.0);
      adc_clk = 1'b1;
      #(3.0);
      adc_level = pin_levels(position, 0);
      #(ADC_PERIOD_NS / 2.0 - 3.0);
      adc_clk = 1'b0;
      #(3.0);
      position = (position == BUNCHES - 1) ? 0 : position + 1;
      adc_level = pin_levels(position, 1);
      adc_orbit = (position == 0);
    end
  end

  // SCK AND FRAME MONITOR
  int  frame_cycles;
  real frame_start_ns;
  real frame_end_ns;
  real gap_ns = 1.0e9;

  always @(posedge spi_sck)
    if (!spi_cs_n)
      frame_cycles++;

  always @(negedge spi_cs_n) begin
    if (frame_end_ns > 0.0 && $realtime - frame_end_ns < gap_ns)
      gap_ns = $realtime - frame_end_ns;
    frame_start_ns = $realtime;
    frame_cycles = 0;
  end

  always @(posedge spi_cs_n)
    frame_end_ns = $realtime;

  // SPI HOST
  task automatic spi_frame(input logic [7:0] command, input int unsigned address, input logic [31:0] write_words[$],
                           input int read_count, output logic [31:0] read_words[$], input real half_ns = SCK_HALF_NS);
    bit   out_bits[$];
    logic in_bits[$];
    bit   reading = (command == 8'h03);
    for (int i = 7; i >= 0; i--)
      out_bits.push_back(command[i]);
    for (int i = 23; i >= 0; i--)
      out_bits.push_back(address[i]);
    if (reading)
      repeat (16 + 32 * read_count)
        out_bits.push_back(1'b0);
    else
      foreach (write_words[j])
        for (int i = 31; i >= 0; i--)
          out_bits.push_back(write_words[j][i]);

    spi_cs_n = 1'b0;
    spi_mosi = out_bits[0];
    #(CS_LEAD_NS);
    for (int i = 0; i < out_bits.size(); i++) begin
      spi_sck = 1'b1;
      in_bits.push_back(spi_miso);
      #(half_ns);
      spi_sck = 1'b0;
      #(half_ns / 5.0);
      if (i + 1 < out_bits.size())
        spi_mosi = out_bits[i + 1];
      #(half_ns * 4.0 / 5.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    read_words.delete();
    if (reading)
      for (int j = 0; j < read_count; j++) begin
        logic [31:0] word;
        for (int i = 0; i < 32; i++)
          word[31 - i] = in_bits[48 + 32 * j + i];
        read_words.push_back(word);
      end
    #(CS_GAP_NS);
  endtask

  task automatic write_register(int unsigned address, logic [31:0] data);
    logic [31:0] words[$];
    logic [31:0] unused[$];
    words.push_back(data);
    spi_frame(8'h02, address, words, 0, unused);
  endtask

  task automatic read_register(int unsigned address, output logic [31:0] data);
    logic [31:0] none[$];
    logic [31:0] words[$];
    spi_frame(8'h03, address, none, 1, words);
    data = words[0];
  endtask

  // MEASURED BURSTS
  int  burst_words[$];
  int  burst_cycles[$];
  real burst_ns[$];

  task automatic read_burst(int unsigned address, int count, output logic [31:0] words[$]);
    logic [31:0] none[$];
    spi_frame(8'h03, address, none, count, words, burst_half_ns);
    burst_words.push_back(count);
    burst_cycles.push_back(frame_cycles);
    burst_ns.push_back(frame_end_ns - frame_start_ns);
  endtask

  task automatic check_flags(string where);
    logic [31:0] flags;
    read_register(FLAGS, flags);
    if ($isunknown(flags))
      fail($sformatf("FLAGS unknown %s", where));
    else begin
      if (flags[FLAG_BUS_ERROR])
        fail($sformatf("BUS_ERROR set %s, so a word came late or was refused", where));
      if (flags[FLAG_BLOCKED_READ])
        fail($sformatf("BLOCKED_READ set %s", where));
      if (flags[FLAG_OVERRUN] || flags[FLAG_LINK_ERROR])
        fail($sformatf("OVERRUN or LINK_ERROR set %s (FLAGS %h)", where, flags));
    end
  endtask

  // SEQUENCE
  task automatic run_readout();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [31:0] thresholds[$];
    logic [31:0] unused[$];
    bit          inactive;
    real         word_cycles;
    real         overhead_cycles;
    real         word_ns;
    real         overhead_ns;
    real         readout_ns;
    int          frames;
    int          checked = 0;

    // reset at power-up
    #(1.0);
    rst_n = 1'b0;
    #(200.0);
    rst_n = 1'b1;
    repeat (1200) @(posedge clk_core);

    // set-up under DP_RESET
    write_register(CONTROL, CONTROL_DP_RESET);
    write_register(PERIOD_ORBITS, ORBITS);
    repeat (4)
      thresholds.push_back(32'd1);
    for (int q = 0; q < 4; q++) begin
      write_register(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + HIST_SHIFT, BIN_SHIFT);
      spi_frame(8'h02, QUAD_WINDOW + q * QUAD_WINDOW_SIZE + THRESHOLD_BASE, thresholds, 0, unused);
    end
    write_register(IRQ_ENABLE, 32'h1 << FLAG_PERIOD_READY);
    write_register(CONTROL, CONTROL_RUN);
    read_register(STATUS, value);
    if (value[STATUS_LINK_UP] !== 1'b1)
      fail($sformatf("link not up after set-up, STATUS %h", value));

    // first period
    fork
      wait (irq === 1'b1);
      #(FULL_PERIOD_NS * ORBITS / 4096.0 * 1.5 + 300000.0) fail("no PERIOD_READY");
    join_any
    disable fork;
    if (irq !== 1'b1) begin
      $error("READOUT CHECK FAIL the first period did not end");
      return;
    end
    write_register(FLAGS, 32'h3F);
    read_register(PERIOD_NUMBER, value);
    if (value !== 32'd1)
      fail($sformatf("PERIOD_NUMBER %h, expected 1", value));
    read_register(PERIOD_INFO, value);
    if (value !== ORBITS)
      fail($sformatf("PERIOD_INFO %h, expected %0d orbits and no link error", value, ORBITS));
    read_register(STATUS, value);
    inactive = !value[STATUS_ACTIVE];

    // bursts while the second period accumulates
    for (int q = 0; q < 4; q++) begin
      int count = (q % 2 == 0) ? SHORT_BURST : LONG_BURST;
      int first = 1024 * inactive + 256 * (q % 3) + 256 - 8;
      read_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + HISTOGRAM_BASE + 4 * first, count, words);
      foreach (words[j]) begin
        int word = first + j;
        int channel = 4 * q + (word % 1024) / 256;
        checked++;
        if (words[j] !== expected_histogram[channel][word % 256])
          fail($sformatf("partition %0d histogram word %0d read %h, expected %h", q, word, words[j],
                         expected_histogram[channel][word % 256]));
      end
    end
    for (int part = 0; part < 2; part++) begin
      int count = part ? LONG_BURST : SHORT_BURST;
      int first = part ? BUNCH_WORDS - LONG_BURST : 2 * 95;
      read_burst(BUNCH_WINDOW + 4 * first, count, words);
      foreach (words[j]) begin
        checked++;
        if (words[j] !== expected_bunch[first + j])
          fail($sformatf("per-bunch word %0d read %h, expected %h", first + j, words[j], expected_bunch[first + j]));
      end
    end
    read_register(STATUS, value);
    if (value[STATUS_ACCUMULATING] !== 1'b1)
      fail($sformatf("the second period was not accumulating during the bursts, STATUS %h", value));
    check_flags("after the bursts");

    // FRAME COST
    // A least-squares line through (words, cycles) gives the cycles of a word and of the frame overhead.
    begin
      real n = burst_words.size();
      real sum_words = 0.0;
      real sum_cycles = 0.0;
      real sum_ns = 0.0;
      real sum_square = 0.0;
      real sum_product = 0.0;
      real sum_product_ns = 0.0;
      foreach (burst_words[i]) begin
        sum_words += burst_words[i];
        sum_cycles += burst_cycles[i];
        sum_ns += burst_ns[i];
        sum_square += burst_words[i] * burst_words[i];
        sum_product += burst_words[i] * burst_cycles[i];
        sum_product_ns += burst_words[i] * burst_ns[i];
        $display("READOUT burst %0d: %0d words, %0d SCK cycles, %0.1f ns", i, burst_words[i], burst_cycles[i],
                 burst_ns[i]);
      end
      word_cycles = (n * sum_product - sum_words * sum_cycles) / (n * sum_square - sum_words * sum_words);
      overhead_cycles = (sum_cycles - word_cycles * sum_words) / n;
      word_ns = (n * sum_product_ns - sum_words * sum_ns) / (n * sum_square - sum_words * sum_words);
      overhead_ns = (sum_ns - word_ns * sum_words) / n;
    end

    if (host_burst > 0)
      frames = 4 * ((HIST_WORDS + host_burst - 1) / host_burst) + (BUNCH_WORDS + host_burst - 1) / host_burst;
    else
      frames = 5;
    readout_ns = frames * (overhead_ns + gap_ns) + (4 * HIST_WORDS + BUNCH_WORDS) * word_ns;
    $display("READOUT %0d words checked, %0d errors", checked, errors);
    $display("READOUT measured %0.2f SCK cycles and %0.1f ns a word, frame overhead %0.2f cycles and %0.1f ns, gap %0.1f ns",
             word_cycles, word_ns, overhead_cycles, overhead_ns, gap_ns);
    $display("READOUT host reads %0d histogram words and %0d per-bunch words in %0d frames at %0.1f MHz",
             4 * HIST_WORDS, BUNCH_WORDS, frames, 500.0 / burst_half_ns);
    $display("READOUT period readout %0.3f ms against %0.3f ms (a fifth of the period)", readout_ns / 1.0e6,
             BUDGET_NS / 1.0e6);

    if (checked != 3 * (SHORT_BURST + LONG_BURST))
      fail($sformatf("%0d words checked, expected %0d", checked, 3 * (SHORT_BURST + LONG_BURST)));
    if (readout_ns > BUDGET_NS)
      fail("the readout of one period takes more than a fifth of the next");
    if (errors == 0)
      $display("READOUT CHECK PASS");
    else
      $error("READOUT CHECK FAIL %0d errors", errors);
  endtask

  initial begin
    build_expected();
    run_readout();
    $finish;
  end

  initial begin
    #(FULL_PERIOD_NS * ORBITS / 4096.0 * 3.0 + 2.0e6);
    $error("READOUT CHECK FAIL watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
