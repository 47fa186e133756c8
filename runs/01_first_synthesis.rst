Run 01: first full synthesis
============================

The first synthesis took the complete RTL at commit 7df028f (write latency
``W`` of 39) through ORFS at the slow corner with the settings of
``flow/config.mk``. A second synthesis of the same RTL with
``SYNTH_HIERARCHICAL=1`` gave the count per unit. The datapath's trial
synthesis of one sorter came first, as the plan asked.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, flat
     - 73,408
   * - flops
     - 11,920
   * - area by Liberty
     - 21,750 um2, of which 12,683 um2 are the nine macros
   * - one ``tpd_sorter`` (trial map with ``abc -D 1000``)
     - 2,157 cells, 240 flops

.. list-table:: Cells per unit, hierarchical synthesis (80,127 cells in all)
   :header-rows: 1

   * - unit
     - cells
     - flops
     - plan
   * - ``u_front``
     - 50,251
     - 4,706
     - 28,000
   * - ``u_merge``
     - 15,705
     - 4,991
     - 8,000
   * - ``u_store``
     - 4,095
     - 0
     - 2,000
   * - ``u_pattern``
     - 3,269
     - 563
     - 10,000
   * - ``u_output``
     - 2,511
     - 735
     - 1,600
   * - ``u_regs``
     - 2,141
     - 435
     - 1,200
   * - ``u_input``
     - 1,225
     - 308
     - 1,200
   * - ``u_control``
     - 891
     - 171
     - 1,500

Two things decided here. The merge's flops were dominated by the
hard-decision delay of ``W`` cycles, and the datapath's own pipeline allowed
``W`` down to 30, so ``W`` went to 31 (the least value that is not a multiple
of 4). That removed about 1,300 flops (run 03). ``LIST_DEPTH`` was compared at
3 and 4: the pattern unit maps to 2,420 and 2,537 cells, so depth moves the
total by about 120 cells and cannot bring it near 50,000. No word accepts more
than four patterns, so 5 and 6 decode as 4. ``LIST_DEPTH`` stays at 4, the
only depth that keeps four-entry lists.

The block is about 40% over the plan's estimate of 50,000 cells. The excess is
in the front end (the eight presorters and running lists) and in the merge's
flops, which the plan's budget did not count for the band-end serialization
and the word buffering. It stays within the ceiling of the size check (1.5
times 100,000).
