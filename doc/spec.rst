Sillimanite-TPD decoder specification
=====================================

The Sillimanite-TPD decoder is a soft-output list decoder for a 64 x 64 turbo
product code. It is hardened as one flat ASAP7 block that runs at 1.0 GHz,
with about 70,000 standard cells and nine SRAM macros. LLRs enter on the west
edge, decisions leave on the east edge, and the APB3 and scan ports sit on the
north edge. One block of 4,096 code bits (3,249 payload bits) is accepted every
512 cycles, which is about 6.3 Gb/s of payload at 1.0 GHz, and every block
leaves the decoder exactly 1,600 cycles after it entered.

The ports, the registers and the outcome of every race at the ports are given
in the interface description (*Sillimanite-TPD decoder interface*). This
document is the design plan: the code, the arithmetic, the schedule, the
memories, the units, the clocks and the floorplan.

Code
----

Rows and columns of a block are words of the extended Hamming (64,57) code.
Position ``p`` (0 to 63) of a word has the parity-check column

.. code-block:: text

   col(p) = { 1, p[5:0] }        seven bits, bit 6 is the overall parity

so the syndrome of a hard-decision word ``y`` is the exclusive OR of ``col(p)``
over every position with ``y[p] = 1``. Its low six bits are the exclusive OR of
the indices of the ones and bit 6 is their parity. Positions 0, 1, 2, 4, 8, 16
and 32 are the parity positions, and the other 57 carry payload. A block is the
product of two such codes: position ``(R, C)`` (row ``R``, column ``C``, 0 to
63) is payload when both ``R`` and ``C`` are payload positions.

In a row half-iteration the word is block row ``R`` and its position ``p`` is
the column ``C``. In a column half-iteration the word is block column ``C`` and
``p`` is the row ``R``.

Tiles
~~~~~

A block is handled as 8 x 8 tiles of 8 x 8 positions. Tile ``(r, c)`` holds
positions ``(8r + i, 8c + j)`` for ``i`` and ``j`` from 0 to 7. A band is a
tile row in a row half-iteration and a tile column in a column half-iteration,
so it holds eight whole words. In a row half-iteration, tile ``(r, c)``
contributes tile row ``i`` to word ``8r + i`` at positions ``8c + j``. In a
column half-iteration it contributes tile column ``j`` to word ``8c + j`` at
positions ``8r + i``.

Formats
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
     - range
   * - channel LLR ``c``
     - 4-bit two's complement; the input code -8 is read as -7
     - -7 to +7
   * - extrinsic value ``e``
     - 4-bit two's complement
     - -7 to +7
   * - a-priori value ``a``
     - 6-bit two's complement
     - -31 to +31
   * - reliability ``|a|``
     - 5-bit unsigned
     - 0 to 31
   * - metric
     - 7-bit unsigned, sum of at most three reliabilities
     - 0 to 93
   * - ``alpha[h]``
     - 5-bit unsigned, in eighths
     - 0 to 31/8
   * - ``beta[h]``
     - 3-bit unsigned integer
     - 0 to 7

A positive LLR favours bit 0. The hard decision of a value is 1 where the value
is negative and 0 elsewhere, so zero decides 0. The sign factor ``D`` of a bit
is +1 for 0 and -1 for 1. ``sat6`` limits to -31..+31 and ``sat4`` to -7..+7.

The default tables, in force after the first reset, are:

.. list-table::
   :header-rows: 1

   * - half-iteration ``h``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``alpha[h]`` (eighths)
     - 4
     - 4
     - 6
     - 6
     - 8
     - 8
     - 8
     - 8
   * - ``beta[h]``
     - 2
     - 2
     - 3
     - 3
     - 4
     - 4
     - 5
     - 5

Decoding
--------

A block gets eight half-iterations with no early stop. Even ``h`` are row
half-iterations and odd ``h`` column half-iterations, so the last one
(``h = 7``) is a column half-iteration. The decoding method is the syndrome
test of noise patterns in the order of their summed reliability ranks, as in
ordered reliability bits guessing random additive noise decoding
(*Leveraging AES Padding: dBs for Nothing and FEC for Free in IoT Systems*,
section Guessing Random Additive Noise Decoding), with a list of the best
patterns that gives soft output. Every word of half-iteration ``h`` is decoded
as follows.

