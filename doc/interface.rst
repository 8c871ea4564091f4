Glauconite-LUMI interface
=========================

This note gives what is seen at the pins, at the partition ports and in the registers. It is written so that a
testbench can be built from it alone. The data path arithmetic is in the Glauconite-LUMI specification, section
Function.

Chip pins
---------

Every pin goes through an ``sg13g2_IOPad`` cell of the pad ring, which is part of ``lumi_top``.

.. list-table::
   :header-rows: 1

   * - pin
     - direction
     - side
     - function
   * - ``clk_core``
     - in
     - north
     - core clock, 100.20 MHz (9.980 ns), 2.5 times the bunch clock
   * - ``rst_n``
     - in
     - north
     - chip reset, active low, asynchronous assertion
   * - ``spi_sck``
     - in
     - north
     - SPI clock, mode 0, at most 10 MHz, toggles only while ``spi_cs_n`` is low
   * - ``spi_cs_n``
     - in
     - north
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - north
     - SPI data in, sampled on the rising edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - north
     - SPI data out, changes after the falling edge of ``spi_sck``, low outside a read word
   * - ``irq``
     - out
     - north
     - interrupt, active-high level
   * - ``scan_en``
     - in
     - north
     - scan shift enable
   * - ``test_mode``
     - in
     - north
     - test mode: bypasses the reset synchronizers and enables the scan-out pads
   * - ``adc_clk``
     - in
     - south
     - forwarded ADC clock, 40.08 MHz, one period per bunch crossing
   * - ``adc_orbit``
     - in
     - south
     - orbit marker, double data rate
   * - ``adc_ch00[3:0]``, ``adc_ch01[3:0]``
     - in
     - west
     - codes of channels 0 and 1, double data rate. In test mode they carry the scan inputs.
   * - ``adc_ch02[3:0]``, ``adc_ch03[3:0]``
     - inout
     - west
     - codes of channels 2 and 3, double data rate. In test mode they drive the scan outputs.
   * - ``adc_ch04[3:0]`` to ``adc_ch15[3:0]``
     - in
     - west, south, east
     - codes of channels 4 to 15, double data rate

``adc_ch02`` and ``adc_ch03`` use bidirectional pads that drive only while ``test_mode`` is high. All other channel
pads are input pads.

ADC link
~~~~~~~~

One crossing is one ``adc_clk`` period, starting at a rising edge. Each data pin carries two bits per crossing: the bit
captured on the rising edge and the bit captured on the following falling edge. Channel ``c`` (0 to 15) uses the four
pins of its own port, ``adc_ch00`` to ``adc_ch15``. For pin ``k`` the rising-edge bit is code bit ``2k+1`` and the
falling-edge bit is code bit ``2k``. The code is 8 bits: range in bits 7 and 6, mantissa in bits 5 to 0.

The orbit marker is a crossing in which ``adc_orbit`` is high at both edges. A crossing in which it is high at only one
edge is a framing error and sets the link error (section Link errors).

At the pins, data change between 1.0 ns and 5.0 ns after each ``adc_clk`` edge and are stable from 5.0 ns after one
edge to 1.0 ns after the next (input delay 1.0 ns minimum, 5.0 ns maximum, on both edges). ``adc_clk`` has a duty
cycle of 50%.

SPI frames
~~~~~~~~~~

SPI mode 0, most significant bit first. A frame starts when ``spi_cs_n`` falls and ends when it rises.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - command
     - 8
     - ``0x02`` write, ``0x03`` read. Any other command is ignored until the end of the frame.
   * - address
     - 24
     - byte address of the first word. Bits 1 and 0 are ignored.
   * - dummy (read only)
     - 16
     - ``spi_miso`` low
   * - data
     - 32 per word
     - any number of words. The address increases by 4 after each word.

A write word is written when its 32nd bit has been received. An incomplete last word is dropped. The write completes
even when ``spi_cs_n`` rises right after the last ``spi_sck`` edge.

