package lumi_model_pkg;

  // BUS RESPONSES
  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  // CHIP SIZES
  localparam int CHANNELS      = 16;
  localparam int QUADS         = 4;
  localparam int BUNCHES       = 3564;
  localparam int BINS          = 256;
  localparam int TABLE_ENTRIES = 64;
  localparam int MAX_LATENCY   = 17;

  // PARTITION REGISTER OFFSETS
  localparam int QUAD_ID_VALUE      = 32'h5155_4144;
  localparam int QUAD_ID            = 'h0000;
  localparam int QUAD_STATUS        = 'h0004;
  localparam int HIST_SHIFT         = 'h0008;
  localparam int WINDOW             = 'h000C;
  localparam int PEDESTAL_BASE      = 'h0010;
  localparam int GAIN_BASE          = 'h0020;
  localparam int THRESHOLD_BASE     = 'h0030;
  localparam int PHASE_TABLE_BASE   = 'h0400;
  localparam int HISTOGRAM_BASE     = 'h2000;

  // TOP REGISTER ADDRESSES
  localparam int ID_VALUE           = 32'h4C55_4D49;
  localparam int ID                 = 'h00;
  localparam int CONTROL            = 'h04;
  localparam int STATUS             = 'h08;
  localparam int FLAGS              = 'h0C;
  localparam int IRQ_ENABLE         = 'h10;
  localparam int BUNCH_OFFSET       = 'h14;
  localparam int PERIOD_ORBITS      = 'h18;
  localparam int DELAY_LO           = 'h1C;
  localparam int DELAY_HI           = 'h20;
  localparam int PERIOD_NUMBER      = 'h24;
  localparam int RELEASE            = 'h28;
  localparam int PERIOD_INFO        = 'h2C;
  localparam int SCRATCH            = 'h30;
  localparam int BUNCH_COUNT        = 'h34;
  localparam int REVISION           = 'h38;
  localparam int BUNCH_WINDOW       = 'h10000;
  localparam int QUAD_WINDOW        = 'h20000;
  localparam int QUAD_WINDOW_SIZE   = 'h4000;

  // REVISION
  // Each run gives the REVISION value that it expects as +revision=N (decimal), so that a later revision of the
  // chip changes its design description and not the bench. Without it the value is unknown, which no read matches.
  function automatic logic [31:0] expected_revision();
    int unsigned value;
    if (!$value$plusargs("revision=%d", value))
      return 'x;
    return value;
  endfunction

  // FLAG BITS
  localparam int FLAG_PERIOD_READY  = 0;
  localparam int FLAG_OVERRUN       = 1;
  localparam int FLAG_LINK_ERROR    = 2;
  localparam int FLAG_STALE_RELEASE = 3;
  localparam int FLAG_BUS_ERROR     = 4;
  localparam int FLAG_BLOCKED_READ  = 5;
  localparam int FLAG_FIFO_ERROR    = 6;

  // CONTROL VALUES AND STATUS BITS
  localparam logic [31:0] CONTROL_DP_RESET   = 32'h1;
  localparam logic [31:0] CONTROL_LINK_RESET = 32'h2;
  localparam logic [31:0] CONTROL_RUN        = 32'h4;
  localparam int STATUS_LOCKED       = 0;
  localparam int STATUS_ACCUMULATING = 1;
  localparam int STATUS_LINK_UP      = 2;
  localparam int STATUS_CLEAR_BUSY   = 3;
  localparam int STATUS_INIT_DONE    = 4;
  localparam int STATUS_CLEAN        = 5;
  localparam int STATUS_ACTIVE       = 6;

  // NOMINAL CLEAR TIMES IN CORE CYCLES
  localparam int INIT_CYCLES        = 1040;
  localparam int TOP_CLEAR_CYCLES   = 1024;
  localparam int CLEAN_CYCLES       = 4096;

  typedef struct packed {
    logic [17:0] energy;
    logic [3:0]  hits;
  } summary_t;

  // ADC LINK
  // Pin 4c+k carries code bit 2k+1 at the rising edge and code bit 2k at the falling edge.
  function automatic logic [63:0] adc_rise_pins(logic [127:0] codes);
    logic [63:0] pins;
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        pins[4*c+k] = codes[8*c+2*k+1];
    return pins;
  endfunction

  function automatic logic [63:0] adc_fall_pins(logic [127:0] codes);
    logic [63:0] pins;
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 4; k++)
        pins[4*c+k] = codes[8*c+2*k];
    return pins;
  endfunction

  function automatic logic [127:0] adc_codes(logic [63:0] rise_pins, logic [63:0] fall_pins);
    logic [127:0] codes;
    for (int c = 0; c < CHANNELS; c++)
      for (int k = 0; k < 4; k++) begin
        codes[8*c+2*k+1] = rise_pins[4*c+k];
        codes[8*c+2*k]   = fall_pins[4*c+k];
      end
    return codes;
  endfunction

  // CHANNEL ARITHMETIC
  function automatic int unsigned code_charge(logic [7:0] code);
    int unsigned range_base[4] = '{0, 64, 192, 448};
    int unsigned range_bits = 32'(code[7:6]);
    return range_base[range_bits] + (int'(code[5:0]) << range_bits);
  endfunction

  // Largest code whose charge does not exceed the given charge
  function automatic logic [7:0] charge_code(int unsigned charge);
    logic [7:0] best = 8'h00;
    for (int code = 0; code < 256; code++)
      if (code_charge(8'(code)) <= charge && code_charge(8'(code)) >= code_charge(best))
        best = 8'(code);
    return best;
  endfunction

  function automatic int unsigned clamped_charge(int unsigned charge, int unsigned pedestal);
    return (charge > pedestal) ? charge - pedestal : 0;
  endfunction

  function automatic int unsigned channel_energy(int unsigned charge, int unsigned gain);
    longint unsigned product = (longint'(charge) * longint'(gain)) >> 4;
    return (product > 65535) ? 65535 : int'(product);
  endfunction

  function automatic int unsigned measured_phase(int unsigned charge_now, int unsigned charge_next);
    longint unsigned ratio;
    if (charge_next == 0)
      return 0;
    ratio = (64 * longint'(charge_next)) / (longint'(charge_now) + longint'(charge_next));
    return (ratio > 63) ? 63 : int'(ratio);
  endfunction

  function automatic int unsigned histogram_bin(int unsigned energy, int unsigned shift);
    int unsigned bin = energy >> shift;
    return (bin > 255) ? 255 : bin;
  endfunction

  // PARTITION MODEL
  // One lumi_quad: registers, summaries and both histogram buffers. read() answers as a quiet partition
  // does; pass busy = 1 while the bench knows a clear, the init clear or smp_dp_clear is running.
  class lumi_quad_model;
    int unsigned hist_shift;
    int unsigned window_low;
    int unsigned window_high;
    int unsigned pedestal[4];
    int unsigned gain[4];
    int unsigned threshold[4];
    int unsigned phase_table[4][TABLE_ENTRIES];
    int unsigned histogram[2][4][BINS];
    bit          active_buffer;
    bit          blocked_read;

    function new();
      reset();
    endfunction

    // rst_n: registers to reset values, both buffers cleared by the init clear
    function void reset();
      hist_shift = 8;
      window_low = 0;
      window_high = 63;
      for (int k = 0; k < 4; k++) begin
        pedestal[k] = 0;
        gain[k] = 16;
        threshold[k] = 0;
        for (int p = 0; p < TABLE_ENTRIES; p++)
          phase_table[k][p] = p;
      end
      blocked_read = 0;
      datapath_clear();
    endfunction

    // smp_dp_clear: histograms and the buffer of the latest crossing; registers are kept
    function void datapath_clear();
      clear_buffer(0);
      clear_buffer(1);
      active_buffer = 0;
    endfunction

    function void clear_buffer(bit buffer);
      for (int k = 0; k < 4; k++)
        for (int n = 0; n < BINS; n++)
          histogram[buffer][k][n] = 0;
    endfunction

    function int unsigned channel_charge(int k, logic [31:0] codes);
      return clamped_charge(code_charge(codes[8*k +: 8]), pedestal[k]);
    endfunction

    function int unsigned energy(int k, logic [31:0] code);
      return channel_energy(channel_charge(k, code), gain[k]);
    endfunction

    function int unsigned corrected_phase(int k, logic [31:0] code, logic [31:0] next);
      return phase_table[k][measured_phase(channel_charge(k, code), channel_charge(k, next))];
    endfunction

    function bit hit(int k, logic [31:0] code, logic [31:0] next);
      int unsigned phase = corrected_phase(k, code, next);
      return (phase >= window_low) && (phase <= window_high) && (energy(k, code) >= threshold[k]);
    endfunction

    // Summary of one crossing, without touching the histograms
    function summary_t summary(logic [31:0] code, logic [31:0] next);
      summary_t result = '0;
      for (int k = 0; k < 4; k++)
        if (hit(k, code, next)) begin
          result.hits[k] = 1'b1;
          result.energy += 18'(energy(k, code));
        end
      return result;
    endfunction

    // One smp_valid crossing: summary out, one increment per channel
    function summary_t crossing(logic [31:0] code, logic [31:0] next, bit buffer);
      for (int k = 0; k < 4; k++) begin
        int unsigned bin = histogram_bin(energy(k, code), hist_shift);
        histogram[buffer][k][bin] += 1;
      end
      active_buffer = buffer;
      return summary(code, next);
    endfunction

    function int unsigned count(bit buffer, int k, int bin);
      return histogram[buffer][k][bin];
    endfunction

    // Bins of one channel and buffer that hold a count
    function void filled_bins(bit buffer, int k, ref int filled[$]);
      filled.delete();
      for (int n = 0; n < BINS; n++)
        if (histogram[buffer][k][n] != 0)
          filled.push_back(n);
    endfunction

    function logic [1:0] write(int unsigned address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      int unsigned offset = address & 'h3FFC;
      if (strobe != 4'hF)
        return RESP_SLVERR;
      if (offset == QUAD_STATUS) begin
        if (data[4])
          blocked_read = 0;
        return RESP_OKAY;
      end
      if (offset == HIST_SHIFT) begin
        if (data[3:0] > 8)
          return RESP_SLVERR;
        hist_shift = 32'(data[3:0]);
        return RESP_OKAY;
      end
      if (offset == WINDOW) begin
        window_low = 32'(data[5:0]);
        window_high = 32'(data[13:8]);
        return RESP_OKAY;
      end
      for (int k = 0; k < 4; k++) begin
        if (offset == PEDESTAL_BASE + 4 * k) begin
          pedestal[k] = 32'(data[9:0]);
          return RESP_OKAY;
        end
        if (offset == GAIN_BASE + 4 * k) begin
          gain[k] = 32'(data[11:0]);
          return RESP_OKAY;
        end
        if (offset == THRESHOLD_BASE + 4 * k) begin
          threshold[k] = 32'(data[15:0]);
          return RESP_OKAY;
        end
      end
      if (offset >= PHASE_TABLE_BASE && offset < PHASE_TABLE_BASE + 'h400) begin
        phase_table[(offset - PHASE_TABLE_BASE) >> 8][((offset - PHASE_TABLE_BASE) >> 2) & 63] = 32'(data[5:0]);
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction

    // QUAD_STATUS gives ACTIVE_BUFFER and BLOCKED_READ only; the busy bits are the bench's to check.
    // BLOCKED_READ is cleared by writing 1 to it, never by a read.
    function logic [1:0] read(int unsigned address, output logic [31:0] data, input bit busy = 0);
      int unsigned offset = address & 'h3FFC;
      data = '0;
      if (offset == QUAD_ID) begin
        data = QUAD_ID_VALUE;
        return RESP_OKAY;
      end
      if (offset == QUAD_STATUS) begin
        data[3] = active_buffer;
        data[4] = blocked_read;
        return RESP_OKAY;
      end
      if (offset == HIST_SHIFT) begin
        data = hist_shift;
        return RESP_OKAY;
      end
      if (offset == WINDOW) begin
        data[5:0] = 6'(window_low);
        data[13:8] = 6'(window_high);
        return RESP_OKAY;
      end
      for (int k = 0; k < 4; k++) begin
        if (offset == PEDESTAL_BASE + 4 * k) begin
          data = pedestal[k];
          return RESP_OKAY;
        end
        if (offset == GAIN_BASE + 4 * k) begin
          data = gain[k];
          return RESP_OKAY;
        end
        if (offset == THRESHOLD_BASE + 4 * k) begin
          data = threshold[k];
          return RESP_OKAY;
        end
      end
      if (offset >= PHASE_TABLE_BASE && offset < PHASE_TABLE_BASE + 'h400) begin
        data = phase_table[(offset - PHASE_TABLE_BASE) >> 8][((offset - PHASE_TABLE_BASE) >> 2) & 63];
        return RESP_OKAY;
      end
      if (offset >= HISTOGRAM_BASE) begin
        int unsigned word = (offset - HISTOGRAM_BASE) >> 2;
        bit buffer = word[10];
        if (busy || buffer == active_buffer) begin
          blocked_read = 1;
          return RESP_SLVERR;
        end
        data = histogram[buffer][word[9:8]][word[7:0]];
        return RESP_OKAY;
      end
      return RESP_SLVERR;
    endfunction
  endclass

  // CHIP MODEL
  // Works in pops: pop() takes each crossing in the order the FIFO delivers it, link_fault() an overflow or
  // underflow, cycle() one clk_core cycle for the nominal clear and init times. Bus accesses use the full
  // 18-bit address. A crossing is accumulated when it was numbered while a period accumulates, and it is sent
  // to the partitions at the next pop unless a link error comes first.
  class lumi_top_model;
    lumi_quad_model quad[QUADS];

    // registers
    bit          dp_reset;
    bit          link_reset;
    bit          run;
    logic [6:0]  flags;
    logic [5:0]  irq_enable;
    int unsigned bunch_offset;
    int unsigned period_orbits;
    int unsigned delay[CHANNELS];
    logic [31:0] scratch;

    // alignment history, newest pop last
    logic [127:0] history[$];

    // bunch counter
    bit          locked;
    int unsigned bunch;

    // periods and buffers
    bit          period_open;
    bit          accumulating;
    bit          active_buffer;
    int unsigned orbit_count;
    int unsigned accumulated_orbits;
    bit          period_link_error;
    int unsigned periods_done;
    int unsigned period_number;
    int unsigned period_info;
    bit          inactive_holds;

    // crossing waiting for its next pop
    bit          pending;
    int unsigned pending_bunch;
    bit          pending_buffer;

    // per-bunch results
    int unsigned zero_count[2][BUNCHES];
    int unsigned coincidence_count[2][BUNCHES];
    int unsigned energy_sum[2][BUNCHES];

    // nominal timers
    int unsigned init_wait;
    int unsigned clear_wait;
    int unsigned clean_wait;

    function new();
      for (int q = 0; q < QUADS; q++)
        quad[q] = new();
      reset();
    endfunction

    // rst_n
    function void reset();
      link_reset = 0;
      run = 0;
      flags = '0;
      irq_enable = '0;
      bunch_offset = 0;
      period_orbits = 4096;
      foreach (delay[c])
        delay[c] = 0;
      scratch = '0;
      history.delete();
      for (int q = 0; q < QUADS; q++)
        quad[q].reset();
      dp_reset = 0;
      datapath_reset();
    endfunction

    // DP_RESET: counters, lock, periods and both buffers; the init clear follows its release
    function void datapath_reset();
      locked = 0;
      bunch = 0;
      period_open = 0;
      accumulating = 0;
      active_buffer = 0;
      orbit_count = 0;
      accumulated_orbits = 0;
      period_link_error = 0;
      periods_done = 0;
      period_number = 0;
      period_info = 0;
      inactive_holds = 0;
      pending = 0;
      clear_bunches(0);
      clear_bunches(1);
      for (int q = 0; q < QUADS; q++)
        quad[q].datapath_clear();
      init_wait = INIT_CYCLES;
      clear_wait = 0;
      clean_wait = 0;
    endfunction

    function void clear_bunches(bit buffer);
      for (int b = 0; b < BUNCHES; b++) begin
        zero_count[buffer][b] = 0;
        coincidence_count[buffer][b] = 0;
        energy_sum[buffer][b] = 0;
      end
    endfunction

    function bit init_done();
      return !dp_reset && init_wait == 0;
    endfunction

    function bit clear_busy();
      return clear_wait != 0;
    endfunction

    function bit inactive_clean();
      return !inactive_holds && clean_wait == 0;
    endfunction

    function bit irq();
      return |(flags[5:0] & irq_enable);
    endfunction

    function void cycle();
      if (!dp_reset && init_wait != 0)
        init_wait--;
      if (clear_wait != 0)
        clear_wait--;
      if (clean_wait != 0)
        clean_wait--;
    endfunction

    // release clear and forced clear of the inactive buffers
    function void start_clear();
      bit buffer = !active_buffer;
      clear_bunches(buffer);
      for (int q = 0; q < QUADS; q++)
        quad[q].clear_buffer(buffer);
      inactive_holds = 0;
      period_number = 0;
      period_info = 0;
      clear_wait = TOP_CLEAR_CYCLES;
      clean_wait = CLEAN_CYCLES;
    endfunction

    function void link_error();
      flags[FLAG_LINK_ERROR] = 1;
      if (locked && period_open)
        period_link_error = 1;
      locked = 0;
      accumulating = 0;
      pending = 0;
    endfunction

    // FIFO overflow or underflow
    function void link_fault();
      link_error();
      flags[FLAG_FIFO_ERROR] = 1;
    endfunction

    // Period numbers run from 1 to 65,535 and start again at 1
    function void swap();
      periods_done = (periods_done == 65535) ? 1 : periods_done + 1;
      period_number = periods_done;
      period_info = accumulated_orbits | (int'(period_link_error) << 16);
      inactive_holds = 1;
      active_buffer = !active_buffer;
      flags[FLAG_PERIOD_READY] = 1;

      // smp_buffer tells the partitions of the swap whether or not a crossing follows it
      for (int q = 0; q < QUADS; q++)
        quad[q].active_buffer = active_buffer;
    endfunction

    function void orbit_start();
      if (!period_open || orbit_count == period_orbits) begin
        if (period_open)
          swap();
        period_open = 1;
        accumulating = 1;
        orbit_count = 0;
        accumulated_orbits = 0;
        period_link_error = 0;
      end
      orbit_count++;
      if (accumulating)
        accumulated_orbits++;
      if (orbit_count == period_orbits && inactive_holds) begin
        start_clear();
        flags[FLAG_OVERRUN] = 1;
      end
    endfunction

    // Codes sent to partition q for the crossing of the previous pop
    function void aligned_codes(int q, output logic [31:0] code, output logic [31:0] next);
      int last = history.size() - 1;
      for (int k = 0; k < 4; k++) begin
        int c = 4 * q + k;
        int now_index = last - 1 - int'(delay[c]);
        int next_index = last - int'(delay[c]);
        code[8*k +: 8] = (now_index >= 0) ? history[now_index][8*c +: 8] : 8'h00;
        next[8*k +: 8] = (next_index >= 0) ? history[next_index][8*c +: 8] : 8'h00;
      end
    endfunction

    function void send(int unsigned crossing_bunch, bit buffer);
      summary_t result[QUADS];
      int unsigned total = 0;
      bit any_hit = 0;
      for (int q = 0; q < QUADS; q++) begin
        logic [31:0] code;
        logic [31:0] next;
        aligned_codes(q, code, next);
        result[q] = quad[q].crossing(code, next, buffer);
        total += 32'(result[q].energy);
        any_hit |= |result[q].hits;
      end
      if (!any_hit)
        zero_count[buffer][crossing_bunch] += 1;
      if ((|result[0].hits && |result[2].hits) || (|result[1].hits && |result[3].hits))
        coincidence_count[buffer][crossing_bunch] += 1;
      energy_sum[buffer][crossing_bunch] += total;
    endfunction

    // One popped crossing
    function void pop(logic [127:0] codes, bit marker, bit framing_error = 0);
      bit error = 0;
      history.push_back(codes);
      while (history.size() > 9)
        void'(history.pop_front());
      if (dp_reset || link_reset) begin
        pending = 0;
        return;
      end

      // numbering and marker checks
      if (framing_error)
        error = 1;
      bunch = (bunch == BUNCHES - 1) ? 0 : bunch + 1;
      if (locked && marker != (bunch == bunch_offset))
        error = 1;
      if (error) begin
        link_error();
        return;
      end

      // previous crossing goes out now that its next code exists
      if (pending)
        send(pending_bunch, pending_buffer);
      pending = 0;

      if (!locked && marker && run && init_done()) begin
        locked = 1;
        bunch = bunch_offset;
      end
      if (locked && bunch == bunch_offset)
        orbit_start();
      if (locked && accumulating) begin
        pending = 1;
        pending_bunch = bunch;
        pending_buffer = active_buffer;
      end
    endfunction

    function logic [31:0] status();
      logic [31:0] value = '0;
      value[0] = locked;
      value[1] = accumulating;
      value[3] = clear_busy();
      value[4] = init_done();
      value[5] = inactive_clean();
      value[6] = active_buffer;
      return value;
    endfunction

    function void release_period(int unsigned number);
      if (period_number != 0 && number == period_number)
        start_clear();
      else
        flags[FLAG_STALE_RELEASE] = 1;
    endfunction

    function logic [1:0] write(int unsigned address, logic [31:0] data, logic [3:0] strobe = 4'hF);
      if (address >= QUAD_WINDOW && address < QUAD_WINDOW + QUADS * QUAD_WINDOW_SIZE)
        return quad[(address - QUAD_WINDOW) / QUAD_WINDOW_SIZE].write(address % QUAD_WINDOW_SIZE, data, strobe);
      if (address >= BUNCH_WINDOW && address < BUNCH_WINDOW + 2 * BUNCHES * 4)
        return RESP_SLVERR;
      if (address > REVISION + 3)       // 0x3C holds no register
        return RESP_DECERR;
      if (strobe != 4'hF)
        return RESP_SLVERR;
      case (address & 'hFC)
        CONTROL: begin
          bit was_dp_reset = dp_reset;
          bit was_link_reset = link_reset;
          dp_reset = data[0];
          link_reset = data[1];
          run = data[2];
          if (dp_reset && !was_dp_reset)
            datapath_reset();
          if (was_dp_reset && !dp_reset)
            init_wait = INIT_CYCLES;
          if (link_reset && !was_link_reset)
            link_error();
          return RESP_OKAY;
        end
        FLAGS: begin
          flags &= ~data[6:0];
          return RESP_OKAY;
        end
        IRQ_ENABLE: begin
          irq_enable = data[5:0];
          return RESP_OKAY;
        end
        BUNCH_OFFSET: begin
          if (!dp_reset || data > BUNCHES - 1)
            return RESP_SLVERR;
          bunch_offset = data;
          return RESP_OKAY;
        end
        PERIOD_ORBITS: begin
          if (!dp_reset || data < 2 || data > 4096)
            return RESP_SLVERR;
          period_orbits = data;
          return RESP_OKAY;
        end
        DELAY_LO: begin
          for (int c = 0; c < 8; c++)
            delay[c] = 32'(data[3*c +: 3]);
          return RESP_OKAY;
        end
        DELAY_HI: begin
          for (int c = 0; c < 8; c++)
            delay[8 + c] = 32'(data[3*c +: 3]);
          return RESP_OKAY;
        end
        RELEASE: begin
          release_period(32'(data[15:0]));
          return RESP_OKAY;
        end
        SCRATCH: begin
          scratch = data;
          return RESP_OKAY;
        end
        default:
          return RESP_SLVERR;
      endcase
    endfunction

    function logic [1:0] read(int unsigned address, output logic [31:0] data);
      data = '0;
      if (address >= QUAD_WINDOW && address < QUAD_WINDOW + QUADS * QUAD_WINDOW_SIZE)
        return quad[(address - QUAD_WINDOW) / QUAD_WINDOW_SIZE].read(address % QUAD_WINDOW_SIZE, data,
                                                                     dp_reset || !init_done());
      if (address >= BUNCH_WINDOW && address < BUNCH_WINDOW + 2 * BUNCHES * 4) begin
        int unsigned word = (address - BUNCH_WINDOW) >> 2;
        bit buffer = !active_buffer;
        if (dp_reset || !init_done() || clear_busy()) begin
          flags[FLAG_BLOCKED_READ] = 1;
          return RESP_SLVERR;
        end
        if (word % 2 == 0) begin
          data[12:0] = 13'(zero_count[buffer][word / 2]);
          data[28:16] = 13'(coincidence_count[buffer][word / 2]);
        end else begin
          data = energy_sum[buffer][word / 2];
        end
        return RESP_OKAY;
      end
      if (address > REVISION + 3)       // 0x3C holds no register
        return RESP_DECERR;
      case (address & 'hFC)
        ID:            data = ID_VALUE;
        CONTROL:       data = {29'd0, run, link_reset, dp_reset};
        STATUS:        data = status();
        FLAGS:         data = 32'(flags);
        IRQ_ENABLE:    data = 32'(irq_enable);
        BUNCH_OFFSET:  data = bunch_offset;
        PERIOD_ORBITS: data = period_orbits;
        DELAY_LO:      for (int c = 0; c < 8; c++) data[3*c +: 3] = 3'(delay[c]);
        DELAY_HI:      for (int c = 0; c < 8; c++) data[3*c +: 3] = 3'(delay[8 + c]);
        PERIOD_NUMBER: data = period_number;
        PERIOD_INFO:   data = period_info;
        SCRATCH:       data = scratch;
        BUNCH_COUNT:   data = {15'd0, locked, 4'd0, 12'(bunch)};
        REVISION:      data = expected_revision();
        default:       return RESP_SLVERR;
      endcase
      return RESP_OKAY;
    endfunction
  endclass

endpackage
