Glauconite-LUMI specification
=============================

Glauconite-LUMI is a bunch-by-bunch luminosity histogrammer for a forward calorimeter, on IHP SG13G2 with the
qualified subset of the kit's standard cells. One die serves 16 charge-integrating channels in four quadrants. At every
40.08 MHz bunch crossing each channel delivers an 8-bit companded charge code. The chip turns it into a 16-bit energy,
measures the arrival phase of the pulse, fills a 256-bin energy histogram per channel, and accumulates three figures
per bunch over an integration period of 4,096 orbits. A host reads one period over SPI while the next one runs.

Pins, registers and the bus map are in the Glauconite-LUMI interface.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - SRAMs
   * - partition
     - ``lumi_quad``
     - ``u_quad0`` (NW), ``u_quad1`` (NE), ``u_quad2`` (SE), ``u_quad3`` (SW)
     - two ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
   * - chip top
     - ``lumi_top``
     - one, with the pad ring
     - eight ``RM_IHPSG13_1P_1024x64_c2_bm_bist``

Quadrant ``q`` holds channels ``4q`` to ``4q+3``. Opposite quadrants are 0 and 2, and 1 and 3.

Function
--------

Receive
~~~~~~~

The ADC pins are captured on both edges of ``adc_clk`` at the pad side of the west, south and east arms. Each crossing
forms a 130-bit word (64 pins and the orbit pin, two bits each) that is written into an 8-deep asynchronous FIFO with
Gray-coded pointers.

The read side in the ``clk_core`` domain starts once the FIFO holds 4 crossings after the link comes up. It then pops
one crossing when at least 2 are visible and at least 2 cycles have passed since the last pop. Crossings therefore
enter the core 2 or 3 cycles apart, 2.5 on average. Once started, an underflow is flagged when 3 cycles have passed
since the last pop and fewer than 2 crossings are visible, which means that the next crossing is late. A crossing that
finds the FIFO full is dropped, and that is an overflow. Both are link errors. The link is up again about 30
``clk_core`` cycles after ``LINK_RESET`` is cleared.

The bunch counter numbers the popped crossings from 0 to 3,563. It locks when ``RUN`` is set, ``INIT_DONE`` is set and a
crossing carries the orbit marker: that crossing gets the number ``BUNCH_OFFSET``. While locked it counts up and wraps
after 3,563. It never reloads while locked. The lock is lost on every link error.

Alignment delays channel ``c`` by ``d[c]`` crossings (0 to 7, registers ``DELAY_LO`` and ``DELAY_HI``). The crossing
that is sent to the partitions when crossing ``m`` is popped carries channel ``c``'s code of pop ``m - 1 - d[c]`` as
``smp_code`` and of pop ``m - d[c]`` as ``smp_next``, and the bunch number of pop ``m - 1``. A link error found at
pop ``m`` drops the crossing that this pop would send. A crossing is sent (``smp_valid``) only while it is
accumulated: the counter is locked and a period is running.

Linearization, pedestal and gain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a code with range ``r`` (bits 7:6) and mantissa ``m`` (bits 5:0) the linear charge is
``Q = base[r] + (m << r)`` with ``base = {0, 64, 192, 448}``. Q runs from 0 to 952.

The clamped charge is ``q = max(Q - PEDESTAL, 0)`` (10 bits). The energy is ``E = min((q x GAIN) >> 4, 65535)``.

Phase
~~~~~

With ``q0`` the clamped charge of the crossing and ``q1`` that of the next crossing (from ``smp_next``, with the same
pedestal), the phase is

- 0 when ``q1`` is 0, which covers 0/0,
- otherwise ``min(floor(64 x q1 / (q0 + q1)), 63)``, so 63 when ``q0`` is 0.

The corrected phase is ``PHASE_TABLE[k][phase]``.

Hits and summary
~~~~~~~~~~~~~~~~

Channel ``k`` is a hit when ``WINDOW.low <= corrected phase <= WINDOW.high`` and ``E >= THRESHOLD[k]``. The summary
of a crossing is the 4-bit hit mask and the sum of the energies of the hits (18 bits). It leaves the partition a fixed
L cycles after the crossing enters, with L at most 17 and equal in all four partitions.

Histograms
~~~~~~~~~~

Every crossing's energy, hit or not, increments bin ``min(E >> HIST_SHIFT, 255)`` of its channel in the buffer
``smp_buffer`` that travels with the crossing. Counts are 32 bits and wrap. SRAM ``i`` of a partition holds channels
``2i`` and ``2i+1``, at SRAM word ``{buffer, channel bit, bin}``.

Per-bunch accumulators
~~~~~~~~~~~~~~~~~~~~~~

For each crossing the four summaries give:

- zero: no hit in the 16 channels,
- coincidence: a hit in quadrants 0 and 2, or in quadrants 1 and 3,
- energy total: the sum of the four summary energies (20 bits).

They are added into the word of the crossing's bunch in the buffer of its period: zero count (13 bits), coincidence
count (13 bits) and energy sum (32 bits). Bank ``bunch mod 4`` holds word ``bunch div 4``. Over 4,096 orbits no field
can overflow.

Periods
~~~~~~~

A period lasts ``PERIOD_ORBITS`` orbits counted while locked. The buffer select of the period travels with each
crossing through both pipelines, so increments in flight at a swap land in the buffer of their own crossing. Swap,
release, clears and overrun are given in the interface, section Periods and buffers.

