# Sillimanite-TPD decoder

The Sillimanite-TPD decoder is a soft-output list decoder for a 64 x 64 turbo
product code built from extended Hamming (64,57) rows and columns. It decodes
one 4,096-bit block every 512 cycles with four full iterations, which is about
6.3 Gb/s of payload at 1.0 GHz, and every block leaves exactly 1,600 cycles
after it entered. Each word is decoded by syndrome tests of 32 noise patterns
over its eight least-reliable positions, in order of summed reliability rank,
and a list of the four best codewords gives the soft output. The block is
hardened flat in ASAP7 with nine SRAM macros, LLRs entering on the west edge
and decisions leaving on the east edge. Release 1.1 is release 1.0 with ECO 1,
which adds read-and-clear aliases of the four event counters as a gate-level
patch of release 1.0's routed database.

![Final layout](runs/layout.png)

The picture (drawn by `scripts/layout_picture.py`) shows the final database
of run 10 with the standard cells coloured by unit: the four channel macros
along the north edge and the four extrinsic macros along the south edge, each
row in two pairs facing a hatched pin channel, the front end's slice registers
in a row along each macro row, the front end and its sorters in the center
channel, and the pattern unit, merge, output buffer and registers in the east
region. Gates carry no unit in their flat names, so each takes the unit of the
registers it feeds, which the script works out from the wiring.

## Targets and results

Run 10 is `make signoff` on a clean checkout of commit 1f872f7 with an empty
build folder (record in `runs/10_release.rst`), and run 11 repeated it at
commit 200b99a on a machine with no earlier build, with every figure below
the same (record in `runs/11_release.rst`). Its sign-off ends
SIGNOFF PASS, with 31 checks passed and three not applicable (frozen, antenna and levels), and `signoff run signoff/tpd.toml --release` on the same build ends SIGNOFF PASS as well. `make check-own` passes all six of the project's own checks.
Each figure below names the run that made it (records in `runs/`). Paths
through the SRAM macros rest on the macros' typical-only Liberty view at every
corner, and their figures are estimates; the worst setup and hold paths of
run 10 pass no macro.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, extracted | 1.0 GHz, setup slack not negative | +4.1 ps, met in both modes at every corner | 10 |
| hold, mode func | not negative | +2.1 ps at FF, met | 10 |
| hold, mode shift | not negative | +2.1 ps at FF, met | 10 |
| removal and recovery | not negative | met; mode shift holds both resets inactive, as the tester does | 10 |
| slew, capacitance | 320 ps, Liberty's limits | met | 10 |
| a buffer on every port | every port that switches | met, the scan ports included | 10 |
| clock tree of `clk` | insertion at most 450 ps, skew at most 100 ps, macros 35 to 85 ps early, at SS | 430.4 ps, 55.4 ps, 49.9 to 79.2 ps, met | 10 |
| port registers near the clock's mean arrival | sign-off's clocks check | met | 10 |
| hold left on the port paths | a few ps for the parent's flat timing | +2.1 ps at FF from `llr_data[19]` in the sign-off, at least 16.8 ps on the other port groups in `make port-report` (run 09) | 10 |
| global route | no overflow | 0 on every layer | 10 |
| detailed route and DRC | no violation | met; the router reported none, and the ECO stage mends the one M4 spacing that its full check found | 10 |
| LVS | every pin on its net | met | 10 |
| static IR drop | the block's share of the specification's 3%, at most 2.2% per rail, fed at the parent's M8 crossings and held by the sign-off's `ir` check | 1.91% on `VDD` and 1.69% on `VSS`, the `ir` check passed at 2.2% (runs 15 and 16); the same in runs 09 and 10 | 16 |
| power | | 89.2 mW at the specification's workload | 10 |
| throughput | one block every 512 cycles | 512 | bench `+test=workload` |
| latency, first beat in to first beat out | fixed, at most 1,700 | 1,600 in every run, spread 0 | bench, all runs |
| decisions | bit-exact with the model | 11 of 11 bench runs pass, also on both netlists (gatesim) | 10 |
| equivalence | final netlist equal to synthesis and RTL | proved (equiv and rtl) | 10 |
| cells | about 70,000 planned, 150,000 size ceiling | 68,989 after synthesis | 10 |
| die | 43,300 to 43,400 um2, fixed at the RTL freeze | 43,358 um2 | 10 |
| utilization | 52% at the start | 51.8% at the start, 56% routed | 10 |
| SLVT share | at most 25% of cells | 4.8% | 10 |
| scan chains | at most 1,000 flops | 12 chains of at most 888, each flushed by the scan shift simulation | 10 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 10 |
| coverage | 90% of lines and branches | met | 10 |
| hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC | built and checked; LEF and Liberty committed under `views/` | 10 |

