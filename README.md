# Nefta-CHE

Nefta-CHE is the interference-aware uplink channel estimator of a dynamic-TDD 5G base-station
receiver. It takes the type-1 DMRS resource elements of 273 PRBs from 32 antennas, separates the
own-UE and neighbour-cell channels jointly in the delay domain, whitens the interference per PRB and
returns whitened estimates of up to eight ports with each PRB's whitening factor. It is built in
ASAP7 for a 1.35 GHz core clock as eight identical partitions (`che_part`, four antennas each) and a
top level (`nefta_che`) with the references, the combiner and tap selector, the sequencer and the
AXI4-Lite registers. The specification is `doc/specification.rst`, the port and register
behaviour `doc/interface.rst`, and the review findings `doc/design_review.rst`.

![Routed partition che_part](doc/pictures/che_part_routed.png)

The picture shows the routed partition `che_part` (one lane, nine SRAMs in two tiers, pins on the
north edge) after its ECO stage, from the flow of commit 64e6728 (RTL frozen at that commit);
`doc/pictures/` also holds the routed top and both placed levels.

## Status

**The design is not signed off.** The RTL is frozen at commit 64e6728: later RTL changes need a
reason from a report, a review or a failing test. Both levels are routed to GDS with 0 router DRC
violations. The partition meets routed timing in every mode at SS and FF and passes every sign-off
check that has reported so far; the top misses setup by 40 ps at SS. The figures below come from
the flow of commit 64e6728 in the main build (the CI dry run of commit 739eb38 gave the same
layout figures) unless the table names another run; `runs/README.rst` lists the layout runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition routed after ECO: setup +24.4 ps (SS), hold +10.7 ps (FF), every mode; sign-off slack and electrical pass. Top routed, sign-off: setup -40.3 ps on 16 RE inputs, output setup -28.6 ps on 18 est outputs, hold +13.4 ps | `part-final-timing`; sign-off `--only slack,electrical` of the top |
| clock insertion | (clock plan) | partition 280 ps mean at SS, skew 31 ps; top registers 750 ps mean at SS (was 1,041 ps) | `part-clocks`; top sign-off timing reports |
| placed timing | within 5% (-37 ps) at SS | partition -44.5 ps (inverse Cholesky Schur update); top -86.1 ps (job copies across the spine) | `part-slack`, `top-slack` |
| throughput | at most 70,000 lane cycles | single unit 61,988; unit 0 of a TD-OCC pair 68,560 (N_LANES = 1, 273 PRBs) | bench runs `lane_cycles` |
| partition utilisation | 63% | 64% (placed) | `part-check` |
| SLVT share | at most 28% of cells | partition 10.1% (placed) | `part-vt` |
| idle power | at most 15% of full load | partition 14.4%; block 12.8% with the top's cells on the earlier partition | `make power-ratio`, `runs/block_power_ratios.rst` |
| partial-load power | at most 40% of full load | enabled partition 63.7%; block 38.8% (four partitions disabled, top priced) on the earlier partition | as above |
| static IR drop | partition 0.4%, top 2.0% at full load | partition 0.38% VDD, 0.32% VSS (sign-off ir, committed grid); top sign-off IR not run on the final layout | whole partition run on commit 739eb38 |
| size | about 330,000 cells and 88 SRAMs | partition 111,020 cells synthesised (N_LANES = 1), 72 SRAMs in the block | `part-synth` |
| testbench | every run passes | sign-off set 10 of 10; own runs 26 of 26 | CI dry run of commit 739eb38 |
| coverage | 90% of lines and branches | top 97.4% / 95.8%, partition 97.6% / 96.7% | sign-off `--only coverage` |
| mutants | 26 of 30, 14 of 20 in control | top 21 of 30 and 15 of 20; partition 16 of 30 (bench before commit 18465ee) | sign-off `--only mutants` |
| sign-off | SIGNOFF PASS at every level | not reached; see below | whole partition run on commit 739eb38 |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the size bar of 114,000 synthesised cells (1.5 x the locked 76,000). One lane serves one DMRS symbol
per slot, so the block has 72 SRAMs and a TD-OCC pair (eight ports) does not finish within one slot.

Whole sign-off of the partition (`make signoff-part`, commit 739eb38, the RTL before the declaration
reorder of 64e6728, which gives the same netlist): lock, size, placement, structure, design, grid,
crossings, LVS, equivalence, macros, parasitics, electrical, slack (54 of 54), corners, bench,
coverage, rtl, power, IR (0.38% / 0.32%) and routing passed; the run was still in its mutant, gate-level and DRC checks when
these figures were written, so no `runs/signoff.csv` row is committed yet. Earlier whole runs are in
`runs/signoff_whole.rst`.

Changes in this round, each with its reason from a run:

