Sillimanite-TPD decoder interface
=================================

This document gives what is seen at the ports and registers of the decoder,
fully enough to verify it from. The arithmetic, the schedule and the numbers it
uses are in the specification (*Sillimanite-TPD decoder specification*).

Ports
-----

.. list-table::
   :header-rows: 1

   * - edge
     - port
     - width
     - direction
     - function
   * - west
     - ``llr_valid``
     - 1
     - in
     - beat valid
   * - west
     - ``llr_start``
     - 1
     - in
     - first beat of a block, qualified by ``llr_valid``
   * - west
     - ``llr_data``
     - 32
     - in
     - eight LLRs, LLR ``j`` in bits ``4j + 3`` to ``4j``
   * - east
     - ``dec_valid``
     - 1
     - out
     - beat valid
   * - east
     - ``dec_start``
     - 1
     - out
     - first beat of a block
   * - east
     - ``dec_data``
     - 8
     - out
     - eight decisions, bit ``j`` for column ``j``
   * - north
     - ``pclk``, ``presetn``
     - 1 each
     - in
     - APB clock and active-low reset
   * - north
     - ``apb_addr``
     - 12
     - in
     - byte address
   * - north
     - ``apb_sel``, ``apb_enable``, ``apb_write``
     - 1 each
     - in
     - APB3 control
   * - north
     - ``apb_wdata``
     - 32
     - in
     - write data
   * - north
     - ``apb_rdata``
     - 32
     - out
     - read data
   * - north
     - ``apb_ready``, ``apb_slverr``
     - 1 each
     - out
     - APB3 completion and error
   * - north
     - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - scan shift enable and test mode, 0 in functional use
   * - north
     - ``scan_in``
     - 12
     - in
     - scan chain inputs, 0 in functional use
   * - north
     - ``scan_out``
     - 12
     - out
     - scan chain outputs
   * - south
     - ``clk``, ``rst_n``
     - 1 each
     - in
     - core clock and active-low reset

Every input is sampled at the rising edge of its clock (``pclk`` for the APB
ports and ``presetn``, ``clk`` for the rest, and ``rst_n`` by both clocks
through its synchronizers), and every output changes only after a rising edge
of its clock. In the RTL ``scan_out`` is 0. Scan insertion connects it to the
last flop of each chain through a gate with ``test_mode``, so in the netlist it
follows that flop while ``test_mode`` is 1 and is 0 in functional use.

LLR input
---------

A block is 512 beats on consecutive cycles with ``llr_valid`` at 1. Beat 0 has
``llr_start`` at 1 and the others 0. Beats follow tile order: beat ``n`` is row
``i = n mod 8`` of tile ``(r, c)`` with ``r = n div 64`` and ``c = (n div 8)
mod 8``, and its LLR ``j`` belongs to block position ``(8r + i, 8c + j)``. An
LLR of -8 is read as -7.

A new block may start on any cycle after the previous block's beat 511,
including the very next one. On average at the stated load, blocks arrive every
520 cycles, and no alignment is needed.

.. list-table::
   :header-rows: 1

   * - case at the input
     - outcome
   * - ``llr_valid`` with ``llr_start`` while no block is loading
     - beat 0 of a new block
   * - ``llr_valid`` with ``llr_start`` during beats 1 to 511
     - the loading block is dropped, and this beat is beat 0 of a new block
   * - a cycle without ``llr_valid`` before beat 511
     - the loading block is dropped, and the beats after it are ignored until
       the next start
   * - ``llr_valid`` without ``llr_start`` while no block is loading
     - ignored
   * - ``llr_start`` without ``llr_valid``
     - ignored
   * - beats while the core reset is asserted
     - ignored

A dropped block adds one to DROPPED_BLOCKS, produces no output and leaves the
blocks before and after it unchanged.

Decision output
---------------

A decoded block leaves as 512 beats on consecutive cycles with ``dec_valid`` at
1, in the same tile order as the input, with ``dec_start`` on beat 0. Bit ``j``
of beat ``n`` is the decision of block position ``(8r + i, 8c + j)``.
``dec_start`` is sampled at 1 exactly 1,600 rising edges after the edge that
sampled the block's ``llr_start``, for every block, whatever the gaps between
blocks. Blocks leave in the order they came. While ``dec_valid`` is 0,
``dec_start`` and ``dec_data`` are 0.