## Release 1.0

Release 1.0 is commit 200b99a, at which the release runs below were made. It
differs from commit 1f872f7 of run 10 only in the stage keys, which now hold
the tool versions and the kit's digest. The commits after it change only the
README and the run records. It hands over the GDS, the LEF abstract, the netlist, the SDC of both
modes, the slice placement script and the reference model, with Liberty at
SS, TT and FF and the SPEF, all built by `make views` (see the integration
notes). The LEF abstract and the three Liberty files under `views/` were
written by run 09, and runs 10 and 11 built them again byte for byte; the sign-off's
rebuilt check compares them with the ones just built.

What ran on the release, on a clean clone of commit 200b99a with an empty
build folder (run 11, which took 113 min 43 s to the end of the sign-off):

- `make signoff`: SIGNOFF PASS, 31 checks passed, not applicable frozen (the
  configuration freezes nothing), antenna (the kit has no antenna rules) and
  levels (no hardened block among the macros). `make check-own` printed
  "check-own: PASS, all 6 checks", the rebuilt check passed 4 of 4 and the
  record check found all 19 figures equal to those of run 09 in
  `runs/signoff.csv`.
- `make views`: VIEWS PASS on the abstract and the three Liberty views.
- `signoff run signoff/tpd.toml --release`: SIGNOFF PASS, 31 checks passed,
  with the same three not applicable.

What is signed off: the block at commit 200b99a, by the sign-off command's
verdict SIGNOFF PASS under the release bars. Paths through the SRAM macros
rest on their typical-only Liberty view and are estimates, as the integration
notes say. What was not run: the DRC deck on the whole die. The sign-off runs
it on 90 of the die's 450 windows; six more draws (`--seed` 1 to 6) on run
09's build after the same wire edit passed as well, which leaves windows that
no draw has covered.

## Release 1.1

Release 1.1 is release 1.0 with ECO 1. ECO 1 adds the clearing aliases
CORRECTED_BITS_CLEAR, EMPTY_LISTS_CLEAR, DROPPED_BLOCKS_CLEAR and
DECODED_BLOCKS_CLEAR at 0x030 to 0x03C, and STATUS bit 2, which reports a
clearing read whose counter was cleared but whose value reached no one: one
that an APB reset abandons, that the requester withdraws or that a core reset
refuses after its request went out. Only a served read of STATUS clears the
bit, or a core reset that the register file sees at four successive `pclk`
edges. A waiting counter read that the requester withdraws sends no request
and never completes (the interface document, sections Counters and Clearing
reads). Ports, pins, outline,
placement and clock tree of release 1.0 stay, and so do its RTL, bench,
`design.json`, constraints and flow, so `make signoff` still builds release
1.0's database first.

