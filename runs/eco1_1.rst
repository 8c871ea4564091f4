Metal-only change 1: FLAGS.FIFO_ERROR and metal revision 1
===========================================================

Release 1.1.1 is the first real change on the release 1.1 base, made in metal and vias alone at the top. This
record covers how the change was found, what it connects and which layers it touches. The release runs are in
``runs/release_4.rst``.

Base
----

``make eco1-base`` builds the routed top from the frozen scripts and compares its DEF and database with the
SHA-256 listed in the release 1.1 record (``runs/release_3.rst``). Both were equal in every build of this work::

    equal     lumi_top/base/lumi_top.def  built c9784e5e5bc62ae2...  released c9784e5e5bc62ae2...
    equal     lumi_top/base/lumi_top.odb  built 152a46e2e90c3447...  released 152a46e2e90c3447...
    base check: PASS

Logic
-----

The script (``flow/lumi_top/eco1.tcl``) finds its nets by their structure in the base netlist, since their names
come from synthesis. From ``build/eco1/reports/changes.rpt``::

    FLAGS select _07687_, write commit _07688_, read value _07774_ on _16941_/A2
    link fault u_receive.link_fault, write data bit 6 u_spi_bridge.u_master.m_axi_wdata\[6\]
    register logic centred at (1642.3, 1894.1) um, cluster spare_07 325.8 um away

- The FLAGS select is the flag's partner in the read terms of flags 1 to 5 (``a22oi`` gates). It decodes offset
  ``0x0C`` together with the mapped-address term.
- The write commit is the ``and2`` of the select with the write strobe whose inverse feeds the next state of all
  six flags.
- The read value of bit 6 is the single-load input of the ``a22oi`` that loads ``s_reg_rdata[6]``. Its other pair
  holds the register itself.

Connections made, all on spares of ``spare_07``::

    spare_07_nand0/A   _07688_ (write commit)            spare_07_nand0/B  m_axi_wdata[6]
    spare_07_aoi0/A1   fifo_error                         spare_07_aoi0/A2  fifo_error_keep (nand0/Y)
    spare_07_aoi0/B1   link_fault_copy (ff1/Q)            spare_07_inv0/A   fifo_error_next_n (aoi0/Y)
    spare_07_ff0/D     fifo_error_next (inv0/Y)           spare_07_ff0/RESET_B  tree_net_881
    spare_07_ff1/D     _09865_ (link_fault's D net)       spare_07_ff1/RESET_B  tree_net_819 (link_fault's leaf)
    spare_07_mux0/A0   _07774_ (read value)               spare_07_mux0/A1  fifo_error (ff0/Q)
    spare_07_mux0/S    _07687_ (FLAGS select)             _16941_/A2        read_value_6 (mux0/X)
    revision bit 0     g_bit[0].low moved from u_tie_lo/L_LO to u_tie_hi/L_HI

Both reset leaves had 7 loads before and 8 after. The flops' clocks stay on their leaf of the ``clk_core`` tree,
and their scan data and scan enable stay on the cluster's tie nets.

Finding the route
-----------------

The target was a change in Metal1, Via1, Metal2, Via2 and Metal3 alone, with every touched net keeping its base
wiring. We judged each attempt by the shapes it changed on Via3 and above, counted from the DEFs.

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - the trial's method, touched nets destroyed and routed again
     - not run again: review finding M1 shows it lifts nets to Via3 and above
   * - router on the routed database, every touched net limited to Metal1 to Metal3
     - ``u_receive.link_fault``, whose base wiring has a Metal4 bridge, was routed anew: its Metal4 segment and two
       Via3 went, other wiring came
   * - a net's range kept up to its own highest layer, cluster ``spare_03`` (the nearest)
     - the link fault's branch joined its Metal4 wire through new Via3, Metal4, Via4 and Metal5 shapes, and the router
       moved three or four other nets' wires on Via3 to Metal5 to make way
   * - a scratch session from the DEF with every other net held as special wiring
     - two violations left between a spare tie net and a held clock net, and a reset leaf taken up to TopMetal2
       despite its range of Metal1 to Metal3 (5.6 minutes); not used
   * - link fault tapped through a copy of its register (second spare flop), clusters compared
     - ``spare_03``: five other nets moved on Via3 and above; ``spare_04``: one; ``spare_06``: one; ``spare_09``:
       over a hundred; ``spare_00`` and ``spare_07``: none
   * - the same with ``spare_07``, the nearer of the two
     - Metal1 to Metal3 and their vias alone; identical DEF at 3, 4 and 8 threads

Layers
------

The change script compares every wire and via box of every signal net before and after the route
(``build/eco1/reports/changes.rpt``). 22 nets changed their wiring: the 17 nets with new or moved pins that carry
wire, and five nets next to the cluster that the router moved within Metal1 to Metal3 to make way
(``_07748_``, ``_07749_``, ``tree_net_878``, ``u_core.u_summary.fifo[1][3]`` and ``fifo[3][10]``).

.. list-table::
   :header-rows: 1

   * - layer
     - boxes added
     - boxes removed
   * - Metal1 / Via1
     - 9 / 28
     - 12 / 15
   * - Metal2 / Via2
     - 139 / 106
     - 31 / 14
   * - Metal3
     - 74
     - 16
   * - Via3 to TopMetal2
     - 0
     - 0

The nets that gain a load keep every box of their base wiring (0 removed). Boxes are removed only from the stubs
of pins that left a net: the three tie nets of ``spare_07`` (18, 19 and 14 elements), the read value ``_07774_``
(4, its stub at ``_16941_/A2``) and the revision bit's net (8, its stub at the tie-low cell), and from the five
moved neighbours. The revision bit's net reaches Metal5, and none of its boxes above Metal3 changed. Counted by DEF
elements as in the metal-only trial (``scripts/metal_layers.py``, ``build/eco1/reports/layers.rpt``): Metal1 64,
Via1 43, Metal2 333, Via2 120, Metal3 210, every layer above 0.

