lumi_top layout rounds after the first sign-off
===============================================

The first whole sign-off of the top (``top_signoff_1.rst``) failed on shift-mode timing, slew and capacitance,
clock-pin slew, antenna, the reset crossing, the 56 inout-only ``adc_data`` endpoints, placement (a tool fault)
and density. These rounds took the top through the flow again, each at 8 threads, and were judged with sign-off's
timing, electrical, clock, antenna, crossing and equivalence checks alone (``--only``), before the next whole run.

Causes and fixes
----------------

- **Reset crossing.** Synthesis had merged the core's test-mode bypass into an ``a21o`` whose other input was the
  pin reset, so the crossing search found ``rst_n`` at the partitions and 1,540 flops in functional mode. Each
  bypass is now a kit mux behind ``lumi_reset_mux``. The SPI logic, which has no reset synchronizer by design, got
  a crossing entry of its own. ``crossings`` passes 11 of 11.
- **Shift-mode timing.** The D inputs of the scan flops capture nothing while shifting, so the paths into D between
  clock pins are bounded to one shift period without a hold check. The tester's budgets count from the mean clock
  arrival at the registers (``at_mean_arrival``), and its inputs have a quarter of the period, since the chains
  start at falling-edge flops. ``spi_miso`` is strobed 10 ns ahead of the edge.
- **Bank fences.** Only the named registers had been put in the fences of the north and south bank strips, and
  the placers keep every other cell out of a fenced strip. The bank's gates, the tie cells of the SRAMs' static
  inputs, repair buffers and clock leaves stood outside, up to 430 um from the SRAM pins across the inner SRAM.
  ``fence_followers.tcl`` puts every cell whose loads all lie in one bank into its fence, at the floorplan, after
  the tree's repair and after global routing's repair. Clock leaves that also drove registers outside the strip
  get a buffer of their own inside it. Total wire fell from 3.72 m to 2.83 m at global routing, and global-route
  overflow from 251 to 12 tracks.
- **SRAM inputs.** Every switching SRAM input has a buffer beside its pin (568), which the fence now keeps there.
- **Clock leaves.** The followers' rule counts clock pins too, so the leaves of the strips' registers joined the
  fences and stand beside their registers. Clock-pin slew at the typical corner fell from 245 to 57 ps.
- **Antenna.** The top's channels take no cells, so the partition now gives each of its inputs a diode inside
  (the abstract shows it as diffusion on the pin), and the test-mode and scan-enable pads get a buffer at their core
  pins. ``antenna`` passes.
- **Port loads.** The 5 pF board load had been put on all 64 inout ``adc_data`` pins. It is now on ``spi_miso``,
  ``irq`` and, in shift mode, ``adc_data[15:8]``. The other ADC pins carry 1 pF of trace.
- **Scan.** The top's flops are stitched in eight segments of 524 ahead of the partitions' chains, with a
  falling-edge hop flop where a segment changes clock pin (``flow/lumi_top/scan_stitch.tcl``). The four chains
  that start at a rising-edge ``clk_core`` flop get six delay cells behind the pad, kept from repair, since the
  flow times functional mode alone and shift hold there was 2.18 ns short.
- **Capacitance.** Four bank registers driving SRAM inputs ended 12 to 16% over their limit after routing, so
  repair aims 20% under it (``CAP_MARGIN``).

Results
-------

.. list-table::
   :header-rows: 1

   * - check (slow corner unless stated)
     - first sign-off (187b6cf)
     - these rounds
   * - functional setup / hold
     - met / met
     - +1.134 / +0.079 ns
   * - shift setup / hold
     - -1.088 / -1.694 ns
     - +2.797 / +0.079 ns
   * - electrical
     - 182 slew and 77 capacitance pins over
     - only the eight shift-mode scan-out ports over their driving cell's limit
   * - clock-pin slew, typical corner
     - 228.75 ps, 66 pins
     - 57.1 ps, once the clock leaves of the strip's registers joined the fences
   * - antenna
     - 10 nets
     - 0
   * - crossings
     - raw reset through the bypass
     - pass
   * - global-route wire, overflow
     - 3.72 m, 251 tracks
     - 2.83 m, 12 tracks