1. A-priori value. For each position, with ``e`` the extrinsic value written
   by half-iteration ``h - 1`` (zero in half-iteration 0), the numerator is
   ``n = 8c + alpha[h] * e`` and ``a = sat6(q)`` with ``q = (n + 4) >> 3`` for
   ``n >= 0`` and ``q = -((4 - n) >> 3)`` for ``n < 0``. The whole sum is
   rounded once, to nearest with ties away from zero. For example
   ``alpha = 4``, ``c = 3``, ``e = -3`` gives ``n = 12`` and ``a = 2``.
2. Hard decision ``y`` and syndrome ``s`` of the word, as above.
3. Least-reliable positions. The key of a position is ``{|a|, p}`` (11 bits),
   and the eight positions of smallest key are ranked 1 to 8 in ascending key
   order. Equal reliabilities therefore rank the lower position first.
4. Pattern test. The 32 test patterns of the table below are sets of ranks. A
   pattern ``z`` is accepted when the exclusive OR of ``col(p)`` over its
   positions equals ``s``. Its metric is the sum of ``|a|`` over its positions.
5. List. The accepted patterns are ordered by metric and then by pattern index,
   and the first ``LIST_DEPTH`` of them form the list. Entry 0 is the best.
6. Decision. ``d = y`` with the positions of the best entry inverted, or
   ``d = y`` when the list is empty.
7. Soft output. For each ranked position ``p``, the competitor is the first
   list entry after entry 0 that contains ``p`` where the best entry does not,
   or the other way round. Where there is one, ``e' = sat4(D * (Mc - Mb) - a)``
   with ``Mc`` and ``Mb`` the metrics of the competitor and of the best entry
   and ``D`` the sign factor of ``d[p]``. Every other position of the word,
   ranked or not, gets ``e' = D * beta[h]``. With an empty list every position
   gets ``D * beta[h]`` with ``D`` from ``y``.
8. Half-iterations 0 to 6 write ``e'`` in place of ``e``. Half-iteration 7
   writes ``d`` to the output buffer instead.

Because every list entry differs from ``y`` only at the ranked positions, the
56 other positions of a word need only the sign of ``a``.

Test patterns
~~~~~~~~~~~~~

The patterns are all sets of at most three ranks whose ranks sum to at most 9.
They are taken in order of that sum, then with fewer flips first, then in
ascending lexicographic order of the ranks.

.. list-table::
   :header-rows: 1

   * - rank sum
     - index: ranks
   * - 0
     - 0: none
   * - 1
     - 1: 1
   * - 2
     - 2: 2
   * - 3
     - 3: 3, 4: 1 2
   * - 4
     - 5: 4, 6: 1 3
   * - 5
     - 7: 5, 8: 1 4, 9: 2 3
   * - 6
     - 10: 6, 11: 1 5, 12: 2 4, 13: 1 2 3
   * - 7
     - 14: 7, 15: 1 6, 16: 2 5, 17: 3 4, 18: 1 2 4
   * - 8
     - 19: 8, 20: 1 7, 21: 2 6, 22: 3 5, 23: 1 2 5, 24: 1 3 4
   * - 9
     - 25: 1 8, 26: 2 7, 27: 3 6, 28: 4 5, 29: 1 2 6, 30: 1 3 5, 31: 2 3 4

Because the code has distance 4, a syndrome of odd parity accepts only
patterns of one or three flips, and one of even parity only the empty pattern
and pairs.

Counters
~~~~~~~~

The decoder counts, from the core reset on and wrapping at 2^32:

.. list-table::
   :header-rows: 1

   * - counter
     - increment
   * - corrected bits
     - the number of positions in the best entry of each word, summed over
       every word of every half-iteration (0 for an empty list)
   * - empty lists
     - one for each word, in any half-iteration, whose list is empty
   * - dropped blocks
     - one for each block dropped at the input
   * - decoded blocks
     - one at each decode start

From release 1.1 (ECO 1) software can also read each counter through a
clearing alias, which returns the count and starts the counter again from the
events of the cycle of the copy (*Sillimanite-TPD decoder interface*, section
Clearing reads). COMMIT_BLOCK numbers blocks from a separate count of decode
starts, which no read clears.

LIST_DEPTH
~~~~~~~~~~

