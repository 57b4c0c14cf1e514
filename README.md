# Nefta-CHE

Nefta-CHE is the interference-aware uplink channel estimator of a dynamic-TDD 5G base-station
receiver. It takes the type-1 DMRS resource elements of 273 PRBs from 32 antennas, separates the
own-UE and neighbour-cell channels jointly in the delay domain, whitens the interference per PRB and
returns whitened estimates of up to eight ports with each PRB's whitening factor. It is built in
ASAP7 for a 1.35 GHz core clock as eight identical partitions (`che_part`, four antennas each) and a
top level (`nefta_che`) with the references, the combiner and tap selector, the sequencer and the
AXI4-Lite registers. `doc/` holds the Nefta-CHE specification, the Nefta-CHE interface
specification (port and register behaviour) and the Nefta-CHE design review table; `runs/` holds
the run records.

![Routed partition che_part](doc/pictures/che_part_routed.png)

The picture shows the routed partition `che_part` (one lane, nine SRAMs in two tiers, pins on the
north edge) after its ECO stage, from the CI layout steps on commit c53b5c9; `doc/pictures/` also
holds the routed top and both placed levels.

## Status

**The partition `che_part` is signed off (SIGNOFF PASS, 27 checks) on the layout of the CI layout
steps on commit c53b5c9. The top `nefta_che` is not signed off: its whole run on the layout of the
flow of commit 9bd5684 gives SIGNOFF OPEN, 28 checks passed and drc open as a `tool:` row (markers of
two M4 rules, all inside the kit's SRAM footprints).** The top's own routed check and flat timing of
the whole hierarchy are met in every mode.

The RTL is that of commit c53b5c9. Both levels are routed to GDS with 0 router DRC violations. The
partition's figures below come from the layout of commit c53b5c9, the top's and the flat figures
from the layout of commit 9bd5684 on those partition views, unless the row names another run;
the Runs table lists the layout runs.

Figures marked (est.) are estimates: they rest on the SRAM model `fakeram_256x128`, whose Liberty
has one typical corner with constant arcs (218 ps clock-to-output, 50 ps setup and hold, whatever the
slew or load), used at SS and FF with a 10% delay derate, and on a fixed 5 mW an enabled SRAM for
power; the top's figures also rest on the partition's abstract and timing views.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition: sign-off setup +25.6 ps, hold +8.4 ps, every mode (routed check +21.0 / +8.0 ps). Top: sign-off setup +45.9 ps, hold +7.7 ps at FF, every mode; routed check setup +15.0 ps, hold +26.5 ps at SS and +8.4 ps at FF. Flat: setup +21.0 ps inside the partitions, +4.9 ps at the top, +67.6 ps across; hold +8.0 ps at worst (inside the partitions). All (est.) | whole runs; routed checks (`part-final-timing`, `top-final-timing`); `make flat-timing` (Flat timing of the whole hierarchy, section 12) |
| clock insertion | (clock plan) | partition 282.7 ps mean at SS (263.5 to 304.4 ps), skew 40.9 ps (est.) | `part-clocks` |
| placed timing | within 5% (-37 ps) at SS | partition +18.2 ps, top +20.0 ps (est.) | `part-slack`, `top-slack` |
| throughput | at most 70,000 lane cycles | single unit 61,988; unit 0 of a TD-OCC pair 68,560 (N_LANES = 1, 273 PRBs) | bench runs `lane_cycles`; top `goals` |
| partition utilisation | 63% | 63.7% (routed) | `part-check-final` |
| SLVT share | at most 28% of cells | partition 12.3% placed, 9.1% routed after the leakage recovery (12,434 of 136,020 threshold cells); top 6.4% placed | `part-vt`, `top-vt`; ECO stage log |
| idle power | at most 15% of full load | block 11.9% (top priced, the partition's tables for the others); partition alone 10.4% (est.) | `make power-ratio`, `make power-ratio-top` (Power ratios of the block, section 10) |
| partial-load power | at most 40% of full load | block 38.1%; enabled partition alone 62.4% (est.) | as above |
| static IR drop | partition 0.4%, top 2.0% at full load | partition 0.209% VDD, 0.212% VSS (sign-off). Top: sign-off 1.79% VDD, 1.66% VSS; the project's own check 0.50% / 0.47%; bump landings as sources. All (est.) | whole runs; `make top-ir` |
| size | about 330,000 cells and 88 SRAMs | partition 113,253 cells synthesised (18,310 registers, N_LANES = 1), 72 SRAMs in the block; die: partition 245.8 x 205.2 um (50,440 um2), top 987.6 x 469.8 um (463,952 um2) | `part-synth`; routed DEFs |
| testbench | every run passes | 39 of 39 (`tests/run_bench.sh --all`: sign-off set, own runs and vector cases) | `bench-own`; whole runs |
| coverage | 90% of lines and branches | partition 98.1% / 97.1% (97.6% / 96.5% by the design's own bench alone); top 98.2% / 96.8% (97.8% / 96.3% by the design's own bench alone) | whole runs |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 and 18 of 20; top 26 of 30 and 15 of 20 | whole runs |
| power | (full load) | partition 97.5 mW; top 805.2 mW (the bench's full-load window, SS; est.) | whole runs |
| sign-off | SIGNOFF PASS at every level | partition PASS (27 checks); top SIGNOFF OPEN (28 checks pass; drc open as a `tool:` row) | whole runs (First whole sign-off runs, sections 12 and 14) |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the size bar of 114,000 synthesised cells (1.5 x the locked 76,000). One lane serves one DMRS symbol
per slot, so the block has 72 SRAMs and a TD-OCC pair (eight ports) does not finish within one slot.

Whole sign-off runs (First whole sign-off runs, sections 12 and 14; rows in `runs/signoff.csv`):

- Partition, layout of the CI layout steps on commit c53b5c9, 5,729 s at 8 jobs: SIGNOFF PASS, 27
  checks.
- Top, layout of the flow of commit 9bd5684 on those partition views, 5,687 s at 12 jobs: SIGNOFF
  OPEN, 28 checks pass; drc is open, a `tool:` row.

The open items stand in `signoff/pending` with their figures; the Nefta-CHE design review table
holds every finding's status. The main open items:

- Top DRC as a `tool:` row: sign-off's deck reads the kit's SRAM layout inside the partitions at
  the top. On the layout of commit 9bd5684 its two failing rules, M4.W.3 (25,281 markers) and
  M4.S.2 (186), lie wholly inside the SRAM footprints; the partition's own run passes drc on the
  same partition GDS with the SRAMs as black boxes.
- Top mutants pass at the bar (26 of 30); the four survivors are ones that no test the
  specification supports reaches (a reset value that every slot start overwrites, partition 7's
  BIST done flag, a lane-need term and an extra profile read whose holding register every user
  reloads). By the design's own bench alone 76.7%, below the 85% that binds at a release.
- Accuracy of W on ill-conditioned PRBs: W is within a few LSB of the exact W while the smallest
  pivot is at least 2^-4 of the largest diagonal. Below that the distance grows with the pivot ratio,
  within the bound table of the specification, Phase C, which follows from the unit's internal
  formats.
- Inverse Cholesky: where the column of L saturates at -131,072 in both components (after a
  clamped pivot), the 36-bit pair sum of the Schur update wraps; this needs a covariance that is not
  positive definite. The unit's pivot can lie 1 to 2.5 units from the exact one, so a PRB whose
  pivot is just above the floor may get a clamp flag where the model gives none; the unit bench's
  sweep leaves a band around the floor out.
- The lane's transform of very small inputs: the last shift stops at 15, so a profile of an input
  whose block exponent would go below that comes out 2 to 4 times the exact value (a constant 1 + j
  at 273 PRBs gives 2 against 0.4); this stays within the 9.5 LSB bound of Phase F1.
- The AXI ready registers (`axi_awready`, `axi_wready`, `axi_arready`) take the aclk domain's
  synchronous reset, so at the first aclk edge after `rst_n` falls they still show their value from
  before; the interface requires the AXI master to be reset with the block.
- RES_FLOOR misses the model where the reconstructed channel clips, while estimates and W pass:
  `saturating_negated` by 1,703 against a tolerance of 1,344, `overshoot` by 1,876 against 1,032;
  both are in no run list, and whether the RTL or the model is off is not settled. W of the
  ill-conditioned PRBs of `strong_neighbour` differs from the model by up to 14 LSB (that case is in
  no value-checked run; the full-load power run shows it as 6 failed checks); its smallest pivots
  lie near 2^-7.4, within the Phase C bound.
- Hold margins at FF are small, 7.7 to 8.4 ps (core clock row).
- N_LANES = 1 (above): 72 SRAMs instead of 88, and a TD-OCC pair does not fit one slot.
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
| `part-cts` ... `part-clocks` | clock tree, routing, GDS, ECO (setup repair, leakage recovery), views at SS/TT/FF, routed timing in every mode at SS and FF, floorplan check of the routed DEF, clock insertion and skew |
| `part-flush` | scan-chain flush of the routed partition netlist |
| `top-synth` ... `top-picture` | top synthesis, floorplan, placement, placed slack, floorplan check, early sign-off, SLVT share, picture |
| `top-cts` ... `part-bist-gate` | clock tree, routing, GDS, ECO stage (hold cells off failing port paths, weak buffers on long nets, first buffers of detoured RE lines moved, RE input hold), sign-off supply sources against the final layout (`top-bumps`), the project's own drop check of the final top (`top-ir`, standing in for sign-off's), routed timing, scan flush through all eight partitions, memory BIST with both levels' routed netlists |
| `flat-timing` | flat timing of the whole hierarchy in every mode at SS and FF (both routed netlists, a SPEF per partition instance); fails on any negative slack |
| `part-equiv`, `top-equiv` | equivalence of the routed netlists with the RTL |

A step that fails and is listed under its own key in `signoff/pending` prints `PENDING` and does
not fail the run; no step is listed now. The last line is `N passed, N failed`.
`.ci/run` on commit ca54fe3 in a clean clone with an empty HOME and build folder passed 46 of 46
steps, and its final layouts of both levels are those that give the figures above (Runs table,
CI runs on the delivered files).

Other targets:

- `make model` regenerates the test vectors in `tests/cases/` from the reference model.
- `make top-early-ir` runs the early drop analysis of the top grid.
- `make power-ratio` gives the partition's power ratios (about an hour), `make power-ratio-top` the
  block's with the top's cells.
- `make signoff-part` and `make signoff-top` run the whole sign-off at each level with `--record`.
- `make results` rebuilds every result from the committed files (CI steps, power ratios, whole
  sign-off runs).

`build/` should be a link to a folder outside the checkout, for example under `/var/cache`.

## Tools

The project needs the installed `signoff` command (the project's sign-off, configured in
`signoff/`), the synthesis, layout, four-state simulation and equivalence tools listed with their
versions and steps in `tools/` (Tools), OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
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
