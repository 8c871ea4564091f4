Bench findings of release 1.1.1
===============================

Three findings on the benches of release 1.1.1 (commit 9da278f) were settled before any power or area recovery is
judged against them. Only the top bench and the change's patch changed (commit 2a04fc0); rtl/ and the flow are as
released.

Partition: lost reset of ``u_bus.write_data``
---------------------------------------------

Row 17 of the partition's mutant draw read ``set aside`` in the record run of release 1.1.1 and ``survived`` in its
release run, on the same RTL. Its set-aside analysis runs under a CPU limit of 12 s. The record run's log ends with
"Property proved. Time = 5.99 sec". In the release run, which shared the machine with a CI run, the same steps took
2.2 to 2.5 times as long and the log stops without a verdict, so the mutant counted as a survivor. The release run's
bench stage took 554 s against 300 s in the record run.

No run can catch it. Every reader of the register is qualified by ``write_go`` or ``s_axi_awready``, and both rise
only after the edge that loads it again, so with ``scan_en`` low no output and no SRAM pin changes. It shows only
with ``scan_en`` high, which sign-off holds low (Glauconite-LUMI verification, section Mutants and coverage). It
stays listed with this cause. In the run below the analysis took 9.6 s of its 12 s, so a loaded machine can turn it
into a survivor again.

Top: the ``marker`` run
-----------------------

The run armed its wrong marker for crossing 15,298 after the source had made crossing 16,127, so the marker never
went out and its checks compared the chip with a model that had seen nothing wrong. The fixed run places the marker
on slot 2,000 of the first orbit of the next period ahead of the source, fails if that crossing went without it, and
checks the specified response directly; a missing marker is added. It grows from 62,657 to 101,560 cycles. RTL
copies that ignore wrong markers or missing markers fail it, and the old run passed the first. The patch of
metal-only change 1 carries the change alone and applies without offset.

Runs at 10eff9f with these changes, one at a time, ``-j 6``:

.. list-table::
   :header-rows: 1

   * - configuration
     - ``--only``
     - lines
     - branches
     - mutants, all / control
     - time
   * - ``lumi_quad``
     - design, bench, coverage, mutants
     - 100% (349 of 349)
     - 96.45% (163 of 169)
     - 30 / 30, 20 / 20
     - 562 s
   * - ``lumi_top``
     - design, bench, coverage, mutants
     - 99.53% (1,051 of 1,056)
     - 98.04% (500 of 510)
     - 30 / 30, 19 / 20
     - 450 s
   * - ``lumi_top-eco1``
     - design, bench, coverage, mutants
     - 99.53% (1,051 of 1,056)
     - 98.04% (501 of 511)
     - 30 / 30, 19 / 20, ``bench_revision`` 257
     - 455 s

The partition's figures equal the record run of release 1.1.1, and the changed top's equal it on coverage and on
every mutant verdict. The survivor in control logic at the top is the known SPI request synchronizer
(Glauconite-LUMI verification, section Mutants and coverage). All runs of the top bench take 31 s together, and
those of the changed top 33 s. CI's quad-function, top-function, eco1-source and eco1-function steps passed with
these changes.

Partition: bit-25 mutant of the incrementer
-------------------------------------------

The preload run catches it, but extra benches do not count at a release. Software cannot write a histogram count
(``HISTOGRAM`` is read-only), so the main bench would need 2^25 increments of one bin: at two cycles a crossing, 67
million cycles. The main bench simulates 180,000 to 353,000 cycles a second, about 190 to 370 s for that run alone,
and the partition alone with nothing checked 1.4 to 1.9 million, still 35 to 48 s against 40 s for all runs
together. It stays listed.

Gate level
----------

``signoff run signoff/lumi_top.toml --only gatesim`` and the same for ``signoff/lumi_top_eco1.toml``, at commit
2a04fc0 on a build whose top and changed top equal release 1.1.1's (DEF SHA-256 c9784e5e... and e48d1509...), ``-j
8``: both 20 of 20 items passed (121 s and 138 s), every run of the bench on the synthesized and the final netlist
from three random starts and from all ones.

Whole sign-off
--------------

``make signoff`` ran from a clean checkout of commit 8bf35f5 at 8 threads, without ``--record``, in 6,744 s. It
proved the rebuilt base top equal to release 1.1 (DEF c9784e5e..., database 152a46e2...), and every step passed:

- ``lumi_quad``: ``SIGNOFF PASS``, 30 checks passed; setup slack 1.0239 ns, hold 0.0624 ns, 17.633 mW. Mutants 29 of
  30 and 20 of 20 in control logic: the lost reset of ``u_bus.write_data`` survived again, its set-aside analysis
  stopped at 12 s of CPU time without a verdict (``mutants/proofs/spread17.log``, last step at 8.81 s).
- ``lumi_top-eco1``: ``SIGNOFF PASS``, 32 checks passed, with the new ``marker`` run in bench, gate level, coverage
  and mutants; setup slack 1.5235 ns, hold 0.0871 ns, 92.406 mW. Mutants 30 of 30 and 19 of 20.
- All 38 of the project's own checks in the run passed.

The set-aside analysis of ``u_bus.write_data`` has now decided in 6.0 s, in 9.6 s and not within 12 s on the same
RTL, so whether that mutant counts as caught depends on the machine. It changes no pin with ``scan_en`` low.

Not run
-------

No release run and no record run used these benches, so ``runs/signoff.csv`` still holds the figures of release
1.1.1.