``LIST_DEPTH`` is a parameter of the RTL from 3 to 6. Throughput and latency do
not depend on it. It is 4, the only depth that keeps four-entry lists. Depth 3
saves about 120 cells (run 01), and depths 5 and 6 decode as 4.

Planned size
~~~~~~~~~~~~

The plan estimated about 50,000 standard cells. Flat synthesis at
``LIST_DEPTH`` 4 gives 70,116 cells (run 05), about 40% more, and neither the
function nor the depth is changed to approach the estimate. The hierarchical
synthesis of run 01 shows where the cells are.

.. list-table:: Cells per unit, hierarchical synthesis of run 01 at W 39
   :header-rows: 1

   * - unit
     - cells
     - flops
     - planned cells
   * - ``u_front``
     - 50,251
     - 4,706
     - 28,000
   * - ``u_merge``
     - 15,705
     - 4,991
     - 8,000
   * - ``u_store``
     - 4,095
     - 0
     - 2,000
   * - ``u_pattern``
     - 3,269
     - 563
     - 10,000
   * - others
     - 6,768
     - 1,649
     - 5,500

The front end's eight presorters and running lists and the merge's band-end
serialization and word buffering take the excess, which the plan did not count.
The pattern unit is smaller than planned. The size check's ceiling stands.

No word accepts more than four patterns. Two accepted patterns differ by a
codeword that lies within the eight ranked positions, so they differ in at
least four of them, and an exhaustive search of the pattern table finds no
family of five such patterns (the largest are {1 8, 2 7, 3 6, 4 5} and
{1 2 6, 1 3 5, 2 3 4} with 7 or 8). Depths 5 and 6 therefore decode exactly as
depth 4 and only add area, so the choice is between 3 and 4.

Schedule
--------

The core runs in slots of 64 cycles, counted by a cycle counter that starts at
the end of the core reset. A slot is one half-iteration of one block: eight
bands, each of eight tiles on eight consecutive cycles, one tile a cycle.

Input and decode start
~~~~~~~~~~~~~~~~~~~~~~

Times in the schedule count rising edges of ``clk``, and cycle ``t`` is the
cycle that begins at edge ``t``. A block arrives as 512 beats on consecutive
cycles. Beat 0 carries ``llr_start``. Let ``F`` be the edge that samples beat 0
into the input register. The block's decode start ``D`` is the first slot
boundary (the edge that ends a slot) at or after ``F + S0`` with ``S0 = 512``,
so that ``D = F + 512 + J`` with ``J`` from 0 to 63. The block decodes with the
table set that the core holds before edge ``D``. Because ``S0`` is 512, every
beat of the block is in before its decode starts: a block that is dropped at
the input never starts decoding, and the region of the tile store advances only
after a block's 512th beat.

Consecutive decode starts are at least eight slots apart, because ``D`` and the
previous ``D`` are slot boundaries more than 448 cycles apart.

Slot patterns
~~~~~~~~~~~~~

A block decodes in one of two slot patterns relative to its ``D``:

.. list-table::
   :header-rows: 1

   * - pattern
     - slots of half-iterations 0 to 7
     - used when
   * - A
     - 0, 2, 4, 6, 9, 11, 13, 15
     - every other case
   * - O
     - 1, 3, 5, 7, 9, 11, 13, 15
     - the previous block is still decoding and its ``D`` is an odd number of
       slots earlier

The previous block, at least eight slots earlier, holds only its slots 9, 11,
13 and 15, which fall on the other parity, so two blocks never meet in a slot.
Back-to-back blocks are eight slots apart, take pattern A, and keep the engine
busy in every slot. Both patterns end in slot 15, so the last half-iteration of
every block starts at ``D + 960``.

Tile order within a band
~~~~~~~~~~~~~~~~~~~~~~~~

In cycle ``k`` (0 to 7) of band ``b`` the front end reads bank ``k mod 4``. In a
row half-iteration it reads tile ``(b, c)`` with ``c = ((k - b) mod 4) + 4 *
(k div 4)``. In a column half-iteration it reads tile ``(r, b)`` with ``r = ((k
- b) mod 4) + 4 * (k div 4)``. The lower tile of each bank's pair is read
first. The position ``k`` of tile ``(0, c)`` in column band ``c`` is therefore
``c mod 4``.

