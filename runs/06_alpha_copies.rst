Run 06: a copy of alpha for each slice group, the store word in slice order, and a root buffer for the macro chains
===================================================================================================================

This run took commit 35a415e with three changes through synthesis, placement,
the clock tree and global route in a build of its own, to judge them before
detailed routing. The changes were eight kept copies of ``slice_alpha`` in
``tpd_front``, one for each group of eight slices, the merge's store word
``merge_extrinsic`` placed by the slice script in four rows beyond the
extrinsic read slice, and one BUFx12 at the clock port that fed the five macro
chains.

Synthesis
---------

A ``keep`` attribute on the copies' variable did not stop Yosys from merging
them: the netlist kept one group of five flops. The attribute on the
``always_ff`` block itself keeps all 40, which a small test of the same form
showed first (40 flops with it, 5 without). The netlist of this run has the 40.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 06
   * - setup WNS at SS, placed
     - +2.2 ps
     - +13.9 ps
   * - worst placed path
     - ``slice_alpha`` to ``prior_magnitude``
     - ``sort_index`` to a sorter's ``list_half``
   * - area
     - 22,675 um2 (55%)
     - 22,447 um2 (55%)
   * - SLVT cells
     - 4.5%
     - 4.5%

The slice check passed on all 768 registers of the three words.

Clock tree
----------

The root buffer ahead of the chains took five inputs off the port net, and the
register tree's mean arrival at SS before the chains were hung fell from 396.2
to 366 ps. The chains themselves gained a stage, though, and the two far banks
could no longer lead the registers by the 60 ps target even with no delay
buffer beside them.

.. list-table:: Macro clock lead over the registers' mean at SS, placement estimate
   :header-rows: 1

   * - branch
     - run 05
     - run 06
   * - bank 0
     - 58.5 ps
     - -0.2 ps
   * - bank 1
     - 58.1 ps
     - 26.7 ps
   * - bank 2
     - 55.4 ps
     - 53.1 ps
   * - bank 3
     - 50.5 ps
     - 52.7 ps
   * - output buffer
     - 53.3 ps
     - 69.8 ps

After repair the tree met setup by +2.8 ps and hold by +9.8 ps, with 2,827 hold
buffers against 2,156 in run 05. The root buffer was taken out again.

Global route
------------

Global route had no overflow. Before repair, setup read -111.1 ps, first at
``u_store.u_bank3_gate.u_cell/ENA`` behind the late bank clocks, and hold read
-54.7 ps at the store word's scan inputs. Repair brought setup to +0.1 ps, and
legalization after it then stopped::

   [INFO DPL-0035]  wire13872
   [ERROR DPL-0036] Detailed placement failed.

The route stage now lets legalization move a cell up to 60 um across and 30 um
along the rows, since a repair buffer placed over a macro can lie further from
a free site than the default reach.
