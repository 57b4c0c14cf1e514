# Nefta-CHE

Nefta-CHE is the interference-aware uplink channel estimator of a dynamic-TDD 5G base-station
receiver. It takes the type-1 DMRS resource elements of 273 PRBs from 32 antennas, separates the
own-UE and neighbour-cell channels jointly in the delay domain, whitens the interference per PRB and
returns whitened estimates of up to eight ports with each PRB's whitening factor. It is built in
ASAP7 for a 1.35 GHz core clock as eight identical partitions (`che_part`, four antennas each) and a
top level (`nefta_che`) with the references, the combiner and tap selector, the sequencer and the
AXI4-Lite registers. The specification is `doc/specification.rst`, the port and register
behaviour `doc/interface.rst`, and the review findings `doc/design_review.rst`.

![Placed partition che_part](doc/pictures/che_part_placed.png)

The picture shows the placed partition `che_part` (one lane, nine SRAMs, pins on the north edge), from the CI run of commit 47621ce.

## Status

**The design is not signed off.** It stands at the trial-netlist stage: full-size RTL, testbench,
constraints, and placement of both levels at 1.35 GHz. Clock trees, routing, GDS, hand-off views and
a whole sign-off run are not done. The figures below come from the CI run of commit 47621ce (`make ci`
on a clean checkout) unless a row names another run. Placed timing is at SS on placement
parasitics with ideal clocks.

The table compares the specification's targets with what has been measured.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition: setup slack -56.1 ps, hold +16.7 ps (placed); top: setup -462.7 ps, hold +28.3 ps (placed) | CI, `part-slack`, `top-slack` |
| AXI4-Lite clock | 675 MHz, divided from the core clock | constrained as a synchronous divided clock; worst AXI path -133 ps (top, placed) | top placement |
| throughput | at most 70,000 lane cycles | `lane_cycles` 61,940 (N_LANES = 1, 273 PRBs, one unit 495,525 cycles) | CI, `signoff-function-top`, bench run `lane_cycles` |
| partition utilisation | 63% | 62.53% | CI, `part-check` |
| plain channels | at most 12 um | widest 10.82 um | CI, `part-check` |
| SLVT share | at most 28% of cells | partition 9.5% | CI, `part-vt` |
| idle power | at most 15% of full load | not measured | none |
| partial-load power | at most 40% of full load | not measured | none |
| static IR drop | 3% at 1.25 x full load (partition 0.4%, top 2.0% at full load) | top grid 1.81% VDD, 1.87% VSS with an estimated current map (est.) | `runs/top_early_ir.rst` |
| size | about 330,000 cells and 88 SRAMs | partition 106,482 cells, top 25,419, block about 877,000 cells and 72 SRAMs (N_LANES = 1) | CI, synthesis |
| partition outline | est. 180 x 205 um | 236.7 x 205.2 um | CI, `part-floorplan` |
| die | est. 720 x 435 um | 951.3 x 439.8 um | CI, `top-floorplan` |
| testbench | every run passes | 8 of 9 runs pass; the TD-OCC pair run fails | CI, `signoff-function-top` |
| sign-off | SIGNOFF PASS at every level | lock, design and bench (with the pair run open) and early sign-off only | CI |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the 114,000 that the sign-off size check allows a level. One lane serves one DMRS symbol per slot,
which the specification accepts.

Open items, each with its figure, are listed in `signoff/pending`. The main ones:

- The TD-OCC pair: unit 0's estimates miss the model, because the subtraction of the neighbour's
  channel needs the rotation codes of both symbols in the lane and the residual unit.
- Placed timing: the partition misses by 56 ps (lane fold, then the shared multipliers); the top by
  463 ps (scan inputs fan out unregistered to every partition, north handshake inputs, AXI read
  data, estimate tags).
- Size: the partition is 2.8 times its planned 38,000 cells.
- The algorithm falls short of the true channel in the model's scenarios: a neighbour 30 dB above is
  whitened to 36 dB above the noise, not to the noise (DR-1); the neighbour's other TD-OCC code is
  never cancelled (second review, case 1); the band-edge PRBs lose about 7 dB (case 2).
- The testbench runs take 54 s together in sign-off (88 s in the project's own runner under CI load)
  against 40 s, which slows the gate and mutant runs; coverage and mutants are not run yet.
- No clock tree, routing, GDS, hand-off views, power-ratio runs, scan flush test, flat timing, or
  whole sign-off run yet; the top has no floorplan check script of its own.

## Build and test

The test command is `make ci`; `.ci/run` installs the packages it needs and calls it. Each step runs
one make target with its log under `build/ci/`:

| step | what it does |
|---|---|
| `lock` | sign-off lock check: the locked limits are unchanged |
| `test-model` | self-checks of the reference model (pytest) |
| `test-unit` | unit testbenches of the lane, covariance unit, partition and spine units (Verilator) |
| `bench-own` | the top-level testbench's runs (Verilator) |
| `signoff-function-part`, `signoff-function-top` | `signoff run --only lock,design,bench` at each level |
| `xcheck` | four-state runs: no unknown control output after reset |
| `part-synth` ... `part-picture` | partition synthesis, floorplan, placement, placed slack at SS, floorplan and scan check, SLVT share, early sign-off, picture |
| `top-part-views` ... `top-picture` | partition views, top synthesis, floorplan, placement, placed slack, early sign-off, SLVT share, picture |
| `part-equiv`, `top-equiv` | equivalence of the placed netlists with the RTL |

A step that fails and is listed under its own key in `signoff/pending` prints `PENDING` and does
not fail the run. The last line is `N passed, N failed`. The CI run of commit 47621ce took 25 minutes on 15 cores.

Other targets: `make model` regenerates the test vectors in `tests/cases/` from the reference model;
`make top-early-ir` runs the early drop analysis of the top grid. `build/` should be a link to a
folder outside the checkout, for example under `/var/cache`.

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
