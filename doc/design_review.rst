Glauconite-LUMI design review
=============================

The architecture was reviewed against the requirements before design work started. Every fault was shown with a
concrete failing case, and the architecture was changed to remove it. R1 to R11 come from the first review, R12 to
R16 from a second review of the changed architecture, E1 to E4 from a review of the ECO resources of release 1.1, M1
to M3 from a review of the first metal-only change (release 1.1.1), and P1 to P6 from a review of revision 2 and the
power recovery that follows it (releases 1.2 and 1.3). Section names refer to the Glauconite-LUMI specification and
the Glauconite-LUMI interface. The make targets named for M1 to M3 belong to release 1.1.1's build and run from its
commit (9da278f).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - After pedestal subtraction a pulse gives q(n) = 400 and q(n+1) = -2. An unsigned divider takes -2 for a large
       charge, the phase saturates at 63 and falls outside the in-time window, and roughly half of all isolated
       in-time hits are lost. 0/0 gives 63 as well.
     - serious
     - Both charges are clamped at zero before the divider. The phase is 0 when the clamped q(n+1) is 0, which
       covers 0/0, and 63 when only q(n) is 0 (specification, section Phase).
     - ``lumi_quad_tb +test=phase``: (400, -2), (200, 0), (0, 0), (-3, 50) and (952, 1) against the model.
       Sustained run with pedestal noise, hit efficiency against the model.
   * - R2
     - A quiet channel stays in one bin, and crossings 2 cycles apart read the word on the same edge that port B
       writes it. The 2P SRAM has no collision handling, so the write or the array can be disturbed, and the
       behavioural model does not show it. A host read of the active buffer meets the same conflict.
     - serious
     - The port-A read is suppressed when its address equals the port-B write address of the same edge, and the
       written count is forwarded to the increment. The host reads only the inactive buffer.
     - Assertion in ``lumi_hist_ram`` in every run. Sustained workload with every channel in one bin at the 2 and 3
       cycle spacing. ``lumi_quad_tb +test=forward`` and ``+test=readout``: histogram reads during traffic.
   * - R3
     - A link reset that clears only the FIFO write side, with both pointers at 5, leaves the read side seeing 11
       entries in an 8-deep FIFO. Eleven stale crossings are histogrammed and the bunch count slips without a flag.
     - serious
     - The link reset clears the whole FIFO and the capture in both domains. The write side is released first and
       the read side restarts from the synchronized write pointer. The datapath reset leaves the pointers alone and
       discards what is popped.
     - ``lumi_top_tb +test=link``: numbered crossings from the ADC model, each reset at every pointer
       value and in every cycle of a pointer update, then exactly the crossings written after release, in order.
   * - R4
     - With the SPI reset released through an SCK synchronizer, the first two SCK edges after ``rst_n`` are spent
       in the synchronizer and the first frame is decoded two bits late, so a read can turn into a write.
     - serious
     - No SCK synchronizer. The SPI shift logic is in reset while ``spi_cs_n`` is high or ``rst_n`` is low and
       leaves it when ``spi_cs_n`` falls. The host keeps ``spi_cs_n`` high while ``rst_n`` rises.
     - ``lumi_top_tb +test=spi`` and ``+test=resets``: release ``rst_n``, write ``SCRATCH`` in the first frame and read it
       back, also with ``rst_n`` released in each cycle of a frame.
   * - R5
     - No release arrives by the last orbit, so buffer A is force-cleared. A late release then clears buffer B,
       which holds the next period, still unread, and nothing is flagged.
     - serious
     - ``RELEASE`` carries the period number shown in ``PERIOD_NUMBER``. Only a matching release clears, and any
       other is ignored and sets ``STALE_RELEASE``.
     - ``lumi_top_tb +test=release``: 2-orbit periods, one release 100 cycles after the next swap and one
       during a forced clear. Counts kept, flag set.
   * - R6
     - After ``rst_n`` or a datapath reset the SRAMs hold power-up contents (X in a four-state simulation), which
       are added into the first period, and the first period ends in a false overrun.
     - serious
     - Both buffers of every SRAM are cleared (1,024 cycles) before crossings are accepted. The first period starts
       at the next orbit marker and raises no overrun.
     - ``lumi_top_tb +test=init`` (random start; four-state in the simulator of ``tools/``): SRAMs at X, ``rst_n``, one 2-orbit period, every word read
       back free of X and equal to the model, no overrun. Again with ``DP_RESET`` in mid-period.
   * - R7
     - An L of rotated SRAMs needs 1,131 um, while 56% gives a 1,104 um side. A partition that is not square makes
       the arms of the cross differ by 109 um, and the 30 um channel limit then leaves a 60 um range for the arm
       width.
     - serious
     - The outline is sized from the synthesized area at 56% and the SRAMs are fitted to it as an unrotated facing
       pair (685.5 x 840.7 um). The top pairs are unrotated too. The arms are 773 and 815 um and the partition is
       21 um taller than wide (specification, section Floorplan).
     - The partition floorplan script stops when the SRAM block with its halo does not fit. CI floorplan check of
       utilization at placement and of the eight partition-to-SRAM channels in the top DEF (not yet written).
   * - R8
     - A rotated SRAM turns its Metal4 supply pins horizontal, parallel to the horizontal Metal5 stripes, so
       ``VDDARRAY!`` stays open or nearly so. Grid and LVS fail at both levels.
     - serious
     - No SRAM rotates at either level. Metal5 stripes cross their Metal4 pins in a macro grid.
     - Via count on every SRAM supply pin after the partition's grid, failing on zero, and ``check_power_grid`` on
       VDD and VSS (the top's checks are not yet written). ``signoff run --early`` on the placed partition and top.
   * - R9
     - The first read bit is due 50 ns after the last address bit. The bus read through the synchronizer, the
       interconnect and a port-A slot takes at least 120 ns, and about 1 us during a run of 2-cycle crossings.
     - minor
     - Read frames have a fixed 16-cycle dummy field between address and data. The worst wait is about 1.3 us
       against its 1.6 us (specification, section Readout time).
     - ``lumi_top_tb +test=marker`` and ``+test=spi``: single and burst reads at 10 MHz SCK during a run of 2-cycle
       crossings, and a write frame with ``spi_cs_n`` raised 50 ns after the last SCK edge.
   * - R10
     - An orbit marker or an offset write reloads the bunch count from 1001 to 5. Both are in bank 1, two cycles
       apart, so a read and a write meet on one single-port bank.
     - minor
     - The counter never reloads while accumulating. A disagreeing marker sets the link error and stops
       accumulation. ``BUNCH_OFFSET`` changes only while ``DP_RESET`` is set.
     - ``lumi_top_tb +test=marker``: marker reload into the same bank at 2-cycle spacing, with an
       assertion of one operation per bank and cycle, against the model.
   * - R11
     - No partition port can start the histogram clear, and the partition's ports cannot change once it is
       hardened.
     - minor
     - ``smp_clear_start`` and ``smp_clear_buffer`` start the clear of one buffer.
     - Comparison of the partition LEF pins with the interface's port table (not yet written).
   * - R12
     - A scan chain that hops from one clock pin's tree to another on rising edges has only the 50 ps hold
       uncertainty as margin. The trees differ by nanoseconds and the tester's pins skew too, so shift fails.
     - serious
     - The chain passes through a falling-edge flop of the sending clock at every such hop, which gives about
       18 ns of hold margin (specification, sections Clocks and Test).
     - Scan shift simulation through every chain, ``make scan-sim-top``: all eight chains of the routed top, with
       their four hop flops, flush with no unknown or wrong bit. Sign-off times the hops in shift mode.
   * - R13
     - A link error in mid-period stops accumulation, but the period still swaps and is released, and the host
       cannot tell a truncated period from a complete one.
     - serious
     - Each buffer keeps the orbits it accumulated and a link-error bit, shown in ``PERIOD_INFO`` until it is
       released.
     - ``lumi_top_tb +test=marker``: link error in mid-period, ``PERIOD_INFO`` read after the swap shows
       fewer orbits and the error bit.
   * - R14
     - A histogram or per-bunch read issued while ``DP_RESET`` is held waits on port logic that the reset holds
       still. The bridge holds one transaction at a time, so the write that clears ``DP_RESET`` can never be issued.
     - serious
     - While the datapath is in reset, the SRAM windows answer at once with ``SLVERR``. Their answer logic is outside
       the datapath reset.
     - ``lumi_top_tb +test=init`` and ``lumi_quad_tb +test=blocked``: window reads with ``DP_RESET`` held answer ``SLVERR`` at once, then
       the write that clears ``DP_RESET`` goes through.
   * - R15
     - After a link reset, underflow or overflow, the bunch counter keeps counting from where it was while crossings
       are lost or repeated, and the following crossings are stored under wrong bunch numbers.
     - serious
     - Each of these clears ``LOCKED`` at once and stops accumulation, which resumes only after the counter locks
       again at a marker.
     - ``lumi_top_tb +test=link``: each of the three events in mid-period, no crossing accumulated until
       the next marker, counts against the model.
   * - R16
     - A host read of a buffer that the clear engine is writing meets a clear write on the same word (2P) or on the
       same port (1P).
     - serious
     - A read of a buffer that is being cleared is refused at once with ``SLVERR`` and sets ``BLOCKED_READ``. It
       neither touches the SRAM nor delays the clear.
     - ``lumi_top_tb +test=release`` and ``lumi_quad_tb +test=blocked``: histogram and per-bunch reads during a release clear and a forced
       clear.
   * - E1
     - A spare flop with its clock tied low is an unclocked register, and the placement step's unclocked-register
       check stops on it at both levels. Clocking it later means a new sink on a leaf already built to the fanout
       limit of 8, and the cluster's one drive-4 inverter gives only a falling edge. A plain flop also fails the
       floorplan check, which wants every flop a scan flop.
     - serious
     - Spare flops are of the scan type and clocked as ordinary, balanced sinks of their area's ``clk_core`` tree,
       with data and scan enable low and reset asserted. They are left out of the chains by name, and the scan
       checks say so (specification, section ECO resources).
     - Placement checks of both levels with the spares in. ``make check-spares-quad`` and ``check-spares-top``: every
       spare flop on a ``clk_core`` clock net and in no chain. ``make scan-sim-quad`` and ``scan-sim-top``.
   * - E2
     - Synthesis deletes a tie cell whose output is open, so the unused half of each revision pair is lost. The
       release passes, but the first metal revision then needs a new cell, which breaks the frozen base layers.
     - serious
     - All 16 revision tie cells are kept through synthesis and every later step, placed side by side and locked.
     - ``make check-revision-ties``: eight adjacent pairs in the final netlist and DEF, one output of each open, the
       bit nets reaching the read logic. It fails on a netlist with one tie removed (``make test-revision-ties-check``).
       The metal-only trial moves bit 0 with the frozen check passing.
   * - E3
     - The top's 200 um coverage can't fit into 1.5% of its cell area, since the 336.5 um deep SRAMs cut its rows
       apart: at least 26 clusters are needed. A tie cell for each tied pin nearly doubles a cluster, and in the
       partition 1.5% of spares would then reach 57.5% utilization.
     - minor
     - The top's cluster count follows the coverage, as it has no utilization target. Each cluster shares five tie
       cells, and the partition's band of 1.0 to 1.5% counts them.
     - ``make check-spares-quad`` and ``check-spares-top``: coverage, cluster count and area. ``make
       check-floorplan-quad``: utilization with and without spares, at most 57% with them.
   * - E4
     - The revision tie cells have Metal1 pins, so every revision change opens Via1 and Metal2 at the top, even for a
       fix made on Metal3 inside a partition.
     - minor
     - No deeper programmable link is drawn. A change that uses a spare opens Via1 and Metal2 anyway, since spare pins
       are on Metal1. The specification says which layers a revision change opens.
     - The metal-only trial lists the layers it changed.
   * - M1
     - The trial's method destroys every touched net's wiring and routes it again. The base top was routed with no
       adjustment on Metal4 and Metal5, so the router lifts such nets to Via3 and above: the trial's seven nets
       changed 7 Via3, 19 Metal4, 4 Via4 and 8 Metal5 shapes. A layer list written after the route would then pass
       a change of seven to nine masks.
     - serious
     - Every touched net keeps its base wiring and gains only the new branch, in Metal1 to Metal3. The nets are
       listed with their layers before the route. The link fault, wired on Metal4, is tapped through a copy of its
       register. ``layers`` of the frozen table is fixed from the target (Via3 to TopMetal2).
     - Sign-off's ``frozen`` on the changed top, with ``layers`` from Via3 up. ``make eco1-route`` counts the shapes
       added and removed on every layer, Via3 and above at zero (runs, metal-only change 1).
   * - M2
     - The top's fill lies in two places, the flow's database fill on all seven metals and the GDS fill of Activ,
       GatPoly, Metal1, Metal2 and Metal5. Redrawing the GDS fill would redraw two base layers and Metal5, and
       ``frozen`` reads only the database.
     - serious
     - The database fill of Metal1 to Metal3 is drawn again with the rules of those layers alone, and the GDS fill
       draws Metal1 and Metal2 again and keeps the base's Activ, GatPoly and Metal5 fill.
     - ``make check-eco1-masks`` compares the base's and the changed top's filled GDS on every layer outside the
       five masks and fails on any difference. ``make test-eco1-masks-check`` shows it failing on a GDS with one
       Metal5 fill square moved.
   * - M3
     - The scan checks leave every ``spare_*`` flop out by name, so the used spare flop would count with the unused
       spares and escape the rule that every scan flop sits on a chain, unreported.
     - minor
     - The scan checks take the change script's list of used spares and report those flops apart, as functional
       flops outside the chains.
     - ``make scan-sim-eco1`` and ``check-eco1-spares`` on the changed top name the ``FIFO_ERROR`` flop and the
       link fault copy as functional flops outside the chains.
   * - P1
     - A link error on the crossing after the orbit start that ends a period drops the first crossing of the new
       period, and the period accumulates nothing. The partition took its active buffer from valid crossings alone,
       kept the finished buffer active, refused every histogram read of it for a whole period, and the forced clear
       at the next swap erased it unread.
     - serious
     - Revision 2: ``smp_buffer`` carries the top's active buffer in every cycle without a crossing, and the partition
       takes its active buffer from it in every cycle. Reads of the finished buffer are answered from 11 cycles after
       ``smp_buffer`` changes (interface, section Partition registers). No port is added.
     - Top bench ``swapstop`` (a wrong marker and a FIFO underflow after a swap) and the partition bench's swap with
       crossings stopped, both failing on the release 1.1.1 RTL and passing on revision 2.
   * - P2
     - ``PHASE_TABLE`` reads borrow lane stage E in a cycle without a crossing. A clock enable on stage E's valid
       alone would return the last crossing's phase, or 0, with ``OKAY``.
     - serious
     - For release 1.3: stage E's phase register also loads in the bus's table-read slot.
     - Partition bench: every entry of every channel read with no traffic and between crossings 2 cycles apart,
       in the benches frozen at release 1.2.
   * - P3
     - With pending increments (release 1.3), crossing 256 of one bin writes back 255 and leaves one pending, and
       crossing 257 of another bin 2 cycles later makes port A read the word on the edge that port B writes it. The
       SRAM returns the old word and 255 counts are lost.
     - serious
     - For release 1.3: a crossing that would fill the count writes back with its own increment included and leaves
       nothing pending. The wrapper's collision assertion stays.
     - Partition bench: both channels of one SRAM on one bin for 255 and 256 crossings, then another bin 2 cycles
       later, in mid-period and across a swap, counts exact.
   * - P4
     - Power analysis counts an SRAM access when the read or write enable and the macro enable are both high and takes
       their duties as independent. With the enables driven together it counted the product of two duties: 8.82 mW
       for a partition's two SRAMs against 13.64 mW counted from the accesses.
     - serious
     - Revision 2 starts each access with the macro enable alone and ties the read and write enables (two-port:
       port A's read enable and port B's write enable high; single-port: read enable the inverse of write enable).
     - Revision 2's power runs: the SRAM figure against our own count of accesses times the Liberty energies
       (``runs/power_2.rst``).
   * - P5
     - The top's steady window added each partition at its whole-run figure, with the clears, set-up and read-out
       gaps at 0.306 crossings per cycle, and the chip figure held about 7.2 mW of bidirectional-pad power that the
       chip does not draw.
     - minor
     - The partition bench's workload run follows the operation case and prints its steady window, and power is
       taken over the windows at both levels in the release configurations. The chip figure is quoted with the pad
       correction beside it.
     - Revision 2's power runs at both levels over their windows (``runs/power_2.rst``).
   * - P6
     - The benches were said to drive and observe the ports alone, the SRAM preloads excepted, but the partition
       preload finds its SRAMs under ``g_pair[0]`` and ``g_pair[1]`` with this RTL's word map, and the top's ``wrap``
       run writes ``u_sequence.period_number``.
     - minor
     - The exceptions are listed with the names they rely on, and later releases keep those names.
     - The verification notes, section Reaches into the design.
