Sillimanite-TPD decoder integration notes
=========================================

The decoder is delivered as one flat hard block. This note gives what the
parent design needs to place it, feed it and time it. The ports and registers
themselves are in the interface description (*Sillimanite-TPD decoder
interface*).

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

The LEF abstract has the size of the die, 292.323 x 148.322 um. Each port is a
pin with the shape and layer that it has in the block: the LLR ports on M4 at
the west edge, the decision ports on M4 at the east edge, the APB, scan and
``test_mode`` ports on M5 at the north edge, and ``clk`` and ``rst_n`` on M5
at the south edge. The supply pins ``VDD`` and ``VSS`` are the M7 straps of
the grid. M1 to M7 are obstructed over the whole block, because its signals
are routed up to M7, and M8 and M9 are left free for the parent.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD session
of its own, which loads only its corner (``TPD_CORNERS=slow`` or
``TPD_CORNERS=fast`` in ``flow/views.tcl``). With both corners loaded, the fast
view takes the slow clock tree into its clock-to-output arcs and the slow
operating point, and it would hide hold misses at the parent. Both views
are of mode func, with the extracted parasitics of ``8_final.spef``.

The constraints of mode func set a ``BUFx4_ASAP7_75t_R`` driving cell on every
input, ``clk`` and ``pclk`` included, and ``write_timing_model`` would add that
cell's delay on the clock port to every arc of the view. The views are
therefore made from a copy of ``constraints/func.sdc``,
``build/flow/views_func.sdc``, that sets the driving cell on the inputs other
than the clocks. The committed constraints and the sign-off are unchanged. On
the final database of run 05, the driving cell would have moved the ``clk``
tree path of the slow view from 238.0 to 377.4 ps up to 291.5 to 423.5 ps,
and made every clock-to-output arc of ``clk`` 55.5 ps longer and those of
``pclk`` 10.3 ps longer.

Mode func holds ``scan_en``, ``test_mode`` and ``scan_in`` at 0, so these
pins and ``scan_out`` have no arcs in the views, and neither have the four
reserved bits of ``apb_wdata``. ``VDD`` and ``VSS`` appear as pins without
arcs. Scan shift at the parent is not covered by the views.

The SDC files are the sign-off constraints. They source the sign-off
command's clock arrival procedures and refer to the block's registers, so
they apply to the block's netlist and not to the Liberty views.

The check reads the abstract back into OpenROAD and compares its size and
each pin's name, use and layers with the final database. It requires
obstructions over the whole block on M1 to M7 and none above. It reads both
Liberty views into OpenSTA and requires every port as a pin, the operating
point of the corner, and every clock-to-output arc of the fast view to be
shorter than the slow one by at least the difference of the two views'
earliest clock tree paths. A fast view written with both corners loaded fails
this.

The views below were made by ``flow/views.tcl`` from the final database and
SPEF of run 05 (commit 76b83e9), and they pass the check. The delays below are at the smallest load of the
tables, 1.44 fF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``tpd_slow.lib``
     - ``tpd_fast.lib``
   * - operating point
     - 0.63 V, 100 C
     - 0.77 V, 0 C
   * - ``clk`` tree path, earliest to latest register
     - 238.0 to 377.4 ps
     - 143.7 to 238.6 ps
   * - ``pclk`` tree path
     - 61.5 to 75.0 ps
     - 37.5 to 43.9 ps
   * - ``clk`` to ``dec_*``
     - 401.5 to 429.9 ps
     - 243.5 to 258.5 ps
   * - ``pclk`` to ``apb_rdata``, ``apb_ready``, ``apb_slverr``
     - 162.5 to 189.4 ps
     - 90.0 to 103.2 ps

The abstract of run 05 is 292.323 x 148.322 um with 157 pins, the 155 signal
ports and ``VDD`` and ``VSS``. A fast view written from the same database with
both corners loaded had 408.2 ps from ``clk`` to ``dec_valid`` against
249.6 ps in its own session, and the operating point of the slow corner. The
check rejected it.

Placement and pins
------------------

The block is a 2:1 rectangle with the long side east-west. The LLR pins are on
the west edge, next to the demapper, and the decision pins on the east edge.
The APB, scan and ``test_mode`` pins are on the north edge over the east part
of the block, and ``clk`` and ``rst_n`` are at the middle of the south edge.
The block should be placed with its west edge toward the demapper, because the
input budget leaves 400 ps outside the block.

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
together, because their drops add. The block takes 2.2% of each rail, which
leaves room above the measured figures for a heavier workload, and the parent
0.8% of each rail from its supply to the V7 vias on the block's straps, which
is 5.6 mV at 0.7 V and 5.0 mV at the slow corner's 0.63 V. The sign-off holds
the 3% of the specification, not the block's share, so the share rests on the
figures of the table. The position of the
parent's grid over the block matters little, because the two positions in the
table differ by less than 0.03% of the supply. A parent grid with a wider
pitch or narrower M8 straps needs a new analysis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode func
     - mode shift
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz, in phase with ``clk``

``rst_n`` and ``presetn`` may be asserted asynchronously. Each is synchronized
inside the block, so the parent needs no synchronizer. In mode func every path
between ``clk`` and ``pclk`` inside the block is a synchronizer or data
qualified by one, bounded to one core period.

In mode shift the parent drives ``clk`` and ``pclk`` from one tester clock, in
phase, and holds ``rst_n`` and ``presetn`` at 1. The shift constraints time the
step of chain 11 from ``clk`` to ``pclk`` through its lockup latch as a
synchronous path, and keep the bound of mode func on the functional crossings,
whose data inputs ``scan_en`` deselects. They take both resets as constants
rather than the flow delaying the reset nets, because with ``test_mode`` at 1
the only flops that a reset still clears asynchronously are the first
synchronizer stages, which are on no chain and are not read in test mode.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - first or last register
   * - ``llr_*``
     - 400 ps input delay
     - input registers at the west edge
   * - ``dec_*``
     - 500 ps output delay
     - output registers at the east edge
   * - ``apb_*``
     - 4.5 ns on each side
     - APB register file under the north pins

A block leaves exactly 1,600 ``clk`` cycles after it entered, whatever the gap
between blocks, and the framer downstream may rely on that.
