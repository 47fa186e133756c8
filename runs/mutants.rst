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
     - 19 of 20

The first draw left five survivors in all modules. Three needed a better
test and got the ``strong`` case and run: bit 4 of the alpha being read, bit 6
of the metric distance between the best entry and its competitor, and bit 16
of the counter read path. The model's mutation harness (``model/mutants.py``)
picked blocks whose expected output or counters change under each of them.

Three survivors are left, and no test at the ports can see them:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``u_control.old_alpha[19]`` inverted
     - the mutated register toggles every cycle between loads, is reloaded at
       every decode start and is read only at slot ends, 64 cycles apart, so
       every read sees the true value
   * - bank 2's clock-gate test enable stuck at 1
     - the bank is clocked in every cycle; the macro's outputs change only
       after the slice register has taken the read, so only power differs
   * - ``u_regs.issued`` stuck at 0 in ``issue``
     - a finishing counter read sends one extra snapshot request, which only
       lengthens the next counter read by a few ``pclk`` cycles; the interface
       gives no longest wait to test against