The change is made as an ECO. `eco/eco1.patch` changes `rtl/tpd_regs.sv`, the
bench and `design.json` in a copy under `build/eco1/src`. `eco/eco1_edit.tcl`
maps the patch logic of `eco/eco1_patch.sv` to cells and joins it to release
1.0's final database at points that it finds by query, places the new cells in
free sites beside the logic they join and stitches the new registers into
their scan chains. `eco/eco1_route.tcl` takes the clock nets' non-default
rules and tapers off, runs the global router for the changed nets with every
other net keeping release 1.0's guides, and runs the detailed router on the
whole database in a session of its own for each attempt; it then fills and
writes the final database. The records are `runs/12_eco1.rst`,
`runs/13_eco1_route.rst`, `runs/14_eco1_whole_route.rst` and
`runs/15_eco1_mend.rst`.

Scripts and patches that the current ECO no longer uses stay in `eco/retired`,
outside the build and CI, each to be run from a checkout of the commit that
used it. `eco1_unmended.patch` and `eco1_patch_unmended.sv` are ECO 1's RTL and
gate patches before the mend of its clearing reads, as `eco/eco1.patch` and
`eco/eco1_patch.sv` at commit a637fdc (run 14). `eco1_route_scratch.tcl` and
`held_nets.py` are the route stage of commit 9b2a99e (run 13), which routed
the changed nets in a scratch session with the other nets held.

| database | configuration | name | what it signs off |
|---|---|---|---|
| `build/flow/8_final.odb` | `signoff/tpd.toml` | tpd | release 1.0 |
| `build/eco1/8_final.odb` | `signoff/tpd_eco1.toml` | tpd-eco1 | release 1.1: the ECO's database against the patched RTL, with the same locked limits, a `[frozen]` table that starts from release 1.0's final database, and goals on the size of the change |

Release 1.1 is the design at commit 05afe63. Run 15 (record in
`runs/15_eco1_mend.rst`) built release 1.0 into an empty build folder on this
machine and ECO 1 with the mend of its clearing reads on it. The ECO's edit
added 282 cells and gave 418 nets to route again, and its route ended with no
violation from the router. Run 16 (record in `runs/16_eco1_signoff.rst`) ran
`make signoff SIGNOFF_FLAGS=--record` at commit 05afe63 in that build folder,
where every stage found its key unchanged. It ended "signoff: PASS, both
sign-offs and the own checks of both final databases", with SIGNOFF PASS on
tpd (30 checks passed) and on tpd-eco1 (31 passed), and `make check-own` and
`make eco1-check-own` passing all six checks each. Both `--release` runs
ended SIGNOFF PASS as well. Run 16 did not rebuild the stages from an empty
folder.

| target | specification | measured on the ECO's database | run |
|---|---|---|---|
| setup at SS, both modes, every corner | not negative | +4.05 ps | 16 |
| hold at FF, both modes | not negative | +2.21 ps | 16 |
| equivalence with the patched RTL's synthesis, and with the RTL | proved | equiv 6 of 6, rtl 6 of 6 | 16 |
| routing and DRC | no violation | none from the router; the routing check found no open, short or rule violation on 77,797 nets, and the DRC deck passed on its 90 windows | 16 |
| static IR drop | at most 2.2% per rail, held by the `ir` check | 1.91% on `VDD`, 1.69% on `VSS`, passed | 16 |
| power | | 89.24 mW at the specification's workload | 16 |
| bench on the patched RTL | 12 of 12 runs | 16 of 16 items, the `clear` run among them | 16 |
| gatesim on both netlists | every run | 24 of 24 | 16 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 16 |
| coverage | 90% of lines and branches | met | 16 |
| fault: the counter event of the clearing cycle dropped | fails the bench | failed the `clear` run with 57 errors | 16 |
| frozen figures | cells_added at most 282, cells_moved 0, nets_rerouted at most 800 | 282, 0, 535 | 16 |
| clock tree of `clk` at SS | as release 1.0 | 430.5 ps insertion, 54.4 ps skew, macros 50.1 to 79.4 ps early | 16 |
| views | LEF and Liberty at SS, TT and FF, checked | VIEWS PASS, the LEF equal to release 1.0's | 15 |
| own checks | six of six | `make eco1-check-own` passed all six | 16 |

