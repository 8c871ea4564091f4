Glauconite-LUMI verification
============================

Two self-checking benches were written from the specification and the interface, with the reference model in
``tb/lumi_model_pkg.sv`` as their scoreboard. The model covers the whole data path from the ADC pin bits to the
per-bunch sums, with periods, releases, clears and link errors. Both benches run in Verilator, as sign-off runs them,
and in the four-state simulator named in ``tools/README.rst``.

Partition bench
---------------

``tb/lumi_quad_tb.sv`` drives the ``smp_`` port and the bus port of ``lumi_quad`` directly, with ``axi_phase`` as
the top drives it. Every summary is compared with the model, and the latency must be constant and at most 17
cycles.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload`` (two seeds)
     - sustained crossings at random 2 and 3 cycle spacing, four swaps, histogram reads during traffic, buffer clears
   * - ``phase``
     - the design review's phase cases (400, -2), (200, 0), (0, 0), (-3, 50), (952, 1), divider edges, every gain bit
   * - ``forward``
     - every channel in one bin at the 2,3 spacing, counts past 2^15, forwarded and SRAM-read increments
   * - ``readout``
     - reads of the inactive buffer during bursts of 2-cycle crossings, refusals just after a swap
   * - ``blocked``
     - reads during the clear after reset, during ``smp_dp_clear`` and during a buffer clear
   * - ``reset_rst``, ``reset_dp``, ``reset_transfer``, ``reset_random``
     - each reset alone in mid-traffic, at its minimum length, in each cycle of a bus transfer, together, and from a
       random start state
   * - ``bus``
     - reset values, read-back, strobe and range refusals, map holes, refused writes that must leave the tables alone

Chip bench
----------

``tb/lumi_top_tb.sv`` drives the pins: the ADC source with numbered crossings and DDR timing at the pins, the SPI host
at 10 MHz, ``clk_core`` and ``rst_n``.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - two-orbit periods on all 16 channels: throughput between two ``PERIOD_READY`` interrupts, lost samples, every
       histogram and per-bunch words against the model
   * - ``link``
     - link resets at every FIFO pointer value and in mid-period, overflow, relock only at a new marker
   * - ``spi``
     - the first frame 200 ns after reset, earlier frames, ``rst_n`` released inside frames, the register map
   * - ``release``
     - releases with the period number, stale releases, forced clears with ``OVERRUN``, reads during a clear
   * - ``init``
     - start from a random state with the SRAMs unknown, ``DP_RESET`` in mid-period, reads while it is held
   * - ``marker``
     - a marker that disagrees, per-buffer ``PERIOD_INFO``, reads during runs of 2-cycle crossings
   * - ``resets``
     - short resets in several phases, resets alone and together, ``rst_n`` stepped through bus transfers
   * - ``tables``
     - every phase-table entry of all 16 channels written and read back, alignment delays at 7

In a two-state simulation an asynchronous clear acts only on its edge, so a reset that is low from the start
clears nothing. The top bench therefore starts ``rst_n`` high and drops it at 0.1 ns, and after the first reset it
opens one frame without SCK, which gives the SPI shift logic (held in reset by ``spi_cs_n`` high from the start) its
edge. Without these the ``init`` run failed for 14 of 20 random start seeds. The chip itself holds those flops
clear by the level of the reset.

Figures of the sustained run: 400 crossings per 1,000 core cycles and no lost sample. The partition bench measures a
summary latency of 7 cycles.

Scan shift simulation
---------------------

``make scan-sim-quad`` and ``make scan-sim-top`` shift the routed netlist in the four-state simulator with
``scan_en``, ``test_mode`` and ``rst_n`` high and every clock pin pulsed as one shift clock. Each chain is fed a
maximal-length 16-bit sequence, and its scan output must repeat the input after the chain's length in the netlist
(for the partition, also the length that the flow reported after routing). Every flop is then compared with the chain
order that the flow wrote at stitching (Glauconite-LUMI integration, section Scan chains). At the top, a chain is its
top segment from the top's list followed by the partition chain from the partition's list. Each flop is read by its
instance name at 2 ns and at 20 ns of the 40 ns shift cycle in the last 16 cycles, and must hold the bit that its
place in the list gives it. That bit's delay follows the clock edges on which the flops before it shift, so the
negative-edge flops at the head of a chain and the falling-edge hop flop are expected where they really shift. With
both reads no two flops expect the same bits, so a flop out of place is named. The order traced through the netlist
must also equal the list. The check must fail on each of these bad netlists, copied from the routed ones at test
time (``make test-scan-sim-check`` for the partition, in CI, and ``make test-scan-sim-check-top`` for the top):

.. list-table::
   :header-rows: 1

   * - case
     - change to chain 0
     - expected failure
   * - ``scan_cut``
     - partition, scan input of the 700th flop from the end opened
     - unknown bits at the output, the trace breaks
   * - ``scan_swap``
     - partition, scan inputs of the 200th and 400th flops from the end swapped
     - 200 flops short of the flow's length
   * - ``scan_order``
     - partition, the 250th and 260th flops from the end exchanged in place
     - exactly those two flops named, the order differs from the list in two places, the flush and the lengths pass
   * - ``scan_top_cut``
     - top segment, scan input of the 300th flop from the end opened
     - no delay at which the output repeats the input, the trace breaks
   * - ``scan_top_order``
     - top segment, the 100th and 110th flops from the end exchanged in place
     - exactly those two flops named, the order differs from the list in two places, the flush passes

Mutants and coverage
--------------------

Sign-off's mutant and coverage checks pass on both levels (CI runs them on every landing).

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all modules
     - mutants caught, control logic
     - lines
     - branches
   * - ``lumi_quad``
     - 29 of 30
     - 20 of 20
     - 100%
     - 96.5%
   * - ``lumi_top``
     - 28 of 30
     - 19 of 20, one proved equivalent
     - 99.5%
     - 98.0%

Survivors that no port shows in a short run:

- Bit 25 of a histogram count stuck at 0 needs 2^25 increments of one bin, about 67 million cycles.
- ``u_adc_reset_sync`` stage 2 stuck at 1 in the top: the FIFO write side is also held by the read side's release
  handshake, so a ``rst_n`` in mid-traffic still clears it.
- The SPI request synchronizer's first stage without reset: the stale toggle makes two reads of ``ID`` that have no
  side effect.
- The pin-reset input of the write side's test-mode bypass stuck at 0: it holds the write side in reset only in
  test mode, where no bench run operates the chip. A write side held in reset would hold the capture flops of
  chains 4, 5 and 7 at 0 while shifting, which the scan shift simulation of the netlist would show, but no mutated
  netlist has been simulated, so this survivor has no test yet.
- The partition's bus write-data register without reset is reloaded before anything reads it; sign-off sets it
  aside as a scan-mode-only difference.

Not tested
----------

- The period-number wrap at 65,535 periods.
- The ready-low arms of the bus handshakes inside the chip, because the bridge is always ready.
- ``rst_n`` with ``adc_clk`` stopped.
- Functional operation in test mode. Scan shift has its own simulation (section Scan shift simulation).
- The model answers the unused top registers ``0x38`` and ``0x3C`` with ``SLVERR`` where the interface and the RTL
  give ``DECERR``. No check depends on it.
