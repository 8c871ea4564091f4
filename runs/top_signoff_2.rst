lumi_top sign-off, second whole run
===================================

The second whole sign-off of the chip top, on the layout that the flow of commit b87a7c4 builds (``make fill-top``:
routed, with the top's scan segments, the bank fences' followers, the pin repairs and the chip fill), with the
sign-off configuration and pending list of that commit. The flow ran its stages up to placement at 8 threads
and those from the clock tree on at 6 (``THREADS=6``); a rebuild at those counts gives the same DEF at every stage.
Sign-off ran at 8 threads, patience 3, ``--record``. Verdict:
``SIGNOFF OPEN lumi_top (not signed off): 27 passed; open: placement, electrical, constrained``.

A first attempt at the same stage (commit 4aeda19) was stopped after its timing checks: shift-mode hold failed at
the four chains that start at a rising-edge ``clk_core`` flop (-2.178 ns at the slow corner, ``adc_data[0]`` to
``u_core.g_bank[0].u_bank.u_ram0.rdata[1]``/SCD), because repair had removed the delay cells put there for it.
They are now kept from repair, and the stopped run's other results up to then matched this one.

Open, each in ``signoff/pending``
---------------------------------

::

    OPEN  placement    error legal: check_placement gave no verdict (tool: OpenROAD's check_placement stops with
                       an internal range error on the split rows; make check-placement-top: no fault)
    OPEN  electrical   fail capacitance/shift/*: 8 pins over; worst adc_data[10] 5292 fF (at most 2400)
    OPEN  constrained  fail endpoints/func, endpoints/shift: 56 endpoints are unconstrained: adc_data[0],
                       adc_data[16] ...

Passed
------

lock, design, size, structure, antenna, equiv, crossings (11 of 11), grid, parasitics, corners, slack (45 of 45),
clocks (19 of 19), exceptions, sdc, bench, rtl, coverage (lines 99.5%, branches 98.0%), gatesim, power, macros,
ir (VDD 0.358%, VSS 0.266% against 2%), routing, lvs (26 of 26), mutants (28 of 30, control 19 of 20), drc
(862 rules and density on the filled GDS, 3,006 s), levels, goals. The only markers that the DRC left uncounted lie
inside black boxes: the 1,286 ``Pad.fR`` markers where a bond pad meets its I/O cell, and one ``M5.d`` marker
inside a partition at (2966.7, 1241.8).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional / shift, slow corner
     - +1.134 / +2.797 ns
   * - hold slack, functional / shift, fast corner
     - +0.079 / +0.079 ns
   * - clock latency, skew, clock-pin slew (typical)
     - 3.657 ns, 0.571 ns, 57.1 ps
   * - cells at synthesis, placed cells, cell area
     - 13,478; 20,171; 445,154 um2
   * - wire length
     - 2.24 m
   * - summed IR drop of both levels (``make check-ir-levels``)
     - VDD 0.451%, VSS 0.328% against 3%

The figures are recorded in ``runs/signoff.csv``.

Not run or not judged here
--------------------------

- The ``[[crossing]]`` entries of scheme ``other`` (the SPI logic's pin reset, ``armed``) are taken on their reasons.
- The flat timing of both levels together is the project's own run (``make flat-timing``): functional setup
  +0.294 ns and hold +0.012 ns, shift setup +2.775 ns and hold +0.012 ns, with both levels' extracted parasitics.
- The fill is in the GDS alone, so the extraction that times the top does not see it.
- The ``clk_core`` tree is the tree builder's, about 20 levels from the north pad with a latency of 3.66 ns at the
  slow corner, not the trunk that the specification plans; it meets the skew, slew and port checks.
- One mutant survives that the earlier run did not have: the pin-reset input of the write side's test-mode bypass
  stuck at 0, which shows only in test mode, where no bench run operates the chip.
