Release 1.0 sign-off runs
=========================

Both levels ran ``signoff run --release`` at commit 10fb3fc, one after the other at 8 threads, on the build that
``make signoff`` had made at ec1c3a7. Between the two commits only documents, the layout pictures and
``runs/signoff.csv`` changed, so the layouts are those of the record ``top_signoff_3.rst``. The release bars hold an
open item as a failure and count only the design's own bench for coverage and mutants.

``lumi_quad``::

    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release the partition's ``preload`` run, an extra bench, no longer counts, so the histogram count's bit 25
stuck at 0 survives again: mutants 29 of 30 (96.7%, against the bar of 85%) and control 20 of 20. The kit's extra
DRC rules were not run, as for every design of over 10,000 cells.

``lumi_top``::

    SIGNOFF FAIL lumi_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The one failure is the shift-mode scan-out load, the true ``tool:`` row of ``signoff/pending``, which the release
bars do not let stand open::

    FAIL  electrical   fail capacitance/shift/slow_1p08V_125C: 8 pins over; worst adc_ch02[0] 5292 fF (at most 2400)

Every other check passed with the figures of the whole run at ec1c3a7; its DRC took 3,212 s. The one mutant that
survives at the top is the SPI request synchronizer's first stage without reset, for which the verification notes
give the proof that no pin sequence shows it.
