Power and area of release 1.1.1
===============================

We measured where the power and area of release 1.1.1 (commit 9da278f) go and what a recovery could take back. No
design file and no stage of the flow changed. Every figure below comes from the release 1.1.1 build that ``make
signoff`` left (record runs of ``runs/release_4.rst``), read with the scripts named in each section at commit
8ac9b57 or earlier on main. Trials ran on copies in build folders of their own and were judged by sign-off with
``--only`` and an output folder of their own.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what
     - time
   * - ``signoff run signoff/lumi_quad.toml --only power``
     - partition, typical corner; equal to the record run to the last digit
     - 179 s
   * - ``signoff run signoff/lumi_quad_power_fast.toml --only power``
     - partition, fast corner
     - 175 s
   * - ``signoff run signoff/lumi_top_eco1.toml --only power``
     - changed top, typical corner; equal to the record run
     - 106 s
   * - ``signoff run signoff/lumi_top_eco1_power_fast.toml --only power``
     - changed top, fast corner, each partition at its fast figure
     - 110 s
   * - ``signoff run signoff/lumi_top_eco1_power_window.toml --only power``
     - changed top, typical corner, one integration period of steady traffic
     - 210 s
   * - ``make power-analysis``, ``make activity-analysis`` with ``ANALYSIS_BUILD`` on the release build
     - power and area by unit and kind, activity, workload runs on the RTL with a value change dump
     - 12 s, 232 s
   * - ``make sizing-survey-quad sizing-trial-quad``, two sign-off runs ``--only timing,power``
     - the router's power recovery on a copy of the routed partition
     - 5 min each
   * - ``make hold-buffers hold-paths hold-trial``, four sign-off runs ``--only timing``, three ``--only power``
     - the routed ECO's hold buffers on a copy of the changed top
     - 6 min each

Power by level and corner
-------------------------

Sign-off's power check runs the workload of each level's bench on its final netlist with the extracted parasitics.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - ``lumi_quad`` typical
     - ``lumi_quad`` fast
     - ``lumi_top-eco1`` typical
     - ``lumi_top-eco1`` fast
     - ``lumi_top-eco1`` typical, steady window
   * - power_mw
     - 17.633
     - 22.381
     - 92.406
     - 116.393
     - 97.432
   * - internal / switching / leakage
     - 15.089 / 2.539 / 0.005
     - 19.414 / 2.953 / 0.013
     - 16.506 / 5.354 / 0.013
     - 20.543 / 6.298 / 0.029
     - 20.674 / 6.212 / 0.013
   * - clock / sequential / combinational
     - 2.149 / 4.940 / 1.720
     - 2.656 / 5.982 / 2.014
     - 4.754 / 8.326 / 0.967
     - 5.875 / 10.072 / 1.163
     - 5.379 / 10.645 / 1.449
   * - macro / pad
     - 8.824 / 0
     - 11.728 / 0
     - 70.760 / 7.599
     - 89.876 / 9.409
     - 72.380 / 7.580
   * - workload_ns / workload_energy_nj
     - 452,967 / 7,987
     - 452,967 / 10,138
     - 1,487,843 / 137,486
     - 1,487,843 / 173,176
     - 169,720 / 16,536

The top's internal, switching and leakage parts are its own cells, pads and SRAMs. Sign-off adds each partition
at its own run's figure: ``macro_power_mw`` is 4 x 17.633 mW plus the eight accumulator SRAMs (0.227 mW), and the
partitions' instances show 0 in the top's instance table. The fast variant gives each partition its fast figure
(22.381 mW). The partitions therefore enter at the partition bench's activity, not at the traffic of the top's
bench.

The chip total is the top's figure. At the typical corner the four partitions give 70.53 mW (76.3%), of which the
eight histogram SRAMs 35.30 mW (38.2%); the pads 7.60 mW (8.2%); the accumulator SRAMs 0.23 mW (0.2%); and the
top's own logic and clock 14.05 mW (15.2%). At the fast corner: 89.52, 9.41, 0.35 and 17.11 mW of 116.39 mW.

By supply, the core supply VDD carries everything but part of the pads: 84.8 mW without the pads at 1.2 V (70.7 mA)
and 107.0 mW at 1.32 V at the fast corner (81.0 mA). Sign-off gives one figure per pad, so the split of the pads'
7.6 mW between VDD and the 3.3 V ring IOVDD is not measured.

