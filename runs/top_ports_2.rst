lumi_top scan-out pins without an outside driver in shift mode
==============================================================

The top's one open item at release 1.0 was the shift-mode load on the scan outputs ``adc_ch02`` and ``adc_ch03``,
held against the 2.4 pF limit of the drive-8 driving cell that the constraints put on every input and inout port
(record "lumi_top ADC ports and scan-out load"). In shift mode the tester drives nothing on these pins, so the driving cell does not
describe them. Sign-off's ``sdc`` check accepts, at a port that meets a pad, a ``set_input_transition`` for both
edges, min and max, in place of the driving cell.

The drive-8 model's edge
------------------------

OpenSTA on the routed top of commit a80c329, slow corner, shift mode, no parasitics (the port's load is the
tester's 5 pF and the pad pin), with the constraints as they were::

       Cap     Slew    Delay     Time   Description
     5.292    4.136    3.031   13.031 ^ adc_ch02[0] (inout)
     5.288    3.323    2.602   12.602 v adc_ch02[0] (inout)

All eight pins give the same figures. The constraints now give ``adc_ch02[*]`` and ``adc_ch03[*]`` in shift mode a
``set_input_transition`` of 4.2 ns, rise and fall, min and max, and no driving cell; every input-only port keeps
the drive-8 driving cell, and functional mode keeps it on all of them with the 1 pF. 4.2 ns is no faster than the
drive-8 model's 4.136 ns rise and 3.323 ns fall, and slower than the scan-out pad's own edge into 5 pF
(2.19 ns at the slow corner in the stand-in check's run at commit ec1c3a7). The same session with the new
constraints reads 4.200 ns at the pin.

Trial
-----

The top was rebuilt with the new constraints: the final DEF is byte-identical to the one before, since the flow
times functional mode alone. On it::

    signoff run signoff/lumi_top.toml --only sdc,electrical,slack,constrained --out build/so/ports2

    PASS  slack        45 of 45 items passed, 128 s
    PASS  electrical   19 of 19 items passed, 128 s
            note: 10 listed pad pins face the board: their load is held to their delay tables' range, and their
            slew is not judged
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  sdc          22 of 22 items passed, 160 s
    figures: period_ns=9.98 setup_slack_ns=1.3739 hold_slack_ns=0.089731 timed_endpoints=26346
    SIGNOFF PARTIAL lumi_top (not signed off): 4 passed

The pending row is gone. ``make check-scan-out-pads``, which stood in for it, held each scan-out pad's load inside
its delay tables' range (1 to 10 pF), which sign-off's electrical check now does for the listed pad pins, and the
input slew at the pad's core-side pin ``c2p`` inside 0.02 to 2.5 ns, where sign-off holds the same pin to its
Liberty ``max_transition`` of 2.5 ns. It duplicated sign-off, so it has left ``make signoff`` and the project.