Between crossings ``smp_buffer`` carries the top's active buffer, and a partition takes its active buffer from it in
every cycle. A partition therefore learns of a swap within 2 cycles even when no crossing follows it, as after a link
error on the crossing after the orbit start that ends a period, and answers histogram reads of the finished buffer
that it accepts 11 or more cycles after ``smp_buffer`` changes (interface, section Partition registers). Release 1.1.1
took the active buffer from valid crossings alone: after such a link error the finished buffer stayed active, its
reads were refused for the whole next period, and the forced clear at the next swap erased it unread.

Readout
~~~~~~~

One period is 4,096 histogram words and 7,128 per-bunch words, 359,168 bits of data. Read in bursts at 10 MHz it
takes 35.9 ms, against a fifth of the 364.2 ms period (72.8 ms).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - notes
   * - ``clk_core``
     - pin ``clk_core``
     - 9.980 ns
     - from the board's jitter cleaner
   * - ``clk_axi``
     - clock gate in ``lumi_top``
     - 19.960 ns
     - ``clk_core`` gated every other cycle, synchronous to it
   * - ``clk_adc``
     - pin ``adc_clk``
     - 24.950 ns
     - double data rate, asynchronous to ``clk_core``
   * - ``clk_spi``
     - pin ``spi_sck``
     - 100 ns
     - asynchronous, runs only inside a frame

The SPI target hands each request to the SPI bridge, an AXI4-Lite master on ``clk_axi``. The interconnect, also on
``clk_axi``, serves the top registers, the per-bunch window and the four partitions. Every slave runs on ``clk_core``
and is qualified by ``axi_phase``.

In scan shift mode every clock pin runs at 25 MHz (40 ns), all clock gates are open and ``clk_axi`` equals
``clk_core``. At every hop of a scan chain from one clock pin's tree to another's, the chain passes through a
falling-edge flop of the sending clock. This gives the hop about half a shift period of hold margin against skew
between the tester's clock pins.

Clock trees
-----------

``clk_core`` enters at the north pad and runs as a trunk down the north arm to the centre, crossing the north bank
pair on TopMetal1. At the centre it branches to:

- the four partition clock pins at their inner corners,
- the eight SRAM clock pins, each on the same leaf buffer as its DOUT register,
- the top's own registers and the ``clk_axi`` clock gate.

The partition's timing view gives the insertion delay from its clock pin to its registers (about 1 ns at slow as a
first figure). The top's tree reaches each partition clock pin that much earlier than its own registers, at every
corner, so that the registers on both sides of a partition port are clocked together. The four partition clock
pins are reached within 0.1 ns of each other at the slow corner.

``clk_axi`` is ``clk_core`` through one ``lumi_clock_gate`` at the centre, enabled by the ``axi_phase`` register. It
clocks only the bus side of the SPI bridge and the interconnect, which are placed beside the gate, so its tree is
short. It is balanced with the ``clk_core`` registers at the centre, because every bus transfer crosses between the
two.

``clk_adc`` enters at the middle of the south side. Its trunk runs up the south arm to the FIFO write side at the
centre and on to the west and east arm mouths, with a branch at the south mouth. Each mouth holds the rising-edge
capture registers of its pads and, behind a ``lumi_clock_inv``, the falling-edge ones. ``clk_spi`` runs from its pad
to the SPI target at the north mouth, where ``spi_miso`` is launched by a falling-edge register.

- Clock nets carry only ``sg13g2_slgcp_1`` (through ``lumi_clock_gate``) and buffers and inverters of drive 4 or
  more. The kit limits fanout to 8, on clock nets too, so a leaf drives at most 8 sinks.
- Every register and SRAM clock pin, the partitions' included, switches within 150 ps at the typical corner.
- A falling-edge register is an ordinary flop behind ``lumi_clock_inv``, a drive-4 inverter that the tree builder
  balances like any other clock cell.
- There is no clock mux. Shift mode drives the functional clock pins from the tester and ``scan_en`` opens every
  clock gate, so each clock has one definition in both modes and ``clk_axi`` is a generated clock on the gate output
  alone.

Resets
------

The resets, their minimum lengths and what each one clears are given in the Glauconite-LUMI interface, section
Resets. Each length follows from the clocks, pipelines and handshakes that the reset must clear.

- ``rst_n``, 100 ns. Assertion is asynchronous at every flop, both stages of every reset synchronizer included, so
  no clock has to run. The pulse must cross the reset net (pad and buffer tree over the die, a few ns at slow),
  exceed the flops' minimum reset pulse (under 1 ns at the slews the tree gives), and last until the ``clk_axi``
  gate's latch has taken the cleared ``axi_phase`` register, which happens in the next low phase of ``clk_core``
  (10 ns). 100 ns covers these about ten times. The core leaves reset at the second ``clk_core`` edge after release,
  the adc domain at the second ``adc_clk`` edge, and the SPI logic when ``spi_cs_n`` next falls.
- ``DP_RESET``, 2 ``clk_core`` cycles. Every data path register takes it as a synchronous clear, so one edge with
  the level present clears every pipeline stage at once and nothing has to drain. The partition sees it a cycle or two later
  through its registered ``smp_dp_clear`` port. The register bit changes only at ``clk_axi`` edges, so it is
  never shorter than one ``clk_axi`` cycle, and that is the length given.
- ``LINK_RESET``, 4 ``adc_clk`` cycles. The level crosses into ``clk_adc`` through a two-stage synchronizer (2
  cycles), and the next edge clears the capture and the write pointer (cycle 3). The cleared pointer then crosses the
  Gray synchronizer into ``clk_core`` in 2 ``clk_core`` cycles, which is less than one ``adc_clk`` cycle, so the read
  side restarts from the cleared pointer. It acts only while ``adc_clk`` runs.