Pipeline and fixed offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~

"Read in cycle t" means that a macro's inputs are stable in cycle ``t`` and
are taken at the clock edge that ends it. The read data appears in cycle
``t + 1``, after the 218 ps access time, passes the bank multiplexer and is
taken into the front end's slice registers at the end of cycle ``t + 1``.

.. list-table::
   :header-rows: 1

   * - offset
     - value
     - meaning
   * - ``S0``
     - 512
     - least distance from beat 0 to the decode start
   * - ``W``
     - 31
     - the merge writes a tile in cycle ``t + W`` when the front end read it in
       cycle ``t``
   * - ``R_out``
     - 1,020
     - output buffer tile ``n = 8r + c`` is read in cycle ``D + R_out + 8n``
   * - output delay
     - ``63 - J``
     - cycles added after the output buffer, so every block has the same latency
   * - ``L``
     - 1,600
     - cycles from the sampling edge of ``llr_start`` to that of ``dec_start``

The band's eight word results leave the pattern unit from about 20 to 27
cycles after the band's first read, and the merge needs all eight before it
writes the band's first tile, so the datapath allows no ``W`` below 30. ``W``
is 31, the least that is not a multiple of 4, so the merge never writes the
bank that the front end reads, and the hard-decision delay is as short as it
can be. ``W + 7 = 38`` is within the 72 cycles that the requirements allow
from a band's first read to its last extrinsic write.

``R_out`` follows from the output buffer's two hazards:

* Tile ``(0, c)`` is written by half-iteration 7 at ``D + 960 + 8c + (c mod 4)
  + W``, at most ``D + 994 + 8c``, and is read at ``D + R_out + 8c``. It must
  be written first, so ``R_out >= 995``.
* The next block writes tile ``(r, c)`` no earlier than ``D + 512 + 960 + 8c +
  W = D + 1503 + 8c`` and this block reads it by ``D + R_out + 448 + 8c``, so
  ``R_out <= 1054``.

``R_out = 1,020`` (slot 15, phase 59, plus one cycle) leaves 25 cycles against
the first hazard and 34 against the second. The latency is then ``L = 512 + J
+ R_out + 3 + (63 - J) + 2 = 1,600``, counting the distance to the decode start,
the output buffer read, the serializer register, the entry into the output
delay, the delay itself, and the output register with the next edge, which
samples its ``dec_start``.

Each band's last extrinsic tile is written ``W + 7 = 38`` cycles after its
first read. The next half-iteration of the same block starts at least two slots
(128 cycles) after its first band, so it always reads tiles that have been
written.

Dropped blocks
~~~~~~~~~~~~~~

A start during a block's beats drops that block and begins a new one with the
new beat 0. A cycle without ``llr_valid`` before beat 511 drops the block, and
the beats that follow are ignored until the next start. A dropped block adds
one to the dropped-block counter, writes nothing that a later block reads,
keeps its region for the next block, and is never decoded. A block with all
512 beats is decoded, and nothing can cancel it but a core reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - word
   * - channel store, banks 0 to 3
     - ``fakeram7_64x256``, one read-write port
     - one tile of channel LLRs
   * - extrinsic store, banks 0 to 3
     - ``fakeram7_64x256``
     - one tile of extrinsic values
   * - output buffer
     - ``fakeregfile_64x64``, one read and one write port
     - one tile of decisions

Position ``(i, j)`` of a tile is bits ``4(8i + j) + 3`` to ``4(8i + j)`` of a
store word and bit ``8i + j`` of an output buffer word. Tile ``(r, c)`` of a
block is in bank ``(r + c) mod 4`` at address ``16 * region + 2r + (c div 4)``.
The region is the count of complete blocks modulo 4. Up to four blocks are
alive at once (two decoding, one waiting for its decode start, one loading).
Block ``k + 4``, the next user of block ``k``'s region, writes its first tile
at least ``2048 - 575 = 1473`` cycles after block ``k``'s decode start, and
block ``k`` reads its region until ``D + 1023``.

Ports never meet by construction:

* The front end reads both macros of bank ``t mod 4`` in cycle ``t``.
* The merge writes the extrinsic macro of the tile read in cycle ``t - W``,
  which is bank ``(t - W) mod 4``, never ``t mod 4``.
