Glauconite-LUMI integration
===========================

``lumi_quad`` holds one quadrant of four channels with its two histogram SRAMs. It is hardened once and placed four
times in the corners of ``lumi_top``, mirrored so that its inner edges face the centre of the die. The top drives
it only from registers on ``clk_core`` and the interconnect, clocks it from its own ``clk_core`` tree, and powers
it from TopMetal2. Sizes, budgets and the reasons behind them are in the Glauconite-LUMI specification. Port
functions are in the Glauconite-LUMI interface, section Partition ports.

Views
-----

Every view is built from the routed partition.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - LEF
     - outline (a whole number of 0.48 um sites wide and 3.78 um rows tall), signal pins on Metal2 (S edge) and
       Metal3 (E edge), obstructions over Metal1 to Metal5 across the outline, VDD and VSS pins on TopMetal1
   * - Liberty
     - one file per corner: ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``. Each is written in a
       session with only that corner loaded, from the partition's constraints without their driving cells. With
       several corners loaded, the fast view takes the slow clock-to-output and hides hold misses at the top. The
       SRAMs are timed with the kit's ``fast_1p32V_m55C`` view at the fast corner.
   * - GDS
     - the routed partition, with the kit's SRAM layouts merged in.
   * - netlist
     - the routed Verilog netlist with both scan chains stitched, for gate-level simulation, equivalence and flat
       timing
   * - SPEF
     - one per corner (maximum RC at slow, minimum at fast, nominal at typical), for flat timing
   * - SDC
     - the partition's constraints, for the modes ``func`` and ``shift``

The top's sign-off reads the partition through its Liberty views and does not time the paths inside it. Flat
timing covers them, one corner per session, with both levels' netlists and each copy's SPEF read at its instance
path.

Ports
-----

Every partition output comes from a register, and every input is registered before at most one level of gating. The
top keeps the same rule on its side.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - top side
   * - ``clk_core``
     - E, 2 to 6 um from the inner corner
     - a leaf of the top's ``clk_core`` tree, early by the partition's insertion delay
   * - ``rst_n``
     - E
     - the top's core reset synchronizer (bypassed in test mode), through a buffer tree to all four partitions
   * - ``axi_phase``
     - E
     - the top's phase register, the same one that enables the ``clk_axi`` gate
   * - ``s_axi_*``
     - E
     - interconnect target ``2 + q``, driven from and captured by registers on ``clk_axi``
   * - ``smp_*``
     - S
     - registers in ``lumi_core``. Partition ``q`` takes bits ``[32q+31:32q]`` of ``smp_code`` and ``smp_next``,
       the other ``smp_`` signals go to all four.
   * - ``sum_*``
     - S
     - registers in ``lumi_core`` (summary combine)
   * - ``scan_en``, ``test_mode``
     - S
     - their pads, through a buffer tree
   * - ``scan_in``, ``scan_out``
     - S
     - the last flop of a top chain segment, and a scan-out pad (section Scan chains)

The ports lie within about 250 um of the inner corner at a 2 um step. In every placement the partition's own E edge
faces the north-south arm and its own S edge the east-west arm.

The bus port runs on ``clk_core`` and samples its inputs and changes its outputs only at the end of a cycle in which
``axi_phase`` is high, which is a ``clk_axi`` edge. The top therefore times every path between the interconnect's
``clk_axi`` registers and the partition's registers in one ``clk_core`` cycle. That is tighter than the transfer
needs, and no multicycle path is declared for it.

Port budgets
~~~~~~~~~~~~

The partition is closed with input and output delays of 40% of the period at every port, counted from the mean
clock arrival at its registers. The minimum delays are 0, so no hold credit is taken from the top's clock to output.

.. list-table::
   :header-rows: 1

   * - mode
     - period (ns)
     - input and output delay, maximum (ns)
     - minimum (ns)
   * - ``func``
     - 9.98
     - 3.99
     - 0
   * - ``shift``
     - 40.0
     - 16.0
     - 0

The top must therefore bring each input from its launching register to the partition pin, and each output from the
pin to its capturing register with setup, within 3.99 ns of the partition's mean clock arrival. Registers on either
side of a port are clocked within 300 ps of that mean, which is what the sign-off's clock check allows at a port.
Hold across the boundary is repaired at the top.

Supply
------

VDD and VSS are vertical TopMetal1 straps, 2.2 um wide, with a strap of each net every 75.6 um. Every strap is a pin.
The top joins them with its horizontal TopMetal2 straps at every crossing and adds nothing else to the partition's
grid. The partition holds its static drop to 1.0% from these pins, and the top holds its own to 2.0% up to them
(specification, section Power grid).

The partition's straps cover about 6% of its area, so the die's TopMetal1 density (25% to 70%, the kit's TM1.c and
TM1.d) has to come from the top's own straps and fill, and likewise for TopMetal2.

Placement
---------

.. list-table::
   :header-rows: 1

   * - instance
     - corner
     - orientation
     - own E edge faces
     - own S edge faces
   * - ``u_quad0``
     - NW
     - R0
     - north arm
     - west arm
   * - ``u_quad1``
     - NE
     - MY
     - north arm
     - east arm
   * - ``u_quad2``
     - SE
     - R180
     - south arm
     - east arm
   * - ``u_quad3``
     - SW
     - MX
     - south arm
     - west arm

