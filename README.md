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

The picture shows the placed partition `che_part` (one lane, nine SRAMs, pins on the north edge), from the CI run of commit 47621ce; `doc/pictures/` also holds the placed top.

## Status

**The design is not signed off.** It stands at the trial-netlist stage: full-size RTL, testbench,
constraints, and placement of both levels at 1.35 GHz. Clock trees, routing, GDS, hand-off views and
a whole sign-off run are not done. The figures below come from the CI run of commit fbe6cb8 (`make ci`
on a clean checkout) unless a row names another run. Placed timing is at SS on placement
parasitics with ideal clocks.

The table compares the specification's targets with what has been measured.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition: setup slack +4.8 ps, hold +21.1 ps (placed, func and mbist); top: setup -501.2 ps, hold +26.7 ps (placed) | CI, `part-slack`, `top-slack` |
| AXI4-Lite clock | 675 MHz, divided from the core clock | constrained as a synchronous divided clock; AXI read data meets placed timing | CI, `top-slack` |
| throughput | at most 70,000 lane cycles | `lane_cycles` 61,967 (N_LANES = 1, 273 PRBs, one unit 495,738 cycles) | CI, `signoff-function-top`, bench run `lane_cycles` |
| partition utilisation | 63% | 61.95% | CI, `part-check` |
| plain channels | at most 12 um | widest 10.82 um | CI, `part-check` |
| SLVT share | at most 28% of cells | partition 9.5% | CI, `part-vt` |
| idle power | at most 15% of full load | not measured | none |
| partial-load power | at most 40% of full load | not measured | none |
| static IR drop | 3% at 1.25 x full load (partition 0.4%, top 2.0% at full load) | top grid 1.81% VDD, 1.87% VSS with an estimated current map (est.) | `runs/top_early_ir.rst` |
| size | about 330,000 cells and 88 SRAMs | partition 105,817 cells, top 29,468, block about 876,000 cells and 72 SRAMs (N_LANES = 1) | CI, synthesis |
| partition outline | est. 180 x 205 um | 236.7 x 207.4 um | CI, `part-floorplan` |
| die | est. 720 x 435 um | 951.3 x 444.2 um | CI, `top-floorplan` |
| testbench | every run passes | 8 of 9 runs pass; the TD-OCC pair run fails | CI, `signoff-function-top` |
| sign-off | SIGNOFF PASS at every level | lock, design and bench (with the pair run open) and early sign-off only | CI |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the 114,000 that the sign-off size check allows a level. One lane serves one DMRS symbol per slot,
which the specification accepts.

The open items that CI runs stand in `signoff/pending` with their figures; the design review table
(`doc/design_review.rst`) holds every finding's status. The main open items:

- The TD-OCC pair: unit 0's estimates miss the model, because the subtraction of the neighbour's
  channel needs the rotation codes of both symbols in the lane and the residual unit.
- Placed timing of the top: -501 ps on paths between the spine's west end, centre and pins
  (configuration enable loops, estimate outputs, north pin registers). The partition meets placed
  timing by 4.8 ps, which placement can move by tens of picoseconds.
- Size: the partition is 2.8 times its planned 38,000 cells.
- The algorithm falls short of the true channel in the model's scenarios: a neighbour 30 dB above is
  whitened to 36 dB above the noise, not to the noise (DR-1); the neighbour's other TD-OCC code is
  never cancelled (second review, case 1); the band-edge PRBs lose about 7 dB (case 2).
- The testbench runs take 54 to 73 s together in sign-off against 40 s, which slows the gate and
  mutant runs; coverage and mutants are not run yet.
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
not fail the run. The last line is `N passed, N failed`. The CI run of commit fbe6cb8 took about 27 minutes on 15 cores.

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