Sign-off's IR drop uses the typical-corner power of the same check, each partition at 17.633 mW and every top
instance at its own power, with the pads' current left out (``ir/VDD.tcl`` of the record run).

Workload
--------

.. list-table::
   :header-rows: 1

   * - 
     - partition bench, ``+test=workload +seed=1``
     - top bench, workload run
   * - window
     - whole run, 452.97 us, 45,387 cycles
     - whole run, 1,487.84 us, 149,082 cycles
   * - crossings
     - 13,871, 0.306 per cycle overall, 0.4 in traffic
     - 15,482 accumulated, 0.104 per cycle; configuration, clears and read-out fill the rest
   * - codes
     - pedestal with noise of +-6, 20% in-time pulses, 10% late pulses, tails
     - pedestal 20 to 90 with noise of +-1 to +-4, pulses in 968 of 3,564 bunches
   * - codes above threshold per channel
     - 9.3%, 16.0%, 100%, 100% (thresholds 2283, 1446, 0, 0)
     - 3.9% to 22.4%, 14% on average
   * - pedestal-level codes
     - about 50%
     - 77% to 97%, 85% on average
   * - toggles
     - input code pins 0.5 per bit and cycle; lane registers 0.09 per cycle; lane and histogram registers 319 per
       crossing
     - ADC data pins 0.997 per pin and crossing (0.907 for pedestal codes alone); lane and histogram registers 151
       to 189 per crossing

The top bench is close to what a luminometer sees: mostly pedestal-level codes with about one hit per crossing of
16 channels. The partition bench is busier per crossing (1.9 times the lane and histogram toggles, 35 points fewer
pedestal codes) but runs crossings at 0.306 per cycle against 0.4. The top's steady window (one integration period
between the two ``PERIOD_READY`` interrupts) gives 97.43 mW against 92.41 mW for the whole run.

So the signed-off figures are neither an upper bound nor a typical estimate. They are low in two places:

- The SRAM figures rest on the SRAMs' Liberty power alone and are estimates. Their access energy applies when
  ``(WEN | REN) & MEN`` holds, and the power analysis takes the enables as independent, so it multiplies their
  duties. The RTL ties the read or write enable to the chip select, so the product undercounts the accesses. The
  record's SRAM power equals the Liberty access energies weighted by the product of the duties within 1%. With the
  enables tied, the partition's two SRAMs take 13.64 mW in its bench (8.82 in the record), and the top's eight
  3.96 mW (0.23 in the record) (``make analysis-activity-quad analysis-activity-top``).
- The top's figure covers the whole bench run, of which 10.4% accumulates crossings.

The bidirectional pads read high instead. The eight ``sg13g2_IOPadInOut16mA`` pads of ``adc_ch02`` and ``adc_ch03``
take 7.27 mW (0.91 mW each at full toggle), against 0.005 mW for an input pad with the same traffic. Their output
driver is off in functional mode (``c2p_en`` and ``c2p`` never toggle), but the analysis counts the pad pin's
transitions, which the ADC drives, as the pad's own output with its internal and load power. About 7.2 mW of the
top's figure is therefore not drawn by the chip.

An estimate in operation, at 0.4 crossings per cycle with the top bench's code statistics and the SRAM enables
tied (``make analysis-waves-quad analysis-waves-top``): 24.6 mW per partition and 128 mW for the chip at the
typical corner, before the pad correction. Its basis is data-dependent power scaled with crossing rate times
toggles per crossing, and the top's own logic is not scaled, so it is an estimate and no run has judged it.

Power and area by unit
----------------------

``make power-units`` puts every cell of the final netlist into a unit: registers and macros by name rules from the
RTL, clock cells by the clock they trace to, and other cells by their fan-out cone to the next registers, split by
endpoint pins where a cone reaches several units (612 cells, 0.058 mW in the partition; 1,006 cells, 0.125 mW at
the top). The units add up to sign-off's power_mw at both levels and both corners.