A block decodes with the table set held before the rising edge of ``clk``
``512 + J`` after the one that sampled its ``llr_start``, ``J`` from 0 to 63.
That edge is the block's decode start, and its decisions are bit-exact with the
reference model under that set.

Core reset
----------

``rst_n`` is captured asynchronously and then passes two stages of ``clk``,
so it takes effect and ends on clock edges. If the first rising edge of ``clk``
that samples ``rst_n`` at 0 is edge ``j``, the core is in reset from edge
``j + 2``: it drops every block in flight, clears the four counters and returns
its tables to the defaults, and ``dec_valid``, ``dec_start`` and ``dec_data``
are 0 at every edge from ``j + 3`` until the next block leaves. If the first
edge that samples ``rst_n`` at 1 again is edge ``k``, the core accepts a beat
from edge ``k + 3`` on. A block whose beats span the reset is lost and is not
counted as dropped.

The register file sees the core reset through its own synchronizer on
``pclk``. With ``j`` and ``k`` counted in ``pclk`` edges, STATUS bit 1 reads 1,
and commits and counter reads are refused, for setup phases sampled at edges
``j + 2`` to ``k + 2``.

When the core reset ends, the register file sends the committed table set to
the core again. The first block after the reset has its decode start at least
512 cycles later, so it decodes with the committed set.

APB reset
---------

``presetn`` is handled as ``rst_n`` but in the ``pclk`` domain. If the first
``pclk`` edge that samples ``presetn`` at 0 is edge ``j``, a transfer whose
setup phase is sampled at edge ``j + 1`` completes at edge ``j + 2`` with its
effect, unless it is a counter read that has to wait. A transfer still waiting
at edge ``j + 2`` is abandoned, and ``apb_ready`` is 0 at every edge from
``j + 3`` while the register file is in reset. The requester, being reset by
``presetn`` as well, may drop an open transfer at any edge after ``presetn``
falls, and that transfer is abandoned as at edge ``j + 2``. If the first
``pclk`` edge that samples ``presetn`` at 1 is edge ``k``, a setup phase
sampled at edge ``k + 3`` or later is served.

An APB reset returns the staging registers to their defaults and leaves
STATUS, COMMIT_BLOCK, the counters, the committed set and the core's tables as
they are, and decoding goes on. No STATUS bit is reset by it. Bit 0 follows the
commit handshake, bit 1 the core reset, and bit 2 survives it (see
`Clearing reads`_).

APB transfers
-------------

The register file is an APB3 completer. A transfer has a setup phase
(``apb_sel`` at 1, ``apb_enable`` at 0) and an access phase (both at 1) that
lasts until ``apb_ready`` is 1. ``apb_rdata`` and ``apb_slverr`` are valid in
the access cycle with ``apb_ready`` at 1, and ``apb_rdata`` is 0 whenever
``apb_ready`` is 0, and for writes. Outside an access phase ``apb_ready`` has
no meaning. Every access completes in its first access cycle except a counter
read, which waits for the counter snapshot.

An access to an address that is not in the map, a write to a read-only
register, and an access with ``apb_addr[1:0]`` not 0 complete with
``apb_slverr`` at 1 and change nothing; a read returns 0.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ALPHA_LOW
     - read-write
     - 0x06060404 after the first reset
     - staging ``alpha[h]`` for ``h`` 0 to 3, in bits ``8h + 4`` to ``8h``
   * - 0x004
     - ALPHA_HIGH
     - read-write
     - 0x08080808
     - staging ``alpha[h]`` for ``h`` 4 to 7, in bits ``8(h - 4) + 4`` to
       ``8(h - 4)``
   * - 0x008
     - BETA
     - read-write
     - 0x55443322
     - staging ``beta[h]`` in bits ``4h + 2`` to ``4h``
   * - 0x00C
     - COMMIT
     - read-write
     - bit 0 follows the commit handshake
     - write 1 to bit 0 to commit the staging set; reads bit 0 as busy
   * - 0x010
     - STATUS
     - read-only
     - bits 0 and 1 follow the commit handshake and the core reset, bit 2 is
       0 after a core reset of four ``pclk`` edges
     - bit 0 commit busy, bit 1 core reset active, bit 2 clearing read
       lost (ECO 1)
   * - 0x014
     - COMMIT_BLOCK
     - read-only
     - 0 at a core reset
     - number of the first block decoded with the last committed set
   * - 0x020
     - CORRECTED_BITS
     - read-only
     - 0 at a core reset
     - corrected-bit counter
   * - 0x024
     - EMPTY_LISTS
     - read-only
     - 0 at a core reset
     - empty-list counter
   * - 0x028
     - DROPPED_BLOCKS
     - read-only
     - 0 at a core reset
     - dropped-block counter
   * - 0x02C
     - DECODED_BLOCKS
     - read-only
     - 0 at a core reset
     - decoded-block counter
   * - 0x030
     - CORRECTED_BITS_CLEAR
     - read-only (ECO 1)
     - 0 at a core reset
     - CORRECTED_BITS, cleared by the read
   * - 0x034
     - EMPTY_LISTS_CLEAR
     - read-only (ECO 1)
     - 0 at a core reset
     - EMPTY_LISTS, cleared by the read
   * - 0x038
     - DROPPED_BLOCKS_CLEAR
     - read-only (ECO 1)
     - 0 at a core reset
     - DROPPED_BLOCKS, cleared by the read
   * - 0x03C
     - DECODED_BLOCKS_CLEAR
     - read-only (ECO 1)
     - 0 at a core reset
     - DECODED_BLOCKS, cleared by the read

