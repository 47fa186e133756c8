Run 03: synthesis with a write latency of 31
============================================

The RTL at commit 72f2c24 sets the merge's write latency ``W`` to 31 cycles
through one package constant, which also sets the control's write window. The
bench passed all its runs with it before the synthesis.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01 (``W`` 39)
     - run 03 (``W`` 31)
   * - cells
     - 73,408
     - 69,649
   * - flops
     - 11,920
     - 10,621
   * - area by Liberty
     - 21,750 um2
     - 21,172 um2

The 1,299 flops removed are eight cycles of the 64-bit hard-decision delay and
of the merge's word buffering. Latency, throughput and the output buffer's
margins did not change (``R_out`` of 1,020 leaves 25 cycles before the first
read and 34 before the next block's first write, as the specification
derives).
