Run 10: release 1.0
===================

Run 10 is ``make signoff`` on a clean clone of commit 1f872f7 with an empty
build folder, followed on the same build by ``make views`` and
``signoff run signoff/tpd.toml --release`` (with a folder of its own for its
logs). All stages used 8 threads and the tool versions in the README. Commit
1f872f7 differs from run 09's stage inputs only in ``flow/eco.tcl``, which
mends the M4 spacing that run 09 left open, and it removes the three rows of
``signoff/pending`` that held that spacing.

The M4 spacing
--------------

Run 09 ended with one M4 spacing between ``net9947`` and a VDD via stack at
(132.30, 62.39) um. Three reroutes of the net on the routed database had
failed (run 09's record). A fourth, on run 09's ECO database, first took the
wires off every net and read them back from a DEF of the nets, and then
rerouted ``net9947`` alone. It met the same view as the others: the router's
check marked 112 spots in a 40 x 40 um box around the net, all but the two of
the spacing on one signal net alone or between signal nets, and none of them
in the sign-off's routing check. The router's first pass counted 70
violations at 80% of the die, and the run was stopped.

The net's DEF entry shows the cause. Its VIA34 at (132.381, 62.412) um carries
two patches on M4, ``RECT ( -78 -12 -53 12 )`` and ``RECT ( -53 -12 -20 12 )``,
which take its M4 58 nm west, to x = 132.303 um. The VDD stack's VIA45 at
(132.252, 62.370) um lands on M4 from x = 132.200 to 132.304 um and up to
y = 62.382 um. The patch therefore overlaps the landing by 1 nm in x, 18 nm
above it, where M4.S.1 asks for 24 nm.

Each trial below read ``net9947`` back from an edited DEF entry in a session on
run 09's ECO database and ran the router's check over the same 40 um box.

.. list-table::
   :header-rows: 1

   * - entry
     - markers in the box
     - with ``net9947``
   * - as routed
     - 112
     - the M4 spacing and the end-of-line keep-out, both with ``VDD``
   * - both patches taken off
     - 111
     - one corner spacing to ``net10382``'s line end at (132.329, 62.448) um
   * - the M3 jog moved one track east, to x = 132.417 um, without patches
     - 110
     - none

The patches keep the via's corner spacing to ``net10382``, and no patch fits
between the two shapes: the landing needs its west end east of 132.340 um,
and ``net10382`` needs it west of 132.329 um. One M3 track east, the via is
more than 40 nm from both, and the M3 track there was free.

The ECO stage of commit 1f872f7 makes that edit through the net's DEF text,
only where every line it changes is found, and keeps it only when the
router's check over a 10 um box finds no marker with the net or a supply
shape. The futile reroute went out of the stage. On run 09's build the stage
took 6 min 38 s in place of 44 and printed::

   eco: 1 signal nets share a routing marker with a supply shape: net9947
   eco: setup, hold, slew and capacitance are met on the routed wires, nothing to repair
   eco: wire edit of net9947 applied, 0 markers around it and none with the net or a supply

``signoff run signoff/tpd.toml --only routing,drc`` on that build then found
nothing under the three rows::

   FAIL  drc          3 of 4 items passed, 475 s
           fail pending/rule/M4.S.1: nothing fails under the pending row tpd:drc:rule/M4.S.1: remove the row
   FAIL  routing      6 of 8 items passed, 493 s
           fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row tpd:routing:rules/Lef58EolKeepOut/M4: remove the row
           fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row tpd:routing:rules/Metal_Spacing/M4: remove the row

and the rows went out with the edit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min 24 s
     - 68,989 cells, as in run 09
   * - floorplan, grid, scan, placement
     - 9 min
     - as in run 09
   * - clock tree
     - 5 min 48 s
     - as in run 09
   * - route
     - 68 min 52 s, detailed route at 30.4 GB peak
     - no violation reported by the router
   * - ECO
     - 6 min 39 s
     - swaps as in run 09, the wire edit of ``net9947`` applied
   * - final, GDS, views
     - 8 min
     - rows filled, views check passed

The ECO stage printed the same lines as on run 09's build::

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

   PASS  slack        39 of 39 items passed, 397 s
   PASS  drc          3 of 3 items passed, 926 s
   PASS  routing      6 of 6 items passed, 967 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.004076 hold_slack_ns=0.002097 power_mw=89.184 die_area_um2=43358 ...
   SIGNOFF PASS tpd: 31 passed; not applicable: frozen, antenna, levels

``make views`` printed ``VIEWS PASS`` with the figures of run 09, and the
four committed views equal the rebuilt ones byte for byte.
``signoff run signoff/tpd.toml --release`` ended::

   SIGNOFF PASS tpd: 31 passed; not applicable: frozen, antenna, levels

Every sign-off figure equals run 09's: setup +4.1 ps at SS, hold +2.1 ps at
FF in both modes, 89.2 mW, and 1.91% of IR drop on the worst rail.

More DRC windows
----------------

The DRC deck runs on 90 of the die's 450 windows. On run 09's build after the
same wire edit, ``signoff run signoff/tpd.toml --only drc --seed N`` for seeds
1 to 6 each drew 90 other windows at random, and each passed 3 of 3 items.
The windows that no draw covered were not checked.

A dry run of ``.ci/run`` on a clean clone of commit 1f872f7, with an empty
home folder and beside run 10's detailed route, printed
``ci: 5 passed, 0 failed`` in 19 min 30 s.
