Run 04: placement and global route of the trial netlist
=======================================================

This run is the flow of commit c58f05e from a clean checkout, as ``.ci/run``
makes it (``make ci``), followed by ``flow/global_route.tcl`` on its placed
database. Three faults of run 02 were fixed before it.

* Synthesis had paired bank 0 with bank 2 and bank 1 with bank 3 in the read
  multiplexer, so every slice bit pulled two read wires from each pin channel
  across the center channel. The pair of each pin channel is now kept, as the
  plan draws it.
* Every ``scan_out`` had two drivers, the chain and the buffers of the tie
  cell that synthesis made for the RTL's constant. ``scan.tcl`` removes them.
* The channel address nets crossed the north macros from logic in the center
  channel and broke the slew limit. ``place.tcl`` now fixes each macro's
  address drivers in its pin channel and buffers their inputs at the mouth.

Global route also keeps less reserve on M5 to M7, which carry an eighth of the
demand. A blockage over the middle of the center channel and wider pin
channels were tried on the way and made the overflow worse (116 and an
unchanged 10), so neither was kept.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells after synthesis
     - 70,125 (10,624 flops), 21,252 um2 by Liberty
   * - core
     - 287.98 x 143.91 um, from 8,883 um2 of cells and 12,683 um2 of macros
       at 52%
   * - center channel, east region
     - 50.3 um high, 99.0 um wide
   * - placed area
     - 22,820 um2, 55% of the core
   * - SLVT cells
     - 3,271 of 71,762 (4.6%)
   * - scan chains
     - 12, eleven of 885 flops and one of 880, one lockup latch
   * - placed WNS, TNS
     - +1.3 ps, 0
   * - global route WNS, TNS
     - -66.6 ps, -2,780 ps
   * - global route overflow
     - 0 on every layer

The congestion report of global route::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              792389        281252           35.49%             0 /  0 /  0
   M3             1060527        309035           29.14%             0 /  0 /  0
   M4              814776        220439           27.06%             0 /  0 /  0
   M5             1047938         90540            8.64%             0 /  0 /  0
   M6              913808        190999           20.90%             0 /  0 /  0
   M7              925263         19195            2.07%             0 /  0 /  0
   Total          5554701       1111460           20.01%             0 /  0 /  0

Every one of the 20 worst paths at global route starts at
``u_front.slice_alpha``. The register feeds the alpha multiply of all 64
position slices across the macro span, and at placement its buffer tree
already took about 410 ps of the 938 ps path::

   0.0    0.0 ^ u_front.slice_alpha[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  60.4   60.4 v u_front.slice_alpha[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  35.7   96.2 v place12567/Y (BUFx6f_ASAP7_75t_L)
  97.6  193.8 v place12545/Y (BUFx12f_ASAP7_75t_SL)
  ...
  48.2  409.8 ^ place11501/Y (BUFx5_ASAP7_75t_L)
  ...
   0.2  937.7 ^ u_front.prior_magnitude[247]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)

Flat synthesis merges equal registers, so a copy of alpha for each group of
slices cannot be written as plain RTL registers. The next fix is to clone the
register by location in the flow before global placement, or to take alpha a
cycle earlier and distribute it through a pipeline register per slice group.
Until then the placed design meets the trial goal (no worse than -50 ps) and
the routed estimate does not.

The checks of ``make ci`` on this database passed::

   FLOW CHECK PASS: build/flow/5_place.odb
   FLOORPLAN CHECK PASS: build/flow/5_place.odb
   PASS  placement    2 of 2 items passed, 16 s
   PASS  constrained  19 of 19 items passed, 123 s
   PASS  sdc          23 of 23 items passed, 123 s
   PASS  exceptions   3 of 3 items passed, 123 s

The project's other checks on the same databases passed as well::

   SLICE PASS: 512 slice registers of 5_place.odb at their assigned sites, fixed
   SCAN PASS: 12 chains shift with their traced length and polarity

The scan flush left out only the nine flops of the three reset synchronizers,
as the interface states. The four-state reset simulation of the same RTL
(``scripts/reset_xcheck.sh``) gave::

   XCHECK PASS: no unknown control output in 2636 samples after both resets, 6 reads, 512 output beats

One slew violation is left at placement, on the unbuffered wire from
``scan_in`` on the north edge to the first flop of its chain (645 ps against
320 ps); repair_design leaves it, and it is listed as open. The whole
``.ci/run`` took about 35 minutes on 15 cores. ``runs/layout.png`` showed this
placement then; it now shows the final database of run 08.

A trial clock tree
------------------

``flow/cts.tcl`` of the same commit then built the tree on this placement and
repaired it at both corners with placement parasitics. Setup ended at +0.01 ps
(TNS 0) and hold at +9.9 ps, after 3,208 hold buffers, with 23,351 um2 of
cells (56%). ``scripts/clock_report.tcl`` measured the tree:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - insertion, mean
     - skew
     - macro lead over the register mean
   * - slow
     - 10,446
     - 413.5 ps
     - 99.5 ps
     - -2.4 to 119.8 ps
   * - fast
     - 10,446
     - 244.2 ps
     - 68.5 ps
     - -13.4 to 83.2 ps

The lead is far from the planned 60 ps: the bank 0 macros sit on the register
mean, and banks 1 to 3 about 100 ps ahead. The register skew also exceeds
what sign-off allows at the port registers (30 ps from the mean). Both go
with the clock tree work that follows this run; no routing was started on it.
