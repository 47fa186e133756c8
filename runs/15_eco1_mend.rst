Run 15: ECO 1 with the mend of its clearing reads
=================================================

Run 15 builds release 1.1 again with ECO 1's clearing reads mended, and
signs off both releases. It ran on a new machine that held no earlier build.
Release 1.0's database was built by ``make gds`` into an empty build folder
from the working tree of commit a637fdc, whose flow and sources are release
1.0's, and the ECO and its views from the working tree of commit 32bf7c8
with the ECO's stages at 12 threads, as the commit of this record sets them.
Release 1.0's stages ran at 8 threads.

The mend
--------

Three faults of release 1.1's register file let events that a clearing read
had cleared go unreported with STATUS bit 2 at 0.

- A waiting counter read took no account of ``apb_sel``. When the requester,
  reset by ``presetn``, dropped the transfer before the core's answer came,
  the answer still completed the read in a cycle with ``apb_sel`` at 0, so
  the APB reset two edges later found no read waiting and left bit 2 at 0.
- A read of STATUS cleared bit 2 at the edge that sampled its setup phase,
  so a STATUS read that the requester then withdrew cleared a bit that no
  one had read.
- The register file sees a core reset through its own synchronizer on
  ``pclk``, up to about 30 ns after the core has left a short reset. In that
  gap it sent the snapshot request of an alias read, the running core copied
  and cleared the counter, and the late view of the reset then refused the
  read and cleared bit 2, as if the core reset had come after the copy.

The mend, in ``eco/eco1.patch`` and ``eco/eco1_patch.sv``:

- A waiting counter read counts as open only while ``apb_sel`` is 1. A read
  that the requester withdraws sends no request and never completes. In the
  gates, every logic load of the ``counter_wait`` flop takes the AND of the
  flop and ``apb_sel``, and the scan chain keeps the flop's own output.
- An alias read whose request went out sets bit 2 when it ends unserved: at
  an APB reset, at a withdrawal, or at a core reset's refusal. A new
  register, ``clear_ready``, marks a served alias value in the cycle of its
  ``apb_ready``, and the value counts as lost if the completing edge does not
  sample ``apb_sel`` and ``apb_enable`` at 1.
- A new register, ``status_ready``, marks a STATUS response, and only its
  completing edge, with ``apb_sel`` and ``apb_enable`` at 1 and bit 2 returned
  at 1, clears the bit.
- A core reset clears bit 2 only when the register file has seen it at four
  successive ``pclk`` edges, which three new registers, ``core_reset_seen``,
  count. No request goes out at those edges, and the core makes each copy
  within 6 ns of its request, so every copy came before that core reset
  ended and the counters hold no event that a lost read had taken.

The interface document (sections Counters and Clearing reads) and the
integration notes (section Resets) give the outcomes, the power-up reset of
at least four ``pclk`` edges, and the cases in which bit 2 reports a loss
that did not happen.

The bench
---------

The ``clear`` run gains five steps, each with a check written from the rule
that with bit 2 at 0 the served alias reads plus one plain read add up to
every event:

- a clearing read withdrawn as an APB reset comes, first sampled two and
  then three edges after its setup, where no cycle with ``apb_sel`` at 0 may
  show ``apb_ready`` or ``apb_rdata``;
- a clearing read dropped, with ``presetn``, in the cycle in which
  ``apb_ready`` is 1;
- a STATUS read withdrawn at its setup phase under an APB reset of 400 ps and
  of three ``pclk`` periods, after which bit 2 must still read 1;
- short core resets of 2.3 to 4.9 ns that no ``pclk`` edge samples, with a
  drop every two cycles from their end and a clearing read set up 4 to 16 ns
  after ``rst_n`` rises;
- short core resets inside an APB reset of one or two edges that abandons a
  clearing read set up at edge ``j + 1``, with a drop every cycle.

