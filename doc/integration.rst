Glauconite-LUMI integration
===========================

``lumi_quad`` holds one quadrant of four channels with its two histogram SRAMs. It is hardened once and placed four
times in the corners of ``lumi_top``, mirrored so that its inner edges face the centre of the die. The top drives
it only from registers on ``clk_core`` and the interconnect, clocks it from its own ``clk_core`` tree, and powers
it from TopMetal2. Sizes, budgets and the reasons behind them are in the Glauconite-LUMI specification. Port
functions are in the Glauconite-LUMI interface, section Partition ports.

Hand-off
--------

``make handoff`` collects what chip integration receives into ``build/handoff``, one folder for each level. It first
brings both levels up to date with the tree (``make views-quad``, then ``make fill-top`` in a make of its own, so
that the top reads the partition's own views), and then writes or copies every file from the final routed database
of each level (``6_final``). The routed databases of both levels stand under ``base/`` as the start of the next
metal-only change, and ``base_digests.txt`` gives their SHA-256. It judges nothing but the withdrawn cells, so a
hand-off stands on the ``make signoff`` run of the same commit. Nothing under ``build/`` is committed.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - content and how it is made
   * - ``<level>.gds``
     - both
     - The partition's routed GDS, with its Metal5 fill and the kit's SRAM layouts merged in. The top's filled
       GDS, which holds the partition, SRAM, pad and bond-pad layouts and both steps of the top's fill (section
       Fill).
   * - ``<level>.v``
     - both
     - The router's ``write_verilog`` of the final database, without the cells that carry no signal (fill, decap
       and antenna cells, I/O fillers and corners, bond pads). The supply pads stay. It equals the flow's own
       ``6_final.v`` at both levels. The partition's netlist has both scan chains stitched.
   * - ``<level>_supply.v``
     - both
     - ``write_verilog -include_pwr_gnd`` of the same database, with every instance and its supply connections.
   * - ``<level>_<corner>.spef``
     - both
     - One file per corner, extracted by OpenROAD from the final DEF with the platform's rules (see Corners). The
       partition's are the flow's own from ``make views-quad``. The top's are extracted in the same way, with the
       partition as a LEF abstract, so they hold the top's nets only.
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - both
     - The constraints of one mode, read by the router with that mode selected and written back with
       ``write_sdc`` (see Modes).
   * - ``<level>.sdc``
     - both
     - The project's constraints file as it stands. It selects its mode from the environment variable
       ``SIGNOFF_MODE``.
   * - ``<level>_cells.csv``
     - both
     - Every cell used in the final database with its instance count, and whether it appears in ``<level>.v``.
   * - ``reports/cells.<stage>.rpt``
     - both
     - The withdrawn-cell report of each stage from synthesis to the final netlist, 16 per level. Each ends in
       ``PASS`` or ``FAIL`` and is written again by ``make handoff``, which stops on a withdrawn cell.
   * - ``base/<level>.def``, ``base/<level>.odb``
     - both
     - The final routed database (``6_final``) in DEF and in the router's own format, the start of a metal-only
       change. ``base_digests.txt`` beside the level folders gives their SHA-256.
   * - ``lumi_quad.lef``
     - partition
     - Outline (a whole number of 0.48 um sites wide and 3.78 um rows tall), signal pins on Metal2 (S edge) and
       Metal3 (E edge), obstructions over Metal1 to Metal5 across the outline, VDD and VSS pins on TopMetal1.
   * - ``lumi_quad_<corner>.lib``
     - partition
     - One timing model per corner, each written in a session with only that corner loaded, from the partition's
       constraints without their driving cells and with that corner's SPEF. With several corners loaded, the fast
       view takes the slow clock-to-output and hides hold misses at the top.

``build/handoff/MANIFEST`` is a CSV file that lists each file with the stage and source it came from, the commit
(``git rev-parse HEAD``), whether the tree differed from that commit, and its SHA-256. Where the tree was dirty,
``tree_status.txt`` beside it holds ``git status --porcelain`` of that moment.

The top has no LEF or Liberty view of its own, since it is the chip.

Spare cells and the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both levels carry clusters of spare cells for a later change in metal alone (Glauconite-LUMI specification, section
ECO resources). Their cells are named ``spare_NN_role`` and appear in the netlists like any other cell, with every
data input on a tie cell of their cluster and every output open. The spare antenna diodes have an open pin and are
left out of ``<level>.v`` with the other cells that carry no signal. The partition's spares lie inside its outline
and under its abstract's obstructions, so the top sees nothing of them. The spare flops are clock sinks of each
level's ``clk_core`` tree and are in no scan chain.

The top's ``REVISION`` register (offset ``0x38``) reads ``0x00000200`` in this release: base revision 2, metal
revision 0. The metal revision is drawn from eight pairs of tie cells (``u_core.u_regs.u_metal_revision.g_bit[i]``),
which are locked and marked dont_touch. A metal-only change of either level raises it.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - cells and SRAMs
     - pads
     - capacitance in the SPEF
   * - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_3p0V_125C``
     - nominal times 1.12
   * - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - ``typ_1p2V_3p3V_25C``
     - nominal
   * - ``fast_1p32V_m40C``
     - ``fast_1p32V_m40C``, SRAMs ``fast_1p32V_m55C``
     - ``fast_1p32V_3p6V_m40C``
     - nominal times 0.88

