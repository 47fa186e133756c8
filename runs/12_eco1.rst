Run 12: ECO 1, the clearing aliases of the counters
====================================================

Run 12 makes ECO 1 on release 1.0's final database. It adds the four clearing
aliases CORRECTED_BITS_CLEAR to DECODED_BLOCKS_CLEAR at 0x030 to 0x03C and
STATUS bit 2 (*Sillimanite-TPD decoder interface*, section Clearing reads) as a
gate-level patch, routes the nets that the patch changed, and signs the result
off with ``signoff/tpd_eco1.toml``. Release 1.0's database was built by
``make gds`` on a clean clone of commit dbaef7f with an empty build folder, at
8 threads; its stage keys equal those of commit 200b99a. The ECO's stages ran
from ``make eco1-gds`` on the working tree of release 1.1, at 8 threads (10 in
the scratch router of the trials).

The change
----------

The RTL change is ``eco/eco1.patch`` against ``rtl/tpd_regs.sv``. It decodes
the aliases as the counters, so a read of ``0x030 + 4k`` takes the existing
counter read path and its snapshot handshake unchanged. A new pclk register,
``counter_clear``, travels beside ``counter_select`` and tells the core to clear
the selected counter in the cycle of the copy, with that cycle's event counted
in the cleared value. COMMIT_BLOCK numbered blocks by the decoded-block count,
which a clearing read now restarts, so a new clk register of 32 bits,
``block_count``, keeps the 1.0 numbering. A third register, ``clear_lost``,
survives an APB reset and reports in STATUS bit 2 that such a reset abandoned a
clearing read whose counter was already cleared.

The patch of the netlist is ``eco/eco1_patch.sv``, mapped by Yosys and ABC to
LVT cells and read into the database by ``eco/eco1_edit.tcl``. The script
finds every point where the patch joins the release's netlist by query, from
register names and the structure of their input cones:

- the loads of ``apb_addr[4]``'s input buffer move to the decoded address bit;
- the reset input of the gate in front of each of the 128 counter bits takes a
  clear-or-reset term (one bit, ``dropped_blocks[30]``, has the reset merged
  deeper into its count and gets an AND in front of its flop instead);
- bit 0 of each counter, and bit 1 of CORRECTED_BITS, take the cycle's increment
  when cleared;
- the input of each COMMIT_BLOCK gate that read the decoded-block count's next
  value reads ``block_count``'s next value;
- the D input of ``apb_rdata[2]`` takes STATUS bit 2.

Each new register is the scan twin ``SDFHx1`` under the register's name in the
synthesis of the patched RTL. ``block_count[i]`` is clocked from the leaf of
``decoded_blocks[i]`` and follows it in its chain (chains 4 and 5);
``counter_clear`` and ``clear_lost`` follow ``counter_select[0]`` and
``counter_select[1]`` in the pclk part of chain 11, behind its lockup latch. A
new flop takes the chain pin that the flop before it drove, or the first hold
buffer in front of that pin when the buffers serve the chain alone.

.. list-table:: Cells of the patch, by kind
   :header-rows: 1

   * - kind
     - cells
   * - ``SDFHx1_ASAP7_75t_L`` (new registers)
     - 34
   * - ``AND2``, ``AND3``, ``AND5`` (clear terms, carries, reset of ``block_count``)
     - 98, and one AND2 in front of ``dropped_blocks[30]``
   * - ``XNOR2``, ``XOR2`` (``block_count`` sums)
     - 34
   * - ``INVx1``
     - 40
   * - ``OR``, ``NOR``, ``NAND``, ``AO``, ``OA``, ``AOI`` (decode, STATUS bit 2, increments)
     - 35
   * - ``BUFx4f`` for fanout and long nets, ``BUFx2`` for hold
     - 25 and 2
   * - removed: gates of the release left without a load
     - 4 (``_110542_``, ``_110547_``, ``_110581_``, ``_110591_``)

