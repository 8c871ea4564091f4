Release 1.1 sign-off runs
=========================

Release 1.1 is commit 2d939ce. It adds the spare clusters of both levels and the ``REVISION`` register with its
metal revision tie pairs to release 1.0.1. Each ``make signoff`` below started from a clean checkout with an empty
build folder, at 8 threads with ``SIGNOFF_ARGS=--record``.

First run, commit d6e35f2 (failed)
----------------------------------

Both whole sign-offs passed (partition 29 checks, 751 s; top 30 checks, 2,723 s) and 25 own checks passed, and then
flat timing stopped with status 2::

    FLAT: CAN'T RUN, Error 2204: flat_timing.tcl line 166, get_property NULL is not an object.
    FLAT TIMING CAN'T RUN

The check lists every driver that the annotation report names, and the spare cells' open outputs are drivers with no
net. Commit c716f82 counts such drivers apart (1,065: 165 in each partition copy and 405 at the top) and judges the
rest as before. On the same build the check then passed with setup +1.003 ns, hold +0.065 ns and clock pin slew at
most 61 ps. The summed IR drop, the step after it, did not run in this run. Its recorded figures became the committed
``runs/signoff.csv`` (commit baf6f44).

A second run at baf6f44 was stopped by hand during the top's build, when the spare check's tests gained the case of
a cell beyond every cluster's reach (commit 2d939ce). It judged nothing.

Record run, commit 2d939ce
--------------------------

``make signoff`` built both levels and ran both whole sign-offs and the 27 own checks, 4,778 s in all (the README
gives the steps' times). The records it wrote left ``runs/signoff.csv`` byte-identical to the committed file, and
every final DEF was byte-identical to the first run's.

``lumi_quad`` (799 s)::

    PASS  mutants      2 of 2 items passed, 665 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 796 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=1.0239 hold_slack_ns=0.062392 ...
    SIGNOFF PASS lumi_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lumi_top`` (2,655 s)::

    PASS  ir           2 of 2 items passed, 766 s
    PASS  lvs          26 of 26 items passed, 1014 s
    PASS  mutants      2 of 2 items passed, 1115 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 2650 s
            note: not counted: 1286 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=1.5235 hold_slack_ns=0.087053 ...
    SIGNOFF PASS lumi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed, the new ones among them:

.. code-block:: text

    check-spares-quad          lumi_quad  spare clusters, tie-offs, coverage and area        9  PASS
    check-spares-top           lumi_top   spare clusters, tie-offs and coverage             19  PASS
    check-revision-ties        lumi_top   metal revision tie pairs                           5  PASS
    test-spares-check          all        spare check on removed, connected and moved spares      80  PASS
    test-revision-ties-check   lumi_top   revision tie check on a pair without its tie-lo       9  PASS
    flat-timing                all        flat timing and clock pin slew of both levels     201  PASS
    check-ir-levels            all        IR drop of both levels summed                      0  PASS

(and the other 20 rows, each ``PASS``). From their reports:

.. code-block:: text

    pass  coverage: worst 181.7 um, load_slew1255 (sg13g2_buf_2) ..., limit 200 um, 17930 placed standard cells counted
    pass  spare area 3333.1 um2 with ties (242 cells), 1.11% of 300826 um2 standard-cell area at placement, limit 1.0% to 1.5%
    pass  coverage: worst 189.9 um, ANTENNA_16 (sg13g2_antennanp) ..., limit 200 um, 21009 placed standard cells counted
    note  spare area 8181.1 um2 with ties (594 cells), 2.01% of 407496 um2 standard-cell area at placement, no limit at this level
    pass  utilization with spares 56.55% (242 spare cells, 3333 um2, 1.12% of the cells), limit 57%
    pass  metal revision 0 from the ties, 0 in the RTL
    rail VDD: partition 0.063 % + top 0.393 % = 0.456 %, within 3 %

The two area shares differ in their base: the spare check divides by every standard cell of the placed DEF, the
floorplan check by the synthesized cells as the outline counts them.

Release runs
------------

Then ``signoff run signoff/lumi_quad.toml --release -j 8`` and ``signoff run signoff/lumi_top.toml --release -j 8``
ran one after the other on that build, with the default output folders.

``lumi_quad`` (635 s)::

    PASS  drc          3 of 3 items passed, 498 s
    PASS  mutants      2 of 2 items passed, 552 s
            note: survivor 28 (all): rtl/quad/lumi_quad_hist.v:69: g_pair[1].u_pair.u_hist.incremented[25] stuck at 0 (Yosys's $add, pin Y, bit 25 of 32)
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

As at release 1.0.1, bit 25 of the incrementer stuck at 0 survives, since the ``preload`` run does not count at a
release: 29 of 30 against the bar of 26, and 20 of 20 in control logic.

``lumi_top`` (2,800 s)::

    PASS  slack        45 of 45 items passed, 261 s
    PASS  mutants      2 of 2 items passed, 1130 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 2793 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lumi_top: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks compared the runs' figures with ``runs/signoff.csv`` and passed. As before, the kit's extra DRC
rules were not run at either level, which is sign-off's rule for a release of over 10,000 cells, not a waiver.

Hand-off
--------

``make handoff THREADS=8`` on the same build, after the release runs, took 114 s and listed 60 files in
``build/handoff/MANIFEST``, each from commit 2d939ce with a clean tree, four more than at release 1.0.1: the routed
database and DEF of each level under ``<level>/base``. Their SHA-256::

    lumi_quad/base/lumi_quad.def  0a6db911141ea62504e55b5f9164a41c0507c9ea251aed8131726c1c3df80ca0
    lumi_quad/base/lumi_quad.odb  8e49fe664854a53f0f75465ed4f8dccd3a1bee918e66532679560c6e9b1881b8
    lumi_top/base/lumi_top.def    c9784e5e5bc62ae2b988625e38b2ee7087ef991e9a0321d22529018349cb7408
    lumi_top/base/lumi_top.odb    152a46e2e90c344702cf310b8c009558d3ce7da18b017c367b161950f0ce590f

The first run's build at d6e35f2 gave the same four files, so two clean rebuilds of this design produced the same
base, and a later rebuild can be compared with these sums.

After the release
-----------------

Commits 9d99347 and 37d6c92 come after the release commit and change two check scripts, not the layout: flat
timing asks for a driver's net once, and the out-of-reach spare case stops when it finds no gate to move. Each
changed check was run on its own on the release build (flat timing: setup +1.003 ns, hold +0.065 ns, 1,065 drivers
with no net; ``make test-flat-timing-check`` and ``make test-spares-check`` fail on every bad input as before).
``make signoff`` was not run again at those commits.
