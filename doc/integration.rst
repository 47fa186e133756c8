Sillimanite-TPD decoder integration notes
=========================================

The decoder is delivered as one flat hard block, and the parent design places
64 copies of it behind the demapper. Each copy has its own LLR input, decision
output, APB completer, resets and scan chains, and no copy depends on another.
This note gives what the parent needs to place, feed and time the copies. The
ports and registers themselves are in the interface description
(*Sillimanite-TPD decoder interface*).

Outline and pins
----------------

The die is 292.323 x 148.322 um (43,358 um2), a 2:1 rectangle with the long
side east-west. It holds a core of 287.98 x 143.91 um with 2.16 um of core
spacing on every side. The outline was fixed at RTL freeze and does not follow
later synthesis. The 64 copies take 2.775 mm2 before the spacing that the
parent leaves between them.

The signal pins lie on the die boundary. Each is 0.024 um wide and reaches
0.084 um into the die (0.4 um for ``clk`` and ``rst_n``), and neighbouring
pins of a group are 0.192 um apart. The positions below are those of the
placed database of run 08 (``build/flow/5_place.odb``), where
``flow/floorplan.tcl`` put them.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position
   * - west
     - ``llr_valid``, ``llr_start``, ``llr_data[0]`` to ``llr_data[31]``, in
       this order from south to north
     - M4
     - y = 66.780 to 73.116 um
   * - east
     - ``dec_valid``, ``dec_start``, ``dec_data[0]`` to ``dec_data[7]``, in
       this order from south to north
     - M4
     - y = 74.076 to 75.804 um
   * - north
     - ``pclk``, ``presetn``, ``scan_en``, ``test_mode``, ``scan_out`` and
       the APB ports but the four bits below
     - M5
     - x = 193.308 to 210.972 um
   * - north
     - ``scan_in``, and bits 7, 15, 23 and 31 of ``apb_wdata``, which no
       register uses
     - M5
     - x = 285.084 to 287.964 um
   * - south
     - ``clk``
     - M5
     - x = 146.172 um
   * - south
     - ``rst_n``
     - M5
     - x = 147.372 um
   * - north to south
     - ``VDD``, ``VSS``
     - M7
     - 27 straps of each, as given under Power

The floorplan fixes the LLR and decision pins in bit order at the height of
the center channel, and it gives the north pins a range over the east region.
The order of the north pins within that range is the pin placer's and can
change from one run to the next, so the LEF abstract of the delivered
database is the reference for them.

The west edge should face the demapper, because the LLR input budget leaves
only 400 ps outside the block, and the east edge the framer. The block keeps
M1 to M7 to itself over its whole area. M8 and M9 are left to the parent for
its power grid and for routes across the block.

Power
-----

The block's grid ends at M7, and M8 and M9 are left free for the parent. The
supply pins are the 27 ``VDD`` and 27 ``VSS`` straps of M7, which run north to
south from y = 2.151 um to y = 146.079 um. They are 0.544 um wide and repeat
every 10.8 um, the first ``VDD`` strap centred at x = 5.248 um and each ``VSS``
strap 1.088 um west of its ``VDD`` strap.

M8 is horizontal in the kit, so the parent's M8 straps run east to west across
the block and connect to each M7 strap of their net by V7 vias at the
crossing. The block's drop is analysed with a parent grid of 1.0 um M8 straps
at a pitch of 21.6 um per rail, two pitches of the block's M7. The first
``VDD`` strap is centred 10.8 um above the block's south edge, and each
``VSS`` strap 2.0 um above its ``VDD`` strap. Seven straps of each rail cross
the block, which gives 189 feed points per rail.

``scripts/power_sources.py`` reads the M7 pins from ``build/flow/8_final.def``
and writes these crossings to ``signoff/tpd.sources.toml`` as the
``power.sources`` of the sign-off's ``ir`` check. The parent's pitch, width,
offset and spacing are options of the script, so it can be run again for the
parent's actual grid. The check holds each feed point at the supply over a
square of the strap width on M7, so the drop in the V7 vias, in M8 and above
them is the parent's.

