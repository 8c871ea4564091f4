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
   * - ``workload`` (seed 1)
     - the operation case for power: crossings 2 and 3 cycles apart in turn, codes held between crossings,
       quadrant 0's settings of the chip bench's workload, a one-orbit steady window, then read-out
   * - ``workload`` (seed 2, ``+traffic=busy``)
     - sustained crossings at random 2 and 3 cycle spacing, four swaps, histogram reads during traffic, buffer clears
   * - ``phase``
     - the design review's phase cases (400, -2), (200, 0), (0, 0), (-3, 50), (952, 1), divider edges, every gain
       bit, and every ``PHASE_TABLE`` entry read with no traffic and between crossings 2 cycles apart
   * - ``forward``
     - every channel in one bin at the 2,3 spacing, counts past 2^15, forwarded and SRAM-read increments
   * - ``readout``
     - reads of the inactive buffer during bursts of 2-cycle crossings, reads 0 to 14 cycles after a swap with
       crossings going on
   * - ``periods``
     - 32 swaps with crossings stopped after them, the finished buffer read over the bound; runs of 255, 256, 257
       and 512 crossings in one bin by both channels of an SRAM, then another bin 2 cycles later, in mid-period and
       across swaps; one bin at every crossing of a 2,000-crossing period; ``smp_dp_clear`` in a one-bin run
   * - ``blocked``
     - reads during the clear after reset, during ``smp_dp_clear`` and during a buffer clear
   * - ``reset_rst``, ``reset_dp``, ``reset_transfer``, ``reset_random``
     - each reset alone in mid-traffic, at its minimum length, in each cycle of a bus transfer, together, and from a
       random start state
   * - ``bus``
     - reset values, read-back, strobe and range refusals, map holes, refused writes that must leave the tables alone
   * - ``preload``
     - counts 3 short of a carry into bits 25, 26 and 31, or of the wrap at 2^32, written into both SRAMs, then six
       increments of each, forwarded at 2-cycle spacing in buffer 0 and read from the SRAM at 3-cycle spacing in
       buffer 1

The bench drives ``smp_buffer`` as the top does: the crossing's buffer while ``smp_valid`` is high and the top's
active buffer in every other cycle, which turns to a new buffer one cycle or more before that buffer's first
crossing, or with no crossing after it, as after a link error right after the orbit start that ends a period. Both
resets hold it at 0.

The ``periods`` run covers design review findings P1 and P3. It counts cycle 0 as the first with the new buffer on
``smp_buffer`` and measures at the ports the cycle in which each histogram read is accepted. A read of the finished
buffer accepted before cycle 11 must be refused at once or give the final count, and one accepted later must give
the final count. In 32 swaps with the crossings stopped after them we sweep a read of the last crossing's bin over
accept cycles 0 to 25, then read every filled bin of the finished buffer, check ``ACTIVE_BUFFER`` and that
``BLOCKED_READ`` is set exactly when a read was refused, and clear the buffer as a release would. The run fails
unless accept cycles 8 to 14 were all met. The release 1.1.1 RTL fails it::

    fail run/test=periods,seed=13: BENCH FAIL 370 errors, after: ERROR cycle 1146: finished buffer read back after
    a swap with crossings stopped: read of buffer 0 channel 0 bin 1 accepted in cycle 16 after the swap: 0 response
    2, model 10

The same run keeps both channels of an SRAM in one bin for 255, 256, 257 and 512 crossings before another bin 2
cycles later, ends periods on runs of 255 and 256 that go on in the same bin of the other buffer, fills one bin at
every crossing of a 2,000-crossing period, and raises ``smp_dp_clear`` twice in the middle of a one-bin run before
an exact next period. The ``readout`` run applies the same bound with crossings going on, and must see at least one
read refused while the last crossing's increments are in flight. The ``phase`` run reads all 256 ``PHASE_TABLE``
entries, a different value per channel, with no traffic and again with crossings 2 cycles apart, each within 55
bus edges. Copies of the RTL with the in-flight count shortened to 9 cycles and with stage E's phase register
loading only on crossings each failed these runs, the first against a check that every read before cycle 11 is
refused. The final bench lets such a read pass when it gives the final count, as the interface allows, and the
shortened copy was not run against it. ``ACTIVE_BUFFER`` is read only long after a swap, so its change in cycle 2
is not timed.