In a read frame the first word is requested after the last address bit, and each following word is requested at the
rising edge that samples the first bit of the word before it. The word after the last word of a read frame, the
read-ahead word, is therefore read on the bus too. It is not shifted out and sets no ``BUS_ERROR``. No register has a
side effect on read, but a refused read-ahead word sets ``BLOCKED_READ`` like any refused read. A word whose bus
response has not arrived by its first bit is shifted out as zeros, and sets ``BUS_ERROR``. A word whose bus response
is an error is shifted out as zeros too, and sets ``BUS_ERROR``. The response time is bounded so that a late word
cannot happen at 10 MHz (specification, section Readout time). A burst that runs past the end of a window goes on word
by word, and each word outside a window gets the error response of its address. A word whose address is ``0x40000`` or
higher, with a bit set in bits 23 to 18, makes no bus access and counts as an error: a read word shifts out zeros and
sets ``BUS_ERROR`` as it shifts out. The address does not wrap. A write word that is answered with an error sets
``BUS_ERROR`` too.

Timing at the pins: ``spi_mosi`` and ``spi_cs_n`` are valid 40 ns after the falling ``spi_sck`` edge that launches
them. The host needs ``spi_miso`` 35 ns before the rising edge that samples it, so ``spi_miso`` is valid 15 ns after
the falling edge. ``spi_cs_n`` is an ordinary input of the SPI logic (an asynchronous reset), never a clock. ``spi_cs_n`` must stay high for at least 400 ns between frames,
and the first rising edge of ``spi_sck`` comes at least 100 ns after ``spi_cs_n`` falls.

Partition ports
---------------

``lumi_quad`` has one clock, ``clk_core``. Every output is driven by a register, and every input is registered before
any logic beyond one level of gating.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - function
   * - ``clk_core``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - reset, active low, asynchronous assertion, released synchronously to ``clk_core`` by the top
   * - ``axi_phase``
     - 1
     - in
     - high in the ``clk_core`` cycle that ends on a ``clk_axi`` edge
   * - ``smp_valid``
     - 1
     - in
     - one crossing this cycle, at most one every 2 cycles
   * - ``smp_code``
     - 32
     - in
     - codes of the crossing, channel ``k`` of the quadrant in bits ``8k+7:8k``
   * - ``smp_next``
     - 32
     - in
     - codes of the next crossing of the same channels, same layout
   * - ``smp_buffer``
     - 1
     - in
     - histogram buffer of this crossing while ``smp_valid`` is high, the top's active buffer in every other cycle
   * - ``smp_dp_clear``
     - 1
     - in
     - datapath reset, a level
   * - ``smp_clear_start``
     - 1
     - in
     - one-cycle pulse: clear the histogram buffer ``smp_clear_buffer``
   * - ``smp_clear_buffer``
     - 1
     - in
     - buffer to clear, valid with ``smp_clear_start``
   * - ``sum_valid``
     - 1
     - out
     - summary of one crossing this cycle
   * - ``sum_energy``
     - 18
     - out
     - sum of the energies of the channels that are hits
   * - ``sum_hits``
     - 4
     - out
     - hit mask, bit ``k`` for channel ``k`` of the quadrant
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - 14
     - in
     - byte address within the partition window
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - 1
     - in
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``
     - 32
     - in
     - write data
   * - ``s_axi_wstrb``
     - 4
     - in
     - byte strobes. A write with a strobe other than ``4'b1111`` is answered with ``SLVERR`` and has no effect.
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - 1
     - out
     - AXI4-Lite handshakes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - 2
     - out
     - ``OKAY`` (0) or ``SLVERR`` (2)
   * - ``s_axi_rdata``
     - 32
     - out
     - read data, zero with ``SLVERR``
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - scan shift enable, test mode
   * - ``scan_in``
     - 2
     - in
     - scan chain inputs
   * - ``scan_out``
     - 2
     - out
     - scan chain outputs, tied low in the RTL and connected when the chains are stitched

Summary timing
~~~~~~~~~~~~~~

If ``smp_valid`` is high in cycle ``t``, ``sum_valid`` is high in cycle ``t + L`` with the summary of that crossing.
L is the summary latency, a constant of at most 17 cycles, and it is the same in every copy of the partition. With
``LANES`` = 4 it is 7 cycles, and with 2 or 3 lanes it is 8. It does
not depend on the spacing of crossings, on register writes or on bus traffic.

Bus port of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The bus port is an AXI4-Lite slave in the ``clk_core`` domain, qualified by ``axi_phase``. The partition samples its
``s_axi_*`` inputs only at the end of a cycle in which ``axi_phase`` is high, and changes its ``s_axi_*`` outputs only
at that same edge, so that the master on ``clk_axi`` sees a normal AXI4-Lite slave. The slave accepts one read and one
write at a time. A write needs ``awvalid`` and ``wvalid`` together. Reads and writes are independent and their order
is free.

