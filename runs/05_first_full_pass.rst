Run 05: first full pass to the GDS and sign-off
===============================================

This run is ``make signoff`` on a clean clone, with the build folder empty at
the start. It takes the frozen RTL (c58f05e) through every stage to the GDS,
runs the project's own checks on the final database and then the whole
sign-off, in both modes at the slow, typical and fast corners. The clone began
at commit abf370c. Its first route stopped on the fault described under
Routing, and the same clone was then brought to commit 27f50a3, which changes
only ``flow/route.tcl`` among the stage inputs, so ``make signoff`` went on from
the route stage and kept the earlier stages by their keys. The sign-off read
the configuration of commit 76b83e9, which adds only the tools' time allowance.
Trials on the same placement came before it, each stopped at the stage that
failed, and their fixes are part of those commits.

Placement
---------

Synthesis gave the 70,125 cells of run 04, 4,392 of them buffers that abc had
strung up to ten deep on the wide nets. The single ``slice_alpha`` register,
which feeds the alpha multiply of all 64 slices, reached its far loads through
ten of them. ``place.tcl`` now removes abc's buffers before global placement
and lets repair build each tree by placement, and it puts a buffer on the
ports with ``buffer_ports``. That command passed the 24 scan ports by, so one
``scan_in`` wire still breaks the slew limit at placement, and the sign-off
lists those ports below.

