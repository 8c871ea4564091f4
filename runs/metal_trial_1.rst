Metal-only trial on the routed top
==================================

Release 1.1 is meant as a base for changes in metal and vias alone. Before the release we made one such change on a
scratch copy of the routed top and judged it with sign-off's ``frozen`` check. This is a trial of the base, not a
release, and nothing of it is kept.

The base is the routed top built from commit 50d153e. Its final DEF is byte-identical (SHA-256 c9784e5e5bc6...) to
the one that ``make signoff`` built from a clean checkout of commit d6e35f2, so the trial applies to the release
base as it stands. The trial ran with ``make metal-trial-top`` (``scripts/metal_trial.tcl``, commit fe8f84f), which
copies ``6_final.odb`` into ``build/metal_trial`` and never touches the top's own folder.

Change
------

From ``build/metal_trial/changes.txt``::

    revision bit 0: net u_core.u_regs.u_metal_revision.g_bit\[0\].low moved from ...g_bit\[0\].u_tie_lo/L_LO to ...g_bit\[0\].u_tie_hi/L_HI
    spare buffer: spare_04_buf0 now drives _17795_/A, taken from net _08628_ (7.9 um away)
    spare flop: spare_04_ff0 samples net _08628_ with reset net tree_net_891; Q stays open

- Metal revision bit 0 moves from its tie-low cell to its tie-high cell. The two cells swap nets, so the tie-low keeps
  the open net that the tie-high had.
- The spare buffer of the cluster nearest the core's centre (``spare_04``) is put into a real net in front of one of
  its loads.
- A spare flop of the same cluster samples that net, with the reset of the nearest functional register. Its clock
  was already on the tree.
- The spares and ties are dont_touch, which also refuses a change of connection. The script lifts the flag for the
  change and sets it again before writing the database.

Seven nets changed connections, and only those were routed again (incremental global route, then detailed route).
The router took about one second and left 0 violations and 0 antenna violations.

Layers
------

``scripts/metal_layers.py`` compares the base and trial DEFs net by net and counts the wire and via shapes that
differ on each layer. The components are unchanged (78,205 in both).

.. list-table::
   :header-rows: 1

   * - layer
     - shapes changed
   * - Metal1 / Via1
     - 26 / 21
   * - Metal2 / Via2
     - 102 / 30
   * - Metal3 / Via3
     - 69 / 7
   * - Metal4 / Via4
     - 19 / 4
   * - Metal5
     - 8
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0

So the trial opened Metal1 to Metal5 and Via1 to Via4. The tie pins and the spare pins are on Metal1, so any such
change opens Metal1, Via1 and Metal2 at least (review finding E4). The router took the rerouted nets up to Metal5,
which a smaller change could avoid, but no layer above Metal5 changed.

Sign-off
--------

``signoff/lumi_top_metal_trial.toml`` holds the same limits, the top's scan holds and corners, and a ``[frozen]``
table against the base with ``keep = ["base_layers", "pins", "outline"]``::

    signoff run signoff/lumi_top_metal_trial.toml --only frozen --out build/so/metal-trial
    PASS  frozen       3 of 3 items passed, 41 s
            pass base_layers: 0 changes
            pass pins: 0 changes
            pass outline: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=6

A first version of the script disconnected the tie-low cell's output and left it with no net, and ``frozen`` then
counted ``cells_removed=1`` while ``base_layers`` still passed. Keeping the open net on the tie-low cell, as the
tie-high had it in the base, brought the count to 0.

Other checks on the trial, each run with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, routing, antenna
     - PASS (``build/so/metal-trial-more``)
   * - equiv
     - FAIL as expected: 1 of 4,192 registers differs, ``u_core.u_regs.s_reg_rdata[0]``, the register that reads
       metal revision bit 0 (``build/so/metal-trial-equiv``). The spare buffer proved equal and the spare flop drives
       nothing. A real change carries its RTL patch in ``eco/`` (``VALUE`` of ``lumi_metal_revision``), and equiv then
       compares with that.

A first equiv run stopped because the trial's configuration lacked the pad corners; commit 0bfa480 added them with
the scan holds.

Not run on the trial: timing, electrical, DRC and LVS (the trial writes no GDS), the bench and gate-level
simulation, and the metal fill of the changed layers, which a real change redraws.