Unused bits read as 0 and are ignored on writes. The staging registers reset to
the default tables at every APB reset.

The four clearing aliases at 0x030 to 0x03C and STATUS bit 2 were added by
ECO 1 (release 1.1). In release 1.0 the aliases are outside the map, and
STATUS bit 2 reads 0. Every other address behaves in release 1.1 as in
release 1.0, except that the requester can withdraw a waiting counter read
(see `Counters`_), and STATUS bit 2 can be 1 only after an alias read (see
`Clearing reads`_).

Tables and commit
~~~~~~~~~~~~~~~~~

Writes to ALPHA_LOW, ALPHA_HIGH and BETA change only the staging set. A write
of 1 to COMMIT bit 0 copies the staging set to the committed set and sends it
to the core. A commit takes effect at the ``pclk`` edge that samples its setup
phase, so an APB reset that cuts its access phase does not undo it.

Busy (COMMIT bit 0 and STATUS bit 0) reads 1 while a set is on its way to the
core. If the commit completes at edge ``a``, a read whose setup phase is
sampled at ``a + 1`` reads busy as 1, and one sampled at ``a + 2`` or later
reads 0 unless a core reset intervenes. Busy also reads 1 from edge ``j + 3``
of a core reset, counted in ``pclk`` edges, until the acknowledge of the set
sent again after the reset has passed its two ``pclk`` stages. The core takes
the set between two decode starts, and COMMIT_BLOCK then gives the number of
the first block decoded with it, counting decode starts from 0 after the core
reset. Every block with that number or higher decodes with the new set, until
the next commit. A write of 0 to COMMIT bit 0 does nothing.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a commit while busy
     - completes with ``apb_slverr`` at 1 and is not taken
   * - a commit during a core reset
     - completes with ``apb_slverr`` at 1 and is not taken
   * - a staging write while busy
     - taken; it changes only the staging set, not the set being sent
   * - a commit with two blocks in flight
     - those blocks keep the set they started with; the first block whose
       decode start follows the core's take uses the new set
   * - a core reset alone after a commit
     - the committed set is sent again when the reset ends, and later blocks
       decode with it
   * - a core reset alone after staging writes without a commit
     - the committed set, not the staging one, is sent again
   * - an APB reset alone
     - the staging registers go to their defaults. STATUS, COMMIT_BLOCK, the
       counters, the committed set and the core's tables stay as they are, and
       decoding goes on
   * - an APB reset alone, then a core reset alone
     - the committed set from before the APB reset is sent again

Counters
~~~~~~~~

A read of a counter register sends a snapshot request to the core, which copies
that counter and answers. ``apb_ready`` stays 0 until the answer arrives, and
it is 1 at the latest in the fourth access cycle, so a counter read waits at
most three ``pclk`` cycles. The last row of the table below gives the one
exception, just after an APB reset. A counter that increments in the cycle of
the copy gives either value; the order is free. The clearing aliases fix that
order (see `Clearing reads`_). Counter writes are ignored with ``apb_slverr``.