With the unmended ``tpd_regs.sv`` of commit a637fdc in the patched copy, the
bench passed 15 of 16 items and the ``clear`` run failed with 17 errors,
every step among them, for example::

   ERROR clk edge 25407 pclk edge 2543: withdrawn clearing read: apb_ready 1 and apb_rdata 00000002 at pclk edge 2544 with apb_sel 0, expected 0 and 0
   ERROR clk edge 26126 pclk edge 2615: dropped served read: STATUS bit 2 at 0 with DROPPED_BLOCKS 0 after a value of 2 that no transfer took, expected 2
   ERROR clk edge 26275 pclk edge 2630: withdrawn STATUS read: STATUS read 00000000 after a STATUS read withdrawn under presetn, expected bit 2 at 1
   ERROR clk edge 27025 pclk edge 2705: short core reset: rst_n low 2.3 ns, DROPPED_BLOCKS_CLEAR set up 4.2 ns after it rose ended with apb_slverr 1 and 0, then DROPPED_BLOCKS read 199 with STATUS bit 2 at 0, expected 200 drops in all

The input B sweep's 3.3 ns pulse that rises 3.4 ns before the setup edge lost
nothing on either RTL and stays in the sweep. On the mended RTL the
sign-off's design and bench checks passed 14 of 14 and 16 of 16, coverage 3
of 3 items and mutants 2 of 2 items, with release 1.0's two survivors. Four
mutants were put by hand on the new lines. Three of them failed the ``clear``
run of the bench before its step for a read dropped at its completing edge
was added: the open wait without ``apb_sel`` (two errors), a core reset that
clears bit 2 at one edge (eleven) and a STATUS read that clears it without
being served (two). The fourth, a loss term without the dropped served value,
passed that bench, which is why the step was added, and it fails the
``clear`` run with one error now. The three were not run again on the final
bench.

Release 1.0 on this machine
---------------------------

The stages took 1 to 11 minutes each up to the clock tree, 121 min 47 s for
the route, 11 min 47 s for the ECO stage, whose wire edit of ``net9947``
applied, and 8 min 26 s for the final stage, about twice run 14's times on
this machine's slower cores. The final stage reported setup +4.08 ps and
hold +3.42 ps on its own extraction, and ``make views`` wrote the LEF
abstract and the three Liberty views byte for byte as release 1.0 committed
them, with the two timing groups of ``rst_n`` in release 1.0's order.
``make check-own`` passed all six checks.

``signoff run signoff/tpd.toml -j 4`` ran beside the ECO's first route and
was stopped after 23 checks, all passed, when the kernel's out-of-memory
handler had killed the ECO's detailed router beside it (see below). Those
23 are rebuilt, lock, size, design, structure, crossings, grid, equiv, lvs,
coverage, parasitics, electrical, slack, corners, bench, placement, power,
constrained, exceptions, clocks, sdc, ir and macros. The ``ir`` check held
the locked limits' 2.2% a rail and read 1.91% on ``VDD`` and 1.69% on
``VSS``. Routing, DRC, gatesim, mutants, frozen, antenna, levels, goals,
faults and record did not run on release 1.0 in this run.

The ECO's edit
--------------

``eco/eco1_edit.tcl`` took 16 min 54 s at 12 threads and printed::

   eco1: 1 counter bits take keep through a gate of their own
   eco1: 260 cells added, 39 of them flops
   eco1: hold round 0 buffers 1 pins: eco1_cell96/A
   eco1: hold round 1 buffers 1 pins: eco1_buffer21/A
   worst slack max 4.08
   worst slack min 1.93
   eco1: 0 slew and 0 capacitance violations
   eco1: 1379 fillers removed under the new cells
   eco1: 4 gates of the release without a load removed: _110542_ _110547_ _110581_ _110591_
   eco1: 418 nets to route again