Bus map
-------

The bus is AXI4-Lite with 32-bit data and an 18-bit byte address. SPI address bits 23 to 18 must be zero.

.. list-table::
   :header-rows: 1

   * - range
     - window
   * - ``0x00000`` to ``0x0003F``
     - top registers
   * - ``0x10000`` to ``0x16F5F``
     - per-bunch results of the inactive buffer
   * - ``0x20000`` + ``q`` x ``0x4000``
     - partition ``q`` (0 to 3), 16 KiB each

An access outside these windows, or outside the registers of a window, is answered with ``DECERR`` (top) or
``SLVERR`` (partition) and read data zero. A write to a read-only register is answered with ``SLVERR`` and has no
effect.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x4C554D49``
     - constant
   * - ``0x04``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``DP_RESET``, bit 1 ``LINK_RESET``, bit 2 ``RUN``. ``RUN`` is read only when the counter locks. Clearing
       it leaves a locked counter running, and it keeps the counter from locking again.
   * - ``0x08``
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``LOCKED``, bit 1 ``ACCUMULATING``, bit 2 ``LINK_UP``, bit 3 ``CLEAR_BUSY``, bit 4 ``INIT_DONE``,
       bit 5 ``INACTIVE_CLEAN``, bit 6 ``ACTIVE_BUFFER``
   * - ``0x0C``
     - ``FLAGS``
     - W1C
     - 0
     - bit 0 ``PERIOD_READY``, bit 1 ``OVERRUN``, bit 2 ``LINK_ERROR``, bit 3 ``STALE_RELEASE``, bit 4 ``BUS_ERROR``,
       bit 5 ``BLOCKED_READ``, bit 6 ``FIFO_ERROR``
   * - ``0x10``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 5:0, as in ``FLAGS``. ``irq`` is high while any of flags 5:0 and its enable are both set. Bit 6 reads 0,
       and a write of it changes nothing.
   * - ``0x14``
     - ``BUNCH_OFFSET``
     - RW
     - 0
     - bits 11:0, 0 to 3,563: the bunch number given to the crossing that carries the orbit marker
   * - ``0x18``
     - ``PERIOD_ORBITS``
     - RW
     - 4,096
     - bits 12:0, 2 to 4,096: orbits per integration period
   * - ``0x1C``
     - ``DELAY_LO``
     - RW
     - 0
     - alignment delay of channels 0 to 7, 3 bits each, channel ``c`` in bits ``3c+2:3c``
   * - ``0x20``
     - ``DELAY_HI``
     - RW
     - 0
     - alignment delay of channels 8 to 15, channel ``c`` in bits ``3(c-8)+2:3(c-8)``
   * - ``0x24``
     - ``PERIOD_NUMBER``
     - RO
     - 0
     - bits 15:0, number of the period held in the inactive buffer, 0 when it holds none
   * - ``0x28``
     - ``RELEASE``
     - WO
     - 
     - bits 15:0, period number being released
   * - ``0x2C``
     - ``PERIOD_INFO``
     - RO
     - 0
     - bits 12:0 orbits accumulated in the period of the inactive buffer, bit 16 a link error happened in that period
   * - ``0x30``
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no function
   * - ``0x34``
     - ``BUNCH_COUNT``
     - RO
     - 0
     - bits 11:0 bunch number of the last crossing, bit 16 ``LOCKED``
   * - ``0x38``
     - ``REVISION``
     - RO
     - ``0x00000200``
     - bits 15:8 base revision (2), bits 7:0 metal revision (0). Release 1.1 read ``0x00000100`` and release 1.1.1
       ``0x00000101``.

A write with a strobe other than ``4'b1111`` is answered with ``SLVERR`` and has no effect, and so is a read of
``RELEASE``. Writes to ``BUNCH_OFFSET`` and ``PERIOD_ORBITS`` take effect only while ``DP_RESET`` is set. At other
times they are answered with ``SLVERR`` and change nothing. A value out of range is answered with ``SLVERR`` and
changes nothing. ``BUNCH_OFFSET`` and ``PERIOD_ORBITS`` judge the range on the whole 32-bit word written, so a word
with a bit set above the field is refused. A write to ``FLAGS`` clears the bits written as 1. A flag that is set by
hardware in the same cycle as a clearing write stays set. A partition read that is refused sets the partition's
``QUAD_STATUS.BLOCKED_READ``, and its error response sets ``BUS_ERROR`` at the top. ``FLAGS.BLOCKED_READ`` is set only
by the per-bunch window.

