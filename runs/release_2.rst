Release 1.0.1 sign-off runs
===========================

Release 1.0.1 is commit 806e8d0. All runs below used a clean checkout of that commit with an empty build folder.

Record runs in ``make signoff``
-------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` built both levels and ran both whole sign-offs and the 22 own
checks, 4,290 s in all (the README gives the steps' times). The records it wrote left ``runs/signoff.csv``
byte-identical to the committed file, since every recorded figure equalled release 1.0's.

``lumi_quad`` (729 s)::

    PASS  mutants      2 of 2 items passed, 694 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  drc          3 of 3 items passed, 726 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lumi_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lumi_top`` (2,479 s)::

    PASS  ir           2 of 2 items passed, 828 s
    PASS  lvs          26 of 26 items passed, 976 s
    PASS  mutants      2 of 2 items passed, 1111 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 2473 s
            note: black boxes, not checked inside: lumi_quad (passed in .../signoff/lumi_quad/report.json)
            note: not counted: 1286 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=1.3739 hold_slack_ns=0.089731 timed_endpoints=26346 ...
    SIGNOFF PASS lumi_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check passed:

.. code-block:: text

    check-fill-density         lumi_top   fill density of the filled GDS                   172  PASS
    check-fill-keepout         lumi_top   no top fill inside a partition below TopMetal1       7  PASS
    check-fill-timing-quad     lumi_quad  partition slack with its fill grounded            20  PASS
    flat-timing                all        flat timing and clock pin slew of both levels     143  PASS
    check-ir-levels            all        IR drop of both levels summed                      1  PASS

(and the other 17 rows, each ``PASS``).

Release runs
------------

Then ``signoff run signoff/lumi_quad.toml --release -j 8`` and ``signoff run signoff/lumi_top.toml --release -j 8``
ran one after the other on that build, with the default output folders.

``lumi_quad``::

    PASS  drc          3 of 3 items passed, 326 s
    PASS  mutants      2 of 2 items passed, 453 s
            note: survivor 28 (all): rtl/quad/lumi_quad_hist.v:69: g_pair[1].u_pair.u_hist.incremented[25] stuck at 0 (Yosys's $add, pin Y, bit 25 of 32)
    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release the ``preload`` run, an extra bench, does not count, so bit 25 of the incrementer stuck at 0 survives:
29 of 30 (96.7%, against the bar of 26), and 20 of 20 in control logic. The main bench can't reach that case
(Glauconite-LUMI verification, section Partition bench). The record check compared the run's figures with
``runs/signoff.csv`` and passed.

``lumi_top``::

    PASS  slack        45 of 45 items passed, 378 s
    PASS  electrical   19 of 19 items passed, 377 s
            note: 10 listed pad pins face the board: their load is held to their delay tables' range, and their
            slew is not judged
    PASS  sdc          22 of 22 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 1183 s
            note: survivor 104 (control): rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 2701 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: not counted: 1286 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lumi_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 467 s and the top's 2,705 s. The top's one survivor is the SPI request synchronizer's
first stage without reset, for which the verification notes give the proof that no pin sequence shows it
(30 of 30 caught, 19 of 20 in control logic). As at release 1.0, the kit's extra DRC rules were not run at either
level, since both designs have over 10,000 cells; that is sign-off's rule for a release, not a waiver.

Hand-off
--------

``make handoff THREADS=8`` on the same build, after the release runs, took 106 s and listed 56 files in
``build/handoff/MANIFEST``, each from commit 806e8d0 with a clean tree. The partition's LEF and three Liberty views
have the SHA-256 of those that the top's whole sign-off read before the fill (LEF ``e2931bf6...``, slow
``f98aa19a...``, typical ``a7d4244f...``, fast ``882457f1...``); its GDS differs by the fill.

