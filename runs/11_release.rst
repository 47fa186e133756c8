Run 11: release 1.0 on a new machine
====================================

Run 11 is ``make signoff`` on a clean clone of commit 200b99a with an empty
build folder, on a machine that held no earlier build, followed on the same
build by ``make views`` and ``signoff run signoff/tpd.toml --release`` (with a
folder of its own for its logs). All stages used 8 threads and the tool
versions in the README. Commit 200b99a differs from run 10's commit 1f872f7
only in the stage keys, which now hold the versions of OpenROAD and Yosys and
a digest of the flow's kit files, so every stage ran from the start.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min 8 s
     - 68,989 cells, as in run 10
   * - floorplan, grid, scan, placement
     - 7 min 41 s
     - as in run 10
   * - clock tree
     - 4 min 16 s
     - as in run 10
   * - route
     - 58 min 22 s
     - no violation reported by the router
   * - ECO
     - 5 min 56 s
     - swaps as in run 10, the wire edit of ``net9947`` applied
   * - final, GDS, views
     - 6 min 23 s
     - views check passed

The whole ``make signoff`` took 113 min 43 s. The ECO stage printed the same
lines as in run 10::

   eco: hold from the scan inputs at u_input.late_address[5]$_DFF_P_/SI is 2.9 ps
   eco: 1 signal nets share a routing marker with a supply shape: net9947
   eco: setup, hold, slew and capacitance are met on the routed wires, nothing to repair
   eco: wire edit of net9947 applied, 0 markers around it and none with the net or a supply

Sign-off
--------

``make check-own``::

   FIGURES PASS: SLVT 4.8%, insertion 430.4 ps, skew 55.4 ps, macro lead 49.9 to 79.2 ps at SS
   check-own: PASS, all 6 checks

``make signoff`` ended::

   PASS  routing      6 of 6 items passed, 946 s
   PASS  ir           2 of 2 items passed, 953 s
   PASS  drc          3 of 3 items passed, 968 s
   PASS  faults       8 of 8 items passed, 365 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=68989 die_area_um2=43358 power_mw=89.184 setup_slack_ns=0.004076 hold_slack_ns=0.002097 ...
   SIGNOFF PASS tpd: 31 passed; not applicable: frozen, antenna, levels

The rebuilt check passed 4 of 4, so the committed LEF abstract and the three
Liberty files equal the ones that this run built. The record check found all
19 figures equal to those in ``runs/signoff.csv``. ``make views`` printed::

   VIEWS PASS: tpd.lef is 292.323 x 148.322 um with 157 pins, the three Liberty models have them, shortest clock-to-output clk 406.1 ps slow and 246.6 ps fast, at least 67.8 ps beyond the tree difference, pclk 165.2 ps slow and 91.5 ps fast, at least 48.2 ps beyond the tree difference

``signoff run signoff/tpd.toml --release`` ended::

   SIGNOFF PASS tpd: 31 passed; not applicable: frozen, antenna, levels

Every sign-off figure equals run 10's: setup +4.1 ps at SS, hold +2.1 ps at
FF in both modes, 89.2 mW and a die of 43,358 um2.

A dry run of ``.ci/run`` on a clean clone of commit 200b99a, with an empty
home folder and beside run 11's first stages, printed
``ci: 5 passed, 0 failed`` in 15 min 8 s.