``FIFO_ERROR`` is set in every cycle in which the receive path's registered link fault is high, which is a FIFO
overflow or underflow. The same fault sets ``LINK_ERROR`` in the same cycle, and ``LINK_ERROR`` carries the
interrupt, so ``FIFO_ERROR`` has no enable of its own. ``LINK_RESET``, marker errors and framing errors set
``LINK_ERROR`` but not ``FIFO_ERROR``. The host can then tell a board or clock fault from a configuration fault: an
overflow or underflow means that ``adc_clk`` and ``clk_core`` have left their ratio of 2.5 or that the forwarded
clock has stopped, while a marker error points to a wrong ``BUNCH_OFFSET`` or alignment. Release 1.1 reads bit 6 as 0. Release 1.1.1
added the flag by a metal-only change, and revision 2 carries it in its RTL.

The metal revision in ``REVISION`` is drawn in metal (specification, section ECO resources), so that a metal-only
revision of the chip raises it while the base revision stays. Offset ``0x3C`` holds no register and is answered like any other unmapped offset.

Per-bunch window
~~~~~~~~~~~~~~~~

Word ``w`` of the window (byte offset ``4w``, ``w`` from 0 to 7,127) holds half of the result of bunch ``b = w / 2``
in the inactive buffer:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - ``2b``
     - 12:0
     - zero count: crossings of bunch ``b`` with no hit in the 16 channels
   * - ``2b``
     - 28:16
     - coincidence count: crossings with hits in quadrants 0 and 2, or in quadrants 1 and 3
   * - ``2b + 1``
     - 31:0
     - energy sum: sum over the crossings of the energy total of the four summaries

Other bits read as zero. The window is read-only: a write inside it is answered with ``SLVERR``, and any access
beyond word 7,127 with ``DECERR``, which takes precedence over a refusal. A read is answered with ``SLVERR`` and data zero, and sets
``BLOCKED_READ``, while ``DP_RESET`` is set, before ``INIT_DONE``, or while the inactive buffer is being cleared.

Partition registers
~~~~~~~~~~~~~~~~~~~

Offsets within the window of partition ``q``. Channel ``k`` is channel ``4q + k`` of the chip.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``QUAD_ID``
     - RO
     - ``0x51554144``
     - constant
   * - ``0x0004``
     - ``QUAD_STATUS``
     - RO, bit 4 W1C
     - ``0x00000001``
     - bit 0 ``INIT_BUSY`` (set from reset until the clear after reset ends), bit 1 ``CLEAR_BUSY``, bit 2
       ``CLEAR_BUFFER``, bit 3 ``ACTIVE_BUFFER``, bit 4 ``BLOCKED_READ`` (sticky, cleared by writing 1 to it; a write
       of 0 to bit 4 changes nothing)
   * - ``0x0008``
     - ``HIST_SHIFT``
     - RW
     - 8
     - bits 3:0, 0 to 8: histogram bin = energy shifted right by this many bits, limited to 255
   * - ``0x000C``
     - ``WINDOW``
     - RW
     - ``0x3F00``
     - bits 5:0 lowest in-time phase, bits 13:8 highest in-time phase
   * - ``0x0010`` + 4k
     - ``PEDESTAL[k]``
     - RW
     - 0
     - bits 9:0, pedestal of channel ``k`` in linear charge units
   * - ``0x0020`` + 4k
     - ``GAIN[k]``
     - RW
     - 16
     - bits 11:0, gain of channel ``k`` with 4 fractional bits (16 is 1.0)
   * - ``0x0030`` + 4k
     - ``THRESHOLD[k]``
     - RW
     - 0
     - bits 15:0, hit threshold of channel ``k`` in energy units
   * - ``0x0400`` + ``0x100`` k + 4p
     - ``PHASE_TABLE[k][p]``
     - RW
     - ``p``
     - bits 5:0, corrected phase for measured phase ``p`` of channel ``k``
   * - ``0x2000`` + 4 (1024 b + 256 k + n)
     - ``HISTOGRAM[b][k][n]``
     - RO
     - after clear 0
     - 32-bit count of bin ``n`` of channel ``k`` in buffer ``b``

