lumi_top clock trunk, first run
===============================

The ``clk_core`` tree of the chip top was the tree builder's own, from the north pad to every sink. This run
replaces its upper levels with the trunk that the specification plans (section Clock trees) and measures the tree
before and after with ``make clock-report-top`` (``scripts/clock_report.tcl``), which reads the routed layout at
the slow corner with the partition's slow timing view and extracted wires.

The layout before was built from commit cf9c170 at ``THREADS=4`` in a build folder of its own. Its clock report is
identical to the one read from the layout that the second whole sign-off ran on. The layout after is that of commit
960de34 (the trunk of 174af83 with the routed ECO of 960de34), built at ``THREADS=8``.

Cause of the old tree
---------------------

- The tree started 1.1 mm from the pad. The tree builder builds nothing on the pad's own net (CTS-9354) and
  put its root at (1747, 2196), at the top of the centre square, so the pad cell drove the whole north arm
  unbuffered. The root's input switched at 1.455 ns with a slew of 440 ps.
- The builder balanced every sink from that one root. The partition clock pins count with the insertion delay
  of the partition's view (about 1.0 ns at slow), and the registers behind the three clock gates count with the
  gate and its tree. The builder reached that balance by padding. Three buffers in a row stood within 130 um
  just below the root. Ten ``buf_4`` in a row stood within 20 um of (2210, 2170) ahead of the ``u_summary``
  registers, about 1.35 ns in all. The paths to the partition pins ran south to (1869, 1840) and back north.
- The result was 707 buffers, 127 of them with a single load, 12 to 13 levels to the partition pins, 18 to 20
  to the registers, partition pins at 3.47 to 3.60 ns and top registers at 4.52 to 4.89 ns. The partition pins
  lay 0.130 ns apart, more than the 0.1 ns that the specification allows, and the report fails on that layout.

New structure
-------------

``flow/lumi_top/clock_trunk.tcl`` runs as the tree step's ``PRE_CTS_TCL`` and finds the pad, partitions, bank
pairs and clock gates by query. It places these ``buf_16`` and ``buf_8`` cells, all kept from repair:

- one in the north pair's strip (in its fence), driven by the pad, since the north mouth takes no cells,
- one at the top of the centre square and one at its centre,
- an H from the centre to a ``buf_8`` 40 um inside each partition's inner corner, which drives that partition's
  clock pin alone,
- a cross from the centre to a ``buf_8`` tap in each bank pair's strip at its SRAM clock pins,
- a tap at the centre for the other free registers, and one tap at the centre for each clock gate.

Each sink moves to its tap. A sink within a bank pair's outline goes to that pair's tap, so that both SRAM clock
pins hang on the pair's tree. The tree builder gets the bank and centre taps, the nets behind the gates and the
nets of ``clk_adc`` and ``clk_spi`` as ``-clk_nets``, so it builds trees only below the taps. It balances each tap's
tree alone, not one tap against another, and left the bank trees 0.3 to 0.6 ns shorter than the centre's.
``flow/lumi_top/trunk_balance.tcl``, sourced in ``cts.tcl`` once the constraints are read again, puts ``buf_4``
cells ahead of each register tap until its mean arrival is within half a buffer of the latest tap. At the tree
step it added 13 of them.

A first build of the trunk took the bank pairs' strips alone as their outlines. The clock pins of the SRAMs lie
just inside the SRAMs, so they fell to the centre tap, and after routing an SRAM of the south pair was clocked
0.47 ns after its input registers. Sign-off then failed hold at its inputs (-0.117 ns, 8 to 23 ends for each corner),
which the outline rule mended.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (slow corner, routed, extracted)
     - before
     - after
   * - partition clock pins u_quad0 to u_quad3
     - 3.467, 3.505, 3.465, 3.595 ns
     - 2.221, 2.217, 2.216, 2.220 ns
   * - partition clock pin spread (limit 0.1 ns)
     - 0.130 ns, FAIL
     - 0.005 ns, PASS
   * - free registers, min / max / mean (1,357)
     - 4.520 / 4.888 / 4.744 ns
     - 3.178 / 3.595 / 3.407 ns
   * - register spread
     - 0.368 ns
     - 0.417 ns
   * - registers after partition pins, on the means
     - 1.236 ns
     - 1.188 ns
   * - SRAM clock pins, min / max (8)
     - 4.533 / 4.743 ns
     - 3.167 / 3.492 ns
   * - registers behind clock gates, min / max (1,523)
     - 4.651 / 4.875 ns
     - 3.354 / 3.443 ns
   * - depth, buffers and inverters from the pad
     - 20
     - 14
   * - buffers and inverters, with a single load
     - 707, 127
     - 628, 80
   * - sign-off setup slack, functional / shift
     - +1.134 / +2.797 ns
     - +1.374 / +2.749 ns
   * - sign-off hold slack
     - +0.079 ns
     - +0.090 ns
   * - sign-off clock-pin slew (typical), clock skew
     - 57.1 ps, 0.571 ns
     - 54.9 ps, 0.766 ns
   * - global route, tracks over the adjusted capacity
     - 12 (last recorded route)
     - 3, on 3 gcell edges, none short of tracks

