Release 1.2 build and sign-off runs, second record
==================================================

The first record of release 1.2 (``release_5.rst``, commit e3cd4f2) met every target but flat hold: the project's
flat timing gave +0.009 ns against +0.02 ns, on the top's path from ``u_core.g_bank[0].u_bank.u_ram1``'s read data
register to its SRAM's ``A_DIN[35]``. This record repeats the record and release runs at commit b4684cb, whose only
layout change is a hold step after the top's routed ECO. RTL, benches, constraints and the partition's flow are
those of e3cd4f2.

Cause and change
----------------

The flow repairs hold, the routed ECO included, with the flow platform's copy of the standard-cell Liberty
(revision 0.1.3). Sign-off reads that copy too, and gave the path +0.030 ns. The project's flat timing, its fill
bounds and the partition's views read the kit's own Liberty (revision 0.1.4), whose fast corner is 2% to 9% quicker
on that path, and flat timing gave +0.009 ns with sign-off's parasitics. The routed ECO repairs to 0.05 ns, but
with the nominal extracted capacitance, where the fast corner has 12% less.

The routed ECO is unchanged. Commit f3a9c7b adds ``flow/lumi_top/hold_kit.tcl`` after it in the routing stage
(through ``flow/lumi_top/route_hooks.tcl``). It writes the routed top as a DEF, times it in both modes in a session
of its own (``flow/lumi_top/hold_kit_check.tcl``) with the kit's fast Liberty and the capacitance scaled by 0.88,
and puts one ``sg13g2_dlygate4sd3_1`` ahead of each endpoint under +0.04 ns, or ahead of the buffer that drives it
alone; it then times the top again. On this layout the first session found the same path as flat timing, at the
same slack, and no other endpoint under 0.04 ns; the step's report (``build/lumi_top/reports/hold_kit.rpt``)::

    round 1: hold kit check: mode func, 1 endpoints under 0.040 ns, worst 0.009 ns
    round 1: hold kit check: mode shift, 1 endpoints under 0.040 ns, worst 0.009 ns
    round 1: u_core.g_bank[0].u_bank.u_ram1.u_sram/A_DIN[35]                          0.0092 ns
    round 1: sg13g2_dlygate4sd3_1 ahead of sram_input_buffer3764/A, for u_core.g_bank[0].u_bank.u_ram1.u_sram/A_DIN[35]
    round 2: hold kit check: mode func, no endpoint under 0.040 ns
    round 2: hold kit check: mode shift, no endpoint under 0.040 ns
    delay cells added: 1

A first trial put the delay cell at the SRAM pin itself. Sign-off's electrical check then failed the pin's slew at
the slow corner (0.696 ns against 0.595 ns), since the delay cell drives weakly; every SRAM input has a buffer of
its own beside its pin, and the delay cell now goes ahead of that buffer. ``--only
parasitics,corners,slack,clocks,electrical`` then passed on a working build whose DEF equals this record's.

``make test-hold-kit-check``, a new step of ``make signoff``, runs the step's timing session on the final top: it
passes in both modes, lists 837 endpoints with status 1 at a target of 0.15 ns, and stops with status 2 and
"CAN'T RUN, missing file" when the SRAM's LEF is replaced by a missing file.

Record run, commit b4684cb
--------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an empty build folder, at 8 threads: 5,607 s,
every step passing. The partition's final DEF equals the first record's (``bedd8fe7...``); the top's is
``e2dc1dc2...``. The record rows of ``lumi_quad`` (26) and ``lumi_top`` (19) were written to ``runs/signoff.csv``;
of the top's, standard-cell area (457,601 to 457,617 um2), hold slack and wire length changed.

``lumi_quad`` (1,057 s)::

    PASS  bench        15 of 15 items passed, 906 s
    PASS  coverage     3 of 3 items passed, 920 s
    PASS  gatesim      24 of 24 items passed, 929 s
    PASS  mutants      2 of 2 items passed, 1020 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 1054 s
    figures: ... setup_slack_ns=1.008 hold_slack_ns=0.058609 power_mw=22.36 ...
    SIGNOFF PASS lumi_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Mutants 30 of 30 (three proved equivalent, ``u_bus.write_data`` set aside), 20 of 20 in control logic; lines 100%,