The edit stage placed the new cells at the mean position of the cells they
join and legalized them with every other cell locked, which took the fillers
out of 1,293 sites; no cell of the release moved. It printed::

   eco1: 1 counter bits take keep through a gate of their own
   eco1: 243 cells added, 34 of them flops
   eco1: hold round 0 buffers 1 pins: eco1_cell88/A
   eco1: hold round 1 buffers 1 pins: eco1_buffer25/A
   worst slack max 4.08
   worst slack min 1.93
   eco1: 0 slew and 0 capacitance violations
   eco1: 1293 fillers removed under the new cells
   eco1: 4 gates of the release without a load removed: _110542_ _110547_ _110581_ _110591_
   eco1: 396 nets to route again

The bench
---------

The patched bench adds a twelfth run, ``+test=clear``, which carries every
alias case. It streams 16 blocks with drops and reads the four aliases over
and over, with plain reads of the same counter and alias reads of two
counters back to back, and checks every read against the counter's events
from the model's per-block counts, and each counter's sum of alias reads plus
a last plain read exactly at the end of each segment. It sweeps the clearing
copy across the cycle of a dropped block's count in 15 steps and requires the
event exactly once, and it runs an alias read while the core reset is
asserted, a core reset while an alias read waits (twice), alias reads in the
first cycle after each reset ends, APB resets before and after an alias
request went out (STATUS bit 2 set, kept through another APB reset, cleared
by a read of STATUS and by a core reset), an APB reset after a plain read's
request, alias writes, and commits right after clearing reads of
DECODED_BLOCKS, whose COMMIT_BLOCK numbering stays that of release 1.0. The
eleven runs of release 1.0 keep their plusargs; the ``registers`` run no
longer lists 0x030 to 0x03C among the unmapped addresses, since ECO 1 maps
them, and runs 4,921 cycles in place of 5,201.

On the patched RTL the sign-off's design and bench checks passed 14 of 14 and
16 of 16, coverage reached 696 of 696 lines and 255 of 256 branches (the
test-mode arm of the reset synchronizer, as in release 1.0), and 28 of 30 and
20 of 20 mutants were caught, with release 1.0's two survivors. The draw put
one mutant on a changed line, which the ``registers`` run caught. Twelve
mutants put by hand on the new lines were tried: the ``clear`` run caught ten,
and the two others (``issued`` or ``counter_wait`` held at 1 in the set term of
STATUS bit 2) change no port, because the register file never waits for an
issued request without both. The fault of the ECO's configuration, a clearing
copy that drops its cycle's event, fails the ``clear`` run with 57 errors,
first ``drop cut at clk edge 10807, clearing copy at 10808: DROPPED_BLOCKS_CLEAR
read 0 and then DROPPED_BLOCKS 0, expected 0 and 1 or 1 and 0``.

What failed on the way
----------------------

Each of these was found by a check and mended in the scripts before the run
above.

- The first mapping of ``block_count + decode_start`` folded the decode start,
  which arrives about 900 ps into the cycle, into the head of the carry chain:
  the placed estimate missed setup at ``block_count[29]`` by 317 ps. The
  carries are now formed from the count alone in a module of their own, and
  the decode start only selects the sum (+170 ps on the same estimate).
- A constant carry into bit 0 reached the import as an undriven net, and the
  sign-off's equivalence check failed ``block_count[0]`` and
  ``commit_block[0]``. The import now stops on any undriven patch signal.
- On the final database, ``decoded_blocks[3]`` reaches both its chain successor
  and its own sum through two hold buffers. The first stitch moved the shared
  buffer to the new flop, and equivalence failed that register; the bench's
  clearing run on the netlist failed too (``DECODED_BLOCKS_CLEAR read 9: 16
  cleared ... expected 8 to 8 events``). The stitch now takes a buffer only when
  every buffer and net on the way serves the chain alone.
- With the constraints read before the new flops existed, the crossings from
  ``counter_clear`` looked like clk paths with -242 ps of hold. The constraints
  are read again after the edit. One real hold miss of -5.1 ps, from
  ``block_count[3]`` to ``commit_block[3]``, got a buffer.

The router in a new session
---------------------------

