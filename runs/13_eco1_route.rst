Run 13: ECO 1, the route against neighbours in the scratch session
===================================================================

Run 13 tries two more ways to route ECO 1's changed nets without the corner
spacings that run 12 left, runs the committed route stage with its three
passes, and signs off release 1.0 again on this machine. Release 1.0's
database is the one of run 12, built by ``make gds`` on a clean clone of
commit dbaef7f. Every stage ran at 8 threads from the working tree of commit
8f9f68c with the changes named below, except where a line says otherwise.

Release 1.0 on this machine
---------------------------

``make check-own`` and ``signoff run signoff/tpd.toml -j 3`` ran on release
1.0's final database, with the Liberty views as committed at 43fb63e. Both
passed::

   check-own: PASS, all 6 checks
   SIGNOFF PASS tpd: 31 passed; not applicable: frozen, antenna, levels

Its figures are those of release 1.0 (run 11): setup +4.1 ps at SS and hold
+2.1 ps at FF in both modes, 89.2 mW, no router or DRC violation.

Neighbours with the release's guides
------------------------------------

The scratch router of run 12 held every net that is not routed again as
special wiring, and it does not hold new wires to corner spacing against
such wiring. In the first trial of this run, every routed net with a shape
within 200 nm of a global route guide of a changed net, on the guide's layer,
stayed a regular net with its wires and its guides from release 1.0's route
(8,918 neighbours), and every other net stayed special. The router then holds
the new wires to every rule against the neighbours and may rip them up. It
ended clean after three rounds, which made the nets of its last markers
neighbours too::

   [INFO DRT-0199]   Number of violations = 2575.
   ...
   eco1: round 1 ends with 10 routing violations in the scratch session
   eco1: round 2 ends with 1 routing violations in the scratch session
   eco1: round 3 ends with 0 routing violations in the scratch session
   held_nets: the router changed the wires of 447 neighbours

298 of the 447 changed more than 2 um from any guide of a changed net, up to
65 um away. ``net8972``, for one, kept every wire and gained one M5 patch,
``RECT ( -12 -56 12 -27 )`` on its VIA56 at (67.068, 125.200) um, which the
router's check then marks in corner spacing to the held net ``net8962`` at
(67.08, 125.13) um. The router's
check in the database then found 1,038 markers over the changed nets' area,
154 of them corner spacings, and 101 held nets that share a marker with a new
or changed wire, most of them more than 2 um from any guide of a changed net.
The trial was stopped in its second pass, since its first pass took 74
minutes in three rounds and the set of changed neighbours had no bound.

Neighbours without guides
-------------------------

The second trial kept the same neighbours without guides, on the expectation
from run 12's study that the router keeps the wires of a routed net that has
no guides, with their non-default rules and tapers left out of the scratch
DEF. The router's count stayed high, here in a copy of its first round that
ran iterations 0 to 4, at 10 threads::

   [INFO DRT-0199]   Number of violations = 2627.
   [INFO DRT-0199]   Number of violations = 1705.
   [INFO DRT-0199]   Number of violations = 1711.
   [INFO DRT-0199]   Number of violations = 1573.
   [INFO DRT-0199]   Number of violations = 1560.

After iteration 4, 1,555 of the 1,560 lay between a neighbour and a
held net, four between two neighbours and one on the changed nets, a short
between two of them:

.. list-table:: Markers after iteration 4, neighbours without guides
   :header-rows: 1

   * - rule
     - layer
     - neighbour and held net
   * - ``Lef58EolKeepOut``
     - M2, M3, M4, M6
     - 847, 235, 114, 165
   * - ``Lef58SpacingEndOfLine``
     - M2, M3, M4
     - 51, 64, 30
   * - ``Metal Spacing``
     - M2 to M6
     - 47

Two nets that pass the sign-off's routing check as routed together in release
1.0 thus read as end-of-line violations once one of them is special wiring.
After 30 iterations the router had not kept the neighbours' wires either: it
had routed 4,905 of the 8,923 neighbours afresh, and 443 of the markers that
it left were shorts, 417 of them between two neighbours::

   eco1: round 1 ends with 1 routing violations on changed nets in the scratch session, and 2216 between a neighbour and a held net

The trial was stopped there: a routed net without guides is not held by the
router in this session.

Both trials ran changed copies of ``eco/eco1_route.tcl`` and
``eco/held_nets.py``, which are not committed. The committed route stage is
the one below.

The committed route
-------------------

``make eco1-gds`` then ran the committed route stage of commit 8f9f68c,
whose make file now lists ``eco/held_nets.py`` among the stage's inputs. In
each pass the scratch session holds every other net as special wiring, and a
held net that shares a marker of the router's check in the database with a
new wire is routed again in the next pass. It took 42 min 47 s and printed::

   eco1: round 1 routes 669 nets again, 273 of them from over the new cells
   eco1: round 1 ends with 5 routing violations in the scratch session
   eco1: round 2 ends with 0 routing violations in the scratch session
   eco1: the router's check finds 698 markers around the new wires, 115 of them on a new wire
   eco1: pass 1, 82 held nets share a marker with a new wire
   eco1: round 1 routes 752 nets again, 0 of them from over the new cells
   eco1: the router's check finds 670 markers around the new wires, 87 of them on a new wire
   eco1: pass 2, 57 held nets share a marker with a new wire
   eco1: round 1 routes 809 nets again, 0 of them from over the new cells
   eco1: the router's check finds 628 markers around the new wires, 54 of them on a new wire
   eco1: pass 3, 33 held nets share a marker with a new wire
   eco1: after three passes 33 held nets still share a marker with a new wire, and the database goes on with them

