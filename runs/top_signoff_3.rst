Sign-off of both levels at one commit
=====================================

``make signoff`` ran at commit ec1c3a7 on a clean tree with ``THREADS=8`` and ``SIGNOFF_ARGS=--record``: it removed
the build folders, built the partition with its views (110 s) and the filled top (560 s), ran the whole sign-off of
``lumi_quad`` (885 s) and then of ``lumi_top`` (3,417 s), and then 21 of the project's own checks on those layouts.
The whole run took 5,532 s. Its summary (``build/release/summary.txt``)::

    signoff-quad   SIGNOFF PASS lumi_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top    SIGNOFF OPEN lumi_top (not signed off): 29 passed; open: electrical; not applicable: frozen,
                   rebuilt, faults, record
    every one of the 21 project checks: PASS
    signoff: every step ran to the end

The partition's layout is the one signed off at d2de87b: its stage DEFs rebuild byte-identical, so its figures in
``runs/signoff.csv`` did not change. The top's layout is that of the trunk, the whole rows, the split ADC ports and
the routed ECO (``top_ports_1.rst``, ``top_placement_1.rst``, ``top_clock_1.rst``); its DEF equals the one that
the last ``--only`` runs of those records read.

Open at the top, in ``signoff/pending``
---------------------------------------

::

    OPEN  electrical   fail capacitance/shift/slow_1p08V_125C: 8 pins over; worst adc_ch02[0] 5292 fF (at most 2400)
                       (also typ 5284 fF and fast 5278 fF)

A ``tool:`` row: the command needs a driving cell on each inout port in every mode and holds that cell's own
capacitance limit against the tester's load, which the chip's pads drive in shift mode (``top_ports_1.rst``).
``make check-scan-out-pads`` stands in and passed on this run's export and extraction of the top:

.. list-table::
   :header-rows: 1

   * - corner
     - load
     - input slew
     - delay, ``c2p`` to ``pad``
     - output slew
   * - slow
     - 5.292 pF
     - 0.460 to 0.798 ns
     - 3.597 to 3.636 ns
     - 2.185 ns
   * - typical
     - 5.284 pF
     - 0.297 to 0.490 ns
     - 2.151 to 2.170 ns
     - 1.432 ns
   * - fast
     - 5.278 pF
     - 0.196 to 0.313 ns
     - 1.504 to 1.514 ns
     - 1.022 ns

Each lies inside the ``sg13g2_IOPadInOut16mA`` tables' index range of 1 to 10 pF and 0.02 to 2.5 ns.

Passed at the top
-----------------

lock, design, size, structure, equiv, crossings (11 of 11), antenna, grid, placement (3 of 3, which the former
split rows had stopped), parasitics, slack (45 of 45), corners, rtl, bench (15 of 15), clocks (19 of 19),
constrained (19 of 19), sdc (22 of 22), exceptions, gatesim (20 of 20), power (91.4 mW), macros, ir (VDD 0.394%,
VSS 0.276% against 2%), coverage (lines 99.5%, branches 98.0%), routing, lvs (26 of 26), mutants (30 of 30, control
19 of 20 with one proved equivalent), drc (862 rules and density on the filled GDS, 3,410 s), levels and goals
(die area 13,075,456 um2 against at most 13,100,000). The only markers that the DRC left uncounted are the 1,286
``Pad.fR`` markers inside black boxes where a bond pad meets its I/O cell. The one ``M5.d`` marker inside a partition
of the second whole run is gone.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lumi_quad
     - lumi_top
   * - setup slack, functional / shift, slow corner
     - +0.574 ns
     - +1.374 / +2.749 ns
   * - hold slack, fast corner
     - +0.044 ns
     - +0.090 ns in both modes
   * - clock latency, skew, clock-pin slew (typical)
     - 1.016 ns, 0.112 ns, 54.6 ps
     - 2.382 ns, 0.766 ns, 54.9 ps
   * - cells at synthesis, cell area
     - 14,999; 321,766 um2
     - 13,439; 451,045 um2
   * - IR drop, VDD / VSS
     - 0.093% / 0.061%
     - 0.394% / 0.276%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20

The project's own checks on these layouts
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing of both levels with both levels' extracted parasitics (``make flat-timing``)
     - setup +0.294 ns functional, +2.728 ns shift; hold +0.012 ns in both modes; clock-pin slew of 15,640 pins at
       typical at most 56 ps at the top and 59 ps in the partitions, against 150 ps
   * - summed IR drop (``make check-ir-levels``)
     - VDD 0.093% + 0.394% = 0.487%, VSS 0.061% + 0.276% = 0.338%, against 3%
   * - ``clk_core`` tree (``make clock-report-top``)
     - partition clock pins 2.216 to 2.221 ns (spread 0.005 ns against 0.1 ns), top registers 3.178 to 3.595 ns,
       depth 14, 628 buffers and inverters
   * - scan shift with the chain order (``make scan-sim-quad``, ``make scan-sim-top``)
     - both partition chains and all eight top chains, 15,616 flops read by name, none wrong or unknown
   * - equivalence of both routed netlists with the RTL
     - proved at both levels
   * - withdrawn cells, every stage of both levels
     - none
   * - TopMetal2 spacing, fill density, clock-net cells, channels, utilization, placement (router's check)
     - pass
   * - reset state (RTL and netlists), readout time, period-number wrap
     - pass; readout 35.9 ms against 72.8 ms

Not run or not judged here
--------------------------

- The ``[[crossing]]`` entries of scheme ``other`` are taken on their reasons.
- The fill is in the GDS and the database, but the extraction that times the top does not see it.
- The Metal5 fill over the partitions and SRAMs goes against the integration rule that nothing below TopMetal1 lies
  inside a partition (Glauconite-LUMI integration, section Open items).
- The SPI request synchronizer's first stage without reset survives the mutant check, with the written reason in
  the verification notes.
