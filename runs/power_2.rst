Power of revision 2
===================

Revision 2 (release 1.2) is the baseline of the power recovery. Its power was measured on the workloads that the
specification states for the operation case (section Power), over each workload run's steady window, at the typical
and fast corners. The typical figures are those of the record run of ``runs/release_5.rst`` (commit e3cd4f2, build
of that run). The fast figures come from ``--only power`` runs at the same commit on a working build whose final
DEFs and synthesized netlists are byte-identical to the record build's (partition DEF ``bedd8fe7...``, top DEF
``fc50175d...``). The breakdowns were read with ``make power-analysis activity-analysis`` at commit 5f273cd, whose
scripts differ from e3cd4f2 only in one unit rule of the power breakdown, with ``ANALYSIS_BUILD`` on the record build.

The release's layout changed after these runs by one delay cell at the top (``runs/release_6.rst``, commit b4684cb).
Its record run gave the same sign-off power at both levels (22.36 and 124.02 mW), ``make power-analysis
activity-analysis`` on its build gave 124.0237 mW against 124.0236 mW here, with the bank logic 1 cell and 17 um2
larger and every unit's power equal to the third decimal, and ``signoff run signoff/lumi_top_power_fast.toml --only
power`` on a working build whose top DEF equals that record's gave 155.6 mW. The figures below stand for both.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - time
   * - ``make signoff SIGNOFF_ARGS=--record`` (power check of each level)
     - partition and top, typical corner, over the steady windows
     - within the whole sign-offs
   * - ``signoff run signoff/lumi_quad_power_fast.toml --only power``
     - partition, fast corner, same window
     - about 4 min
   * - ``signoff run signoff/lumi_top_power_fast.toml --only power``
     - top, fast corner, each partition at its fast figure
     - about 4 min
   * - ``make power-analysis activity-analysis``
     - power by unit, area by kind, activity, SRAM accesses, workload runs on the RTL with a value change dump
     - 220 s

Workloads and windows
---------------------

.. list-table::
   :header-rows: 1

   * - 
     - partition bench, ``+test=workload +seed=1``
     - top bench, ``+test=workload +seed=1 +revision=512``
   * - window
     - ``workload_start_ns`` 70,555 to ``workload_end_ns`` 159,575: 89.02 us, 8,919 cycles, one orbit after set-up,
       the warm-up period's read-out and its clear, with the bus idle
     - 469,534 to 639,254 ns: 169.72 us, one integration period between the first two ``PERIOD_READY`` interrupts
   * - crossings
     - 3,567, 0.400 per cycle, 2 and 3 cycles apart in turn
     - 0.400 per cycle
   * - codes
     - quadrant 0's settings of the top bench's workload (``HIST_SHIFT`` 8), pulses in the filled bunches at 14% to
       32% per channel, codes held between crossings
     - pedestal 20 to 90 with noise of +-1 to +-4, pulses in 968 of 3,564 bunches, ``HIST_SHIFT`` 8 and 7
   * - increments in the channel's previous word
     - 87% to 89% per channel (bench figure 879 per 1,000); 88.0% on the RTL run of ``make analysis-waves-quad``
     - 76% to 92% (release 1.1.1 measurement)
   * - hits
     - 0.235 per crossing of 4 channels, about 0.94 per crossing of 16
     - about one per crossing of 16 channels

Both windows now run at the operation rate, which the release 1.1.1 figures did not (the partition's whole run came
at 0.306 crossings per cycle with busier codes, design review P5).

Power by level and corner
-------------------------

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``lumi_quad`` typical
     - ``lumi_quad`` fast
     - ``lumi_top`` typical
     - ``lumi_top`` fast
   * - power_mw
     - 22.360
     - 28.112
     - 124.024
     - 155.596
   * - internal / switching / leakage
     - 20.162 / 2.192 / 0.005
     - 25.533 / 2.567 / 0.013
     - 28.273 / 6.298 / 0.013
     - 35.724 / 7.393 / 0.029
   * - clock / sequential / combinational
     - 2.369 / 4.854 / 1.197
     - 2.937 / 5.870 / 1.407
     - 5.372 / 10.670 / 1.490
     - 6.637 / 12.897 / 1.779
   * - macro / pad
     - 13.940 / 0
     - 17.897 / 0
     - 98.925 / 7.565
     - 124.912 / 9.371
   * - workload_ns / workload_energy_nj
     - 89,020 / 1,990
     - 89,020 / 2,503
     - 169,720 / 21,049
     - 169,720 / 26,408

The top's internal, switching and leakage parts are its own cells, pads and SRAMs. Sign-off adds each partition at
its own run's figure over the partition's window: ``macro_power_mw`` is 4 x 22.360 mW plus the eight per-bunch SRAMs
(9.486 mW). The fast variant carries the partition's fast figure, 28.112 mW, in full.

At the typical corner the four partitions give 89.44 mW (72.1% of the chip), of which their eight histogram SRAMs
55.76 mW (45.0%); the per-bunch SRAMs 9.49 mW (7.6%); the pads 7.57 mW (6.1%); and the top's own logic and clock
trees 17.53 mW (14.1%). A partition's clock tree takes 2.33 mW (10.4%) of it.

