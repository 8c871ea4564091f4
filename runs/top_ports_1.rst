lumi_top ADC ports and scan-out load
====================================

The second whole sign-off of the top left two port items open. Both came from the first plan's single
``adc_data[63:0]`` vector, whose eight scan-out pins made all 64 pins inout.

Constrained endpoints
---------------------

Sign-off counted the 56 input-only pins as unconstrained output endpoints, in both modes::

    endpoints/func fail 56 endpoints are unconstrained: adc_data[0], adc_data[16], adc_data[17], adc_data[18], ...

The ports are now one vector per channel, ``adc_ch00[3:0]`` to ``adc_ch15[3:0]``, with pin ``k`` of channel ``c`` at
the former bit ``4c+k`` (commit 275f208). Only ``adc_ch02`` and ``adc_ch03``, which carry the scan outputs, are
inout. The pads, their places and all but the scan-out pads' instance names stay as they were. The constraints,
the sign-off configuration, the pad script, the placement check, the scan simulation's chains, the benches and the
documents follow the new names, and the chip bench passes its 13 items on them.

The first timing run on the new layout (``--only timing``) failed the sdc check, because a port entry named
``adc_ch0[23]*``, and sign-off's names take no character class::

    fail unmatched: [[timing.port]] adc_ch0[23]* matches no port
    fail output_delay/func: adc_ch02[0], adc_ch02[1], adc_ch02[2] and 5 more: no [[timing.port]] gives output_ns

With the two channels named one by one (``["adc_ch02*", "adc_ch03*"]``, commit eeb07dd) the next run passed sdc
(22 of 22) and constrained (19 of 19), and the two pending rows went.

Scan-out load in shift mode
---------------------------

In shift mode the chip's scan-out pads drive the tester's 5 pF. Sign-off reads that load at the port against the
port's driving cell, whose ``max_capacitance`` is 2.4 pF for ``sg13g2_buf_8``, the strongest driver that the limits
allow::

    capacitance/shift/slow_1p08V_125C: 8 pins over; worst adc_ch02[0] 5292 fF (at most 2400)

We tried the two settings that could tell sign-off that the outside driver does not drive a pin that the chip
drives, each on the routed top with ``--only`` runs of its own:

.. list-table::
   :header-rows: 1

   * - setting
     - result
   * - the eight ports listed under ``[[timing.macro_pin]]``, beside the pads' own outside pins
     - error run: ``[[timing.macro_pin]] adc_data[8] matches no macro or pad pin (INSTANCE/PIN)``
   * - constraints without ``set_driving_cell`` on ``adc_ch02`` and ``adc_ch03`` in shift mode only
     - electrical 19 of 19, but sdc fails: ``driver/shift: adc_ch02[0], adc_ch02[1], adc_ch02[2] and 5 more: no
       set_driving_cell for both edges, min and max``

So the command needs a driving cell on every input and inout port in every mode and holds that cell's own
capacitance limit against the whole load on the port, and its one setting for a board load names instance pins
only. The item stays open as a tool row, and the constraints keep the driving cell. ``make check-scan-out-pads``
stands in. It reads sign-off's own export and extraction of the top in shift mode at each corner and requires that
every scan-out pad's output arc (``c2p`` to ``pad``) sees its load and its input slew inside the index range of its
delay and transition tables (1 to 10 pF and 0.02 to 2.5 ns for ``sg13g2_IOPadInOut16mA``). It failed, as it must,
with the tester's load raised to 12 pF (``make test-scan-out-pad-check``). Its figures on the signed-off layout are
in the top's sign-off record.