The platform's extraction rules hold the nominal corner alone, so the slow and fast SPEF scale its ground and
coupling capacitance after extraction and keep its resistance, as sign-off does. Setup is judged at the slow corner
and hold at the fast and slow corners (Glauconite-LUMI specification, section Budgets).

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``SIGNOFF_MODE``
     - clocks
     - ``scan_en``, ``test_mode``
   * - functional
     - ``func``
     - ``clk_core`` 9.98 ns, ``clk_axi`` every second ``clk_core`` edge, ``clk_adc`` 24.95 ns, ``clk_spi`` 100 ns
     - held at 0
   * - shift
     - ``shift``
     - every clock pin at 40 ns, in phase
     - held at 1

The partition has ``clk_core`` alone. The mode files are written with the slow corner's Liberty, and set every
clock propagated. The partition's port delays count from the register whose ``clk_core`` arrival lies nearest the
mean of all its registers (section Port budgets). In the written file that register is resolved at the slow
corner with its SPEF and named with ``-reference_pin``. Sign-off reads the source file and resolves the register in
its own sessions, so the source file stays the reference.

The layout flow reads the same file without ``SIGNOFF_MODE``. It then times the functional mode with ``scan_en``
and ``test_mode`` free, so that the shift paths get hold repair, and bounds ``scan_en`` at the top to one shift
period. That flow mode is not handed off.

Use of the partition at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Synthesis and layout of the top read the partition's LEF and its slow and fast Liberty views, copied to
  ``build/lumi_top/quad_views``. Until the routed partition's views exist, the top falls back to a LEF of the
  placed partition and Liberty from the port budgets, which no result may stand on.
- The flow merges the partition's GDS into the top's GDS, and the top's sign-off reads its LEF, GDS and all three
  Liberty views. It does not time the paths inside the partition.
- Flat timing covers them (``make flat-timing``), with setup at the slow corner and hold at the fast corner in
  sessions of their own for each mode, and with both levels' netlists and each copy's SPEF read at its instance
  path. It takes the partition's netlist and SPEF from the partition's sign-off run when these are newer
  than the routed layout, and from the flow otherwise.
- The top's scan shift simulation runs the top's routed netlist with the partition's routed netlist in place of
  each copy. The top's equivalence check treats the partition as a black box.

Fill
~~~~

Each level fills its own area. Nothing of the top's fill lies below TopMetal1 inside a partition's outline.

- The partition fills Metal5 in its flow's fill stage (``6_1_fill``, rules in ``flow/lumi_quad/fill.json``):
  3 um squares, then 1.5 um squares in what they leave, 1.2 um apart, 1 um from every other Metal5 shape and 1 um
  inside the outline. They stand in its final database, in its DEF's ``FILLS`` section and on datatype 22 of its GDS,
  and so in the copy of that GDS that the top merges. Metal5 is the one layer below TopMetal1 that the partition
  leaves under the kit's 25% window minimum on its own (9.7% of its area); with the fill it holds 40%. Its other
  layers stay as routed: the chip's windows over the partitions pass on them without fill. The partition's abstract
  and its three Liberty views did not change with the fill (byte-identical), since the abstract blocks Metal1 to
  Metal5 across the whole outline and the extraction reads wires alone.
- The top's flow fill (stage ``6_1_fill``) puts metal squares on Metal1 to TopMetal2 by the platform's fill rules,
  outside the partitions, whose abstract blocks Metal1 to Metal5 across their outlines. After the flow has written
  the GDS, ``make fill-top`` adds Activ, GatPoly, Metal1, Metal2 and Metal5 squares in the GDS's top cell alone, on
  datatype 22. It keeps its front-end fill 1.5 um from every cell outline and 12 um from the bond pads, keeps all
  its metal fill out of the partitions, and keeps its Metal1 and Metal2 fill out of the SRAMs. Its Metal5 fill
  covers the top's SRAMs, which have no Metal5 of their own, 0.42 um from every other Metal5 shape.
- ``make fill-top`` then checks the result twice: the project's density estimate of every layer in 800 um
  windows, and the keep-out check (``flow/lumi_top/fill_keepout.py``), which counts the top's fill shapes below
  TopMetal1 that overlap a partition outline and fails on any.

Metal-only change 1 (release 1.1.1) redrew its fill on Metal1 to Metal3 alone and kept the fill of every other
layer box for box. Its fill step and mask check stay at that release's commit and are not part of revision 2's
build.

No timing of either level sees the fill, because the extraction reads wires alone. The top's typical SPEF,
extracted once from the final DEF as it stands and once with its ``FILLS`` section taken out, differed only in its
date line (hand-off trial at commit 275f208). For the partition, ``make check-fill-timing-quad`` bounds the fill's
effect: it extracts the routed partition once as it is and once with every fill square joined to a grounded net,
which adds at least as much capacitance to each wire as the floating squares do, and times functional mode with
the project's own extraction (setup at the slow corner, hold at the fast corner). In ``make signoff`` at commit
806e8d0:

