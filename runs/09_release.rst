Run 09: release 1.0
===================

Run 09 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an
empty build folder. The clone started at commit 8fe949f with ``make cts``,
while an ECO trial on run 08's database used the memory that a second
detailed route would have needed. After the trial it was brought to commit
f63a50d, which among the stage inputs changes only ``flow/eco.tcl``, and
``make route`` and ``make signoff`` went on; the stage keys showed synthesis
to the clock tree up to date at f63a50d. The views were then committed
(commit 3650ca4), the clone was brought to that commit, and
``make views`` and ``signoff run signoff/tpd.toml --release`` ran on the same
build. All runs used 8 threads and the tool versions in the README.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min
     - 68,989 cells, as in run 08
   * - floorplan, grid, scan, placement
     - 8 min
     - +30.8 ps at SS on the placement estimate, 22,489 um2 (54%)
   * - clock tree
     - 4 min
     - +30.0 ps setup, +14.3 ps hold, estimated
   * - route
     - 62 min, detailed route 46 min at 30.5 GB peak
     - +4.5 ps setup and +11.8 ps hold at global route, no overflow, no violation reported by the router
   * - ECO
     - 44 min
     - +4.1 ps setup, +3.4 ps hold extracted; swaps only, the reroute was not taken
   * - final, GDS, views
     - 8 min
     - rows filled, views check passed

Every figure up to the route stage is the same as in run 08, which ran the same
stage inputs.

ECO trial on run 08's routed database
-------------------------------------

The ECO stage of commit 8fe949f ran by hand on run 08's ``7_route.odb`` in a
scratch build folder, at 8 threads. Its checking session found one signal net,
``net9947``, in a marker shared with a supply shape, and the flow's timing
gave the scan input's hold -0.4 ps after the buffer swaps. The stage put one
``BUFx2_ASAP7_75t_R`` in front of the scan pin, which the flow's timing gave
43.2 ps of hold, took the wires off ``net9947`` and the buffer's two nets,
routed globally and then in detail.

The first detailed route stopped ten minutes in::

   [ERROR DRT-1231] Pin u_front.second_slot\[2\]\[143\]$_DFF_P_/SE does not have access point

The retry read the pin from the router's log, took the wires off ``net11917``
and went on, which is the first run of that retry. The router then ended after
64 iterations with 111 violations that none of its iterations reduced. 26
were ``net9947`` shorted to ``VSS`` vias on M6 along y = 62.2 um, seven more
were ``net9947`` against its neighbours, and most of the others were clock
trunk nets (``clk``, ``clknet_0_clk``, ``clknet_0_clk_regs``, ``merge_clk``,
``front_clk``, ``delaynet_*``) at the supply rails on M1 and M2, nets that the
stage had not touched. The stage's global route had given every net new
guides, so the router rebuilt wires that no longer lay inside them. Extracted
timing after the trial was +4.1 ps setup and +2.3 ps hold in mode func, as
before it.

Two changes followed (commit f63a50d). The scan input's capture register is
swapped to its RVT twin, which keeps its footprint and wires: on run 08's
final database this took the flow's hold at its scan pin from -0.4 to
+2.9 ps, with the register's own setup paths above 350 ps and the worst setup
and hold unchanged. And a net at a supply marker is rerouted alone, in a
session of its own that keeps the route stage's guides and every other wire,
and its database is taken only when the router reports no violation and its
check over the net's guides finds no marker with a supply shape.

Reroute of the supply-marker net in run 09
------------------------------------------

In run 09 the ECO stage swapped the same buffers as in run 08, swapped
``u_input.late_address[5]`` to ``SDFHx1_ASAP7_75t_R`` (flow hold at its scan
pin +2.9 ps), found ``net9947`` at the supply marker again, and found nothing
to repair. It wrote the database and rerouted ``net9947`` alone in a session
that kept the route stage's guides. That session stopped once on the same
DRT-1231 at ``u_front.second_slot[2][143]``'s ``SE`` pin, took the wires off
``net11917`` and ended with 70 violations::

   eco: 70 routing violations after the reroute, and 0 signal nets share a marker with a supply shape over the rerouted nets' guides
   eco: the reroute was not clean, and the database goes on with the nets as routed

12 of them were ``net9947`` shorted to the ``VSS`` strap on M6 again, and
most of the rest were the same clock trunk nets at the supply rails on M1 and
M2 as in the trial, although this time every net kept its guides. The router
in a new session on this routed database thus leaves wires against supply
shapes that the route stage's session kept clear of, whatever the guides. The
box check over the net's guides did not find the M6 shorts that the router's
report lists, so only the router's count kept the reroute out. The stage took
44 minutes, most of them in the reroute.

First sign-off
--------------

``make check-own`` printed ``check-own: PASS, all 6 checks`` and ``FIGURES
PASS: SLVT 4.8%, insertion 430.4 ps, skew 55.4 ps, macro lead 49.9 to 79.2 ps
at SS``. The views check passed on the abstract and the three Liberty views.
The sign-off, with ``--record``, ended::

   SIGNOFF FAIL tpd (not signed off): 26 passed; failed: slack; open: routing, drc; not applicable: frozen, antenna, rebuilt, levels, record

