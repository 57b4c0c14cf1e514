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

The picture shows the placed partition (PICTURE_NOTE).

## Status

**The design is not signed off.** It stands at the trial-netlist stage: full-size RTL, testbench,
constraints, and placement of both levels at 1.35 GHz. Clock trees, routing, GDS, hand-off views and
a whole sign-off run are not done. The figures below come from commit FIGURE_COMMIT (CI run of that
commit) unless a row names another run.

TARGET_TABLE

Open items, each with its figure, are listed in `signoff/pending`. The main ones:

OPEN_LIST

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
not fail the run. The last line is `N passed, N failed`. A CI run takes about CI_MINUTES minutes on 15
cores.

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
