Run 02: first placement and global route
========================================

The netlist of run 01 went through ``flow/floorplan.tcl``, ``pdn.tcl``,
``scan.tcl``, ``place.tcl`` and ``global_route.tcl`` at 1.0 GHz. The outline
came from 52% utilization: a core of 291.28 x 145.53 um (die 295.63 x 149.98
um), with a center channel of 51.9 um and an east region of 102.3 um. The
scan step put 11,911 flops on 12 chains of at most 993, with one lockup latch
where chain 11 passes from ``clk`` to ``pclk``.

.. list-table::
   :header-rows: 1

   * - step
     - WNS
     - TNS
     - overflow
   * - placement, first constraints
     - +45.0 ps
     - 0
     -
   * - global route, first constraints
     - -57.0 ps
     - -975 ps
     - 52
   * - placement, ``scan_in`` held by case analysis
     - +30.0 ps
     - 0
     -
   * - global route, same
     - -42.8 ps
     - -613 ps
     - 33 (M2 7, M3 1, M4 20, M6 5)

Placement reached 55% utilization with 4.5% SLVT cells. The worst path at
global route runs from ``u_front.slice_alpha`` to ``u_front.prior_magnitude``:
one alpha register feeds all 64 slices across 177 um, and about 250 ps go in
its buffer tree before the multiply, rounding and saturation. Flat synthesis
merges equal registers, so a copy per slice group needs more than a second
register in the RTL. The next paths are the tile presort in the sorters
(about +45 ps). The macro read to the slice register has 465 ps of slack, the
llr input 443 ps and the decision output 323 ps.

The overflow is one track in each of 33 gcells. Twenty-three lie in the center
channel between x 94 and 134 um, where the read buses of both pin channels
spread to the 64 slice sites, and ten at the mouth of the pin channel of banks
2 and 3. Fourteen slew violations (up to 119 ps over 320 ps) remained on the
channel address nets, which run over the north macros where repair cannot
place buffers. ``scripts/scan_shift.sh`` found that every ``scan_out`` had two
drivers, the chain and the tie cell that synthesis had left for the RTL's
constant. These three faults went into run 04.

``signoff run --early`` on the placed database passed lock, placement (taps),
constrained, exceptions and sdc. ``scripts/flow_check.tcl`` and
``scripts/floorplan_check.tcl`` passed, and ``scripts/slice_check.tcl`` found
all 512 slice registers at their sites.

A trial clock tree on this placement (``flow/cts.tcl``) gave +8.9 ps of setup
and +9.8 ps of hold slack with placement parasitics, after 2,465 hold buffers.
