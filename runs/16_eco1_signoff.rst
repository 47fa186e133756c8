Run 16: sign-off of release 1.1 with the mended clearing reads
==============================================================

Run 16 signs off both databases that run 15 built: release 1.0's final
database and ECO 1's, with the mend of its clearing reads. It ran at commit
05afe63 on the machine of run 15, in that run's build folder. Every stage of
the flow and of the ECO found its key unchanged and did not run again, so the
databases, netlists, GDS and views are those that run 15 built.

make signoff
------------

``make signoff SIGNOFF_FLAGS=--record`` took about 2 h 4 min. It ran release
1.0's own checks, release 1.0's sign-off at 8 jobs, the ECO's own checks and
the ECO's sign-off at 8 jobs, and ended::

   check-own: PASS, all 6 checks
   SIGNOFF PASS tpd: 30 passed; not applicable: frozen, antenna, levels, record
   eco1-check-own: PASS, all 6 checks
   SIGNOFF PASS tpd-eco1: 31 passed; not applicable: antenna, levels, record
   signoff: PASS, both sign-offs and the own checks of both final databases

With ``--record`` the record check writes the figures to ``runs/signoff.csv``
and compares none. Release 1.0's rows came out as committed. The rows of
tpd-eco1 now hold this run's figures in place of run 14's.

Release 1.0's figures are those of runs 10 and 11: setup +4.08 ps at SS,
hold +2.10 ps at FF, 89.18 mW, mutants 28 of 30 and 20 of 20 with the same
two survivors, and the eight faults of the configuration each caught. The
``ir`` check holds the locked limits' 2.2% a rail:

.. list-table:: Figures of the two sign-offs of run 16
   :header-rows: 1

   * - figure
     - tpd
     - tpd-eco1
   * - setup, SS, both modes
     - +4.08 ps
     - +4.05 ps
   * - hold, FF, both modes
     - +2.10 ps
     - +2.21 ps
   * - static drop on ``VDD``, at most 2.2%
     - 1.91%, 13.4 mV
     - 1.91%, 13.4 mV
   * - static drop on ``VSS``, at most 2.2%
     - 1.69%, 11.8 mV
     - 1.69%, 11.8 mV
   * - power at TT, ``test=workload``
     - 89.18 mW
     - 89.24 mW
   * - routing (signal nets, opens, rule violations, shorts)
     - 77,519, 0, 0, 0
     - 77,797, 0, 0, 0
   * - DRC deck on 90 of 450 windows
     - passed, 41,961 markers in the 17 rules not judged
     - passed, 41,995 markers in the 17 rules not judged
   * - gatesim on the synthesis and final netlists
     - 22 of 22
     - 24 of 24, the ``clear`` run among them
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - faults
     - 8 of 8
     - 1 of 1
   * - cell area
     - 10,314 um2
     - 10,351 um2
   * - wire length
     - 675,470 um
     - 678,184 um

Both drops lie at the output buffer's macro ``u_output.u_buffer.u_macro``,
at (273.962, 74.064), and the ECO's 282 cells leave them unchanged at the
precision that the check gives. The ECO's ``frozen`` check passed all seven
items with cells_added 282, cells_removed 4, cells_resized 0, cells_moved 0
and nets_rerouted 535, and its ``goals`` check passed all eight goals, those
on the bench's figures (512, 1,600 and 0 cycles) among them. The ECO's fault,
a patch that drops the counter event of the clearing cycle, failed the bench's
``clear`` run with 57 errors. The sign-off's own synthesis of the patched RTL
gave 67,602 cells, against 68,698 for the unmended RTL in run 14.

The ECO's own checks read 430.5 ps of insertion, 54.4 ps of skew and macro
leads of 50.1 to 79.4 ps at SS on the ECO's database, against 430.4, 55.4
and 49.9 to 79.2 ps on release 1.0's. The four-state simulation ran on the
patched RTL.

Release runs
------------

``signoff run signoff/tpd.toml -j 6 --release --out
build/signoff/tpd-release`` ran beside ``make signoff`` and took 58 min 22 s.
It ended::

   SIGNOFF PASS tpd: 31 passed; not applicable: frozen, antenna, levels

with its record check passing 19 of 19 figures against ``runs/signoff.csv``.

``signoff run signoff/tpd_eco1.toml -j 8 --release --out
build/signoff/eco1-release`` ran after ``make signoff`` had written the new
rows of ``runs/signoff.csv`` and took 53 min 1 s. It ended::

   SIGNOFF PASS tpd-eco1: 32 passed; not applicable: antenna, levels

with its record check passing 19 of 19 figures against those rows.

Hand mutants on the final bench
-------------------------------

Run 15 put four mutants by hand on the mend's lines, and three of them had
run only on the bench before its step for a read dropped at its completing
edge. Run 16 ran those three again with the final bench (``signoff run
--only bench`` on a copy of the patched sources with one line changed):

.. list-table:: Hand mutants of the mend on the final bench
   :header-rows: 1

   * - line changed in ``tpd_regs.sv``
     - bench
     - first error of the ``clear`` run
   * - ``counter_open = counter_wait`` (the open wait without ``apb_sel``)
     - 15 of 16, ``clear`` failed with 2 errors
     - withdrawn clearing read: ``apb_ready`` 1 and ``apb_rdata`` 00000002 at pclk edge 2544 with ``apb_sel`` 0
   * - ``core_reset_long = core_reset_apb`` (a core reset clears bit 2 at one edge)
     - 15 of 16, ``clear`` failed with 11 errors
     - short core reset: DROPPED_BLOCKS read 199 with STATUS bit 2 at 0 after ``rst_n`` low 2.3 ns
   * - ``status_served = status_ready`` (a STATUS read clears bit 2 without being served)
     - 15 of 16, ``clear`` failed with 2 errors
     - withdrawn STATUS read: STATUS read 00000000, expected bit 2 at 1

So all four hand mutants of run 15 fail the final bench, each in the
``clear`` run only.

What was not run
----------------

The stages were not rebuilt from an empty build folder in this run. Run 15
built release 1.0 into an empty folder and the ECO from the sources of this
commit, and run 16 used that build, whose stage keys matched. ``make views``
was not run as a command of its own; its stages were up to date, and
``make signoff`` wrote the views and ran their check as part of its first
step. The DRC deck ran on the default draw of 90 windows, with no other seed.