The route stage of release 1.0 ends with no violation, but the detailed
router started in a new session on its routed database marks wires that its own
session left clean. A new session reads back the same routing layers, default
vias, tracks, GCell grid, guides (737,243 on all 77,515 routed nets) and pin
access (the same preferred access point on all 269,610 pins) as the route
stage had, so none of those is the cause. Three causes were found from the tool's own lines on copies of release 1.0's
databases. The first is inferred from where the markers sit, not read from the
router's code, and the third leaves open whether the router added its patches
after its last check there or never saw the landing.

The first is in the router. Clock tree synthesis gives 22 clock nets (``clk``,
``clk_regs``, ``clknet_0_*``, ``merge_clk``, ``front_clk``, ``delaynet_*``,
``pclk`` and others) the rules ``CTS_NDR_0`` to ``CTS_NDR_4``, with twice the
LEF's spacing, and the route stage tapers them to the default rule at their
pins (``NEW M1 TAPER ( 144225 22995 ) VIA12``). A router in a new session
ignores the taper. Routing only ``net9947`` and ``net11917`` again, with every
other net's guides removed, it reported 164 and then 72 violations, 67 of them
``Metal Spacing`` between 21 of the 22 trunks and a rail or a neighbour, for
example::

   violation type: Metal Spacing
       srcs: net:clk net:VDD
       bbox = (144.2020, 22.9590) - (144.2390, 22.9860) on Layer M2

a gap of 27 nm, enough for the LEF's 18 nm and short of the rule's 36 nm. It
then reroutes the trunks and their neighbours, and stops where the trials of
release 1.0 stopped::

   [ERROR DRT-1231] Pin u_front.second_slot\[2\]\[143\]$_DFF_P_/SE does not have access point

The second is in the router's check. ``drt::check_drc`` over the whole die of
``7_route.odb`` marks 910 spots::

   598 violation type: Lef58EolKeepOut
   134 violation type: Metal Spacing
    75 violation type: Lef58SpacingEndOfLine
    58 violation type: Corner Spacing
    45 violation type: Min Width

908 of them lie within 60 nm of an edge of the check's tiles (7 by 7 GCells,
3.99 um, from the die origin), and are a net against itself: two via landings
of one net with the wire between them left out, as ``net10661``'s two VIA23 at
(114.633, 67.851) and (114.669, 67.851) um, 8 nm apart, whose M2 wire runs from
114.615 to 114.669 um. Moving the GCell grid by 10 nm or more leaves 2 of 112
markers in a 40 um box; no session setting changes the count.

The third is the class of M4 spacing that release 1.0 mends on ``net9947``.
Two M4 patches on that net's VIA34 reach 18 nm from the M4 landing of a VDD
via stack, and none of the router's iteration reports names the spot. The check
of a new session sees the landing as the deck does and reports it::

   violation type: Metal Spacing
       srcs: net:net9947 net:VDD
       bbox = (132.3030, 62.3820) - (132.3040, 62.4000) on Layer M4

A plain ``detailed_route`` of the ECO's 396 nets in a new session on the
edited database therefore reroutes around those spots as well. It counted
331 violations at 30% of its first pass, 1,264 at 70%, and stopped on::

   [ERROR DRT-1231] Pin u_front.second_slot\[2\]\[143\]$_DFF_P_/SE does not have access point

as the release 1.0 trials did. It was stopped.

The ECO's route (``eco/eco1_route.tcl``) therefore runs the router in a scratch
session that reads a DEF of the edited database, in which every routed net
that is not routed again is a special net whose wires are rectangles
(``eco/held_nets.py``). The router keeps those shapes as they are and checks
the new wires against them, the supply grid and its via stacks included. Its
first try, with only the 396 changed nets regular, ended with 17 shorts on M2,
each between a new net and an old M2 wire that runs over a new cell's pin. So
a net with M1 or M2 wires over a new cell is routed again too, and a held net
that a marker of the scratch route names is routed again in the next round:

   eco1: round 1 routes 669 nets again, 273 of them from over the new cells
   eco1: round 1 ends with 5 routing violations in the scratch session
   eco1: 1 held nets in markers are routed again: _056590_
   eco1: round 2 routes 670 nets again, 0 of them from over the new cells
   eco1: round 2 ends with 0 routing violations in the scratch session

