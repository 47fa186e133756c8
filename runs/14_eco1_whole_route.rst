Run 14: ECO 1, the route on the whole database in a new session
================================================================

Run 14 routes ECO 1's changed nets with the detailed router on the whole
database in a new session, in place of run 13's scratch session with held
nets, and signs the result off. It ran on a new machine that held no earlier
build. Release 1.0's database was built by ``make gds`` from the working tree
of commit 8f9f68c, whose flow is release 1.0's, and the ECO from commit
40e58b4. Every stage ran at 8 threads.

Release 1.0 on this machine
---------------------------

The stages took 2 to 7 minutes each up to the clock tree, 61 min 28 s for
the route, 5 min 44 s for the ECO stage and 3 min 30 s for the final stage.
``signoff run signoff/tpd.toml -j 4`` on that database ran before the views
were built and ended::

   SIGNOFF FAIL tpd (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

with setup +4.1 ps at SS, hold +2.1 ps at FF and 89.18 mW, release 1.0's
figures. ``rebuilt`` failed there only because ``build/views`` did not exist
yet. ``make views`` then wrote the three Liberty views byte for byte as
release 1.0 committed them at 200b99a, with the two timing groups of
``rst_n`` in release 1.0's order. Commit 43fb63e had swapped that order to
what the machine of runs 12 and 13 wrote, so ``--only rebuilt`` failed on
the committed files::

   fail views/tpd_slow.lib: 4 entries differ from build/views/tpd_slow.lib: tpd/rst_n/timing/related_pin (pclk against clk), ...

The three files are now release 1.0's own again, and ``signoff run
signoff/tpd.toml --only rebuilt`` passed. The order of those two groups thus
depends on the machine that writes the views. No single full sign-off of
release 1.0 ran after that.

The route
---------

``eco/eco1_route.tcl`` now routes in the database itself. It takes the
non-default rules and their tapers off the 22 clock nets of the tree by
reading their wires back from a DEF without them, since a router in a new
session ignores the tapers and rips up the trunks (run 12). It takes the
wires off the 396 changed nets and runs the global router on the whole
database, which routes only nets without wires, and gives every other net
release 1.0's guides back. The global router's incremental mode was tried
first and routed no net, since a new session holds no routes of its own.
Each attempt of the detailed router is a session of its own, because a
second ``detailed_route`` in a session that DRT-1231 stopped ended after its
first iteration with 629 violations in a trial. The stage took 35 min 1 s
and printed::

   eco1: rules and tapers taken off 22 clock nets
   [INFO GRT-0018] Total wirelength: 5955 um
   [INFO GRT-0014] Routed nets: 396
   eco1: attempt 1 of the detailed router stopped on DRT-1231, the wires of net11917 are taken off
   eco1: the detailed router ends with 0 violations (attempt 2)
   eco1: 396 changed nets and 86 other nets take the router's wires

The first attempt stopped at 90% of its first iteration::

   [ERROR DRT-1231] Pin u_front.second_slot\[2\]\[143\]$_DFF_P_/SE does not have access point

as release 1.0's trials and run 12 did. In the second, the router's counts
of violations read 927, 134, 136, 9, 3, 2, 2 and 0. Of the 86 other nets, 65
have new wires near the changed ones, ``net11917`` among them. The other 21
are clock nets whose DEF entries list their pins in another order with the
same wires, and they are read back unchanged. The clock nets keep their
wires without the non-default rules in the database.

Two earlier starts of the stage stopped on faults of the script, which were
mended before the run above. The first did not find the instance of the
DRT-1231 line, whose name keeps the DEF's escapes. The second ended its route
with no violation and then stopped at the extraction, whose procedure the
script no longer sourced.

The router in a new session sees the supply via landings as the DRC deck
does (run 12), so a new wire is held to spacing against them without a step
of its own, the class of release 1.0's M4 spacing on ``net9947``.

Sign-off of the ECO
-------------------

``make eco1-views`` wrote the views of this database; the LEF abstract
equals release 1.0's, and the Liberty views are committed in ``views/eco1``.
Its check printed::

   VIEWS PASS: tpd.lef is 292.323 x 148.322 um with 157 pins, the three Liberty models have them, shortest clock-to-output clk 406.1 ps slow and 246.6 ps fast, at least 67.8 ps beyond the tree difference, pclk 165.5 ps slow and 91.7 ps fast, at least 48.1 ps beyond the tree difference

``make eco1-check-own`` printed::

   SCAN PASS: 12 chains shift with their traced length and polarity
   XCHECK PASS: no unknown control output after both resets, with branches as written (2636 samples, 6 reads, 512 output beats) and as multiplexers (2636 samples, 6 reads, 512 output beats)
   SLICE PASS: 512 slice registers of 8_final.odb at their assigned sites, fixed
   FLOW CHECK PASS: /work/main/build/eco1/8_final.odb
   FIGURES PASS: SLVT 4.8%, insertion 430.5 ps, skew 55.5 ps, macro lead 50.0 to 79.3 ps at SS
   FLOORPLAN CHECK PASS: /work/main/build/eco1/8_final.odb
   eco1-check-own: PASS, all 6 checks

``signoff run signoff/tpd_eco1.toml -j 8 --record`` ended::

   SIGNOFF FAIL tpd-eco1 (not signed off): 29 passed; failed: routing, drc, record; not applicable: antenna, levels

``routing``, ``drc`` and ``record`` failed only on the rows of
``signoff/pending``, each with a line such as::

   fail pending/*: nothing fails under the pending row tpd-eco1:routing: remove the row

so the routing check and the DRC deck's 90 windows found nothing, and the run
wrote tpd-eco1's figures to ``runs/signoff.csv``. The three rows were
removed, and ``signoff run signoff/tpd_eco1.toml -j 8`` ran again on the same
database and ended::

   PASS  routing      6 of 6 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1100 s

with every other check that had ended by then passing as well. Its fault
check and record check had not ended when this record was written, so this
run gives no verdict of its own.

The sign-off's figures of the ECO against release 1.0 (the run above):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (this run's tpd sign-off)
     - ECO 1
   * - setup at SS, hold at FF
     - +4.1 ps, +2.1 ps
     - +4.1 ps, +2.5 ps
   * - power (TT, workload)
     - 89.18 mW
     - 89.24 mW
   * - static drop
     - 1.91%
     - 1.91%
   * - cell area, wire length
     - 10,314 um2, 675,467 um
     - 10,349 um2, 678,763 um
   * - timed endpoints
     - 47,099
     - 47,237

``frozen`` passed with cells_added 269, cells_moved 0 and nets_rerouted 487,
and so did the goals on them (at most 270, 0 and 800).

``runs/layout_eco1.png`` is this database, drawn by
``scripts/layout_picture.py``.

What was not run
----------------

``make signoff``, ``make views`` and the ``--release`` runs of release 1.1
from a clean checkout at its release commit; one full sign-off of release
1.0 after its views were built (its 30 other checks and ``rebuilt`` passed
in two runs above); the cause of the DRT-1231 stop on a net that the ECO
does not change.