* The input assembler keeps the last eight beats and writes a whole channel
  tile into its bank in the cycle of the tile's last beat or the next one,
  whichever the front end leaves free. The front end reads a bank once in four
  cycles, so one of the two is always free. Two whole tile buffers would cost
  about 2,600 cells more.

Half-iteration 0 takes ``e = 0`` and does not enable the extrinsic macro, so a
region needs no clearing. Half-iteration 7 writes the output buffer at the
tile's address ``8r + c`` instead of the extrinsic macro.

The kit ships an empty stub for ``fakeram7_64x256`` and a model with other
ports for ``fakeregfile_64x64``, so the project has its own simulation models
of both, read ``rd_out`` one cycle after the read, with a write that replaces
the word.

Units
-----

One module per file. SRAMs, clock gates and synchronizers are used only
through wrappers.

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``tpd``
     - top level, clock gates, reset synchronizers
   * - ``tpd_input``
     - beats into tiles through a history of the last eight beats, channel
       write, drop detection
   * - ``tpd_control``
     - cycle counter, slots, decode starts, patterns A and O, regions, bank
       rotation, addresses, per-block tables, latency timing
   * - ``tpd_store``
     - four banks of two macros, bank clock gates, bank read multiplexer
   * - ``tpd_front``
     - 64 position slices (slice registers, a-priori values), syndromes, eight
       least-reliable sorters
   * - ``tpd_sorter``
     - one word's two running lists of eight least-reliable positions
   * - ``tpd_pattern``
     - 32 pattern tests, list of ``LIST_DEPTH``, competitors and ``e'``
   * - ``tpd_merge``
     - 64 position slices, hard-decision delay, write data
   * - ``tpd_output``
     - output buffer, serializer, output delay
   * - ``tpd_regs``
     - APB3 registers in the pclk domain, core counters, handshakes
   * - ``tpd_sram_64x256``, ``tpd_regfile_64x64``, ``tpd_clock_gate``,
       ``tpd_sync``, ``tpd_reset_sync``
     - wrappers

Datapath contract
~~~~~~~~~~~~~~~~~

``tpd_front``, ``tpd_pattern`` and ``tpd_merge`` form the tile datapath. The
control drives it with one tile a cycle and knows every address, so the
datapath carries no addresses. In the cycle after the read (``t + 1``) the
front end receives:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``tile_valid``
     - 1
     - a tile is on the read bus
   * - ``tile_first``
     - 1
     - first tile of a band
   * - ``tile_index``
     - 3
     - the tile's place in the band's words (``c`` in a row band, ``r`` in a
       column band), the high three bits of its positions
   * - ``tile_column``
     - 1
     - column half-iteration
   * - ``tile_zero``
     - 1
     - half-iteration 0: take ``e = 0``
   * - ``tile_last``
     - 1
     - half-iteration 7: write decisions
   * - ``tile_alpha``, ``tile_beta``
     - 5, 3
     - the block's ``alpha[h]`` and ``beta[h]``
   * - ``read_channel``, ``read_extrinsic``
     - 256 each
     - the tile from the bank multiplexer