.. list-table:: ``lumi_quad``
   :header-rows: 1

   * - unit
     - cells
     - typical (mW)
     - share
     - fast (mW)
     - area (um2)
   * - histogram SRAMs (2), estimate
     - 2
     - 8.824
     - 50.0%
     - 11.728
     - 528,335
   * - clock tree
     - 495
     - 2.110
     - 12.0%
     - 2.610
     - 10,518
   * - histogram engine and forwarding
     - 1,708
     - 2.056
     - 11.7%
     - 2.432
     - 30,484
   * - phase divider
     - 4,087
     - 1.701
     - 9.6%
     - 2.044
     - 51,899
   * - gain and energy
     - 2,750
     - 1.429
     - 8.1%
     - 1.732
     - 42,854
   * - input registers and control
     - 269
     - 0.497
     - 2.8%
     - 0.603
     - 7,799
   * - linearization and pedestal
     - 777
     - 0.429
     - 2.4%
     - 0.522
     - 11,663
   * - quadrant sum and hit mask
     - 497
     - 0.186
     - 1.1%
     - 0.225
     - 6,138
   * - bus
     - 1,013
     - 0.156
     - 0.9%
     - 0.187
     - 25,328
   * - spares
     - 242
     - 0.093
     - 0.5%
     - 0.112
     - 3,333
   * - clear engine
     - 71
     - 0.057
     - 0.3%
     - 0.069
     - 1,370
   * - window and threshold
     - 211
     - 0.040
     - 0.2%
     - 0.048
     - 2,248
   * - clock gates
     - 23
     - 0.039
     - 0.2%
     - 0.046
     - 709
   * - phase correction tables
     - 5,636
     - 0.017
     - 0.1%
     - 0.022
     - 130,600
   * - antenna diodes, fill, scan pins
     - 19,312
     - 0.001
     - 0
     - 0.001
     - 177,985
   * - total
     - 37,095
     - 17.633
     - 
     - 22.381
     - 1,031,263

.. list-table:: ``lumi_top-eco1`` (own units; each partition adds 17.633 mW typical, 22.381 mW fast)
   :header-rows: 1

   * - unit
     - cells
     - typical (mW)
     - fast (mW)
     - steady window (mW)
     - area (um2)
   * - pads, bidirectional (8), see Workload
     - 8
     - 7.273
     - 9.046
     - 7.271
     - 115,200
   * - ``clk_core`` tree and trunk
     - 568
     - 4.195
     - 5.182
     - 4.733
     - 11,124
   * - bank logic
     - 5,937
     - 2.687
     - 3.249
     - 2.868
     - 90,893
   * - ADC receive with capture and FIFO
     - 3,886
     - 1.620
     - 1.957
     - 2.416
     - 119,056
   * - alignment
     - 3,715
     - 1.436
     - 1.738
     - 3.105
     - 110,497
   * - summary
     - 1,651
     - 1.415
     - 1.710
     - 1.492
     - 35,859
   * - registers
     - 949
     - 0.695
     - 0.841
     - 0.705
     - 18,128
   * - bunch counter and sequence
     - 770
     - 0.563
     - 0.682
     - 0.628
     - 15,047
   * - ``clk_adc`` tree and trunk
     - 400
     - 0.405
     - 0.503
     - 0.497
     - 8,244
   * - pads, inputs (65) and outputs (2)
     - 67
     - 0.325
     - 0.363
     - 0.309
     - 964,800
   * - window
     - 763
     - 0.241
     - 0.292
     - 0.252
     - 10,521
   * - SPI target and AXI bridge
     - 1,169
     - 0.236
     - 0.286
     - 0.222
     - 23,760
   * - spares
     - 599
     - 0.229
     - 0.276
     - 0.229
     - 8,235
   * - accumulator SRAMs (8), estimate
     - 8
     - 0.227
     - 0.352
     - 1.846
     - 2,111,569
   * - ``clk_axi`` and SCK trees, clock gates
     - 60
     - 0.153
     - 0.189
     - 0.150
     - 1,351
   * - clear, resets and bus clock phase, AXI interconnect, scan hops
     - 439
     - 0.172
     - 0.205
     - 0.176
     - 6,547
   * - four partitions
     - 4
     - 70.533
     - 89.522
     - 70.533
     - 4,304,170
   * - supply pads, fill, diodes, bond pads, unused revision ties
     - 57,213
     - 0
     - 0
     - 0
     - 2,425,890
   * - total
     - 78,205
     - 92.406
     - 116.393
     - 97.432
     - 10,380,891

The clock rows add up to sign-off's ``clock_power_mw`` and the pad rows to ``pad_power_mw``.

Area by kind
------------