The drop below was measured by ``signoff run signoff/tpd.toml --only ir`` on
the final database of run 05, at the typical corner (0.7 V) with the 88.9 mW
of the sustained workload and the macros at their specified power. The worst
point is the output buffer macro ``u_output.u_buffer.u_macro`` at
(273.96, 74.06) um in every case.

.. list-table::
   :header-rows: 1

   * - feed points
     - ``VDD``
     - ``VSS``
   * - M8 crossings, first ``VDD`` strap at 10.8 um (189 per rail)
     - 1.91% (13.4 mV)
     - 1.69% (11.8 mV)
   * - M8 crossings, first ``VDD`` strap at 21.6 um (162 per rail)
     - 1.89% (13.2 mV)
     - 1.66% (11.6 mV)
   * - every M7 strap over its whole length, for comparison
     - 1.39% (9.73 mV)
     - 1.24% (8.69 mV)

The specification's limit of 3% per rail covers the block and the parent
together, because their drops add. The block's static drop target is 2.2% of
each rail, and the sign-off's ``ir`` check holds it, since the limits in
``signoff/tpd.limits.toml`` set ``ir_drop_pct = 2.2``. In the sign-off of run
16 the check passed on the final databases of release 1.0 and release 1.1,
which both read 1.91% on ``VDD`` and 1.69% on ``VSS``. The parent keeps 0.8%
of each rail from its supply to the V7 vias on the block's straps, which is
5.6 mV at 0.7 V and 5.0 mV at the slow corner's 0.63 V. The position of the
parent's grid over the block matters little, because the two positions in the
table differ by less than 0.03% of the supply. A parent grid with a wider
pitch or narrower M8 straps needs a new analysis.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - mode func
     - mode shift
     - uncertainty, setup and hold
   * - ``clk``
     - south edge
     - 1.0 GHz
     - 100 MHz, from the tester's shift clock
     - 30 ps and 8 ps
   * - ``pclk``
     - north edge
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, from the same shift clock, in phase with ``clk``
     - 200 ps and 8 ps

In mode func the parent may drive ``clk`` and ``pclk`` from unrelated sources.
Every path between the two inside the block is a synchronizer or data
qualified by one, and the constraints bound each to one core period without a
hold check. The LLR and decision ports belong to ``clk``, and the APB ports to
``pclk``. The uncertainties are those of the constraints, and they must cover
the jitter of each clock at its pin.

Each clock has its own tree inside the block, which starts at its pin. The
arcs of the Liberty views count from the clock pins and include that tree, so
the parent balances its own trees to the clock pins of the copies.

In mode shift one tester clock drives ``clk`` and ``pclk`` at 100 MHz, in
phase, with ``scan_en`` and ``test_mode`` at 1 and both resets held inactive
at 1. In functional use ``scan_en``, ``test_mode`` and every bit of
``scan_in`` must be held at 0, which the constraints of mode func assume.

Resets
------

Both resets are active low and may be asserted and released at any time,
without regard to the clocks. Each is caught by a first stage with an
asynchronous clear, so a pulse of any width counts, and then passes two
stages of its clock, so the logic enters and leaves reset on clock edges. The
parent needs no synchronizer. The registers take the synchronized reset
synchronously, so the clocks must run while a reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizers
     - what it does alone
   * - ``rst_n``
     - ``u_core_reset`` on ``clk``, ``u_core_reset_apb`` on ``pclk``
     - Drops every block in flight, clears the four counters, returns the
       core's tables to the defaults and holds ``dec_valid``, ``dec_start``
       and ``dec_data`` at 0. LLR beats are ignored. The register file shows
       the reset in STATUS bit 1, refuses a commit or a counter read with
       ``apb_slverr``, and sends the committed set to the core again when
       the reset ends.
   * - ``presetn``
     - ``u_apb_reset`` on ``pclk``
     - Returns the staging registers to their defaults and leaves STATUS,
       COMMIT_BLOCK, the counters, the committed set and the core's tables as
       they are. It abandons an open transfer with ``apb_ready`` at 0, and
       decoding goes on.

