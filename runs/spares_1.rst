Spare clusters and revision ties
================================

Release 1.1 adds clusters of spare cells to both levels and the eight metal revision tie pairs to the top
(Glauconite-LUMI specification, section ECO resources). These are the trial builds that placed them, before the
release runs. Each level was built in a folder of its own at 4 threads, from the scripts of commits 33ed7ae
(partition) and 50d153e (top).

Partition
---------

The clusters go in after the rows are cut, chosen farthest point first over the rows with 200 um reach. The first
two layouts with spares failed sign-off's ``electrical`` check on slew at the slow corner: 6 pins at 2.89 ns, then 3
pins at 2.81 ns with ``SLEW_MARGIN = 20``, against the 2.507 ns limit. Global placement had left some ``and2`` cells
over the lower SRAM, legalization moved them into the strip between the SRAMs, across the SRAM from their drivers,
and those nets read 0.14 pF at global route and 0.20 pF extracted, so repair never saw them. With
``SLEW_MARGIN = 40`` repair buffers them and the check passes. An earlier cluster below the lower SRAM's SE corner
sat in global routing's tightest spot, so a 60 um corridor there is kept clear of clusters.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - with spares
   * - clusters, spare cells, spare area with ties
     - -
     - 11, 242, 3,333 um2 (1.12% of the cells at placement)
   * - utilization at placement without / with spares
     - 55.92%
     - 55.92% / 56.55% (limit 57%)
   * - die
     - 1027.68 x 1047.06 um
     - unchanged
   * - worst coverage
     - -
     - 181.7 um (``make check-spares-quad``)
   * - sign-off setup / hold
     - +0.574 / +0.044 ns
     - +1.024 / +0.062 ns
   * - route DRC, antenna
     - 0, 0
     - 0, 0

The trial's sign-off groups slack, electrical, placement, clocks, antenna, routing, DRC and LVS passed (``--only``
runs with their own ``--out``). All 22 spare flops hang on leaf nets of the tree, at 1.046 to 1.139 ns of latency at
the slow corner against 0.938 to 1.160 ns for the design's registers. Every spare keeps its master, place,
orientation and ties from the tapcell stage to the final DEF. The partition's LEF and Liberty views keep the same
pins, but 93 of 211 signal pins moved along their edges by up to 72 um, since pin placement follows the cells.

Top
---

The floorplan step deleted all 16 revision ties at first: it removes cells without loads, which took the tie-high
cells, and gives each tie load a cell of its own, which replaced the tie-low ones. The top's outline script now
marks the 16 cells and their nets dont_touch ahead of both steps, and every other tie cell is split as before
(1,208 tie-low cells after the step, the release's 1,216 less the 8 kept).

The first top with 27 clusters failed ``make check-spares-top``: ten repair and pad buffers lay 398 to 404 um from
the nearest cluster, in four row pieces 11.5 um long at the ends of the north and south arms, between the mouth and
channel blockages. No cluster fits there, so the spare script now blocks such pieces for placement, and the check
then passed at 189.9 um.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - first top with spares
     - with the row pieces blocked
   * - clusters, spare area with ties
     - -
     - 27, 8,181 um2
     - 27, 8,181 um2
   * - worst coverage
     - -
     - 404.0 um, FAIL
     - 189.9 um
   * - sign-off setup / hold
     - +1.374 / +0.090 ns
     - +1.163 / +0.036 ns
     - +1.524 / +0.087 ns
   * - global route overflow
     - 36
     - 9
     - 10

The last column's sign-off figures come from ``signoff run signoff/lumi_top.toml --only
slack,electrical,placement,clocks,lvs,antenna,routing,equiv,rtl --out build/so/top-int`` at commit 50d153e: all
passed but LVS, which stopped on the partition with "nothing shows that this macro is clean", because a run of the
top alone has no sign-off of the partition beside it. ``make signoff`` signs the partition off first. The spread
between the two top builds (setup 1.163 against 1.524 ns) is within what the same flow gave without spares
(1.062 ns), so we do not read it as an effect of the spares.

The spare flops of the arm ends first hung on the trunk's centre tap, which deepened that tree from 14 to 16 levels.
The trunk script's bank pair outlines now reach the core's edge, so those spares go to the nearest trunk end like
any sink there. ``make clock-report-top`` checks that each spare flop is on a leaf within the tree's 0.15 ns skew
bound of the other sinks below its trunk end. Three spares are up to 15 ps earlier than the rest under their end;
the report prints them.

Not run on these trials: DRC of the top and gate-level simulation. Both run in ``make signoff``.