The sign-off figures before are those of the second whole sign-off, whose layout gives the same clock report as
the layout before. Those after come from ``signoff run signoff/lumi_top.toml --only timing,placement,routing,antenna``
on the layout after, in which slack, clocks (19 of 19), constrained, sdc, exceptions, placement, routing and antenna
pass and electrical has only the shift-mode scan-out load open (runs/top_ports_1.rst).

Report lines of the layout after::

    partition clock pins: spread 0.005 ns, mean 2.218 ns, limit 0.100 ns
    registers ahead of partition clock pins: 1.188 ns on the means
    tree: 628 buffers and inverters, 80 with a single load, 3 clock gates, depth 14
    PASS partition clock pins

The report failed as it should on two bad inputs: the layout before (status 1, spread 0.130 ns), and
``make test-clock-report-top``, which puts two ``buf_4`` ahead of ``u_quad1``'s clock pin in the tree step's
layout (status 1, spread 0.295 ns on the first build of the trunk).

Rounds after the first trunk
----------------------------

- The first trunk failed sign-off's ``port_skew/func/slow_1p08V_125C/clk_adc`` with 0.798 ns against at most 0.7485
  ns, with 65 of the 130 capture registers over (``u_receive.u_capture.rise_bits[39]`` at 1.503 ns against a mean
  of 2.301 ns). With ``-clk_nets`` the tree builder no longer balances the trees behind the eight FIFO slot gates
  against the other ``clk_adc`` registers, and the slots' 1,040 registers pull the mean late. ``clk_adc`` now has
  the same structure as ``clk_core``: a ``buf_16`` in the south pair's strip feeds a tap at the slot gates and a
  tap for every other sink, and the balance step evens the two (1 buffer). The balance counts a register behind a
  clock inverter by its pin's falling arrival; counted by its rising one, the capture registers' mean read 8.1 ns.
  Sign-off's port skew for ``clk_adc`` is now within its limit at every corner and clocks passes 19 of 19.
- The first trunk gave each net the name of the cell that drives it. Sign-off's extraction then left 23 nets
  without parasitics (``clk_trunk_adc_tap_free``, ``clk_trunk_arm_0`` and 21 more), since a Verilog module has one
  name space for nets and instances. The trunk's nets are now named ``clknet_trunk_*``, and parasitics pass.
- After routing, one bank register's output read 304.8 fF against its 300 fF limit at the slow corner. The routing
  stage now ends with a scripted ECO (``flow/lumi_top/route_eco.tcl``): it extracts the routed nets, repairs every
  driver over 89% of its capacitance limit, repairs hold with 50 ps in hand, legalizes only the new and resized
  cells and routes only their nets again. Without the hold repair, the stronger driver left the SRAM data input
  behind it 31 ps short of hold at the fast corner. The ECO changed 390 cells (2 for capacitance, 373 hold
  buffers) and routed 665 nets again with no router violation.

Weak points and what was not checked
------------------------------------

- The trunk balance is judged on wires estimated from the placement. After routing the top's registers end 1.19 ns
  after the partition pins on the means, against the view's insertion delay of about 1.0 ns.
- The ECO's hold repair added 373 buffers where three endpoints missed, because it lifts every endpoint under its
  50 ps margin on the nominal extraction.
- The pad still drives the north arm down to the north strip unbuffered (about 700 um), since the north mouth
  takes no cells. The first trunk buffer's output switches at about 1.57 ns.
- The SRAMs' clock pins were not checked to share a leaf buffer with their DOUT registers.
- The report's latencies are late arrivals with derates on the flow's extraction. Sign-off's own mean
  ``clk_core`` arrival at the slow corner reads 2.373 ns on the same layout.