The bound follows from the two synchronizers. The request toggles at the
``pclk`` edge that samples the setup phase. The core takes it through two
``clk`` stages and answers at the next ``clk`` edge, and the answer passes two
``pclk`` stages before the response register sets ``apb_ready``. The answer
reaches the first ``pclk`` stage at most 6 ns after the request: four ``clk``
periods, one of them for a first stage that resolves late, and two crossings
that the timing constraints hold to 1 ns each. The first ``pclk`` stage
therefore takes it at the next edge with about 4 ns to spare, and the bound
holds for any ``clk`` period up to 1.9 ns.

A drop counts at the ``clk`` edge after the one that sampled the missing
``llr_valid`` or the new ``llr_start``, and a decode start at the edge given
under `Decision output`_. A block's corrected bits and empty lists are all
counted before its last decision beat leaves.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a counter read while the register file sees the core reset (STATUS
       bit 1)
     - completes in its first access cycle with ``apb_slverr`` at 1 and
       ``apb_rdata`` 0
   * - a core reset that starts while a counter read waits, ``j`` counted in
       ``pclk`` edges
     - the read ends at edge ``j + 3`` at the latest. It completes normally if
       ``apb_ready`` was already registered for it at edge ``j + 1`` or
       earlier, and otherwise at edge ``j + 3`` with ``apb_slverr`` at 1 and
       ``apb_rdata`` 0
   * - the requester drops ``apb_sel`` while a counter read waits
     - release 1.1 withdraws the read. It sends no request from then on and
       never completes, and ``apb_ready`` and ``apb_rdata`` stay 0 for it.
       Release 1.0 completes the read in its own time, with ``apb_ready`` at 1
       and the value in ``apb_rdata`` for one cycle
   * - a counter read in the first cycle after the core reset ends
     - served normally; the counters read 0
   * - an APB reset during a counter read
     - the transfer is abandoned; the next transfer after the APB reset is
       served normally
   * - a counter read whose setup phase is sampled at edge ``k + 3`` after an
       APB reset in which at most one edge sampled ``presetn`` at 0, or at
       edge ``k + 4`` after a pulse that no edge sampled (``j = k``)
     - served, but it may wait four ``pclk`` cycles, or five at edge ``k + 3``
       after such a pulse, because the reset returns the snapshot request to 0
       and the acknowledge from the core follows it only at edge ``k + 3``, or
       ``k + 4`` after such a pulse

Clearing reads
~~~~~~~~~~~~~~

The aliases CORRECTED_BITS_CLEAR, EMPTY_LISTS_CLEAR, DROPPED_BLOCKS_CLEAR and
DECODED_BLOCKS_CLEAR (ECO 1) at address ``0x030 + 4k`` read counter ``k`` as
the counter register at ``0x020 + 4k`` does, through the same snapshot
handshake and with the waits that `Counters`_ gives, its last row included.
In the ``clk`` cycle in which the core copies the counter for an alias read, it
also clears it. An event in that cycle is not in the value read and counts in
the cleared counter, which therefore holds 0 or that cycle's increment
afterwards. A counter wraps at 2\ :sup:`32` as before.

Writes to an alias complete with ``apb_slverr`` at 1 and change nothing, as
for the counters. A clearing read of DECODED_BLOCKS does not change the
numbering that COMMIT_BLOCK gives, which still counts decode starts from 0
after the core reset.

An alias read's snapshot request goes out at the edge that samples its setup
phase, or later if an earlier request is still being answered. From then on
the core clears the counter, and the value is lost if the read ends without
being served. STATUS bit 2 records such a loss. It is set when an alias read
whose request went out is abandoned by an APB reset, withdrawn by the
requester, or refused by a core reset (``apb_slverr`` 1, ``apb_rdata`` 0). A
served alias value is lost too, and bit 2 set, when the requester drops
``apb_sel`` or ``apb_enable`` at the edge that would complete the transfer,
with ``apb_ready`` already at 1. A plain counter read that ends unserved loses
nothing and leaves the bit as it is.

Only a served read of STATUS that returned bit 2 at 1 clears it. A read is
served when its completing edge samples ``apb_sel``, ``apb_enable`` and
``apb_ready`` at 1. A STATUS read whose setup phase was sampled but that is
withdrawn or abandoned clears nothing, and no APB reset or other transfer
changes the bit. A core reset clears bit 2 only when the register file has
seen it at four successive ``pclk`` edges, which with ``j`` and ``k`` counted
in ``pclk`` edges is edges ``j + 2`` to ``j + 5`` or longer (``k`` at least
``j + 3``). No request goes out at those edges, and every copy, which the core
makes within 6 ns of its request, is made before the core reset ends, so no
lost read has removed an event that came after it. A shorter core reset
leaves bit 2 as it is. After power-up, bit 2 is 0 once the register file has
seen the core reset at four successive edges.