A reset reaches the logic behind a synchronizer on that synchronizer's clock.
If the first rising edge that samples the reset at 0 is edge ``j``, the logic
is in reset from edge ``j + 2``. If the first edge that samples it at 1 again
is edge ``k``, the first beat of a block or an APB setup phase is accepted
from edge ``k + 3`` on. For a pulse that no rising edge samples, ``j`` and
``k`` are both the first edge after it. The interface description gives the
outcome at the ports for each case.

The committed tables return to their defaults only when the edges ``j`` to
``k`` of the two resets, counted in ``pclk`` edges, have an edge in common.
At power-up the parent must therefore hold ``rst_n`` and ``presetn`` low
together over at least one rising edge of ``pclk``, and ``rst_n`` low over at
least four rising edges of ``pclk``, with both clocks running. Without the
first, the end of the core reset sends the power-up content of the committed
set to the core. Without the second, STATUS bit 2 of release 1.1 may read 1
after power-up, because the register file clears it only for a core reset
that it sees at four successive ``pclk`` edges.

In mode func the constraints bound the path from each reset pin to its first
stages to 1 ns, without a hold check. ``test_mode`` bypasses the
synchronizers, so in test mode the reset pins act on the registers directly,
and the parent holds both at 1 while it shifts.

Timing at the ports
-------------------

The constraints of mode func (``constraints/func.sdc``) assume the delays
outside the block, the driving cell and the loads below.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block, max and min
     - driving cell or load
   * - ``llr_valid``, ``llr_start``, ``llr_data``
     - ``clk``
     - input, 400 ps and 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``dec_valid``, ``dec_start``, ``dec_data``
     - ``clk``
     - output, 500 ps and 0
     - 10 fF
   * - ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata``
     - ``pclk``
     - input, 4,500 ps and 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - ``pclk``
     - output, 4,500 ps and 0
     - 5 fF
   * - ``rst_n``, ``presetn``
     - none
     - at most 1,000 ps from the pin to the first synchronizer stage
     - ``BUFx4_ASAP7_75t_R``
   * - ``clk``, ``pclk``
     - their own
     - none
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - none
     - none, held at 0
     - ``BUFx4_ASAP7_75t_R``
   * - ``scan_out``
     - none
     - none, 0 while ``test_mode`` is 0
     - 5 fF

The delays count from the mean arrival of the clock at the block's registers,
not from the clock pin. An input meets its budget when a parent register
clocked at the same time as the block's registers launches it and its way to
the pin takes no more than the maximum delay. The minimum of 0 lets the input
change as soon as the clock edge has reached the block's registers. An output
leaves the parent the maximum delay for its way from the pin and the setup of
its register. The block keeps the rest of the period, 600 ps from the LLR pins
to the input registers and 500 ps from the output registers to the decision
pins. The registers at the ports are clocked close to the mean arrival, which
the sign-off's clocks check holds (met in run 05 and run 09).

The slack that the block leaves on its port paths is below, from
``make port-report`` on the extracted final database of run 09, in mode func
with the budgets above and each corner in a session of its own. Hold is the
margin that a parent's flat timing may take before a port path misses. The
sign-off's timing of the same run is tighter on the LLR inputs: its worst hold
at FF in mode func, +2.1 ps, is the path from ``llr_data[19]`` to its input
register, where the report below gives 6.0 ps for the group. A parent
register that launches an LLR input may therefore be clocked at most about
2 ps ahead of the block's mean arrival, plus the delay of its way to the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - hold at TT
     - hold at FF
   * - from ``llr_valid``, ``llr_start``, ``llr_data``
     - 353.5 ps
     - 29.7 ps
     - 16.4 ps
     - 6.0 ps
   * - from the APB inputs
     - 4,673.1 ps
     - 44.3 ps
     - 27.4 ps
     - 16.8 ps
   * - to ``dec_valid``, ``dec_start``, ``dec_data``
     - 349.2 ps
     - 83.0 ps
     - 56.0 ps
     - 38.5 ps
   * - to ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 5,159.3 ps
     - 89.2 ps
     - 60.7 ps
     - 43.4 ps

The constraints of mode shift (``constraints/shift.sdc``) give every input and
output 4.5 ns outside the block at the 10 ns shift period, with the same
driving cell and 5 fF on every output. The core ports, ``scan_in`` and
``scan_out[0]`` to ``scan_out[10]`` count from ``clk``, and the APB ports,
``presetn`` and ``scan_out[11]`` from ``pclk``.

