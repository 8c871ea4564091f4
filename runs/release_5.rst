Release 1.2 build and sign-off runs
===================================

Release 1.2 is revision 2: release 1.1.1's function in the RTL, with ``FIFO_ERROR`` folded in, the swap notice on
``smp_buffer`` (design review P1) and the SRAM enables tied (P4), both levels laid out again with the flow of
release 1.1, and the benches made final. The record and release runs below are at commit e3cd4f2. Flat hold
missed its target there (section Flat hold); the record and release runs were repeated at commit b4684cb with a hold
step added to the top's flow, in ``release_6.rst``.

First layout, commit cc9ea41
----------------------------

The partition was laid out from the new RTL on a working build (run ``quad-r2-outline``). Its outline is computed
from the synthesized cell area at 56%, and the new cells (+379 um2 at placement, among them the swap notice
register) gave one site and one row more: 1,028.16 x 1,050.84 um against 1,027.68 x 1,047.06 um. The top's outline
follows the partition's, so its die grew from 3,616 to 3,624 um, and ``make fill-top`` stopped::

    fill_density: cannot run: die 3624.0 x 3624.0 um is not a multiple of 16.0 um

Both dies would also have missed their goals (1,080,432 against 1,080,000 um2, and 13,133,376 against 13,100,000
um2). The outline was fixed at RTL freeze, so commit 5c2a3e8 keeps the partition's core at 1,020.00 x 1,039.50 um
(``QUAD_CORE_SIZE``) and prints the utilization that it gives::

    outline: the cells alone give a core of 1020.48 x 1043.28 um; the frozen core 1020.00 x 1039.50 um holds them at 56.26%

Utilization at placement is then 56.01% without spares and 56.63% with them (limit 57%). The partition's LEF keeps
its size and its 213 pins with their names and directions, and its three Liberty views their 224 pins, against
release 1.1.1's. ``--only`` the layout and timing groups passed at both levels on that build (18 checks each), and
gate-level simulation of the top 22 of 22.

Record run, commit e3cd4f2
--------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, at 8 threads: 6,126 s,
every step passing. The final DEFs equal those of the working build above (partition ``bedd8fe7...``, top
``fc50175d...``). The record rows of ``lumi_quad`` (26) and ``lumi_top`` (19) were written to ``runs/signoff.csv``.

``lumi_quad`` (1,206 s)::

    PASS  bench        15 of 15 items passed, 829 s
    PASS  coverage     3 of 3 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1013 s
    PASS  power        3 of 3 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1075 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1203 s
    figures: ... setup_slack_ns=1.008 hold_slack_ns=0.058609 power_mw=22.36 ...
    SIGNOFF PASS lumi_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants 30 of 30 (three proved equivalent, ``u_bus.write_data`` set aside), 20 of 20 in control logic; lines 100%,
branches 97.0%.

``lumi_top`` (3,251 s)::

    PASS  bench        16 of 16 items passed, 281 s
    PASS  gatesim      22 of 22 items passed, 774 s
    PASS  power        5 of 5 items passed, 774 s
    PASS  ir           2 of 2 items passed, 962 s
    PASS  lvs          26 of 26 items passed, 1148 s
    PASS  mutants      2 of 2 items passed, 1356 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 3244 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... bench_revision=512 ... power_mw=124.02 ... setup_slack_ns=1.0807 hold_slack_ns=0.029965 ...
    SIGNOFF PASS lumi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Mutants 30 of 30 and 19 of 20 in control logic; lines 99.5%, branches 98.0%; the bench's runs take 35.0 s of the
40 s. IR drop 0.533% (VDD) and 0.359% (VSS).

The project's own checks, 29, all passed. Those with figures:

.. code-block:: text

    check-floorplan-quad   utilization 56.01%, with spares 56.63% (limit 57%)
    check-floorplan-top    channels 28.00 and 29.22 um
    check-fill-density     Metal5 0.5251 global, 0.3407 to 0.6315 in windows, 0 limits missed
    check-fill-timing-quad setup 0.8189 -> 0.7820 ns, hold 0.0389 -> 0.0346 ns with the fill grounded
    check-fill-timing-top  setup 0.6861 -> 0.6550 ns, hold 0.0092 -> 0.0100 ns with the fill grounded
    check-revision-ties    metal revision 0 from the ties, 0 in the RTL
    clock-report-top       partition clock pins 2.227 to 2.235 ns, spread 0.008 ns
    scan-sim-top           8 chains, 15,621 flops read, 0 wrong
    flat-timing            setup 0.686 ns (func), 2.199 ns (shift); hold 0.009 ns (both); clock pin slew 57 / 63 ps
    check-ir-levels        VDD 0.060% + 0.533% = 0.592%, VSS 0.057% + 0.358% = 0.416%

Flat hold
---------