The passes repeat run 12's counts exactly. ``make eco1-check-own`` passed on
the final database::

   SCAN PASS: 12 chains shift with their traced length and polarity
   SLICE PASS: 512 slice registers of 8_final.odb at their assigned sites, fixed
   FIGURES PASS: SLVT 4.8%, insertion 430.5 ps, skew 53.6 ps, macro lead 50.2 to 79.4 ps at SS
   eco1-check-own: PASS, all 6 checks

``signoff run signoff/tpd_eco1.toml -j 8`` on that database ended::

   SIGNOFF OPEN tpd-eco1 (not signed off): 28 passed; open: routing, drc, rebuilt, record; not applicable: antenna, levels

Every check that failed is a row of ``signoff/pending``. ``frozen`` passed
with its excepts (cells_added 269, cells_removed 4, cells_moved 0,
nets_rerouted 783), and so did the goals on them. The corner spacings fell
from run 12's 81 to 34 in the routing check and from 14 to 11 in the DRC
deck's 90 windows::

   fail rules/Corner_Spacing/M2: 8 in .../routing/violations.txt: _002304_ and _056693_ at 208.116 126.459 um, _002760_ and _011173_ at 224.916 141.345 um, _043276_ and net9517 at 198.084 87.849 um and 5 more
   fail rules/Corner_Spacing/M3: 26 in .../routing/violations.txt: _002311_ and _012569_ at 199.395 129.540 um, _002329_ and net8400 at 209.511 126.457 um, _002555_ and _056758_ at 210.735 130.350 um and 23 more
   fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (198.08, 87.85) in tpd, (224.92, 141.34) in tpd, (230.57, 138.95) in tpd
   fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (211.20, 102.51) in tpd, (212.00, 128.62) in tpd, (210.74, 130.35) in tpd and 5 more

``rebuilt`` and ``record`` have nothing to compare, since no views or record
of the ECO are committed while its route is open. Equivalence (6 of 6), rtl
(6 of 6), bench (16 of 16), gatesim (24 of 24), coverage, mutants (with
release 1.0's two survivors), crossings (8 of 8), LVS, grid, IR, power and the
fault passed.

.. list-table:: Release 1.0 (tpd, this run) and the ECO (tpd-eco1, this run), from the sign-off's figures
   :header-rows: 1

   * - figure
     - release 1.0
     - ECO 1
   * - setup, mode func, SS / TT / FF
     - +4.1 / +266.8 / +377.4 ps
     - +4.1 / +266.7 / +377.3 ps
   * - setup, mode shift, SS / TT / FF
     - +501.0 / +645.9 / +723.2 ps
     - +489.8 / +640.4 / +721.5 ps
   * - hold, both modes, SS / TT / FF
     - +21.5 / +11.1 / +2.1 ps
     - +20.4 / +10.6 / +1.7 ps
   * - clock latency and skew at SS, port skew
     - 377.9 ps, 50.7 ps, 27.3 ps
     - 378.1 ps, 48.9 ps, 25.8 ps
   * - power (TT, workload), leakage, clock
     - 89.18 mW, 1.280 mW, 10.04 mW
     - 89.24 mW, 1.281 mW, 10.05 mW
   * - static drop
     - 13.36 mV (1.91%)
     - 13.36 mV (1.91%)
   * - placed cells, cell area
     - 76,063, 10,314.2 um2
     - 76,328, 10,348.9 um2
   * - wire length, vias, wire capacitance
     - 675,467 um, 856,024, 125.5 pF
     - 678,839 um, 861,440, 126.2 pF
   * - routing check, DRC deck
     - 0, 0
     - 34, 11

``make eco1-views`` then wrote the ECO's views from this database. Their
check printed::

   VIEWS PASS: tpd.lef is 292.323 x 148.322 um with 157 pins, the three Liberty models have them, shortest clock-to-output clk 407.8 ps slow and 247.6 ps fast, at least 68.5 ps beyond the tree difference, pclk 164.7 ps slow and 91.5 ps fast, at least 47.9 ps beyond the tree difference

The LEF abstract equals release 1.0's, and 14 of the 205 Liberty arcs move by
more than 5 ps at SS, all at the APB and reset inputs, the most the setup of
``apb_addr[4]`` and ``apb_addr[5]`` to ``pclk`` (about +80 ps), as the integration
notes list. The LEF and the three Liberty files are committed in
``views/eco1``, the row ``tpd-eco1:rebuilt`` left ``signoff/pending``, and
``signoff run signoff/tpd_eco1.toml --only rebuilt`` passed 4 of 4.

``runs/layout_eco1.png`` is this database, drawn by
``scripts/layout_picture.py``.

What was not run
----------------

The ECO's views, its own checks and its sign-off on a database of either
trial; the whole sign-off of tpd-eco1 after the views were committed (only
``rebuilt`` ran); ``make signoff`` and the release runs of release 1.1 from a clean
checkout; a detailed route on the whole database in a new session, with the
clock nets' rules and tapers taken off, which would hold every net as the
route stage did but costs about 16 minutes an iteration over the whole die.
