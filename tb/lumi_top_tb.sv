`timescale 1ns/1ps

module lumi_top_tb;

  import lumi_model_pkg::*;

  // BENCH SETTINGS
  localparam real SCK_HALF_NS    = 50.0;       // 10 MHz
  localparam real CS_GAP_NS      = 400.0;      // shortest spi_cs_n high time
  localparam real CS_LEAD_NS     = 100.0;      // spi_cs_n fall to first rising SCK edge
  localparam real RESET_CS_NS    = 200.0;      // shortest spi_cs_n high time after rst_n rises
  localparam int  POP_LATENCY    = 10;         // core cycles from the edge that completes a crossing to its pop
  localparam int  AXI_LATENCY    = 8;          // core cycles from the last SCK edge of a word to its bus access
  localparam int  FEED_DELAY     = 8000;       // the model follows the pins this many core cycles late
  localparam int  SPREAD         = 16;         // core cycles either side of an asynchronous event
  localparam int  RELEASE_GUARD  = 10;         // crossings written this soon after a link reset ends are not modelled
  localparam int  MAX_SLOTS      = 160;
  localparam int  MAX_BURST      = 16;
  localparam real PAUSE_NS       = 60.0;       // adc_clk pause that underflows the FIFO

  // STATUS bits that the model times exactly; the others are checked where they cannot be changing
  localparam logic [31:0] STATUS_STABLE = 32'h0000_0043;
  localparam logic [31:0] CLEAR_BITS    = (1 << STATUS_CLEAR_BUSY) | (1 << STATUS_CLEAN);

  // FLAGS bits that a FIFO overflow or underflow sets
  localparam logic [31:0] FAULT_FLAGS   = (1 << FLAG_FIFO_ERROR) | (1 << FLAG_LINK_ERROR);

  localparam int EVENT_WRITE = 0;
  localparam int EVENT_READ  = 1;
  localparam int EVENT_FAULT = 2;
  localparam int EVENT_MERGE = 3;
  localparam int EVENT_PERIOD = 4;

  // PLUSARGS
  real   period_ns = 9.98;
  real   adc_period_ns;
  real   adc_phase_ns = 3.1;
  string test_name = "workload";
  int    seed = 1;

  // RESULTS
  int    errors = 0;
  int    checks = 0;
  bit    finished = 0;

  // RANDOM NUMBERS
  class random_stream;
    int unsigned state;

    function new(int unsigned start);
      state = (start == 0) ? 32'h9E37_79B9 : start;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(word() % (high - low + 1));
    endfunction

    function real unit();
      return real'(word() % 1000000) / 1000000.0;
    endfunction
  endclass

  random_stream source_random;
  random_stream host_random;

  // PINS
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        adc_clk = 1'b0;
  logic        adc_orbit = 1'b0;
  logic [63:0] adc_level = '0;
  wire  [63:0] adc_data;

  // The bench drives the 64 channel pins as one vector, pin k of channel c at bit 4c+k. Bits 15:8 are the scan-out
  // channels adc_ch02 and adc_ch03, which the bench releases only for the pad check.
  logic        scan_pads_released = 1'b0;
  logic        scan_pad_pull = 1'b0;

  assign adc_data = {adc_level[63:16], scan_pads_released ? 8'bz : adc_level[15:8], adc_level[7:0]};
  assign (weak0, weak1) adc_data = {48'd0, {8{scan_pad_pull}}, 8'd0};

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

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s (at %0.1f ns)", message, $realtime);
  endfunction

  function automatic void expect_value(string label, logic [31:0] got, logic [31:0] expected,
                                       logic [31:0] mask = '1);
    checks++;
    if ($isunknown(got & mask) || $isunknown(expected & mask) || ((got & mask) != (expected & mask)))
      fail($sformatf("%s: read %h, expected %h (mask %h)", label, got, expected, mask));
  endfunction

  // CORE CLOCK
  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ADC SOURCE
  // Channel c carries the pulse of bunch b at orbit position b + source_delay[c]; DELAY_LO and DELAY_HI undo it.
  int           pedestal_level[CHANNELS];
  int           noise_level[CHANNELS];
  int           source_delay[CHANNELS];
  int           tail_percent[CHANNELS];
  int           pulse_percent[CHANNELS];
  int           amplitude_low[CHANNELS];
  int           amplitude_high[CHANNELS];
  int           tail_charge[CHANNELS];

  logic [127:0] crossing_codes[$];
  bit           crossing_marker[$];
  bit           crossing_framing[$];
  longint       crossing_cycle[$];
  int           crossing_position[$];

  int           orbit_position = 1000;       // slot of the next crossing to be made, marker at 0
  longint       made_count = 0;
  longint       bad_marker_index = -1;
  longint       missing_marker_index = -1;           // this crossing of slot 0 goes without the marker
  longint       framing_index = -1;
  real          adc_extra_delay = 0.0;
  longint       adc_gap_index = -1;               // crossing after which adc_extra_delay was taken
  int           adc_fast_count = 0;               // crossings left at adc_fast_ns
  real          adc_fast_ns = 0.0;
  int           adc_run_length = 0;                // runs of this many crossings 2 and 3 cycles apart
  longint       adc_stop_index = -1;               // adc_clk stays low after the falling edge of this crossing
  longint       adc_pause_index = -1;              // crossing after which adc_clk pauses for PAUSE_NS
  bit           adc_stopped = 0;

  function automatic logic [7:0] encode_charge(int charge);
    if (charge < 0)
      charge = 0;
    if (charge > 952)
      charge = 952;
    if (charge < 64)
      return {2'd0, 6'(charge)};
    if (charge < 192)
      return {2'd1, 6'((charge - 64) >> 1)};
    if (charge < 448)
      return {2'd2, 6'((charge - 192) >> 2)};
    return {2'd3, 6'((charge - 448) >> 3)};
  endfunction

  function automatic bit filled_bunch(int bunch);
    return ((bunch % 48) < 14 && bunch < 3300) || bunch == 3400 || bunch == 3452;
  endfunction

  function automatic logic [127:0] make_codes(int position);
    logic [127:0] codes;
    for (int c = 0; c < CHANNELS; c++) begin
      int charge = pedestal_level[c] + source_random.range(-noise_level[c], noise_level[c]) + tail_charge[c];
      int bunch = position - source_delay[c];
      tail_charge[c] = 0;
      if (bunch < 0)
        bunch += BUNCHES;
      if (filled_bunch(bunch) && source_random.range(0, 99) < pulse_percent[c]) begin
        int amplitude = source_random.range(amplitude_low[c], amplitude_high[c]);
        charge += amplitude;
        tail_charge[c] = amplitude * (tail_percent[c] + source_random.range(-6, 6)) / 100;
      end else if (source_random.range(0, 999) < 6) begin
        int amplitude = source_random.range(amplitude_low[c], amplitude_high[c]);
        charge += amplitude;
        tail_charge[c] = amplitude * 160 / 100;
      end
      codes[8*c +: 8] = encode_charge(charge);
    end

    // Released scan-out pads carry the partition scan outputs, which are low in the RTL
    if (scan_pads_released)
      codes[31:16] = '0;
    return codes;
  endfunction

  // Orbit pin levels at the rising and falling edge of the next crossing
  function automatic void make_crossing(output logic [127:0] codes, output logic [1:0] orbit_bits);
    bit marker;
    if (made_count == bad_marker_index)
      orbit_position = 0;
    marker = (orbit_position == 0) && (made_count != missing_marker_index);
    codes = make_codes(orbit_position);
    orbit_bits = {marker, marker};
    if (made_count == framing_index)
      orbit_bits = 2'b10;
    crossing_position.push_back(orbit_position);
    orbit_position = (orbit_position == BUNCHES - 1) ? 0 : orbit_position + 1;
    made_count++;
  endfunction

  // Next crossing index that carries the marker
  function automatic longint next_marker_index();
    return made_count + ((BUNCHES - orbit_position) % BUNCHES);
  endfunction

  // Marker in exactly distance crossings after the next one made
  function automatic void realign_orbit(int distance);
    orbit_position = (BUNCHES - distance) % BUNCHES;
  endfunction

  // MODEL TIMELINE
  // Crossings, bus accesses and clock cycles reach the model in core-cycle order, FEED_DELAY cycles after the
  // pins. An access whose cycle relative to the crossings is uncertain splits every model slot into one slot per
  // possible order; reads then keep only the slots that agree with the chip.
  class bench_event;
    int          kind;
    longint      cycle;
    int unsigned address;
    logic [31:0] data;
    logic [31:0] mask;
    int          spread;
    bit          busy;
    bit          prefetch;
    string       label;
  endclass

  class model_slot;
    lumi_top_model model;
    bench_event    own[$];

    function new(lumi_top_model source = null);
      if (source == null) begin
        model = new();
      end else begin
        model = new source;
        for (int q = 0; q < QUADS; q++)
          model.quad[q] = new source.quad[q];
      end
    endfunction
  endclass

  typedef struct {
    longint cycle;
    int     index;
  } pop_entry;

  model_slot  slots[$];
  bench_event events[$];
  pop_entry   pops[$];
  longint     model_cycle = 0;
  longint     model_resume = 0;
  longint     drop_written_before = 0;
  bit         link_reset_shadow = 0;
  int         reset_epoch = 0;
  int         slot_peak = 1;

  function automatic void crossing_done(logic [127:0] codes, logic [1:0] orbit_bits);
    pop_entry entry;
    crossing_codes.push_back(codes);
    crossing_marker.push_back(orbit_bits == 2'b11);
    crossing_framing.push_back(^orbit_bits);
    crossing_cycle.push_back(core_cycle);
    entry.cycle = core_cycle + POP_LATENCY;
    entry.index = crossing_codes.size() - 1;
    pops.push_back(entry);
  endfunction

  function automatic void schedule(bench_event item);
    int place = events.size();
    while (place > 0 && events[place-1].cycle > item.cycle)
      place--;
    events.insert(place, item);
  endfunction

  function automatic void schedule_write(int unsigned address, logic [31:0] data, longint cycle, int spread);
    bench_event item = new();
    item.kind = EVENT_WRITE;
    item.address = address;
    item.data = data;
    item.spread = spread;
    item.cycle = cycle - spread;
    schedule(item);
  endfunction

  function automatic void schedule_read(int unsigned address, logic [31:0] data, longint cycle, logic [31:0] mask,
                                        bit busy, string label, bit prefetch = 0);
    bench_event item = new();
    item.prefetch = prefetch;
    item.kind = EVENT_READ;
    item.address = address;
    item.data = data;
    if (address == STATUS)
      mask = ((mask == '1) ? STATUS_STABLE : mask) & ~(32'h1 << STATUS_LINK_UP);
    if (address == BUNCH_COUNT)
      mask &= 32'h0001_0000;
    item.mask = mask;
    item.busy = busy;
    item.label = label;
    item.cycle = cycle;
    schedule(item);
  endfunction

  function automatic void schedule_fault(longint cycle, int spread);
    bench_event item = new();
    item.kind = EVENT_FAULT;
    item.spread = spread;
    item.cycle = cycle - spread;
    schedule(item);
  endfunction

  function automatic void apply_to_slot(model_slot slot, bench_event item);
    logic [1:0] response;
    if (item.kind == EVENT_FAULT) begin
      slot.model.link_fault();
      return;
    end
    response = slot.model.write(item.address, item.data);
    if (response != RESP_OKAY)
      slot.model.flags[FLAG_BUS_ERROR] = 1'b1;
  endfunction

  function automatic longint signature(lumi_top_model model);
    longint value = 64'hCBF2_9CE4_8422_2325;
    value = value * 31 + {model.locked, model.accumulating, model.period_open, model.active_buffer,
                          model.period_link_error, model.inactive_holds, model.pending, model.pending_buffer,
                          model.dp_reset, model.link_reset, model.run};
    if (model.locked)
      value = value * 31 + model.bunch;
    value = value * 31 + model.orbit_count;
    value = value * 31 + model.accumulated_orbits;
    value = value * 31 + model.periods_done;
    value = value * 31 + model.period_number;
    value = value * 31 + model.period_info;
    if (model.pending)
      value = value * 31 + model.pending_bunch;
    value = value * 31 + model.flags;
    value = value * 31 + model.init_wait;
    value = value * 31 + model.clear_wait;
    value = value * 31 + model.clean_wait;
    for (int b = 0; b < 2; b++)
      for (int n = 0; n < BUNCHES; n++)
        value = value * 31 + model.zero_count[b][n] + 7 * model.coincidence_count[b][n] + 13 * model.energy_sum[b][n];
    for (int q = 0; q < QUADS; q++)
      for (int b = 0; b < 2; b++)
        for (int k = 0; k < 4; k++)
          for (int n = 0; n < BINS; n++)
            value = value * 31 + model.quad[q].histogram[b][k][n];
    foreach (model.history[i])
      value = value * 31 + model.history[i][63:0] + model.history[i][127:64];
    return value;
  endfunction

  function automatic void merge_slots();
    longint seen[$];
    model_slot kept[$];
    foreach (slots[i]) begin
      longint value = signature(slots[i].model);
      bit duplicate = 0;
      foreach (seen[j])
        if (seen[j] == value)
          duplicate = 1;
      if (!duplicate || slots[i].own.size() != 0) begin
        seen.push_back(value);
        kept.push_back(slots[i]);
      end
    end
    slots = kept;
    if (slots.size() > slot_peak)
      slot_peak = slots.size();
    if (slots.size() > MAX_SLOTS)
      fail($sformatf("bench: %0d model slots, too many uncertain accesses before a read", slots.size()));
  endfunction

  // An uncertain access: slot variants take it before each pop in the window, or after the last one
  function automatic void split_slots(bench_event item);
    longint    window[$];
    model_slot added[$];
    bench_event merge = new();
    foreach (pops[i])
      if (pops[i].cycle > model_cycle && pops[i].cycle <= model_cycle + 2 * item.spread)
        if (window.size() == 0 || window[window.size()-1] != pops[i].cycle)
          window.push_back(pops[i].cycle);
    foreach (slots[s]) begin
      foreach (window[w]) begin
        model_slot copy = new(slots[s].model);
        bench_event late = new item;
        late.spread = 0;
        late.cycle = window[w];
        copy.own = slots[s].own;
        copy.own.push_back(late);
        added.push_back(copy);
      end
      apply_to_slot(slots[s], item);
    end
    foreach (added[i])
      slots.push_back(added[i]);
    merge.kind = EVENT_MERGE;
    merge.cycle = model_cycle + 2 * item.spread + 1;
    schedule(merge);
  endfunction

  function automatic void check_read(bench_event item);
    model_slot kept[$];
    logic [31:0] first_expected = '0;
    logic [1:0]  first_response = RESP_OKAY;
    if (item.mask != 0)
      checks++;
    foreach (slots[s]) begin
      logic [31:0] expected;
      logic [1:0]  response;
      int unsigned offset = item.address % QUAD_WINDOW_SIZE;
      if (item.busy && item.address >= QUAD_WINDOW && offset >= HISTOGRAM_BASE)
        response = slots[s].model.quad[(item.address - QUAD_WINDOW) / QUAD_WINDOW_SIZE].read(offset, expected, 1'b1);
      else
        response = slots[s].model.read(item.address, expected);
      if (response != RESP_OKAY && !item.prefetch)
        slots[s].model.flags[FLAG_BUS_ERROR] = 1'b1;
      if (s == 0) begin
        first_expected = expected;
        first_response = response;
      end
      if (!$isunknown(item.data & item.mask) && ((item.data & item.mask) == (expected & item.mask)))
        kept.push_back(slots[s]);
    end
    if (kept.size() == 0)
      fail($sformatf("%s: address %h read %h, model %h (response %0d, mask %h, %0d slots)", item.label,
                     item.address, item.data, first_expected, first_response, item.mask, slots.size()));
    else
      slots = kept;
    if (slots.size() > 1)
      merge_slots();
  endfunction

  function automatic void apply_event(bench_event item);
    case (item.kind)
      EVENT_WRITE, EVENT_FAULT: begin
        if (item.kind == EVENT_WRITE && item.address == CONTROL) begin
          if (link_reset_shadow && !item.data[1])
            drop_written_before = item.cycle + item.spread + RELEASE_GUARD;
          link_reset_shadow = item.data[1];
        end
        if (item.spread > 0)
          split_slots(item);
        else
          foreach (slots[s])
            apply_to_slot(slots[s], item);
      end
      EVENT_READ:
        check_read(item);
      EVENT_MERGE:
        merge_slots();
      EVENT_PERIOD:
        foreach (slots[s])
          slots[s].model.periods_done = item.data;
      default: ;
    endcase
  endfunction

  function automatic void advance_model(longint last_cycle);
    while (model_cycle < last_cycle) begin
      model_cycle++;
      if (model_cycle >= model_resume)
        foreach (slots[s])
          slots[s].model.cycle();
      while (pops.size() != 0 && pops[0].cycle <= model_cycle) begin
        pop_entry entry = pops.pop_front();
        if (model_cycle >= model_resume && crossing_cycle[entry.index] >= drop_written_before)
          foreach (slots[s])
            slots[s].model.pop(crossing_codes[entry.index], crossing_marker[entry.index],
                               crossing_framing[entry.index]);
      end
      foreach (slots[s])
        while (slots[s].own.size() != 0 && slots[s].own[0].cycle <= model_cycle)
          apply_to_slot(slots[s], slots[s].own.pop_front());
      while (events.size() != 0 && events[0].cycle <= model_cycle)
        apply_event(events.pop_front());
    end
  endfunction

  always @(posedge clk_core)
    if (core_cycle > FEED_DELAY)
      advance_model(core_cycle - FEED_DELAY);

  // Bring the model up to the pins; only between frames, so that no access lands behind it
  function automatic void catch_up();
    advance_model(core_cycle);
  endfunction

  function automatic lumi_top_model reference();
    return slots[0].model;
  endfunction

  function automatic bit inactive_buffer();
    catch_up();
    return !slots[0].model.active_buffer;
  endfunction

  // SPI HOST
  real         spi_last_rise = -1.0e6;
  real         reset_rise_time = -1.0e6;
  real         spi_cs_hold_ns = 100.0;
  bit          test_mode_frames = 0;
  bit          spi_abort = 0;
  int          spi_bits_done = 0;
  longint      spi_word_cycle[$];
  logic [31:0] spi_read_data[$];

  // PIN DRIVERS
  // Only module processes drive pins: a pin written from class code does not wake the logic that it feeds
  // through gates, such as the clock gates, in the simulator that sign-off uses.
  class spi_request;
    logic [7:0]  command;
    logic [23:0] address;
    logic [31:0] words[$];
    int          read_count;
    int          abort_after = -1;
    int          reset_at = -1;
    real         reset_delay_ns = -1.0;
    int          release_at = -1;
    real         early_ns = -1.0;
    real         reset_low_ns = 100.0;
    real         cs_hold_ns = 100.0;
    logic [31:0] read_data[$];
    longint      word_cycle[$];
    bit          done;
  endclass

  class reset_request;
    real offset_ns;
    real low_ns;
    bit  done;
  endclass

  bit           bench_ready = 0;
  spi_request   spi_queue[$];
  reset_request reset_queue[$];

  task automatic wait_until_time(real when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  function automatic void reset_assert();
    advance_model(core_cycle);
    rst_n = 1'b0;
    reset_epoch++;
    slots.delete();
    begin
      model_slot fresh = new();
      slots.push_back(fresh);
    end
    events.delete();
    pops.delete();
    link_reset_shadow = 0;
    model_resume = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void reset_release();
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    model_resume = core_cycle + 3;
    drop_written_before = core_cycle + 3;
  endfunction

  initial begin : core_clock
    wait (bench_ready);
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // Delay to a pin change within a window after now. Where a clk_core edge falls in the window the change goes
  // with it, because every separate instant costs the simulator a full evaluation of the clock gates.
  function automatic real settle_delay(real earliest, real latest, random_stream stream);
    real half = period_ns / 2.0;
    real now = $realtime;
    real core_edge = $ceil((now + earliest) / half - 0.001) * half;
    if (core_edge <= now + latest)
      return core_edge - now;
    return earliest + (latest - earliest) * stream.unit();
  endfunction

  // Data change 1.0 to 5.0 ns after each edge and are captured at the next one
  task automatic adc_source();
    logic [127:0] codes;
    logic [1:0]   orbit_bits;
    real          edge_time;
    make_crossing(codes, orbit_bits);
    #(adc_phase_ns);
    adc_level = adc_rise_pins(codes);
    adc_orbit = orbit_bits[1];
    edge_time = $realtime + adc_period_ns / 2.0;
    forever begin
      real half = adc_period_ns / 2.0;
      if (adc_run_length > 0)
        half = ((crossing_codes.size() / adc_run_length) % 2 == 0) ? period_ns : 1.5 * period_ns;
      if (adc_fast_count > 0) begin
        half = adc_fast_ns / 2.0;
        adc_fast_count--;
      end
      wait_until_time(edge_time);
      adc_clk = 1'b1;
      #(settle_delay(1.0, 5.0, source_random));
      adc_level = adc_fall_pins(codes);
      adc_orbit = orbit_bits[0];
      edge_time += half;
      wait_until_time(edge_time);
      adc_clk = 1'b0;
      crossing_done(codes, orbit_bits);
      make_crossing(codes, orbit_bits);
      #(settle_delay(1.0, 5.0, source_random));
      adc_level = adc_rise_pins(codes);
      adc_orbit = orbit_bits[1];
      if (crossing_codes.size() - 1 == adc_pause_index)
        adc_extra_delay = PAUSE_NS;
      if (adc_extra_delay > 0.0)
        adc_gap_index = crossing_codes.size() - 1;
      edge_time += half + adc_extra_delay;
      adc_extra_delay = 0.0;
      if (adc_stop_index >= 0 && crossing_codes.size() > adc_stop_index) begin
        adc_stopped = 1;
        wait (adc_stop_index < 0);
        adc_stopped = 0;
        edge_time = $realtime;
      end
    end
  endtask

  initial begin : adc_driver
    wait (bench_ready);
    adc_source();
  end

  // SPI frames; MOSI changes 1 to 40 ns after a falling edge, MISO is taken at the rising edge
  task automatic spi_pins(spi_request request);
    bit   out_bits[$];
    logic in_bits[$];
    bit   reading = (request.command == 8'h03);
    real  delay;
    real  reset_time = 0.0;
    logic [7:0]  command = request.command;
    logic [23:0] address = request.address;
    for (int i = 7; i >= 0; i--)
      out_bits.push_back(command[i]);
    for (int i = 23; i >= 0; i--)
      out_bits.push_back(address[i]);
    if (reading) begin
      repeat (16 + 32 * request.read_count)
        out_bits.push_back(1'b0);
    end else begin
      foreach (request.words[j])
        for (int i = 31; i >= 0; i--)
          out_bits.push_back(request.words[j][i]);
    end
    spi_bits_done = 0;
    spi_abort = 0;

    // chip select, at least RESET_CS_NS after rst_n rises unless the frame is meant to break that rule
    wait_until_time(spi_last_rise + CS_GAP_NS);
    if (request.release_at >= 0 || request.early_ns >= 0.0) begin
      reset_assert();
      #(request.reset_low_ns);
      if (request.early_ns >= 0.0) begin
        reset_release();
        #(request.early_ns);
      end
    end else begin
      wait_until_time(reset_rise_time + RESET_CS_NS);
    end

    // Test mode blocks the spi_cs_n reset of the shift logic, so the frame before would run on into this one.
    // test_mode low for 20 ns with spi_cs_n high gives that reset back.
    if (test_mode_frames) begin
      test_mode = 1'b0;
      #(20.0);
      test_mode = 1'b1;
      #(20.0);
    end
    if (spi_miso !== 1'b0)
      fail("spi_miso not low between frames");
    spi_cs_n = 1'b0;
    delay = 2.0 + 38.0 * host_random.unit();
    #(delay);
    spi_mosi = out_bits[0];
    #(CS_LEAD_NS - delay + 20.0 * host_random.unit());

    // bits, MOSI launched after the falling edge, MISO taken at the rising edge
    for (int i = 0; i < out_bits.size(); i++) begin
      if ((request.abort_after >= 0 && i >= request.abort_after) || spi_abort)
        break;
      in_bits.push_back(spi_miso);
      if ($isunknown(spi_miso))
        fail($sformatf("spi_miso unknown at bit %0d of a frame", i));
      else if ((!reading || i < 48) && spi_miso !== 1'b0)
        fail($sformatf("spi_miso high outside a read word, bit %0d", i));
      spi_sck = 1'b1;
      if (reading && i == 31)
        request.word_cycle.push_back(core_cycle);
      if (reading && i >= 48 && (i - 48) % 32 == 0)
        request.word_cycle.push_back(core_cycle);
      if (!reading && i >= 32 && (i - 32) % 32 == 31)
        request.word_cycle.push_back(core_cycle);
      spi_bits_done = i + 1;
      if (i + 1 == request.release_at)
        reset_release();
      if (i + 1 == request.reset_at)
        fork
          begin
            #((request.reset_delay_ns >= 0.0) ? request.reset_delay_ns : 90.0 * host_random.unit());
            reset_assert();
            reset_time = $realtime;
            spi_abort = 1;
          end
        join_none
      #(SCK_HALF_NS);
      spi_sck = 1'b0;
      if (i + 1 < out_bits.size()) begin
        delay = settle_delay(1.0 + 30.0 * host_random.unit(), 40.0, host_random);
        #(delay);
        spi_mosi = out_bits[i+1];
        #(SCK_HALF_NS - delay);
      end
    end
    #(request.cs_hold_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_last_rise = $realtime;

    if (request.release_at >= 0 && rst_n !== 1'b1)
      reset_release();

    // rst_n rises only with spi_cs_n high, as the host must keep it, and late enough that the next frame can
    // start at once at both of its shortest waits
    if (request.reset_at >= 0) begin
      while (rst_n !== 1'b0)
        #(10.0);
      wait_until_time(reset_time + 120.0);
      wait_until_time(spi_last_rise + CS_GAP_NS - RESET_CS_NS);
      reset_release();
    end

    // read words
    if (reading)
      for (int j = 0; 48 + 32 * (j + 1) <= in_bits.size(); j++) begin
        logic [31:0] word;
        for (int i = 0; i < 32; i++)
          word[31-i] = in_bits[48 + 32 * j + i];
        request.read_data.push_back(word);
      end
  endtask

  initial begin : spi_host
    spi_request request;
    wait (bench_ready);
    forever begin
      while (spi_queue.size() == 0)
        @(posedge clk_core);
      request = spi_queue.pop_front();
      spi_pins(request);
      request.done = 1;
    end
  end

  // rst_n pulses, started the given time after a rising edge of clk_core
  initial begin : reset_host
    reset_request request;
    wait (bench_ready);
    forever begin
      while (reset_queue.size() == 0)
        @(posedge clk_core);
      request = reset_queue.pop_front();
      #(request.offset_ns);
      reset_assert();
      #(request.low_ns);
      reset_release();
      request.done = 1;
    end
  end

  bit pad_check_start = 0;
  bit pad_check_done = 0;

  initial begin : pad_host
    logic [7:0] pulled_low;
    logic [7:0] pulled_high;
    wait (pad_check_start);
    scan_pads_released = 1'b1;
    for (int mode = 0; mode < 2; mode++) begin
      test_mode = mode[0];
      #(50.0);
      scan_pad_pull = 1'b0;
      #(20.0);
      pulled_low = adc_data[15:8];
      scan_pad_pull = 1'b1;
      #(20.0);
      pulled_high = adc_data[15:8];
      checks++;
      if (mode == 0 && (pulled_low !== 8'h00 || pulled_high !== 8'hFF))
        fail($sformatf("scan-out pads driven outside test mode: %b pulled low, %b pulled high", pulled_low, pulled_high));
      if (mode == 1 && (pulled_low !== pulled_high || $isunknown(pulled_low)))
        fail($sformatf("scan-out pads not driven in test mode: %b pulled low, %b pulled high", pulled_low, pulled_high));
    end
    test_mode = 1'b0;
    #(50.0);
    scan_pads_released = 1'b0;
    scan_pad_pull = 1'b0;
    pad_check_done = 1;
  end

  // PERIOD COUNTER PRELOAD
  // Only the wrap run uses these, through tb/lumi_top_preload.sv, which is not part of the sign-off bench.
  bit          period_preload_present = 0;
  bit          period_preload_request = 0;
  logic [15:0] period_preload_value = '0;

  // CHIP SET-UP
  int unsigned bunch_offset = 0;
  logic [31:0] delay_low_word = '0;
  logic [31:0] delay_high_word = '0;
  logic [31:0] irq_mask = '0;

  function automatic void choose_channels();
    for (int c = 0; c < CHANNELS; c++) begin
      pedestal_level[c] = source_random.range(20, 90);
      noise_level[c] = source_random.range(1, 4);
      source_delay[c] = source_random.range(0, 7);
      tail_percent[c] = source_random.range(10, 70);
      pulse_percent[c] = source_random.range(15, 55);
      amplitude_low[c] = 60;
      amplitude_high[c] = source_random.range(300, 700);
      tail_charge[c] = 0;
    end

    // channel 13 saturates its energy
    pulse_percent[13] = 3;
    amplitude_low[13] = 600;
    amplitude_high[13] = 700;

    delay_low_word = '0;
    delay_high_word = '0;
    for (int c = 0; c < 8; c++) begin
      delay_low_word[3*c +: 3] = 3'(7 - source_delay[c]);
      delay_high_word[3*c +: 3] = 3'(7 - source_delay[8 + c]);
    end
  endfunction

  function automatic void quad_words(int q, ref logic [31:0] words[$]);
    words.delete();
    words.push_back((q % 2 == 1) ? 32'd7 : 32'd8);                         // HIST_SHIFT, 7 saturates channel 13
    words.push_back({18'd0, 6'(28 + q), 2'd0, 6'(3 + q)});                  // WINDOW
    for (int k = 0; k < 4; k++)
      words.push_back(32'(pedestal_level[4*q+k] + source_random.range(-1, 1)));
    for (int k = 0; k < 4; k++)
      words.push_back((4*q+k == 13) ? 32'd4095 : (q == 1) ? 32'd16 : 32'(source_random.range(16, 24)));
    for (int k = 0; k < 4; k++)
      words.push_back(32'(source_random.range(10, 150)));
  endfunction

  // SEQUENCE STATE
  longint lock_index = 0;
  longint counted_samples = 0;
  longint irq_rise_cycle = 0;
  real    last_fall_time = 0.0;
  longint watchdog_cycles = 400000;
  longint link_start_index = 0;
  int     early_decoded = 0;

  always @(posedge irq)
    irq_rise_cycle = core_cycle;

  // irq must not rise while this is set
  bit irq_quiet = 0;

  always @(posedge irq)
    if (irq_quiet)
      fail("irq rose from FIFO_ERROR, which has no enable");

  always @(negedge adc_clk)
    last_fall_time = $realtime;

  // Predicted time of the falling edge that completes crossing index
  function automatic real crossing_time(longint index);
    return last_fall_time + real'(index - longint'(crossing_codes.size()) + 1) * adc_period_ns;
  endfunction

  function automatic int unsigned histogram_address(int q, bit buffer, int k, int bin);
    return QUAD_WINDOW + q * QUAD_WINDOW_SIZE + HISTOGRAM_BASE + 4 * (1024 * buffer + 256 * k + bin);
  endfunction

  // Model bunch number of the crossing at index, for a lock at lock_marker
  function automatic int chip_bunch(longint index, longint lock_marker);
    return int'((bunch_offset + index - lock_marker) % BUNCHES);
  endfunction

  // BENCH SEQUENCES
  // Tasks live in a class so that the simulator keeps one copy of each instead of one per call.
  class bench_sequencer;

    // WAITING
    task wait_cycles(longint count);
      repeat (count) @(posedge clk_core);
    endtask

    // CHIP RESET AND SPI FRAMES, THROUGH THE PIN DRIVERS
    task pulse_reset(real low_ns, real offset_ns = 0.0);
      reset_request request = new();
      request.low_ns = low_ns;
      request.offset_ns = offset_ns;
      reset_queue.push_back(request);
      while (!request.done)
        @(posedge clk_core);
    endtask

    task spi_frame(input logic [7:0] command, input logic [23:0] address, input logic [31:0] words[$],
                   input int read_count, input int abort_after = -1, input int reset_at = -1,
                   input int release_at = -1, input real early_ns = -1.0,
                   input real reset_low_ns = 100.0, input real reset_delay_ns = -1.0);
      spi_request request = new();
      request.command = command;
      request.address = address;
      request.words = words;
      request.read_count = read_count;
      request.abort_after = abort_after;
      request.reset_at = reset_at;
      request.release_at = release_at;
      request.early_ns = early_ns;
      request.reset_low_ns = reset_low_ns;
      request.reset_delay_ns = reset_delay_ns;
      request.cs_hold_ns = spi_cs_hold_ns;
      spi_queue.push_back(request);
      while (!request.done)
        @(posedge clk_core);
      spi_word_cycle = request.word_cycle;
      spi_read_data = request.read_data;
    endtask

    // BUS ACCESS THROUGH SPI, CHECKED AGAINST THE MODEL
    // The target asks for the word after the last one as that one starts to shift out. The model takes that read
    // too, because it can set or clear BLOCKED_READ; an error there is not reported, as the word never shifts out.
    task write_burst(int unsigned address, logic [31:0] words[$], int spread = 0);
      int epoch = reset_epoch;
      spi_frame(8'h02, 24'(address), words, 0);
      if (epoch == reset_epoch)
        foreach (spi_word_cycle[j])
          schedule_write(address + 4 * j, words[j], spi_word_cycle[j] + AXI_LATENCY, spread);
    endtask

    task write_register(int unsigned address, logic [31:0] data, int spread = 0);
      logic [31:0] words[$];
      words.push_back(data);
      write_burst(address, words, spread);
    endtask

    task read_burst(int unsigned address, int count, output logic [31:0] words[$],
                    input logic [31:0] mask = '1, input bit busy = 0, input string label = "read");
      int epoch = reset_epoch;
      words.delete();
      while (count > 0) begin
        int part = (count > MAX_BURST) ? MAX_BURST : count;
        spi_frame(8'h03, 24'(address), words, part);
        if (epoch == reset_epoch)
          foreach (spi_word_cycle[j])
            if (j < spi_read_data.size()) begin
              schedule_read(address + 4 * j, spi_read_data[j], spi_word_cycle[j] + AXI_LATENCY, mask, busy, label);
              words.push_back(spi_read_data[j]);
            end else begin
              schedule_read(address + 4 * j, '0, spi_word_cycle[j] + AXI_LATENCY, '0, busy, "prefetch", 1);
            end
        address += 4 * part;
        count -= part;
      end
    endtask

    task read_register(int unsigned address, output logic [31:0] data, input logic [31:0] mask = '1,
                       input string label = "register");
      logic [31:0] words[$];
      read_burst(address, 1, words, mask, 0, label);
      data = (words.size() != 0) ? words[0] : 'x;
    endtask

    // CHIP SET-UP
    task configure_quads();
      logic [31:0] words[$];
      for (int q = 0; q < QUADS; q++) begin
        quad_words(q, words);
        write_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + HIST_SHIFT, words);
      end

      // a phase table that moves the lowest measured phases into the window
      words.delete();
      for (int p = 0; p < 8; p++)
        words.push_back(32'(p + 8));
      write_burst(QUAD_WINDOW + 2 * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE + 'h100, words);
    endtask

    // Reset, registers under DP_RESET, then RUN. Channel settings are 0 for the reset values (every channel
    // hits), 1 for thresholds alone, 2 for every register and 3 for thresholds, a narrow window and full phase
    // tables.
    task start_chip(int orbits, int channels, bit do_reset = 1, bit do_run = 1);
      logic [31:0] words[$];
      logic [31:0] value;
      if (do_reset) begin
        pulse_reset(200.0);
        wait_cycles(4);
      end
      read_register(ID, value, '1, "ID after reset");
      expect_value("ID", value, ID_VALUE);
      write_register(CONTROL, CONTROL_DP_RESET);
      words.delete();
      words.push_back(bunch_offset);
      words.push_back(orbits);
      words.push_back(delay_low_word);
      words.push_back(delay_high_word);
      write_burst(BUNCH_OFFSET, words);
      if (channels == 3)
        configure_tables();
      else if (channels == 2)
        configure_quads();
      else if (channels == 1)
        configure_thresholds();
      write_register(IRQ_ENABLE, irq_mask);
      if (do_run)
        run_chip();
    endtask

    // The orbit is moved, which only an unlocked chip allows, so that the lock comes soon after INIT_DONE
    task run_chip();
      realign_orbit(820);
      lock_index = next_marker_index();
      write_register(CONTROL, CONTROL_RUN);
      wait_lock();
    endtask

    task wait_crossing(longint index);
      wait (crossing_codes.size() > index);
    endtask

    task wait_lock();
      logic [31:0] value;
      wait_crossing(lock_index + 8);
      wait_cycles(POP_LATENCY + 4);
      read_register(STATUS, value, STATUS_STABLE, "STATUS after lock");
      expect_value("LOCKED and ACCUMULATING after the marker", value, 32'h3,
                   (1 << STATUS_LOCKED) | (1 << STATUS_ACCUMULATING));
    endtask

    // irq rises within the given core cycles
    task wait_irq(longint limit, string what);
      longint start = core_cycle;
      while (irq !== 1'b1 && core_cycle - start < limit)
        @(posedge clk_core or posedge irq);
      if (irq !== 1'b1)
        fail($sformatf("no interrupt for %s within %0d cycles", what, limit));

      // let the edge recorder take irq_rise_cycle first
      #(0.01);
    endtask

    // RESULT READOUT
    task read_bunches(int first, int count, string label);
      logic [31:0] words[$];
      if (first < 0)
        first = 0;
      if (first + count > BUNCHES)
        count = BUNCHES - first;
      read_burst(BUNCH_WINDOW + 8 * first, 2 * count, words, '1, 0, label);
    endtask

    // Every bin that the model fills, and on some channels a few that it leaves empty; counts are summed into
    // counted_samples
    task read_histograms(int spare_bins, string label, int first_channel = 0, int channel_count = CHANNELS);
      int          filled[$];
      logic [31:0] words[$];
      bit          buffer;
      lumi_top_model model;
      catch_up();
      model = reference();
      buffer = !model.active_buffer;
      counted_samples = 0;
      for (int c = first_channel; c < first_channel + channel_count; c++) begin
        int q = (c % CHANNELS) / 4;
        int k = c % 4;
        int first;
        int last;
        int unsigned base;
        model.quad[q].filled_bins(buffer, k, filled);
        if (c % 5 == 0)
          for (int s = 0; s < spare_bins; s++)
            filled.push_back(host_random.range(0, 255));
        filled.sort();
        base = QUAD_WINDOW + q * QUAD_WINDOW_SIZE + HISTOGRAM_BASE + 4 * (1024 * buffer + 256 * k);
        for (int i = 0; i < filled.size(); ) begin
          first = filled[i];
          last = first;
          while (i < filled.size() && filled[i] <= last + 2) begin
            if (filled[i] > last)
              last = filled[i];
            i++;
          end
          read_burst(base + 4 * first, last - first + 1, words, '1, 0, label);
          foreach (words[j])
            if (!$isunknown(words[j]))
              counted_samples += words[j];
        end
      end
    endtask

    // Lost samples of the period in the inactive buffer: crossings x channels against the histogram counts
    task count_samples(logic [31:0] info, string label, output longint lost);
      longint driven = longint'(info[12:0]) * BUNCHES * CHANNELS;
      read_histograms(1, label);
      lost = driven - counted_samples;
      $display("%s: %0d samples driven, %0d counted", label, driven, counted_samples);
    endtask

    task release_period(int unsigned number);
      write_register(RELEASE, number);
    endtask

    // SEQUENCE HELPERS
    // Start a frame so that the bus access of the given bit lands the given cycles after crossing index is
    // popped: bit 63 is the word of a one-word write, bit 31 the first word of a read
    task wait_frame_for(longint index, real cycles_after, int bit_index = 63);
      real frame_ns = CS_LEAD_NS + 10.0 + real'(bit_index) * 2.0 * SCK_HALF_NS + AXI_LATENCY * period_ns;
      real target = crossing_time(index) + (POP_LATENCY + cycles_after) * period_ns - frame_ns;
      wait_until_time(target);
    endtask

    task clear_flags(logic [31:0] bits);
      write_register(FLAGS, bits);
    endtask

    task check_register(int unsigned address, string label, logic [31:0] mask = '1);
      logic [31:0] value;
      read_register(address, value, mask, label);
    endtask

    // Thresholds alone: pedestal 0 and gain 1.0, so every energy falls into bins 0 to 3
    task configure_thresholds();
      logic [31:0] words[$];
      for (int q = 0; q < QUADS; q++) begin
        words.delete();
        for (int k = 0; k < 4; k++)
          words.push_back(32'(pedestal_level[4*q+k] + 4 * noise_level[4*q+k] + source_random.range(0, 60)));
        write_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + THRESHOLD_BASE, words);
      end
    endtask

    // Thresholds, a window of phases 20 to 44 and every phase table entry moved from its reset value. Channel 0
    // of each partition is written again last, so a write that also lands in another channel's table shows.
    task configure_tables();
      logic [31:0] words[$];
      configure_thresholds();
      for (int q = 0; q < QUADS; q++) begin
        write_register(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + WINDOW, {18'd0, 6'd44, 2'd0, 6'd20});
        words.delete();
        for (int k = 0; k < 4; k++)
          for (int p = 0; p < TABLE_ENTRIES; p++)
            words.push_back(table_value(q, k, p));
        write_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE, words);
      end
      for (int q = 0; q < QUADS; q++) begin
        words.delete();
        for (int p = 0; p < 4; p++)
          words.push_back(table_value(q, 0, p));
        write_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE, words);
      end
    endtask

    // Never equal to p
    function logic [31:0] table_value(int q, int k, int p);
      return 32'((p + 17 * k + 5 * q + 1) % TABLE_ENTRIES);
    endfunction

    // Wait for PERIOD_READY and clear it
    task wait_period(string what, int orbits = 2);
      wait_irq((orbits + 2) * 3 * BUNCHES, what);
      clear_flags(1 << FLAG_PERIOD_READY);
    endtask

    // LINK_RESET for the shortest time that register writes give, landing near crossing index
    task link_reset_near(longint index, string label);
      logic [31:0] value;
      wait_frame_for(index, 0);
      $display("%s: LINK_RESET near crossing %0d, slot %0d of its orbit, %0d crossings since the last link start",
               label, index, (orbit_position + index - made_count + 2 * BUNCHES) % BUNCHES,
               index - link_start_index);
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET, SPREAD);
      write_register(CONTROL, CONTROL_RUN);
      link_start_index = crossing_codes.size();
      read_register(STATUS, value, STATUS_STABLE, {label, ", STATUS at once after LINK_RESET"});
    endtask

    // WORKLOAD
    // Two-orbit periods at the stated clocks, all channels; throughput from two PERIOD_READY interrupts
    task test_workload();
      logic [31:0] info;
      longint      first_ready;
      longint      second_ready;
      longint      lost;
      longint      rate;
      watchdog_cycles = 220000;
      start_chip(2, 2);

      // The last bunch of the first period, read as the buffers swap while its increments are still in flight:
      // the read waits for them.
      wait_frame_for(lock_index + 2 * BUNCHES, 2, 31);
      read_bunches(bunch_offset - 1, 1, "last bunch of the first period, read at the swap");
      $display("workload: per-bunch read of the last bunch %0d cycles after the swap",
               spi_word_cycle[0] + AXI_LATENCY - crossing_cycle[lock_index + 2 * BUNCHES] - POP_LATENCY);

      // first period, a few of its words read during traffic
      wait_irq(3 * 3 * BUNCHES, "first PERIOD_READY");
      first_ready = irq_rise_cycle;
      $display("FIGURE workload_start_ns %0d", longint'($realtime));
      clear_flags(1 << FLAG_PERIOD_READY);
      if (irq !== 1'b0)
        fail("irq stays high after PERIOD_READY is cleared");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER after the first period");
      check_register(PERIOD_INFO, "PERIOD_INFO after the first period");
      read_bunches(bunch_offset, 4, "first period, per-bunch words during traffic");
      release_period(1);

      // second period
      wait_irq(3 * 3 * BUNCHES, "second PERIOD_READY");
      second_ready = irq_rise_cycle;
      $display("FIGURE workload_end_ns %0d", longint'($realtime));
      clear_flags(1 << FLAG_PERIOD_READY);
      read_register(PERIOD_INFO, info, '1, "PERIOD_INFO after the second period");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER after the second period");
      if (second_ready > first_ready) begin
        rate = (longint'(info[12:0]) * BUNCHES * 1000 + (second_ready - first_ready) / 2) /
               (second_ready - first_ready);
        $display("workload: %0d orbits in %0d core cycles between PERIOD_READY interrupts", info[12:0],
                 second_ready - first_ready);
        $display("FIGURE crossings_per_1000_cycles %0d", rate);
        if (rate < 400)
          fail($sformatf("throughput %0d crossings per 1000 cycles, below 400", rate));
      end

      // Hold the link in reset so that the next forced clear cannot cut the readout. Where the reset cuts the
      // running period does not matter, because that period is never read.
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET);
      count_samples(info, "second period histograms", lost);
      $display("FIGURE lost_samples %0d", lost);
      if (lost != 0)
        fail($sformatf("%0d samples of the second period missing from its histograms", lost));
      read_bunches(bunch_offset + 2, 8, "second period, bunches after the marker");
      read_bunches(1500, 8, "second period, bunches 1500 to 1507");
      read_bunches(bunch_offset + 96, 32, "second period, a bunch train");
      read_bunches(BUNCHES - 9, 8, "second period, last bunches");
      check_register(FLAGS, "FLAGS after the readout");
      release_period(2);
      check_register(STATUS, "STATUS after the release", STATUS_STABLE);
    endtask

    // FIFO_ERROR AGAINST A CLEARING WRITE
    // A pause of adc_clk underflows the FIFO, which sets LINK_ERROR and FIFO_ERROR in the same cycle. A write that
    // clears both is stepped by half a cycle through the cycles around the fault, so that some step meets it in its
    // own cycle, where both must stay set. Every step must therefore read both flags alike. A write takes effect only
    // at a clk_axi edge, every second core cycle, while the fault moves by half a core cycle from one crossing to the
    // next, so the pause follows each crossing of four in turn at every write time. The chip holds DP_RESET and
    // nothing else sets a flag, so with every enable but LINK_ERROR's irq must stay low.
    task fifo_error_sweep();
      localparam int STEPS = 24;
      logic [31:0] value;
      int          kept = 0;
      string       outcomes = "";
      clear_flags(32'h7F);
      write_register(IRQ_ENABLE, ~(32'h1 << FLAG_LINK_ERROR));
      read_register(IRQ_ENABLE, value, '1, "IRQ_ENABLE after a write of all but LINK_ERROR");
      expect_value("IRQ_ENABLE after a write of all but LINK_ERROR", value, 32'h3B);
      wait_cycles(4);
      if (irq !== 1'b0)
        fail("irq high with FLAGS clear");
      irq_quiet = 1;

      for (int step = 0; step < STEPS; step++) begin
        longint pause = crossing_codes.size() + 320;
        longint landing;
        pause += (step - pause % 4 + 4) % 4;
        adc_pause_index = pause;
        wait_frame_for(pause, -7.5 + 0.5 * (step / 4));
        write_register(FLAGS, FAULT_FLAGS);
        wait_crossing(pause);
        schedule_fault(crossing_cycle[pause] + POP_LATENCY + 4, SPREAD);
        landing = spi_word_cycle[0] + AXI_LATENCY - crossing_cycle[pause] - POP_LATENCY;
        read_register(FLAGS, value, '1, "FLAGS after a clearing write near a FIFO underflow");
        checks++;
        if ($isunknown(value & FAULT_FLAGS) || value[FLAG_FIFO_ERROR] != value[FLAG_LINK_ERROR])
          fail($sformatf("FLAGS %h after a clearing write %0d cycles after the pop before a pause: %s", value, landing,
                         "LINK_ERROR and FIFO_ERROR differ"));
        if (value[FLAG_FIFO_ERROR] === 1'b1)
          kept++;
        outcomes = {outcomes, $sformatf(" %0d:%0d", landing, value[FLAG_FIFO_ERROR])};
      end
      adc_pause_index = -1;
      $display("link: FIFO_ERROR after clearing writes, by cycle after the pop before the pause:%s", outcomes);
      if (kept == 0 || kept == STEPS)
        fail($sformatf("bench: %0d of %0d clearing writes left FIFO_ERROR set, the steps missed the fault", kept,
                       STEPS));

      // FIFO_ERROR alone, with every enable bit written
      adc_pause_index = crossing_codes.size() + 20;
      wait_crossing(adc_pause_index);
      schedule_fault(crossing_cycle[adc_pause_index] + POP_LATENCY + 4, SPREAD);
      wait_cycles(40);
      adc_pause_index = -1;
      read_register(FLAGS, value, '1, "FLAGS after a FIFO underflow");
      expect_value("LINK_ERROR and FIFO_ERROR after a FIFO underflow", value, FAULT_FLAGS);
      clear_flags(1 << FLAG_LINK_ERROR);
      write_register(IRQ_ENABLE, 32'hFFFF_FFFF);
      read_register(IRQ_ENABLE, value, '1, "IRQ_ENABLE after a write of ones");
      expect_value("IRQ_ENABLE after a write of ones", value, 32'h3F);
      wait_cycles(8);
      read_register(FLAGS, value, '1, "FLAGS with FIFO_ERROR alone");
      expect_value("FIFO_ERROR alone", value, 1 << FLAG_FIFO_ERROR);
      irq_quiet = 0;
      write_register(FLAGS, 1 << FLAG_FIFO_ERROR);
      write_register(IRQ_ENABLE, irq_mask);
    endtask

    // LINK RESETS
    // One reset cuts an accumulating orbit, the others fall in the same period while nothing accumulates, one of
    // them with the next marker still in the FIFO. The periods after them must be exact. Periods of 4 orbits
    // hold every reset and both overflows in the first one. Each sweep step lands one crossing later after the
    // last link start than the one before, so the eight steps meet every FIFO pointer value.
    task test_link();
      localparam int ORBITS = 4;
      longint reset_index;
      longint marker;
      int     step = 0;
      logic [31:0] value;
      watchdog_cycles = 180000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      start_chip(ORBITS, 0, 1, 0);
      fifo_error_sweep();
      run_chip();

      reset_index = lock_index + 900 + host_random.range(0, 7);
      link_reset_near(reset_index, "accumulating");
      for (int i = 0; i < 9; i++) begin
        adc_extra_delay = 2.3;
        if (i == 2) begin
          link_reset_near(lock_index + BUNCHES + host_random.range(0, 2), "marker in the FIFO");
        end else begin
          link_reset_near(link_start_index + 600 + step, $sformatf("pointer and phase sweep %0d", step));
          step++;
        end
      end
      read_register(FLAGS, value, '1, "FLAGS after link resets");
      expect_value("LINK_ERROR without FIFO_ERROR after link resets", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);

      // Two FIFO overflows, each of 30 crossings 12 ns apart, which fill the FIFO about halfway through. The
      // second must be seen as well as the first. The data still meet the capture window at this rate, so no
      // framing error can stand in for the overflow.
      for (int i = 0; i < 2; i++) begin
        adc_fast_ns = 12.0;
        adc_fast_count = 30;
        wait (adc_fast_count == 0);
        schedule_fault(crossing_cycle[crossing_codes.size() - 12] + POP_LATENCY, 2 * SPREAD);
        wait_cycles(40);
        check_register(STATUS, "LOCKED cleared by a FIFO overflow", STATUS_STABLE);
        read_register(FLAGS, value, '1, "LINK_ERROR and FIFO_ERROR after a FIFO overflow");
        expect_value("LINK_ERROR and FIFO_ERROR after a FIFO overflow", value, FAULT_FLAGS, FAULT_FLAGS);

        // FIFO_ERROR is kept by a write of every other bit and cleared by a write of its own
        if (i == 0) begin
          clear_flags(~(32'h1 << FLAG_FIFO_ERROR));
          read_register(FLAGS, value, '1, "FIFO_ERROR after a write of 0 to it");
          expect_value("FIFO_ERROR kept by a write of 0 to it", value, 1 << FLAG_FIFO_ERROR, '1);
          clear_flags(1 << FLAG_FIFO_ERROR);
          read_register(FLAGS, value, '1, "FIFO_ERROR after a write of 1 to it");
          expect_value("FIFO_ERROR cleared by a write of 1 to it", value, 0, '1);
        end else begin
          clear_flags(FAULT_FLAGS);
        end
      end

      // the period with the resets
      wait_period("PERIOD_READY after link resets", ORBITS);
      check_register(PERIOD_INFO, "PERIOD_INFO of a period with link resets");
      read_bunches(chip_bunch(reset_index, lock_index) - 7, 14, "bunches around the reset that cut an orbit");
      read_histograms(0, "histograms of a period with link resets", 4, 2);
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER of a period with link resets");
      release_period(1);

      // no stale crossing: the next two markers agree, and the next period is exact
      marker = next_marker_index();
      wait_crossing(marker + 20);
      check_register(FLAGS, "FLAGS one marker after the last link reset");
      check_register(STATUS, "STATUS one marker after the last link reset", STATUS_STABLE);
      wait_crossing(marker + BUNCHES + 20);
      check_register(FLAGS, "FLAGS two markers after the last link reset");
      wait_period("PERIOD_READY of the period after the resets", ORBITS);
      check_register(PERIOD_INFO, "PERIOD_INFO of the period after the resets");
      read_bunches(bunch_offset - 3, 8, "period after the link resets");
      read_histograms(0, "period after the link resets", 8, 2);
    endtask

    // SPI TARGET AND REGISTERS
    // rst_n falls at a given bit of a frame; the frame stops and rst_n rises after spi_cs_n
    task abort_with_reset(int bit_index, bit reading, real delay_ns = -1.0);
      logic [31:0] words[$];
      if (reading) begin
        spi_frame(8'h03, 24'(SCRATCH), words, 2, -1, bit_index, -1, -1.0, 100.0, delay_ns);
      end else begin
        words.push_back(32'hDEAD_0000 + bit_index);
        words.push_back(32'hBEEF_0000 + bit_index);
        spi_frame(8'h02, 24'(SCRATCH), words, 0, -1, bit_index, -1, -1.0, 100.0, delay_ns);
      end
    endtask

    // SCAN-OUT PADS
    // Functional mode leaves adc_data[15:8] to the bench, so released they follow a weak pull both ways. Test
    // mode drives them, so they hold one known level whichever way they are pulled.
    task check_scan_pads();
      pad_check_start = 1;
      wait (pad_check_done);
    endtask

    task test_spi();
      logic [31:0] value;
      logic [31:0] words[$];
      int          positions[$] = '{1, 7, 8, 20, 31, 32, 40, 47, 48, 63, 79};   // every field and its edges
      watchdog_cycles = 300000;
      irq_mask = 0;

      // the first frame after rst_n writes SCRATCH, with spi_cs_n falling exactly RESET_CS_NS after rst_n rises
      // and the release stepped across the clk_core phases
      for (int i = 0; i < 6; i++) begin
        pulse_reset(100.0 + 1.37 * i, 1.9 * i);
        write_register(SCRATCH, 32'h5A00_0000 + i);
        check_register(SCRATCH, "SCRATCH written in the first frame after rst_n");
        check_register(CONTROL, "CONTROL after rst_n");
      end

      // A frame that starts before the core leaves reset (the second clk_core edge after rst_n rises) cannot
      // have been armed by the bus clock, so it is ignored to its end, and the next frame is decoded.
      for (int i = 0; i < 6; i++) begin
        bit reading = i % 2;
        words.delete();
        words.push_back(32'hEA00_0000 + i);
        spi_frame(reading ? 8'h03 : 8'h02, 24'(reading ? ID : SCRATCH), words, reading ? 2 : 0, -1, -1, -1,
                  1.6 * i, 100.0 + 2.1 * i);
        foreach (spi_read_data[j])
          if (spi_read_data[j] !== '0)
            fail($sformatf("ignored read frame %0d ns after rst_n shifted out %h", int'(1.6 * i), spi_read_data[j]));
        read_burst(ID, 15, words, '1, 0, "registers in the frame after an ignored one");
        write_register(SCRATCH, 32'h5B00_0000 + i);
        check_register(SCRATCH, "SCRATCH written in the second frame after rst_n");
      end

      // Between that and RESET_CS_NS the outcome depends on when the bus clock sees spi_cs_n high. The frame
      // must then be ignored or decoded whole, never from its middle.
      for (int i = 0; i < 9; i++) begin
        logic [31:0] written = 32'hEB00_0000 + 32'(i);
        logic [31:0] seen;
        words.delete();
        words.push_back(written);
        spi_frame(8'h02, 24'(SCRATCH), words, 0, -1, -1, -1, 24.0 + 4.1 * i, 100.0 + 1.1 * i);
        spi_frame(8'h03, 24'(SCRATCH), words, 1);
        seen = (spi_read_data.size() != 0) ? spi_read_data[0] : 'x;
        if (!$isunknown(seen) && seen == written)
          early_decoded++;
        else if (seen !== '0)
          fail($sformatf("frame %0.1f ns after rst_n: SCRATCH reads %h, neither ignored nor decoded",
                         24.0 + 4.1 * i, seen));
        write_register(SCRATCH, 32'h5C00_0000 + i);
        check_register(SCRATCH, "SCRATCH after a frame that started early");
        check_register(FLAGS, "FLAGS after a frame that started early");
      end
      $display("spi: %0d of 9 frames that started 24 to 57 ns after rst_n were decoded", early_decoded);

      // rst_n asserted in each part of a frame and released with spi_cs_n high; the next frame starts at the
      // shortest waits after both
      foreach (positions[p]) begin
        abort_with_reset(positions[p], p % 2);
        write_register(SCRATCH, 32'hC0DE_0000 + p);
        check_register(SCRATCH, "SCRATCH after rst_n in a frame");
        check_register(CONTROL, "CONTROL after rst_n in a frame");
      end

      // rst_n released in each part of a frame that runs against the host rule: the rest of it is ignored
      foreach (positions[p]) begin
        words.delete();
        words.push_back(32'hF00D_0000 + p);
        spi_frame(8'h02, 24'(SCRATCH), words, 0, -1, -1, positions[p]);
        read_burst(SCRATCH, 1, words, '1, 0, "SCRATCH after a frame that rst_n rose in");
        check_register(FLAGS, "FLAGS after a frame that rst_n rose in");
      end

      // spi_cs_n raised 50 ns and 1 ns after the last SCK edge
      spi_cs_hold_ns = 50.0;
      write_register(SCRATCH, 32'h0050_0050);
      check_register(SCRATCH, "write with spi_cs_n 50 ns after the last edge");
      spi_cs_hold_ns = 1.0;
      write_register(SCRATCH, 32'h0001_0001);
      spi_cs_hold_ns = 100.0;
      check_register(SCRATCH, "write with spi_cs_n 1 ns after the last edge");

      // spi_cs_n alone: an incomplete word is dropped, the next frame works
      foreach (positions[p]) begin
        words.delete();
        words.push_back(32'hBAD0_0000 + p);
        spi_frame(8'h02, 24'(SCRATCH), words, 0, positions[p] + 2);
        foreach (spi_word_cycle[j])
          schedule_write(SCRATCH, words[j], spi_word_cycle[j] + AXI_LATENCY, 0);
        check_register(SCRATCH, "SCRATCH after an aborted write frame");
      end
      words.delete();
      words.push_back(32'd11);
      words.push_back(32'd22);
      words.push_back(32'd33);
      words.push_back(32'd44);
      spi_frame(8'h02, 24'(QUAD_WINDOW + QUAD_WINDOW_SIZE + THRESHOLD_BASE), words, 0, 32 + 2 * 32 + 17);
      foreach (spi_word_cycle[j])
        schedule_write(QUAD_WINDOW + QUAD_WINDOW_SIZE + THRESHOLD_BASE + 4 * j, words[j],
                       spi_word_cycle[j] + AXI_LATENCY, 0);
      read_burst(QUAD_WINDOW + QUAD_WINDOW_SIZE + THRESHOLD_BASE, 4, words, '1, 0, "burst cut in its third word");
      spi_frame(8'h03, 24'(ID), words, 1, 48 + 13);
      check_register(ID, "ID after an aborted read");

      // register map
      read_burst(ID, 2, words, '1, 0, "ID and CONTROL");
      read_burst(FLAGS, 12, words, '1, 0, "top registers after reset");
      check_register(STATUS, "STATUS after reset", STATUS_STABLE);
      for (int q = 0; q < QUADS; q++)
        read_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE, 16, words, '1, 0, "partition registers after reset");
      for (int q = 0; q < QUADS; q++)
        read_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE + 'h100 * q + 4 * (20 * q), 4, words, '1, 0,
                   "phase table after reset");
      read_burst(QUAD_WINDOW + 3 * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE + 'h300 + 4 * 60, 4, words, '1, 0,
                 "phase table after reset, last entries");
      write_register(ID, 32'h1234_5678);
      write_register(STATUS, 32'hFFFF_FFFF);
      write_register(PERIOD_INFO, 32'h1);
      write_register(PERIOD_NUMBER, 32'h1);
      write_register(BUNCH_OFFSET, 32'd5);
      write_register(PERIOD_ORBITS, 32'd3);
      write_register(BUNCH_WINDOW + 8, 32'd1);
      write_register(BUNCH_WINDOW + 8 * BUNCHES, 32'd1);
      read_burst(BUNCH_WINDOW + 8 * BUNCHES - 4, 2, words, '1, 0, "last per-bunch word and the one beyond");
      check_register(FLAGS, "BUS_ERROR after writes to read-only registers");
      read_burst('h3C, 2, words, '1, 0, "past the top registers");
      write_register('h3C, 32'h1);

      // At the pins every error response gives zeros and BUS_ERROR, so the response codes of REVISION and of the
      // unused offset 0x3C are checked in the model alone.
      begin
        logic [31:0] data;
        checks++;
        if (reference().read(REVISION, data) != RESP_OKAY || data !== expected_revision())
          fail($sformatf("model: REVISION reads %h, not %h with OKAY", data, expected_revision()));
        checks++;
        if (reference().write(REVISION, '1) != RESP_SLVERR || reference().write(REVISION, '0) != RESP_SLVERR)
          fail("model: a write to REVISION is not answered SLVERR");
        checks++;
        if (reference().read('h3C, data) != RESP_DECERR || data !== '0 || reference().write('h3C, '1) != RESP_DECERR)
          fail("model: offset 3c of the top window does not answer DECERR with zeros");
      end

      // REVISION reads its constant, and writes are refused and change nothing
      clear_flags(1 << FLAG_BUS_ERROR);
      read_register(REVISION, value, '1, "REVISION");
      expect_value("REVISION", value, expected_revision());
      $display("FIGURE revision %0d", value);
      check_register(FLAGS, "no BUS_ERROR after a read of REVISION");
      write_register(REVISION, 32'hFFFF_FFFF);
      check_register(FLAGS, "BUS_ERROR after a write of ones to REVISION");
      read_register(REVISION, value, '1, "REVISION after a write of ones");
      expect_value("REVISION after a write of ones", value, expected_revision());
      clear_flags(1 << FLAG_BUS_ERROR);
      write_register(REVISION, 32'h0000_0000);
      check_register(FLAGS, "BUS_ERROR after a write of zeros to REVISION");
      read_burst(BUNCH_COUNT, 2, words, '1, 0, "BUNCH_COUNT and REVISION after a write of zeros");
      expect_value("REVISION after a write of zeros", (words.size() > 1) ? words[1] : 'x, expected_revision());

      // 0x3C holds no register
      clear_flags(1 << FLAG_BUS_ERROR);
      read_register('h3C, value, '1, "unused top register");
      expect_value("read of unused top register 3c", value, 32'd0);
      check_register(FLAGS, "BUS_ERROR after a read of an unused top register");
      clear_flags(1 << FLAG_BUS_ERROR);
      write_register('h3C, 32'hFFFF_FFFF);
      check_register(FLAGS, "BUS_ERROR after a write to an unused top register");

      read_burst('h0F000, 1, words, '1, 0, "outside every window");
      read_burst('h30000, 1, words, '1, 0, "above the partition windows");
      read_burst('h3FFF8, 3, words, '1, 0, "burst past the end of the bus map");
      read_burst('h2C0000, 1, words, '1, 0, "address bits 23 to 18 set");
      write_register('h840030, 32'hFFFF_FFFF);
      check_register(SCRATCH, "SCRATCH after a write with address bit 23 set");
      read_burst(QUAD_WINDOW + QUAD_WINDOW_SIZE + 'h0100, 1, words, '1, 0, "hole in a partition window");
      write_register(QUAD_WINDOW + HIST_SHIFT, 32'd9);
      write_register(QUAD_WINDOW + 2 * QUAD_WINDOW_SIZE + HIST_SHIFT, 32'd3);
      read_burst(QUAD_WINDOW + HIST_SHIFT, 2, words, '1, 0, "HIST_SHIFT out of range");
      read_burst(QUAD_WINDOW + 2 * QUAD_WINDOW_SIZE + HIST_SHIFT, 1, words, '1, 0, "HIST_SHIFT in range");
      words.delete();
      for (int p = 0; p < 3; p++)
        words.push_back(32'(63 - p));
      write_burst(QUAD_WINDOW + 3 * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE + 'h200, words);
      read_burst(QUAD_WINDOW + 3 * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE + 'h200, 3, words, '1, 0, "phase table");

      // registers that need DP_RESET
      write_register(CONTROL, CONTROL_DP_RESET);
      write_register(BUNCH_OFFSET, 32'd3564);
      write_register(PERIOD_ORBITS, 32'd1);
      write_register(PERIOD_ORBITS, 32'd4097);
      words.delete();
      words.push_back(32'd3563);
      words.push_back(32'd2);
      words.push_back(32'h00FF_FFFF);
      words.push_back(32'h00AA_AAAA);
      write_burst(BUNCH_OFFSET, words);
      read_burst(CONTROL, 1, words, '1, 0, "CONTROL with DP_RESET");
      read_burst(BUNCH_OFFSET, 4, words, '1, 0, "registers written under DP_RESET");

      // a command that is neither read nor write changes nothing
      words.delete();
      words.push_back(32'hFFFF_FFFF);
      spi_frame(8'h42, 24'(SCRATCH), words, 0);
      spi_frame(8'h82, 24'(CONTROL), words, 0);
      check_register(SCRATCH, "SCRATCH after an unknown command");
      check_register(CONTROL, "CONTROL after an unknown command");

      // irq follows FLAGS and IRQ_ENABLE
      write_register(IRQ_ENABLE, 1 << FLAG_BUS_ERROR);
      wait_cycles(8);
      if (irq !== 1'b1)
        fail("irq low with BUS_ERROR set and enabled");
      write_register(FLAGS, 32'h3F);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high after FLAGS were cleared");
      check_register(FLAGS, "FLAGS after clearing");
      read_burst('h3C, 1, words, '1, 0, "bus error raises irq");
      wait_cycles(8);
      if (irq !== 1'b1)
        fail("irq low after a bus error");
      write_register(IRQ_ENABLE, 0);
      wait_cycles(8);
      if (irq !== 1'b0)
        fail("irq high with IRQ_ENABLE cleared");
      check_register(IRQ_ENABLE, "IRQ_ENABLE read back");

      // the scan-out pads drive only in test mode; the chip then takes a frame again
      check_scan_pads();
      check_register(SCRATCH, "SCRATCH after test mode");
    endtask

    // RELEASES, OVERRUN AND READS DURING CLEARS
    // Each read after a swap has one orbit before the next forced clear, so the reads are few.
    task test_release();
      logic [31:0] value;
      logic [31:0] words[$];
      longint      landing;
      longint      release_cycle;
      watchdog_cycles = 100000;
      irq_mask = (1 << FLAG_PERIOD_READY) | (1 << FLAG_OVERRUN);
      start_chip(2, 0);

      // first period, left unreleased
      wait_period("first PERIOD_READY");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER of the first period");
      read_bunches(bunch_offset, 2, "first period before the forced clear");

      // forced clear when the last orbit of the second period starts; a release and a read during it
      wait_frame_for(lock_index + 3 * BUNCHES, 150);
      release_period(1);
      landing = spi_word_cycle[0] + AXI_LATENCY;
      read_bunches(bunch_offset, 1, "per-bunch read during the forced clear");
      $display("release: written %0d cycles after the forced clear started, read %0d cycles after",
               landing - irq_rise_cycle, spi_word_cycle[0] + AXI_LATENCY - irq_rise_cycle);
      read_register(STATUS, value, STATUS_STABLE | CLEAR_BITS, "CLEAR_BUSY low after the forced clear and a refused read");
      if (irq !== 1'b1 || landing < irq_rise_cycle || landing - irq_rise_cycle > TOP_CLEAR_CYCLES)
        fail("bench: the release did not land during the forced clear");
      check_register(FLAGS, "OVERRUN, STALE_RELEASE and BLOCKED_READ after a forced clear");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER after the forced clear");
      clear_flags(32'h3F);
      wait_until_time($realtime + (irq_rise_cycle + CLEAN_CYCLES + 100 - core_cycle) * period_ns);
      read_register(STATUS, value, STATUS_STABLE | CLEAR_BITS, "INACTIVE_CLEAN after the forced clear");
      read_bunches(bunch_offset, 1, "first period after its forced clear");
      read_burst(histogram_address(0, inactive_buffer(), 3, 0), 2, words, '1, 0, "histogram words after a forced clear");

      // a stale release 100 cycles after the next swap keeps the new period
      wait_frame_for(lock_index + 4 * BUNCHES, 100);
      release_period(1);
      landing = spi_word_cycle[0] + AXI_LATENCY;
      $display("release: stale release written %0d cycles after the swap", landing - irq_rise_cycle);
      if (irq !== 1'b1 || landing - irq_rise_cycle < 50 || landing - irq_rise_cycle > 200)
        fail($sformatf("bench: stale release landed %0d cycles after the swap, not about 100", landing - irq_rise_cycle));
      check_register(FLAGS, "STALE_RELEASE after a release 100 cycles after the swap");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER kept after a stale release");
      check_register(PERIOD_INFO, "PERIOD_INFO kept after a stale release");
      read_bunches(bunch_offset - 2, 4, "second period after a stale release");
      clear_flags(32'h3F);

      // a histogram read of the buffer being cleared is refused at once, and the clears keep their length
      release_period(2);
      release_cycle = spi_word_cycle[0] + AXI_LATENCY;
      read_burst(histogram_address(1, inactive_buffer(), 2, 0), 1, words, '1, 1,
                 "histogram read during the partition clear");
      $display("release: histogram read requested %0d cycles after the release",
               spi_word_cycle[0] + AXI_LATENCY - release_cycle);
      if (spi_word_cycle[0] + AXI_LATENCY - release_cycle > 2000)
        fail("bench: the histogram read came too late for the partition clear");
      read_register(STATUS, value, STATUS_STABLE | CLEAR_BITS, "CLEAR_BUSY and INACTIVE_CLEAN after a refused read");
      check_register(QUAD_WINDOW + QUAD_WINDOW_SIZE + QUAD_STATUS, "BLOCKED_READ of the partition", 32'h18);
      check_register(FLAGS, "BUS_ERROR after a refused histogram read");
      wait_until_time($realtime + (release_cycle + CLEAN_CYCLES + 200 - core_cycle - 380) * period_ns);
      read_register(STATUS, value, STATUS_STABLE | CLEAR_BITS, "INACTIVE_CLEAN after the clears");
      read_bunches(bunch_offset, 2, "per-bunch words after the clear");
      for (int q = 0; q < QUADS; q++)
        read_burst(histogram_address(q, inactive_buffer(), 3 - q, 0), 2, words, '1, 0, "histogram words after the clear");
      release_period(2);
      check_register(FLAGS, "STALE_RELEASE after a second release");
    endtask

    // START FROM UNKNOWN SRAM CONTENTS, DATAPATH RESET
    // Periods of 8 orbits leave 7 orbits after each swap. Reading every channel's histogram, with some bins that
    // no crossing reached, takes about 5 of them, so the DP_RESET after that readout still comes before the next
    // forced clear.
    task test_init();
      localparam int ORBITS = 8;
      logic [31:0] value;
      logic [31:0] words[$];
      watchdog_cycles = 320000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      start_chip(ORBITS, 1);
      write_register(SCRATCH, 32'h1357_9BDF);

      // first period from reset
      wait_period("first PERIOD_READY", ORBITS);
      check_register(FLAGS, "no OVERRUN in the first period");
      check_register(PERIOD_INFO, "PERIOD_INFO of the first period");
      read_bunches(bunch_offset - 3, 6, "first period from reset");
      read_bunches(1000, 8, "first period from reset");
      read_histograms(1, "first period from reset");
      check_register(FLAGS, "no OVERRUN after the readout");

      // DP_RESET alone in the middle of the second period, with the first period still held unreleased, so that
      // both buffers hold counts that the clear after it must remove
      wait_crossing(lock_index + ORBITS * BUNCHES + 1500);
      if (crossing_codes.size() > lock_index + (2 * ORBITS - 2) * BUNCHES)
        fail("bench: the first period's readout ran into the last orbit of the second period");
      write_register(CONTROL, CONTROL_RUN | CONTROL_DP_RESET);
      read_burst(histogram_address(0, 0, 1, 0), 2, words, '1, 0, "histogram read during DP_RESET");
      read_bunches(10, 1, "per-bunch read during DP_RESET");
      check_register(QUAD_WINDOW + QUAD_STATUS, "BLOCKED_READ after a read during DP_RESET", 32'h10);
      write_register(QUAD_WINDOW + QUAD_STATUS, 32'hFFFF_FFEF);
      check_register(QUAD_WINDOW + QUAD_STATUS, "BLOCKED_READ kept by a write of 0 to it", 32'h10);
      write_register(QUAD_WINDOW + QUAD_STATUS, 32'h10);
      check_register(QUAD_WINDOW + QUAD_STATUS, "BLOCKED_READ cleared by a write of 1 to it", 32'h10);
      read_burst(BUNCH_WINDOW + 8 * BUNCHES, 1, words, '1, 0, "per-bunch read beyond the window during DP_RESET");
      check_register(FLAGS, "BUS_ERROR and BLOCKED_READ during DP_RESET");
      read_burst(PERIOD_ORBITS, 1, words, '1, 0, "PERIOD_ORBITS kept by DP_RESET");
      check_register(SCRATCH, "SCRATCH kept by DP_RESET");
      read_register(STATUS, value, STATUS_STABLE, "STATUS during DP_RESET");
      expect_value("LINK_UP during DP_RESET", value, 32'h4, 1 << STATUS_LINK_UP);

      // the write that clears DP_RESET goes through, a read right after it is refused
      realign_orbit(820);
      lock_index = next_marker_index();
      write_register(CONTROL, CONTROL_RUN);
      read_burst(histogram_address(1, 0, 2, 0), 1, words, '1, 0, "histogram read right after DP_RESET");
      check_register(CONTROL, "CONTROL after DP_RESET is cleared");
      wait_lock();
      clear_flags(32'h3F);

      // a full period after the datapath reset
      wait_period("PERIOD_READY after DP_RESET", ORBITS);
      check_register(FLAGS, "no OVERRUN or LINK_ERROR after DP_RESET");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER restarts after DP_RESET");
      check_register(PERIOD_INFO, "PERIOD_INFO after DP_RESET");
      read_bunches(bunch_offset, 6, "period after DP_RESET");
      read_bunches(BUNCHES - 4, 4, "period after DP_RESET, last bunches");
      read_histograms(1, "period after DP_RESET");
    endtask

    // MARKER ERRORS AND READS DURING 2-CYCLE CROSSINGS
    task test_marker();
      localparam logic [31:0] LOCK_BITS = (1 << STATUS_LOCKED) | (1 << STATUS_ACCUMULATING);
      localparam int          BAD_SLOT = 2000;
      logic [31:0] words[$];
      logic [31:0] more[$];
      logic [31:0] value;
      longint      period_start;
      longint      bad;
      longint      missing;
      int          number;
      int          first;
      int          count;
      watchdog_cycles = 130000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      start_chip(2, 1);

      // runs of 32 crossings 2 cycles apart while the first period is read
      wait_period("first PERIOD_READY");
      adc_run_length = 32;
      check_register(PERIOD_INFO, "single read during 2-cycle crossings");
      read_bunches(bunch_offset + 1, 1, "single per-bunch read during 2-cycle crossings");
      read_bunches(bunch_offset + 20, 4, "burst read during 2-cycle crossings");
      read_burst(histogram_address(2, inactive_buffer(), 1, 0), 4, words, '1, 0,
                 "histogram burst during 2-cycle crossings");
      release_period(1);
      spi_cs_hold_ns = 50.0;
      write_register(SCRATCH, 32'h2C2C_2C2C);
      spi_cs_hold_ns = 100.0;
      check_register(SCRATCH, "write with spi_cs_n 50 ns after the last edge");

      // A marker in the first orbit of the next period that starts ahead of the source, in the bank of
      // BUNCH_OFFSET, 2 cycles after the crossing before it. The reads above outlast the second period's first
      // orbit. The marker's slot leaves time for the reads below before the old orbit's next marker would be due.
      period_start = lock_index + 2 * BUNCHES;
      number = 2;
      while (period_start + BAD_SLOT < made_count + 100) begin
        period_start += 2 * BUNCHES;
        number++;
      end
      bad = period_start + BAD_SLOT;
      while ((bad - lock_index) % BUNCHES % 4 != 0 || (bad / adc_run_length) % 2 != 0 || bad % adc_run_length == 0)
        bad++;
      bad_marker_index = bad;
      for (int n = 2; n < number; n++) begin
        wait_period($sformatf("PERIOD_READY of period %0d", n));
        release_period(n);
      end

      // the wrong marker drops the lock at once and sets LINK_ERROR
      wait_crossing(bad + 40);
      if (crossing_marker[bad] !== 1'b1)
        fail($sformatf("bench: crossing %0d went without the wrong marker", bad));
      $display("marker: wrong marker at crossing %0d, slot %0d of the orbit", bad, (bad - lock_index) % BUNCHES);
      read_register(STATUS, value, STATUS_STABLE, "LOCKED cleared by a wrong marker");
      expect_value("LOCKED and ACCUMULATING after a wrong marker", value, 0, LOCK_BITS);
      read_register(FLAGS, value, '1, "LINK_ERROR after a wrong marker");
      expect_value("LINK_ERROR without FIFO_ERROR after a wrong marker", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
      adc_run_length = 0;

      // locked again at the next marker, but the open period accumulates nothing more
      wait_crossing(bad + BUNCHES + 40);
      read_register(STATUS, value, STATUS_STABLE, "STATUS after the lock that follows a wrong marker");
      expect_value("LOCKED without ACCUMULATING after a wrong marker", value, 1 << STATUS_LOCKED, LOCK_BITS);

      // the period ends with fewer orbits, and its PERIOD_INFO stays with its buffer until the release
      wait_period("PERIOD_READY of the period with a wrong marker");
      read_register(STATUS, value, STATUS_STABLE, "STATUS in the period after a wrong marker");
      expect_value("LOCKED and ACCUMULATING in the period after a wrong marker", value, LOCK_BITS, LOCK_BITS);
      read_register(PERIOD_INFO, value, '1, "PERIOD_INFO of a period with a wrong marker");
      expect_value("one orbit and a link error in PERIOD_INFO", value, 32'h0001_0001);

      // The orbit is accumulated up to the crossing two before the marker. The one just before it goes out with
      // the marker's pop, which the error stops.
      first = (chip_bunch(bad, lock_index) + BUNCHES - 5) % BUNCHES;
      count = (first + 10 > BUNCHES) ? BUNCHES - first : 10;
      read_burst(BUNCH_WINDOW + 8 * first, 2 * count, words, '1, 0, "bunches around the wrong marker");
      if (count < 10) begin
        read_burst(BUNCH_WINDOW, 2 * (10 - count), more, '1, 0, "bunches around the wrong marker");
        words = {words, more};
      end
      if (words.size() != 20)
        fail($sformatf("%0d of 20 per-bunch words read around the wrong marker", words.size()));
      foreach (words[i])
        if (i % 2 == 1 && (|{words[i - 1], words[i]}) != (i < 8))
          fail($sformatf("bunch %0d slots from a wrong marker %s", i / 2 - 5, (i < 8) ? "empty" : "accumulated"));
      read_histograms(0, "period with a wrong marker", 3, 2);
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER of a period with a wrong marker");
      check_register(PERIOD_INFO, "PERIOD_INFO of a period with a wrong marker, read again");
      release_period(number);
      check_register(PERIOD_INFO, "PERIOD_INFO after the release");

      // a crossing numbered BUNCH_OFFSET without the marker, and the lock at the next marker
      clear_flags(1 << FLAG_LINK_ERROR);
      missing = next_marker_index();
      if (missing < made_count + 100)
        missing += BUNCHES;
      missing_marker_index = missing;
      wait_crossing(missing + 40);
      if (crossing_marker[missing] !== 1'b0 || crossing_position[missing] != 0)
        fail($sformatf("bench: crossing %0d is not a crossing of slot 0 without the marker", missing));
      $display("marker: no marker at crossing %0d", missing);
      read_register(STATUS, value, STATUS_STABLE, "LOCKED cleared by a missing marker");
      expect_value("LOCKED and ACCUMULATING after a missing marker", value, 0, LOCK_BITS);
      read_register(FLAGS, value, '1, "LINK_ERROR after a missing marker");
      expect_value("LINK_ERROR without FIFO_ERROR after a missing marker", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
      wait_crossing(missing + BUNCHES + 40);
      read_register(STATUS, value, STATUS_STABLE, "STATUS after the lock that follows a missing marker");
      expect_value("LOCKED after a missing marker", value, 1 << STATUS_LOCKED, 1 << STATUS_LOCKED);

      // a marker seen at one edge only
      clear_flags(1 << FLAG_LINK_ERROR);
      framing_index = made_count + 100;
      wait_crossing(framing_index + 40);
      read_register(STATUS, value, STATUS_STABLE, "LOCKED cleared by a framing error");
      expect_value("LOCKED and ACCUMULATING after a framing error", value, 0, LOCK_BITS);
      read_register(FLAGS, value, '1, "LINK_ERROR after a framing error");
      expect_value("LINK_ERROR without FIFO_ERROR after a framing error", value, 1 << FLAG_LINK_ERROR, FAULT_FLAGS);
    endtask

    // RESETS IN MID-TRAFFIC, AT THEIR SHORTEST, ALONE AND TOGETHER
    task test_resets();
      logic [31:0] value;
      logic [31:0] words[$];
      longint      gap;
      watchdog_cycles = 250000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      start_chip(2, 0);

      // rst_n while accumulating, during a read frame; the first frame after it, at the shortest wait, reads the
      // reset values
      wait_crossing(lock_index + 1000);
      abort_with_reset(52, 1);
      read_burst(ID, 15, words, '1, 0, "registers in the first frame after rst_n");
      check_register(STATUS, "STATUS after rst_n in mid-traffic", STATUS_STABLE);

      // rst_n at its shortest, released at stepped clk_core and clk_adc phases
      for (int i = 0; i < 8; i++) begin
        adc_extra_delay = 2.9;
        pulse_reset(100.0, 1.3 * i);
        read_register(CONTROL, value, '1, "CONTROL right after a short rst_n");
      end

      // rst_n stepped by about one clk_core cycle through a register read and a register write on their way from
      // the SPI target to the register file and back. Nothing of the cut transfer may come out after the reset:
      // the next read of SCRATCH gives its reset value, not the word read before, and ID shows that requests
      // still go through.
      for (int i = 0; i < 20; i++) begin
        for (int w = 0; w < 2; w++) begin
          if (w == 0)
            write_register(SCRATCH, 32'h7E57_0000 + i);
          abort_with_reset(w ? 64 : 32, !w, 3.7 + 10.3 * i);
          check_register(SCRATCH, "SCRATCH after rst_n in a bus transfer");
          check_register(ID, "ID after rst_n in a bus transfer");
        end
      end
      check_register(FLAGS, "FLAGS after rst_n in bus transfers");

      // DP_RESET, LINK_RESET and both at their shortest
      write_register(CONTROL, CONTROL_RUN);
      write_register(CONTROL, CONTROL_RUN | CONTROL_DP_RESET);
      write_register(CONTROL, CONTROL_RUN);
      read_burst(histogram_address(3, 0, 0, 0), 1, words, '1, 0, "histogram read right after a short DP_RESET");
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET, SPREAD);
      write_register(CONTROL, CONTROL_RUN);
      check_register(STATUS, "STATUS right after a short LINK_RESET", STATUS_STABLE);
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET | CONTROL_DP_RESET);
      write_register(CONTROL, CONTROL_RUN);
      check_register(STATUS, "STATUS right after short DP_RESET and LINK_RESET together", STATUS_STABLE);
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET | CONTROL_DP_RESET);
      write_register(CONTROL, CONTROL_RUN);
      pulse_reset(100.0, 150.0);
      check_register(CONTROL, "CONTROL after rst_n in the gap after both resets");

      // everything comes back; a FIFO underflow then stops accumulation at once
      start_chip(2, 0, 0);
      read_register(FLAGS, value, '1, "FLAGS before a FIFO underflow");
      expect_value("FIFO_ERROR before a FIFO underflow", value, 0, 1 << FLAG_FIFO_ERROR);
      wait_crossing(lock_index + 1700);
      gap = adc_gap_index;
      adc_extra_delay = 60.0;
      wait (adc_gap_index != gap);
      schedule_fault(crossing_cycle[adc_gap_index] + POP_LATENCY + 4, SPREAD);
      wait_cycles(40);
      check_register(STATUS, "LOCKED cleared by a FIFO underflow", STATUS_STABLE);
      read_register(FLAGS, value, '1, "FLAGS after a FIFO underflow");
      expect_value("LINK_ERROR and FIFO_ERROR after a FIFO underflow", value, FAULT_FLAGS, FAULT_FLAGS);
      wait_period("PERIOD_READY after the resets");
      check_register(FLAGS, "FLAGS of the period after the resets");
      check_register(PERIOD_INFO, "PERIOD_INFO of the period after the resets");
      read_bunches(chip_bunch(adc_gap_index, lock_index) - 6, 12, "bunches around the underflow");
      read_histograms(0, "period after the resets", 0, 2);

      // rst_n clears FIFO_ERROR
      pulse_reset(100.0);
      read_register(FLAGS, value, '1, "FLAGS after rst_n with FIFO_ERROR set");
      expect_value("FLAGS after rst_n with FIFO_ERROR set", value, 0);
    endtask

    // PHASE TABLES
    // Every table entry of every channel is written and read back, three partitions while no crossing is sent and
    // the last one during traffic, where a read waits for a free table slot. All channels use the longest
    // alignment delay, so every stage of the alignment history is on the way of every code.
    task test_tables();
      localparam int ORBITS = 4;
      logic [31:0] words[$];
      watchdog_cycles = 900000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      for (int c = 0; c < CHANNELS; c++)
        source_delay[c] = 0;
      delay_low_word = 32'h00FF_FFFF;
      delay_high_word = 32'h00FF_FFFF;
      start_chip(ORBITS, 3, 1, 0);
      for (int q = 0; q < QUADS - 1; q++)
        read_burst(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE, 4 * TABLE_ENTRIES, words, '1, 0,
                   "phase tables read back");
      run_chip();

      // a period with hits that depend on the tables
      wait_period("first PERIOD_READY", ORBITS);
      check_register(PERIOD_INFO, "PERIOD_INFO with the tables written");
      read_bunches(bunch_offset - 2, 32, "a bunch train with the tables written");
      read_histograms(0, "histograms with the tables written", 5, 2);
      release_period(1);

      read_burst(QUAD_WINDOW + 3 * QUAD_WINDOW_SIZE + PHASE_TABLE_BASE, 4 * TABLE_ENTRIES, words, '1, 0,
                 "phase tables read back during traffic");
      check_register(STATUS, "STATUS after the table reads", STATUS_STABLE);
    endtask

    // TEST MODE
    // Test mode with scan_en low: every reset comes from rst_n alone and the scan-out pads drive adc_ch02 and
    // adc_ch03, which the bench releases. Channels 2 and 3 then read the scan outputs, so their thresholds keep
    // them from being hits, and their histograms are not read. Periods of 4 orbits leave three orbits after the
    // swap for the readout.
    task test_testmode();
      localparam int ORBITS = 4;
      logic [31:0] value;
      logic [31:0] words[$];
      watchdog_cycles = 200000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      test_mode_frames = 1;
      start_chip(ORBITS, 1, 1, 0);
      words.push_back(32'hFFFF);
      words.push_back(32'hFFFF);
      write_burst(QUAD_WINDOW + THRESHOLD_BASE + 8, words);
      read_register(STATUS, value, STATUS_STABLE, "STATUS in test mode before RUN");
      expect_value("LINK_UP in test mode", value, 32'h4, 32'h4);
      run_chip();

      // a whole period in test mode
      wait_period("first PERIOD_READY in test mode", ORBITS);
      check_register(FLAGS, "FLAGS after a period in test mode");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER in test mode");
      check_register(PERIOD_INFO, "PERIOD_INFO in test mode");
      read_bunches(bunch_offset - 3, 8, "per-bunch words of a period in test mode");
      read_bunches(1700, 8, "per-bunch words of a period in test mode");
      read_histograms(0, "histograms of a period in test mode", 0, 2);
      read_histograms(0, "histograms of a period in test mode", 4, 4);
      read_histograms(0, "histograms of a period in test mode", 13, 3);
      release_period(1);
      read_register(STATUS, value, STATUS_STABLE, "STATUS after a period in test mode");
      expect_value("LINK_UP after a period in test mode", value, 32'h4, 32'h4);
    endtask

    // ADC CLOCK STOPPED
    task restart_source(real offset_ns);
      @(posedge clk_core);
      #(offset_ns);
      adc_stop_index = -1;
      wait (!adc_stopped);
    endtask

    // adc_clk stops low after the falling edge of a crossing with a framing error, and rst_n comes while it is
    // stopped. That crossing was captured whole but never written, so the reset must drop it, and no LINK_ERROR
    // may follow once adc_clk runs again. The steps stop one crossing later each time, so the write pointer is
    // left at every value. Then the chip is reset and set up with adc_clk stopped, and its first period after
    // adc_clk starts must be whole.
    task test_adcstop();
      localparam int STEP_CROSSINGS = 600;
      logic [31:0] value;
      logic [31:0] info;
      logic [31:0] words[$];
      longint      restart;
      longint      lost;
      watchdog_cycles = 200000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      wait_crossing(100);
      restart = crossing_codes.size();
      for (int step = 0; step < 17; step++) begin
        if (made_count >= restart + STEP_CROSSINGS + step - 2)
          fail("bench: the check of the previous step ran past the next stop");
        framing_index = restart + STEP_CROSSINGS + step;
        adc_stop_index = framing_index;
        wait (adc_stopped);
        pulse_reset(100.0, 1.7 * step);
        wait_cycles(40);
        restart_source(2.3);
        restart = crossing_codes.size();
        wait_crossing(restart + 40);
        read_burst(STATUS, 2, words, '1, 0, "STATUS and FLAGS after rst_n with adc_clk stopped");
        if (words.size() == 2)
          expect_value("LINK_UP after adc_clk starts again", words[0], 32'h4, 32'h4);
      end
      $display("adcstop: 17 stops after rst_n, %0d to %0d crossings after the link started", STEP_CROSSINGS,
               STEP_CROSSINGS + 16);

      // reset and set-up with adc_clk stopped
      adc_stop_index = crossing_codes.size() + 50;
      wait (adc_stopped);
      start_chip(2, 2, 1, 0);
      realign_orbit(820);
      lock_index = next_marker_index();
      write_register(CONTROL, CONTROL_RUN);
      wait_cycles(INIT_CYCLES + 100);
      read_register(STATUS, value, STATUS_STABLE, "STATUS with adc_clk stopped");
      expect_value("INIT_DONE without LINK_UP while adc_clk is stopped", value, 32'h10, 32'h14);
      restart_source(4.1);
      wait_lock();

      // first period after adc_clk starts
      wait_period("first PERIOD_READY after adc_clk started");
      read_register(PERIOD_INFO, info, '1, "PERIOD_INFO of the first period after adc_clk started");
      check_register(PERIOD_NUMBER, "PERIOD_NUMBER of the first period after adc_clk started");
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET);
      count_samples(info, "first period after adc_clk started", lost);
      if (lost != 0)
        fail($sformatf("%0d samples missing from the first period after adc_clk started", lost));
      read_bunches(bunch_offset - 2, 6, "first period after adc_clk started, around the marker");
      read_bunches(2000, 8, "first period after adc_clk started, bunches 2000 to 2007");
      check_register(FLAGS, "FLAGS after the first period after adc_clk started");
    endtask

    // SWAP WITH CROSSINGS STOPPED
    // A link error in the pop right after the orbit start that ends a period drops the crossing staged at the swap,
    // so no crossing of the new period reaches the partitions, and they must learn of the swap without one. The
    // finished period is read from just past the bound on increments in flight: two bins in every partition, then,
    // with the link held in reset so that the relock cannot start a forced clear, its histograms, per-bunch words
    // and partition status. The error is a wrong marker on the crossing after the swap, and after a datapath reset
    // a FIFO underflow. For that one adc_clk pauses after the second crossing after the marker: a crossing is
    // written into the FIFO at the adc_clk edges after it and popped only once the next one is there, so the FIFO
    // runs dry right after the marker's pop. Only the first case reads every filled bin, because of the run time.
    task swap_with_stop(bit underflow, string label);
      localparam int FIRST_READ = 40;           // core cycles after the swap, past the bound of about 32
      longint      swap;
      longint      landing;
      longint      lost;
      bit          finished;
      logic [31:0] value;
      logic [31:0] info;
      logic [31:0] words[$];
      int          first_errors = errors;
      int          first_checks = checks;

      swap = lock_index + 2 * BUNCHES;
      finished = !inactive_buffer();
      if (underflow)
        adc_pause_index = swap + 2;
      else
        bad_marker_index = swap + 1;

      // two bins of the finished buffer in each partition, the first just past the bound
      wait_frame_for(swap, FIRST_READ, 31);
      for (int q = 0; q < QUADS; q++) begin
        read_burst(histogram_address(q, finished, q, 1), 2, words, '1, 0,
                   $sformatf("%s, histogram bins 1 and 2 of partition %0d right after the swap", label, q));
        if (q == 0) begin
          landing = spi_word_cycle[0] + AXI_LATENCY - crossing_cycle[swap] - POP_LATENCY;
          if (underflow)
            schedule_fault(crossing_cycle[swap + 2] + POP_LATENCY + 4, SPREAD);
        end
      end
      $display("swapstop: %s, first histogram read %0d cycles after the swap", label, landing);
      if (landing < FIRST_READ - 6 || landing > FIRST_READ + 16)
        fail($sformatf("bench: the first histogram read landed %0d cycles after the swap, not about %0d", landing,
                       FIRST_READ));
      if (crossing_marker[swap] !== 1'b1 || (!underflow && crossing_marker[swap + 1] !== 1'b1) ||
          (underflow && adc_gap_index != swap + 2))
        fail($sformatf("bench: crossing %0d is not a marker followed by the link error", swap));
      adc_pause_index = -1;

      // the relock at the next marker would start the forced clear of the unreleased period
      write_register(CONTROL, CONTROL_RUN | CONTROL_LINK_RESET);
      if (crossing_codes.size() > swap + BUNCHES - 20)
        fail("bench: the link reset came after the relock");

      read_register(PERIOD_NUMBER, value, '1, {label, ", PERIOD_NUMBER"});
      expect_value({label, ", PERIOD_NUMBER of the finished period"}, value, 1);
      read_register(PERIOD_INFO, info, '1, {label, ", PERIOD_INFO"});
      expect_value({label, ", PERIOD_INFO of the finished period"}, info, 2);
      if (underflow) begin
        for (int q = 0; q < QUADS; q++)
          read_histograms(1, {label, ", histograms"}, 5 * q, 1);
      end else begin
        count_samples(info, {label, ", histograms"}, lost);
        if (lost != 0)
          fail($sformatf("%s: %0d samples of the finished period missing from its histograms", label, lost));
      end
      read_bunches(bunch_offset - 4, 8, {label, ", per-bunch words around the swap"});
      if (!underflow)
        read_bunches(1500, 8, {label, ", per-bunch words of bunches 1500 to 1507"});

      // every partition has the new buffer active and refused no read
      for (int q = 0; q < QUADS; q++) begin
        read_register(QUAD_WINDOW + q * QUAD_WINDOW_SIZE + QUAD_STATUS, value, '1,
                      $sformatf("%s, QUAD_STATUS of partition %0d", label, q));
        expect_value($sformatf("%s, ACTIVE_BUFFER and BLOCKED_READ of partition %0d", label, q), value,
                     32'(!finished) << 3, 32'h18);
      end
      read_register(FLAGS, value, '1, {label, ", FLAGS after the readout"});
      expect_value({label, ", FLAGS after the readout"}, value,
                   (1 << FLAG_PERIOD_READY) | (1 << FLAG_LINK_ERROR) | (32'(underflow) << FLAG_FIFO_ERROR));
      check_register(STATUS, {label, ", STATUS after the readout"}, STATUS_STABLE);
      release_period(1);
      check_register(PERIOD_NUMBER, {label, ", PERIOD_NUMBER after the release"});
      catch_up();
      $display("swapstop: %s, %0d of %0d checks failed", label, errors - first_errors, checks - first_checks);
    endtask

    task test_swapstop();
      watchdog_cycles = 200000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      start_chip(2, 0);
      swap_with_stop(0, "wrong marker after the swap");

      start_chip(2, 0, 0);
      clear_flags(32'h7F);
      swap_with_stop(1, "FIFO underflow after the swap");
    endtask

    // PERIOD NUMBER WRAP
    // The period counter is set to 65,534 after the lock through tb/lumi_top_preload.sv, which must be in the
    // build, and the model takes the same count in the same cycle. The following four periods are numbered
    // 65,534, 65,535, 1 and 2.
    task test_wrap();
      int unsigned numbers[4] = '{65534, 65535, 1, 2};
      logic [31:0] number;
      bench_event  preload;
      watchdog_cycles = 450000;
      irq_mask = 1 << FLAG_PERIOD_READY;
      if (!period_preload_present) begin
        fail("wrap: the period counter preload is not in the build");
        return;
      end
      start_chip(2, 0);
      @(posedge clk_core);
      #(2.0);
      period_preload_value = 16'(numbers[0]);
      period_preload_request = 1'b1;
      preload = new();
      preload.kind = EVENT_PERIOD;
      preload.data = numbers[0] - 1;
      preload.cycle = core_cycle;
      schedule(preload);
      wait_cycles(2);
      period_preload_request = 1'b0;

      for (int p = 0; p < 4; p++) begin
        wait_period($sformatf("PERIOD_READY of period %0d", numbers[p]));
        read_register(PERIOD_NUMBER, number, '1, "PERIOD_NUMBER across the wrap");
        expect_value("period number across the wrap", number, numbers[p]);
        check_register(PERIOD_INFO, "PERIOD_INFO across the wrap");
        read_bunches(bunch_offset, 2, "per-bunch words across the wrap");
        if (p == 2) begin
          release_period(0);
          check_register(FLAGS, "STALE_RELEASE after a release of 0 after the wrap");
          clear_flags(1 << FLAG_STALE_RELEASE);
        end
        release_period(number);
        check_register(PERIOD_NUMBER, "PERIOD_NUMBER after a release across the wrap");
        check_register(FLAGS, "FLAGS after a release across the wrap");
      end
    endtask

    // RUN CONTROL
    task run_test();
      case (test_name)
        "workload": test_workload();
        "link":     test_link();
        "spi":      test_spi();
        "release":  test_release();
        "init":     test_init();
        "marker":   test_marker();
        "resets":   test_resets();
        "tables":   test_tables();
        "testmode": test_testmode();
        "adcstop":  test_adcstop();
        "wrap":     test_wrap();
        "swapstop": test_swapstop();
        default:    fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

    task finish_run();
      wait_cycles(64);
      catch_up();
      if (finished)
        return;
      finished = 1;
      $display("%s: %0d checks, peak of %0d model slots, %0d core cycles", test_name, checks, slot_peak, core_cycle);
      $display("FIGURE cycles %0d", core_cycle);
      if (errors == 0 && checks > 0)
        $display("BENCH PASS");
      else if (errors == 0)
        $display("BENCH FAIL no checks made");
      else
        $display("BENCH FAIL %0d of %0d checks failed", errors, checks);
      $finish;
    endtask

  endclass

  bench_sequencer sequencer;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("adc_phase_ns=%f", adc_phase_ns));
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($isunknown(expected_revision()) || expected_revision() > 32'hFFFF) begin
      $display("BENCH FAIL run %s: the design description gives no +revision=N (REVISION as a decimal number)",
               test_name);
      $finish;
    end
    adc_period_ns = 2.5 * period_ns;
    source_random = new(32'h5EED_0000 + seed);
    host_random = new(32'h0057_0000 + 7 * seed);
    bunch_offset = source_random.range(1, BUNCHES - 1);
    irq_mask = (1 << FLAG_PERIOD_READY);
    begin
      automatic model_slot fresh = new();
      slots.push_back(fresh);
    end
    choose_channels();
    sequencer = new();

    // the test-mode run is in test mode from the start, with the scan-out pads released
    if (test_name == "testmode") begin
      test_mode = 1'b1;
      scan_pads_released = 1'b1;
    end
    bench_ready = 1;

    // rst_n falls, then is high for some cycles, so that the reset synchronizers fill with ones and the first
    // reset of the run gives them a falling edge. Flops behind an idle clock gate are reset by that edge alone in
    // a two-state simulation. rst_n starts high because a random start at low would give no edge here.
    #(0.1);
    rst_n = 1'b0;
    wait_until_time(5.0 * period_ns);
    rst_n = 1'b1;

    // The SPI shift logic is held in reset by spi_cs_n high from time zero, so a two-state simulation leaves it in
    // its start state until the first frame ends. One frame without SCK, once the target is armed, clears it.
    wait_until_time(5.0 * period_ns + RESET_CS_NS);
    spi_cs_n = 1'b0;
    #(CS_LEAD_NS);
    spi_cs_n = 1'b1;
    spi_last_rise = $realtime;
    wait_until_time(15.0 * period_ns);
    fork
      begin
        wait (core_cycle >= watchdog_cycles);
        fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
        sequencer.finish_run();
      end
    join_none
    sequencer.run_test();
    sequencer.finish_run();
  end

endmodule