Touched nets and their base layers, as the script lists them before the route::

    _07688_: Metal1
    u_spi_bridge.u_master.m_axi_wdata\[6\]: Metal1, Metal2, Metal3
    _09865_: Metal1, Metal2, Metal3
    tree_net_819: Metal1, Metal2, Metal3
    tree_net_881: Metal1, Metal2, Metal3
    _07774_: Metal1, Metal2
    _07687_: Metal1, Metal2, Metal3
    u_core.u_regs.u_metal_revision.g_bit\[0\].low: Metal1, Metal2, Metal3, Metal4, Metal5
    spare_07_low0, spare_07_low1, spare_07_low2: Metal1, Metal2, Metal3

Fill
----

The database fill of Metal1 to Metal3 was drawn again with those layers' rules (``build/eco1/logs/fill.log``)::

    layer        before    after     kept
    Metal1        36500    36500    36500
    Metal2        57451    57444    57440
    Metal3        56570    56560    56540
    Metal4        58745    58745    58745
    Metal5       133380   133380   133380
    TopMetal1     38587    38587    38587
    TopMetal2     47691    47691    47691
    eco fill: 0 DRC faults on fill, in 1.6 s

The GDS fill drew Metal1 (193,814 squares) and Metal2 (195,833) again and took 55,367 Activ, 55,367 GatPoly and
188,906 Metal5 squares from the base. ``make check-eco1-masks`` then compared 1,342,333 shapes and 185,531
instances in 268 cells of the two filled GDS outside the five masks and found no difference (20 s).

Timing of the changed paths
---------------------------

Flat timing of the record run (commit 9da278f, sign-off's own extraction of both levels) lists the worst path
through each used spare:

.. list-table::
   :header-rows: 1

   * - cell
     - setup, slow corner (func)
     - hold, fast corner (func and shift)
   * - ``spare_07_ff0`` (``FIFO_ERROR``)
     - +4.451 ns, ``m_axi_wdata[10]`` to ``ff0/D``
     - +0.220 ns, ``ff1/Q`` to ``ff0/D``
   * - ``spare_07_nand0``
     - +4.451 ns, as above
     - +0.335 ns, ``m_axi_wdata[6]`` to ``ff0/D``
   * - ``spare_07_aoi0``, ``spare_07_inv0``
     - +4.451 ns, as above
     - +0.220 ns, ``ff1/Q`` to ``ff0/D``
   * - ``spare_07_mux0``
     - +4.056 ns, ``address[11]`` to ``s_reg_rdata[6]/D``
     - +0.406 ns, ``ff0/Q`` to ``s_reg_rdata[6]/D``
   * - ``spare_07_ff1`` (link fault copy)
     - +5.715 ns, a write-pointer synchronizer to ``ff1/D``
     - +0.220 ns, ``ff1/Q`` to ``ff0/D``

The two flops sit on one leaf of the tree, and the shortest path between them (clock to Q, ``a21oi``, ``inv_2``)
still meets hold by 0.22 ns, so no buffer was needed. The whole design's worst slacks did not move: top setup
+1.523 ns and hold +0.087 ns at sign-off, flat +1.003 ns and +0.065 ns. The clock report places both used flops, with
the other spare flops, within the range of the sinks under their trunk end (46 of 54 spare flops inside it, the
furthest 25 ps outside, as in release 1.1).

Sign-off
--------

``signoff/lumi_top_eco1.toml`` has the locked top limits, the tables it shares with ``signoff/lumi_top.toml``
through ``signoff/lumi_top_tables.toml``, the patched copy's design and bench, the patched copy's synthesis as
``files.synth``, and ``[frozen]`` against the rebuilt base with ``keep = ["base_layers", "pins", "outline"]`` and
``layers`` from Via3 to TopMetal2. In the record run (``runs/release_4.rst``)::

    PASS  frozen       11 of 11 items passed
            pass base_layers: 0 changes        pass pins: 0 changes       pass outline: 0 changes
            pass layer/Via3: 0 changes         pass layer/Metal4: 0 changes
            pass layer/Via4: 0 changes         pass layer/Metal5: 0 changes
            pass layer/TopVia1: 0 changes      pass layer/TopMetal1: 0 changes
            pass layer/TopVia2: 0 changes      pass layer/TopMetal2: 0 changes
    PASS  equiv        6 of 6 items passed: 4194 of 4194 registers' next states proved equal to the synthesised netlist
    PASS  rtl          6 of 6 items passed: 4194 of 4194 registers' next states proved equal to the RTL

The netlist holds one register more than the patched RTL's synthesis (4,194 against 4,193), the link fault copy,
which both proofs matched to the link fault register.

Not done or weak
----------------

- Five nets next to ``spare_07`` had their Metal1 to Metal3 wiring moved by the router. Their layers above Metal3
  did not change, but they are not untouched as the other nets are.
- The link fault is tapped through a copy of its register rather than from its own net. This costs the second spare
  flop of ``spare_07``, and the remaining spare flops and ``a21oi`` and ``mux2`` gates reach up to 299 um, beyond the
  200 um coverage of release 1.1.
- The nets are found by their structure in the base netlist, so the script fits this base alone and stops if that
  structure is not found.
- The scratch session with every other net held as special wiring, which the tool notes suggest for holding masks,
  was tried once and not pursued.
- The spares used are listed by the change script, and the spare and scan checks take that list. A spare connected
  but left off the list fails them; the list itself is not checked against the RTL patch.