Latency and throughput
----------------------

A block is 512 beats on consecutive cycles, and the next block may start in
the cycle after beat 511, so a copy takes at most one block every 512 cycles.
``dec_start`` is sampled at 1 exactly 1,600 rising edges of ``clk`` after the
edge that sampled the block's ``llr_start``, whatever the gaps between blocks,
and blocks leave in the order they came. The framer downstream may rely on
this latency, which the specification allows up to 1,700 cycles. The
testbench checks it on every block.

At the stated load each copy receives a block every 520 cycles on average, so
the 64 copies carry about 400 Gb/s of payload (64 blocks of 3,249 payload
bits every 520 ns).

Scan chains
-----------

Every flop of the block is on one of 12 chains from ``scan_in[k]`` to
``scan_out[k]``, except the nine flops of the three reset synchronizers. The
table gives the chains of run 08, which ``flow/scan.tcl`` stitched and listed
in ``build/flow/scan_chains.tsv``. They hold 10,650 flops.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - ``clk`` flops
     - ``pclk`` flops
     - length
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 888
     - 0
     - 888
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 888
     - 0
     - 888
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 888
     - 0
     - 888
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 888
     - 0
     - 888
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 888
     - 0
     - 888
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 888
     - 0
     - 888
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 888
     - 0
     - 888
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 888
     - 0
     - 888
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 888
     - 0
     - 888
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 888
     - 0
     - 888
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 882
     - 0
     - 882
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 715, then the lockup latch ``scan_lockup11``
     - 173
     - 888

Chains 0 to 10 are strips of ``clk`` flops in order from west to east. Chain
11 takes the easternmost ``clk`` flops, then the lockup latch, then every
``pclk`` flop. It is the only chain that ends on ``pclk`` flops, so
``scan_out[11]`` changes after the rising edge of ``pclk`` and the other
outputs after that of ``clk``. The latch is open while ``clk`` is low and
holds the last ``clk`` flop's value across the next rising edge, so the chain
moves one position per edge through it as it does elsewhere. The constraints
of mode shift time this step into the first ``pclk`` flop as a synchronous
path. Every chain starts on a ``clk`` flop, so every ``scan_in`` bit is
sampled by ``clk``.

The scan flops have only an inverted output, so a chain inverts once for
every flop it passes. Every length is even, so a value leaves ``scan_out[k]``
as it entered ``scan_in[k]``. A full load takes 888 shift cycles, which is
8.88 us at 100 MHz. Outside test mode a gate on ``test_mode`` holds each
``scan_out`` at 0. The 64 copies have 768 chains. The port settings of mode
shift are given in the interface description.

What rests on estimates
-----------------------

The SRAM macros (``fakeram7_64x256`` and ``fakeregfile_64x64``) have a
Liberty view at the typical corner only, which the flow uses at the slow and
the fast corner alike. The constraints of both modes derate the macros' delays
by 10% early and late, against 5% for the standard cells. Every timing figure
on a path through a macro is therefore an estimate at either corner, which
covers the reads into the slice registers, the writes into the macros and the
hold of the macro inputs. Every port path starts or ends at a register, so the
arcs of the block's Liberty views pass no macro.

The Liberty views of the block are of mode func only. Scan shift at the parent
is timed on the block's netlist and SPEF with ``constraints/shift.sdc``. The
drop analysis under Power counts each macro at the power that the
specification gives it, not at a measured figure.

Hand-off views
--------------

``make views`` builds the flow to the GDS where needed and collects the views
of the block in ``build/views``. It ends with ``flow/views_check.tcl``, and
fails when a view does not agree with the final database.