The merge drives registered outputs in cycle ``t + W``: ``merge_valid``,
``merge_last``, ``merge_extrinsic`` (256 bits, the store word of ``e'``) and
``merge_decision`` (64 bits, the output buffer word of ``d``). The pattern
unit drives ``word_valid``, ``word_flips`` (2 bits) and ``word_empty`` once for
each word, for the counters. The tile parameters are the same for the eight
tiles of a band, and a band's tiles always come on eight consecutive cycles.
The channel store never holds -8, because the input assembler reads it as -7.
The datapath clocks run without a break from a band's first read to its last
write, and only valid bits are reset, so data outputs are unknown until the
first valid result after power-up.

Inside the datapath, the front end gives the merge each tile's 64 hard
decisions two cycles after the slice registers, and gives the pattern unit one
word a cycle: its eight ranked keys, its syndrome and the band's parameters.
Each sorter's two lists are complete 12 and 13 cycles after the band's first
read, and a shared final merge in the front end then passes one word a cycle.
The pattern unit gives the merge, for each word, the eight ranked positions,
the best entry's flips, and each position's ``e'`` where it has a competitor.

Slice registers
~~~~~~~~~~~~~~~

The front end's first registers, ``channel_slice[255:0]`` and
``extrinsic_slice[255:0]`` in ``tpd_front``, take the bank multiplexer's output.
They are the registers that the slice placement script places, bit ``4q + k``
of each at the site of position ``q`` and bit ``k`` facing the bank data pins.

The merge's store word ``merge_extrinsic[255:0]``, which the extrinsic banks
write, is left to the placer. Run 07 placed it with the same script, bit
``4q + k`` at position ``q`` in the four rows beyond the extrinsic read slice.
The merge gate's branch of the clock tree then stretched across the whole
channel to reach it, and the skew inside that branch gave a hold slack of
-50.7 ps at global route on the store word's scan inputs, against +23.7 ps
with the placement estimate after the tree, from about 90 ps of skew between
two of its flops. Its write data pins lie in the two pin channels, so the word
gains little from the slice order.

Clocks, resets and crossings
----------------------------

``clk`` runs at 1.0 GHz in mode func and ``pclk`` at 100 MHz, asynchronous to
it. In mode shift both run at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Each reset is captured asynchronously by a first stage with an asynchronous
clear, which catches a pulse of any width, and then passes two more stages of
its own clock, so that it both asserts and releases synchronously. Registers
take the synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset, and the asynchronous edge of a reset never reaches a D
input of running logic. ``test_mode`` bypasses the synchronizers.

A core reset alone drops every block in flight, clears the counters and the
output, returns the core's tables to the defaults, and ignores llr beats until
it ends. An APB reset alone returns the staging registers to their defaults and
leaves STATUS, COMMIT_BLOCK, the counters, the committed set and the core's
tables as they are, so the core goes on decoding with the set it holds. The
pclk domain holds a copy of the core reset, made by the same three-stage scheme
from ``rst_n``.

Table writes go to staging registers in the pclk domain. A commit copies them
to a committed set in the pclk domain and sends that set to the core in one
request and acknowledge handshake. The committed set is held stable during the
handshake and changes only at a commit. It returns to the defaults only while
the register file sees both resets, so that neither reset alone loses it.
Whenever a core reset ends, the pclk side sends the committed set again, so the
core never decodes with tables that software did not choose. The resend is
complete within about six pclk periods, far less than the 512 cycles before the
first block's decode start. A block decodes with the set in force at its decode
start.

Counters cross by a snapshot handshake during which ``apb_ready`` is held low.
A counter read during a core reset is refused with ``apb_slverr``, and one
whose handshake a core reset cuts ends with ``apb_slverr`` unless its answer
was already registered. In release 1.1 a clear flag travels beside the counter
select as data qualified by the same request, and the core clears the selected
counter in the cycle in which it copies it. A clearing read whose copied value
does not reach software sets STATUS bit 2. Every crossing is a synchronizer
or data qualified by one, bounded by ``set_max_delay`` of one core period.

Integrated clock gates (``ICGx1`` behind ``tpd_clock_gate``, test enable on
``scan_en``) sit on each bank's two macros, on the merge registers, and on the
front end and pattern registers while no block is decoding. Every functional
gate enable is forced on during reset, so the registers behind a gate take the
synchronous reset. The macro clock pins hang on an early branch of the tree,
about 60 ps ahead of the registers, so that the 50 ps hold of the macro inputs
needs no delay buffers and the read paths gain the same time.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west, sized from the
synthesis so that standard cells plus macros fill 52% of the core. With 8,883
um2 of cells and 12,683 um2 of macros the core is 287.98 x 143.91 um, the
center channel 50.3 um high and the east region 99.0 um wide (placement run
04). The outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1

   * - region
     - content
   * - west strip, about 12 um
     - llr pins, input registers, ``tpd_input``
   * - north row, flush with the core edge
     - the four channel macros, in two pairs whose pin edges face each other
       across a pin channel of about 20 um
   * - south row, flush with the core edge
     - the four extrinsic macros, in the same arrangement
   * - center channel, about 50 um high
     - the 64 position slices of ``tpd_front`` and ``tpd_merge`` in position
       order, then the sorters
   * - east region, about 99 um
     - ``tpd_pattern``, ``tpd_output`` with the output buffer and the dec pins,
       and ``tpd_regs`` under the APB and scan pins of the north edge

The macros keep their pin edges vertical (R0, MY, MX, R180), because their pins
are horizontal M4 shapes on one edge. Each pin channel serves two banks, so the
bank choice is one 2:1 at the pin channel and one 2:1 before the slice
register.

Power and layers
----------------

Signals use M2 to M7. M8 and M9 belong to the parent, so the block's grid ends
at M7 with M1 and M2 rails and M5, M6 and M7 straps, and its supply pins are
the M7 straps. Feed points for the drop analysis are on M7 where the parent's
M8 straps cross. Each 64x256 macro counts 3 mW and the output buffer 1 mW, and
the static drop stays within 3% on each rail. LVT is the base flavor, SLVT is
kept to at most 25% of cells, and flops and clock buffers are LVT.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - macro read to slice register
     - 218 ps access plus 10% for the typical-only view, about 150 ps of wire
       and two 2:1 choices, setup and 30 ps uncertainty: about 500 ps of 1,000
   * - sorter loop
     - two compare-exchange levels on an 11-bit key per register stage, two
       running lists per word in a loop of two register stages
   * - llr input
     - 400 ps outside, 600 ps inside to the first register at the west edge
   * - decision output
     - 500 ps outside, 500 ps inside from the last register at the east edge
   * - APB
     - 4.5 ns outside on each side of a 10 ns period
   * - crossings
     - ``set_max_delay`` 1.0 ns, hold false
   * - clock tree of ``clk``
     - insertion at most 450 ps at SS, skew between register clock pins at
       most 100 ps at SS, macro clock pins 35 to 85 ps ahead of the
       registers' mean arrival at SS
   * - cell mix
     - SLVT at most 25% of the standard cells, fill and taps aside

Verification data
-----------------

The reference model and its vector generator write test cases to
``tests/cases``. A case ``NAME`` is a set of text files read with
``$readmemh``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``NAME.llr.hex``
     - 512 lines of 8 hex digits per block, the llr_data beats in order
   * - ``NAME.dec.hex``
     - 512 lines of 2 hex digits per block, the expected dec_data beats
   * - ``NAME.count.hex``
     - two lines of 8 hex digits per block: the block's corrected bits, then
       its empty lists
   * - ``NAME.table.hex``
     - 16 lines: ``alpha[0..7]`` then ``beta[0..7]``, 2 hex digits each

The generator (``model/generate.py``) writes every case from a fixed seed, so a
second run reproduces the files exactly. Channel LLRs are ``sat4(round(0.5 *
2y / sigma^2))`` of BPSK over AWGN at the code rate 3249/4096. Payload bit
``k`` sits at row ``P[k div 57]`` and column ``P[k mod 57]``, where ``P`` lists
the 57 payload positions in ascending order.

.. list-table::
   :header-rows: 1

   * - case
     - blocks
     - tables
     - list depth
   * - ``awgn``
     - 16, two each at Eb/N0 3.0 to 5.0 dB
     - defaults
     - 4
   * - ``awgn_s1``
     - the same 16
     - ``alpha`` all 8, ``beta`` all 7
     - 4
   * - ``awgn_d3``, ``awgn_d5``, ``awgn_d6``
     - the same 16
     - defaults
     - 3, 5, 6
   * - ``directed``
     - 6: all zero, saturated with -8 codes, equal reliabilities, four-entry
       lists with metric ties, empty lists, all-zero LLRs
     - defaults
     - 4
   * - ``directed_d3``, ``directed_d5``, ``directed_d6``
     - the same 6
     - defaults
     - 3, 5, 6
   * - ``directed_sat``
     - 1, a-priori saturation
     - ``alpha`` all 31, ``beta`` all 7
     - 4
   * - ``directed_round``
     - 1, rounding ties of both signs
     - ``alpha`` all 4, ``beta`` all 3
     - 4
   * - ``strong``, ``strong_d3``, ``strong_d5``, ``strong_d6``
     - 8: five AWGN blocks at 2.5 to 4.0 dB whose decisions depend on bit 4 of
       ``alpha``, one block with a competitor 64 above the best entry, and two
       blocks that flip three positions of every word in every half-iteration
     - ``alpha`` 16, 31, 31, 24, 28, 20, 31, 16 and ``beta`` 7, 7, 5, 5, 6, 6,
       7, 7
     - 4, 3, 5, 6