The ``workload`` run with seed 1 is the operation case for power (Glauconite-LUMI specification, section Power). It
runs crossings 2 and 3 cycles apart in turn with the codes held between crossings, ``smp_buffer`` at the active
buffer and ``smp_clear_buffer`` at the inactive one, and quadrant 0's settings of the chip bench's workload
(``HIST_SHIFT`` 8, window 3 to 28, pedestals 20 to 90, gains 16 to 24, thresholds 10 to 150). Pulses come in the
filled bunches with tails in the next crossing, at 14% to 32% per channel. Over its steady window (figures
``workload_start_ns`` 70,555 and ``workload_end_ns`` 159,575, one orbit of 3,568 crossings after set-up, the warm-up
period's read-out and its clear, with the bus idle) 87% to 89% of each channel's increments land in the word of its
previous one and a crossing brings 0.235 hits. The run fails outside 76% to 92% per channel or 0.15 to 0.35 hits
per crossing; copies with pulse chances of 60% to 80% and of 2% to 4% failed it.

The ``preload`` run writes its counts into the kit's SRAM model through ``tb/lumi_quad_preload.sv``, a module
bound into that model, because reaching 2^25 by increments alone would take about 67 million cycles. The design's
bench keeps to the ports, so this run is listed in ``signoff/lumi_quad.toml`` as an extra bench, which sign-off
runs for coverage and mutants but not on the netlists. Without the bound module the run fails.

The main bench can't reach the preload case, so a release run, which counts the main bench alone, does not
catch the bit-25 mutant of the histogram's incrementer:

- Sign-off's rules for the main bench forbid reaching inside ``dut``, and the bound module writes the SRAM
  model's array inside it. The partition's ports offer no other way to set a count: ``HISTOGRAM`` is read-only
  on the bus, and a bin changes only by one increment for each crossing that lands in it, or to zero by a clear.
- Through the ports, bit 25 of a count first matters after 2^25 = 33.5 million increments of one bin. A bin takes one
  increment for each crossing, and crossings enter the core at least 2 cycles apart (Glauconite-LUMI specification,
  section Receive), so the run would last about 67 million cycles. The main bench's ``workload`` run simulates 453 us
  (45,400 cycles) in 0.235 s, about 193,000 cycles a second (Verilator 5.046, one thread, on this machine), so that
  run alone would take about 350 s, where sign-off wants all runs together under 40 s, and its mutant check repeats
  them for every mutant. The partition alone, with an idle bus and nothing checked, simulates 1.4 to 1.9 million
  cycles a second, so even a run that only counted would take 35 to 48 s, and gate-level simulation repeats every
  run on two netlists from four starts.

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
     - the first frame 200 ns after reset, earlier frames, ``rst_n`` released inside frames, the register map,
       ``REVISION`` read and written, reads and writes of the unused offset ``0x3C``
   * - ``release``
     - releases with the period number, stale releases, forced clears with ``OVERRUN``, reads during a clear
   * - ``init``
     - start from a random state with the SRAMs unknown, ``DP_RESET`` in mid-period, reads while it is held
   * - ``marker``
     - a marker on slot 2,000 of a period's first orbit and a missing marker, each with ``LOCKED``, ``LINK_ERROR``
       and the relock read, the open period's ``PERIOD_INFO`` and per-bunch words, a framing error, reads during
       runs of 2-cycle crossings
   * - ``resets``
     - short resets in several phases, resets alone and together, ``rst_n`` stepped through bus transfers
   * - ``tables``
     - every phase-table entry of all 16 channels written and read back, alignment delays at 7
   * - ``testmode``
     - ``test_mode`` high and ``scan_en`` low from the start: ``rst_n`` alone resets the chip, the link comes up,
       locks at a marker, and a 4-orbit period is compared with the model
   * - ``adcstop``
     - ``rst_n`` while ``adc_clk`` is stopped, 17 times, each one crossing later after the link started and with
       a framing error in the crossing captured last, then reset and set-up with ``adc_clk`` stopped and the first
       whole period after it starts
   * - ``swapstop``
     - a wrong marker, then after ``DP_RESET`` a FIFO underflow, on the pop after the orbit start that ends a period,
       so that no crossing of the new period reaches a partition; the finished period's histograms, per-bunch words
       and every partition's ``QUAD_STATUS`` read exactly from 40 cycles after the swap

Up to release 1.1.1 the ``marker`` run set its wrong marker for a crossing that the source had already made, so
it never sent one, and its checks compared the chip with the model, which had seen no wrong marker either. The run
now places the marker in the next period that starts ahead of the source and fails if that crossing went without
it. It reads ``LOCKED``, ``ACCUMULATING`` and ``LINK_ERROR`` before the old orbit's next marker would be due, and
checks the specified response directly as well as against the model: ``PERIOD_INFO`` reads one orbit and the link
error, and the per-bunch words are empty from the crossing before the marker on. A copy of the RTL that missed
wrong markers, and one that missed missing markers, each failed the run. The old run passed the first.

In test mode the pads of ``adc_ch02`` and ``adc_ch03`` drive the scan outputs, so the ``testmode`` run releases
them. Those two channels then carry the partition's scan outputs (low in the RTL, the last flop of a chain in the
routed netlist), so their thresholds are set to 65,535, which no energy reaches at gain 1.0, and their histograms
are not read. Test mode also blocks the ``spi_cs_n`` reset of the SPI shift logic, so a frame would run on from the
one before. The host therefore lowers ``test_mode`` for 20 ns with ``spi_cs_n`` high before each frame. In that
window every reset mux selects its synchronizer, whose output equals the pin reset once the chip is out of reset.

