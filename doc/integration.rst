Sillimanite-TPD decoder integration notes
=========================================

The decoder is delivered as one flat hard block. This note gives what the
parent design needs to place it, feed it and time it. The ports and registers
themselves are in the interface description (*Sillimanite-TPD decoder
interface*).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - made by
     - file in the build folder
   * - GDS
     - ``make gds``
     - ``build/flow/8_final.gds``
   * - netlist, DEF and SPEF
     - ``make final``
     - ``build/flow/8_final.v``, ``8_final.def``, ``8_final.spef``
   * - LEF abstract and Liberty, slow and fast corners
     - not made yet
     -
   * - SDC, by mode
     - committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - slice placement script
     - committed
     - ``flow/place.tcl``, with its site table ``build/flow/slice_sites.tsv``
   * - reference model
     - committed
     - ``model/tpd_model.py``

The routed stages have not been run on the current netlist, so none of the
built views exists yet. Each Liberty view will be written in an OpenROAD
session with one corner loaded, because with several loaded the fast view
takes the slow clock-to-output and hides hold misses at the parent.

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
