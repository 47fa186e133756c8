Mutant check
============

``signoff run signoff/tpd.toml --only mutants`` draws 30 mutants over all
modules and 20 more in control logic, and the bench must catch 85% and 70% of
them.

.. list-table::
   :header-rows: 1

   * - bench
     - all modules
     - control logic
   * - ten runs, before ``+test=strong``
     - 25 of 30 (83.3%), failed
     - 19 of 20
   * - eleven runs, with ``+test=strong``
     - 28 of 30 (93.3%), passed
     - 19 of 20 (95%)
   * - eleven runs, with the counter wait bound
     - 28 of 30 (93.3%), passed
     - 20 of 20 (100%)

The last two rows come from
``signoff run signoff/tpd.toml --only bench,mutants -j 4`` before the bound and
``signoff run signoff/tpd.toml --only design,bench,coverage,mutants -j 4``
after it, on the same draw. The second run also passed design, bench and
coverage (678 of 678 lines, 246 of 247 branches).

The first draw left five survivors in all modules. Three needed a better
test and got the ``strong`` case and run: bit 4 of the alpha being read, bit 6
of the metric distance between the best entry and its competitor, and bit 16
of the counter read path. The model's mutation harness (``model/mutants.py``)
picked blocks whose expected output or counters change under each of them.

Counter wait bound
------------------

The survivor in control logic was ``u_regs.issued`` stuck at 0 in ``issue``.
A finishing counter read then sends one extra snapshot request, and the next
counter read cannot send its own until the extra one is answered. The
interface gave no longest wait, so no run could fail on it. The interface
document now gives the bound in its section on the counters: a counter read
waits at most three ``pclk`` cycles, with the margin derived from the
synchronizers, and a single stated case of four cycles after an APB reset that
only one edge sampled.

The bench checks the bound on every counter read that it expects to be served,
and prints the longest wait of each run. On the unmutated RTL every run gives
3, and the case after a one-edge APB reset, which the ``registers`` run now
drives, gives 4. Under the mutant, the mutant check's run of
``+test=registers`` fails at its first back-to-back counter reads::

    ERROR clk edge 337 pclk edge 33: read of EMPTY_LISTS took 4 wait cycles, expected at most 3

Survivors equal in function
---------------------------

Two survivors are left, both in the draw over all modules. Neither changes a
port in any cycle, so no better test exists for them. The bench may not reach
inside the design, and the mutants are simulated in a flat netlist that Yosys
writes without the RTL's hierarchy and assertions, so a probe on an internal
net or an assertion in the RTL could not see them either.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it is equal in function
   * - ``u_control.old_alpha[19]`` inverted at the register output
     - The inverted bit feeds back through the register's hold multiplexer,
       so it inverts at each edge that is not a slot end. The register is read
       only at slot ends, through ``slot_alpha``. Between two slot ends lie
       63 edges, an odd count, and every read therefore sees the value written
       at the previous slot end. Only a core reset breaks the count, because
       ``phase`` restarts at 0, but ``old_active`` is then 0 and the register
       is written at the next decode start before a valid tile uses it. In a
       slot that no context owns the bit still reaches ``tile_alpha``, but the
       tile is not valid and no later stage uses it.
   * - bank 2's clock-gate test enable stuck at 1
     - The gate passes every ``clk`` edge to both macros of bank 2. A macro
       writes or reads only with ``ce_in`` at 1, and both enables are already
       in the gate's enable. An edge without an access only makes ``rd_out``
       unknown. The slice registers use bank 2's data only as they take it at
       the edge after a read of bank 2, and the macro's output changes after
       that edge, as
       it does when the bank is accessed in two cycles in a row. Only power
       differs.