- ``spi_cs_n`` high, 400 ns. It resets the SPI shift logic asynchronously. The last request of a frame stays in the
  hand-off registers outside that reset, and the ``clk_axi`` side takes it through its two-stage synchronizer within
  3 ``clk_axi`` cycles (60 ns). A read for the next word of a burst may still be on the bus when the frame ends. It
  ends within the 1.3 us bound of section Readout time, before the next frame can hand over its first request (32
  SCK cycles after ``spi_cs_n`` falls), so the bridge never holds two requests.

Floorplan
---------

Partition
~~~~~~~~~

The outline is set from the synthesized cell area at 56% utilization, measured as standard-cell area over the core
area less the SRAM area. The first estimate gives:

- cells: 4,000 scan flops at 64 um2 and 13,000 other cells at 10 um2, about 390,000 um2,
- area beside the SRAMs: 390,000 / 0.56 = 696,000 um2,
- SRAMs: 2 x 685.5 x 385.4 = 528,300 um2,
- outline: about 1,224,000 um2. With the height 21 um over the width (section Top) this is 1,096 x 1,117 um.

The outline is recomputed the same way from the first synthesis, once ``LANES`` is set. It was fixed at RTL freeze
with a core of 1,020.00 x 1,039.50 um, and later RTL keeps it. The revision 2 cells alone would give a core one site
wider and one row taller, and they fill the frozen core to 56.26% before the spares are placed.

The two SRAMs are unrotated and face each other across a 70 um strip, the upper one R0 with its pins on its lower
edge and the lower one MX with its pins on its upper edge. The block is 685.5 x (2 x 385.4 + 70) = 685.5 x 840.7 um.
It sits in the outer corner, flush with the W and N edges of the partition's own coordinates, and the strip opens to
the E toward the logic.

The strip holds both DOUT registers and the histogram read-modify-write: about 190 flops, 500 logic cells and 220 hold
delay cells, some 21,000 um2. At 685.5 um long, 70 um gives 48,000 um2, which puts the strip near 52% once the tree and
repair buffers (about 20%) are in.

