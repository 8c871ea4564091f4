lumi_top placement check
========================

Sign-off's placement check runs OpenROAD's ``check_placement -verbose`` on the top's final layout. On the second
whole sign-off it stopped with an internal range error, and the check stood open as a tool fault with the router's
own ``check_placement`` in its place::

    vector::_M_range_check: __n (which is 512) >= this->size() (which is 239)

The pending row quoted index 515. Every run here, the sign-off log among them, gives 512 on the final DEF and 511 on
the same flow's global-routed DEF.

Reduction
---------

We read the final DEF into plain ``openroad`` with the kit's and the partition's LEFs and ran the check as sign-off
does, then cut copies of the DEF down until the error went.

.. list-table::
   :header-rows: 1

   * - DEF
     - change
     - result
   * - final DEF
     - none
     - range error 512 >= 239
   * - stripped
     - fills, special nets, nets and pins dropped
     - range error 512 >= 239
   * - no groups
     - stripped, groups and regions dropped as well
     - clean
   * - bank 0 cells
     - stripped, only the 1,526 cells of the bank 0 fence
     - range error 512 >= 239
   * - one cell
     - one fenced cell (``ANTENNA_21``) and two rows, the lowest one and its own
     - range error 512 >= 4
   * - one cell, no group
     - as above without its group
     - clean
   * - synthetic
     - two 100-site rows ten heights apart, one inverter in a region in the upper row
     - range error 11 >= 4
   * - synthetic twins
     - no group, no gap, rows split in x at every height, a gap of one height, the gap above the cell
     - all clean

The trigger is a fenced cell above a band of two or more row heights that holds no row at any x. The top's rows
were cut around the macros and under the channel and mouth blockages, which left 374 of the 608 row heights
between the lowest and the highest row empty. The detailed placer keeps a compressed table with one entry per
distinct row edge, so each empty band counts once (239 entries here), while its region check computes a row index
on a uniform grid (the cell's y over the row height) and looks that index up in the compressed table. In OpenROAD's
public source that is ``Opendp::checkRegionPlacement`` (``src/dpl/src/CheckPlacement.cpp``) calling
``Opendp::checkRegionOverlap``, which converts the index with ``Grid::gridYToDbu``, a checked lookup into the table
that ``Grid::examineRows`` builds. The installed build's source is not on the machine, so this rests on the
behaviour above, which matches the code and the table size. Where the uniform index still fits the table, the
lookup gives a wrong y instead and the region check fails cells that are placed correctly (all 1,507 of the bank 2
fence, with only that group kept).

Fix
---

``flow/lumi_top/rows.tcl`` now cuts a row that crosses a hard blockage at the blockage's edges and keeps the part
under the blockage as a row of its own, so all 766 row heights of the core hold a row and none runs under a macro.
The blockages keep cells out of those parts. ``flow/lumi_top/pdn.tcl`` takes the 988 rows that reach under
blockages out before pdngen and the grid checks put them back after it, so the channels still carry no rails, whose
via stacks up to TopMetal1 had taken half the upright tracks there. The grid's special nets and the 620 rows outside
the blockages came out identical to those of the build before. ``rows.tcl`` stops the flow when a row height holds
no row; it stopped on the former rows (``rows: no row at 532 heights, the first at 362.88 um``) and passes on the
new ones.

.. list-table::
   :header-rows: 1

   * - figure
     - split rows (95b256f's parent)
     - whole rows
   * - global route, edges short of tracks at the end
     - 0
     - 0
   * - worst setup slack at global route
     - -0.01 ns
     - +0.69 ns
   * - worst hold slack at global route
     - +0.08 ns
     - +0.08 ns
   * - router violations after detailed routing
     - 0
     - 0
   * - ``check_placement`` in plain OpenROAD on the global-routed and the final DEF
     - range error
     - clean
   * - sign-off placement check (``--only placement``)
     - fails
     - passes 3 of 3

Both columns were built at 4 threads in a folder of their own. Sign-off now reads a core of 8,384,847 um2 instead
of 6,655,335 um2, because the core it takes is the rows' bounding box, which now reaches the core's edges.

Not explained
-------------

- The better setup slack at global route with whole rows was not traced to a cause.
- With rows added only in the channels, the padding check (DPL-0011) failed on ``u_quad3``, whose bottom edge
  then lay below the lowest row. Rows down to the partitions' bottom edges, as the fix has, make it pass. Why the
  compressed table of the split rows hid it was not found.
