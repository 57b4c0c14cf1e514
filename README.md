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
north edge) after its ECO stage with the leakage recovery, from the flow of commit 837098c (RTL
frozen at commit 64e6728);
`doc/pictures/` also holds the routed top and both placed levels.

## Status

**The partition `che_part` is signed off (SIGNOFF PASS); the top `nefta_che` is not (SIGNOFF OPEN: mutants, and IR and DRC as `tool:` rows). Both whole runs are of the layouts before the placement repair of commit 6246fe9.** The RTL is
frozen at commit 64e6728: later RTL changes need a reason from a report, a review or a failing test.
Both levels are routed to GDS with 0 router DRC violations. The partition's layout is the flow of
commit 837098c (its ECO stage with the leakage recovery); the top's is the flow of commit 046de32
(its ECO stages: hold cells off failing port paths, moved RE line buffers, RE input hold steps), on
the partition views of that partition layout. The figures below come from those layouts unless the
table names another run; `runs/README.rst` lists the layout runs.

The flow of commit 6246fe9 adds a setup repair at placement at both levels. The layouts it gives
pass CI's 38 layout steps in a clean build folder (placed and routed timing, floorplan checks, own
drop check, scan flush, BIST, equivalence), but no sign-off run has read them yet: every sign-off
figure in this file is of the layouts named above.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition: sign-off setup +30.2 ps, hold +9.6 ps, every mode. Top: sign-off setup +32.9 ps, hold +14.1 ps, every mode; worst slew 0.2905 ns (limit 0.32). Flat: setup +6.1 ps inside the partitions, +18.0 ps at the top, +52.6 ps across; hold +5.1 ps at worst | whole partition run; top `--only slack,electrical`; `make flat-timing` (`runs/flat_timing.rst` section 6) |
| clock insertion | (clock plan) | partition 260 ps at SS, skew 27 ps | whole partition run; `part-clocks` |
| placed timing | within 5% (-37 ps) at SS | partition +23.6 ps, top +45.1 ps with the setup repair at placement (flow of commit 6246fe9); the signed-off layouts, placed without it, read -44.5 ps and -63.5 ps | `part-slack`, `top-slack` (`runs/README.rst`, placement repair) |
| throughput | at most 70,000 lane cycles | single unit 61,988; unit 0 of a TD-OCC pair 68,560 (N_LANES = 1, 273 PRBs) | bench runs `lane_cycles` |
| partition utilisation | 63% | 63.7% (routed) | whole partition run |
| SLVT share | at most 28% of cells | partition 14.1% placed with the placement repair (10.1% without), top 6.8%; 8.3% routed after the leakage recovery (11,038 of 133,679 threshold cells) | `part-vt`; ECO stage log |
| idle power | at most 15% of full load | block 11.2% (top priced, four partitions' tables); partition alone 9.8% | `make power-ratio-top`, `runs/block_power_ratios.rst` section 8 |
| partial-load power | at most 40% of full load | block 37.4%; enabled partition alone 61.7% | as above |
| static IR drop | partition 0.4%, top 2.0% at full load | partition 0.38% VDD, 0.32% VSS (sign-off). Top: sign-off 2.24% VDD, 2.12% VSS (open as a `tool:` row: its solver draws each partition's current at its pin midpoints); the project's own check 0.47% / 0.42%, and 1.18% / 1.08% with each partition's current in the middle third of its width; bump landings as sources, partitions at 96.6 mW | whole runs; `make top-ir` (`runs/top_early_ir.rst` section 6) |
| size | about 330,000 cells and 88 SRAMs | partition 111,011 cells synthesised (N_LANES = 1), 72 SRAMs in the block; die: partition 243.2 x 205.2 um (49,908 um2), top 977.2 x 469.8 um (459,081 um2) | whole partition run; final DEFs |
| testbench | every run passes | sign-off set 12 of 12 (21.8 s in one measurement); own runs 33 of 33 | `tests/run_bench.sh` |
| coverage | 90% of lines and branches | partition 98.3% / 97.6% (whole run); top 98.2% / 97.0% (`--only coverage`) | whole runs |
| mutants | 26 of 30, 14 of 20 in control | partition 26 of 30 and 18 of 20 (whole run); top 24 of 30 and 16 of 20 (`--only mutants`) | whole runs, `--only mutants` |
| sign-off | SIGNOFF PASS at every level | partition PASS (27 checks); top SIGNOFF OPEN (26 checks pass; open: mutants 24 of 30, IR and DRC as `tool:` rows) | whole runs (`runs/signoff_whole.rst` sections 6 and 8) |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the size bar of 114,000 synthesised cells (1.5 x the locked 76,000). One lane serves one DMRS symbol
per slot, so the block has 72 SRAMs and a TD-OCC pair (eight ports) does not finish within one slot.

Whole sign-off runs (`runs/signoff_whole.rst` sections 5 to 8, rows in `runs/signoff.csv`):

- Partition, layout of the flow of commit 837098c, bench of commit 59935f3 (run on commit 722a9fb):
  SIGNOFF PASS, 27 checks (DRC, LVS, equivalence, gatesim from four starts, coverage, mutants 26 of
  30, slack, IR, power 96.6 mW among them). The top's `levels` check passes on it.
- Top, layout of the flow of commit 046de32 on those partition views (run on commit 5aaf72a,
  5,068 s at 12 jobs): SIGNOFF OPEN, 26 checks pass (slack +32.9 / +14.1 ps, electrical, LVS,
  equivalence, gatesim 24 of 24, coverage 98.2% / 97.0%, routing, clocks, levels, power 797.6 mW
  among them). Open: mutants 24 of 30 (bar 26); IR 2.24% (a `tool:` row); DRC, one rule, M4.W.3,
  whose 25,332 markers all lie inside the kit's SRAMs nested in the partitions, which the
  partition's own run leaves out as black boxes (a `tool:` row).

Changes in this round, each with its reason from a run:

- The first whole top run (above), recorded in `runs/signoff.csv`.
- Setup repair at placement (`flow/che_part/place_repair.tcl`, `flow/nefta_che/place_repair.tcl`):
  the placed misses came before any timing repair, which the flow ran first after the clock tree.
  The repair after `repair_design` gives +23.6 ps and +45.1 ps placed, and +21.1 ps and +15.8 ps
  routed at SS (FF hold +10.2 ps and +16.4 ps). At the top it keeps the buffers: with buffer
  removal, legalisation moved cells up to 287 um and placed slack fell to -704 ps. `part-slack`
  and `top-slack` now judge setup alone (`check_slack.py --setup-only`; it fails on the old placed
  partition report at -44.5 ps): clocks are ideal there, and hold is repaired after the tree. Their
  open rows are removed.

The open items stand in `signoff/pending` with their figures; the design review table
(`doc/design_review.rst`) holds every finding's status. The main open items:

- Top mutants: 24 of 30 against 26. No test that the specification supports reaches the six
  survivors: a 2^30-cycle counter bit; partition 7's BIST done flag, which rises on the same cycle
  as the other seven in every sequence; a reset value that every slot start overwrites before use;
  a lane gate term whose change is a power difference only; profile reads in cycles that the lane
  does not sample; the negative clamp of one butterfly component in one partition, which needs a
  value below -2^20 that full-scale inputs do not reach (mirror runs of the saturating cases and
  330 generated inputs tried). The reasons rest on reading the RTL and on runs with the mutants,
  not on proofs.
- Top IR as a `tool:` row (above).
- Top DRC as a `tool:` row: sign-off's deck reads the kit's SRAM layout inside the partitions at
  the top (25,332 markers of M4.W.3, all inside SRAM footprints); every other rule passes, and the
  partition's run passes drc on the same GDS.
- The layouts of the current flow (placement repair) have no sign-off run; the whole runs are of
  the layouts before it.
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
    both are in no run list, and whether the RTL or the model is off is not settled;
  - STATUS.busy stays low while the memory BIST runs (0 of 2,572 BIST cycles), where the register
    rules of the interface description set it; no check stands for it.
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
not fail the run. The last line is `N passed, N failed`. The CI dry run of commit 0961c48 (clean clone, empty HOME) took 55 minutes on 15 cores beside a sign-off run and the power runs: 43 passed, 0 failed, with `part-slack` and `top-slack` pending (placed slack); it reproduced the routed timing and the own drop check of the top exactly. The CI dry run of commit 1838738 (clean clone, empty HOME, `.ci/run`, 54 minutes) passed 45 of 45 steps with no pending step, `part-slack` and `top-slack` among them. Later commits change the bench's generated cases, documents and open rows; `lock`, `test-model`, `bench-own` (33 of 33) and both `signoff-function` steps were run again on them and pass.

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