CI runs the ECO's lock, design, bench and mutants on every landing. The
ECO's LEF abstract and Liberty views in `views/eco1` are those of run 15, copied from its build, and the
integration notes give the Liberty arcs that moved.

## RTL freeze

The RTL was frozen at commit c58f05e. One change came after the freeze, at
commit 43fd8bc: `tpd_front` gives each group of eight slices its own kept copy
of the alpha register. Run 05 missed setup at SS by 46.4 ps on 51 endpoints,
every one behind the single `slice_alpha` register that fed the alpha multiply
of all 64 slices across the channel, and buffering that net in the flow could
not recover the time. The change adds 35 flops and leaves the schedule,
latency and function as they were. Bench, coverage, mutants, gatesim and the
equivalence checks ran on it again in the sign-off run of run 08; bench,
coverage and mutants had passed on it before (28 of 30 and 20 of 20 mutants,
the same two survivors).

Synthesis of the frozen RTL gives 8,883.0 um2 of standard cells
and 12,682.9 um2 of macros (eight `fakeram7_64x256` and one
`fakeregfile_64x64`), both by their LEF footprints, as the floorplan stage of
run 05 reports them. At 52% starting
utilization and an aspect ratio of 2:1 this gives a core of 287.98 x 143.91 um
and, with 2.16 um of core spacing on each side, a die of 292.323 x 148.322 um,
which is 43,358 um2. This outline is fixed from here on, and the sign-off
holds it as a goal between 43,300 and 43,400 um2.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD, Yosys with its built-in `read_slang`, OpenSTA, Verilator
5.046, Icarus Verilog, KLayout, Python 3 and OpenROAD-flow-scripts at
`$FLOW_HOME`. The build folder `build/` is made on first use and is never
committed.

The ECO's commands follow. Its stages are keyed like the release's, and they
run again whenever the release's final stage gives a different database.

| command | what it does |
|---|---|
| `make eco1-source` | copies `rtl/`, `tb/` and `design.json` to `build/eco1/src`, applies `eco/eco1.patch` and points the copy's `design.json` at the copied sources |
| `make eco1-synth` | synthesizes the patched RTL as release 1.0 was synthesized, into `build/eco1/1_synth.v`, which the equivalence check compares with the ECO's netlist |
| `make eco1` | the gate-level patch and its placement on `build/flow/8_final.odb`, then the route of the changed nets, giving `build/eco1/8_final.odb`, `.def`, `.v` and `.spef` |
| `make eco1-gds` | streams the ECO's final DEF to `build/eco1/8_final.gds` |
| `make eco1-views` | the hand-off views of the ECO's database in `build/views/eco1`, with their check |
| `make eco1-check-own` | the six own checks of `make check-own` on the ECO's final database, against release 1.0's slice sites, with the four-state simulation on the patched RTL |
| `make eco1-test` | lock, design, bench and mutants of `signoff/tpd_eco1.toml` on the patched sources |

`make views` writes the ECO's views as well. `make signoff` builds release 1.0
and runs its own checks and its sign-off, then builds the ECO and runs its own
checks and `signoff run signoff/tpd_eco1.toml`, and fails at the end if any of
these failed. The reports are in `build/signoff/tpd` and `build/signoff/eco1`.

The test command is `make ci`. It runs the model's self-checks, then
synthesis and the flow through placement, then
`signoff run signoff/tpd.toml --only lock,design,bench,coverage,mutants,placement,goals`
on the placed database (the goals need the die area, which placement gives),
the project's flow and floorplan checks on the placed database, and
`signoff run --early` on it. It ends with `make eco1-test`, the lock, design,
bench and mutants of the ECO's configuration on the patched copy of the
sources. The ECO's layout needs release 1.0's routed database, which CI does
not build, so CI neither places nor routes the ECO, and the ECO's layout is
signed off only by `make signoff`. It takes about 15 to 25 minutes on this
machine: a dry run of `.ci/run` on a clean clone of commit 40e58b4 with an
empty home folder printed "ci: 6 passed, 0 failed" after 18 min 12 s, with
the ECO's sign-off running beside it.

