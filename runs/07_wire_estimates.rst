Run 07: wire estimates from the extraction, margins, and the macro chains
=========================================================================

This run took the changes of run 06 without the chain root buffer, and added
the wire estimate and margins below, through placement, the clock tree and
global route in a build of its own.

Estimated against extracted delay
---------------------------------

Run 05's worst path read +2.2 ps placed, -16.2 ps at global route and -46.4 ps
extracted. Its databases were timed again three ways at SS: placement
estimate, global-route estimate and extracted parasitics. On the 171 nets of
the 20 worst paths, the global-route estimate gave 0.83 of the extracted wire
delay, 27.4 ps on average at each endpoint. The largest single item was one
net that the detailed router took through 130 vias where global route had 39.
The platform's wire values also price M2 and M3 above the extraction rules and
M6 and M7 below them.

.. list-table:: Wire RC, ohm and fF per um
   :header-rows: 1

   * - layer
     - platform R
     - extracted R
     - platform C
     - extracted C, signal
     - flow R
     - flow C
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.184
     - 50.6
     - 0.204
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.147
     - 41.9
     - 0.153
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.208
     - 20.7
     - 0.208
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.165
     - 19.0
     - 0.164
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.211
     - 11.9
     - 0.211
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.180
     - 12.5
     - 0.178

The flow's values in ``flow/wire_rc.tcl`` are fitted against 21,505 signal
nets, so those of M2 and M3 carry the router's extra vias. With them the
global-route estimate of run 05's worst endpoint reads -46.1 ps against -46.4
ps extracted, and the largest gap over the 20 worst endpoints is +0.5 ps. The
placement estimate still differs by up to 31.5 ps. Placement and the tree
therefore repair setup with 30 ps of margin and global route with 10. The
same values are pessimistic on the macro address nets, which run on M6, so
global route now reads more failing endpoints than extraction.

Slew
----

Routing added 13.5% to 30.5% over the global-route slew on the nets that broke
the limit in run 05. Three were long nets on the QN of an SDFHx1 and one was
the design's only high tie, which fed 70 pins across the output buffer's write
mask and the reset synchronizers and which repair leaves alone. Repair now
keeps 15% of slew in hand, and each load of a tie cell gets its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - setup WNS at SS, placed
     - +2.2 ps
     - +30.2 ps, with 30 ps of margin
   * - slew repairs at placement
     - not counted
     - 136 nets
   * - area placed
     - 22,675 um2
     - 22,498 um2
   * - setup and hold after the tree
     - +0.6 ps, +9.7 ps
     - +30.2 ps, +9.9 ps
   * - hold buffers at the tree
     - 2,156
     - 1,961
   * - setup before repair at global route
     - -49.5 ps
     - -20.0 ps
   * - setup after repair at global route
     - +0.7 ps
     - +10.2 ps

Bank 0's macros still led the registers by only 24.8 ps with no delay buffer in
their chain. Timed on this tree, an ICGx8DC bank gate brought them 25 ps
earlier, BUFx16f way buffers 22 ps, and both together 47 ps. Both are in the
flow now.

Before hold repair at global route, the store word's scan inputs read -50.7 ps
(``merge_extrinsic[208]`` to ``merge_extrinsic[10]``). The merge gate's branch
had stretched across the channel to the word's rows, and the two flops' clocks
differed by about 90 ps. Hold repair with a 15 ps margin took on 2,357
endpoints and showed no progress line after 12 minutes, and the run was
stopped there. The store word is left to the placer again, and the
specification gives this run as the reason. The tree now repairs hold with the
same 15 ps margin as global route, so that global route has less left to do.
