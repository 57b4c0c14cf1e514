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
north edge) after its ECO stage, from the run on commit 8153240; `doc/pictures/` also holds the
routed top and both placed levels.

## Status

**The design is not signed off.** Both levels are routed to GDS with 0 router DRC violations. The
partition meets routed timing in every mode at SS and FF after its ECO stage; the top does not. A
whole sign-off run was made at each level on an intermediate commit (see below). The figures come
from the runs the table names; `runs/README.rst` lists every layout run.

The table compares the specification's targets with what has been measured.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.35 GHz (740.7 ps) at SS | partition routed: setup +8.0 ps, hold +7.5 ps (FF), every mode; sign-off slack and electrical pass (+10.8 ps / +10.8 ps). Top routed: setup -70.8 ps, hold -31.2 ps at SS (own check; sign-off reads -108 ps on an earlier layout) | partition ECO run on commit 8153240 (RTL 0c9cad8); top flow of commit 176a461 |
| AXI4-Lite clock | 675 MHz, divided from the core clock | on the common trunk with `clk`; aclk register skew 9.9 ps, mean arrival 36 ps from clk's at SS | top-route-1, `flow/report_clocks.tcl` |
| throughput | at most 70,000 lane cycles | single unit 61,988; unit 0 of a TD-OCC pair 68,560 (N_LANES = 1, 273 PRBs) | bench runs `lane_cycles`, RTL of commit 023229e |
| partition utilisation | 63% | 64.0% (routed, fill and decap cells not counted) | part-route-1 |
| plain channels | at most 12 um | widest 10.82 um | `part-check` |
| SLVT share | at most 28% of cells | partition 12.8% (routed), top 4.7% (placed) | part-route-1, `top-vt` |
| idle power | at most 15% of full load | 11.7% for one routed partition's standard cells; the top's cells not priced | `runs/partition_power_ratios.rst` |
| partial-load power | at most 40% of full load | 63.1% for an enabled partition; 37.4% over the eight partitions (four disabled), the top not priced | `runs/partition_power_ratios.rst` |
| static IR drop | 3% at 1.25 x full load (partition 0.4%, top 2.0% at full load) | top grid 1.81% VDD, 1.87% VSS with an estimated current map (est.); sign-off IR see below | `runs/top_early_ir.rst` |
| size | about 330,000 cells and 88 SRAMs | partition 108,071 cells synthesised (N_LANES = 1), top about 29,500; block about 894,000 cells and 72 SRAMs | synthesis, RTL of commit 0c9cad8 |
| partition outline | est. 180 x 205 um | 239.3 x 207.4 um | part-route-2 |
| die | est. 720 x 435 um | 961.6 x 474.1 um (spine 55.08 um, sized from 1,309 crossing nets) | top-route-2 |
| testbench | every run passes | sign-off set 10 of 10; own runs pass except 3 vector cases (whitening-factor precision) | CI dry run of commit 8153240, `bench-own` and `signoff-function-top` |
| coverage | 90% of lines and branches | 97.1% lines, 95.7% branches at the top (before the last RTL changes) | sign-off `--only coverage` |
| sign-off | SIGNOFF PASS at every level | not reached; see below | whole runs on commits 0c9cad8 and 176a461 |

N_LANES is 1, not the planned 2: a partition with two lanes synthesises to about 137,000 cells, above
the 110,000 synthesised cells that the specification gives as the sign-off command's reach on this
machine, which then lets the sizing parameter go below its plan. One lane serves one DMRS symbol per
slot, so the block has 72 SRAMs and a TD-OCC pair (eight ports) does not finish within one slot.

Whole sign-off runs (`runs/signoff_whole.rst`): the partition, on commit 0c9cad8 before its ECO
stage, passed 16 checks (LVS, routing, electrical, power, coverage and equivalence among them) and
failed slack (-1.7 ps, which the ECO removes), bench (an open-item row left over after the pair run
passed) and IR (0.94% on VDD against 0.4%). The top, on commit 176a461, had passed 9 checks and
failed structure and crossings when recorded; both were mended in configuration and in the scan
stitch afterwards and not run again. No run has written `runs/signoff.csv` yet. Flat timing of the
routed hierarchy (`runs/flat_timing.rst`) gives -69.8 ps setup at SS, all of it in the top's own
paths; the worst path across a partition boundary has +25.2 ps.

The open items stand in `signoff/pending` with their figures; the design review table
(`doc/design_review.rst`) holds every finding's status. The main open items:

- Top timing: routed setup -70.8 ps and hold -31.2 ps at SS on the RE input paths, whose port
  budget counts from the mean arrival of about 1.1 ns of clock insertion; placed setup about -86 ps
  on spine-crossing paths; 840 slew misses at SS on partition outputs (`res_power`, `est_index`,
  `bist_fail`) and RE lines that cross the partitions at the plain M7 width.
- Whitening-factor precision: the inverse Cholesky keeps 18-bit intermediates, so three vector
  cases (no_taps, noise_threshold, own_only) and the full-load run over a whole slot miss the model's
  W. The fix (about 8 more bits, rounding, a larger square-root table) is not made.
- Partial-load power of an enabled partition is 63.1% of full load; the block-level figure with the
  top's cells is not measured.
- Algorithm quality against the true channel (model figures): DR-1, DR-4, R2-1 and R2-2 hold as the
  review predicted; the design follows the plan there.
- Mutants have not been drawn in a completed run; flat timing has been run only on placed
  netlists (`tools/flat.mk`); the RTL is not frozen.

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
| `top-cts` ... `part-bist-gate` | clock tree, routing, GDS, routed timing, scan flush through all eight partitions, memory BIST with both levels' routed netlists |
| `part-equiv`, `top-equiv` | equivalence of the routed netlists with the RTL |

A step that fails and is listed under its own key in `signoff/pending` prints `PENDING` and does
not fail the run. The last line is `N passed, N failed`. The CI dry run of commit 8153240 (clean clone, empty HOME) took 56 minutes on 15 cores: 37 passed, 2 failed (`part-slack`, since listed, and `part-bist-gate`, which ran before the top's netlist existed and now runs after it).

Other targets: `make model` regenerates the test vectors in `tests/cases/` from the reference model;
`make top-early-ir` runs the early drop analysis of the top grid; `make flat-timing` times the whole
hierarchy flat; `make power-ratio` gives the power ratios (about an hour). `build/` should be a link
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