A value out of range (``HIST_SHIFT`` bits 3:0 above 8) is answered with ``SLVERR`` and changes nothing. Higher bits of
a register are ignored. A ``PHASE_TABLE`` read waits for a cycle in which the channel's lane has no crossing in its
table stage, within the same bound as a histogram read. ``INIT_BUSY`` also reads 1 while ``smp_dp_clear`` is high. The
hit threshold, window, pedestal, gain, table and ``HIST_SHIFT`` registers can be written while crossings are
processed. Each channel of a crossing then uses the old or the new value of each register, which one is free. The
channels of one crossing can differ in ``HIST_SHIFT``, and with 2 or 3 lanes also in ``WINDOW``.

A histogram read is answered from the SRAM only when its buffer is the inactive one, no increment of that buffer is
still in flight, and the buffer is not being cleared. Otherwise it is answered at once with ``SLVERR`` and data zero,
does not touch the SRAM, and sets ``BLOCKED_READ``. The same answer is given while ``smp_dp_clear`` is high and during
the clear that follows a reset. A read that waits for a port-A slot is judged again in every cycle until it reaches
the SRAM. It is refused at once if its buffer becomes active, starts to be cleared, or ``smp_dp_clear`` rises. A
refused read in the cycle of a write that clears ``BLOCKED_READ`` leaves it set.

The partition takes its active buffer from ``smp_buffer`` in every cycle, with or without a crossing, so it learns of
a swap even when no crossing follows it. Count cycle 0 as the first cycle in which ``smp_buffer`` carries the new
buffer. The partition's active buffer changes in cycle 2. A histogram read of the finished buffer whose address is
accepted before cycle 11 is refused while increments of that buffer may still be in flight, and otherwise answered
with the final count. One accepted in cycle 11 or later is answered from the SRAM with the final count, unless that
buffer is being cleared. After ``rst_n`` and while ``smp_dp_clear`` is high, buffer 0 is active and buffer 1
inactive.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what keeps running
   * - ``rst_n`` pin
     - 100 ns
     - everything. The core and ADC domains release it through their own synchronizers, the SPI logic when
       ``spi_cs_n`` next falls.
     - nothing
   * - ``DP_RESET``
     - 2 ``clk_core`` cycles, given by any register write sequence
     - core data path: pacing, alignment, bunch and period counters, accumulators, partition lanes, histograms and
       clear engines (``smp_dp_clear``). The period numbers start again at 1.
     - registers, bus, SPI, FIFO and ADC capture. The FIFO read side keeps popping and discards what it pops.
   * - ``LINK_RESET``
     - 4 ``adc_clk`` cycles (100 ns), given by any register write sequence
     - the whole FIFO and the ADC capture, in both clock domains
     - everything else. The bunch counter loses its lock.
   * - ``spi_cs_n`` high
     - 400 ns
     - the SPI shift logic
     - a request already handed to the bus completes

``LINK_RESET`` needs ``adc_clk`` to run for its minimum length, since the write side of the FIFO is reset through a
synchronizer in that domain. In test mode every asynchronous reset comes from ``rst_n`` alone, so that a tester
controls it, and ``DP_RESET`` is a synchronous clear.

No port accepts a transfer while the logic behind it is in reset. While ``rst_n`` is low the SPI target ignores
``spi_sck`` and drives ``spi_miso`` low. The host keeps ``spi_cs_n`` high while ``rst_n`` rises and for at least 200 ns
after it, because the SPI logic accepts a frame only once the bus clock has seen ``spi_cs_n`` high after reset. A
frame that is running when ``rst_n`` rises is ignored to its end. A frame that starts less than 200 ns after
``rst_n`` rises is either ignored to its end or decoded whole, and which one is free. A frame is never decoded from
its middle, and the next frame is decoded. While
``DP_RESET`` is set the data path accepts no crossing, and the SRAM windows answer every access at once with an error
response (``DECERR`` is never used for this, ``SLVERR`` is).

After ``rst_n`` rises, or ``DP_RESET`` is cleared, every SRAM clears both its buffers (1,024 cycles) before crossings
are accepted. ``INIT_DONE`` then rises. With ``RUN`` set the bunch counter locks at the next orbit marker, and the
first period starts with that crossing. This clear raises no ``OVERRUN``. ``CLEAR_BUSY`` is set while this clear
writes, and ``INACTIVE_CLEAN`` rises with ``INIT_DONE``.