Each copy is placed with its origin on the 0.48 x 0.42 um track grid, so that its pins land on the top's Metal2
and Metal3 tracks in every orientation. Each copy is 28 to 29 um from the SRAM pairs beside it, which leaves the
channels free for routing.

Clock
-----

The partition's Liberty view gives the ``clk_core`` latency from its pin to its registers at each corner (about
1 ns at slow as a first figure). The top's tree reaches each partition pin earlier by that latency, so that the
partition's registers and the top's are clocked together. The balance is made against the views of the routed
partition at both corners, never against an abstract taken before routing, whose latency can differ. The flat timing
run confirms it.

Scan chains
-----------

Chain ``i`` runs from pin ``i`` of the scan inputs (``adc_ch00``, then ``adc_ch01``) through segment ``i`` of the
top's registers and then through the partition's own chain ``i mod 2`` to pin ``i`` of the scan outputs
(``adc_ch02``, then ``adc_ch03``).

.. list-table::
   :header-rows: 1

   * - chains
     - scan input pads
     - partition
     - scan output pads
   * - 0, 1
     - ``adc_ch00[0]``, ``adc_ch00[1]``
     - ``u_quad0``
     - ``adc_ch02[0]``, ``adc_ch02[1]``
   * - 2, 3
     - ``adc_ch00[2]``, ``adc_ch00[3]``
     - ``u_quad1``
     - ``adc_ch02[2]``, ``adc_ch02[3]``
   * - 4, 5
     - ``adc_ch01[0]``, ``adc_ch01[1]``
     - ``u_quad2``
     - ``adc_ch03[0]``, ``adc_ch03[1]``
   * - 6, 7
     - ``adc_ch01[2]``, ``adc_ch01[3]``
     - ``u_quad3``
     - ``adc_ch03[2]``, ``adc_ch03[3]``

- The partition's chains are stitched in its own flow (1,428 and 1,427 flops) and the top never restitches them.
- A top segment starts with negative-edge flops, if it has any, and passes through a falling-edge flop of the sending
  clock wherever it moves from one clock pin's tree to another. It ends on a ``clk_core`` register, so that the hop
  into the partition stays within one tree.
- The top balances its eight segments so that the eight chains are of about equal length.
- No segment ends on the first stage of a synchronizer.

Each flow writes the order of its chains when it stitches them, after the first global placement:
``build/lumi_quad/results/scan_chains.txt`` for the partition's two chains and
``build/lumi_top/results/scan_chains.txt`` for the top's eight segments. A chain is listed as a line ``chain N``, a
line ``in`` with its scan input, one line per flop in shift order (``flop``, or ``hop`` for a hop flop, with the
instance name as the routed netlist spells it) and a line ``out`` with its scan output. A top segment starts at its
scan-in pin and ends at the partition pin it enters (``u_quad0/scan_in[0]``), where the partition's list for that
chain goes on. Later stages resize the flops and buffer the chains but keep the flops' names, and the scan shift
simulation checks both lists against the routed netlists.

Pad ring
--------

The ring uses the kit's ``sg13g2_IOPad`` cells (80 x 180 um) with ``sg13g2_Corner`` cells, 38 slots a side.

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
   * - north
     - ``clk_core``, ``rst_n``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, ``scan_en``,
       ``test_mode``
   * - south
     - ``adc_clk`` in the middle, ``adc_orbit``, ``adc_ch05[3:2]`` to ``adc_ch10[1:0]``
   * - west
     - ``adc_ch00`` to ``adc_ch04``, ``adc_ch05[1:0]``
   * - east
     - ``adc_ch10[3:2]`` to ``adc_ch15``

- Inputs use ``sg13g2_IOPadIn``. ``adc_ch02`` and ``adc_ch03`` use ``sg13g2_IOPadInOut16mA``, enabled by ``test_mode`` and
  driven by the scan outputs. ``spi_miso`` and ``irq`` use ``sg13g2_IOPadOut16mA``.
- Core supply pads (``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``) and I/O supply pads (``sg13g2_IOPadIOVdd``,
  ``sg13g2_IOPadIOVss``) fill the remaining slots on every side. Their number follows from the top's drop analysis.
  Supply pads that would abut another pad get an I/O filler between them.
- Signal pads sit as close as possible to the mouth of their arm, where the capture registers and the SPI target
  are. Wires from pads beside a partition run in the gap between the pad ring and the core.

What the top must not do
------------------------

The top must never:

- rotate an SRAM (R90, R270 or their mirrors), at either level, because its Metal4 supply pins would then run
  parallel to the Metal5 stripes with no via between them,
- place a partition in any orientation other than its own in the table above,
- cross a partition except on TopMetal1 between its straps, or put a cell, wire, via or fill below TopMetal1 inside
  its outline,
- join the partition's supply other than from TopMetal2 to its TopMetal1 pins,
- drive a partition input from logic, or put anything but buffers and inverters of the ``clk_core`` tree on its
  clock pin,
- leave more than 30 um between a partition and a neighbouring partition or SRAM,
- run a TopMetal2 line wider than 5 um within 5 um of another for more than 50 um (TM2.bR).

The partition's abstract carries no antenna figures, so the top places an ``sg13g2_antennanp`` beside each of the
partition's input pins and beside each gate that a partition output drives.