The first trial then stopped in legalization::

   u_front.extrinsic_slice\[93\]$_DFF_P_ (SDFHx1_ASAP7_75t_L) overlaps u_front.extrinsic_slice\[89\]$_DFF_P_ (SDFHx2_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Repair had sized up a fixed slice register, and the wider cell grew into its
neighbour. Marking the slice registers as untouchable stopped the next trial
with ``RSZ-3006`` instead, because repair may not buffer a net into an
untouchable pin. Each slice site is now as wide as the widest scan flop, so a
register can grow in place. The buffers at the pin-channel mouths had also been
given the same names as their nets, which Icarus rejects in a written netlist;
their nets are now ``address_mouth_net*``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - abc buffers removed, port buffers added
     - none
     - 4,385, 124
   * - placed WNS, TNS
     - +1.3 ps, 0
     - +2.2 ps, 0
   * - trial global route WNS, TNS, before repair
     - -66.6 ps, -2,780 ps
     - -17.2 ps, -313 ps
   * - trial global route overflow
     - 0
     - 0
   * - placed area
     - 22,820 um2 (55%)
     - 22,675 um2 (55%)
   * - SLVT cells
     - 4.6%
     - 4.5% (3,230 of 71,452)
   * - slew violations at placement
     - 1 (``scan_in``)
     - 1 (a scan input of ``u_input.history``, 664.6 ps against 320 ps)

Clock tree
----------

The trial tree of run 04 had hung each macro branch on the register tree's net
whose arrival came nearest the target, and left the macro leads between -2 and
120 ps. ``cts.tcl`` now hangs each of the five branches (four bank gates and
the output buffer) on the clock port through its own chain: a BUFx12 every
60 um on the way, then BUFx4 cells beside the branch, as many as bring its
macros 60 ps ahead of the registers' mean at SS. The count is found from the
measured slope in three rounds::

   cts: round 1, u_store.u_bank0_gate.u_cell with 4 buffers beside it, its macros 105.4 ps off the target
   cts: round 2, u_store.u_bank0_gate.u_cell with 0 buffers beside it, its macros 1.5 ps off the target
   cts: round 3, u_store.u_bank3_gate.u_cell with 3 buffers beside it, its macros 9.5 ps off the target

After repair at both corners, setup was +0.58 ps and hold +9.7 ps with 2,156
hold buffers (3,208 in run 04), and the area 23,131 um2 (56%).
``scripts/figures_check.tcl`` on the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - insertion
     - skew
     - macro lead
   * - SS
     - 10,446
     - 447.7 ps
     - 58.6 ps
     - 44.9 to 63.5 ps
   * - FF
     - 10,446
     - 271.2 ps
     - 45.4 ps
     - 35.5 to 49.6 ps

The front-end and merge gates' branches arrive within 9 ps of the free
registers' mean. The five chains load the clock port beside the tree's root,
which adds about 25 ps to the insertion delay; one buffer at the port in front
of the chains would take most of it back.

Routing
-------

The first trial of the route stage stopped during repair at global route::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (397, 188) usage=65535 limit=3300

The incremental router had counted an edge's usage below zero. ``route.tcl``
now repairs on the first global route and then routes globally again from the
start. Repair took global-route setup from -49.5 ps to -16.2 ps (TNS
-107.6 ps) and hold from -8.75 ps to +7.2 ps with 293 more hold buffers, and
the second global route had no overflow on any layer::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              792455        286325           36.13%             0 /  0 /  0
   M3             1060527        317539           29.94%             0 /  0 /  0
   M4              814786        226073           27.75%             0 /  0 /  0
   M5             1047938         99879            9.53%             0 /  0 /  0
   M6              913808        200679           21.96%             0 /  0 /  0
   M7              925263         21000            2.27%             0 /  0 /  0
   Total          5554777       1151495           20.73%             0 /  0 /  0

The worst path at global route still starts at ``u_front.slice_alpha``, now
with two buffers of 115 ps in place of ten, and ends at a ``prior_magnitude``
register after about twenty levels of the alpha multiply, the rounding and the
saturation.

Detailed routing took 62 minutes on 8 threads (30.6 GB at its peak) and ended
with no violation after five iterations (29,877, 4,674, 3,378, 118, 8, 0).
Antenna checking found nothing, since the kit has no antenna rules.

Final database and sign-off
---------------------------

``finish.tcl`` filled every row, extracted the wires and timed both corners::

   finish: standard cells cover 100.000% of the rows
   worst slack max -46.40
   tns max -629.39
   worst slack min -6.79
   tns min -17.99
   Design area 23156 um^2 56% utilization.

Extraction took 30 ps from the setup slack that global route had read. The
own checks on the final database::

   SCAN PASS: 12 chains shift with their traced length and polarity
   XCHECK PASS: no unknown control output in 2636 samples after both resets, 6 reads, 512 output beats
   SLICE PASS: 512 slice registers of 8_final.odb at their assigned sites, fixed
   FLOW CHECK PASS: /var/cache/full/repo/build/flow/8_final.odb
   FIGURES PASS: SLVT 5.0%, insertion 422.9 ps, skew 66.4 ps, macro lead 45.2 to 74.7 ps at SS
   FLOORPLAN FAIL: no verdict, the log ends with 'Error: floorplan_check.tcl, 191 Invalid method. ...'

The floorplan check called a wire method that this OpenROAD does not have. It
now walks each routed wire path by path. ``make check-own`` in the same clone,
brought to commit c0b758a, then ran all six checks on the same final database
and ended with ``check-own: PASS, all 6 checks``; the floorplan check found the
twelve chains of 885 flops (one of 880), no wire above M7 and the starting
utilization of 52.04%.

The sign-off run (``signoff run signoff/tpd.toml -j 8``) took 27 minutes and
ended::

   FAIL  electrical   8 of 13 items passed, 496 s
   FAIL  slack        37 of 45 items passed, 497 s
   PASS  faults       7 of 7 items passed, 419 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... synth_cells=70116 die_area_um2=43358 core_area_um2=41443 cell_area_um2=10329 wire_length_um=6.7042e+05 power_mw=88.899 period_ns=1 setup_slack_ns=-0.046399 hold_slack_ns=-0.05605
   SIGNOFF FAIL tpd (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels

Every other check passed: design, bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir,
drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals.
The faults check planted the seven project faults and each one failed its own
check. The misses, each with its figure and cause, are the rows of
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup, func, SS
     - -46.4 ps, 51 endpoints, TNS -629 ps
     - the alpha multiply behind ``u_front.slice_alpha``
   * - hold, func, FF
     - -3.8 ps, 6 endpoints
     - ``llr_data`` inputs, the repair margin of 10 ps taken by extraction
   * - hold, shift, every corner
     - -56.1 ps at SS
     - ``scan_in`` to the first flop of each chain, repaired in mode func only
   * - removal, shift, every corner
     - -29.4 ps at SS
     - ``rst_n`` and ``presetn`` to the first synchronizer stages
   * - slew at SS, both modes
     - 16 pins, worst 361.6 ps against 320 ps
     - repair at global route left them
   * - slew at FF, both modes
     - 320.1 ps against 320 ps
     - ``u_apb_reset.capture`` SETN
   * - port buffers
     - 24 ports
     - ``buffer_ports`` passed the scan ports by
   * - record
     - no row in ``runs/signoff.csv``
     - first complete run, recorded by the second run below

With these rows in ``signoff/pending`` and ``tb/pending`` removed (the
sign-off keeps one list), a second sign-off run on the same build, with
``--record``, wrote the figures to ``runs/signoff.csv`` and ended::

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tpd (not signed off): 26 passed; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` is generated by that run and is committed as it wrote it.

A repair on the routed database was tried on a copy of the route stage's
result and did not finish. With the incremental global router started after
reading the database, ``repair_timing`` stopped at its first change::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place11404/Y' and net 'net11404' at grid (61275, 69255): found route to 1 pins, expected 9

and without it, OpenROAD crashed in the global router's callback when repair
resized its first cell (``grt::GlobalRouter::addDirtyNet`` under
``odb::dbInst::swapMaster``). No ECO stage is in the flow yet.

The whole ``make signoff`` took about 2 hours 25 minutes of wall time on this
machine, most of it in detailed routing.