The wires of those nets are read back into the database from the scratch
session's DEF, with the vias that it made. A new wire against a supply via
landing, the class of release 1.0's M4 spacing, is checked twice: in the
scratch session the supply nets are special nets as in the database, so its
router holds every new wire to the landings, and the router's check in the
database (in a session of its own, since it takes about 30 GB) sees the
landings as the deck does. The edit of ``net9947`` is release 1.0's and stays
in its database.

The scratch router does not hold its new wires to corner spacing against the
held shapes. On the first database of this route the sign-off's routing check
found 81 corner spacings on M2 and M3, each between a new wire and a held net,
and its DRC 14 (M2.S.6 and M3.S.6, 20 nm corner to corner). The router's check
in the database finds each of them as a marker shared by a new wire and a held
net, so the route stage runs in passes: a held net that shares such a marker is
routed again in the next pass.

Results
-------

The sign-off of the ECO's configuration ran on the first routed database,
which the scratch session made in one pass of two rounds (396 changed nets and
273 nets over the new cells, 0 violations from its router). It ended::

   SIGNOFF FAIL tpd-eco1 (not signed off): 26 passed; failed: frozen, routing, drc, rebuilt, record; not applicable: lock, antenna, levels

with setup +4.1 ps and hold +2.4 ps over both modes and all corners, equiv
and rtl 6 of 6, gatesim 24 of 24 (the ``clear`` run on both netlists), bench 16
of 16, coverage and mutants passed, crossings 8 of 8, LVS, grid, IR and power
passed (89.2 mW), faults 1 of 1, and the frozen figures cells_added 270,
cells_moved 0 and nets_rerouted 667. ``frozen`` failed on the 34 new registers
in the clock trees and the four removed gates, which the configuration now
excepts. ``routing`` and ``drc`` failed on corner spacing::

   fail rules/Corner_Spacing/M2: 36 in .../routing/violations.txt: _000753_ and net9535 at 224.161 88.497 um, ...
   fail rules/Corner_Spacing/M3: 45 in .../routing/violations.txt: _000786_ and net9535 at 225.351 89.309 um, ...
   fail rule/M2.S.6: 7 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (208.82, 129.23) in tpd, ...
   fail rule/M3.S.6: 7 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (212.97, 98.11) in tpd, ...

Each of the 81 is between a new wire and a held net, and the router's check
in the database marks 77 of the 78 held nets among them. ``rebuilt`` and
``record`` had nothing to compare, since no views or record of the ECO exist.

The route stage with passes then ran under ``make eco1-gds``. Its check left,
after each pass::

   eco1: pass 1, 82 held nets share a marker with a new wire
   eco1: pass 2, 57 held nets share a marker with a new wire
   eco1: pass 3, 33 held nets share a marker with a new wire

The stage stopped there with an error at that time, about six hours into the
session, so no database of it was signed off. It now goes on with the
database after the third pass, and the four open checks stand in
``signoff/pending``. Three attempts at the route have been made: the router
in a new session on the edited database (stopped, DRT-1231), the scratch
session with held nets (0 from its router, 81 corner spacings in sign-off),
and the passes that route marked held nets again (33 left after three). Two
ways remain that this run did not try: more passes, since the count fell by
about a third each pass, and a router in a new session with the clock nets'
non-default rules taken off every net that is not routed again and their
guides removed, which takes away the first cause above.

Run 12 drew that first routed database as ``runs/layout_eco1.png`` with
``scripts/layout_picture.py``, and run 13 drew the picture again from the
database after the third pass, which differs from it only in wires. The new
cells sit with ``u_regs`` in the north east.

What was not run: the ECO's views and own checks on any database, and
``make signoff`` from a clean checkout. Release 1.0's database was rebuilt by
``make gds`` on a clean clone, and its lock and rebuilt checks passed
(``rebuilt`` 4 of 4 with the three Liberty views committed in their new
order); the rest of its sign-off was not run again in this session.
