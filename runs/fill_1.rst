Partition fill and the top's keep-out
=====================================

Until release 1.0 the partition had no metal fill of its own, and the top's GDS fill drew Metal5 squares over the
four partitions, against the integration rule that the top puts nothing below TopMetal1 inside a partition
(Glauconite-LUMI integration, section What the top must not do). Sign-off of the partition never saw that metal.

Partition
---------

Commit 72c76f2 turns on the flow's fill stage in the partition with a rule file of its own: Metal5 alone, 3 um
squares and then 1.5 um squares, 1.2 um apart, 1 um from every other Metal5 shape and 1 um inside the outline.
Metal5 is the partition's one layer under the kit's 25% window minimum on its own. Measured on the partition's GDS
(merged shapes over the outline's area):

.. list-table::
   :header-rows: 1

   * - layer
     - before
     - with the fill
   * - Metal1 / Metal2 / Metal3 / Metal4
     - 38.5% / 25.8% / 30.1% / 27.7%
     - unchanged
   * - Metal5
     - 9.7%
     - 8.3% drawn + 31.7% fill (41,800 squares) = 40.0%

The flow rebuilt from synthesis (its configuration changed) with every stage up to ``5_route`` byte-identical, and
the partition's abstract and its three Liberty views byte-identical; its SPEF differ only in the date line, since
the extraction reads no fill. Only the final DEF's ``FILLS`` section and the GDS changed.

Whole sign-off of the partition on the filled GDS, at commit f69c48f, with an ``--out`` of its own::

    signoff run signoff/lumi_quad.toml --out build/so/quad_fill

    PASS  drc          3 of 3 items passed, 470 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
            note: density was not checked
    figures: ... setup_slack_ns=0.57424 hold_slack_ns=0.043629 ...
    SIGNOFF PASS lumi_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 473 s with the default cores, beside a top DRC run. The figures equal those of release 1.0.

Top
---

Commit 292b85a keeps the top's GDS fill out of the partitions (it still fills Metal5 over the top's SRAMs, which
have none) and adds the keep-out check ``flow/lumi_top/fill_keepout.py`` to ``make fill-top``. On the filled GDS
of release 1.0 it counted 289,833 Metal5 squares of the top inside the partition outlines and failed; on the new
filled GDS it counts none on Activ, GatPoly and Metal1 to Metal5. The flow's own fill (stage ``6_1_fill``) had
none inside them before either, since the abstract blocks Metal1 to Metal5 across the outline. The project's density
estimate of the new filled top::

    layer       global        limits  window min  window max        limits  verdict
    Metal2      0.3592    0.35..0.60      0.2708      0.4384    0.25..0.75     pass
    Metal3      0.4013    0.35..0.60      0.2764      0.4898    0.25..0.75     pass
    Metal4      0.4019    0.35..0.60      0.2770      0.4896    0.25..0.75     pass
    Metal5      0.5211    0.35..0.60      0.3385      0.6310    0.25..0.75     pass
    density PASS: 0 limits missed

(Metal5 was 0.5283 global and 0.3416 to 0.6417 in windows with the top's squares over the partitions.)

A trial of the top's DRC alone (``signoff run signoff/lumi_top.toml --only drc --out build/so/top_drc``, commit
f69c48f) was stopped unfinished after 77 minutes, beside the whole runs, once the top's whole record run at
commit 806e8d0 had passed DRC on a filled GDS built the same way::

    PASS  drc          3 of 3 items passed, 2473 s
            note: black boxes, not checked inside: lumi_quad (passed in .../signoff/lumi_quad/report.json)
    (deck: "ran 862 KLayout rules, density"; drc_violations 0)

The top's DRC reads the partition as a black box for its rules but counts its shapes in the density windows, where
release 1.0 needed the top's squares over the partitions.

Timing
------

No extraction of either level sees fill. ``make check-fill-timing-quad`` (commit dfc45af onwards) bounds the
partition's fill from above: it extracts the routed partition with the project's rules once as it is and once with
every fill square on a grounded special net, which adds at least the capacitance that floating squares can add,
and compares functional setup at the slow corner and hold at the fast corner.
In ``make signoff`` at commit 806e8d0 (20 s, four sessions of 2 threads)::

    check  corner  slack wires  slack grounded fill  change  net capacitance wires / grounded (SPEF unit)
    setup  slow         0.2935               0.2328  -0.0607  180.4 / 183.1
    hold   fast         0.0125               0.0138  +0.0013  141.8 / 143.9
    fill timing PASS: worst slack with grounded fill 0.2328 ns setup, 0.0138 ns hold

The worst setup endpoint is ``g_pair[0].u_pair.u_hist.forward_1[31]`` in both extractions, and the ten worst lose
20 to 62 ps each. The project's extraction reads setup 0.28 ns lower than sign-off's 0.574 ns; the bound taken from
sign-off's figure leaves about 0.51 ns. ``make test-fill-timing-check`` shows the check giving 2 on the DEF
without its ``FILLS`` section and 1 with the slow corner's capacitance at 4.48 times nominal (setup -12.7 ns).