The lanes wrap the block on its E side (about 410 um wide) and its S side (about 276 um tall), and the port logic sits
at the inner corner. The ports are on the two inner edges (S and E in the partition's own coordinates), grouped within
about 250 um of the inner corner.

Signals use Metal1 to Metal5. The SRAMs block Metal1 to Metal4, so over them only Metal5 is free and the utilization
is judged at global route.

Top
~~~

The die is square, about 3.45 mm a side, with pads on all four sides. Pad cells are 80 x 180 um and the corner cells
180 x 180 um, so each side has (3,450 - 2 x 180) / 80 = 38 pad slots against about 24 needed. The ADC lanes use the
west, south and east sides, and the clock, SPI, interrupt and test pins the north side.

The partitions sit in the four corners of the core, mirrored so that their inner edges face the centre.

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - outer edges on the die
   * - ``u_quad0``
     - NW
     - R0
     - W, N
   * - ``u_quad1``
     - NE
     - MY
     - E, N
   * - ``u_quad2``
     - SE
     - R180
     - E, S
   * - ``u_quad3``
     - SW
     - MX
     - W, S

The cross between them holds the top's logic and SRAMs. Each of its four half-arms holds one bank pair, bank ``k`` of
buffer 0 and of buffer 1 (784.5 x 336.5 um each, unrotated), facing across a 70 um strip that holds their DOUT
registers and read-modify-write. No SRAM rotates, so every pair is 784.5 um wide and 2 x 336.5 + 70 = 743 um tall,
whichever arm it is in. The pairs sit at the centre end of their half-arms, and 15 um channels separate them from the
partitions.

- In the west and east arms the pair is 743 um across the arm, which makes the arm 743 + 2 x 15 = 773 um tall.
- In the north and south arms the pair is 784.5 um across, which makes the arm 784.5 + 2 x 15 = 815 um wide.

For a partition of width W and height H the core is 2W + 815 wide and 2H + 773 tall. It is square when
H - W = (815 - 773) / 2 = 21 um. With the first outline both sides are 3,007 um. The die adds 180 um of pads and
about 45 um for the core ring on each side.

The routed top widens every channel to 28 or 29 um, still within the 30 um limit, and keeps the channels free of
cells and rows. At 15 um the channels held rows, rails and a strap column and global routing overflowed at the
partitions' inner corners. Both arms grow by the same amount, so the 21 um difference still keeps the core square.

- The centre (815 x 773 um) holds the FIFO read side, the alignment, the bunch counter, the summary combine, the
  interconnect and the ``clk_axi`` gate.
- The west, south and east arm mouths hold the DDR capture of the pads on their side. Pads beside a partition reach
  their mouth in the gap between the pad ring and the core.
- The north mouth holds the SPI target and the clock entry.
- In the west and east arms a strip runs along the arm and opens on the centre and on the mouth. In the north and
  south arms it runs across the arm and ends at the 15 um channels, so its signals to the centre (about 100: summary
  broadcast, word address, readout data) cross the inner SRAM on TopMetal1.
- The SRAM sides that face a partition carry no pins. A 15 um channel needs room only for the halos and the wires
  that run along it, against the limit of 30 um for a channel between a partition and a neighbouring partition or
  SRAM.

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
   * - partition
     - Metal1 to Metal5 (only Metal5 over its SRAMs)
     - Metal5 stripes over the SRAMs, TopMetal1 straps that are its supply pins
   * - top
     - every layer, TopMetal2 mostly for power. Over a partition only TopMetal1 between the partition's straps, over
       an SRAM Metal5 and TopMetal1.
     - TopMetal2 and TopMetal1, the core ring, Metal5 stripes over its SRAMs

TopMetal2 lines wider than 5 um keep 5 um from any TopMetal2 line that runs beside them for more than 50 um (the
kit's TM2.bR). This applies to straps and rings too. TM2.bR is one of the kit's recommended rules, so we measure it on
the final layout ourselves.

Power grid
----------

The static drop limit is 3% per rail, 36 mV at the typical corner (1.20 V). The drops of the two levels add, because
a cell in a partition is fed through the top's grid to the partition's pins and then through the partition's own
grid. The limit is shared out as follows.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - measured from
   * - partition
     - 1.0% (12 mV)
     - its TopMetal1 supply pins to every cell and SRAM pin
   * - top
     - 2.0% (24 mV)
     - the supply pads to the partitions' pins, its SRAM pins and its own cells

The top gets the larger share because it carries the whole die's current from the pad ring about 1.5 mm to the
centre, while a partition's current runs at most half a strap pitch on its rails and up one via stack.

- Partition: Metal1 rails along the rows are joined by via stacks to vertical TopMetal1 straps, which are the
  partition's VDD and VSS pins. Horizontal Metal5 stripes cross each SRAM's vertical Metal4 pins (``VDD!``,
  ``VDDARRAY!``, ``VSS!``) and join the TopMetal1 straps. ``VDDARRAY!`` is on VDD.
- Top: a core ring on TopMetal1 and TopMetal2 fed by the supply pads, horizontal TopMetal2 straps across the whole
  core, and vertical TopMetal1 straps over the cross. The TopMetal2 straps join each partition's TopMetal1 pins at
  every crossing. The top's SRAMs get Metal5 stripes across their Metal4 pins, as in the partition.
- Every SRAM supply pin must have vias to the grid. A rotated SRAM would put its Metal4 pins parallel to the Metal5
  stripes, with no via between them, which is why no SRAM rotates at either level.

Budgets
-------

All paths are timed at the slow corner (1.08 V, 125 C) for setup and at the fast and slow corners for hold, with 5%
derates on cells and nets and the uncertainties 0.3 ns (setup) and 50 ps (hold). Kit figures below are read from
its Liberty at clock slews of 0.1 to 0.35 ns.

SRAM read
~~~~~~~~~

The read data of every SRAM is registered beside the macro with no logic in between, on the leaf buffer that clocks
the SRAM.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - clock to ``A_DOUT``, largest slow figure (2P 7.71, 1P 7.58)
     - 7.71
   * - 5% late derate
     - 0.39
   * - setup uncertainty
     - 0.30
   * - setup of the scan flop
     - 0.35
   * - ``A_DOUT`` wire and derate on the unshared clock leaf
     - about 0.2
   * - total against 9.98
     - about 8.95

About 1.0 ns is left. No logic can be added ahead of the DOUT register, and the register must not be clocked earlier
than the SRAM.

Forwarding loop
~~~~~~~~~~~~~~~

The loop runs from the DOUT or forward register through the address compare, the 2:1 select and the 32-bit
incrementer into the forward register and, through its hold delay cells, into ``B_DIN``.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - clock to output of the register
     - 0.42
   * - 10-bit address compare (no four-input gates)
     - 1.05
   * - select
     - 0.35
   * - 32-bit incrementer
     - 1.80
   * - two hold delay cells into ``B_DIN``, less its negative setup (-0.69)
     - 0.81
   * - 5% derate, uncertainty and wire
     - about 0.85
   * - total against 9.98
     - about 5.3

The loop closes in one cycle with about 4.7 ns to spare, so no stage is added and the one-cycle forward holds.

SRAM input hold
~~~~~~~~~~~~~~~

The SRAMs need a long hold on their address, data and control pins. A launching flop alone does not give it.

.. list-table::
   :header-rows: 1

   * - item
     - fast (ns)
     - slow (ns)
   * - SRAM hold, address and data pins, largest
     - 0.49
     - 1.14
   * - hold uncertainty
     - 0.05
     - 0.05
   * - less the launching flop's clock to output
     - -0.11
     - -0.24
   * - delay needed
     - 0.43
     - 0.95
   * - two ``sg13g2_dlygate4sd3_1``, 5% early derate
     - 0.46
     - 1.03

So every SRAM input that is not a constant takes two delay cells: 56 pins of each 2P SRAM (224 cells a partition) and
71 of each 1P SRAM (about 1,140 at the top). At slow they add up to 1.6 ns to the setup of these paths, which the
address paths have to spare and the forwarding loop includes.

The flow repairs hold with the flow platform's copy of the cell Liberty (revision 0.1.3), while flat timing and the
partition's views read the kit's own (revision 0.1.4), which is 2% to 9% quicker on the top's SRAM write data
paths. After the top's routed ECO, a step of its own times the routed top in both modes with the kit's Liberty at
the fast corner and the fast corner's capacitance, and puts one ``sg13g2_dlygate4sd3_1`` ahead of each endpoint
under +0.04 ns, or ahead of the buffer that drives it alone: the +0.02 ns hold target and 0.02 ns for the
difference between that extraction and sign-off's.

ADC inputs
~~~~~~~~~~

The data at the pins change between 1.0 and 5.0 ns after each ``adc_clk`` edge and are captured at the next edge,
half a period (12.475 ns) later. The bit captured at an edge is therefore the one launched after the edge before it.
With ``d`` the clock path (pad, tree and inverter) less the data path (pad, wire and delay cells) to a capture flop:

.. list-table::
   :header-rows: 1

   * - item
     - setup, slow (ns)
     - hold, fast (ns)
   * - window at the pins
     - 12.475 - 5.0 = 7.475
     - 1.0
   * - uncertainty
     - 0.30
     - 0.05
   * - flop setup or hold
     - 0.35
     - 0.00
   * - pad rise and fall delays differ by
     - 0.60
     - 0.25
   * - bound on ``d``
     - at least -6.2
     - at most +0.7

The clock runs about 2 mm from the south pad to the west and east mouths, which puts ``d`` near +0.8 ns at fast
before any repair. We add delay cells on each data input until ``d`` is at most 0 at fast. This costs nothing on the
setup side, which allows ``d`` down to -6.2 ns. The figures assume a 50% duty cycle at the ``adc_clk`` pin, and any
distortion comes out of the setup side.

SPI pins
~~~~~~~~

``spi_mosi`` and ``spi_cs_n`` are launched by the host at a falling ``spi_sck`` edge and captured at the next rising
edge, 50 ns later. ``spi_miso`` is launched at a falling edge and captured by the host at the next rising edge.

.. list-table::
   :header-rows: 1

   * - path
     - budget at the pins
     - estimate at slow
   * - ``spi_mosi``, ``spi_cs_n`` setup
     - 50 - 40 = 10 ns
     - about 9 ns left after the data pad (0.9), setup (0.35) and uncertainty (0.3), with the clock pad and tree
       (0.7) in its favour
   * - ``spi_mosi``, ``spi_cs_n`` hold
     - 50 ns (input delay 0 at least)
     - about 50 ns
   * - ``spi_miso``
     - 50 - 35 = 15 ns from the falling edge
     - clock pad and tree 1.4, inverter and flop 0.55, output pad 2.6 to 5.1 (1 to 15 pF), about 7 ns

Readout time
------------

One period holds 4 x 4 x 256 = 4,096 histogram words and 3,564 x 2 = 7,128 per-bunch words, 11,224 words or 359,168
bits. A period is 4,096 orbits of 3,564 x 24.95 ns, 364.2 ms, and a fifth of it is 72.8 ms.

.. list-table::
   :header-rows: 1

   * - read method
     - bits at 10 MHz
     - time (ms)
   * - five bursts (one per partition, one for the per-bunch window), 48 bits of command, address and dummy each
     - 359,408
     - 35.9
   * - single-word frames of 72 bits
     - 808,128
     - 80.8
   * - single-word read frames of 80 bits with 400 ns between frames
     - 897,920
     - 94.3

Only bursts meet the 72.8 ms budget, with a factor of 2.0 to spare.

The first data bit of a read frame follows the address by the 16-cycle dummy field (1.6 us). The worst wait in that
time is for an idle port-A slot of a histogram SRAM. In any N ``clk_core`` cycles at most 0.4N + 9 crossings are
popped (the arrivals and the 8-deep FIFO), each taking two port-A slots, so at least 0.2N - 18 slots are idle and the
first comes within 95 cycles.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - request through the synchronizer into ``clk_axi``
     - 3 ``clk_axi`` cycles, 60 ns
   * - interconnect and the slave's ``axi_phase`` edge
     - 2 ``clk_axi`` cycles, 40 ns
   * - wait for an idle port-A slot
     - 95 ``clk_core`` cycles, 950 ns
   * - SRAM read and DOUT register
     - 2 ``clk_core`` cycles, 20 ns
   * - response back to the bridge
     - 2 ``clk_axi`` cycles, 40 ns
   * - response into the SPI domain
     - 2 SCK cycles, 200 ns
   * - total against 1.6 us
     - about 1.3 us

The following words of a burst are requested while the previous one shifts out, which leaves 32 SCK cycles (3.2 us)
for each.

Test
----

There are eight scan chains. Chain ``i`` starts at pin ``i`` of the scan inputs (``adc_ch00[3:0]``, then
``adc_ch01[3:0]``), runs through a segment of top registers, then through chain ``i mod 2`` of partition ``i div 2``,
and ends at pin ``i`` of the scan outputs (``adc_ch02[3:0]``, then ``adc_ch03[3:0]``). The pads of ``adc_ch02`` and
``adc_ch03`` drive only while ``test_mode`` is high.

- The partition's 3,800 flops make two chains of about 1,900, and the top's 4,200 flops give eight segments of
  about 530. A chain is then about 2,400 flops long and takes about 100 us to load at 25 MHz.
- In shift mode every clock pin runs at 25 MHz from the tester and is timed as one 40 ns clock. ``scan_en`` opens
  every clock gate, so ``clk_axi`` equals ``clk_core``.
- In test mode every asynchronous reset comes from ``rst_n`` alone. The reset synchronizers are bypassed, and the link
  reset and the ``spi_cs_n`` frame reset are blocked, so that no register of a chain resets another while it shifts.
  The tester holds ``rst_n`` high during shift.
- Within one clock pin's tree, hops are rising edge to rising edge and get ordinary hold repair. This includes the hops
  between the top's ``clk_core`` and ``clk_axi`` registers and into the partitions.
- At every hop from one clock pin's tree to another's, the chain passes through a falling-edge flop of the sending
  clock, as section Clocks states. That flop's only input is the flop before it, so it adds no bit to the chain.
- Negative-edge flops go first in their chain, right after the scan input. A rising-edge flop followed by a
  functional falling-edge flop would lose its captured bit at the first shift edge. Only one clock's negative-edge
  flops can lead a chain, so the ``clk_adc`` capture flops lead chains of the arm mouths and the SPI ones lead a
  north chain.

The hop flop launches at the falling edge, 20 ns before the receiving rising edge, so both checks on the hop are half
a shift period less the difference between the two trees. The trees differ by at most about 2 ns (``clk_core`` to a
partition register about 2.7 ns at slow, ``clk_adc`` about 2 ns, ``clk_spi`` about 1 ns), which leaves about
20 - 2 - 0.05 = 18 ns of hold margin against skew between the tester's clock pins. A rising-edge hop would have only
the 50 ps hold uncertainty.

The tester's budgets count from the clock edge at the pins. It drives every input with 10 ns (a quarter of the shift
period), since most scan inputs reach falling-edge flops first and have only the half period. Chains that start at a
rising-edge ``clk_core`` flop get delay cells between the pad and that flop, which hold the data past the clock's
arrival there (about 3.4 ns at the slow corner). It strobes ``adc_ch02`` and ``adc_ch03`` 16 ns (40%) before the edge, and
``spi_miso``, which changes at a falling SCK edge, 10 ns before it, half of the 20 ns that the half period leaves.
While shifting, no scan flop captures its D input, so the paths into D between two clock pins are bounded to one
shift period and have no hold check, as the crossings have in functional mode. The chain hops reach the scan inputs
and keep both checks.

The board loads ``spi_miso`` and ``irq`` with 5 pF, and the tester loads ``adc_ch02`` and ``adc_ch03`` with 5 pF in
shift mode, when the chip drives them. In functional mode these two channels are inputs with 1 pF of trace to the
ADC, like the other fourteen, which are input ports.

The board, and in shift mode the tester, drive every input pin like a drive-8 buffer (``sg13g2_buf_8``), and the ADC
drives ``adc_ch02`` and ``adc_ch03`` so in functional mode. In shift mode the tester drives nothing on ``adc_ch02``
and ``adc_ch03``: its pin electronics only receive there, so no outside driver's limits belong on these pins, and the
one edge at their pads is the scan-out pad's own into the tester's 5 pF, 2.2 ns at the slow corner (the scan-out pad
check at commit ec1c3a7). Timing takes the tester's edge at the pad as 4.2 ns, rise and fall. That is no faster than
the 4.14 ns rising edge that the drive-8 model gave on these pins with the 5 pF load at the slow corner (OpenSTA on
the routed top of release 1.0), so the paths from these pins into the chip are timed with an edge at least as slow as
before.

ECO resources
-------------

Release 1.1 is a base for changes made in metal alone. Each level carries clusters of spare cells, and the top's
``REVISION`` register reads a metal revision that is drawn in metal, so that software can tell such a change
(interface, section Top registers). The next revision after this base changes only metal and via layers. Its
sign-off compares it with this base rebuilt from its commit, and the cells, their places, the pins and the outline
must be unchanged.

Spare clusters
~~~~~~~~~~~~~~

A cluster holds the cells below, from the lot-qualified list (section Cell list). Every spare is named
``spare_NN_role``, with ``NN`` the cluster's number.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sdfrbpq_1``
     - 2
     - scan reset flop, the type the design uses
   * - ``nand2_1``, ``nor2_1``
     - 2 each
     - two-input gates
   * - ``inv_2``
     - 2
     - inverters (``inv_1`` is withdrawn)
   * - ``buf_2``
     - 1
     - buffer
   * - ``mux2_1``, ``xor2_1``, ``xnor2_1``
     - 1 each
     -
   * - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - AOI and OAI with two inputs in a stack
   * - ``inv_4``
     - 1
     - inverter for a clock net
   * - ``antennanp``
     - 2
     - diodes for the change's own antenna repair
   * - ``tielo``
     - 5
     - shared tie cells

The cells lie in two abutting rows about 40 um long, 266.7 um2 of spares and 36.3 um2 of tie cells, 303.0 um2 in
all. Every data input is tied low through one of the cluster's five tie cells, at most seven inputs to a tie, so
that the tie nets stay under the kit's fanout limit of 8. Each spare flop then holds its data and scan enable low
and its reset asserted. Outputs are open, and the diodes' pins too.

The spare flops are clocked. Each is an ordinary sink of its area's ``clk_core`` tree, balanced with the rest, so
that a change can use it without adding a sink to a leaf that already drives 8. They are left out of the scan chains
by name, and the scan checks report them as left out.

The clusters and their tie cells are placed and locked at the floorplan, after the rows and before global placement,
so that the design places around them. The gates, ties and tie nets are marked dont_touch, so that no repair,
resizing or buffering step changes them. The flops are not, because the tree builder stops on a dont_touch sink.
Their place is locked like the others'.

Coverage and area
~~~~~~~~~~~~~~~~~

Every standard cell of a level lies within 200 um of a cluster, centre to centre, so that a change reaches a spare
with a short wire.

- Partition. Cells at placement are 297,493 um2 (release 1.0.1), so the band of 1.0 to 1.5% with ties is 2,975 to
  4,462 um2, or 10 to 14 clusters. Each cluster adds 0.057 points of utilization over the 531,955 um2 beside the
  SRAMs, and 14 clusters would give 56.7%, within the limit of 57%. The clusters are chosen farthest point first
  over the rows E and S of the SRAMs, 20 um clear of the SRAM halos and 60 um clear of the port spans and of the
  corridor below the lower SRAM's SE corner, where global routing is tightest. The strip between the SRAMs holds
  about 620 cells that no cluster outside it reaches, so two clusters stand in it, away from its mouth. This gives
  11 clusters (3,333 um2, 1.12%) and 56.55% with the spares. The outline stays the one that 56% gives for the
  synthesized cells, because the spares are placed after it is set.
- Top. The top's rows lie in the cross between the SRAM pairs and the partitions, and beside the pads. The 336.5 um
  deep SRAMs cut them apart, so coverage rather than area sets the count: 9 clusters in the centre, 3 in each of
  the four strips between the SRAMs of a pair and 3 at each end of the west and east arms, 27 in all (8,181 um2,
  about 2% of the top's cell area at placement). None lies inside a partition outline or over an SRAM. Four row
  pieces at the ends of the north and south arms are 11.5 um long, too short for a cluster, and 400 um from the
  nearest one, so they are blocked for placement.

Metal revision
~~~~~~~~~~~~~~

Each of the eight metal-revision bits has its own ``tiehi`` and ``tielo`` cell, placed side by side in one row and
locked (``lumi_metal_revision``). The bit's net runs from one of the two to the read logic of ``REVISION``, and the
other cell's output is open. Both cells are kept through synthesis and marked dont_touch in the layout, because the
flow otherwise deletes a tie cell with an open output and puts a tie of its own beside each load. No constant is
folded through them, so the bit stays a net that metal can move.

A bit is changed by cutting its net from the pin of one cell and joining it to the other's. The tie pins are on
Metal1, so such a change opens Via1 and Metal2 at the top as well as Metal1. A change that uses a spare opens these
layers anyway, since spare pins are on Metal1 too, so no deeper programmable link is drawn. A partition has no
revision of its own. A metal change of a partition raises the chip's metal revision.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change on this base is made as follows:

- The RTL and scripts of the base stay as they are, so that make rebuilds its routed database. The change is a
  script on that database, and any RTL change, the new metal revision included, is a patch in ``eco/`` that make
  applies to a copy.
- The script reconnects spare pins and revision bits, and the router adds only the new branches to the touched nets
  and trims the stubs of the pins they lose. Every other wire stays. Cells are neither added, removed nor moved, fill
  cells included.
- The change redraws the metal fill of the level on the metal layers it opens. The other layers stay.
- Its sign-off configuration has the same limits, a ``[frozen]`` table against the base with
  ``keep = ["base_layers", "pins", "outline"]``, and its own targets.

Metal-only change 1
~~~~~~~~~~~~~~~~~~~

Release 1.1.1 added ``FLAGS.FIFO_ERROR`` (interface, section Top registers) and raised the metal revision to 1. We
need the flag because ``LINK_ERROR`` has six causes that call for different actions. A FIFO overflow or underflow
means that the ADC clock and the core clock have left their ratio of 2.5 or that the forwarded clock stopped, which
is a board or clock fault. A marker error means a wrong ``BUNCH_OFFSET`` or alignment, which is a configuration fault.
Release 1.1 can't tell them apart.

The change was a script on the routed top of release 1.1, which make rebuilt and proved equal to the release's
hand-off digests first, with the RTL, model and bench change as a patch. Revision 2 carries the change in its RTL,
so the script, the patch and the changed top's configuration are no longer part of the build. They stay at release
1.1.1's commit, which rebuilds that release (README, section Releases). The rest of this section describes the
change as it was made.

- Logic. The flag's next state is ``link_fault | (flag & ~(commit & wdata[6]))``, where ``commit`` is the existing
  net that clears the other flags (a committed write to ``FLAGS``). A ``nand2`` gives the inner term, an ``a21oi``
  and an ``inv_2`` the next state. The read term is a ``mux2`` in front of read-data bit 6: it passes the flag while
  the existing ``FLAGS`` select is high, which also holds the mapped-address term, and the old value otherwise.
  Bit 6 of every other register's read value is low while ``FLAGS`` is addressed, so the mux adds the flag without an
  OR gate, and an unmapped alias still reads zero with ``DECERR``.
- The link fault register's output is wired on Metal4 between its driver and its load, so a branch from it would open
  Via3 and Metal4. The second spare flop of the cluster therefore copies that register: it takes the same next state
  (``link_fault``'s D net) and the same reset leaf, and its output feeds the ``a21oi``. The copy and the register
  hold the same value in every cycle.
- Cells. All six come from ``spare_07``: ``ff0`` (``FIFO_ERROR``), ``ff1`` (the link fault copy), ``nand0``,
  ``aoi0``, ``inv0`` and ``mux0``. The nearer clusters ``spare_03``, ``spare_04`` and ``spare_06`` would have had the
  router move other nets' wires on Via3 and above to make way, so the make file names ``spare_07``. The other 16
  cells of ``spare_07`` and the other 26 clusters stay spare, tied as before.
- Both flops keep their leaf of the ``clk_core`` tree and their scan data and scan enable tied low. They are
  unscanned functional flops: stitching them in would change the tester's chain order. The scan checks name them
  apart from the unused spares. ``FIFO_ERROR`` takes its reset from a flags reset leaf with room under the fanout
  limit of 8, and the copy from the link fault register's own leaf.
- Metal revision bit 0 moves from its ``tielo`` to its ``tiehi`` cell. Only the stub at the tie pair changes.
- Masks. The change opens Metal1, Via1, Metal2, Via2 and Metal3, and no other. Touched nets whose wiring lies in these
  layers are routed with that range, and the router adds only the new branches. The revision bit's net, which reaches
  Metal5, keeps its own range, and only its stub changes. Before routing the script lists every touched net with the
  layers of its base wiring.
- Fill. The database fill of Metal1 to Metal3 is taken out and drawn again with the rules of these three layers,
  which moves it only around the new wires. The GDS fill draws Metal1 and Metal2 again and keeps the base's Activ,
  GatPoly and Metal5 fill.

Revision 2
~~~~~~~~~~

Revision 2 is a new set of base layers with the function of release 1.1.1 and two faults of it fixed. Both levels
are laid out again with the floorplans, grids, clock trunk, spare placement and flow of release 1.1, with one step
added after the top's routed ECO (section SRAM input hold).

- ``FIFO_ERROR`` is in the top's RTL (``lumi_core_regs``), with the same behaviour at the pins as the metal change.
  ``REVISION`` reads ``0x00000200``: base revision 2 from the RTL and metal revision 0, with all eight tie pairs back
  at their ``tielo`` cells. Every spare cluster of both levels is unused again.
- The partition learns of a swap from ``smp_buffer`` between crossings (section Periods).
- Each SRAM access is started by the macro enable alone. The two-port histogram SRAMs have port A's read enable and
  port B's write enable tied high, and the per-bunch SRAMs take their read enable as the inverse of their write
  enable. The macro ignores both enables while its macro enable is low, so the function is unchanged. The access
  condition of the SRAMs' power model is then the macro enable itself, and power analysis counts each access of a
  two-port SRAM once. With the enables driven alongside the macro enable, it took the two enables as independent
  and counted the product of their duties, which gave 8.82 mW for a partition's two SRAMs against 13.64 mW counted
  from the accesses.
- The single-port SRAMs' power model also has a state for each combination of write and read enable. Power
  analysis takes those two pins as independent even where one is the other's inverse, so a write still counts as
  its duty times itself, and no tie of the enables of a port that both reads and writes avoids it. The per-bunch
  SRAMs' figure in release 1.2's power baseline is therefore 14.6% under the count of their accesses times the
  Liberty energies, and that count stands in for it.

Power
-----

Power is quoted for the operation case, on which both levels' workload runs are built:

- a crossing every 2.5 cycles on average (2 and 3 cycles apart in turn), with no dead time;
- pedestal-level codes in most channel samples, so that 76% to 92% of a channel's increments land in the channel's
  previous bin;
- about one hit per crossing over the 16 channels;
- a fixed ``HIST_SHIFT`` (7 in quadrants 1 and 3, 8 in quadrants 0 and 2; the partition bench takes quadrant 0's);
- partition inputs held between crossings as the top's alignment registers hold them.

Power is taken over the workload run's steady window, after configuration and the first clear and before read-out,
at both levels. The top adds each partition at its own run's figure over that window. The chip figure is quoted with
the correction for the bidirectional ADC pads beside it, since power analysis counts the pads of ``adc_ch02`` and
``adc_ch03`` as driving their pins, which they do only in shift mode.

Cell counts
-----------

These are estimates before the first synthesis, with ``LANES`` = 4.

.. list-table::
   :header-rows: 1

   * - partition block
     - flops
     - other cells
   * - phase correction tables (4 x 64 x 6 bits), write enables, data path and bus read selects
     - 1,540
     - 4,900
   * - linearization, pedestal, gain
     - 400
     - 3,400
   * - phase dividers
     - 1,080
     - 2,300
   * - hits, summary, bin select
     - 180
     - 750
   * - histogram read-modify-write and hold delay cells
     - 230
     - 720
   * - ports, registers, bus slave, clear engines
     - 380
     - 500
   * - total
     - 3,810
     - 12,570

That is about 16,400 cells, and about 17,000 once the withdrawn gates are rebuilt from smaller ones. Each lane less
takes about 1,800 cells from the arithmetic rows and adds one cycle of summary latency.

.. list-table::
   :header-rows: 1

   * - top block
     - flops
     - other cells
   * - DDR capture, 8 x 130-bit FIFO and its read select
     - 1,300
     - 1,000
   * - alignment (8 codes per channel, one 8-way select) and ``smp_`` registers
     - 1,150
     - 900
   * - bunch and period counters, summary combine, bunch number queue
     - 450
     - 600
   * - per-bunch read-modify-write, 8 banks
     - 650
     - 1,400
   * - SRAM hold delay cells
     - 0
     - 1,140
   * - registers, readout select, SPI target, bridge, interconnect
     - 650
     - 1,500
   * - total
     - 4,200
     - 6,540

That is about 10,700 cells, which we round to 11,000. The tree and repair add 15 to 20% at both levels after
synthesis.

Cell list
---------

Only the lot-qualified subset of ``sg13g2_stdcell`` may ship. A script builds the list at every build from the cell
names in the installed kit's Liberty and only removes cells. We build it rather than keep a typed list because the
kit is installed, not part of the repository, and its cell set can change between versions. The rules are by class,
so a new cell of a withdrawn class is removed too, and the same list feeds synthesis, placement, the tree and every
repair. The script stops when the kept delay cell or a clock gate is missing from the kit. In the installed kit it
withdraws 18 of 84 cells.

.. list-table::
   :header-rows: 1

   * - withdrawn
     - cells in the installed kit
   * - four-input NAND, NOR, AND and OR
     - ``nand4_1``, ``nor4_1``, ``nor4_2``, ``and4_1``, ``and4_2``, ``or4_1``, ``or4_2``
   * - four-input mux
     - ``mux4_1``
   * - AOI and OAI with three or more inputs in one stack
     - ``a221oi_1``
   * - latches outside the clock gate
     - ``dlhq_1``, ``dlhr_1``, ``dlhrq_1``, ``dllr_1``, ``dllrq_1``
   * - drive-1 inverters and buffers
     - ``inv_1``, ``buf_1``
   * - every delay cell but one
     - ``dlygate4sd1_1``, ``dlygate4sd2_1``

We keep ``sg13g2_dlygate4sd3_1`` because it gives the most delay for its area (0.54 ns at slow, 0.24 ns at fast), and
the SRAM hold repair needs it in every SRAM input. Clock nets use only ``sg13g2_slgcp_1`` and ``buf_4``, ``buf_8``,
``buf_16``, ``inv_4``, ``inv_8`` and ``inv_16``. Every netlist the flow writes is checked against the list and the
count of withdrawn cells is reported at each stage. It must be zero.