.. list-table::
   :header-rows: 1

   * - check
     - corner
     - worst slack, wires alone
     - worst slack, fill grounded
     - change
   * - setup
     - slow
     - 0.2935 ns
     - 0.2328 ns
     - -61 ps, on the same endpoint (``forward_1[31]`` of the histogram's forwarding register)
   * - hold
     - fast
     - 0.0125 ns
     - 0.0138 ns
     - +1 ps

The grounded squares add 1.5% to the summed net capacitance (180.4 to 183.1 in the SPEF's unit at the slow
corner). The ten worst setup endpoints, all in the histograms' read and increment path, lose 20 to 62 ps each, and
``forward_1[28]`` (0.84 ns) enters the ten in place of an SRAM read-data register. The project's extraction reads
the worst setup slack 0.28 ns lower than sign-off's (0.574 ns at the slow corner), so against sign-off's figure the
bound leaves about 0.51 ns. Hold gains, since the added load slows the short paths too.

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

Power
-----

Power is sign-off's power check on the final netlist of each level with its extracted parasitics, over the steady
window of the level's workload run in the operation case (Glauconite-LUMI specification, section Power) at the
signed-off period. The figures below are revision 2's, from the release 1.2 record build (``runs/power_2.rst``),
with ``signoff/lumi_quad_power_fast.toml`` and ``signoff/lumi_top_power_fast.toml`` for the fast corner.

.. list-table::
   :header-rows: 1

   * - level
     - typical (1.20 V, 25 C)
     - fast (1.32 V, -40 C)
   * - ``lumi_quad``, each
     - 22.36 mW
     - 28.11 mW
   * - ``lumi_top`` with its four partitions (chip)
     - 124.02 mW
     - 155.60 mW
   * - of which the pads, VDD and IOVDD together
     - 7.57 mW
     - 9.37 mW
   * - chip without the bidirectional ADC pads
     - 116.80 mW
     - 146.60 mW

The top adds each partition at its own run's figure over the partition's window. At the typical corner the
partitions take 72.1% of the chip's power and their histogram SRAMs 45.0%. The SRAM figures rest on the
SRAMs' Liberty power and are estimates. The partition's equal our own count of its accesses within 0.7%; the top's
per-bunch SRAMs read 14.6% low, since the analysis takes their read enable, the inverse of the write enable, as
independent of it. The bidirectional pads of ``adc_ch02`` and ``adc_ch03`` are counted as if they drove their pins,
about 7.23 mW at the typical corner that the chip does not draw in functional mode; the last row takes them
out. Sign-off's IR drop used the typical figures, each partition at 22.36 mW, with the pads' own current left out.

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

Open items
----------

Both levels are signed off at release 1.2 (revision 2): the partition and the top gave ``SIGNOFF PASS`` in ``make
signoff`` from a clean checkout and again with the release bars (README, section Release 1.2). Sign-off's pending
list holds one row of the project's own, marked ``tool:``: the per-bunch SRAMs' power below. Release 1.1.1 (commit 9da278f) is the previous release and is rebuilt from its own commit.

Open points:

- The hand-off SPEF of both levels comes from the project's extraction, not from sign-off's own, and no SPEF models
  the fill. ``make check-fill-timing-quad`` and ``make check-fill-timing-top`` bound the fill of each level with
  the fill grounded (section Fill); floating fill and coupling across the partition's edge are in neither bound.
- The partition's mode files resolve the port budgets' reference register at the slow corner alone.
- The partition's Metal5 fill is drawn by the flow's fill stage and held in its DEF and GDS; the partition's
  sign-off DRC checks its rules but not density, which the top's DRC judges over the whole chip.
- At a release the partition's bit-25 mutant of the histogram's incrementer survives (29 of 30), since the main
  bench can't reach a count of 2^25 (Glauconite-LUMI verification, section Partition bench).
- The power analysis counts the top's per-bunch SRAMs 14.6% low, since it takes their write and read enables as
  independent, and overcounts the bidirectional pads (section Power). The first is sign-off's ``tool:`` row in
  ``signoff/pending``, with the project's own count of accesses standing in.
- Two clean builds of the same tree at 8 threads gave hand-off files of equal SHA-256 but for the GDS and SPEF of
  both levels. Every SPEF carries the date it was written. Two builds of the top's filled GDS, compared record by
  record, differ only in the dates of the library and structure headers.
- Sign-off times the cells with the flow platform's copy of the standard-cell Liberty (revision 0.1.3); the
  project's flat timing, its fill bounds and the partition's timing views read the kit's own (revision 0.1.4),
  which is 2% to 9% quicker at the fast corner on the top's SRAM write data paths. The top's flow has a hold step
  after its routed ECO that times the top with the kit's Liberty and puts a delay cell ahead of any endpoint under
  +0.04 ns (Glauconite-LUMI specification, section SRAM input hold); the partition has none, and its worst hold
  with the kit's Liberty is +0.041 ns in flat timing.