At the pins ``DECERR`` and ``SLVERR`` look alike: both shift out zeros and set ``BUS_ERROR``. The ``spi`` run checks
that for ``0x3C`` and for writes to ``REVISION``, and it checks the code itself only in the model. ``REVISION`` must
read its value with no ``BUS_ERROR``, and again after a write of ones and a write of zeros. The register map bursts of
the ``spi`` and ``resets`` runs end at ``REVISION``, so the word that they prefetch is ``0x3C``.

The expected ``REVISION`` is not built into the bench or the model. Each run of a design description gives it as
``+revision=N`` in decimal, 512 in ``design.json`` for ``0x00000200``, and ``make check-period-wrap`` takes the same
value from that file. A run without it fails at once, so a later revision changes its description and not the
bench. The ``spi`` run prints the value as the figure ``revision``, which the top's goals bound.

``FIFO_ERROR``, added by metal-only change 1 in release 1.1.1 and carried in the RTL since revision 2, is checked in
three runs:

- The ``link`` run sweeps a ``FLAGS`` write that clears bits 2 and 6 across an underflow before ``RUN``: 24 pauses of
  ``adc_clk``, the write stepped by half a core cycle over four pause positions. Bit 6 must read as bit 2 after each
  step, since both are set in the same cycle, and the run fails if the sweep never brackets the fault. With every
  enable but ``LINK_ERROR``'s set, ``irq`` must stay low during the sweep and while ``FIFO_ERROR`` is set alone.
  ``IRQ_ENABLE`` must read ``0x3F`` after a write of ones. After the link resets ``LINK_ERROR`` is set and
  ``FIFO_ERROR`` clear. An overflow sets both, a write of ``0xFFFFFFBF`` leaves ``FIFO_ERROR`` alone and a write of
  ``0x40`` clears it.
- The ``marker`` run checks that a wrong marker, a missing marker and a framing error set ``LINK_ERROR`` but not
  ``FIFO_ERROR``.
- The ``resets`` run checks that an underflow sets ``FIFO_ERROR`` with ``LINK_ERROR`` and that ``rst_n`` clears it.

At release 1.1.1 four mutants of the flag were made by hand on the patched copy (a clearing write winning over the
fault, ``irq`` taking bit 6, bit 6 without reset and bit 6 set by the other ``LINK_ERROR`` causes), and the bench
caught all four. They were not made again on revision 2's RTL. The sweep's own check finds a sweep that never
brackets the fault but not one that brackets it and misses the exact cycle, and a fault held high for several cycles
is not tested.

The ``swapstop`` run covers design review finding P1, a swap after which no crossing reaches the partitions. A link
error comes on the pop right after the orbit start that ends a 2-orbit period: first a wrong marker on the next
crossing, then, after ``DP_RESET``, a FIFO underflow from a 60 ns pause of ``adc_clk`` after the second crossing
after the marker. The host's first histogram read lands 40 cycles after the swap (the run fails if it lands outside
34 to 56), past the bound on increments in flight, and reads two bins of the finished buffer in every partition.
With ``LINK_RESET`` then held, so that the relock can't start a forced clear, it reads every filled bin of all 16
channels (the underflow case: channels 0, 5, 10 and 15), the per-bunch words around the swap, ``PERIOD_NUMBER``,
``PERIOD_INFO`` and every partition's ``QUAD_STATUS``, which must show the new active buffer and no refused read.
``FLAGS`` must hold no ``BUS_ERROR``. In the wrong-marker case all 114,048 samples of the period must be counted. On
the release 1.1.1 RTL both cases fail (80 of 124 and 33 of 61 checks) and the other ten runs pass::

    BENCH FAIL wrong marker after the swap, histogram bins 1 and 2 of partition 0 right after the swap: address
    00022004 read 00000000, model 000000ec (response 0, mask ffffffff, 1 slots) (at 305692.4 ns)

