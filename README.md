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

![Placed layout](runs/layout.png)

The picture (drawn by `scripts/layout_picture.py`) shows the placed database
of run 04: the four channel macros along the north edge and the four extrinsic
macros along the south edge, each row in two pairs facing a hatched pin
channel, the position slices and sorters in the center channel, and the
pattern unit, the output buffer and the register file in the east region.

## Targets and results

The block is not signed off. The RTL, the bench and the flow through global
route are complete at full size; the clock tree, the routed database, the GDS
and the full sign-off run are still open. Each figure names the run that made
it (records in `runs/`, bench figures from `make test`).

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.0 GHz | placed WNS +1.3 ps, TNS 0 (ideal clocks) | 04 |
| trial goal at placement | WNS no worse than -50 ps | +1.3 ps, met | 04 |
| global route | no overflow | 0 on every layer; WNS -66.6 ps from the alpha broadcast | 04 |
| throughput | one block every 512 cycles | 512 | bench `+test=workload` |
| latency, first beat in to first beat out | fixed, at most 1,700 | 1,600 in every run, spread 0 | bench, all runs |
| decisions | bit-exact with the model | 11 of 11 bench runs pass | bench |
| cells | about 50,000 planned, 150,000 size ceiling | 70,125 after synthesis | 04 |
| utilization at floorplan | 52% | 52%, 55% after placement | 04 |
| SLVT share | at most 25% of cells | 4.6% | 04 |
| scan chains | at most 1,000 flops | 12 chains of at most 885 | 04 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | `make test` |
| coverage | 90% of lines and branches | met | `make test` |
| hold at FF, clock skew, IR drop, DRC, LVS | as specified | not run yet | |

## RTL freeze

The RTL is frozen at commit c58f05e, the last commit that changes `rtl/`. The
runs of the first full pass (run 05) called for no change to it: the alpha
broadcast, the port buffers, the slice sites and the macro clock branches
were all mended in the flow. Synthesis of the frozen RTL gives 8,883.0 um2 of
standard cells and 12,682.9 um2 of macros (eight `fakeram7_64x256` and one
`fakeregfile_64x64`), both by their LEF footprints. At 52% starting
utilization and an aspect ratio of 2:1 this gives a core of 287.98 x 143.91 um
and, with 2.16 um of core spacing on each side, a die of 292.323 x 148.322 um,
which is 43,358 um2. This outline is fixed from here on.

## Using the repository

The project needs these tools on the path: `signoff` (the project's sign-off
command), OpenROAD, Yosys with its built-in `read_slang`, OpenSTA, Verilator
5.046, Icarus Verilog, KLayout, Python 3 and OpenROAD-flow-scripts at
`$FLOW_HOME`. The build folder `build/` is made on first use and is never
committed.

The test command is `make ci`. It runs the model's self-checks, then
`signoff run signoff/tpd.toml --only lock,design,bench,coverage,mutants,goals`, then
synthesis and the flow through placement, the project's flow and floorplan
checks on the placed database, and `signoff run --early` on it. It takes about
an hour.

| command | what it does |
|---|---|
| `make test` | lock, design, bench, coverage, mutants and goals through `signoff` |
| `make model-check` | the reference model's self-checks |
| `make vectors` | regenerates `tests/cases` from the model |
| `make synth floorplan scan place cts route final gds` | the flow, each stage from the previous one in `build/flow` |
| `make global-route` | a trial global route of the placed database |
| `make check-flow check-floorplan check-slice check-scan check-xcheck` | the project's own checks on the placed database |
| `make check-own` | the project's own checks on the final database |
| `make clock-report` | insertion delay and skew of the tree, after the tree and after extraction |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the flow to the GDS, `make check-own`, and the whole sign-off run |
| `make views` | the hand-off views in `build/views`: LEF, Liberty at each corner, netlist, SPEF, GDS and constraints |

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
vectors, the RTL of every unit at full size, the bench with eleven runs, the
mutant and coverage checks, the constraints by mode, the crossings list, and
the flow through global route with the slice placement, with the project's
flow, floorplan, slice, scan and reset checks.

Open:

- Timing at global route misses by 66.6 ps on one cause, the single
  `slice_alpha` register that feeds all 64 slices (run 04).
- One scan input wire breaks the slew limit at placement (run 04).
- The clock tree, the routed database, the GDS, the hand-off views and the full
  sign-off run. The back-end scripts exist and were tried on run 02's
  placement only.
- Three mutants survive, each with its reason in `runs/mutants.rst`: a clock
  gate's test enable held at 1 (power only), an alpha bit of the older block
  that is reloaded before every read, and an extra snapshot request that only
  lengthens a counter read.
- The RTL is not frozen.
- The cell count is about 40% over the plan's estimate (run 01 says where).