- Inverse Cholesky: d normalised before the alignment, a 21-bit working matrix, a 19-bit reciprocal
  square root from a generated 64-segment table, rounding of L and the unit factor. The own vector
  cases no_taps, noise_threshold and own_only miss the model's W by 2, 2 and 3 LSB (tolerances 4, 4,
  280; before 14, 237, 424). The partition grew from 107,991 to 111,020 cells.
- Partition: M5 straps 0.216 um at 2.7 um pitch (sign-off IR was 0.88% / 0.70%), SLVT clock-tree
  cells (insertion 428 to 280 ps), output buffers at their pins (partition outputs drove the top's
  wires with up to 0.58 ns of slew).
- Top: the clock trunk kept as placed, without the three buffers that the tree builder put on the port
  net, SLVT trunk and tree cells, trunk on M6-M7; the top's registers moved from 1,041 to 750 ps of
  insertion, which widens the RE input window; sign-off setup from -108 ps to -40.3 ps.
- Bench: every partition value-checked in some sign-off run (rotated cases), stray beats, a reset in
  test mode, a mirror run among the own runs.

The open items stand in `signoff/pending` with their figures; the design review table
(`doc/design_review.rst`) holds every finding's status. The main open items:

- Top timing: setup -40.3 ps on RE inputs and -28.6 ps on est outputs at SS; 68 slew misses on RE
  port lines (the outside driver over 210 um of M7 with neighbours on adjacent tracks); placed top
  -86.1 ps.
- Placed partition -44.5 ps on the inverse Cholesky's Schur update (closed after routing).
- Mutant bars at both levels; partial-load power of the block to be measured again on the frozen
  partition.
- Algorithm quality against the true channel (model figures): DR-1, DR-4, R2-1 and R2-2 hold as the
  review predicted; the design follows the plan there.

## Build and test

The test command is `make ci`; `.ci/run` installs the packages it needs and calls it. Each step runs
one make target with its log under `build/ci/`:

| step | what it does |
|---|---|
| `lock` | sign-off lock check: the locked limits are unchanged |
| `test-model` | self-checks of the reference model (pytest) |
| `test-unit` | unit testbenches of the lane, covariance unit, partition and spine units (Verilator) |
| `bench-own` | every run of the top-level testbench, the vector cases included (Verilator) |
| `signoff-function-part`, `signoff-function-top` | `signoff run --only lock,design,bench` at each level |
| `xcheck` | four-state runs: no unknown control output after reset |
| `part-synth` ... `part-picture` | partition synthesis, floorplan, placement, placed slack, floorplan and scan check, SLVT share, early sign-off, picture |
| `part-cts` ... `part-clocks` | clock tree, routing, GDS, ECO, views at SS/TT/FF, routed timing in every mode at SS and FF, floorplan check of the routed DEF, clock insertion and skew |
| `part-flush` | scan-chain flush of the routed partition netlist |
| `top-synth` ... `top-picture` | top synthesis, floorplan, placement, placed slack, floorplan check, early sign-off, SLVT share, picture |
| `top-cts` ... `part-bist-gate` | clock tree, routing, GDS, ECO stage (hold cells off failing port paths, weak buffers on long nets), routed timing, scan flush through all eight partitions, memory BIST with both levels' routed netlists |
| `part-equiv`, `top-equiv` | equivalence of the routed netlists with the RTL |

A step that fails and is listed under its own key in `signoff/pending` prints `PENDING` and does
not fail the run. The last line is `N passed, N failed`. The CI dry run of commit 739eb38 (clean clone, empty HOME) took about 70 minutes on 15 cores: 38 passed, 1 failed (`xcheck`: the four-state simulator's trailing warning about two late declarations in the inverse Cholesky, removed in commit 64e6728; `xcheck` then passed).

Other targets: `make model` regenerates the test vectors in `tests/cases/` from the reference model;
`make top-early-ir` runs the early drop analysis of the top grid; `make flat-timing` times the whole
hierarchy flat; `make power-ratio` gives the partition's power ratios (about an hour) and `make power-ratio-top` the block's with the top's cells; `make signoff-part` and `make signoff-top` run the whole sign-off at each level with `--record`; `make results` rebuilds every result from the committed files (CI steps, flat timing, power ratios, whole sign-off runs). `build/` should be a link
to a folder outside the checkout, for example under `/var/cache`.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in
`signoff/`), the synthesis, layout, four-state simulation and equivalence tools listed with their
versions and steps in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Verilator, and Python 3 with numpy and pytest. Everything that names the synthesis, layout,
four-state simulation or equivalence tool stands in `tools/`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and the SRAM simulation model |
| `tests/` | unit testbenches, CI driver, generated test vectors (`tests/cases/`) |
| `model/` | reference model and vector generator |
| `constraints/` | SDC by level and mode (func, mbist, shift) |
| `flow/` | flow configuration and hooks per level, floorplan, slack and threshold checks |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, pictures |
| `runs/` | run table and run records |
| `tools/` | tool-specific scripts and make targets |
