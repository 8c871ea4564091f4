module lumi_quad_tb;
  import lumi_model_pkg::*;

  // LIMITS
  localparam int BUS_TIMEOUT_EDGES = 1500;    // a read may wait for idle SRAM slots, never this long
  localparam int ONCE_EDGES        = 5;       // bus edges from request to answer for a refused read
  localparam int SLOT_WAIT_EDGES   = 55;      // 95 cycles for an idle port-A slot, the SRAM read and the bus
  localparam int INIT_LIMIT        = 1040;    // the top raises INIT_DONE this many cycles after reset
  localparam int CLEAR_LIMIT       = 4096;    // the top takes the partition clears as done after this
  localparam int RESET_NS          = 100;     // minimum rst_n length at the pin
  localparam real OUTPUT_DELAY_NS   = 1.0;     // bench outputs change this long after their clock edge
  localparam int LONG_FILL         = 33000;   // crossings into one bin, enough to set count bits 14 and 15

  // CLOCK, RESET AND BUS PHASE
  real          period_ns = 9.98;
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_phase;
  longint       cycle = 0;

  // PARTITION PORTS
  logic         smp_valid = 1'b0;
  logic [31:0]  smp_code = '0;
  logic [31:0]  smp_next = '0;
  logic         smp_buffer = 1'b0;
  logic         smp_dp_clear = 1'b0;
  logic         smp_clear_start = 1'b0;
  logic         smp_clear_buffer = 1'b0;
  wire          sum_valid;
  wire  [17:0]  sum_energy;
  wire  [3:0]   sum_hits;
  logic [13:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [13:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [1:0]   scan_out;

  lumi_quad dut (
    .clk_core         (clk_core),
    .rst_n            (rst_n),
    .axi_phase        (axi_phase),
    .smp_valid        (smp_valid),
    .smp_code         (smp_code),
    .smp_next         (smp_next),
    .smp_buffer       (smp_buffer),
    .smp_dp_clear     (smp_dp_clear),
    .smp_clear_start  (smp_clear_start),
    .smp_clear_buffer (smp_clear_buffer),
    .sum_valid        (sum_valid),
    .sum_energy       (sum_energy),
    .sum_hits         (sum_hits),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  string            test_name;
  int               errors = 0;
  lumi_quad_model   model;
  longint unsigned  random_state;
  bit               checking = 0;
  int               ready_delay_max = 0;
  int               latency = -1;
  int               max_latency = 0;
  int               max_read_edges = 0;
  int               max_refused_edges = 0;
  int               max_init_cycles = 0;
  int               max_clear_cycles = 0;
  longint           crossings_sent = 0;
  longint           summaries_checked = 0;
  longint           forward_pairs = 0;
  summary_t         last_summary;

  // RANDOM NUMBERS
  // A private generator keeps every run repeatable from its +seed alone.
  function automatic int unsigned random(int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return (limit == 0) ? 0 : int'((random_state >> 11) % limit);
  endfunction

  function automatic logic [31:0] random_word();
    void'(random(2));
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random(high - low + 1);
  endfunction

  // CHECKS
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("FIGURE summary_latency_cycles %0d", max_latency);
    $display("FIGURE crossings %0d", crossings_sent);
    $display("FIGURE cycles %0d", cycle);
    if (max_read_edges != 0)
      $display("FIGURE histogram_read_edges %0d", max_read_edges);
    if (max_refused_edges != 0)
      $display("FIGURE refused_read_edges %0d", max_refused_edges);
    if (max_init_cycles != 0)
      $display("FIGURE init_clear_cycles %0d", max_init_cycles);
    if (max_clear_cycles != 0)
      $display("FIGURE buffer_clear_cycles %0d", max_clear_cycles);
    if (test_name == "forward")
      $display("FIGURE forward_pairs %0d", forward_pairs);
    $display("summaries checked %0d, errors %0d", summaries_checked, errors);
    if (errors == 0 && summaries_checked == 0 && test_name != "bus")
      fail("no summary was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // CLOCK AND BUS PHASE
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = !clk_core;
    end
  end

  always @(posedge clk_core or negedge rst_n) begin
    if (!rst_n)
      axi_phase <= 1'b0;
    else
      axi_phase <= !axi_phase;
  end

  // CROSSING DRIVER
  typedef struct {
    logic [31:0] code;
    logic [31:0] next;
    bit          buffer;
    int          gap;
  } crossing_t;

  typedef struct {
    longint   start;
    summary_t summary;
    bit       optional;
  } expected_t;

  crossing_t crossing_queue[$];
  expected_t expected[$];
  int        since_crossing = 1000;
  crossing_t previous_crossing;
  bit        hold_crossings = 0;
  bit        host_done = 0;
  bit        traffic_done = 0;

  // WORKLOAD STATISTICS
  // Over the operation workload's steady window: increments that land in the word of the channel's previous
  // increment, and hits per crossing
  bit     measuring = 0;
  longint measured_crossings = 0;
  longint measured_hits = 0;
  longint same_word[4] = '{0, 0, 0, 0};
  int     last_word[4] = '{-1, -1, -1, -1};

  function automatic void note_crossing(crossing_t crossing, summary_t summary);
    for (int k = 0; k < 4; k++) begin
      int word = 256 * int'(crossing.buffer) + int'(histogram_bin(model.energy(k, crossing.code), model.hist_shift));
      if (measuring) begin
        if (word == last_word[k])
          same_word[k]++;
        measured_hits += summary.hits[k];
      end
      last_word[k] = word;
    end
    if (measuring)
      measured_crossings++;
  endfunction

  // Between crossings smp_buffer carries the top's active buffer. It turns to the buffer of the next queued
  // crossing one cycle or more before that crossing, as the top's does, or to swap_buffer with no crossing after
  // it once the queue is empty and swap_after cycles have passed since the last crossing.
  bit        top_buffer = 0;
  bit        swap_request = 0;
  bit        swap_buffer = 0;
  int        swap_after = 1;
  longint    notice_cycle = 0;      // first cycle in which smp_buffer carried top_buffer

  // The operation workload drives the inputs between crossings as the top does, with smp_code and smp_next
  // held by its alignment registers and smp_clear_buffer at its inactive buffer. Other runs drive random values
  // there, which the partition must ignore.
  bit        top_inputs = 0;

  function automatic void set_top_buffer(bit buffer);
    if (buffer != top_buffer) begin
      top_buffer = buffer;
      notice_cycle = cycle;
      model.active_buffer = buffer;
    end
  endfunction

  always @(posedge clk_core) begin
    crossing_t next_crossing;
    summary_t  summary;
    cycle = cycle + 1;
    if (since_crossing < 1000)
      since_crossing = since_crossing + 1;
    smp_valid <= 1'b0;
    if (!top_inputs) begin
      smp_code <= random_word();
      smp_next <= random_word();
    end

    // the top's sequence holds smp_buffer at 0 in either reset
    if (!rst_n || smp_dp_clear) begin
      top_buffer = 0;
      swap_request = 0;
    end else if (crossing_queue.size() != 0 && !hold_crossings) begin
      if (crossing_queue[0].buffer != top_buffer)
        set_top_buffer(crossing_queue[0].buffer);
    end else if (swap_request && since_crossing >= swap_after) begin
      set_top_buffer(swap_buffer);
      swap_request = 0;
    end
    smp_buffer <= top_buffer;

    if (rst_n && !smp_dp_clear && !hold_crossings && crossing_queue.size() != 0 &&
        since_crossing >= crossing_queue[0].gap && cycle != notice_cycle) begin
      next_crossing = crossing_queue.pop_front();
      smp_valid <= 1'b1;
      smp_code <= next_crossing.code;
      smp_next <= next_crossing.next;
      if (since_crossing == 2 && next_crossing.buffer == previous_crossing.buffer) begin
        for (int k = 0; k < 4; k++)
          if (histogram_bin(model.energy(k, next_crossing.code), model.hist_shift) ==
              histogram_bin(model.energy(k, previous_crossing.code), model.hist_shift))
            forward_pairs++;
      end
      since_crossing = 0;
      previous_crossing = next_crossing;
      summary = model.crossing(next_crossing.code, next_crossing.next, next_crossing.buffer);
      note_crossing(next_crossing, summary);
      expected.push_back('{cycle, summary, 1'b0});
      crossings_sent++;
    end
  end

  // SUMMARY MONITOR
  always @(negedge clk_core) begin
    expected_t entry;
    int        limit;
    int        measured;
    if (checking) begin
      limit = (latency >= 0) ? latency : MAX_LATENCY;
      while (expected.size() != 0 && expected[0].optional && cycle > expected[0].start + limit)
        void'(expected.pop_front());
      if (sum_valid !== 1'b0 && sum_valid !== 1'b1)
        fail("sum_valid is unknown");
      else if (sum_valid && !rst_n)
        fail("sum_valid high during reset");
      else if (sum_valid) begin
        if (expected.size() == 0) begin
          fail("summary without a crossing");
        end else begin
          entry = expected.pop_front();
          measured = int'(cycle - entry.start);
          if (latency < 0 && !entry.optional) begin
            latency = measured;
            $display("summary latency %0d cycles", latency);
            if (latency != 7 && latency != 8)
              fail($sformatf("summary latency %0d, the specification gives 7 (LANES 4) or 8", latency));
          end
          if (measured > max_latency)
            max_latency = measured;
          if (measured > MAX_LATENCY)
            fail($sformatf("summary latency %0d above %0d", measured, MAX_LATENCY));
          else if (latency >= 0 && measured != latency)
            fail($sformatf("summary latency %0d, earlier %0d", measured, latency));
          if ({sum_energy, sum_hits} !== entry.summary)
            fail($sformatf("summary energy %0d hits %b, model energy %0d hits %b", sum_energy, sum_hits,
                           entry.summary.energy, entry.summary.hits));
          last_summary = {sum_energy, sum_hits};
          summaries_checked++;
        end
      end
      if (expected.size() != 0 && !expected[0].optional && cycle > expected[0].start + limit) begin
        fail($sformatf("no summary for the crossing of cycle %0d", expected[0].start));
        void'(expected.pop_front());
      end
    end
  end

  // BUS SAMPLING
  // Slave outputs are sampled in mid-cycle, where they are stable, and used at the next bus edge.
  bit          edge_is_axi = 0;
  bit          previous_rst_n = 0;
  logic [40:0] previous_outputs = '0;
  logic        seen_awready;
  logic        seen_wready;
  logic        seen_bvalid;
  logic [1:0]  seen_bresp;
  logic        seen_arready;
  logic        seen_rvalid;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;
  bit          read_outstanding = 0;
  bit          write_outstanding = 0;
  longint      accept_cycle = 0;      // cycle whose closing edge took the last read address

  wire [40:0] bus_outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                             s_axi_rvalid, s_axi_rresp, s_axi_rdata};

  always @(negedge clk_core) begin
    if (checking && rst_n && previous_rst_n) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("bus handshake output unknown");
      if (!edge_is_axi && bus_outputs !== previous_outputs)
        fail("bus output changed at an edge that ends a cycle with axi_phase low");
      if (s_axi_rvalid && !read_outstanding)
        fail("rvalid without a read");
      if (s_axi_bvalid && !write_outstanding)
        fail("bvalid without a write");
    end
    if (checking && !rst_n && {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("bus port handshakes during reset");
    previous_outputs = bus_outputs;
    previous_rst_n = rst_n;
    edge_is_axi = axi_phase;
    seen_awready = s_axi_awready;
    seen_wready = s_axi_wready;
    seen_bvalid = s_axi_bvalid;
    seen_bresp = s_axi_bresp;
    seen_arready = s_axi_arready;
    seen_rvalid = s_axi_rvalid;
    seen_rresp = s_axi_rresp;
    seen_rdata = s_axi_rdata;
    if (rst_n && axi_phase && s_axi_arvalid && s_axi_arready)
      accept_cycle = cycle;
  end

  // BUS MASTER
  // Outputs change only at the edge that ends a cycle with axi_phase high, as a master on clk_axi does,
  // and a little after it, as a flop output would. Driving exactly at the edge lets Verilator show the new
  // value to the partition's flops on that same edge.
  task automatic wait_axi_edge(output bit in_reset);
    do begin
      @(posedge clk_core);
      in_reset = !rst_n;
    end while (!edge_is_axi && !in_reset);
    #(OUTPUT_DELAY_NS);
  endtask

  task automatic step();
    @(posedge clk_core);
    #(OUTPUT_DELAY_NS);
  endtask

  // edges counts bus edges from the request to the first edge that sees rvalid
  task automatic axi_read(input int unsigned address, output logic [31:0] data, output logic [1:0] response,
                          output int edges, output bit aborted);
    bit address_taken = 0;
    bit in_reset;
    int waited = 0;
    data = '0;
    response = 2'b11;
    edges = 0;
    aborted = 0;
    wait_axi_edge(in_reset);
    if (in_reset) begin
      aborted = 1;
      return;
    end
    s_axi_araddr = 14'(address);
    s_axi_arvalid = 1'b1;
    s_axi_rready = (ready_delay_max == 0);
    read_outstanding = 1;
    forever begin
      wait_axi_edge(in_reset);
      waited++;
      if (!seen_rvalid)
        edges = waited + 1;
      if (in_reset) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        read_outstanding = 0;
        aborted = 1;
        return;
      end
      if (!address_taken && seen_arready) begin
        address_taken = 1;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 14'(random(16384));
      end
      if (seen_rvalid && s_axi_rready) begin
        if (!address_taken)
          fail("read data before the read address was taken");
        data = seen_rdata;
        response = seen_rresp;
        s_axi_rready = 1'b0;
        read_outstanding = 0;
        return;
      end
      if (!s_axi_rready && random(ready_delay_max + 1) == 0)
        s_axi_rready = 1'b1;
      if (waited > BUS_TIMEOUT_EDGES) begin
        fail($sformatf("read of 0x%04x not answered", address));
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        read_outstanding = 0;
        aborted = 1;
        return;
      end
    end
  endtask

  task automatic axi_write(input int unsigned address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output int edges, output bit aborted);
    bit address_taken = 0;
    bit data_taken = 0;
    bit in_reset;
    response = 2'b11;
    edges = 0;
    aborted = 0;
    wait_axi_edge(in_reset);
    if (in_reset) begin
      aborted = 1;
      return;
    end
    s_axi_awaddr = 14'(address);
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = (ready_delay_max == 0);
    write_outstanding = 1;
    forever begin
      wait_axi_edge(in_reset);
      edges++;
      if (in_reset) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        write_outstanding = 0;
        aborted = 1;
        return;
      end
      if (!address_taken && seen_awready) begin
        address_taken = 1;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 14'(random(16384));
      end
      if (!data_taken && seen_wready) begin
        data_taken = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = random_word();
      end
      if (seen_bvalid && s_axi_bready) begin
        if (!address_taken || !data_taken)
          fail("write response before the address and data were taken");
        response = seen_bresp;
        s_axi_bready = 1'b0;
        write_outstanding = 0;
        return;
      end
      if (!s_axi_bready && random(ready_delay_max + 1) == 0)
        s_axi_bready = 1'b1;
      if (edges > BUS_TIMEOUT_EDGES) begin
        fail($sformatf("write of 0x%04x not answered", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        write_outstanding = 0;
        aborted = 1;
        return;
      end
    end
  endtask

  // REGISTER ACCESS AGAINST THE MODEL
  task automatic write_register(int unsigned address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    logic [1:0] wanted;
    int         edges;
    bit         aborted;
    axi_write(address, data, strobe, response, edges, aborted);
    if (aborted)
      return;
    wanted = model.write(address, data, strobe);
    if (response !== wanted)
      fail($sformatf("write 0x%04x = 0x%08x strobe %b: response %0d, model %0d", address, data, strobe,
                     response, wanted));
  endtask

  // QUAD_STATUS is compared without its busy bits, which the model does not time
  task automatic check_register(int unsigned address);
    logic [31:0] data;
    logic [31:0] wanted;
    logic [1:0]  response;
    logic [1:0]  wanted_response;
    int          edges;
    bit          aborted;
    axi_read(address, data, response, edges, aborted);
    wanted_response = model.read(address, wanted);
    if (address == QUAD_STATUS)
      data[2:0] = 3'b000;
    if (!aborted && (response !== wanted_response || data !== wanted))
      fail($sformatf("read 0x%04x: 0x%08x response %0d, model 0x%08x response %0d", address, data, response,
                     wanted, wanted_response));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    int         edges;
    bit         aborted;
    axi_read(QUAD_STATUS, status, response, edges, aborted);
    if (!aborted && response !== RESP_OKAY)
      fail("QUAD_STATUS read refused");
  endtask

  function automatic int unsigned histogram_address(bit buffer, int k, int bin);
    return HISTOGRAM_BASE + 4 * (1024 * buffer + 256 * k + bin);
  endfunction

  // Histogram word read that must be answered from the SRAM
  task automatic check_count(bit buffer, int k, int bin);
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    axi_read(histogram_address(buffer, k, bin), data, response, edges, aborted);
    if (aborted)
      return;
    if (edges > max_read_edges)
      max_read_edges = edges;
    if (edges > SLOT_WAIT_EDGES)
      fail($sformatf("histogram read answered after %0d bus edges", edges));
    if (response !== RESP_OKAY || data !== model.count(buffer, k, bin))
      fail($sformatf("histogram buffer %0d channel %0d bin %0d: %0d response %0d, model %0d", buffer, k, bin,
                     data, response, model.count(buffer, k, bin)));
  endtask

  // Histogram word read that must be refused at once
  task automatic check_refused(bit buffer, int k, int bin, string reason);
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    axi_read(histogram_address(buffer, k, bin), data, response, edges, aborted);
    if (aborted)
      return;
    model.blocked_read = 1;
    if (edges > max_refused_edges)
      max_refused_edges = edges;
    if (response !== RESP_SLVERR || data !== 32'd0)
      fail($sformatf("histogram read %s: response %0d data %0d, wanted SLVERR and zero", reason, response, data));
    else if (edges > ONCE_EDGES)
      fail($sformatf("histogram read %s answered after %0d bus edges", reason, edges));
  endtask

  // Histogram read of the buffer that the last swap finished. With cycle 0 the first in which smp_buffer
  // carried the new buffer, a read accepted before cycle 11 is either refused at once or gives the final count, and
  // one accepted in cycle 11 or later gives the final count.
  localparam int SWAP_BOUND = 11;

  bit [31:0] swap_accepts = '0;      // accept cycles 0 to 31 met by these reads
  int        swap_refusals = 0;

  task automatic check_after_swap(bit buffer, int k, int bin, string label);
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    longint      accepted;
    string       where;
    axi_read(histogram_address(buffer, k, bin), data, response, edges, aborted);
    if (aborted)
      return;
    if (top_buffer == buffer)
      fail($sformatf("%s: buffer %0d is the active one", label, buffer));
    accepted = accept_cycle - notice_cycle;
    where = $sformatf("%s: read of buffer %0d channel %0d bin %0d accepted in cycle %0d after the swap: ", label,
                      buffer, k, bin, accepted);
    if (accepted >= 0 && accepted < 32)
      swap_accepts[accepted] = 1'b1;
    if (accepted < SWAP_BOUND && response !== RESP_OKAY) begin
      model.blocked_read = 1;
      swap_refusals++;
      if (response !== RESP_SLVERR || data !== 32'd0)
        fail({where, $sformatf("%0d response %0d, wanted SLVERR and zero or OKAY and the count", data, response)});
      else if (edges > ONCE_EDGES)
        fail($sformatf("%s: refused read accepted in cycle %0d after the swap answered after %0d bus edges", label,
                       accepted, edges));
    end else if (response !== RESP_OKAY || data !== model.count(buffer, k, bin)) begin
      fail({where, $sformatf("%0d response %0d, model %0d", data, response, model.count(buffer, k, bin))});
    end
  endtask

  // BLOCKED_READ is cleared afterwards by writing 1 to it
  task automatic check_blocked_flag(bit wanted);
    logic [31:0] status;
    read_status(status);
    if (status[4] !== wanted)
      fail($sformatf("QUAD_STATUS.BLOCKED_READ %b, wanted %b", status[4], wanted));
    if (status[4])
      write_register(QUAD_STATUS, 32'h10);
  endtask

  // Every filled bin of a buffer and a sample of empty ones
  task automatic check_buffer(bit buffer, int empty_samples);
    int filled[$];
    int bin;
    for (int k = 0; k < 4; k++) begin
      model.filled_bins(buffer, k, filled);
      foreach (filled[i])
        check_count(buffer, k, filled[i]);
      for (int i = 0; i < empty_samples; i++) begin
        bin = random(BINS);
        if (model.count(buffer, k, bin) == 0)
          check_count(buffer, k, bin);
      end
    end
  endtask

  // CROSSING STREAMS
  int          gap_drift = 0;
  bit          burst_recovering = 0;
  int          stream_tail[4];
  bit          current_buffer = 0;
  logic [31:0] current_codes = '0;

  // Spacing of 2 or 3 cycles whose average stays at 2.5, as the FIFO read side gives
  function automatic int next_gap(string cadence);
    int gap;
    case (cadence)
      "alternate": gap = (gap_drift < 0) ? 3 : 2;
      "burst": begin
        if (gap_drift <= -8)
          burst_recovering = 1;
        if (gap_drift >= 0)
          burst_recovering = 0;
        gap = burst_recovering ? 3 : 2;
      end
      "slow":      gap = 3;
      "limit":     gap = 2;
      default: begin
        gap = random_range(2, 3);
        if (gap_drift <= -8)
          gap = 3;
        if (gap_drift >= 8)
          gap = 2;
      end
    endcase
    gap_drift += (gap == 2) ? -1 : 1;
    return gap;
  endfunction

  // Pedestal noise with in-time and late pulses that spill into the next crossing
  function automatic logic [31:0] stream_codes();
    logic [31:0] codes;
    int          charge;
    int          amplitude;
    for (int k = 0; k < 4; k++) begin
      charge = int'(model.pedestal[k]) + random_range(0, 12) - 6 + stream_tail[k];
      stream_tail[k] = 0;
      case (random(10))
        0, 1: begin
          amplitude = random_range(20, 900);
          charge += amplitude;
          stream_tail[k] = amplitude * random_range(0, 40) / 100;
        end
        2: begin
          amplitude = random_range(20, 600);
          charge += amplitude * random_range(0, 50) / 100;
          stream_tail[k] = amplitude;
        end
        default: ;
      endcase
      if (charge < 0)
        charge = 0;
      if (charge > 952)
        charge = 952;
      codes[8*k +: 8] = charge_code(charge);
    end
    return codes;
  endfunction

  task automatic queue_crossing(logic [31:0] code, logic [31:0] next, bit buffer, int gap);
    while (crossing_queue.size() > 3)
      @(posedge clk_core);
    crossing_queue.push_back('{code, next, buffer, gap});
  endtask

  task automatic send_stream(int count, string cadence);
    logic [31:0] next;
    for (int i = 0; i < count; i++) begin
      next = stream_codes();
      queue_crossing(current_codes, next, current_buffer, next_gap(cadence));
      current_codes = next;
    end
  endtask

  // Swap with no crossing after it, after cycles since the last crossing, once the queued crossings are sent
  task automatic swap_without_crossing(bit buffer, int after = 1);
    swap_after = after;
    swap_buffer = buffer;
    swap_request = 1;
    while (swap_request)
      @(posedge clk_core);
  endtask

  // All queued crossings sent and their summaries out
  task automatic drain();
    int waited = 0;
    while ((crossing_queue.size() != 0 || expected.size() != 0) && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= 2000)
      fail("crossings still in flight");
    repeat (4) @(posedge clk_core);
  endtask

  // RESETS
  // rst_n falls at a random point of a cycle and rises just after the first edge that gives it 100 ns.
  task automatic pulse_reset();
    realtime start;
    #(period_ns * random_range(5, 95) / 100.0);
    rst_n = 1'b0;
    start = $realtime;
    crossing_queue.delete();
    foreach (expected[i])
      expected[i].optional = 1;
    model.reset();
    do
      @(posedge clk_core);
    while ($realtime - start < RESET_NS);
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b1;
  endtask

  // smp_dp_clear high for its minimum of two cycles
  task automatic raise_dp_clear();
    hold_crossings = 1;
    step();
    smp_dp_clear = 1'b1;
    crossing_queue.delete();
    foreach (expected[i])
      if (cycle <= expected[i].start + ((latency >= 0) ? latency : MAX_LATENCY))
        expected[i].optional = 1;
  endtask

  task automatic lower_dp_clear();
    #(OUTPUT_DELAY_NS);
    model.datapath_clear();
    smp_dp_clear = 1'b0;
    hold_crossings = 0;
  endtask

  task automatic pulse_dp_clear(int cycles = 2);
    raise_dp_clear();
    repeat (cycles)
      @(posedge clk_core);
    lower_dp_clear();
  endtask

  // INIT_BUSY must fall within the top's INIT_DONE delay
  task automatic wait_init(longint released);
    logic [31:0] status;
    longint      asked;
    forever begin
      asked = cycle;
      read_status(status);
      if (!status[0])
        break;
      if (asked - released > INIT_LIMIT) begin
        fail($sformatf("INIT_BUSY still set %0d cycles after reset", asked - released));
        break;
      end
    end
    if (int'(cycle - released) > max_init_cycles)
      max_init_cycles = int'(cycle - released);
  endtask

  // rst_n starts high and falls at 1 ns, because flops behind a closed clock gate reset only on its edge
  task automatic startup();
    longint released;
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b0;
    repeat (12)
      @(posedge clk_core);
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b1;
    model.reset();
    checking = 1;
    @(posedge clk_core);
    released = cycle;
    wait_init(released);
  endtask

  // CLEARS
  task automatic start_clear(bit buffer);
    step();
    smp_clear_start = 1'b1;
    smp_clear_buffer = buffer;
    model.clear_buffer(buffer);
    step();
    smp_clear_start = 1'b0;
    smp_clear_buffer = top_inputs ? !top_buffer : random(2);
  endtask

  // Poll until CLEAR_BUSY falls, with reads of the cleared buffer between polls if asked. Such a read may
  // meet the end of the clear, so a zero count is taken when the next poll shows the clear ended.
  task automatic wait_clear(bit buffer, bit with_reads, output int cycles);
    logic [31:0] status;
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    longint      started = cycle;
    bit          seen_busy = 0;
    bit          answered = 0;
    forever begin
      read_status(status);
      if (answered && status[1])
        fail("histogram read of the buffer being cleared was answered from the SRAM");
      answered = 0;
      if (status[1]) begin
        seen_busy = 1;
        if (status[2] !== buffer)
          fail($sformatf("QUAD_STATUS.CLEAR_BUFFER %b while clearing %b", status[2], buffer));
      end
      if (!status[1])
        break;
      if (cycle - started > CLEAR_LIMIT) begin
        fail($sformatf("buffer clear still busy after %0d cycles", cycle - started));
        break;
      end
      if (with_reads) begin
        axi_read(histogram_address(buffer, random(4), random(BINS)), data, response, edges, aborted);
        if (response === RESP_OKAY && data === 32'd0)
          answered = 1;
        else if (response !== RESP_SLVERR || data !== 32'd0)
          fail($sformatf("histogram read of the buffer being cleared: response %0d data %0d", response, data));
        else if (edges > ONCE_EDGES)
          fail($sformatf("histogram read of the buffer being cleared answered after %0d bus edges", edges));
        if (edges > max_refused_edges && response === RESP_SLVERR)
          max_refused_edges = edges;
      end
    end
    if (!seen_busy)
      fail("QUAD_STATUS.CLEAR_BUSY never seen after a clear start");
    if (with_reads)
      check_blocked_flag(1);
    cycles = int'(cycle - started);
    if (cycles > max_clear_cycles)
      max_clear_cycles = cycles;
  endtask

  // CONFIGURATION
  task automatic configure_random();
    for (int k = 0; k < 4; k++) begin
      write_register(PEDESTAL_BASE + 4 * k, random_range(0, 60));
      write_register(GAIN_BASE + 4 * k, random_range(6, 64));
      write_register(THRESHOLD_BASE + 4 * k, random(3) == 0 ? 0 : random_range(0, 2500));
      for (int p = 0; p < TABLE_ENTRIES; p++)
        write_register(PHASE_TABLE_BASE + 'h100 * k + 4 * p, random(4) == 0 ? random(64) : p);
    end
    write_register(WINDOW, (random_range(16, 63) << 8) | random_range(0, 24));
    write_register(HIST_SHIFT, random_range(2, 8));
  endtask

  // TESTS

  // OPERATION SOURCE
  // Pedestal-level codes with pulses in the filled bunches of the orbit and their tails in the next crossing,
  // as the top bench's workload source makes them. It has a generator of its own, so that the codes do not
  // depend on how long the partition takes to answer the bus.
  longint unsigned source_state;
  int              source_bunch = 0;
  int              source_pedestal[4];
  int              source_noise[4];
  int              source_tail[4];
  int              source_pulse[4];
  int              source_amplitude[4];
  int              source_carry[4];

  function automatic int source_range(int low, int high);
    source_state ^= source_state << 13;
    source_state ^= source_state >> 7;
    source_state ^= source_state << 17;
    return low + int'((source_state >> 11) % longint'(high - low + 1));
  endfunction

  function automatic bit filled_bunch(int bunch);
    return ((bunch % 48) < 14 && bunch < 3300) || bunch == 3400 || bunch == 3452;
  endfunction

  function automatic logic [31:0] operation_codes();
    logic [31:0] codes;
    for (int k = 0; k < 4; k++) begin
      int charge = source_pedestal[k] + source_range(-source_noise[k], source_noise[k]) + source_carry[k];
      source_carry[k] = 0;
      if (filled_bunch(source_bunch) && source_range(0, 99) < source_pulse[k]) begin
        int amplitude = source_range(60, source_amplitude[k]);
        charge += amplitude;
        source_carry[k] = amplitude * (source_tail[k] + source_range(-6, 6)) / 100;
      end else if (source_range(0, 999) < 6) begin
        int amplitude = source_range(60, source_amplitude[k]);
        charge += amplitude;
        source_carry[k] = amplitude * 160 / 100;
      end
      if (charge < 0)
        charge = 0;
      if (charge > 952)
        charge = 952;
      codes[8*k +: 8] = charge_code(charge);
    end
    source_bunch = (source_bunch == BUNCHES - 1) ? 0 : source_bunch + 1;
    return codes;
  endfunction

  task automatic send_operation(int count);
    logic [31:0] next;
    for (int i = 0; i < count; i++) begin
      next = operation_codes();
      queue_crossing(current_codes, next, current_buffer, next_gap("alternate"));
      current_codes = next;
    end
  endtask

  // Quadrant 0 of the top bench's workload: HIST_SHIFT 8, WINDOW 3 to 28, pedestals of 20 to 90 with the
  // register within one of the level, gains of 1.0 to 1.5, thresholds of 10 to 150
  localparam int OPERATION_SHIFT = 8;

  task automatic configure_operation(int unsigned seed);
    source_state = 64'hD1B5_4A32_D192_ED03 ^ longint'(seed);
    for (int k = 0; k < 4; k++) begin
      source_pedestal[k] = source_range(20, 90);
      source_noise[k] = source_range(1, 4);
      source_tail[k] = source_range(10, 70);
      source_pulse[k] = source_range(14, 32);
      source_amplitude[k] = source_range(300, 700);
      source_carry[k] = 0;
      write_register(PEDESTAL_BASE + 4 * k, source_pedestal[k] + source_range(-1, 1));
      write_register(GAIN_BASE + 4 * k, source_range(16, 24));
      write_register(THRESHOLD_BASE + 4 * k, source_range(10, 150));
    end
    write_register(WINDOW, {18'd0, 6'd28, 2'd0, 6'd3});
    write_register(HIST_SHIFT, OPERATION_SHIFT);
  endtask

  // Operation case: a crossing every 2.5 cycles with no dead time, codes held between crossings. A warm-up
  // period is read out and released during the next one, then the steady window runs one orbit of crossings
  // with the bus idle and ends at the swap, after which the window's buffer is read out.
  localparam int WINDOW_CROSSINGS = BUNCHES;

  task automatic operation_workload(int unsigned seed);
    int     clear_cycles;
    longint window_start;
    longint window_end;
    longint window_target = 0;
    longint window_sent;
    longint same_total;
    startup();
    configure_operation(seed);
    top_inputs = 1;
    smp_clear_buffer = 1'b1;
    current_buffer = 0;
    host_done = 0;
    traffic_done = 0;
    fork
      begin
        send_operation(1200);
        current_buffer = 1;
        while (!host_done)
          send_operation(1);
        send_operation(WINDOW_CROSSINGS);
        window_target = crossings_sent + crossing_queue.size();
        current_buffer = 0;
        while (!traffic_done)
          send_operation(1);
      end
      begin
        // warm-up period read out and released during the next one
        while (top_buffer != 1)
          @(posedge clk_core);
        repeat (40)
          @(posedge clk_core);
        check_buffer(0, 2);
        check_refused(1, random(4), random(BINS), "of the active buffer");
        check_blocked_flag(1);
        start_clear(0);
        wait_clear(0, 0, clear_cycles);

        // steady window
        window_start = cycle;
        window_sent = crossings_sent;
        measuring = 1;
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        host_done = 1;
        wait (window_target != 0 && crossings_sent >= window_target);
        measuring = 0;
        window_end = cycle;
        window_sent = crossings_sent - window_sent;
        $display("FIGURE workload_end_ns %0d", longint'($realtime));

        // read-out of the window's buffer during the next period
        repeat (40)
          @(posedge clk_core);
        check_buffer(1, 4);
        check_refused(0, random(4), random(BINS), "of the active buffer");
        check_blocked_flag(1);
        start_clear(1);
        wait_clear(1, 1, clear_cycles);
        check_buffer(1, 2);
        traffic_done = 1;
      end
    join
    drain();
    current_buffer = 1;
    send_operation(3);
    drain();
    check_buffer(0, 4);

    // figures of the window
    same_total = 0;
    for (int k = 0; k < 4; k++) begin
      same_total += same_word[k];
      $display("workload: channel %0d, %0d of %0d increments in the word of its previous increment (%0d%%)", k,
               same_word[k], measured_crossings, same_word[k] * 100 / measured_crossings);
      if (same_word[k] * 100 < 76 * measured_crossings || same_word[k] * 100 > 92 * measured_crossings)
        fail($sformatf("workload: channel %0d has %0d of %0d increments in its previous word, outside 76%% to 92%%",
                       k, same_word[k], measured_crossings));
    end
    $display("workload: HIST_SHIFT %0d, window %0d cycles, %0d crossings, %0d hits", OPERATION_SHIFT,
             window_end - window_start, measured_crossings, measured_hits);
    $display("FIGURE workload_same_bin_per_1000 %0d", same_total * 1000 / (4 * measured_crossings));
    $display("FIGURE workload_hits_per_1000_crossings %0d", measured_hits * 1000 / measured_crossings);
    $display("FIGURE crossings_per_1000_cycles %0d", window_sent * 1000 / (window_end - window_start));
    if (measured_hits * 1000 < 150 * measured_crossings || measured_hits * 1000 > 350 * measured_crossings)
      fail($sformatf("workload: %0d hits in %0d crossings, outside 0.15 to 0.35 a crossing", measured_hits,
                     measured_crossings));
  endtask

  // The operation traffic gives the power figures, the busy traffic the throughput
  task automatic test_workload(int unsigned seed);
    string traffic = "operation";
    void'($value$plusargs("traffic=%s", traffic));
    if (traffic == "operation")
      operation_workload(seed);
    else if (traffic == "busy")
      busy_workload();
    else
      fail($sformatf("unknown traffic %s", traffic));
  endtask

  // Sustained crossings at random 2 and 3 cycle spacing with swaps; the host reads back each finished buffer
  // and clears it during traffic
  task automatic busy_workload();
    int        clear_cycles;
    longint    traffic_start;
    longint    traffic_end;
    longint    counted;
    startup();
    configure_random();
    ready_delay_max = 2;
    host_done = 1;
    traffic_done = 0;
    traffic_start = cycle;
    counted = crossings_sent;
    fork
      begin
        for (int period = 0; period < 4; period++) begin
          send_stream(1200, "random");
          while (!host_done)
            send_stream(1, "random");
          current_buffer = !current_buffer;
          host_done = 0;
        end
        send_stream(40, "random");
        traffic_end = cycle;
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          wait (host_done == 0 || traffic_done);
          if (traffic_done)
            break;
          repeat (40)
            @(posedge clk_core);
          check_buffer(!current_buffer, 3);
          check_refused(current_buffer, random(4), random(BINS), "of the active buffer");
          check_blocked_flag(1);
          check_blocked_flag(0);
          start_clear(!current_buffer);
          wait_clear(!current_buffer, 1, clear_cycles);
          check_buffer(!current_buffer, 2);
          for (int i = 0; i < 8; i++)
            check_count(!current_buffer, random(4), random(BINS));
          host_done = 1;
        end
      end
    join
    drain();
    check_buffer(!current_buffer, 4);
    $display("FIGURE crossings_per_1000_cycles %0d", (crossings_sent - counted) * 1000 / (traffic_end - traffic_start));
  endtask

  // Clamped phase and correction table, directed (design review R1)
  task automatic phase_case(int pedestal, int charge_now, int charge_next, int wanted_phase, string name);
    logic [31:0] code;
    logic [31:0] next;
    int          corrected;
    if (code_charge(charge_code(charge_now)) != charge_now || code_charge(charge_code(charge_next)) != charge_next)
      fail($sformatf("phase case %s uses a charge that no code gives", name));
    for (int k = 0; k < 4; k++) begin
      write_register(PEDESTAL_BASE + 4 * k, pedestal);
      code[8*k +: 8] = charge_code(charge_now);
      next[8*k +: 8] = charge_code(charge_next);
    end
    if (measured_phase(clamped_charge(charge_now, pedestal), clamped_charge(charge_next, pedestal)) != wanted_phase)
      fail($sformatf("model phase of case %s is not %0d", name, wanted_phase));
    corrected = model.phase_table[0][wanted_phase];

    // window on the corrected phase alone, then just above and just below it
    write_register(WINDOW, (corrected << 8) | corrected);
    queue_crossing(code, next, current_buffer, 3);
    drain();
    if (last_summary.hits !== 4'b1111)
      fail($sformatf("phase case %s: hits %b inside the window", name, last_summary.hits));
    if (corrected < 63) begin
      write_register(WINDOW, (63 << 8) | (corrected + 1));
      queue_crossing(code, next, current_buffer, 3);
      drain();
      if (last_summary.hits !== 4'b0000)
        fail($sformatf("phase case %s: hits %b above the window", name, last_summary.hits));
    end
    if (corrected > 0) begin
      write_register(WINDOW, (corrected - 1) << 8);
      queue_crossing(code, next, current_buffer, 3);
      drain();
      if (last_summary.hits !== 4'b0000)
        fail($sformatf("phase case %s: hits %b below the window", name, last_summary.hits));
    end
    $display("phase case %s phase %0d corrected %0d", name, wanted_phase, corrected);
  endtask

  // PHASE_TABLE read, answered within the bound of a histogram read
  int max_table_edges = 0;

  task automatic check_table(int k, int p);
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    axi_read(PHASE_TABLE_BASE + 'h100 * k + 4 * p, data, response, edges, aborted);
    if (aborted)
      return;
    if (edges > max_table_edges)
      max_table_edges = edges;
    if (response !== RESP_OKAY || data !== model.phase_table[k][p])
      fail($sformatf("PHASE_TABLE[%0d][%0d]: 0x%08x response %0d, model 0x%08x", k, p, data, response,
                     model.phase_table[k][p]));
    else if (edges > SLOT_WAIT_EDGES)
      fail($sformatf("PHASE_TABLE[%0d][%0d] answered after %0d bus edges", k, p, edges));
  endtask

  // Every table entry read with no crossing, then between crossings 2 cycles apart
  task automatic test_table_reads();
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < TABLE_ENTRIES; p++)
        write_register(PHASE_TABLE_BASE + 'h100 * k + 4 * p, (5 * p + 17 * k + 3) % 64);
    write_register(WINDOW, 'h2A10);
    repeat (20)
      @(posedge clk_core);
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < TABLE_ENTRIES; p++)
        check_table(k, p);

    host_done = 0;
    traffic_done = 0;
    fork
      begin
        while (!host_done)
          send_stream(16, "limit");
        traffic_done = 1;
      end
      begin
        repeat (20)
          @(posedge clk_core);
        for (int k = 0; k < 4; k++)
          for (int p = 0; p < TABLE_ENTRIES; p++)
            check_table(k, p);
        host_done = 1;
      end
    join
    drain();
    $display("FIGURE table_read_edges %0d", max_table_edges);
  endtask

  task automatic test_phase();
    int energy;
    startup();
    test_table_reads();
    for (int k = 0; k < 4; k++)
      for (int p = 0; p < TABLE_ENTRIES; p++)
        write_register(PHASE_TABLE_BASE + 'h100 * k + 4 * p, (5 * p + 7) % 64);

    // pedestal-subtracted pairs of the review, pedestal 48 unless noted
    phase_case(48, 448, 46, 0, "(400,-2)");
    phase_case(48, 248, 48, 0, "(200,0)");
    phase_case(48, 48, 48, 0, "(0,0)");
    phase_case(48, 45, 98, 63, "(-3,50)");
    phase_case(0, 952, 1, 0, "(max,1)");

    // divider edges
    phase_case(0, 1, 1, 32, "(1,1)");
    phase_case(0, 1, 3, 48, "(1,3)");
    phase_case(0, 0, 5, 63, "(0,5)");
    phase_case(0, 1, 62, 62, "(1,62)");
    phase_case(0, 1, 63, 63, "(1,63)");
    phase_case(0, 300, 600, 42, "(300,600)");
    phase_case(0, 952, 952, 32, "(max,max)");
    phase_case(40, 41, 42, 42, "(1,2)");

    // threshold edge and energy saturation
    write_register(WINDOW, 'h3F00);
    for (int k = 0; k < 4; k++) begin
      write_register(PEDESTAL_BASE + 4 * k, 10);
      write_register(GAIN_BASE + 4 * k, 24 + k);
    end
    for (int k = 0; k < 4; k++) begin
      energy = channel_energy(448 - 10, 24 + k);
      write_register(THRESHOLD_BASE + 4 * k, energy + (k % 2));
    end
    queue_crossing({4{charge_code(448)}}, {4{charge_code(100)}}, current_buffer, 3);
    drain();
    if (last_summary.hits !== 4'b0101)
      fail($sformatf("threshold edge: hits %b, wanted 0101", last_summary.hits));
    for (int k = 0; k < 4; k++) begin
      write_register(THRESHOLD_BASE + 4 * k, 0);
      write_register(PEDESTAL_BASE + 4 * k, 0);
      write_register(GAIN_BASE + 4 * k, 4095);
    end
    queue_crossing({4{8'hFF}}, {4{8'h00}}, current_buffer, 2);
    queue_crossing({4{8'hFF}}, {4{8'hFF}}, current_buffer, 2);
    drain();
    if (last_summary.energy !== 18'd262140)
      fail($sformatf("saturated energy sum %0d, wanted 262140", last_summary.energy));

    // each gain bit as the highest one, with charges that stay below saturation
    for (int gain_bit = 0; gain_bit < 12; gain_bit++) begin
      for (int k = 0; k < 4; k++)
        write_register(GAIN_BASE + 4 * k, (1 << gain_bit) | random(1 << gain_bit));
      for (int i = 0; i < 4; i++) begin
        logic [31:0] code;
        for (int k = 0; k < 4; k++) begin
          int unsigned limit = 65535 * 16 / model.gain[k];
          code[8*k +: 8] = charge_code(random_range(1, (limit < 952) ? limit : 952));
        end
        queue_crossing(code, code, current_buffer, 3);
      end
      drain();
    end

    // histogram of these crossings
    current_buffer = 1;
    queue_crossing('0, '0, current_buffer, 3);
    drain();
    check_buffer(0, 2);
  endtask

  // Every channel stays in one bin, so each increment meets the one before it (design review R2)
  task automatic test_forward();
    logic [31:0] code;
    startup();
    write_register(HIST_SHIFT, 4);
    for (int k = 0; k < 4; k++)
      code[8*k +: 8] = charge_code(100 + 150 * k);
    foreach (stream_tail[k])
      stream_tail[k] = 0;
    for (int i = 0; i < 400; i++)
      queue_crossing(code, code, 0, next_gap("alternate"));
    for (int i = 0; i < 400; i++)
      queue_crossing(code, code, 0, next_gap("burst"));
    for (int i = 0; i < 400; i++)
      queue_crossing(code, code, 0, next_gap("random"));

    // the two channels of each SRAM in one bin, the other pair moving between two bins
    for (int i = 0; i < 400; i++) begin
      code[23:16] = charge_code((i % 3 == 0) ? 700 : 100);
      code[31:24] = charge_code((i % 2 == 0) ? 700 : 100);
      code[15:8] = code[7:0];
      queue_crossing(code, code, 0, next_gap("random"));
    end
    drain();

    // counts after the swap; a lost forward shows as a count short of the crossings
    queue_crossing('0, '0, 1, 3);
    drain();
    for (int k = 0; k < 4; k++) begin
      int filled[$];
      model.filled_bins(0, k, filled);
      foreach (filled[i]) begin
        logic [31:0] data;
        logic [1:0]  response;
        int          edges;
        bit          aborted;
        axi_read(histogram_address(0, k, filled[i]), data, response, edges, aborted);
        assert (response === RESP_OKAY && data === model.count(0, k, filled[i]))
          else $error("histogram forward: channel %0d bin %0d holds %0d, %0d increments were sent", k, filled[i],
                      data, model.count(0, k, filled[i]));
      end
    end
    assert (forward_pairs >= 2000)
      else $error("histogram forward: only %0d same-bin increments two cycles apart", forward_pairs);
    check_buffer(0, 4);

    // counts past 2^15 in one bin of every channel, three crossings in four at the 2-cycle limit
    for (int k = 0; k < 4; k++)
      code[8*k +: 8] = charge_code(100 + 150 * k);
    for (int i = 0; i < LONG_FILL; i++)
      queue_crossing(code, code, 1, (i % 4 == 3) ? 3 : 2);
    queue_crossing('0, '0, 0, 3);
    drain();
    for (int k = 0; k < 4; k++)
      if (model.count(1, k, histogram_bin(model.energy(k, code), model.hist_shift)) <= 32768)
        fail($sformatf("long fill left channel %0d at %0d counts", k,
                       model.count(1, k, histogram_bin(model.energy(k, code), model.hist_shift))));
    check_buffer(1, 2);
  endtask

  // Readout of the inactive buffer while crossings run at the 2-cycle limit and at random
  task automatic test_readout();
    int clear_cycles;
    startup();
    host_done = 0;
    configure_random();
    send_stream(1500, "random");
    current_buffer = 1;
    fork
      begin
        while (!host_done) begin
          send_stream(30, "burst");
          send_stream(30, "random");
        end
        traffic_done = 1;
      end
      begin
        repeat (40)
          @(posedge clk_core);
        check_refused(1, 0, 0, "of the active buffer");
        check_blocked_flag(1);
        check_blocked_flag(0);
        check_buffer(0, 6);
        check_register(QUAD_STATUS);
        start_clear(0);
        wait_clear(0, 1, clear_cycles);
        check_buffer(0, 4);
        host_done = 1;
      end
    join
    drain();
    current_buffer = 0;
    send_stream(200, "alternate");
    drain();
    check_buffer(1, 4);
    test_in_flight();
  endtask

  // Reads of the buffer just left, 0 to 14 cycles after a swap with crossings going on. Before the bound each must
  // be refused or give the final count, from it on the final count, and the reads made while the last crossing's
  // increments are surely in flight must include a refusal.
  task automatic test_in_flight();
    logic [31:0] code;
    int          refused = swap_refusals;
    longint      target;
    bit          left;
    int          k;
    for (int k = 0; k < 4; k++)
      code[8*k +: 8] = charge_code(60 + 200 * k);
    for (int delay = 0; delay < 15; delay++) begin
      left = delay % 2;
      k = delay % 4;
      drain();
      target = crossings_sent + 7;
      for (int i = 0; i < 6; i++)
        queue_crossing(code, code, left, 2);
      queue_crossing(code, code, !left, 2);
      wait (crossings_sent == target);
      repeat (delay)
        @(posedge clk_core);
      check_after_swap(left, k, histogram_bin(model.energy(k, code), model.hist_shift),
                       "read with crossings after a swap");
      drain();
    end
    refused = swap_refusals - refused;
    $display("reads refused right after a swap: %0d of 15", refused);
    if (refused == 0)
      fail("no read was refused while increments of its buffer were in flight");
    check_blocked_flag(refused != 0);
  endtask

  // PERIODS
  // Codes for the period cases at HIST_SHIFT 4, pedestal 0 and gain 1.0, one bin for each charge
  function automatic logic [31:0] charge_codes(int charge_0, int charge_1, int charge_2, int charge_3);
    return {charge_code(charge_3), charge_code(charge_2), charge_code(charge_1), charge_code(charge_0)};
  endfunction

  // Every filled bin of the finished buffer and two empty ones a channel, then its clear as a release would
  // start it
  task automatic read_and_release(bit buffer, string label);
    int clear_cycles;
    int bin;
    read_back_after_swap(buffer, label);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 2; i++) begin
        bin = random(BINS);
        if (model.count(buffer, k, bin) == 0)
          check_after_swap(buffer, k, bin, label);
      end
    start_clear(buffer);
    wait_clear(buffer, 0, clear_cycles);
  endtask

  // Swaps with the crossings stopped after them, as the top gives after a link error right after the orbit
  // start that ends a period. The finished buffer is read once at a swept delay, where the bound decides between
  // a refusal and the final count, and then read back whole and released.
  task automatic test_swap_stopped();
    logic [31:0] run_code;
    logic [31:0] last_code;
    logic [31:0] status;
    bit          finished;
    int          k;
    int          bin;
    int          refusals;
    int          clear_cycles;
    for (int round = 0; round < 32; round++) begin
      finished = top_buffer;
      refusals = swap_refusals;
      k = round % 4;
      run_code = charge_codes(30 + 16 * round, 200 + 16 * (round % 8), 60 + 80 * (round % 4), 900 - 16 * round);
      last_code = charge_codes(700 - 16 * round, 40 + 16 * (round % 10), 500 + 16 * (round % 5), 100 + 16 * round);
      for (int i = 0; i < 10; i++)
        queue_crossing(run_code, run_code, finished, next_gap("alternate"));
      for (int i = 0; i < 4; i++)
        queue_crossing(last_code, last_code, finished, 2);
      bin = histogram_bin(model.energy(k, last_code), model.hist_shift);
      if (round < 8) begin
        // read started as the last crossing goes out, accepted around the swap
        fork
          swap_without_crossing(!finished, 1 + round % 2);
          begin
            while (crossing_queue.size() > 1)
              @(posedge clk_core);
            repeat (round / 2)
              @(posedge clk_core);
            check_after_swap(finished, k, bin, "swap with crossings stopped");
          end
        join
      end else begin
        swap_without_crossing(!finished, 1 + round % 2);
        repeat (round / 2 - 4)
          @(posedge clk_core);
        check_after_swap(finished, k, bin, "swap with crossings stopped");
      end
      check_after_swap(finished, 3 - k, histogram_bin(model.energy(3 - k, last_code), model.hist_shift),
                       "swap with crossings stopped, second read");
      read_back_after_swap(finished, "finished buffer read back after a swap with crossings stopped");
      read_status(status);
      if (status[3] !== !finished)
        fail($sformatf("QUAD_STATUS.ACTIVE_BUFFER %b after a swap to %b with no crossing", status[3], !finished));
      check_blocked_flag(swap_refusals != refusals);
      start_clear(finished);
      wait_clear(finished, 0, clear_cycles);
    end

    // an empty period, as the top gives until the next period starts after a link error
    finished = top_buffer;
    repeat (200)
      @(posedge clk_core);
    swap_without_crossing(!finished, 1);
    repeat (12)
      @(posedge clk_core);
    for (int i = 0; i < 8; i++)
      check_after_swap(finished, i % 4, random(BINS), "empty period");

    // every accept cycle on both sides of the bound met
    $display("swap reads accepted in cycles %b after the swap (bit n for cycle n)", swap_accepts);
    if (swap_accepts[SWAP_BOUND + 3 : SWAP_BOUND - 3] !== '1)
      fail("swap reads did not meet every accept cycle from 8 to 14 after the swap");
  endtask

  // Both channels of each SRAM in one bin for 255, 256, 257 and 512 crossings, then in another bin 2 cycles
  // later, in mid-period and across swaps
  task automatic test_same_bin_runs();
    logic [31:0] code;
    bit          buffer = top_buffer;
    int          lengths[4] = '{255, 256, 257, 512};
    for (int set = 0; set < 4; set++) begin
      int first = lengths[set];
      int second = lengths[3 - set];
      for (int i = 0; i < 6; i++)
        queue_crossing(charge_codes(40, 40, 40, 40), '0, buffer, 3);
      for (int i = 0; i < 520; i++) begin
        code[15:0] = {2{charge_code((i < first) ? 100 + 16 * set : 300 + 16 * set)}};
        code[31:16] = {2{charge_code((i < second) ? 500 + 16 * set : 700 + 16 * set)}};
        queue_crossing(code, code, buffer, (set % 2 == 0 || i == first || i == second) ? 2 : next_gap("alternate"));
      end
    end

    // a run of 255 ends the period; the next crossing, 2 cycles later, is in the same bin of the other buffer,
    // and a run of 256 there goes on into another bin
    for (int i = 0; i < 255; i++)
      queue_crossing(charge_codes(900, 900, 260, 260), '0, buffer, 2);
    for (int i = 0; i < 256; i++)
      queue_crossing(charge_codes(900, 900, 260, 260), '0, !buffer, 2);
    for (int i = 0; i < 4; i++)
      queue_crossing(charge_codes(600, 600, 120, 120), '0, !buffer, 2);
    drain_to_bound();
    read_and_release(buffer, "runs in one bin, mid-period and ending at a swap");

    // a run of 256 ends the next period and goes on for 128 crossings in the same bin of the other buffer
    for (int i = 0; i < 256; i++)
      queue_crossing(charge_codes(420, 420, 840, 840), '0, !buffer, 2);
    for (int i = 0; i < 128; i++)
      queue_crossing(charge_codes(420, 420, 840, 840), '0, buffer, 2);
    queue_crossing(charge_codes(80, 80, 80, 80), '0, buffer, 2);
    drain_to_bound();
    read_and_release(!buffer, "runs in one bin from a swap and up to the next");
    swap_without_crossing(!buffer, 2);
    drain_to_bound();
    read_and_release(buffer, "run in one bin across a swap");
  endtask

  // Every filled bin of the buffer that the last swap finished
  task automatic read_back_after_swap(bit buffer, string label);
    int filled[$];
    for (int k = 0; k < 4; k++) begin
      model.filled_bins(buffer, k, filled);
      foreach (filled[i])
        check_after_swap(buffer, k, filled[i], label);
    end
  endtask

  // Wait until the queue is sent and the last swap is past its read bound
  task automatic drain_to_bound();
    while (crossing_queue.size() != 0 || cycle < notice_cycle + SWAP_BOUND + 2)
      @(posedge clk_core);
  endtask

  // One bin at every crossing of a whole period, then smp_dp_clear in the middle of a run in one bin
  task automatic test_whole_period();
    logic [31:0] code = charge_codes(333, 333, 777, 150);
    bit          buffer = !top_buffer;
    longint      released;
    int          count;

    // the period starts at a swap and ends at the next one, with crossings on both sides
    for (int i = 0; i < 2000; i++)
      queue_crossing(code, code, buffer, next_gap("alternate"));
    for (int i = 0; i < 3; i++)
      queue_crossing(code, code, !buffer, 2);
    drain_to_bound();
    for (int k = 0; k < 4; k++)
      if (model.count(buffer, k, histogram_bin(model.energy(k, code), model.hist_shift)) != 2000)
        fail($sformatf("whole period: model holds %0d counts of channel %0d",
                       model.count(buffer, k, histogram_bin(model.energy(k, code), model.hist_shift)), k));
    read_and_release(buffer, "one bin for a whole period");

    // smp_dp_clear in the middle of a run in one bin, at either phase of the crossings
    for (int round = 0; round < 2; round++) begin
      fork
        for (int i = 0; i < 400; i++)
          queue_crossing(code, code, top_buffer, (round == 0) ? 2 : next_gap("alternate"));
        begin
          repeat (300 + 7 * round)
            @(posedge clk_core);
          pulse_dp_clear();
        end
      join_any
      wait (smp_dp_clear === 1'b0);
      disable fork;
      crossing_queue.delete();
      released = cycle;
      wait_init(released);

      // the next period, in buffer 0 after the clear, counts from zero, and buffer 1 stays empty
      count = 300 + 211 * round;
      for (int i = 0; i < count; i++)
        queue_crossing(code, code, 0, next_gap("alternate"));
      swap_without_crossing(1, 1 + round);
      drain_to_bound();
      for (int k = 0; k < 4; k++)
        if (model.count(0, k, histogram_bin(model.energy(k, code), model.hist_shift)) != count)
          fail($sformatf("period after smp_dp_clear: model holds %0d counts of channel %0d",
                         model.count(0, k, histogram_bin(model.energy(k, code), model.hist_shift)), k));
      read_and_release(0, "period after smp_dp_clear in a run in one bin");
      swap_without_crossing(0, 1);
      drain_to_bound();
      for (int k = 0; k < 4; k++)
        check_count(1, k, histogram_bin(model.energy(k, code), model.hist_shift));
      read_and_release(1, "empty period after smp_dp_clear");
    end
  endtask

  task automatic test_periods();
    startup();
    write_register(HIST_SHIFT, 4);
    write_register(WINDOW, 'h2810);
    for (int k = 0; k < 4; k++)
      write_register(THRESHOLD_BASE + 4 * k, 200 * k);
    test_swap_stopped();
    test_same_bin_runs();
    test_whole_period();
  endtask

  // Reads during smp_dp_clear, the init clear and a buffer clear are refused at once and leave counts intact
  task automatic test_blocked();
    int          quiet_cycles;
    int          busy_cycles;
    longint      released;
    logic [31:0] status;
    logic [1:0]  response;
    int          edges;
    bit          aborted;

    // init clear after rst_n
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b0;
    repeat (12)
      @(posedge clk_core);
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b1;
    model.reset();
    checking = 1;
    @(posedge clk_core);
    released = cycle;
    read_status(status);
    if (!status[0])
      fail("QUAD_STATUS.INIT_BUSY not set after reset");
    check_refused(1, 2, 17, "during the init clear");
    check_refused(0, 1, 3, "during the init clear");

    // BLOCKED_READ outlives reads and a write of 0, and a write of 1 clears it
    read_status(status);
    read_status(status);
    write_register(QUAD_STATUS, 32'hFFFF_FFEF);
    check_register(QUAD_STATUS);
    check_blocked_flag(1);
    check_register(QUAD_STATUS);
    wait_init(released);
    check_blocked_flag(0);

    // fill both buffers
    configure_random();
    send_stream(800, "random");
    current_buffer = 1;
    send_stream(800, "random");
    drain();

    // clear of buffer 0 with no reads, then of buffer 1 with refused reads between polls
    start_clear(0);
    wait_clear(0, 0, quiet_cycles);
    check_buffer(0, 2);
    current_buffer = 0;
    send_stream(500, "random");
    drain();
    check_buffer(1, 2);
    start_clear(1);
    check_refused(1, 0, 5, "of the buffer being cleared");
    check_refused(0, 3, 9, "of the active buffer");
    check_blocked_flag(1);
    wait_clear(1, 1, busy_cycles);
    $display("buffer clear %0d cycles alone, %0d with refused reads", quiet_cycles, busy_cycles);
    if (busy_cycles > quiet_cycles + 40)
      fail($sformatf("refused reads delayed the clear from %0d to %0d cycles", quiet_cycles, busy_cycles));
    check_buffer(1, 4);

    // counts of the other buffer intact
    current_buffer = 1;
    send_stream(10, "random");
    drain();
    check_buffer(0, 4);

    // reads while smp_dp_clear is held, then the bus right after it falls
    raise_dp_clear();
    repeat (3)
      @(posedge clk_core);
    check_refused(0, 0, 1, "during smp_dp_clear");
    check_refused(1, 1, 2, "during smp_dp_clear");
    check_refused(0, 2, 200, "during smp_dp_clear");
    read_status(status);
    if (status[0] !== 1'b1)
      fail("QUAD_STATUS.INIT_BUSY not set while smp_dp_clear is high");
    write_register(THRESHOLD_BASE + 8, 1234);
    check_register(THRESHOLD_BASE + 8);
    check_blocked_flag(1);
    repeat (50)
      @(posedge clk_core);
    check_refused(0, 3, 3, "during smp_dp_clear");
    lower_dp_clear();
    released = cycle + 1;
    write_register(THRESHOLD_BASE + 4, 77);
    check_refused(1, 0, 9, "during the init clear after smp_dp_clear");
    check_register(THRESHOLD_BASE + 4);
    check_register(THRESHOLD_BASE + 8);
    wait_init(released);
    for (int k = 0; k < 4; k++)
      check_register(GAIN_BASE + 4 * k);

    // both buffers empty after the init clear
    current_buffer = 0;
    send_stream(5, "random");
    drain();
    for (int i = 0; i < 16; i++)
      check_count(1, random(4), random(BINS));
    current_buffer = 1;
    send_stream(5, "random");
    drain();
    check_buffer(0, 4);
  endtask

  // Read of QUAD_ID and a register write in the first bus cycle after a reset ends
  task automatic first_access(string after);
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    fork
      axi_read(QUAD_ID, data, response, edges, aborted);
      write_register(THRESHOLD_BASE, 321);
    join
    if (response !== RESP_OKAY || data !== QUAD_ID_VALUE)
      fail($sformatf("first read after %s: 0x%08x response %0d", after, data, response));
    check_register(THRESHOLD_BASE);
  endtask

  // Host reads of the inactive buffer while crossings run, for a reset to land on
  task automatic traffic_with_reads(int count);
    traffic_done = 0;
    fork
      begin
        send_stream(count, "random");
        traffic_done = 1;
      end
      while (!traffic_done)
        check_count(!current_buffer, random(4), random(BINS));
    join
  endtask

  // rst_n alone in mid-traffic, at its minimum length
  task automatic test_reset_rst();
    longint released;
    startup();
    for (int round = 0; round < 3; round++) begin
      configure_random();
      current_buffer = 0;
      send_stream(300, "random");
      fork
        traffic_with_reads(400);
        begin
          repeat (random_range(200, 600))
            @(posedge clk_core);
          pulse_reset();
        end
      join_any
      wait (rst_n === 1'b1);
      disable fork;
      released = cycle;
      crossing_queue.delete();
      current_buffer = 0;
      first_access("rst_n");
      check_refused(1, random(4), random(BINS), "during the init clear after rst_n");
      check_register(HIST_SHIFT);
      check_register(WINDOW);
      check_register(GAIN_BASE + 4 * random(4));
      check_register(PEDESTAL_BASE + 4 * random(4));
      check_register(PHASE_TABLE_BASE + 'h100 * random(4) + 4 * random(64));
      wait_init(released);
      for (int i = 0; i < 12; i++)
        check_count(1, random(4), random(BINS));

      // crossings after the reset count from zero
      send_stream(300, "random");
      current_buffer = 1;
      send_stream(3, "random");
      drain();
      check_buffer(0, 2);
    end
  endtask

  // smp_dp_clear alone in mid-traffic, two cycles long, ending on either bus phase, then for a single edge
  task automatic test_reset_dp();
    longint released;
    startup();
    for (int round = 0; round < 4; round++) begin
      configure_random();
      current_buffer = round % 2;
      send_stream(200, "random");
      fork
        send_stream(300, "random");
        begin
          repeat (random_range(100, 400))
            @(posedge clk_core);
          while (axi_phase !== round[0])
            @(posedge clk_core);
          pulse_dp_clear();
        end
      join_any
      wait (smp_dp_clear === 1'b0);
      disable fork;
      crossing_queue.delete();
      released = cycle;
      first_access("smp_dp_clear");
      check_refused(random(2), random(4), random(BINS), "during the init clear after smp_dp_clear");
      for (int k = 0; k < 4; k++) begin
        check_register(PEDESTAL_BASE + 4 * k);
        check_register(GAIN_BASE + 4 * k);
        check_register(PHASE_TABLE_BASE + 'h100 * k + 4 * random(64));
      end
      check_register(HIST_SHIFT);
      check_register(WINDOW);
      wait_init(released);

      // both buffers empty, and counting restarts
      current_buffer = 0;
      send_stream(200, "random");
      current_buffer = 1;
      send_stream(3, "random");
      drain();
      check_buffer(0, 2);
      current_buffer = 0;
      send_stream(3, "random");
      drain();
      for (int i = 0; i < 12; i++)
        check_count(1, random(4), random(BINS));
    end

    // Increments of bin 0 in flight at one and two edges of smp_dp_clear, in either phase of the crossings.
    // A synchronous clear of every stage must leave no increment to land after the init clear.
    for (int round = 0; round < 8; round++) begin
      longint target;
      drain();
      target = crossings_sent + 12;
      fork
        for (int i = 0; i < 40; i++)
          queue_crossing('0, '0, 0, 2);
        begin
          while (crossings_sent < target)
            @(posedge clk_core);
          repeat (round % 4)
            @(posedge clk_core);
          pulse_dp_clear(1 + round / 4);
        end
      join_any
      wait (smp_dp_clear === 1'b0);
      disable fork;
      crossing_queue.delete();
      released = cycle;
      wait_init(released);
      current_buffer = 1;
      queue_crossing('0, '0, 1, 3);
      drain();
      for (int k = 0; k < 4; k++)
        check_count(0, k, 0);
      check_buffer(0, 1);
    end
  endtask

  // Each reset landing on every cycle of a bus transfer
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    longint      released;
    startup();
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        fork
          if (kind == 0)
            write_register(HIST_SHIFT, 5);
          else
            axi_read(WINDOW, data, response, edges, aborted);
          begin
            repeat (offset)
              @(posedge clk_core);
            pulse_reset();
          end
        join
        wait (rst_n === 1'b1);
        first_access($sformatf("rst_n in cycle %0d of a transfer", offset));
        check_register(HIST_SHIFT);
        check_register(WINDOW);
      end
    released = cycle;
    wait_init(released);

    // smp_dp_clear leaves the bus running, so the transfer completes as usual
    for (int kind = 0; kind < 2; kind++)
      for (int offset = 0; offset < 12; offset++) begin
        fork
          if (kind == 0)
            write_register(HIST_SHIFT, offset % 9);
          else
            axi_read(histogram_address(1, 0, 0), data, response, edges, aborted);
          begin
            repeat (offset)
              @(posedge clk_core);
            pulse_dp_clear();
          end
        join
        if (kind == 1 && !((response === RESP_OKAY && data === 32'd0) || (response === RESP_SLVERR && data === 32'd0)))
          fail($sformatf("histogram read met by smp_dp_clear in cycle %0d: 0x%08x response %0d", offset, data,
                         response));
        first_access($sformatf("smp_dp_clear in cycle %0d of a transfer", offset));
        check_register(HIST_SHIFT);
        write_register(QUAD_STATUS, 32'h10);
      end
    released = cycle;
    wait_init(released);
    configure_random();
    send_stream(300, "random");
    current_buffer = 1;
    send_stream(3, "random");
    drain();
    check_buffer(0, 2);
  endtask

  // Both resets together, from whatever state the flops and SRAMs start in
  task automatic test_reset_random();
    longint released;
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b0;
    smp_dp_clear = 1'b1;
    hold_crossings = 1;
    repeat (12)
      @(posedge clk_core);
    #(OUTPUT_DELAY_NS);
    rst_n = 1'b1;
    model.reset();
    checking = 1;
    @(posedge clk_core);
    @(posedge clk_core);
    lower_dp_clear();
    released = cycle + 1;
    first_access("rst_n with smp_dp_clear");
    wait_init(released);
    for (int i = 0; i < 24; i++)
      check_count(1, random(4), random(BINS));
    configure_random();
    send_stream(400, "random");
    current_buffer = 1;
    send_stream(400, "random");
    drain();
    check_buffer(0, 2);

    // both again in mid-traffic, each at its minimum length
    fork
      send_stream(400, "random");
      begin
        repeat (random_range(100, 300))
          @(posedge clk_core);
        raise_dp_clear();
        pulse_reset();
        @(posedge clk_core);
        lower_dp_clear();
      end
    join_any
    wait (rst_n === 1'b1 && smp_dp_clear === 1'b0);
    disable fork;
    crossing_queue.delete();
    released = cycle;
    current_buffer = 0;
    first_access("rst_n with smp_dp_clear");
    wait_init(released);
    configure_random();
    send_stream(300, "random");
    current_buffer = 1;
    send_stream(3, "random");
    drain();
    check_buffer(0, 4);
  endtask

  // Register map: reset values, fields, refused writes, holes, and a read beside a write
  task automatic test_bus();
    logic [31:0] data;
    logic [1:0]  response;
    int          edges;
    bit          aborted;
    int unsigned address;
    startup();
    check_register(QUAD_ID);
    check_register(QUAD_STATUS);
    check_register(HIST_SHIFT);
    check_register(WINDOW);
    for (int k = 0; k < 4; k++) begin
      check_register(PEDESTAL_BASE + 4 * k);
      check_register(GAIN_BASE + 4 * k);
      check_register(THRESHOLD_BASE + 4 * k);
      for (int p = 0; p < TABLE_ENTRIES; p++)
        check_register(PHASE_TABLE_BASE + 'h100 * k + 4 * p);
    end

    // every writable register with random data, then back
    for (int round = 0; round < 2; round++) begin
      write_register(HIST_SHIFT, random(9));
      write_register(WINDOW, random_word());
      for (int k = 0; k < 4; k++) begin
        write_register(PEDESTAL_BASE + 4 * k, random_word());
        write_register(GAIN_BASE + 4 * k, random_word());
        write_register(THRESHOLD_BASE + 4 * k, random_word());
        for (int p = 0; p < TABLE_ENTRIES; p++)
          write_register(PHASE_TABLE_BASE + 'h100 * k + 4 * p, random_word());
      end
      check_register(HIST_SHIFT);
      check_register(WINDOW);
      for (int k = 0; k < 4; k++) begin
        check_register(PEDESTAL_BASE + 4 * k);
        check_register(GAIN_BASE + 4 * k);
        check_register(THRESHOLD_BASE + 4 * k);
        for (int p = 0; p < TABLE_ENTRIES; p++)
          check_register(PHASE_TABLE_BASE + 'h100 * k + 4 * p);
      end
    end

    // refused writes change nothing
    for (int shift = 9; shift < 16; shift++)
      write_register(HIST_SHIFT, shift);
    write_register(HIST_SHIFT, 3, 4'b0111);
    write_register(GAIN_BASE + 4, 99, 4'b0001);
    write_register(WINDOW, 'h2010, 4'b1110);
    write_register(QUAD_ID, 0);
    write_register(QUAD_STATUS, 'h1F);
    write_register(histogram_address(1, 2, 3), 5);
    check_register(HIST_SHIFT);
    check_register(GAIN_BASE + 4);
    check_register(WINDOW);
    check_register(QUAD_ID);

    // refused writes whose word offset names a table entry, each with a new value for that entry
    for (int k = 0; k < 4; k++) begin
      int unsigned entry = random_range(16, 63);
      int unsigned table_address = PHASE_TABLE_BASE + 'h100 * k + 4 * entry;
      int unsigned targets[3] = '{table_address, 'h100 * k + 4 * entry, HISTOGRAM_BASE + 'h100 * k + 4 * entry};
      foreach (targets[i]) begin
        logic [31:0] value = (random_word() & ~32'h3F) | ((model.phase_table[k][entry] + random_range(1, 63)) % 64);
        write_register(targets[i], value, (i == 0) ? 4'b0111 : 4'b1111);
        check_register(table_address);
      end
    end

    // holes in the map
    for (int i = 0; i < 24; i++) begin
      case (i % 3)
        0: address = 'h40 + 4 * random(240);
        1: address = 'h800 + 4 * random(1536);
        default: address = (random(2) == 0) ? 'h3FC : 'h1FFC;
      endcase
      check_register(address);
      write_register(address, random_word());
    end

    // a read and a write in flight together, each way round
    for (int i = 0; i < 8; i++) begin
      address = THRESHOLD_BASE + 4 * random(4);
      fork
        write_register(GAIN_BASE + 4 * random(4), random(4096));
        check_register(address);
      join
      fork
        write_register(PHASE_TABLE_BASE + 'h100 * random(4) + 4 * random(64), random(64));
        begin
          repeat (random(4))
            @(posedge clk_core);
          check_register(HIST_SHIFT);
        end
      join
    end

    // crossings with the written configuration
    write_register(HIST_SHIFT, 6);
    write_register(WINDOW, 'h3000);
    for (int k = 0; k < 4; k++)
      write_register(PEDESTAL_BASE + 4 * k, random(40));
    send_stream(200, "random");
    current_buffer = 1;
    send_stream(3, "random");
    drain();
    check_buffer(0, 2);
  endtask

  // PRELOADED COUNTS
  // The preload run needs tb/lumi_quad_preload.sv, which writes these words into the SRAM models and is not part
  // of the design's bench.
  localparam int PRELOAD_SLOTS = 8;

  bit          preload_present = 0;
  bit          preload_request = 0;
  int          preload_count = 0;
  int          preload_pair[PRELOAD_SLOTS];
  int          preload_word[PRELOAD_SLOTS];
  logic [31:0] preload_value[PRELOAD_SLOTS];
  bit [1:0]    preload_seen = '0;

  // Counts a few increments short of a carry, with the two channels of SRAM 1 at 2^25, then six increments of
  // each at 2-cycle spacing (forwarded counts) in buffer 0 and at 3-cycle spacing (counts read back from the SRAM)
  // in buffer 1
  task automatic test_preload();
    logic [31:0] code;
    logic [31:0] start[4];
    int          bin[4];
    startup();
    if (!preload_present) begin
      fail("preload: tb/lumi_quad_preload.sv is not in the build");
      return;
    end
    write_register(HIST_SHIFT, 4);
    for (int k = 0; k < 4; k++) begin
      code[8*k +: 8] = charge_code(100 + 150 * k);
      bin[k] = histogram_bin(model.energy(k, code), model.hist_shift);
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      start[0] = (random_word() & 32'hFC00_0000) | 32'h01FF_FFFD;
      start[1] = 32'hFFFF_FFFD;
      start[2] = 32'h01FF_FFFD;
      start[3] = (buffer == 0) ? 32'h7FFF_FFFD : 32'h03FF_FFFD;
      preload_count = 0;
      for (int k = 0; k < 4; k++) begin
        preload_pair[k] = k / 2;
        preload_word[k] = 512 * buffer + 256 * (k % 2) + bin[k];
        preload_value[k] = start[k];
        model.histogram[buffer][k][bin[k]] = start[k];
        preload_count++;
      end
      step();
      preload_seen = '0;
      preload_request = 1'b1;
      step();
      preload_request = 1'b0;
      if (preload_seen != 2'b11)
        fail($sformatf("preload: SRAMs %b of the partition took the preload", preload_seen));

      for (int i = 0; i < 6; i++)
        queue_crossing(code, code, buffer, 2 + buffer);
      queue_crossing('0, '0, !buffer, 3);
      drain();
      for (int k = 0; k < 4; k++)
        check_count(buffer, k, bin[k]);
      check_buffer(buffer, 2);
    end
  endtask

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(random(2));
    model = new();
    foreach (stream_tail[k])
      stream_tail[k] = 0;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":       test_workload(seed);
      "phase":          test_phase();
      "forward":        test_forward();
      "readout":        test_readout();
      "periods":        test_periods();
      "blocked":        test_blocked();
      "reset_rst":      test_reset_rst();
      "reset_dp":       test_reset_dp();
      "reset_transfer": test_reset_transfer();
      "reset_random":   test_reset_random();
      "bus":            test_bus();
      "preload":        test_preload();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    fail("watchdog: run did not finish");
    finish_run();
  end

endmodule
