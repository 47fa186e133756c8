Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and each finding was shown with a failing case. A
second reading of the plan against the requirements gave findings S1 to S3.
Every finding below was fixed in the specification. The last column names the
bench run (``+test=NAME``) or the flow run that exercises the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The last half-iteration is a column pass, so tile row 0 is spread over
       all eight bands. Starting the output once tile row 0 was written moved
       the start with the decode start modulo 4, and back-to-back blocks then
       overwrote tile row 7 while it was still being sent.
     - serious
     - The output buffer is read at the fixed offset ``R_out`` after the decode
       start, and the front end reads the lower tile of each bank's pair first.
       The margins are 25 cycles before the first read and 34 cycles before the
       next block's first write.
     - workload, gaps; RTL assertions on the output buffer hazards
   * - R2
     - At 400G over 64 engines a block arrives every 520 cycles on average. A
       start rule of 512 + 128k cycles dropped the blocks at 520, 1,040 and
       1,560 cycles, so most blocks were lost.
     - serious
     - Any start after the previous block's last beat is accepted. The decode
       start waits for the 64-cycle grid, the block takes pattern A or O by the
       parity of its distance in slots, and the output delay of ``63 - J``
       restores a fixed latency.
     - gaps (random gaps of 0 to 600 cycles, latency spread 0)
   * - R3
     - With ``alpha`` 4/8, ``c`` 3 and ``e`` -3, rounding the product gives
       ``3 + rnd(-1.5) = 1`` where the requirement rounds the whole sum to 2.
     - minor
     - ``a = sat6(rnd((8c + alpha * e) / 8))``, the whole sum rounded once.
     - reference model self-check; directed case
   * - R4
     - The tables need several APB writes. A decode start between them made a
       block decode with new alpha and old beta, a set that software never
       wrote.
     - serious
     - Staging registers, a commit that sends the whole set in one handshake,
       a busy bit and COMMIT_BLOCK, the first block decoded with the set.
     - commit
   * - R5
     - With tables programmed, a pulse of ``rst_n`` alone returned the core's
       copy to the defaults and every later block decoded wrongly.
     - serious
     - The pclk side sends the committed set again whenever a core reset ends.
     - core_reset
   * - R6
     - A counter read held ``apb_ready`` low, and a core reset before the
       request was passed on left the bus waiting for the whole reset.
     - serious
     - A pclk-domain copy of the core reset. A waiting or new counter read
       during a core reset ends at once with ``apb_slverr``.
     - core_reset
   * - R7
     - At power-up the enables of the datapath clock gates are unknown, so the
       registers behind them miss the synchronous reset.
     - minor
     - Every functional gate enable is forced on during reset.
     - four-state reset simulation (``scripts/reset_xcheck.sh``)
   * - R8
     - In a 268 x 134 um core the two macro rows and a 40 um channel left no
       north strip, and each 7.85 um pin channel had to pass about 790 nets
       over 503 tracks.
     - serious
     - Macro rows flush with the core edges, APB and scan pins over the east
       region, pin channels of about 20 um, and an outline sized from the first
       synthesis.
     - placement run 04: no overflow at global route on any layer
   * - R9
     - Four compare-exchange levels on an 11-bit key take 1,010 to 1,060 ps at
       the slow corner, more than the period.
     - serious
     - Two running lists per word, fed by alternate tiles, in a loop of two
       register stages, merged at the end of the band.
     - placed timing at SS (runs 02 and 04); the sorter paths are not among
       the worst
   * - R10
     - Presorting eight candidates per word per cycle takes about 19
       compare-exchanges, so the sorters alone fill the front end's first
       budget.
     - serious
     - The front end is budgeted at 28,000 cells and ``LIST_DEPTH`` is set from
       the first full synthesis.
     - cell count per unit at the first synthesis (run 01)
   * - R11
     - A grid drawn on M8 and M9 would use the parent's layers, and a parent
       strap at another pitch would short to it.
     - minor
     - The grid ends at M7 with its supply pins on the M7 straps.
     - sign-off routing and drop checks
   * - S1
     - The pclk copy of the core reset was asserted asynchronously into running
       APB logic. A fall of ``rst_n`` just before a ``pclk`` edge could reach the
       ready flop and not the error flop, so a waiting counter read completed
       with bad data and no error. ``presetn`` had the same fault during a
       commit.
     - serious
     - Every reset is captured by an asynchronous first stage and then passes
       two stages of its own clock, so it asserts and releases synchronously.
     - core_reset (counter read one pclk cycle before ``rst_n`` falls);
       sign-off crossings check of the reset scheme
   * - S2
     - Software staged part of a new set without committing, and a core reset
       alone then loaded a mixture of the staged and the committed sets. After
       an APB reset alone, a later core reset loaded the defaults.
     - serious
     - A committed set in the pclk domain, changed only by a commit and returned
       to the defaults only while both resets are asserted. It is the set sent
       again after a core reset.
     - staged_reset
   * - S3
     - Starts cut by other starts advanced the region. A full block after two
       aborted starts took the region of a block still being decoded and
       overwrote its channel LLRs.
     - serious
     - The region advances only after a block's 512th beat, and the decode
       start is at least 512 cycles after beat 0, so a dropped block never
       starts decoding.
     - drop (three blocks, then two cut starts and a full block)
