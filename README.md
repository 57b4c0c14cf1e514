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
north edge) after its ECO stage, from the flow of commit 0d61382 (RTL frozen at commit 64e6728);
`doc/pictures/` also holds the routed top and both placed levels.

## Status

**The partition `che_part` is signed off (SIGNOFF PASS, 27 checks); the top `nefta_che` is not:
its whole run on the current layouts was stopped in drc for time, and of the checks it finished
all pass but mutants (25 of 30) and IR (a `tool:` row); DRC stays a `tool:` row. Both runs are of
the current layouts, the flow of commit 0d61382.** The RTL is frozen at commit 64e6728: later RTL changes need
a reason from a report, a review or a failing test. Both levels are routed to GDS with 0 router DRC
violations. The flow of commit 0d61382 repairs setup at placement at both levels (commit 6246fe9)
and, in the partition's ECO stage, moves strong clock buffers away from the SRAMs' row ends. The
figures below come from those layouts unless the table names another run; `runs/README.rst` lists
the layout runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition: sign-off setup +25.8 ps, hold +8.0 ps, every mode. Top: sign-off setup +24.0 ps, hold +9.5 ps, every mode; worst slew 0.2896 ns (limit 0.32) (`--only slack,electrical,power`). Flat: setup -10.5 ps inside the partitions (a listed miss, below), +18.6 ps at the top, +53.1 ps across; hold +0.1 ps at worst | whole runs; `make flat-timing` (`runs/flat_timing.rst` section 8) |
| clock insertion | (clock plan) | partition 281 ps mean at SS (268 to 296 ps), skew 28.5 ps | `part-clocks` |
| placed timing | within 5% (-37 ps) at SS | partition +23.6 ps, top +28.4 ps | `part-slack`, `top-slack` |
| throughput | at most 70,000 lane cycles | single unit 61,988; unit 0 of a TD-OCC pair 68,560 (N_LANES = 1, 273 PRBs) | bench runs `lane_cycles`; top `goals` |
| partition utilisation | 63% | 63.7% (routed) | `part-check-final` |
| SLVT share | at most 28% of cells | partition 14.1% placed, 8.1% routed after the leakage recovery (10,767 of 132,578 threshold cells); top 5.8% placed | `part-vt`, `top-vt`; ECO stage log |
| idle power | at most 15% of full load | block 11.3% (top priced, four partitions' tables); partition alone 9.6% | `make power-ratio-top`, `runs/block_power_ratios.rst` section 9 |
| partial-load power | at most 40% of full load | block 37.4%; enabled partition alone 61.7% | as above |
| static IR drop | partition 0.4%, top 2.0% at full load | partition 0.226% VDD, 0.238% VSS (sign-off). Top: sign-off 2.23% VDD, 2.10% VSS (open as a `tool:` row: its solver draws each partition's current at its pin midpoints); the project's own check 0.47% / 0.42%; bump landings as sources | whole runs; `make top-ir` |
| size | about 330,000 cells and 88 SRAMs | partition 111,011 cells synthesised (N_LANES = 1), 72 SRAMs in the block; die: partition 243.2 x 205.2 um (49,908 um2), top 977.2 x 469.8 um (459,081 um2) | whole partition run; final DEFs |
| testbench | every run passes | sign-off set 12 of 12; own runs 34 of 34 | `tests/run_bench.sh`; whole runs |
| coverage | 90% of lines and branches | partition 98.3% / 97.6%; top PASS (at least 90% of both), 97.9% / 96.7% by the design's own bench alone | whole runs |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 and 18 of 20; top 25 of 30 and 16 of 20 | whole runs |
| power | (full load) | partition 96.0 mW, top with its partitions 792.6 mW (the bench's full-load window, SS) | partition whole run; top `--only slack,electrical,power` |
| sign-off | SIGNOFF PASS at every level | partition PASS (27 checks); top not signed off: whole run stopped in drc for time, 24 finished checks pass, mutants 25 of 30 and IR (a `tool:` row) open, DRC a `tool:` row | whole runs (`runs/signoff_whole.rst` sections 10 and 11) |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the size bar of 114,000 synthesised cells (1.5 x the locked 76,000). One lane serves one DMRS symbol
per slot, so the block has 72 SRAMs and a TD-OCC pair (eight ports) does not finish within one slot.

Whole sign-off runs (`runs/signoff_whole.rst` sections 9 to 11, rows in `runs/signoff.csv`):

- Partition, layout of the flow of commit 6246fe9: SIGNOFF FAIL on ir (0.545% / 0.476% against
  0.4%) at BUFx24 clock buffers at row ends beside SRAMs, where no M5 strap lies inside the halo;
  the other 26 checks passed. Not recorded.
- Partition, layout of the flow of commit 0d61382 (the ECO stage moves 33 strong clock buffers at
  least 3 um clear of the SRAMs' halos, `flow/che_part/edge_buffers.tcl`), files of commit 2e1f071,
  5,555 s at 10 jobs: SIGNOFF PASS, 27 checks (DRC, LVS, equivalence, gatesim from four starts,
  coverage, mutants 26 of 30, slack, IR 0.226% / 0.238%, power 96.0 mW among them).
- Top, layout of the flow of commit 0d61382 on those partition views, files of commit 2e1f071:
  the whole run was stopped after 7,550 s in its drc check (about 470 of 922 windows) for time, so
  it gave no verdict and recorded nothing. Every other check finished: 24 pass (slack, electrical,
  LVS, equivalence, gatesim 24 of 24, coverage, routing, clocks, power among them); open: mutants 25
  of 30 (bar 26) and IR 2.23% / 2.10% (a `tool:` row). DRC stays a `tool:` row on the earlier top
  layout's run: one rule, M4.W.3, whose 25,332 markers all lie inside the kit's SRAMs nested in the
  partitions, which the partition's own run leaves out as black boxes; the markers of the windows
  done on this layout lie inside them as well. `--only slack,electrical,power` on the same files:
  setup +24.0 ps, hold +9.5 ps, power 792.6 mW (`runs/signoff_whole.rst` section 11).

Changes in this round, each with its reason from a run:

- The partition's ECO stage moves strong clock buffers (BUFx10 and up) that lie within 3 um of an
  SRAM's halo to the nearest free sites clear of it, checks the clearance after legalisation and
  routes their nets again (`flow/che_part/edge_buffers.tcl`): the partition's whole run failed ir
  at 0.545% without it and passes at 0.226% with it. The clearance check stopped the first version,
  whose shifted buffers the legaliser pulled back (18 of 32).
- A generated vector case, `steep_overshoot` (`model/gen_vectors.py`, `tests/cases/`), drives one
  port channel to about -2.3 times full scale while the lane's block exponent before its last pass
  stays small, so that the value passes the lane's 21-bit clamp; as an extra sign-off bench run on
  partition 5 it catches the top's mutant of that clamp (top mutants 25 of 30, was 24).
- Whole runs at both levels on these layouts (above), recorded in `runs/signoff.csv`; flat timing
  of them (`runs/flat_timing.rst` sections 7 and 8); pictures of the routed levels and the placed
  top.

The open items stand in `signoff/pending` with their figures; the design review table
(`doc/design_review.rst`) holds every finding's status. The main open items:

- Top mutants: 25 of 30 against 26. The steep overshoot case (commit 2e1f071) catches the negative
  clamp of one butterfly component; no test that the specification supports reaches the five
  survivors: a bit of the CYCLES counter that needs 2^30 cycles (about 3.3 h of simulation);
  partition 7's BIST done flag, which rises on the same cycle as the other seven in every sequence
  (the register map has no per-partition done bit); a reset value that every slot start overwrites
  before use; a lane gate term whose change is a power difference only; profile reads whose holding
  register every user reloads before use. The reasons rest on reading the RTL and on runs with the
  mutants, not on proofs.
- Top IR as a `tool:` row (above).
- Top DRC as a `tool:` row: sign-off's deck reads the kit's SRAM layout inside the partitions at
  the top (25,332 markers of M4.W.3 on the earlier top layout, all inside SRAM footprints; the
  whole run on the current layout was stopped in drc, and the markers of its finished windows lie
  inside them too); every other rule passes, and the partition's run passes drc on the same GDS.
- The top's whole run on the current layouts did not finish (stopped in drc for time): the top has
  no whole-run verdict on these layouts.
- Flat timing misses setup by 10.5 ps inside `u_part5` (a multiplier path of the covariance unit;
  two more endpoints of the same kind at -6.2 and -1.9 ps): laypnr adds a delay for inputs that
  switch together on two gates of the path flat, and none alone, since flat the input windows carry
  the derates of the top's 400 ps of tree. Sign-off times the levels apart and does not see it; the
  partition's 22 ps routed margin does not cover it (`runs/flat_timing.rst` sections 7 and 8).
- Hold margins at FF are small: partition +8.0 ps and top +9.5 ps at sign-off, top +4.3 ps in func
  and +0.1 ps in shift flat (output ports, whose budgets follow the registers' mean arrival).
- Differences between the RTL and the specification, found by the bench and left in the frozen RTL:
  - the lane's transform rounds profile components near a tie one LSB high (54 of 8,192 on
    partition 0 of `partial_load`, 460 of 8,192 at 273 PRBs, so a 273-PRB two-iteration case misses
    its vectors and is in no run list); a tone at grid bin 1 also gave a profile 0.9 LSB off the
    exact value away from a tie, so the threshold-boundary cases use bin 0;
  - the inverse Cholesky's W on the ill-conditioned PRBs of `strong_neighbour` differs from the
    model by up to 14 LSB against a tolerance of 4 (that case is in no value-checked run; the
    full-load power run shows it as 6 failed checks);
  - RES_FLOOR misses the model where the reconstructed channel clips, while estimates and W pass:
    `saturating_negated` by 1,703 against a tolerance of 1,344, `overshoot` by 1,876 against 1,032;
    both are in no run list, and whether the RTL or the model is off is not settled.
- N_LANES = 1: 72 SRAMs instead of 88, and a TD-OCC pair does not fit one slot.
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
| `part-equiv`, `top-equiv` | equivalence of the routed netlists with the RTL |

A step that fails and is listed under its own key in `signoff/pending` prints `PENDING` and does
not fail the run. The last line is `N passed, N failed`. `make ci` on commit 0d61382 in an empty build folder passed 45 of 45 steps, and its layouts give
every figure above. The CI dry run of commit 2e1f071 (clean clone, empty HOME, `.ci/run`, beside the
whole sign-off runs) passed its first 35 steps, `lock` to `top-cts`, the new vector case among them,
and was stopped there for time; the later steps are the layout steps of commit 0d61382, which that
commit leaves unchanged. Later commits change documents and open rows only.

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
