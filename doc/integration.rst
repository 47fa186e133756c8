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

The block's grid ends at M7. Its supply pins are the M7 straps of ``VDD`` and
``VSS``, and the parent's M8 straps must cross them and connect by V7 vias. The
static drop budget of the requirements (3% per rail) is shared between the
block and the parent. The block's own drop is measured with feed points where
the parent's M8 straps cross its M7 straps. M8 and M9 are left free for the
parent.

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
     - 100 MHz

``rst_n`` and ``presetn`` may be asserted asynchronously. Each is synchronized
inside the block, so the parent needs no synchronizer. Every path between
``clk`` and ``pclk`` inside the block is a synchronizer or data qualified by
one, bounded to one core period.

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
