Run 08: closure from a clean checkout
=====================================

This run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an
empty build folder, started at commit 8a5bfc4. It carries the alpha copies of
43fd8bc, the wire estimates and margins of run 07, the stronger macro chains,
the scan port buffers, mode shift's hold repair and the ECO stage. An earlier
start at b658841 was stopped after the clock tree, because the floorplan still
took its outline from the synthesized area: the alpha copies had made
synthesis 115 um2 smaller and the die 43,059 um2, under the locked goal.
Commit 8a5bfc4 gives the outline outright.

The first pass reached the whole sign-off, whose findings are below. The same
clone was then brought to commit 0956059, which among the stage inputs changes
only ``flow/eco.tcl``, and ``make signoff`` went on from the ECO stage and kept
the earlier stages by their keys.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS
     - hold
     - area
   * - synthesis
     - 3 min
     -
     -
     - 68,989 cells, 8,767.8 um2 of standard cells
   * - placement
     - 9 min
     - +30.8 ps, estimate
     -
     - 22,489 um2 (54%)
   * - clock tree
     - 6 min
     - +30.0 ps, estimate
     - +14.3 ps after 4,313 hold buffers
     - 23,098 um2 (56%)
   * - global route
     - 14 min
     - -24.6 ps before repair, +4.5 ps after
     - +11.8 ps
     - no overflow
   * - detailed route
     - 46 min, 30.6 GB peak
     -
     -
     - no violation reported
   * - ECO, extracted
     - 2 min
     - +4.1 ps
     - +3.4 ps
     - nothing to repair

The global-route estimate after repair, +4.5 ps, was within 0.4 ps of the
extracted +4.1 ps, where run 05 lost 30 ps between the two. Hold lost 8.4 ps
from global route to extraction, within the 15 ps margin. The worst path
before repair at global route was no longer the alpha multiply but
``u_front.sort_index`` to a sorter's ``list_half``.

First sign-off
--------------

The sign-off ended SIGNOFF FAIL with 23 checks passed. Setup passed in both
modes at every corner, +4.1 ps at SS, and hold in mode func, +2.1 ps at FF.
Slew, capacitance and the port buffers passed, and static drop fed at the
parent's M8 crossings read 1.91% on ``VDD`` and 1.69% on ``VSS``. Five checks
failed:

- ``slack`` and ``electrical`` on the rows of ``signoff/pending`` that nothing
  failed any more (setup, hold in mode func, slew and port buffers), and on
  hold in mode shift::

     fail hold/shift/FF: -0.007486 ns (at least 0), scan_in[1] to u_input.late_address[5]$_DFF_P_/SI; 1 of 23499 endpoints miss

  The capture flop's clock arrives 45 ps after the registers' mean, which
  the scan inputs' budget counts from.
- ``drc`` and ``routing`` on one M4 spot::

     fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (132.30, 62.40) in tpd, (132.30, 62.38) in tpd
     fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: VDD and net9947 at 132.303 62.391 um

  The detailed router reported no violation there.
- ``faults``, because the figures check failed without its fault::

     FIGURES FAIL: macro lead

  On the extracted wires banks 0 and 1 led the registers by 86.3 and 85.8 ps,
  over the 85 ps budget. The tree tuned them to 70.7 and 67.5 ps on the
  placement estimate.

The ECO stage now trims the lead, swapping a chain's delay buffer to RVT
until its macros lead by at most 80 ps, and swaps the single-load buffers of
a scan input's hold miss to RVT. Neither needs new wires. On the routed
database the swaps gave 76.0 and 75.6 ps of lead and a scan-input hold of
-0.4 ps in the flow's timing.

Sign-off after the ECO stage
----------------------------

The ECO stage swapped the last delay buffer of the chains of banks 0 and 1 and
the three buffers on ``scan_in[1]``'s path to RVT, and then found setup, hold,
slew and capacitance met on the routed wires, so it routed nothing. The first
final stage then stopped in fill::

   [ERROR DPL-0050] No fillers found for RVTN.

The filler beside a cell must match its implant, so fill now includes the RVT
fillers (commit de4d56c), and the run went on from the final stage.

``make check-own`` printed ``check-own: PASS, all 6 checks`` and ``FIGURES
PASS: SLVT 4.8%, insertion 430.4 ps, skew 55.4 ps, macro lead 49.9 to 79.2 ps
at SS``. The sign-off, with ``--record``, ended::

   SIGNOFF OPEN tpd (not signed off): 25 passed; open: routing, drc, slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

Faults passed 8 of 8, goals 5 of 5 with the die at 43,358 um2, and the
record was written to ``runs/signoff.csv``.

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
     - +21.3 ps
   * - shift, TT
     - +645.9 ps
     - +8.4 ps
   * - shift, FF
     - +723.2 ps
     - -0.65 ps

.. list-table:: Before and after, against run 05
   :header-rows: 1

   * - figure
     - run 05
     - run 08
   * - setup at SS
     - -46.4 ps on 51 endpoints
     - +4.1 ps
   * - hold at FF, mode func
     - -3.8 ps on 6 endpoints
     - +2.1 ps
   * - hold, mode shift
     - -56.1 ps at SS
     - -0.65 ps at FF on one endpoint, met at SS and TT
   * - removal, mode shift
     - -29.4 ps at SS
     - not timed, both resets held inactive
   * - pins over the slew limit
     - 16 at SS, 1 at FF
     - none
   * - ports without a buffer
     - 24
     - none
   * - clock insertion, skew, macro lead at SS
     - 422.9, 66.4, 45.2 to 74.7 ps
     - 430.4, 55.4, 49.9 to 79.2 ps
   * - static drop, VDD and VSS
     - 1.39% and 1.24%, every M7 strap fed
     - 1.91% and 1.69%, fed at the M8 crossings
   * - power
     - 88.9 mW
     - 89.2 mW
   * - DRC and routing rules
     - pass
     - one M4 spacing at (132.30, 62.39) um

Clock insertion did not shorten. The chain root buffer of run 06 cut the
registers' mean arrival by 30 ps but left the far banks unable to lead. The
registers' mean at the tree was 377 ps in run 07 and 427 ps here, both
estimated, most likely because the stronger chains of this run load the clock
port more; no run separated the two causes.

Mode shift's lockup step from the last ``clk`` flop of chain 11 to the first
``pclk`` flop is now timed. On run 05's database it had 46.2 ps of hold at SS
and 18.9 ps at FF through the latch, and no path of it is among the misses of
this run.