The runs of this repository used these tool versions. From run 11 on, the
versions of OpenROAD and Yosys are part of the stages' keys.

| tool | version |
|---|---|
| `signoff` | 1.6d |
| OpenROAD | 26Q2, with OpenSTA 3.1.0 |
| Yosys | 0.69+post |
| Verilator | 5.046 |
| Icarus Verilog | 13.0 |
| KLayout | 0.30.8 |
| Python | 3.11.7 |

| command | what it does |
|---|---|
| `make test` | lock, design, bench, coverage and mutants through `signoff` |
| `make test-placed` | the same with the placement and the goals, on the placed database |
| `make model-check` | the reference model's self-checks |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth floorplan scan place cts route eco final gds` | the flow, each stage from the previous one in `build/flow` |
| `make global-route` | a trial global route of the placed database |
| `make check-flow check-floorplan check-slice check-scan check-xcheck` | the project's own checks on the placed database |
| `make check-own` | the project's own checks on the final database |
| `make clock-report` | insertion delay and skew of the tree, after the tree and after extraction |
| `make early` | `signoff run --early` on the placed database |
| `make port-report` | worst setup and hold slack of the port paths at SS, TT and FF on the extracted final database |
| `make views` | the hand-off views in `build/views`: LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS and constraints, with their check |
| `make signoff` | the flow to the GDS, the views, `make check-own`, and the whole sign-off run; `SIGNOFF_FLAGS=--record` also rewrites `runs/signoff.csv` |

A stage of the flow runs again only when the content of what it reads changes:
its scripts, the constraints, the RTL, or the result of the stage before it.
The key of each stage is kept in `build/flow/keys`, so a fresh clone or a copied
build folder does not rebuild a stage whose inputs are the same. The key also
holds the versions of OpenROAD and Yosys and a digest of the flow's Makefile,
scripts and ASAP7 platform files under `$FLOW_HOME`, so a changed tool or kit
builds every stage again.

## Documents

The documents are in `doc/`. The *Sillimanite-TPD decoder specification* is
the design plan, with the code, the arithmetic, the schedule, the memories,
the units, the clocks and the floorplan. The *Sillimanite-TPD decoder
interface* gives the ports and registers and the outcome of every race at
them. The *Design review* keeps the plan review's findings with their fixes,
and the *Sillimanite-TPD decoder integration notes* give what the parent
design needs.

## Status

Closed: the specification and the review table, the bit-exact model and its
vectors, the RTL at full size with its one change after the freeze, the bench
with eleven runs, the mutant and coverage checks, the constraints by mode, the
crossings list, the whole flow from a clean checkout to the GDS with the slice
placement intact and an ECO stage on the routed database, setup and hold in
both modes at every corner, slew and port buffers, the clock tree budgets,
static drop fed at the parent's M8 crossings, the hand-off views at SS, TT and
FF with their check and the committed copies, the integration notes, routing
and DRC in the sign-off, and the
project's own checks on the final database, each seen to fail on a planted
fault in the sign-off run.

Release 1.1 adds ECO 1 with its patch, its bench run, its fault, its gate-level
edit, route and sign-off configuration, and its views. What stays open for
release 1.1:

- The detailed router, started in a new session on a routed database of this
  block, ignores the tapers of the clock trees' non-default rules at their
  pins and reroutes the trunks (run 12). The ECO's route takes those rules
  off the 22 clock nets first, so in release 1.1's database the clock nets
  keep release 1.0's wires but carry no non-default rule. The router's check,
  `drt::check_drc`, also marks about 900 false spots at the edges of its
  tiles in a new session, a net against itself (run 12); the ECO does not
  use that check.
- The first attempt of the ECO's detailed router stops on DRT-1231 at the
  scan enable pin of `u_front.second_slot[2][143]`, a net that the ECO does
  not change, and the route stage then takes that net's wires off and routes
  it again in a second attempt (runs 14 and 15). Why the pin has no access
  point in a new session is not settled.
