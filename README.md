# Sillimanite-TPD decoder

The Sillimanite-TPD decoder is a soft-output list decoder for a 64 x 64 turbo
product code built from extended Hamming (64,57) rows and columns. It decodes
one 4,096-bit block every 512 cycles with four full iterations, which is about
6.3 Gb/s of payload at 1.0 GHz, and every block leaves exactly 1,600 cycles
after it entered. Each word is decoded by syndrome tests of 32 noise patterns
over its eight least-reliable positions, in order of summed reliability rank,
and a list of the four best codewords gives the soft output. The block is
hardened flat in ASAP7 with nine SRAM macros, LLRs entering on the west edge
and decisions leaving on the east edge.

![Final layout](runs/layout.png)

The picture (drawn by `scripts/layout_picture.py`) shows the final database
of run 09 with the standard cells coloured by unit: the four channel macros
along the north edge and the four extrinsic macros along the south edge, each
row in two pairs facing a hatched pin channel, the front end's slice registers
in a row along each macro row, the front end and its sorters in the center
channel, and the pattern unit, merge, output buffer and registers in the east
region. Gates carry no unit in their flat names, so each takes the unit of the
registers it feeds, which the script works out from the wiring.

## Targets and results

The block is not signed off. Run 09 is `make signoff` from a clean checkout
with an empty build folder, whose stages up to the clock tree ran at commit
8fe949f and the rest at f63a50d, with the same inputs to the earlier stages
(record in `runs/09_release.rst`). At commit c16a341 its sign-off ends
SIGNOFF OPEN with every check passed but two, `drc` and `routing`, held open
by the rows of `signoff/pending` for one M4 spacing between `net9947` and the
M4 landing of a VDD via stack. `make check-own` passes all six of the
project's own checks. Each figure below names the run that made it (records
in `runs/`). Paths through the SRAM macros rest on the macros' typical-only
Liberty view at every corner, and their figures are estimates; the worst
setup and hold paths of run 09 pass no macro.

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV, extracted | 1.0 GHz, setup slack not negative | +4.1 ps, met in both modes at every corner | 09 |
| hold, mode func | not negative | +2.1 ps at FF, met | 09 |
| hold, mode shift | not negative | +2.1 ps at FF, met | 09 |
| removal and recovery | not negative | met; mode shift holds both resets inactive, as the tester does | 09 |
| slew, capacitance | 320 ps, Liberty's limits | met | 09 |
| a buffer on every port | every port that switches | met, the scan ports included | 09 |
| clock tree of `clk` | insertion at most 450 ps, skew at most 100 ps, macros 35 to 85 ps early, at SS | 430.4 ps, 55.4 ps, 49.9 to 79.2 ps, met | 09 |
| port registers near the clock's mean arrival | sign-off's clocks check | met | 09 |
| hold left on the port paths | a few ps for the parent's flat timing | +2.1 ps at FF from `llr_data[19]` in the sign-off, at least 16.8 ps on the other port groups in `make port-report` | 09 |
| global route | no overflow | 0 on every layer | 09 |
| detailed route and DRC | no violation | none reported by the router; sign-off finds one M4 spacing at (132.30, 62.39) um, missed | 09 |
| LVS | every pin on its net | met | 09 |
| static IR drop | at most 3% per rail, fed at the parent's M8 crossings | 1.91% on `VDD`, 1.69% on `VSS` | 09 |
| power | | 89.2 mW at the specification's workload | 09 |
| throughput | one block every 512 cycles | 512 | bench `+test=workload` |
| latency, first beat in to first beat out | fixed, at most 1,700 | 1,600 in every run, spread 0 | bench, all runs |
| decisions | bit-exact with the model | 11 of 11 bench runs pass, also on both netlists (gatesim) | 09 |
| equivalence | final netlist equal to synthesis and RTL | proved (equiv and rtl) | 09 |
| cells | about 70,000 planned, 150,000 size ceiling | 68,989 after synthesis | 09 |
| die | 43,300 to 43,400 um2, fixed at the RTL freeze | 43,358 um2 | 09 |
| utilization | 52% at the start | 51.8% at the start, 56% routed | 09 |
| SLVT share | at most 25% of cells | 4.8% | 09 |
| scan chains | at most 1,000 flops | 12 chains of at most 888, each flushed by the scan shift simulation | 09 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | 09 |
| coverage | 90% of lines and branches | met | 09 |
| hand-off views | LEF, Liberty at SS, TT and FF, netlist, SPEF, GDS, SDC | built and checked; LEF and Liberty committed under `views/` | 09 |

## Release 1.0