with 21 buffers for fanout and long nets between them. One mapped gate of the
patch, ``eco1_cell7``, was left without a load and removed, so the ECO adds
282 cells: 39 flops, 220 gates, the AND in front of the one counter bit whose
reset is merged deeper, 21 buffers and 2 hold buffers. The slacks are
estimates, on release 1.0's extracted wires with the changed nets estimated
from placement. The same script had run first on a copy of release 1.0's
clock-tree database, where it stopped, as expected there, at the missing
SPEF after every query, takeover and chain stitch had passed.

The ECO's route
---------------

The first start of ``eco/eco1_route.tcl`` ran beside release 1.0's sign-off.
Its detailed router reached 28 GB, and the kernel's out-of-memory handler
killed it at 40% of its first iteration; the stage stopped with::

   eco1_route: FAIL: exit status 1 after 873 s, see build/eco1/8_eco1_route.log

The sign-off beside it was stopped, and the stage ran again alone at 12
threads. Its global router routed the 418 changed nets (GRT-0014, 5,692 um).
The first attempt of the detailed router stopped on DRT-1231 at the same pin
as in run 14, ``u_front.second_slot\[2\]\[143\]$_DFF_P_/SE``, and the
stage took the wires of ``net11917`` off for the second attempt.
In the second, the router's counts of violations read 940, 205, 163, 23, 1,
1 and 0. The stage took 67 min 8 s and printed::

   eco1: rules and tapers taken off 22 clock nets
   [INFO GRT-0014] Routed nets: 418
   eco1: attempt 1 of the detailed router stopped on DRT-1231, the wires of net11917 are taken off
   eco1: the detailed router ends with 0 violations (attempt 2)
   eco1: 418 changed nets and 112 other nets take the router's wires

``runs/layout_eco1.png`` is this database, drawn by
``scripts/layout_picture.py``.

Sign-off of the ECO
-------------------

``make eco1-views`` wrote the views of this database, and its check printed::

   VIEWS PASS: tpd.lef is 292.323 x 148.322 um with 157 pins, the three Liberty models have them, shortest clock-to-output clk 407.1 ps slow and 247.2 ps fast, at least 68.1 ps beyond the tree difference, pclk 165.6 ps slow and 91.7 ps fast, at least 48.1 ps beyond the tree difference

The LEF abstract equals release 1.0's, and the Liberty views are committed in
``views/eco1``. The integration notes give the arcs that moved against
release 1.0.

``signoff run signoff/tpd_eco1.toml -j 8 --only equiv,rtl,frozen,goals,structure,crossings,placement,lvs,grid,parasitics,electrical,slack,corners``
passed 12 of its 13 checks and ended::

   SIGNOFF FAIL tpd-eco1 (not signed off): 12 passed; failed: goals; ...

``goals`` failed only on the three goals on the bench's figures, which a run
without the bench does not measure (``this run measured no figure
bench_block_interval_cycles``), and its other five goals passed. The run
gave setup +4.05 ps at SS and hold +2.21 ps at FF in both modes, and
``frozen`` passed with cells_added 282, cells_moved 0 and nets_rerouted 535,
against the goals of at most 282, 0 and 800. ``equiv`` and ``rtl`` proved
the ECO's netlist equal to the patched RTL's synthesis and to the RTL. The
ECO's design, bench, coverage and mutants checks ran on the patched sources
before the route (design 14 of 14, bench 16 of 16, coverage 3 of 3 and
mutants 2 of 2 items, with the two survivors of release 1.0), the bench then
without its step for a read dropped at its completing edge, and design and
bench passed again with that step.

What was not run
----------------

``make signoff`` as one command, on either configuration. The ECO's full
sign-off, its own checks (``make eco1-check-own``) and the ``--release``
runs of both configurations. Release 1.0's routing, DRC, gatesim, mutants,
goals, faults and record checks in this run, which ran in runs 10 and 11 on
the same database. Coverage and mutants of the ECO on the bench with its
last step, which CI runs for mutants at landing.