.. list-table::
   :header-rows: 1

   * - view
     - target
     - file
   * - LEF abstract
     - ``make views``
     - ``build/views/tpd.lef``
   * - Liberty, slow corner (SS, 0.63 V, 100 C)
     - ``make views``
     - ``build/views/tpd_slow.lib``
   * - Liberty, typical corner (TT, 0.7 V, 25 C)
     - ``make views``
     - ``build/views/tpd_typical.lib``
   * - Liberty, fast corner (FF, 0.77 V, 0 C)
     - ``make views``
     - ``build/views/tpd_fast.lib``
   * - netlist
     - ``make views``, copied from ``make final``
     - ``build/views/tpd.v``, from ``build/flow/8_final.v``
   * - SPEF
     - ``make views``, copied from ``make final``
     - ``build/views/tpd.spef``, from ``build/flow/8_final.spef``
   * - GDS
     - ``make views``, copied from ``make gds``
     - ``build/views/tpd.gds``, from ``build/flow/8_final.gds``
   * - SDC, mode func and mode shift
     - ``make views``, copied from the repository
     - ``build/views/tpd_func.sdc``, ``tpd_shift.sdc``, from
       ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - DEF
     - ``make final``
     - ``build/flow/8_final.def``
   * - slice placement script
     - committed, its table from ``make place``
     - ``flow/place.tcl``, with its site table ``build/flow/slice_sites.tsv``
   * - reference model
     - committed
     - ``model/tpd_model.py``

The LEF abstract has the size of the die, and each port is a pin with the
shape and layer that it has in the block, as given under Outline and pins. The
supply pins ``VDD`` and ``VSS`` are the M7 straps of the grid. M1 to M7 are
obstructed over the whole block, because its signals are routed up to M7, and
M8 and M9 are left free for the parent.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
of its own, which loads only its corner (``TPD_CORNERS=slow``, ``typical`` or
``fast`` in ``flow/views.tcl``). With several corners loaded, the fast view
takes the slow clock tree into its clock-to-output arcs and the slow operating
point, and it would hide hold misses at the parent. The three views are of
mode func, with the extracted parasitics of ``8_final.spef``.

The constraints of mode func set a ``BUFx4_ASAP7_75t_R`` driving cell on every
input, and ``write_timing_model`` would add that cell's delay to the arcs of
each port, on the clock ports to every arc of the view. The parent drives the
ports with cells of its own, so the views are made from a copy of
``constraints/func.sdc``, ``build/flow/views_func.sdc``, without any
``set_driving_cell``. The committed constraints and the sign-off are
unchanged. On the final database of run 05, the driving cell on the clock
ports alone would have moved the ``clk`` tree path of the slow view from
238.0 to 377.4 ps up to 291.5 to 423.5 ps, and made every clock-to-output arc
of ``clk`` 55.5 ps longer and those of ``pclk`` 10.3 ps longer.

ASAP7 has one extraction corner, so one SPEF serves the three corners, and
``build/views/tpd.spef`` is the parasitics of each.

Mode func holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0, so these
pins and ``scan_out`` have no arcs in the views, and neither have the four
reserved bits of ``apb_wdata``. ``VDD`` and ``VSS`` appear as pins without
arcs. Scan shift at the parent is not covered by the views.

The SDC files are the sign-off constraints. They source the sign-off
command's clock arrival procedures and refer to the block's registers, so
they apply to the block's netlist and not to the Liberty views.

The check reads the abstract back into OpenROAD and compares its size and
each pin's name, use and layers with the final database. It requires
obstructions over the whole block on M1 to M7 and none above. It reads the three
Liberty views into OpenSTA and requires every port as a pin, the operating
point of the corner, and every clock-to-output arc of the fast view to be
shorter than the slow one by at least the difference of the two views'
earliest clock tree paths. A fast view written with both corners loaded fails
this.

The views below were made by ``flow/views.tcl`` from the final database and
SPEF of run 09 (commit f63a50d), and they pass the check. The LEF abstract
and the three Liberty files of that run are committed under ``views/``, and
the sign-off's rebuilt check compares them with the ones that ``make views``
has just built. The delays below are at the smallest load of the tables,
1.44 fF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tpd_slow.lib``
     - ``tpd_typical.lib``
     - ``tpd_fast.lib``
   * - operating point
     - 0.63 V, 100 C
     - 0.7 V, 25 C
     - 0.77 V, 0 C
   * - ``clk`` tree path, earliest to latest register
     - 240.1 to 372.7 ps
     - 182.8 to 283.6 ps
     - 149.2 to 233.0 ps
   * - ``pclk`` tree path
     - 61.6 to 75.3 ps
     - 46.0 to 54.8 ps
     - 37.3 to 44.1 ps
   * - ``clk`` to ``dec_*``
     - 406.1 to 423.4 ps
     - 305.8 to 315.1 ps
     - 246.6 to 253.8 ps
   * - ``pclk`` to ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 165.2 to 190.6 ps
     - 118.6 to 135.6 ps
     - 91.5 to 103.9 ps