- The route stage's line on the other nets that take the router's wires
  counts clock nets whose DEF entries list their pins in another order with
  the same wires (21 of 86 in run 14).
- The two timing groups of `rst_n` in the Liberty views come out in an order
  that depends on the machine. This machine writes release 1.0's order, and
  the committed views of release 1.0 are its own files again (run 14).
- Release 1.0's M4 spacing on `net9947` comes from two patches that none of
  the router's iteration reports names; whether the route stage added them
  after its last check there or never saw the supply landing is not settled.
  The ECO's router, in a new session, sees such landings as the DRC deck does.
- Release 1.1's sign-off and release runs (run 16) used run 15's build
  folder, so no `make signoff` of release 1.1 has yet started from an empty
  one. The DRC deck ran on its default draw of 90 of the die's 450 windows.
- The bench checks the longer counter waits after an APB reset only for a
  read set up at edge `k + 3` of a reset that one edge sampled. It drives no
  counter read set up at edge `k + 3` or `k + 4` after a `presetn` pulse that
  no `pclk` edge samples, so the five and four waits that the interface
  document gives for those reads (section Counters) are checked by no run.
- One change in the patched copy touches a run of release 1.0's bench: its
  `registers` run no longer lists 0x030 to 0x03C among the unmapped
  addresses. Release 1.0's own bench is unchanged.
- The bench's checks of an event in the cycle of a clearing copy do not pin
  which clk cycle counts an event at a port, which the interface document
  now gives (section Counters), and the abandoned clearing read that waits
  behind an earlier request was not arranged.
- STATUS bit 2 can report a loss that did not happen. A core reset that
  refuses an alias read after its request went out sets the bit, and a core
  reset that the register file sees at fewer than four successive `pclk`
  edges does not clear it, even when that reset came after the copy and so
  cleared the counter itself. A core reset at power-up must hold `rst_n` low
  over at least four rising edges of `pclk` for the bit to start at 0 (the
  integration notes, section Resets).
- The response register is set one cycle before the transfer completes, so a
  requester that drops `apb_sel` in that cycle sees `apb_ready` and the
  read's value for one cycle with `apb_sel` at 0. The bench's step for a read
  dropped at its completing edge allows this, and the other withdrawal steps
  require `apb_ready` and `apb_rdata` at 0 whenever `apb_sel` is 0.

What was left open at release 1.0, and still is:

- The ECO stage mends the one M4 spacing that the router's passes did not
  report (between `net9947` and the M4 landing of a VDD via stack at
  (132.30, 62.39) um) by a wire edit: the net's M3 jog moves one track east,
  where its via needs no patch. The edit names the net's wires as this route
  made them, so it applies only while the route stage gives the same wires; if
  they differ, the stage prints that it did not apply it and the sign-off's
  `drc` and `routing` checks show any spacing left. The cause and the trials
  are in `runs/10_release.rst`.
- Two mutants survive; both are equal in function to the design, with the
  reason in `runs/mutants.rst`.
- Weaknesses found on the way: the stage keys hold OpenROAD, Yosys and the
  flow's kit files, but not KLayout or the kit files outside the ASAP7
  platform folder; the
  ECO stage uses two commands of OpenROAD that are not in its manual
  (`est::set_parasitics_src`, `grt::add_net_to_route`), because the
  incremental global router fails on the routed database; the detailed router
  in a new session on this routed database sees about 900 spots on signal
  wires that neither its own passes in the route stage nor the sign-off
  report, and reroutes there, so an ECO that needs new wires is not clean on
  this block; the views are of mode func only and rest on the macros' typical
  view; the sign-off's timing gives the LLR input registers 2.1 ps of hold at
  FF where `make port-report` gave 6.0 ps on run 09, and no run found the cause of the
  difference; the DRC deck has run on seven draws of 90 windows, not on the
  whole die.