The model's swap sets every partition's active buffer at once, so it does not predict reads in the first cycles
after a swap, and the bench keeps its reads out of them. The underflow case rests on this RTL's FIFO pacing: a FIFO
that popped a crossing earlier would drop another one, crossing M would still reach the partitions and the case
would pass without testing P1. The wrong-marker case does not depend on it.

The ``wrap`` run takes the period counter over 65,535. Reaching it by periods would take 131,070 orbits, so
``tb/lumi_top_preload.sv``, bound into the sequence block, sets the counter to 65,534 after the lock, and the model
takes the same count. The four periods that follow must read 65,534, 65,535, 1 and 2, each is released by its
number, and a release of 0 after the wrap is stale. The run works on the RTL alone: the netlists and sign-off's
mutated top are flat and have no sequence block, so it is not in the sign-off list. ``make check-period-wrap``
runs it in the four-state simulator.

In a two-state simulation an asynchronous clear acts only on its edge, so a reset that is low from the start
clears nothing. The top bench therefore starts ``rst_n`` high and drops it at 0.1 ns, and after the first reset it
opens one frame without SCK, which gives the SPI shift logic (held in reset by ``spi_cs_n`` high from the start) its
edge. Without these the ``init`` run failed for 14 of 20 random start seeds. The chip itself holds those flops
clear by the level of the reset.

Figures of the sustained run: 400 crossings per 1,000 core cycles and no lost sample. The partition bench measures a
summary latency of 7 cycles.

Reaches into the design
-----------------------

The benches drive and observe the ports, with two exceptions. Later releases keep the names that they rely on, so
that the benches judge them unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - what it reaches
     - why
   * - partition ``preload`` (extra bench of ``signoff/lumi_quad.toml``)
     - ``tb/lumi_quad_preload.sv`` is bound into the kit's model ``SRAM_2P_behavioral_bm_bist``, finds its SRAM by
       ``g_pair[0]`` or ``g_pair[1]`` in its instance path, and writes ``i_SRAM_2P_behavioral_bm_bist.mem_arr`` at
       word 512 x buffer + 256 x (k mod 2) + bin for channel k of SRAM k div 2
     - counts near 2^25 and 2^32 would take tens of millions of cycles
   * - top ``wrap`` (``make check-period-wrap``, not in sign-off)
     - ``tb/lumi_top_preload.sv`` is bound into module ``lumi_core_sequence`` and writes its register
       ``period_number`` (instance ``u_sequence``); it reads ``lumi_top_tb.period_preload_request`` and
       ``period_preload_value`` and sets ``period_preload_present``
     - period 65,535 would take 131,070 orbits

If a later RTL renames these modules, instances or registers, the preload finds nothing and its run fails.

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
must also equal the list. Every scan flop must sit on a chain, except the spare flops (``spare_*``), which stay
out of the chains by name and are counted apart (22 in each partition, 142 in the chip with the partitions' copies
in ``make signoff`` at 2d939ce). The check must fail on each of these bad netlists, copied from the routed ones at test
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

Sign-off's mutant and coverage checks pass on both levels. The figures below come from the whole sign-off of both
levels in the record runs of release 1.2 (``make signoff`` at commits e3cd4f2 and b4684cb, which gave the same
figures).