The abstract of run 09 is 292.323 x 148.322 um with 157 pins, the 155 signal
ports and ``VDD`` and ``VSS``. On run 05's database, a fast view written with
both corners loaded had 408.2 ps from ``clk`` to ``dec_valid`` against
249.6 ps in its own session, and the operating point of the slow corner. The
check rejected it.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, made on release 1.0's final database.
For the parent, only the register map changes: the clearing aliases at 0x030
to 0x03C and STATUS bit 2 are new (*Sillimanite-TPD decoder interface*,
section Clearing reads), a waiting counter read can be withdrawn by the
requester (section Counters), and every other address behaves as in release
1.0.
Ports, pin shapes and order, the outline, the supply pins and straps, the
placement of every cell of release 1.0 and the clock trees stay as they were,
so the floorplan, power, clock, reset and scan notes above hold unchanged.
The scan chains 4, 5 and 11 are longer by the new registers, as the scan
section of the README's targets gives, and every chain is still below 1,000
flops.

``make eco1-views`` writes the views of release 1.1 into ``build/views/eco1``,
with the same files and check as release 1.0's, and ``views/eco1`` holds the
LEF abstract and the three Liberty views of run 15, whose database is routed
with no violation. The LEF abstract equals release 1.0's. These Liberty arcs
move by more than 5 ps at SS, all of them at the APB and reset pins, each
figure the larger of its rise and fall values; ``pclk`` has 10 ns:

.. list-table:: Liberty arcs of release 1.1 against release 1.0, run 15
   :header-rows: 1

   * - arc
     - SS, 1.0 to 1.1
     - FF, 1.0 to 1.1
   * - ``apb_addr[5]`` setup to ``pclk``
     - 474.7 to 552.4 ps
     - 255.6 to 298.5 ps
   * - ``apb_addr[4]`` setup to ``pclk``
     - 503.3 to 572.7 ps
     - 267.6 to 306.3 ps
   * - ``apb_addr[4]`` hold to ``pclk``
     - -61.2 to +7.0 ps
     - -29.2 to +13.0 ps
   * - ``apb_sel`` setup to ``pclk``
     - 449.2 to 464.2 ps
     - 241.9 to 249.2 ps
   * - ``apb_sel`` hold to ``pclk``
     - -2.8 to +17.0 ps
     - +6.1 to +16.9 ps
   * - ``apb_enable`` setup to ``pclk``
     - 438.5 to 447.6 ps
     - 234.8 to 240.2 ps
   * - ``apb_enable`` hold to ``pclk``
     - -9.2 to +15.0 ps
     - +2.0 to +15.8 ps
   * - ``apb_addr[1]`` setup and hold to ``pclk``
     - 439.7 to 449.0 ps, -36.3 to -42.9 ps
     - 235.5 to 240.4 ps, -15.3 to -15.1 ps
   * - ``apb_addr[10]`` setup to ``pclk``
     - 394.6 to 399.9 ps
     - 212.5 to 215.6 ps
   * - ``rst_n`` setup to ``pclk``
     - 11.6 to 48.8 ps
     - 4.9 to 21.5 ps
   * - ``rst_n`` setup to ``clk``
     - -229.1 to -192.0 ps
     - -153.6 to -137.2 ps
   * - ``apb_rdata[2]`` clock to output from ``pclk``, at the table's
       smallest load
     - 183.5 to 195.9 ps
     - 99.8 to 107.0 ps

The address bits 4 and 5 now also select the clearing aliases, and
``apb_sel`` and ``apb_enable`` also end a waiting read and mark a served one.
The view check of run 15 gives a shortest clock-to-output of 407.1 ps slow
and 247.2 ps fast from ``clk`` and 165.6 ps and 91.7 ps from ``pclk``,
against release 1.0's 406.1, 246.6, 165.2 and 91.5 ps.