branches 97.0%; IR drop 0.060% (VDD) and 0.057% (VSS).

``lumi_top`` (2,947 s)::

    PASS  bench        16 of 16 items passed, 266 s
    PASS  electrical   19 of 19 items passed, 279 s
    PASS  slack        45 of 45 items passed, 281 s
    PASS  gatesim      22 of 22 items passed, 593 s
    PASS  power        5 of 5 items passed, 933 s
    PASS  mutants      2 of 2 items passed, 1290 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 2940 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... bench_revision=512 ... power_mw=124.02 ... setup_slack_ns=1.0807 hold_slack_ns=0.074362 ...
    SIGNOFF PASS lumi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Mutants 30 of 30 and 19 of 20 in control logic; lines 99.5%, branches 98.0%; IR drop 0.533% (VDD) and 0.359% (VSS).
The five goals include ``bench_revision`` (512), which the first record's runs did not judge.

The project's own checks, 30, all passed. Those with figures:

.. code-block:: text

    check-floorplan-quad   utilization 56.01%, with spares 56.63% (limit 57%)
    check-floorplan-top    channels 28.00 and 29.22 um
    check-fill-density     0 limits missed
    check-fill-timing-quad setup 0.8189 -> 0.7820 ns, hold 0.0389 -> 0.0346 ns with the fill grounded
    check-fill-timing-top  setup 0.6861 -> 0.6550 ns, hold 0.0461 -> 0.0394 ns with the fill grounded
    check-revision-ties    metal revision 0 from the ties, 0 in the RTL
    test-hold-kit-check    final top clean in both modes; status 1 at 0.15 ns, 2 with a LEF missing
    clock-report-top       partition clock pins 2.227 to 2.235 ns, spread 0.008 ns
    scan-sim-top           8 chains, 15,621 flops read, 0 wrong
    flat-timing            setup 0.686 ns (func), 2.199 ns (shift); hold 0.041 ns (both); clock pin slew 57 / 63 ps

Flat hold is now +0.041 ns in both modes, on a path inside ``u_quad3`` (``forward_2[19]`` to its SRAM's
``B_DIN[19]``), where the partition's sign-off gives +0.059 ns with the platform's Liberty. The top's worst flat
hold path of the first record is no longer among the worst: in the top's sign-off, ``A_DIN[35]`` of that SRAM now
has +0.272 ns of hold at the fast corner (from +0.030 ns) and 3.76 ns of setup at the slow one (from 4.43 ns).
Worst setup is unchanged at both levels and flat.

The bad cases of flat timing and of the clock report, which ``make signoff`` does not run, were run by hand on this
record build with ``make test-flat-timing-check`` and ``make test-clock-report-top``: flat timing failed on a 5 ns
clock, on half of the top's parasitics and on a missing partition SPEF, and the clock report on a late partition
clock pin and on a spare flop moved to the trunk's centre tap, each as it must.

Release runs, commit b4684cb
----------------------------

``signoff run --release`` of each level on the record build, with the tree at b4684cb and the record rows of
``runs/signoff.csv`` as its only change, each with an output folder of its own:

.. code-block:: text

    lumi_quad (721 s)    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
                         mutants 29 of 30 (survivor 28: g_pair[1].u_pair.u_hist.incremented[25] stuck at 0),
                         20 of 20 in control logic; record 28 of 28
    lumi_top (2,482 s)   SIGNOFF PASS lumi_top: 31 passed; not applicable: frozen, rebuilt, faults
                         mutants 30 of 30, 19 of 20 in control logic (the SPI synchronizer's stage1);
                         goals 5 of 5; record 21 of 21

The partition's bit-25 survivor is the known one: the release run leaves out the extra bench that reaches a count
of 2^25 (Glauconite-LUMI verification, section Partition bench).

The two bad-case targets were run at ``THREADS=4``, which is part of each layout stage's command, so
``make test-clock-report-top`` rebuilt the top's stages from synthesis to the clock tree at 4 threads while the
top's release run was going. The release runs read the synthesized netlist, the final DEF, the filled GDS and the
partition's views, and the SHA-256 of all 44 inputs that the top's release run lists equal those of its record run
(the partition's too). The hand-off below, at 8 threads, rebuilt those stages again, and global routing then found
its input equal to the record's and was not run.

Hand-off, commit df39ef1
------------------------

``make handoff`` on the record build with the tree at df39ef1 (b4684cb with the record rows and documents): 146 s,
60 files in its ``MANIFEST``, every one with a clean tree. ``base_digests.txt``::

    bedd8fe75a64a17c8146c4fc7d72b156b1bf6820f2e1ae766015a5a19524611d  lumi_quad/base/lumi_quad.def
    d7c52a546da535a1d6b9af3d1f12a967b88e283236ae581d03a8bfc1776003c1  lumi_quad/base/lumi_quad.odb
    e2dc1dc22114fb240b7421b3a1b713bcac42bb51943fab53e3c909d1e03cfecf  lumi_top/base/lumi_top.def
    2782cbd1a0ca850df92b86f44066bb3f1414a98037d2ef2494c7b0d31b979a5c  lumi_top/base/lumi_top.odb

The partition's base is the first record's. Its LEF (``8658f3cf...``) and three Liberty views are unchanged.

Code change after the release, commit 7f01dd8
-----------------------------------------------

The hold step now legalizes its cells with the project's ``legalize_changed`` (``scripts/legalize_changed.tcl``) in
place of its own copy of that loop, no longer records the two nets of each new cell a second time, and takes its LEF
and Liberty lists from the top's make file alone. This changes inputs of the top's layout stages, so ``make
fill-top`` at 8 threads rebuilt the whole top on a working build: its final DEF (``e2dc1dc2...``) and netlist
(``f8c91d54...``) equal this record's, the step's report is the same, and ``make test-hold-kit-check`` gives the
same results. The filled GDS differs in its header dates, as between any two builds. Sign-off was not run again
at this commit.

Rebuild on a new machine, commit b373bd5
----------------------------------------

``make signoff`` at 8 threads from a clean worktree of b373bd5 with an empty build folder, on a new machine of the
same kind (15 cores, 47 GiB, ``signoff`` 1.6d): 3,702 s, every step passing. Only documents changed after it, at
b019e78. The rebuild gave the record's bases bit for bit: partition DEF ``bedd8fe7...`` and odb ``d7c52a54...``, top
DEF ``e2dc1dc2...``, odb ``2782cbd1...`` and netlist ``f8c91d54...``.

.. code-block:: text

    build-quad      76 s    build-top      411 s
    signoff-quad   693 s    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
                            setup_slack_ns=1.008 hold_slack_ns=0.058609 power_mw=22.36; record 28 of 28
    signoff-top   1968 s    SIGNOFF PASS lumi_top: 31 passed; not applicable: frozen, rebuilt, faults
                            setup_slack_ns=1.0807 hold_slack_ns=0.074362 power_mw=124.02; record 21 of 21
                            mutants: the SPI synchronizer's stage1 survives, as before
    flat-timing    105 s    setup 0.686 ns (func), 2.199 ns (shift); hold 0.041 ns (both); clock pin slew 57 / 63 ps
    check-fill-timing-top   setup 0.6550 ns, hold 0.0394 ns with the fill grounded

The 'tool:' row of ``signoff/pending`` was tried again on this run: the top's power check gives the eight per-bunch
SRAMs 9.486 mW together (``build/signoff/lumi_top/power/instances.tsv``), as before, against 11.11 mW by the own
count. The row stands. The partition's timing views are written one corner a session (``flow/lumi_quad/views.tcl``);
on this build the fast view's clock-to-output of ``sum_valid`` starts at 0.790 ns against 1.916 ns in the slow view,
so the top's hold is not judged with slow delays.

CI
--

``.ci/run`` from a clean clone with an empty ``HOME``: at 76e377f (the flow and steps of b4684cb), 10 of 10 in 14.9
min; at 075cf97 (with the records above), 10 of 10 in 10.7 min. At 7f01dd8 (the hold step's rework), 10 of 10 in 9.9 min.
At b019e78 (documents), on the new machine, 10 of 10 in 579 s.