Release 1.0 is the commit that adds this section. Its stage inputs, views and
sign-off configuration are those of commit c16a341, at which the release runs
below were made. The commits after c16a341 change only the README, the
integration notes, the run records, `scripts/port_report.tcl`, which no stage
of the flow and no check of the sign-off reads, and the reason text of the
rows in `signoff/pending`. It hands over the GDS, the LEF
abstract, the netlist, the SDC of both modes, the slice placement script and
the reference model, with Liberty at SS, TT and FF and the SPEF, all built by
`make views` (see the integration notes). The LEF abstract and the three
Liberty files of run 09 are committed under `views/`, and the sign-off's
rebuilt check compares them with the ones just built.

What ran on the release, in the build of run 09:

- `make signoff` at commit f63a50d: SIGNOFF FAIL, 26 checks passed, `slack`
  failed only on a row of `signoff/pending` whose miss had been mended (hold
  in mode shift), and `drc` and `routing` open on the M4 spacing. It wrote
  `runs/signoff.csv`.
- `make signoff` at commit c16a341, with that row taken out and the views
  committed: SIGNOFF OPEN, 29 checks passed, `drc` and `routing` open on the
  M4 spacing. The rebuilt check compared the committed abstract and the three
  Liberty views with those just built and passed, and the record check found
  every figure within 2% of `runs/signoff.csv`. `make check-own` passed all
  six checks.
- `make views`: the views check passed on the three Liberty views and the
  abstract.
- `signoff run signoff/tpd.toml --release` at commit c16a341: SIGNOFF FAIL,
  29 checks passed, `drc` and `routing` failed on the M4 spacing, since the
  release bars allow no open row.

What is signed off: nothing, since the sign-off is not SIGNOFF PASS. Every
check but `drc` and `routing` passes, and those two fail only on the one M4
spacing. What was not run: a whole `make signoff` from an empty build folder
at the release commit itself, where the stage keys show that its inputs to
every stage are those of run 09; and the DRC deck on the whole die, since the
sign-off runs it on 90 of the die's 450 windows and draws others only with
`--seed`.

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

The test command is `make ci`. It runs the model's self-checks, then
synthesis and the flow through placement, then
`signoff run signoff/tpd.toml --only lock,design,bench,coverage,mutants,placement,goals`
on the placed database (the goals need the die area, which placement gives),
the project's flow and floorplan checks on the placed database, and
`signoff run --early` on it. It takes about 15 minutes on this machine
(17 min 3 s for a dry run of `.ci/run` on commit 765187b with an empty home
folder, beside a detailed route at 8 threads).

The runs of this repository used these tool versions, which are not part of
the stages' keys.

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
build folder does not rebuild a stage whose inputs are the same. Installed tools
and kit files are not part of the key.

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
FF with their check and the committed copies, the integration notes, and the
project's own checks on the final database, each seen to fail on a planted
fault in the sign-off run.

Open, each with its figure in `signoff/pending`:

- One M4 spacing between `net9947` and the M4 landing of a VDD via stack at
  (132.30, 62.39) um breaks the DRC deck's M4.S.1 and the routing rules. The
  router's own passes report nothing there, and its full check marks it. The
  net was rerouted three times on the routed database: by the ECO stage after
  a global route of every net (a trial on run 08's database), by the ECO stage
  alone with the route stage's guides (run 09), and in a scratch session on
  run 09's ECO database that first set the route stage's routing layers and
  ran its pin access. Each route ended with violations, 111, 70 and 70, among
  them the net shorted to the VSS strap on M6 and clock trunk nets that no
  route touched against the supply rails, and each stopped once on the same
  pin without access point (DRT-1231), which the route stage's own session
  never met. So the stage keeps the net as routed. What limits it is the
  router in a new session on this database; a check and reroute inside the
  route stage's session is the next thing to try, and needs a new route stage
  and sign-off of about two hours.
- With this row the sign-off of run 09 ends SIGNOFF OPEN, and
  `runs/signoff.csv` holds its figures (written by `signoff run --record`),
  which the record check compares later runs with. `signoff run --release`
  cannot pass while a row is open.
- Two mutants survive; both are equal in function to the design, with the
  reason in `runs/mutants.rst`.
- Weaknesses found on the way: installed tools and kit files are not part of
  the flow's stage keys (the versions of the runs are in the table above); the
  ECO stage uses two commands of OpenROAD that are not in its manual
  (`est::set_parasitics_src`, `grt::add_net_to_route`), because the
  incremental global router fails on the routed database; the detailed router
  in a new session on run 08's and run 09's routed database leaves wires
  against supply shapes and stops once on a pin without access point
  (DRT-1231), so an ECO that needs new wires is not clean on this block; the
  ECO stage spends about 40 minutes on that reroute in every run while the
  M4 spacing stands; the views are of mode func only and rest on the macros'
  typical view; the sign-off's timing gives the LLR input registers 2.1 ps of
  hold at FF where `make port-report` gives 6.0 ps, and no run found the cause
  of the difference.
- The detailed-route retry and the closing extraction are now one procedure
  each in `flow/routing.tcl`, used by the route, ECO and finish stages, and
  the retry reads the router's log for the pin, which the ECO stage exercised
  in run 09.
