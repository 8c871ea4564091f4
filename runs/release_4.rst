Release 1.1.1 sign-off runs
===========================

Release 1.1.1 is commit 9da278f, metal-only change 1 on the release 1.1 base (``runs/eco1_1.rst``). ``make signoff``
started from a clean checkout with an empty build folder, at 8 threads with ``SIGNOFF_ARGS=--record``. It built
both levels of release 1.1, proved the rebuilt top equal to the released one, made the change, and signed off the
partition and the changed top. The release 1.1 top's own sign-off was not run again.

Trial runs before the record run
--------------------------------

On the working build the changed top was judged in parts while the change was written: ``--only
equiv,rtl,structure,crossings,frozen`` passed (4,194 registers proved against the patched RTL and its synthesis,
frozen 11 of 11), and ``--only`` the layout and timing checks passed 13 of 13. A whole ``signoff run
signoff/lumi_top_eco1.toml --record`` on that build was stopped by hand after 86 minutes, inside the kit's extra
DRC rules, when the machine's memory was nearly full and the record run below had started. Every check it had
finished passed except ``lvs``, whose item ``inside/lumi_quad`` could not run because that build's partition
sign-off was older than its partition GDS. It wrote no record.

Record run, commit 9da278f
--------------------------

``make signoff`` built both levels, made the change and ran both whole sign-offs and the 40 own checks, 6,181 s in
all (the README gives the steps' times). The record of the partition left its rows of ``runs/signoff.csv`` as
committed; the changed top's 19 rows were new, since ``lumi_top-eco1`` had no record before, and were committed
after the runs. The base check of the rebuilt top::

    equal     lumi_top/base/lumi_top.def  built c9784e5e...  released c9784e5e...
    equal     lumi_top/base/lumi_top.odb  built 152a46e2...  released 152a46e2...

``lumi_quad`` (865 s)::

    PASS  mutants      2 of 2 items passed, 713 s
    PASS  drc          3 of 3 items passed, 862 s
    SIGNOFF PASS lumi_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``lumi_top-eco1`` (3,069 s)::

    PASS  bench        15 of 15 items passed, 192 s
    PASS  frozen       11 of 11 items passed, 329 s
    PASS  coverage     3 of 3 items passed, 338 s
    PASS  ir           2 of 2 items passed, 940 s
    PASS  lvs          26 of 26 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1227 s
            note: survivor 104 (control): .../eco1/src/rtl/common/lumi_sync.v:14: u_spi_bridge.u_master.u_request_sync.stage1 is never reset
    PASS  drc          3 of 3 items passed, 3061 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... bench_revision=257 synth_cells=13477 ... setup_slack_ns=1.5235 hold_slack_ns=0.087053 ...
             cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=23
    SIGNOFF PASS lumi_top-eco1: 31 passed; not applicable: rebuilt, faults, record

The changed top's setup and hold slacks equal the base's in release 1.1 (+1.523 ns, +0.087 ns): the worst paths
lie elsewhere. Every own check passed; those new in this release:

.. code-block:: text

    check-eco1-fill-density        fill density of the changed top's filled GDS            226  PASS
    check-eco1-fill-keepout        no top fill inside a partition below TopMetal1             9  PASS
    check-eco1-masks               filled GDS equal to the base outside the five masks      27  PASS
    check-fill-timing-eco1         changed top's slack with its own fill grounded          124  PASS
    check-clock-nets-eco1          cells on clock nets of the changed top                    7  PASS
    check-eco1-spares              used and unused spares, tie-offs and coverage            43  PASS
    check-eco1-revision-ties       metal revision tie pairs at revision 1                    6  PASS
    test-eco1-base-check           base check on a changed DEF                               0  PASS
    test-eco1-spares-check         used-spare check on its bad cases                       122  PASS
    test-eco1-revision-ties-check  revision 1 check on the base                             12  PASS
    test-eco1-scan-check           scan check with a used flop unlisted                     20  PASS
    test-eco1-masks-check          mask check on a moved Metal5 fill square                 97  PASS
    test-eco1-signoff-inputs       flat timing and IR sum without sign-off output            1  PASS
    test-eco1-clock-report-check   clock report on wires that are estimated                  2  PASS
    test-eco1-fill-checks          fill checks on bad and missing dies                       4  PASS
    test-eco1-fill-check           database fill step on a Metal4 wire and Metal4 fill       5  PASS
    test-fill-timing-top-check     top fill bound on bad and missing inputs                133  PASS
    clock-report-eco1              clk_core trunk, partition clock pins within 0.1 ns       14  PASS
    scan-sim-eco1                  scan shift through all eight chains of the changed top   14  PASS
    flat-timing-eco1               flat timing and clock pin slew, changed top             223  PASS
    check-ir-levels-eco1           IR drop of both levels summed, changed top                0  PASS

The top's fill bound, open since release 1.0.1, grounds the 428,907 database fill squares of the DEF and the
578,754 metal squares of the chip fill in the GDS (Metal1, Metal2 and Metal5)::

    top fill timing bound: functional mode, own extraction of .../eco1/results/6_final.def
    setup  slow         1.3609               1.0867  -0.2742  380.1 / 409.1
    hold   fast         0.0678               0.0666  -0.0012  298.7 / 321.4
    fill timing PASS: worst slack with grounded fill 1.0867 ns setup, 0.0666 ns hold

The project's extraction reads the worst setup slack 0.16 ns lower than sign-off's here (1.361 against 1.523 ns).
The bound judges hold on the grounded figure alone, as the partition's does; both figures are positive. Floating
fill coupling one net to another and coupling across the partition's edge are in neither bound.

Release runs, commit 9da278f
----------------------------

Then ``signoff run signoff/lumi_quad.toml --release -j 8`` and ``signoff run signoff/lumi_top_eco1.toml --release
-j 8`` on the same build, one after the other. The working tree differed from 9da278f only in ``runs/signoff.csv``,
by the 19 rows of ``lumi_top-eco1`` that the record run had added; those rows were committed in b67bbb8. The CI
run of 9da278f shared the machine for the first 18 minutes.

``lumi_quad`` (727 s)::

    PASS  mutants      2 of 2 items passed, 669 s
            note: survivor 17 (all): rtl/quad/lumi_quad_bus.v:87: u_bus.write_data is never reset
            note: survivor 28 (all): rtl/quad/lumi_quad_hist.v:69: g_pair[1].u_pair.u_hist.incremented[25] stuck at 0
    PASS  drc          3 of 3 items passed, 525 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

The partition's mutants are 28 of 30 against the bar of 26 (20 of 20 in control logic). At release 1.1 they were
29 of 30 with the bit-25 survivor alone. The partition's RTL and bench are unchanged, so the lost reset of
``write_data`` is a mutant that the release run drew or left undecided this time and not at release 1.1; it was not
looked into further.

``lumi_top-eco1`` (3,310 s)::

    PASS  frozen       11 of 11 items passed, 217 s
    PASS  lvs          26 of 26 items passed, 1285 s
    PASS  mutants      2 of 2 items passed, 1481 s
    PASS  drc          3 of 3 items passed, 3301 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS lumi_top-eco1: 32 passed; not applicable: rebuilt, faults

As at release 1.1, the kit's extra DRC rules are not run at a release of over 10,000 cells; the record run ran them
and they passed.

Hand-off
--------

``make handoff THREADS=8`` on the same build, with the tree moved to b67bbb8 (the record rows, this record's
companion ``runs/eco1_1.rst`` and the close picture; no input of any build), took 147 s and listed 63 files, each
from b67bbb8 with a clean tree. The changed top's DEF is ``e48d1509...`` (the same in the working build of the
change) and its database ``a4be6ba8...``. The bases::

    equal     lumi_quad/base/lumi_quad.def  built 0a6db911...  released 0a6db911...
    equal     lumi_quad/base/lumi_quad.odb  built 8e49fe66...  released 8e49fe66...
    equal     lumi_top/base/lumi_top.def  built c9784e5e...  released c9784e5e...
    equal     lumi_top/base/lumi_top.odb  built 152a46e2...  released 152a46e2...
    base check: PASS

Not run
-------

- The release 1.1 top's own sign-off (``signoff-top``), since its base equals the released one.
- ``make signoff`` was not run again at b67bbb8 or later, whose commits change documents and the record only.