``make area-kinds`` dates each placed cell by the first stage DEF that holds its name, and counts a later change of
master apart. Shares are of the standard-cell area without fill (partition 325,761 um2, top 459,842 um2, the
changed top equal to its base).

.. list-table::
   :header-rows: 1

   * - kind
     - ``lumi_quad`` cells / um2 / share
     - ``lumi_top`` cells / um2 / share
   * - synthesized registers (before the scan swap)
     - 2,855 / 139,919 / 43.0%
     - 4,192 / 205,435 / 44.7%
   * - scan swap (the flops made scan flops)
     - 41,441 / 12.7%
     - 60,848 / 13.2%
   * - synthesized combinational logic
     - 11,837 / 108,184 / 33.2%
     - 8,820 / 85,337 / 18.6%
   * - ties of the floorplan stage
     - 534 / 3,876 / 1.2%
     - 1,627 / 11,808 / 2.6%
   * - floorplan setup repair
     - 188 / 1,408 / 0.4%
     - 200 / 1,513 / 0.3%
   * - port buffers (partition), high-fanout trees (top)
     - 189 / 1,715 / 0.5%
     - 1,195 / 28,187 / 6.1%
   * - scan hops
     - none
     - 8 / 225 / 0.05%
   * - placement repair (slew, fanout, capacitance)
     - 1,223 / 11,351 / 3.5%
     - 1,056 / 10,843 / 2.4%
   * - clock gates, tree buffers, trunk and clock inverters
     - 518 / 11,228 / 3.4%
     - 1,028 / 20,719 / 4.5%
   * - tree stage: hold buffers
     - 93 / 958 / 0.3%
     - 518 / 7,708 / 1.7%
   * - tree stage: other repair (setup, pins)
     - 78 / 751 / 0.2%
     - 962 / 11,471 / 2.5%
   * - global route: hold buffers
     - 0 (82 cells resized to delay cells, +595)
     - 100 / 1,372 / 0.3% (190 resized to delay cells, +606)
   * - global route: design repair and ties
     - 25 / 227 / 0.1%
     - 236 / 1,838 / 0.4%
   * - routed ECO: hold buffers
     - none
     - 372 / 4,794 / 1.0% (7 resized to delay cells, +40)
   * - routed ECO: capacitance repair
     - none
     - 4 / 123 / 0.03%
   * - spares with their ties
     - 242 / 3,333 / 1.0%
     - 594 / 8,181 / 1.8%
   * - antenna diodes
     - 147 / 800 / 0.2%
     - 96 / 523 / 0.1%
   * - taps, decap
     - none
     - none
   * - fill cells
     - 19,163 / 177,167
     - 56,791 / 708,690
   * - macros
     - 2 SRAMs / 528,335
     - 8 SRAMs / 2,111,569; 4 partitions / 4,304,170
   * - utilization (flow's metric agrees)
     - 61.24%
     - 23.35%

The routed ECO of the release build added 372 hold buffers, 4 capacitance buffers and resized 7 cells to delay
cells (its log: 383 cells new or resized). ``runs/top_clock_1.rst`` gives 373 and 2 for the run that introduced the
ECO; the build of the release tree gives the figures here.

Candidates
----------

Ordered by gain against risk. "ECO" means a change on the routed database with the RTL and the base scripts frozen;
"full-layer" means an RTL or flow change, which makes a new full-layer revision with metal-only change 1 folded into
the RTL.

.. list-table::
   :header-rows: 1

   * - candidate
     - gain
     - basis
     - class and risk
   * - 1. Phase correction tables: 1,536 scan flops with reset and their decode and read multiplexers, 40% of the
       partition's standard-cell area for 0.017 mW
     - up to 130,600 um2 per partition (the die is core-limited); 22,000 um2 by leaving the table flops out of
       scan alone (14.5 um2 each)
     - ``make power-units`` area column; the scan swap cost from ``make area-kinds``
     - full-layer: RTL and floorplan; a shared or narrower table changes the interface
   * - 2. Histogram SRAM accesses: 76% to 92% of the top bench's increments land in the word of the channel's
       previous one
     - most of about 17 mW per partition in operation (estimate)
     - ``make analysis-waves-top``; SRAM access energies of the typical Liberty
     - full-layer: histogram engine RTL, high risk to the one-cycle forward
   * - 3. Stage-valid clock enables on the lanes and histogram engines
     - 1.76 mW per partition at 0.306 crossings per cycle, about 1.5 mW at 0.4 (estimate, ideal enables)
     - ``make analysis-waves-quad``: 38 new gates at 1.71 uW, clock-pin energy per held cycle from Liberty
     - full-layer: RTL and tree, moderate risk
   * - 4. Gating held registers at the top (2,262 candidates, 1,499 without a gate; 1.71 mW of it in the SRAM output
       registers)
     - at most 4.47 mW
     - ``make analysis-activity-top``
     - full-layer; the SRAM output registers share a leaf with their SRAM, so their gating needs a timing check
   * - 5. Routed ECO's hold buffers: 371 of 372 removable
     - 4,785 um2 (1.04% of the top's standard cells), 0.19 mW
     - hold trial below, sign-off timing and power
     - ECO touching every mask, or full-layer with the route ECO repairing hold at the fast corner alone; low risk
   * - 6. Partition sizing by the router's power recovery
     - 0.034 mW per partition (0.19%), 853 um2, for half the setup slack (1.024 to 0.513 ns)
     - sizing trial below
     - ECO touching every mask; not worth it
   * - 7. North clock arm, 740 um unbuffered from the pad
     - none: 67.3 fF of wire, 9.7 uW; two ``buf_16`` would add about 34 uW and improve slew only
     - ``make analysis-clock-arm``, typical SPEF
     - not a power candidate
   * - 8. Bidirectional pads
     - about 7.2 mW of the figure, not of the chip
     - Workload above
     - no design change; correct the figure in the hand-off
   * - 9. Channels below threshold
     - none: every crossing is histogrammed, so 41% of lane toggles on below-threshold crossings are needed
     - ``make analysis-waves-quad``
     - none

The clock trees take 2.15 mW of a partition (12.2%) and 4.75 mW of the top's own power (5.1% of the chip), and the
pads 7.60 mW (8.2%), of which the bidirectional pads' 7.27 mW is mostly an artifact of the analysis.

Partition registers held in at least 90% of their clock cycles: 2,314 of 2,877, 52% of sequential power and 36% of
the clock power at their leaves. Of them, the 1,536 table flops are already behind gates, so gating the other 580
saves at most 1.79 mW per partition (10.2%). At the top 2,262 of 4,250 flops are held, 77% of sequential power.
Per unit (``make analysis-activity-quad analysis-activity-top``; held means at least 90% of clock cycles; the
saving is clock-pin energy of the held cycles and the leaf buffer's share, less one new gate per RTL register, and
is an upper bound; spare flops and synchronizers are left out):

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - held
     - with an RTL enable
     - behind a gate now
     - saving (uW)
   * - partition: lanes (four)
     - 416
     - 306
     - 0
     - 0
     - 959
   * - partition: histogram engines with their SRAM read registers
     - 262
     - 138
     - 0
     - 0
     - 472
   * - partition: phase dividers
     - 224
     - 75
     - 0
     - 0
     - 201
   * - partition: input registers, sum and control; clear
     - 126
     - 54
     - 40
     - 65
     - 147
   * - partition: bus
     - 291
     - 205
     - 12
     - 278
     - 15
   * - partition: phase correction tables
     - 1,536
     - 1,536
     - 1,536
     - 1,536
     - 0
   * - top: summary
     - 349
     - 344
     - 224
     - 0
     - 1,119
   * - top: SRAM output registers
     - 464
     - 464
     - 0
     - 0
     - 1,713
   * - top: bank logic
     - 144
     - 144
     - 132
     - 0
     - 440
   * - top: registers, sequence, window, clear
     - 368
     - 363
     - 341
     - 0
     - 1,075
   * - top: ADC receive with capture and FIFO
     - 1,326
     - 330
     - 22
     - 1,170
     - 135
   * - top: alignment
     - 1,280
     - 420
     - 0
     - 1,280
     - 0
   * - top: SPI target and master, interconnect
     - 225
     - 196
     - 185
     - 107
     - -8

SRAM accesses per crossing in the partition bench: 1.91 and 1.89 reads and 2.22 writes on each SRAM, against 2 and 2
that the function needs; forwarding skips reads, and clears add 3,084 writes. At the top, 0.135 and 0.117 reads and
0.34 and 0.31 writes per accumulated crossing and SRAM, against 0.125 of each.

Trials
------

Hold buffers of the routed ECO, on a copy of the changed top (``make hold-buffers hold-paths hold-trial``,
``signoff/lumi_top_hold_trial.toml``). On sign-off's fast extraction, 209 of the 372 buffers sit in chains of four
delay cells on the ADC capture inputs with about 1.87 ns of hold slack, 141 on FIFO slot words at 0.10 to 0.20 ns,
21 between 0.2 and 1 ns, and one on an SRAM input at 0.093 ns. With all of them taken out, one path falls under a
margin of 20 ps over the 50 ps uncertainty (``rdata[44]`` into SRAM ``A_DIN[45]``, 9.4 ps at sign-off).

.. list-table::
   :header-rows: 1

   * - layout
     - buffers out / in
     - area
     - hold, fast
     - setup, slow func / shift
     - ends under 20 / 50 / 100 ps
     - top's own power
   * - changed top
     - 
     - 
     - 0.0871
     - 1.5235 / 2.3554
     - 0 / 0 / 11
     - 21.873 mW
   * - removed, no repair
     - 372 / 0
     - -4,793.6 um2
     - 0.0094
     - 1.5235 / 2.3554
     - 2 / 6 / 63
     - not run
   * - default repair
     - 372 / 8, 3 resized
     - -4,708.4 um2
     - 0.0812
     - 1.5235 / 2.3554
     - 0 / 0 / 48
     - 21.682 mW
   * - repair of the missed ends alone
     - 372 / 1
     - -4,784.6 um2
     - 0.0256
     - 1.5235 / 2.3554
     - 0 / 4 / 63
     - 21.681 mW

Sign-off's timing passes on every layout. Only timing and power were run: the trials change cells, so every mask
changes, and routing, antenna, DRC, LVS, equivalence and fill were not checked. The ECO's 7 resizes to delay cells
were left in place.

Sizing of the partition (``make sizing-survey-quad sizing-trial-quad``, ``signoff/lumi_quad_sizing_trial.toml``).
Every endpoint has over 1 ns of setup slack (worst 1.024 ns), and 147 cells are larger than their function's
smallest size (2,945 um2, 0.334 mW). ``repair_timing -recover_power`` with 0.3 ns of setup margin, clock, spare and
port cells kept, resized 107 cells; any percentage above 0 gave the same set.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - trial
   * - power_mw (internal / switching)
     - 17.633 (15.089 / 2.539)
     - 17.600 (15.062 / 2.533)
   * - setup slack, slow / typical / fast
     - 1.024 / 4.146 / 4.708
     - 0.513 / 4.004 / 4.632
   * - hold slack, slow / typical / fast
     - 0.214 / 0.121 / 0.0624
     - unchanged
   * - standard-cell area
     - 325,761.0 um2
     - 324,908.2 um2

A first sizing trial destroyed and routed the touched nets afresh: the router's antenna repair placed a diode far
from three nets, which then took detours of about 1 mm, and sign-off's electrical check failed at the slow corner
with 10 pins over the slew limit (4.28 ns against 2.51) and 2 over the load limit (332 fF against 300). The passing
trial keeps the wires and mends them at the new pins.

Not done, and weak points
-------------------------

- The SRAM figures, the operation estimate and every gating saving are estimates: ideal enables, leaf level of the
  tree only, no tree built and no timing judged. No power run with correlated SRAM enables exists.
- The partition's power at the top rests on the partition bench's activity, which is busier per crossing than the
  top's traffic.
- Sign-off's power leaves out glitches, since its activity comes from a run without cell delays.
- The split of pad power between VDD and IOVDD is not measured.
- The fast-corner figure covers the whole run; the steady window was run at the typical corner only.
- Why the routed ECO put delay chains on ADC capture inputs is not settled. Those paths had about 1.0 ns of hold
  slack at the fast corner before the ECO (OpenROAD on the ``5_1_grt`` DEF with estimated wires), and the same with
  the fast corner alone or with both corners loaded, so the two-corner session does not explain them there. It
  does give ``clk_axi`` the slow tree's latency at the fast corner (the SPI master's registers read -0.91 ns), but
  the ECO's log names only 4 endpoints with hold violations, the worst at 0.019 ns on an SRAM input. The ECO's own
  session in the router was not run again.
- The trials' layouts went through sign-off's timing and power only.