.. list-table::
   :header-rows: 1

   * - level
     - mutants caught, all modules
     - mutants caught, control logic
     - lines
     - branches
   * - ``lumi_quad``
     - 30 of 30 (29 by the design's bench alone), three proved equivalent, one set aside
     - 20 of 20
     - 100%
     - 97.0%
   * - ``lumi_top``
     - 30 of 30
     - 19 of 20, one proved equivalent
     - 99.5%
     - 98.0%

Before these runs the top's mutant check did not build, in a sign-off run limited to the function checks at commit
275f208: the mutated top is a flat netlist without the pad ring's lint waivers, and ``tb/lumi_top_tb.vlt`` waived the
pad drivers of every input but the new ADC channel ports. The same run on a copy with only that waiver added caught
28 of 30 and 19 of 20 at the top, and the partition as it was 29 of 30 and 20 of 20.

The new runs catch these former survivors:

- Bit 25 of the incrementer in the partition's histogram, stuck at 0, by ``preload``. The preload run is an extra
  bench, which sign-off leaves out at a release, so there this mutant still counts as a survivor; the main bench
  can't reach it (section Partition bench).
- ``u_adc_reset_sync`` stage 2 stuck at 1 in the top, by ``adcstop``. With ``adc_clk`` stopped no edge carries the
  release handshake into the write side, so after ``rst_n`` it keeps its pointer and slots. The read side, whose
  pointer synchronizers come out of reset at zero, releases it at once and pops its stale crossings, which gives
  ``LINK_ERROR`` in every step of the run.
- The pin-reset input of the write side's test-mode bypass stuck at 0, by ``testmode``: the write side stays in
  reset, so the link never comes up.

Two mutants are left that no pin sequence within the interface shows, a survivor of the top and one that the
partition's sign-off sets aside:

- The SPI request synchronizer's first stage without reset. It keeps the request toggle of the last bus clock edge
  before ``rst_n``, and if that was 1, the bus side starts two requests after the reset, 1 and 5 bus clock cycles
  after the core leaves reset. The reset cleared the request fields, so both are reads of ``ID``, which have no side
  effect, and the toggles end equal. The response toggle goes high between the two reads, about 100 ns. The SPI
  side samples it only on SCK edges, and its first request slot comes at the 32nd rising SCK edge of a frame, at
  least 3.1 us after the frame starts at 10 MHz, while the second read has answered within about 200 ns of the
  reset. ``response_data`` takes ``ID`` meanwhile, but the SPI side loads it only for a word that it requested,
  whose own response overwrites it first. This holds for a frame that starts at once after ``rst_n`` and in test
  mode too. A copy of the RTL with this mutant passed all ten chip runs in Verilator, and in the ``spi`` and
  ``resets`` runs alone 40 resets started the replay.
- The partition's bus write-data register (``u_bus.write_data``) without reset. After a write and then ``rst_n`` it
  keeps the write's data where the RTL clears it. Every reader is qualified by ``write_go`` or ``s_axi_awready``, and
  both rise only after the edge that loads the register again, so with ``scan_en`` low no output and no SRAM pin
  changes. With ``scan_en`` high every clock gate opens. The first edge then loads the old data into ``HIST_SHIFT``,
  ``WINDOW`` and the channel registers for one cycle, and into entry 0 of each phase table until that entry is loaded
  again, and from there it reaches ``s_axi_rdata``, the summaries and the SRAM addresses. The netlist shifts its scan
  chains in that mode, and sign-off holds ``scan_en`` low, so it sets the mutant aside without proof. That analysis
  took 6.0 s of its 12 s CPU limit in the record run of release 1.1.1 and 9.6 s in a function-only run at 10eff9f. In
  the release run of release 1.1.1, on a machine shared with CI, it was stopped undecided and the mutant counted as a
  survivor, and so again in ``make signoff`` at commit 8bf35f5, so the partition's count is 29 or 30 of 30 by
  machine. In the record run of release 1.2 it was set aside again.

Not tested
----------

- The ready-low arms of the bus handshakes inside the chip, because the bridge is always ready.
- In the ``testmode`` run, the codes of channels 2 and 3, which carry the scan outputs, and the 20 ns windows with
  ``test_mode`` low before each frame. Scan shift has its own simulation (section Scan shift simulation).
- The response code of the top's register window at the pins, where ``DECERR`` and ``SLVERR`` look alike.
- The period-number wrap in sign-off and on the netlists: the ``wrap`` run needs the RTL's hierarchy.
- The cycle in which a partition's ``ACTIVE_BUFFER`` changes after a swap, which is read only long after it.
- The benches' new cases for the power recovery (P2, P3, the bin at every crossing, ``smp_dp_clear`` in a one-bin
  run) have judged revision 2's RTL and two hand-made faults, not a pending-increment engine or gated lanes, which do
  not exist yet.
- A FIFO underflow after a swap on a FIFO that pops earlier than this RTL's (section Chip bench).
- The top's model does not predict histogram reads in the cycles right after a swap, and the chip bench keeps its
  reads out of them; the partition bench times them.