Link errors
-----------

``LINK_ERROR`` is set by a framing error of the orbit marker, a marker on a crossing whose bunch number is not
``BUNCH_OFFSET``, a crossing numbered ``BUNCH_OFFSET`` without a marker, FIFO overflow, FIFO underflow and
``LINK_RESET``. Each of these also clears ``LOCKED`` at once, and no crossing is accumulated until the counter locks
again at a marker. The period in progress then stays open, and accumulation resumes at the start of the next period.
Its ``PERIOD_INFO`` shows the orbits that were accumulated and the link error. A crossing numbered ``BUNCH_OFFSET``
that has a link error starts no orbit, and the relock starts the next one. A period whose orbits were all counted then
ends at the relock.

Periods and buffers
-------------------

A period is ``PERIOD_ORBITS`` orbits counted while ``LOCKED`` is set. At its end the buffers swap, ``PERIOD_NUMBER``
takes the number of the finished period (the first period is 1), ``PERIOD_INFO`` takes its orbit count and link error
bit, and ``PERIOD_READY`` is set. The host then reads the inactive buffers and writes ``RELEASE`` with the
``PERIOD_NUMBER``. ``PERIOD_READY``, ``PERIOD_NUMBER`` and ``PERIOD_INFO`` change together at the swap. Increments
of the finished period can still be in flight then, for up to about 32 cycles, whether or not a crossing follows the
swap. The partitions learn of the swap from ``smp_buffer`` in the cycle after it, and answer histogram reads of the
finished buffer that they accept 12 or more cycles after it. A read of the per-bunch window waits
until none is left in its buffer, and a histogram read is refused with ``SLVERR`` while one is left (section Partition
registers). Period numbers count from 1 to 65,535 and then start again at 1. A ``RELEASE`` of 0, or one while no
period is held, is stale.

After a link error the open period goes on counting orbits once the counter has locked again, without accumulating.
``PERIOD_INFO`` counts an orbit as accumulated when accumulation was on at its start.

``INACTIVE_CLEAN`` is set when the top's clear has ended and 4,096 cycles have passed since the clear started. A
partition clears its 512 words per SRAM on idle port-B slots, of which there are at least 801 in 4,096 cycles at the
stated crossing rate, so every partition has finished by then. A partition has no port that reports the end of its
clear, and the host can read ``QUAD_STATUS`` for it.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``RELEASE`` equal to ``PERIOD_NUMBER``, buffer not yet cleared
     - the inactive buffers of the top and of all four partitions are cleared. ``CLEAR_BUSY`` is set until the top's
       clear ends. ``INACTIVE_CLEAN`` is set once the top's and every partition's clear have ended. ``PERIOD_NUMBER``
       and ``PERIOD_INFO`` read 0.
   * - ``RELEASE`` not equal to ``PERIOD_NUMBER``, or after the buffer was cleared
     - ignored, ``STALE_RELEASE`` is set
   * - last orbit of a period starts and the inactive buffer is not clean and not being cleared
     - the clear starts anyway and ``OVERRUN`` is set
   * - host read of the buffer being cleared
     - ``SLVERR``, data zero, ``BLOCKED_READ`` set, the clear is not delayed

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - histogram SRAM word
     - increment read and increment write of the same word on one edge
     - the read is suppressed and the written count is forwarded to the increment
   * - histogram SRAM port A
     - increment read and host read in one cycle
     - the increment goes first, the host read waits for an idle slot
   * - histogram SRAM port B
     - increment write and clear write in one cycle
     - the increment goes first, the clear waits
   * - histogram SRAM word
     - host read and clear write of the same word
     - cannot meet: the host read is refused while its buffer is being cleared
   * - per-bunch bank
     - increment and host read
     - cannot meet: the host reads only the inactive buffer
   * - per-bunch bank
     - clear and host read
     - the host read is refused while the clear runs
   * - ``FLAGS`` bit
     - hardware set and host clear in one cycle
     - the flag stays set
   * - register
     - bus write and use by a crossing in one cycle
     - each channel uses the old or the new value, which one is free
   * - release
     - ``RELEASE`` write and forced clear in the same cycle
     - the forced clear wins, the release is stale and sets ``STALE_RELEASE``