With bit 2 at 0, the served alias reads of a counter plus one plain read at the
end add up exactly to the counter's events since the core reset. With bit 2 at
1, software knows that a value is missing from one of the sums since it last
read the bit.

The response is registered, which leaves one limit. When the requester drops
``apb_sel`` in the cycle after the register file has registered ``apb_ready``
for a read, ``apb_ready`` is 1 and ``apb_rdata`` holds the value for that one
cycle. The requester ignores them, and for an alias read bit 2 is set.

.. list-table::
   :header-rows: 1

   * - case (ECO 1)
     - outcome
   * - an alias read while the register file sees the core reset (STATUS
       bit 1)
     - completes in its first access cycle with ``apb_slverr`` at 1 and
       ``apb_rdata`` 0. It sends no request and clears nothing, and the
       counters are 0 in reset
   * - a core reset that starts while an alias read waits, ``j`` counted in
       ``pclk`` edges
     - as for a counter read, the read ends by edge ``j + 3``, normally if
       ``apb_ready`` was already registered for it at edge ``j + 1``, and
       otherwise with ``apb_slverr`` at 1 and ``apb_rdata`` 0. If it is refused
       after its request went out, STATUS bit 2 is set, and it clears again
       only if the register file sees the core reset at four successive edges
   * - an alias read in the first cycle after the core reset ends
     - served normally. It reads 0, or the events since the reset ended
   * - an alias read in the first cycle after the APB reset ends
     - served normally, with the bound of the counter read after an APB reset
       above. Its value counts in the sum
   * - an APB reset during an alias read, before its request went out
     - the transfer is abandoned and nothing is cleared
   * - an APB reset during an alias read, after its request went out
     - the transfer is abandoned, the read's value is lost from the sum, and
       STATUS bit 2 is set
   * - the requester withdraws a waiting alias read before its request went
       out
     - the read sends no request and never completes, and nothing is cleared
   * - the requester withdraws a waiting alias read after its request went
       out
     - the read never completes, its value is lost from the sum, and STATUS
       bit 2 is set
   * - the requester drops ``apb_sel`` or ``apb_enable`` at the edge that
       would complete a served alias read
     - the value is lost from the sum, and STATUS bit 2 is set
   * - a STATUS read that is withdrawn or abandoned after its setup phase was
       sampled
     - bit 2 stays as it is
   * - a core reset that the register file sees at fewer than four successive
       ``pclk`` edges
     - bit 2 stays as it is
   * - a plain read and an alias read of the same counter, back to back
     - each waits for its own snapshot. The alias read returns the plain
       read's value plus the events between the two copies, and the sum rule
       holds
   * - an alias read in the ``clk`` cycle in which that counter increments
     - the read returns the value before that cycle's event, and the counter
       holds that cycle's increment afterwards
   * - alias reads of two different counters, back to back
     - each clears only its own counter

Scan
----

In mode shift the ports are held as below for as long as ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - port
     - in mode shift
   * - ``test_mode``, ``scan_en``
     - 1
   * - ``clk``, ``pclk``
     - 100 MHz, both from one tester clock and in phase
   * - ``rst_n``, ``presetn``
     - 1
   * - ``scan_in``
     - sampled at the rising edge of ``clk``
   * - ``scan_out``
     - changes after the rising edge of ``clk``, or of ``pclk`` for
       ``scan_out[11]``

Every flop but the nine of the three reset synchronizers is on one of 12
chains from ``scan_in[k]`` to ``scan_out[k]``, of at most 1,000 flops each.
Each chain holds flops of one clock, or of ``clk`` and then ``pclk`` with a
lockup latch between them. The latch is open while ``clk`` is low and holds
the last ``clk`` flop's value across the next rising edge, so the chain moves
one position per edge through it as it does elsewhere. The scan flops have only
an inverted output, so a chain inverts once for every flop it passes.
``test_mode`` bypasses the reset synchronizers and ``scan_en`` opens every
clock gate.

The tester holds ``rst_n`` and ``presetn`` at 1 during shift, and the timing
of mode shift takes both as constants rather than delaying the reset nets,
because with ``test_mode`` at 1 the only flops that a reset still clears
asynchronously are the first synchronizer stages, which are on no chain and
are not read in test mode.