Release 1.1.1 gave 17.63 mW for the partition and 92.41 mW for the chip (97.43 mW over the top's window). The rise
comes from the windows, which now hold traffic alone at the operation rate, and from the SRAM accesses that sign-off
now counts in full.

SRAM accesses against our own count (P4)
----------------------------------------

``make analysis-activity-quad analysis-activity-top`` counts each SRAM port's accesses from the macro enable's duty
in sign-off's activity and weights reads and writes with the SRAM Liberty's energies, with the enables as the
wrappers drive them.

.. list-table::
   :header-rows: 1

   * - SRAMs
     - sign-off (mW)
     - own count (mW)
     - difference
   * - a partition's two histogram SRAMs
     - 13.940
     - 13.842
     - +0.7%
   * - the top's eight per-bunch SRAMs
     - 9.486
     - 11.113
     - -14.6%
   * - the chip's SRAMs together
     - 65.246
     - 66.481
     - -1.9%

The histogram SRAMs agree: port A reads with its read enable tied high and port B writes with its write enable tied
high, so each port's access condition is its macro enable alone. In the window port A reads 1.12 words per crossing
(same-bin increments are forwarded and read nothing) and port B writes 2.

The per-bunch SRAMs do not. They are single-port, with the read enable the inverse of the write enable, and the
power analysis takes the three enables as independent. A write's weight is then the macro enable's duty times the
write enable's duty times the chance that the read enable is low, which is the write enable's duty again, and a
read's is the macro enable's duty times the square of the other. Bank SRAMs that read and write in turn (read-modify-
write of the active buffer) read 1.78 mW against 2.07 mW counted, those that are being cleared (writes alone) 0.59
against 0.71 mW. The plan's tie counts each access once only where the enables are constant. This misses the 5%
that the baseline asks for at the top, and is listed in the README as open.

Pads
----

The eight ``sg13g2_IOPadInOut16mA`` pads of ``adc_ch02`` and ``adc_ch03`` take 7.27 mW at the typical corner and 9.04
mW at the fast one, against 0.005 mW for an input pad with the same traffic. Their output driver is off in
functional mode, but the analysis counts the pad pin's transitions, which the ADC drives, as the pad's own output.
Taken out, with an input pad's power in their place, the chip takes 116.80 mW at the typical corner and 146.60 mW at
the fast one.

Power by unit
-------------

``make power-units`` assigns every cell of the final netlist to a unit. The units add up to sign-off's power_mw at
both levels and corners.

.. list-table:: ``lumi_quad``
   :header-rows: 1

   * - unit
     - typical (mW)
     - share
     - fast (mW)
     - area (um2)
   * - histogram SRAMs (2)
     - 13.940
     - 62.3%
     - 17.897
     - 528,335
   * - clock tree
     - 2.330
     - 10.4%
     - 2.893
     - 10,485
   * - histogram engine and forwarding
     - 1.781
     - 8.0%
     - 2.119
     - 30,621
   * - phase divider
     - 1.592
     - 7.1%
     - 1.919
     - 51,816
   * - gain and energy
     - 1.408
     - 6.3%
     - 1.707
     - 43,237
   * - linearization and pedestal
     - 0.417
     - 1.9%
     - 0.508
     - 11,811
   * - input registers and control
     - 0.334
     - 1.5%
     - 0.403
     - 7,592
   * - the rest (sum and hit mask, bus, clear engine, spares, clock gates, window, tables, scan)
     - 0.558
     - 2.5%
     - 0.666
     - 169,720

.. list-table:: ``lumi_top``, without its partitions
   :header-rows: 1

   * - unit
     - typical (mW)
     - fast (mW)
     - area (um2)
   * - per-bunch SRAMs (8)
     - 9.486
     - 12.462
     - 2,111,569
   * - pads, bidirectional (8)
     - 7.265
     - 9.038
     - 115,200
   * - ``clk_core`` tree and trunk
     - 4.612
     - 5.694
     - 10,794
   * - alignment
     - 3.161
     - 3.819
     - 110,523
   * - bank logic
     - 2.866
     - 3.459
     - 90,033
   * - ADC receive with capture and FIFO
     - 2.428
     - 2.927
     - 118,691
   * - summary
     - 1.467
     - 1.770
     - 35,705

The tables' full form, with every unit, is in the analysis output (``power_quad.rst``, ``power_top.rst``), which is
not committed.

Activity and candidates
-----------------------

Over the partition's window 92.1% of its flops hold their value in a clock cycle (782 of 2,878 are held in at least
90% of their cycles), and the lanes' and histogram's registers toggle 0.160 times per crossing each. Gating the held
flops that no gate serves yet would save at most 2.50 mW per partition (11.2%: clock pins and leaf buffers, less
one gate per RTL register), an upper bound with ideal enables. The histogram SRAMs take 62% of the partition, and 88% of
their increments go to the word written just before, which the pending-increment engine of the recovery turns into
a count in flops.

Not done, and weak points
-------------------------

- The fast figures come from a working build byte-identical to the record build at the DEFs and netlists, not from
  the record build itself.
- Gating savings are upper bounds; no gate was placed.
- The per-bunch SRAMs' figure is 14.6% low (above), so the top's own figure is about 1.6 mW low.
- The pad power's split between VDD and IOVDD is not measured.
- The partition at the top enters at the partition bench's activity, in the partition's window, not at the top
  bench's traffic.