The release's target asks for +0.02 ns of hold at the fast corner at each level and flat. Sign-off gives +0.059 ns
(partition) and +0.030 ns (top), and the project's flat timing +0.009 ns, on the top's own path from
``u_core.g_bank[0].u_bank.u_ram1.rdata[35]`` through four gates and an SRAM input buffer to that SRAM's
``A_DIN[35]``. Both sessions read sign-off's parasitics of the top and time the same cells, but the flat session
takes the data path's cell delays 2% to 9% lower (0.298 against 0.314 ns from the register's output to the pin), and
its launch clock arrives at 0.801 against 0.812 ns and its required time is 1.230 against 1.239 ns. The cause is
the standard-cell Liberty: the flat session, like the partition's views and the fill bounds, reads the kit's
``sg13g2_stdcell_fast_1p32V_m40C.lib`` (revision 0.1.4), and sign-off reads the flow platform's file of the same
name (revision 0.1.3), whose delays are larger. The project's fill bound of the top, which reads the kit's file too,
gives +0.009 ns as well. Release 1.1.1 showed the same offset (flat +0.065 ns against the changed top's +0.087 ns).
No hold repair was added, since the routed ECO's hold repair stays as it was in this release, so the flat target is
not met, and on the kit's newer Liberty the top's own hold margin is about 9 ps.

Goal on the revision
--------------------

``signoff/lumi_top.toml`` had no goal on ``bench_revision`` in the record run; the bench itself checks ``REVISION``
against the ``+revision=512`` of each run. Commit 5f273cd adds the goal (512 to 512). On the working build
``signoff run signoff/lumi_top.toml --only size,placement,bench,goals`` at 5f273cd passed all five goals, among them
``bench_revision/min`` and ``/max`` at 512.

Release runs, commit e3cd4f2
----------------------------

Then ``signoff run signoff/lumi_quad.toml --release -j 8`` and ``signoff run signoff/lumi_top.toml --release -j 8`` on
the record build, one after the other, each with its own output folder. The tree was commit e3cd4f2 with the record
rows that the record run had written in ``runs/signoff.csv``; those rows were committed afterwards (bc7028c),
without the rows of ``lumi_top-eco1``, whose configuration left the build.

``lumi_quad`` (735 s)::

    PASS  drc          3 of 3 items passed, 496 s
    PASS  bench        15 of 15 items passed, 532 s
    PASS  mutants      2 of 2 items passed, 720 s
            note: survivor 28 (all): rtl/quad/lumi_quad_hist.v:69: g_pair[1].u_pair.u_hist.incremented[25] stuck at 0 (Yosys's $add, pin Y, bit 25 of 32)
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants 29 of 30 against the bar of 26 (20 of 20 in control logic): the bit-25 mutant survives, as the main bench
can't reach it, and ``u_bus.write_data`` was set aside.

``lumi_top`` (3,061 s)::

    PASS  bench        16 of 16 items passed, 355 s
    PASS  gatesim      22 of 22 items passed, 611 s
    PASS  lvs          26 of 26 items passed, 1178 s
    PASS  mutants      2 of 2 items passed, 1383 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 3054 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lumi_top: 31 passed; not applicable: frozen, rebuilt, faults

Hand-off
--------

``make handoff THREADS=8`` on the same build, with the tree moved to commit d1b637b (e3cd4f2 with the goal, the
record rows and documents; no input of a layout stage changed), took 118 s: every stage was current but the top's
three SPEF extractions. It listed 60 files, each from d1b637b with a clean tree. The routed bases (``base_digests.txt``)::

    bedd8fe75a64a17c8146c4fc7d72b156b1bf6820f2e1ae766015a5a19524611d  lumi_quad/base/lumi_quad.def
    d7c52a546da535a1d6b9af3d1f12a967b88e283236ae581d03a8bfc1776003c1  lumi_quad/base/lumi_quad.odb
    fc50175de049b1b2dcef48996d9854e8447f0dc7494d72bc4acac3a2cc2c2b7b  lumi_top/base/lumi_top.def
    cd2900dd6989f0f477c481214c1ed5618fc14af5498827f1ce216e82f3d39c89  lumi_top/base/lumi_top.odb

The partition's LEF is ``8658f3cf...``, its GDS ``4a4d07ca...`` and the top's filled GDS ``d292ce69...``.

Bad inputs of the own checks
----------------------------

``make signoff`` of release 1.1.1 ran the bad cases of flat timing and of the clock report on the changed top.
Revision 2's runs them in neither ``make signoff`` nor CI, so they were run by hand on the record build at d1b637b:
``make test-clock-report-top`` (a late partition clock pin and a spare flop off its leaf) and ``make
test-flat-timing-check`` (a 5 ns clock, half of the top's parasitics, a missing partition SPEF) both failed the
checks as they must. CI runs the bad cases of the floorplan, cell, spare, revision tie, fill, clock-net, TopMetal2,
IR, reset-state, readout and partition scan checks; those of the other own checks were not reviewed for this release.

CI
--

``.ci/run`` on a clean clone with an empty ``HOME``: 10 of 10 steps passed at commit 5f273cd in 15.9 min (partition
function run 649 s, top function run 303 s, beside the layout steps), at commit 8793bd1 in 15.0 min, and at commit
de7dd1b, with ``signoff/pending`` holding the two open items, in 15.4 min. Later commits change documents and run
records only.

Not run
-------

- The record and release runs again at 5f273cd or later, whose changes against e3cd4f2 are the goal above, one unit
  rule of the power breakdown and documents.
- A hold repair for the flat figure.
