Runs
====

One row for each layout run that decided something. Slack is at the slow corner for setup and the fast corner for
hold, with 5% OCV and the specification's uncertainty. Overflow is global-route overflow in gcell edges. Area is
standard-cell area. A dash means that the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - quad-place-1
     - lumi_quad
     - before 7b456a6
     - global placement
     - -0.837
     - not recorded
     - -
     - -
     - -
     - 60.4% utilization
     - ``quad_place_1.rst``
   * - quad-place-2
     - lumi_quad
     - 7b456a6
     - legal placement
     - +0.641
     - 0
     - -0.163 (unrepaired)
     - -
     - -
     - 293,913
     - ``quad_place_1.rst``
   * - quad-grt-1
     - lumi_quad
     - before 2529b91
     - global route
     - +0.737
     - 0
     - +0.050
     - 18 edges, 19 tracks
     - -
     - not recorded
     - ``quad_signoff_1.rst``
   * - quad-grt-6
     - lumi_quad
     - 2529b91
     - global route
     - +0.948
     - 0
     - +0.050
     - 0
     - -
     - not recorded
     - ``quad_signoff_1.rst``
   * - quad-final-1
     - lumi_quad
     - 2529b91
     - GDS, SIGNOFF PASS
     - +1.048
     - 0
     - +0.058
     - 0
     - 0
     - 305,471
     - ``quad_signoff_1.rst``
   * - quad-final-2
     - lumi_quad
     - 01d376e
     - GDS, SIGNOFF PASS
     - +0.864
     - 0
     - +0.062
     - 0
     - 0
     - 321,225
     - ``quad_signoff_1.rst``
   * - quad-final-3
     - lumi_quad
     - 03254b1
     - whole sign-off again, SIGNOFF PASS, record within 2%
     - +0.864
     - 0
     - +0.062
     - 0
     - 0
     - 321,225
     - ``quad_signoff_1.rst``
   * - top-place-1
     - lumi_top
     - fd3e3c9
     - legal placement
     - +0.002
     - 0
     - -0.101 (unrepaired)
     - 14,484 (trial, after a trial tree)
     - -
     - 440,856
     - ``top_place_1.rst``
   * - top-route-final
     - lumi_top
     - 3e867c4
     - GDS
     - +1.30
     - 0
     - no violation
     - 219 tracks over the reserve
     - 0 (router)
     - not recorded
     - ``top_route_1.rst``
   * - top-final-2
     - lumi_top
     - 187b6cf
     - GDS, TopMetal2 keep-outs, whole sign-off FAIL
     - func met at all corners; shift -1.088
     - 0 (func)
     - func met; shift -1.694
     - 219 tracks over the reserve
     - 0 (router); kit deck: density only
     - 441,338
     - ``top_signoff_1.rst``
   * - quad-final-4
     - lumi_quad
     - d2de87b
     - GDS and views, input diodes, whole sign-off PASS
     - +0.574
     - 0
     - +0.044
     - -
     - 0
     - 321,766
     - ``runs/signoff.csv``
   * - top-rounds-2
     - lumi_top
     - 5b4fd7c to 4aeda19
     - GDS, sign-off checks by ``--only``
     - func met, shift met
     - 0
     - met, at the last round
     - 251 tracks, then 12
     - 0 (router)
     - about 447,000
     - ``top_route_2.rst``
   * - top-final-3
     - lumi_top
     - b87a7c4
     - filled GDS, whole sign-off OPEN
     - +1.134 (func), +2.797 (shift)
     - 0
     - +0.079
     - 12 tracks
     - 0 (router); kit deck with density clean
     - 445,154
     - ``top_signoff_2.rst``
   * - top-ports-1
     - lumi_top
     - 275f208, eeb07dd
     - GDS, sign-off timing checks by ``--only``
     - met
     - 0
     - met
     - 0
     - 0 (router)
     - not recorded
     - ``top_ports_1.rst``
   * - top-rows-1
     - lumi_top
     - 95b256f
     - GDS, whole rows, sign-off placement by ``--only``
     - +0.69 at global route
     - 0
     - +0.08 at global route
     - 1 track over the adjusted capacity, none short
     - 0 (router)
     - not recorded
     - ``top_placement_1.rst``
   * - top-clock-1
     - lumi_top
     - 174af83, 960de34
     - GDS, clk_core trunk and routed ECO, sign-off timing by ``--only``
     - +1.374 (func), +2.749 (shift)
     - 0
     - +0.090
     - 0
     - 0 (router)
     - 451,050
     - ``top_clock_1.rst``
   * - quad-final-5
     - lumi_quad
     - ec1c3a7
     - GDS and views, whole sign-off PASS in ``make signoff``
     - +0.574
     - 0
     - +0.044
     - -
     - 0
     - 321,766
     - ``top_signoff_3.rst``
   * - top-final-4
     - lumi_top
     - ec1c3a7
     - filled GDS, whole sign-off OPEN on one tool row, in ``make signoff``
     - +1.374 (func), +2.749 (shift)
     - 0
     - +0.090
     - 0
     - 0 (router); kit deck with density clean
     - 451,045
     - ``top_signoff_3.rst``
   * - release-1
     - both
     - 10fb3fc
     - ``signoff run --release``: partition PASS, top FAIL on the one tool row
     - as top-final-4
     - 0
     - as top-final-4
     - -
     - 0
     - as top-final-4
     - ``release_1.rst``
   * - top-ports-2
     - lumi_top
     - f69c48f
     - scan-out pins with a 4.2 ns edge in shift mode, sign-off ``--only sdc,electrical,slack,constrained``
     - +1.374 (func)
     - 0
     - +0.090
     - -
     - -
     - as top-final-4
     - ``top_ports_2.rst``
   * - quad-fill-1
     - lumi_quad
     - f69c48f
     - GDS with its own Metal5 fill, whole sign-off PASS (``--out`` of its own)
     - +0.574
     - 0
     - +0.044
     - -
     - 0
     - 321,766
     - ``fill_1.rst``
   * - top-fill-1
     - lumi_top
     - f69c48f
     - filled GDS without fill over the partitions, DRC by ``--only``: stopped unfinished after 77 minutes
     - -
     - -
     - -
     - -
     - not reached
     - as top-final-4
     - ``fill_1.rst``
   * - quad-final-6
     - lumi_quad
     - 806e8d0
     - GDS with its fill and views, whole sign-off PASS in ``make signoff``
     - +0.574
     - 0
     - +0.044
     - -
     - 0
     - 321,766
     - ``release_2.rst``
   * - top-final-5
     - lumi_top
     - 806e8d0
     - filled GDS, whole sign-off PASS in ``make signoff``
     - +1.374 (func), +2.749 (shift)
     - 0
     - +0.090
     - 0
     - 0 (router); kit deck with density clean
     - 451,045
     - ``release_2.rst``
   * - release-2
     - both
     - 806e8d0
     - ``signoff run --release``: partition PASS, top PASS
     - as top-final-5
     - 0
     - as top-final-5
     - -
     - 0
     - as top-final-5
     - ``release_2.rst``
   * - quad-spares-1, -2
     - lumi_quad
     - before 33ed7ae
     - GDS with spares; sign-off electrical FAIL, slew 2.89 ns (6 pins), then 2.81 ns (3 pins) at SLEW_MARGIN 20
     - not recorded
     - 0
     - not recorded
     - -
     - 0
     - not recorded
     - ``spares_1.rst``
   * - quad-spares-3
     - lumi_quad
     - 33ed7ae
     - GDS and views with 11 clusters; sign-off groups run all PASS
     - +1.024
     - 0
     - +0.062
     - 7 edges
     - 0
     - 56.55% utilization with spares
     - ``spares_1.rst``
   * - top-spares-1
     - lumi_top
     - before 50d153e
     - filled GDS with 27 clusters; ``make check-spares-top`` FAIL, coverage 404.0 um
     - +1.163
     - 0
     - +0.036
     - 9
     - 0 (router)
     - 458,800
     - ``spares_1.rst``
   * - top-spares-2
     - lumi_top
     - 50d153e
     - filled GDS, short row pieces blocked; coverage 189.9 um; sign-off groups PASS but LVS of the top alone
     - +1.524
     - 0
     - +0.087
     - 10
     - 0 (router)
     - 459,840
     - ``spares_1.rst``
   * - metal-trial-1
     - lumi_top
     - fe8f84f, base of 50d153e
     - scratch metal-only change of the routed top; sign-off frozen PASS (base layers, pins, outline)
     - -
     - -
     - -
     - -
     - 0 (router)
     - unchanged
     - ``metal_trial_1.rst``
   * - quad-final-7
     - lumi_quad
     - 2d939ce
     - GDS with its fill, spares and views, whole sign-off PASS in ``make signoff``
     - +1.024
     - 0
     - +0.062
     - -
     - 0
     - 325,761
     - ``release_3.rst``
   * - top-final-6
     - lumi_top
     - 2d939ce
     - filled GDS with spares and revision ties, whole sign-off PASS in ``make signoff``
     - +1.523 (func), +2.355 (shift)
     - 0
     - +0.087
     - 10
     - 0 (router); kit deck with density clean
     - 459,842
     - ``release_3.rst``
   * - release-3
     - both
     - 2d939ce
     - ``signoff run --release``: partition PASS, top PASS
     - as top-final-6
     - 0
     - as top-final-6
     - -
     - 0
     - as top-final-6
     - ``release_3.rst``
   * - eco1-1
     - lumi_top
     - 9da278f, base of 2d939ce
     - metal-only change 1 on the rebuilt release 1.1 top; frozen PASS with Via3 to TopMetal2 unchanged
     - +4.056 through the change's cells
     - 0
     - +0.220 through the change's cells
     - -
     - 0 (router); 0 DRC faults on fill
     - unchanged
     - ``eco1_1.rst``
   * - quad-final-8
     - lumi_quad
     - 9da278f
     - as quad-final-7, whole sign-off PASS in ``make signoff``
     - +1.024
     - 0
     - +0.062
     - -
     - 0 (router); kit deck clean
     - 325,761
     - ``release_4.rst``
   * - top-eco1-final-1
     - lumi_top
     - 9da278f
     - changed top, filled GDS, whole sign-off PASS in ``make signoff``
     - +1.523 (func), +2.355 (shift)
     - 0
     - +0.087
     - -
     - 0 (router); kit deck with density clean
     - 459,842
     - ``release_4.rst``
   * - release-4
     - both
     - 9da278f
     - ``signoff run --release``: partition PASS, changed top PASS
     - as top-eco1-final-1
     - 0
     - as top-eco1-final-1
     - -
     - 0
     - as top-eco1-final-1
     - ``release_4.rst``
   * - signoff-main-1
     - both
     - 8bf35f5
     - ``make signoff`` with the stronger top bench, no ``--record``: partition PASS, changed top PASS
     - +1.024 (partition), +1.5235 (top)
     - 0
     - +0.0624 (partition), +0.0871 (top)
     - -
     - 0
     - 325,761 and 459,842
     - ``bench_1.rst``
   * - quad-sizing-trial-1
     - lumi_quad
     - 6347bfa on the 9da278f build
     - power recovery on a copy of the routed partition, touched nets routed afresh; sign-off electrical FAIL (10 slew, 2 load)
     - not recorded
     - 0
     - not recorded
     - -
     - 0 (router)
     - not recorded
     - ``power_1.rst``
   * - quad-sizing-trial-2
     - lumi_quad
     - 6347bfa on the 9da278f build
     - power recovery, touched nets mended in place; sign-off timing and power PASS
     - +0.513
     - 0
     - +0.062
     - -
     - 0 (router)
     - 324,908
     - ``power_1.rst``
   * - top-hold-trial-1
     - lumi_top
     - 6347bfa on the 9da278f build
     - changed top without the routed ECO's 372 hold buffers; sign-off timing PASS
     - +1.5235
     - 0
     - +0.0094
     - -
     - 0 (router)
     - 455,048
     - ``power_1.rst``
   * - top-hold-trial-2
     - lumi_top
     - 6347bfa on the 9da278f build
     - as trial 1 with hold repaired again (8 buffers, 3 resized); sign-off timing PASS
     - +1.5235
     - 0
     - +0.0812
     - -
     - 0 (router)
     - 455,134
     - ``power_1.rst``
   * - top-hold-trial-3
     - lumi_top
     - 6347bfa on the 9da278f build
     - as trial 1 with the missed ends repaired alone (1 buffer); sign-off timing and power PASS
     - +1.5235
     - 0
     - +0.0256
     - -
     - 0 (router)
     - 455,057
     - ``power_1.rst``
   * - quad-r2-outline
     - lumi_quad
     - cc9ea41
     - GDS and views; the top's fill check stopped on the grown die
     - +1.065 (flow)
     - 0
     - +0.050 (flow)
     - 0
     - -
     - not recorded
     - ``release_5.rst``
   * - quad-r2
     - lumi_quad
     - e3cd4f2
     - GDS, SIGNOFF PASS (record)
     - +1.008
     - 0
     - +0.059
     - 0
     - 0
     - 326,082
     - ``release_5.rst``
   * - top-r2
     - lumi_top
     - e3cd4f2
     - filled GDS, SIGNOFF PASS (record)
     - +1.081
     - 0
     - +0.030
     - 0
     - 0
     - 457,601
     - ``release_5.rst``
   * - top-r2-hold
     - lumi_top
     - b4684cb
     - filled GDS, SIGNOFF PASS (record), hold step after the routed ECO
     - +1.081
     - 0
     - +0.074
     - 0
     - 0
     - 457,617
     - ``release_6.rst``

Synthesis counts and the choice of the lane count are in ``quad_synthesis_1.rst``.

The top's routing runs are summarized in ``top_route_1.rst``.

``signoff.csv`` is written by ``signoff run --record`` and holds the figures of the last whole sign-off of each
level.
