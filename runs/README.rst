Runs
====

Each run that decided something has a record beside this table. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the macros and 30 ps
of setup uncertainty, with ideal clocks before the tree. Hold is judged only
after the tree. Area is the standard-cell and macro area that the placer
reports.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - 01
     - 7df028f
     - synthesis
     -
     -
     -
     -
     -
     - 21,750 um2
   * - 02
     - 7df028f
     - global route
     - +30.0 ps placed, -42.8 ps routed
     - 0, -613 ps
     - not judged
     - 33
     - not run
     - 23,393 um2 (55%)
   * - 02, trial tree
     - 7df028f
     - clock tree
     - +8.9 ps
     - 0
     - +9.8 ps
     - 0 after the tree
     - not run
     - 23,893 um2 (56%)
   * - 03
     - 72f2c24
     - synthesis
     -
     -
     -
     -
     -
     - 21,172 um2
   * - 04
     - c58f05e
     - global route
     - +1.3 ps placed, -66.6 ps routed
     - 0, -2,780 ps
     - not judged
     - 0
     - not run
     - 22,820 um2 (55%)
   * - 04, trial tree
     - c58f05e
     - clock tree
     - +0.01 ps
     - 0
     - +9.9 ps
     - not run
     - not run
     - 23,351 um2 (56%)
   * - 05
     - c58f05e
     - GDS and the whole sign-off
     - +2.2 ps placed, -16.2 ps at global route, -46.4 ps extracted
     - 0, -108 ps, -629 ps
     - +7.2 ps at global route, -3.8 ps extracted (FF)
     - 0
     - 0 after routing, sign-off's DRC passes
     - 23,156 um2 (56%)
   * - 06
     - 35a415e and the alpha copies of 43fd8bc
     - global route, stopped in legalization after repair
     - +13.9 ps placed, +0.1 ps after repair at global route
     - 0
     - +9.8 ps after the tree
     - 0
     - not run
     - 22,947 um2 (56%)
   * - 07
     - 43fd8bc
     - global route, stopped in hold repair
     - +30.2 ps placed, -20.0 ps before and +10.2 ps after repair at global route
     - 0
     - +9.9 ps after the tree, -50.7 ps before repair at global route
     - 0
     - not run
     - 22,926 um2 (56%)
   * - 08
     - 43fd8bc
     - GDS and the whole sign-off, SIGNOFF OPEN
     - +30.8 ps placed, +4.5 ps at global route, +4.1 ps extracted
     - 0
     - +2.1 ps extracted (FF, func), -0.65 ps in mode shift (FF)
     - 0
     - none from the router, one M4 spacing in sign-off's DRC
     - 23,141 um2 (56%)
   * - 09
     - 43fd8bc
     - GDS, views and the whole sign-off, SIGNOFF OPEN
     - +30.8 ps placed, +4.5 ps at global route, +4.1 ps extracted
     - 0
     - +2.1 ps extracted (FF), both modes
     - 0
     - none from the router, one M4 spacing in sign-off's DRC
     - 23,141 um2 (56%)
   * - 10
     - 43fd8bc
     - clean checkout at 1f872f7 to GDS, views and the whole sign-off, SIGNOFF PASS, release candidate
     - +30.8 ps placed, +4.5 ps at global route, +4.1 ps extracted
     - 0
     - +2.1 ps extracted (FF), both modes
     - 0
     - none; the ECO stage's wire edit mends the M4 spacing
     - 23,141 um2 (56%)
   * - 11
     - 43fd8bc
     - clean checkout at 200b99a on a new machine to GDS, views and the whole sign-off, SIGNOFF PASS, release 1.0
     - +30.8 ps placed, +4.5 ps at global route, +4.1 ps extracted
     - 0
     - +2.1 ps extracted (FF), both modes
     - 0
     - none; the ECO stage's wire edit mends the M4 spacing
     - 23,141 um2 (56%)
   * - 12
     - ECO 1 on 43fd8bc
     - ECO 1 on release 1.0's final database to GDS and the ECO's sign-off, SIGNOFF FAIL on the first routed database, routing and DRC open
     - +4.1 ps extracted
     - 0
     - +2.4 ps extracted (FF)
     - 0 (the changed nets only)
     - none from the scratch router; 81 corner spacings in sign-off's routing check, 14 in its DRC
     - 23,175 um2 (56%)
   * - 13
     - ECO 1 on 43fd8bc
     - ECO 1's route stage with three passes to GDS, the ECO's own checks and sign-off, SIGNOFF OPEN with routing and DRC open; release 1.0 signed off again, SIGNOFF PASS; two trials of neighbours in the scratch route stopped
     - +4.1 ps extracted
     - 0
     - +1.7 ps extracted (FF)
     - 0 (the changed nets only)
     - none from the scratch router; 34 corner spacings in sign-off's routing check, 11 in its DRC
     - 23,175 um2 (56%)
   * - 14
     - ECO 1 on 43fd8bc
     - ECO 1 routed on the whole database in a new session, to GDS, views, the ECO's own checks and sign-off; release 1.0 rebuilt on a new machine
     - +4.1 ps extracted
     - 0
     - +2.5 ps extracted (FF)
     - 0 (the changed nets only)
     - none from the router; none in sign-off's routing check or its DRC
     - 23,175 um2 (56%)
   * - 15
     - ECO 1 with the mended clearing reads on 43fd8bc
     - ECO 1 mended, to GDS and views, with 13 of its sign-off checks; release 1.0 rebuilt on a new machine with 23 of its sign-off checks
     - +4.05 ps extracted
     - 0
     - +2.21 ps extracted (FF)
     - 0 (the changed nets only)
     - none from the router; sign-off's routing and DRC checks not run
     - not read
   * - 16
     - ECO 1 with the mended clearing reads on 43fd8bc
     - sign-off of run 15's databases: make signoff, SIGNOFF PASS on tpd and tpd-eco1, both own checks passed; both --release runs
     - +4.05 ps extracted
     - 0
     - +2.21 ps extracted (FF)
     - 0 (the changed nets only)
     - none in sign-off's routing check or its DRC, on both databases
     - not read