``slack`` failed only because a row of ``signoff/pending`` no longer had a
miss under it::

   fail pending/hold/shift/*: nothing fails under the pending row tpd:slack:hold/shift/*: remove the row

Hold in mode shift was +2.1 ps at FF, the same path as mode func's worst, so
the scan input of ``u_input.late_address[5]`` was no longer the worst. The row
went out at commit c16a341. ``drc`` and ``routing`` were open on the same M4
spot as in run 08::

   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (132.30, 62.40) in tpd, (132.30, 62.38) in tpd
   fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and net9947 at 132.303 62.391 um

At that spot ``net9947``, from ``place9948`` to the ``wd_in[123]`` pin of
bank 2's extrinsic macro, runs on M4 just above the M4 landing of the VDD via
stack from the M2 rail at y = 62.37 um to the M5 strap at x = 132.25 um, and
overlaps it by 1 nm in x, 7 nm apart in y.

Faults passed 8 of 8, goals 5 of 5 with the die at 43,358 um2, and the lock
check compared the locked limits (2 of 2).

.. list-table:: Worst slack by mode and corner, extracted
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - +4.1 ps
     - +21.5 ps
   * - func, TT
     - +266.8 ps
     - +11.1 ps
   * - func, FF
     - +377.4 ps
     - +2.1 ps
   * - shift, SS
     - +501.0 ps
     - +21.5 ps
   * - shift, TT
     - +645.9 ps
     - +11.1 ps
   * - shift, FF
     - +723.2 ps
     - +2.1 ps

.. list-table:: Before and after, against run 08
   :header-rows: 1

   * - figure
     - run 08
     - run 09
   * - hold, mode shift, at FF
     - -0.65 ps on ``scan_in[1]``
     - +2.1 ps, on ``llr_data[19]`` as in mode func
   * - DRC and routing rules
     - one M4 spacing at (132.30, 62.39) um
     - the same
   * - the other 16 figures of ``runs/signoff.csv``
     - as recorded in run 08
     - equal

Release sign-off
----------------

At commit c16a341, with the row of hold in mode shift taken out, the views
and the rebuilt entries committed and ``runs/signoff.csv`` from the first
sign-off, ``make signoff`` ran again on the same build. Every stage was up
to date by its key, the views check and ``make check-own`` passed again, and
the sign-off ended::

   SIGNOFF OPEN tpd (not signed off): 29 passed; open: routing, drc; not applicable: frozen, antenna, levels

The rebuilt check passed 4 of 4, comparing the committed abstract and the
three Liberty views with the ones just built, and the record check passed 19
of 19 against ``runs/signoff.csv``. ``make views`` and
``signoff run signoff/tpd.toml --release`` then ran on the same build::

   VIEWS PASS: tpd.lef is 292.323 x 148.322 um with 157 pins, the three Liberty models have them, shortest clock-to-output clk 406.1 ps slow and 246.6 ps fast, at least 67.8 ps beyond the tree difference, pclk 165.2 ps slow and 91.5 ps fast, at least 48.2 ps beyond the tree difference
   SIGNOFF FAIL tpd (not signed off): 29 passed; failed: routing, drc; not applicable: frozen, antenna, levels

The release bars allow no open row, so the M4 spacing that the ordinary
sign-off holds open fails there. The DRC deck ran on 90 of the die's 450
windows in each sign-off, as the sign-off samples them.

A third reroute
---------------

Both reroutes stopped on a pin without access point that the route stage's
session never met, and both left wires against supply shapes, so the third
reroute repeated what the route stage's session does before its detailed
route. In a scratch session on run 09's ``7_eco.odb`` at 8 threads it set the
routing layers (``set_routing_layers -signal M2-M7 -clock M4-M7``), ran
``pin_access``, took the wires off ``net9947`` and ran ``detailed_route``. The
router stopped 8 minutes into its first iteration with 70 violations::

   [ERROR DRT-1231] Pin u_front.second_slot\[2\]\[143\]$_DFF_P_/SE does not have access point

The miss therefore stays with three reroutes made. The next thing to try is
a check and reroute inside the route stage's own session, where the router
kept clear of the supply shapes, which needs a new route stage and sign-off.

Port paths
----------

``make port-report`` on the final database and SPEF, each corner in a session
of its own, gave the worst slack of each group of port paths in mode func
below. The sign-off's worst hold at FF, +2.1 ps from ``llr_data[19]`` to its
input register, is tighter than the 6.0 ps that the report gives that group,
and no run found where the two timings part.

.. list-table::
   :header-rows: 1

   * - ports
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - from ``llr_valid``, ``llr_start``, ``llr_data``
     - 353.5
     - 411.1
     - 446.0
     - 29.7
     - 16.4
     - 6.0
   * - from the APB inputs
     - 4,673.1
     - 4,860.0
     - 4,961.8
     - 44.3
     - 27.4
     - 16.8
   * - to ``dec_valid``, ``dec_start``, ``dec_data``
     - 349.2
     - 389.6
     - 412.6
     - 83.0
     - 56.0
     - 38.5
   * - to ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 5,159.3
     - 5,202.7
     - 5,228.0
     - 89.2
     - 60.7
     - 43.4

All figures are in ps.
