.. ---------------------------------------------------------------------------
.. signoff_whole.rst
.. First whole sign-off runs of both levels
.. ---------------------------------------------------------------------------

=============================
First whole sign-off runs
=============================

1. What was run
===============

``signoff run signoff/che_part.toml -j 3`` ran on commit 0c9cad8, with the partition built from
that commit through ``part-final`` and ``part-views`` (before the ECO stage of commit 8153240).
``signoff run signoff/nefta_che.toml -j 2`` ran on commit 176a461, with the top built by that
commit's flow on the views of the same partition. Two earlier attempts at the partition stopped when
the machine ran out of memory while other runs shared it; they gave no verdict. The lines below are
the runs' own, shortened. Checks that had not ended when this record was written are listed as
such.

2. Partition che_part
=====================

::

   PASS  lock         2 of 2        PASS  lvs          7 of 7
   PASS  placement    4 of 4        PASS  crossings    4 of 4
   PASS  size         2 of 2        PASS  macros       7 of 7
   PASS  structure    6 of 6        PASS  electrical   19 of 19
   PASS  grid         7 of 7        PASS  parasitics   3 of 3
   PASS  design       14 of 14      PASS  corners      14 of 14
   PASS  equiv        6 of 6        PASS  power        3 of 3
   PASS  coverage     3 of 3        PASS  routing      6 of 6
   FAIL  slack        52 of 54      setup/mbist/SS and func/SS: -0.00172 ns, lane multiplier
                                    sum_1[18] -> k1_high[23]; 2 of 36,958 endpoints
   FAIL  bench        13 of 14      pending/run/test=pair: nothing fails under the pending row
                                    (the pair run passes; the row was removed after this commit)
   FAIL  ir           0 of 2        drop/VDD 0.9419 % (at most 0.4), drop/VSS 0.79413 %, at
                                    clkbuf_3_8__f__019047_ (20.898, 83.43)

The slack miss is the one the ECO stage removes (+8.0 ps in the project's routed check, +10.8 ps in
sign-off's slack check on the ECO database). The IR drop is open: the partition's grid needs more
M5/M6 straps or more M6 pins towards the top's grid.

3. Top nefta_che
================

::

   PASS  lock         2 of 2        PASS  grid         7 of 7
   PASS  size         2 of 2        PASS  placement    4 of 4
   PASS  design       14 of 14      PASS  macros       7 of 7
   PASS  equiv        6 of 6        PASS  power        4 of 4
   PASS  lvs          7 of 7
   FAIL  structure    3 of 6        8 lockup latches and the AXI protection inputs not listed;
                                    scan_out[0..7] with two drivers
   FAIL  crossings    2 of 4        386 crossings unlisted: clk and aclk not related, rst_n to
                                    the synchronisers

The structure and crossing faults were mended after this run: the lockup latches and the ignored
protection inputs are listed with reasons, clk and aclk are related, the reset has its crossing
entries, and the scan stitch renames the partition's old scan_out nets, which the written netlist had
joined to the ports (commits 8f7ae39 to e08cd98). None of these has been run again.

4. Whole runs on the frozen RTL
===============================

Partition che_part
------------------

``signoff run signoff/che_part.toml --record -j 3`` ran on commit 9506da8 (frozen RTL of commit
64e6728), on the partition built by the flow of commit 739eb38, whose netlist the frozen RTL gives
again (the equiv and rtl checks compare them). It took 12,260 s beside other runs and wrote the
``che_part`` rows of ``runs/signoff.csv``. Verdict: ``SIGNOFF FAIL che_part (not signed off): 25
passed; failed: gatesim; open: mutants``. The lines below are the run's own, shortened::

   PASS  lock         2 of 2          PASS  parasitics   3 of 3
   PASS  size         2 of 2          PASS  slack        54 of 54
   PASS  structure    6 of 6          PASS  corners      14 of 14
   PASS  design       14 of 14        PASS  macros       7 of 7
   PASS  grid         7 of 7          PASS  ir           2 of 2
   PASS  placement    4 of 4          PASS  routing      6 of 6
   PASS  lvs          7 of 7          PASS  bench        13 of 13
   PASS  equiv        6 of 6          PASS  coverage     3 of 3
   PASS  crossings    4 of 4          PASS  rtl          7 of 7
   PASS  power        3 of 3          PASS  exceptions   3 of 3
   PASS  electrical   19 of 19        PASS  constrained  26 of 26
   PASS  clocks       15 of 15        PASS  sdc          29 of 29
   PASS  drc          3 of 3          N/A   antenna, rebuilt, frozen, levels, goals, faults, record
   FAIL  gatesim      0 of 20         every run from random start seed 3, synth and final netlist:
                                      "RE request first 1053 stride 15 count 1060 runs past N_RE 144
                                      (at 1000)"
   OPEN  mutants      1 of 2          all: 16 of 30 caught (bar 26); control passes

   figures: setup_slack_ns=0.030207 hold_slack_ns=0.009258 power_mw=97.843 synth_cells=1.1101e+05
            die_area_um2=49908 bench_lane_cycles=68560

The gate-level failure is the bench's: its RE buffer model took a request at the first clock edge,
while the block was still held in reset and its request register held the random start value. The
model now takes no request while ``rst_n`` is low (commit 102dc10); the sign-off set then passed on
the RTL from seeds 1, 2, 3 and all ones. The mutant figure is that of the bench before commit
2939729.

Function checks with the mended bench
-------------------------------------

``signoff run CONFIG --only bench,coverage,mutants,gatesim`` at both levels (the top also with
crossings), with the bench of commit 102dc10, on the same layouts (top after its ECO stage, flow of
commit 7449f62)::

   che_part   PASS  coverage  3 of 3    lines 97.749 %, branches 96.965 %
              PASS  bench     15 of 15
              PASS  gatesim   24 of 24  synth and final netlist, seeds 1, 2, 3 and all ones
              OPEN  mutants   1 of 2    all 23 of 30 (bar 26); control 17 of 20
   nefta_che  PASS  crossings 7 of 7
              PASS  bench     16 of 16
              PASS  coverage  3 of 3    lines 97.848 %, branches 96.611 %
              PASS  gatesim   24 of 24
              OPEN  mutants   1 of 2    all 23 of 30 (bar 26); control 16 of 20

Top nefta_che
-------------

``signoff run signoff/nefta_che.toml --record -j 3`` started on the final top (flow of commit
7449f62, after the ECO stage). It passed lock, size, structure (7 of 7), placement and design, and
failed crossings on one unlisted crossing (``rst_n`` to ``rst_clk_q``, the register beside the clk
synchroniser, which samples the reset's asynchronous assertion). The machine's out-of-memory killer
then stopped it: its main process held 19.5 GB while the CI dry run synthesised beside it. It gave no
verdict and wrote no record. The crossing is now listed with its reason; the run above passes
crossings. Separate runs on the same layout: ``--only slack,electrical`` passes (setup +35.7 ps, hold
+5.7 ps, every mode, no slew miss) and ``--only power,ir`` gave power 4 of 4 and IR 0 of 2: ``drop/VDD: 7.029 % (at most 2), 44.3 mV at u_part2 (610.2,
364.683)``, ``drop/VSS: 6.0697 % (at most 2), 38.2 mV at u_part4 (123.768, 104.733)``.

5. Whole runs on the current layouts
====================================

Partition che_part
------------------

``make signoff-part SIGNOFF_JOBS=3`` (``signoff run signoff/che_part.toml --record -j 3``) ran on
commit 837098c: the partition built by the flow of that commit (the ECO stage with the leakage
recovery), with the bench and extra bench runs of that commit. It took about 7,800 s beside the top
flow, flat timing, power runs and a CI dry run, and wrote the ``che_part`` rows of
``runs/signoff.csv``. Verdict: ``SIGNOFF OPEN che_part (not signed off): 26 passed; open:
mutants``. The lines below are the run's own, shortened::

   PASS  lock         2 of 2          PASS  electrical   19 of 19
   PASS  placement    4 of 4          PASS  slack        54 of 54
   PASS  size         2 of 2          PASS  corners      14 of 14
   PASS  structure    6 of 6          PASS  coverage     3 of 3   lines 98.2 %, branches 97.4 %
   PASS  design       14 of 14        PASS  routing      6 of 6
   PASS  grid         7 of 7          PASS  ir           2 of 2   0.376 % VDD, 0.323 % VSS
   PASS  lvs          7 of 7          PASS  rtl          7 of 7
   PASS  macros       7 of 7          PASS  exceptions   3 of 3
   PASS  crossings    4 of 4          PASS  constrained  26 of 26
   PASS  equiv        6 of 6          PASS  clocks       15 of 15
   PASS  power        3 of 3          PASS  sdc          29 of 29
   PASS  bench        15 of 15        PASS  gatesim      24 of 24
   PASS  parasitics   3 of 3          PASS  drc          3 of 3
   OPEN  mutants      1 of 2          all: 24 of 30 caught (bar 26); control passes
   N/A   frozen, rebuilt, antenna, levels, goals, faults, record

   figures: setup_slack_ns=0.030162 hold_slack_ns=0.009551 power_mw=96.621 synth_cells=1.1101e+05
            die_area_um2=49908 utilisation_pct=63.7 clock_latency_ns=0.260 clock_skew_ns=0.027

The run's own bench alone catches 23 of 30 (76.7%); the extra bench runs add one.

Top nefta_che
-------------

``make signoff-top SIGNOFF_JOBS=2`` (``signoff run signoff/nefta_che.toml --record -j 2``) started at
01:17 UTC on commit 59935f3 (top layout of the flow of commit 5f86765, partition of commit 837098c,
bench with the merged extra runs), after the partition's whole run. It was stopped at 03:16 UTC,
before the session's end, while ``drc`` and ``mutants`` ran (7 of 50 mutants done); it wrote no
record. The checks it finished, as printed::

   PASS  lock         2 of 2          PASS  rtl          6 of 6
   PASS  size         2 of 2          PASS  coverage     3 of 3
   PASS  structure    7 of 7          PASS  clocks       24 of 24
   PASS  placement    4 of 4          PASS  exceptions   3 of 3
   PASS  design       14 of 14        PASS  constrained  26 of 26
   PASS  grid         7 of 7          PASS  sdc          30 of 30
   PASS  crossings    7 of 7          PASS  bench        16 of 16
   PASS  power        4 of 4          PASS  routing      5 of 5
   PASS  lvs          7 of 7          PASS  gatesim      24 of 24
   PASS  parasitics   3 of 3          OPEN  electrical   16 of 19  slew: rebuffer2364/A 0.3313 ns
   PASS  slack        63 of 63        OPEN  ir           0 of 2    2.2414 % VDD, 2.1165 % VSS
   PASS  corners      14 of 14        N/A   frozen, rebuilt, antenna
   PASS  equiv        6 of 6
   PASS  macros       7 of 7

   not finished: drc, mutants, levels, goals, faults, record

Coverage in that run: lines 97.9% and branches 96.7% by the design's own bench alone. The top's
mutant figure is that of ``signoff run signoff/nefta_che.toml --only mutants`` with the same bench:
24 of 30 (bar 26) and 16 of 20 in control logic.

6. Whole partition run with the current bench
=============================================

``signoff run signoff/che_part.toml --record -j 3`` ran on commit 722a9fb: the partition built by
the flow of commit 837098c (unchanged since section 5), with the bench of commit 59935f3 (extra
bench runs for coverage and mutants, reset check of every register). It took 9,199 s beside the
top's ECO runs, flat timing, the block's power runs, a CI dry run and a top mutants run. Its
figures in ``runs/signoff.csv`` are those of section 5, digit for digit. Verdict::

   SIGNOFF PASS che_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The lines below are the run's own, shortened::

   PASS  lock         2 of 2          PASS  electrical   19 of 19
   PASS  placement    4 of 4          PASS  slack        54 of 54
   PASS  size         2 of 2          PASS  corners      14 of 14
   PASS  structure    6 of 6          PASS  coverage     3 of 3   lines 98.3 %, branches 97.6 %
   PASS  design       14 of 14        PASS  routing      6 of 6
   PASS  grid         7 of 7          PASS  ir           2 of 2   0.376 % VDD, 0.323 % VSS
   PASS  lvs          7 of 7          PASS  rtl          7 of 7
   PASS  macros       7 of 7          PASS  exceptions   3 of 3
   PASS  crossings    4 of 4          PASS  constrained  26 of 26
   PASS  equiv        6 of 6          PASS  clocks       15 of 15
   PASS  power        3 of 3          PASS  sdc          29 of 29
   PASS  bench        15 of 15        PASS  gatesim      24 of 24
   PASS  parasitics   3 of 3          PASS  drc          3 of 3
   PASS  mutants      2 of 2          all: 26 of 30 (bar 26); control: 18 of 20 (bar 14)
   N/A   frozen, rebuilt, antenna, levels, goals, faults, record

   figures: setup_slack_ns=0.030162 hold_slack_ns=0.009551 power_mw=96.621 synth_cells=1.1101e+05
            die_area_um2=49908

Mutant survivors: 8 (``che_covariance.sv:350``, a consistent permutation of C words), 15 (the BIST
clock gate's test enable stuck at 1), 19 (``che_profile.sv:301``), 22 (``che_lane.sv:1012``, bit 7 of
the second-iteration subtract word); in control 94 and 96. The bench alone catches 23 of 30
(76.7%), which is what binds at a release.

The top's ``levels`` check then reads this run (``signoff run signoff/nefta_che.toml --only
levels``): ``che_part pass build/signoff/che_part/report.json says PASS``; its open row was removed.

7. Top checks on the current layout
===================================

No whole top run fits the time left in this round. The checks ran with ``--only`` on the top
layout of the flow of commit 046de32, each group in its own ``--out`` folder.

DRC
---

``signoff run signoff/nefta_che.toml --only drc -j 12 --out build/signoff/top_drc``: 922 windows of
10 um (a fifth of the die), 4,362 s. As printed::

   FAIL  drc          3 of 4 items passed, 4362 s
           fail rule/M4.W.3: 25332 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (72.01, 462.36) in nefta_che, (72.23, 462.36) in nefta_che, (74.71,
           462.36) in nefta_che and 25329 more; stock blocks have none

Every other rule passes. The places in ``drc/violations.txt``, mapped into each partition's frame
(the north row is placed FS) and against the SRAM placements of the partition's DEF, all lie inside
the footprints of the nine ``fakeram_256x128`` of each partition: 2,092 to 3,923 markers an SRAM,
every marker 0 um wide and 0.096 um tall (an edge of an M4 shape four times the minimum width).
They are the kit's SRAM layout. At the partition the kit's SRAMs are black boxes, and the whole
partition run passes ``drc`` on the same GDS; at the top the deck reads them inside the partitions'
GDS. The item is a ``tool:`` row in ``signoff/pending``; the mapping was a one-off reading of the
report and is not committed.

The other checks
----------------

``signoff run signoff/nefta_che.toml --only lock,design,size,structure,placement,grid,crossings,equiv,rtl,macros,routing,power,ir,lvs,corners,parasitics,clocks,sdc,constrained,exceptions,gatesim,bench
-j 8 --out build/signoff/top_rest`` on commit 9310dfa (top layout of the flow of commit 046de32), 1,676 s. As printed, shortened::

   PASS  lock         2 of 2          PASS  power        4 of 4
   PASS  size         2 of 2          PASS  rtl          6 of 6
   PASS  structure    7 of 7          PASS  gatesim      24 of 24
   PASS  placement    4 of 4          PASS  lvs          7 of 7
   PASS  crossings    7 of 7          PASS  clocks       24 of 24
   PASS  design       14 of 14        PASS  exceptions   3 of 3
   PASS  equiv        6 of 6          PASS  constrained  26 of 26
   PASS  grid         7 of 7          PASS  sdc          30 of 30
   PASS  parasitics   3 of 3          PASS  routing      5 of 5
   PASS  bench        16 of 16        OPEN  ir           0 of 2   2.2414 % VDD, 2.1165 % VSS (tool row)
   PASS  corners      14 of 14
   PASS  macros       7 of 7

   figures: synth_cells=31411 die_area_um2=4.5908e+05 power_mw=797.6 wire_length_um=1.2375e+06
   SIGNOFF PARTIAL nefta_che (not signed off): 21 passed; open: ir

With ``--only slack,electrical`` (setup +32.9 ps, hold +14.1 ps, 0 slew or capacitance misses),
``--only levels`` (pass), ``--only drc`` (above) and ``--only mutants`` (24 of 30, bench of commit
59935f3; coverage 98.2% / 97.0% in the same round), every check of the top has a result on this
layout except coverage and mutants, which read the RTL and bench only. Open: mutants (bar 26), and
the ``tool:`` rows of ir and drc.

8. First whole top run
======================

``signoff run signoff/nefta_che.toml --record -j 12`` ran on commit 5aaf72a, on the top layout of
the flow of commit 046de32 and the partition views of the flow of commit 837098c (the layouts of
sections 6 and 7), 5,068 s. Its figures are the ``nefta_che`` rows of ``runs/signoff.csv``. As
printed, shortened::

   PASS  lock         2 of 2          PASS  power        4 of 4     797.6 mW
   PASS  size         2 of 2          PASS  rtl          6 of 6
   PASS  structure    7 of 7          OPEN  mutants      1 of 2     24 of 30 (80%), control 16 of 20
   PASS  placement    4 of 4          PASS  clocks       24 of 24
   PASS  design       14 of 14        PASS  exceptions   3 of 3
   PASS  crossings    7 of 7          PASS  lvs          7 of 7
   PASS  grid         7 of 7          PASS  constrained  26 of 26
   PASS  bench        16 of 16        PASS  sdc          30 of 30
   PASS  parasitics   3 of 3          OPEN  ir           0 of 2     2.2414 % VDD, 2.1165 % VSS
   PASS  electrical   19 of 19        PASS  routing      5 of 5     0 router violations
   PASS  slack        63 of 63        OPEN  drc          3 of 4     rule/M4.W.3, 25,332 markers
   PASS  corners      14 of 14        PASS  levels       1 of 1
   PASS  macros       7 of 7          PASS  goals        1 of 1
   PASS  equiv        6 of 6
   PASS  coverage     3 of 3          lines 98.2%, branches 97.0%
   PASS  gatesim      24 of 24

   figures: synth_cells=31411 die_area_um2=4.5908e+05 power_mw=797.6 setup_slack_ns=0.032889
   hold_slack_ns=0.014089 wire_length_um=1.2375e+06 timed_endpoints=74868
   SIGNOFF OPEN nefta_che (not signed off): 26 passed; open: mutants, ir, drc

Every open item is a row of ``signoff/pending``: mutants (bar 26 of 30), and the ``tool:`` rows of
ir and drc (sections 6 and 7). The drc result is the same as that of ``--only drc`` on this layout
(922 windows). Clock latency 0.658 ns and skew 0.222 ns count the top's own registers only.

9. Partition run on the layout of the placement repair
======================================================

``signoff run signoff/che_part.toml --record -j 12`` ran on commit e995a96, on the partition layout
of the flow of commit 6246fe9 (setup repair at placement; built by CI's layout steps), 2,789 s.
Peak memory beside it: 46 GB of 47 GB with a flat timing run at the same time. As printed,
shortened::

   PASS  lock         2 of 2          PASS  exceptions   3 of 3
   PASS  size         2 of 2          PASS  clocks       15 of 15
   PASS  placement    4 of 4          PASS  constrained  26 of 26
   PASS  design       14 of 14        PASS  sdc          29 of 29
   PASS  structure    6 of 6          PASS  routing      6 of 6
   PASS  grid         7 of 7          PASS  drc          3 of 3
   PASS  equiv        6 of 6          PASS  gatesim      24 of 24
   PASS  crossings    4 of 4          PASS  power        3 of 3     96.0 mW
   PASS  lvs          7 of 7          PASS  mutants      2 of 2     26 of 30, control 18 of 20
   PASS  macros       7 of 7          FAIL  ir           0 of 2     0.54476 % VDD, 0.47619 % VSS
   PASS  coverage     3 of 3          PASS  rtl          7 of 7
   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   PASS  slack        54 of 54        setup +24.7 ps, hold +10.3 ps
   PASS  corners      14 of 14
   PASS  bench        15 of 15

   SIGNOFF FAIL che_part (not signed off): 26 passed; failed: ir

The drop misses the 0.4% limit at four VDD nodes and eleven VSS nodes, all at BUFx24 clock buffers
at the ends of rows beside an SRAM: 3.43 mV at ``clkbuf_2_0_0__019302_`` (82.1, 170.4 um, beside
``u_sram_tb``) and 3.00 mV at ``clkbuf_3_1_0__019304_`` (170.8, 179.8 um, beside ``u_sram_d1``).
The worst cell elsewhere reads 2.26 mV (0.36%), again a strong clock buffer at such a row end. The
layout before the placement repair read 0.376% and 0.323%: its tree put no buffer of that size
there. The figures of this run are not kept in ``runs/signoff.csv``; section 10 is the run after
the fix (``runs/README.rst``, clock buffers at the SRAMs' row ends).

10. Partition run after the clock buffer moves
==============================================

``signoff run signoff/che_part.toml --record -j 10`` ran on the files of commit 2e1f071, on the
partition layout of the flow of commit 0d61382 (the ECO stage moves 33 strong clock buffers at least
3 um clear of the SRAMs' halos), built by CI's layout steps (``make ci``) on commit 0d61382 in an
empty build folder, 5,555 s beside the top's CI steps, flat timing and the power runs. Its figures are the ``che_part`` rows of
``runs/signoff.csv``. As printed, shortened::

   PASS  lock         2 of 2          PASS  exceptions   3 of 3
   PASS  size         2 of 2          PASS  clocks       15 of 15
   PASS  placement    4 of 4          PASS  constrained  26 of 26
   PASS  design       14 of 14        PASS  sdc          29 of 29
   PASS  structure    6 of 6          PASS  routing      6 of 6
   PASS  grid         7 of 7          PASS  drc          3 of 3
   PASS  equiv        6 of 6          PASS  gatesim      24 of 24
   PASS  crossings    4 of 4          PASS  power        3 of 3     96.01 mW
   PASS  lvs          7 of 7          PASS  mutants      2 of 2     26 of 30, control 18 of 20
   PASS  macros       7 of 7          PASS  ir           2 of 2     0.22556 % VDD, 0.23762 % VSS
   PASS  coverage     3 of 3          PASS  rtl          7 of 7
   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   PASS  slack        54 of 54        setup +25.8 ps, hold +8.0 ps
   PASS  corners      14 of 14
   PASS  bench        15 of 15

   figures: synth_cells=1.1101e+05 die_area_um2=49908 core_area_um2=47989 cell_area_um2=17704
   wire_length_um=1.054e+06 power_mw=96.01 setup_slack_ns=0.025763 hold_slack_ns=0.007985
   timed_endpoints=1.1297e+05
   SIGNOFF PASS che_part: 27 passed

The worst drop is now 1.42 mV on VDD at ``clkbuf_leaf_49__019304_`` and 1.50 mV on VSS at the moved
``clkbuf_2_0_0__019302_`` (85.0, 170.1 um), against 3.43 mV and 3.00 mV before. Coverage is 98.3%
of lines and 97.6% of branches. Hold is +8.0 ps at FF in every mode (+10.3 ps before the moves),
from ``cfg_win_nbr_q[2]`` to the lane's ``win_nbr[4]`` scan input.

11. Top run on the layouts of the clock buffer moves
====================================================

``signoff run signoff/nefta_che.toml --record -j 12`` ran on the files of commit 2e1f071 (bench
with the steep overshoot case), on the top layout of the flow of commit 0d61382 and the partition
views of the layout of section 10, built by ``make ci`` on commit 0d61382 in an empty build folder,
beside the power runs and a CI dry run. It was stopped after 7,550 s, in its drc check
(about 470 of 922 windows done), for time; so it gave no verdict and recorded nothing, and the
``nefta_che`` rows of ``runs/signoff.csv`` stay those of section 8. Every other check had finished,
as printed, shortened::

   PASS  lock         2 of 2          PASS  exceptions   3 of 3
   PASS  size         2 of 2          PASS  clocks       24 of 24
   PASS  structure    7 of 7          PASS  constrained  26 of 26
   PASS  placement    4 of 4          PASS  sdc          30 of 30
   PASS  design       14 of 14        PASS  lvs          7 of 7
   PASS  crossings    7 of 7          PASS  routing      5 of 5
   PASS  parasitics   3 of 3          PASS  gatesim      24 of 24
   PASS  electrical   19 of 19        PASS  power        4 of 4
   PASS  slack        63 of 63        PASS  rtl          6 of 6
   PASS  corners      14 of 14        OPEN  mutants      1 of 2     25 of 30 (83.3%), control 16 of 20
   PASS  equiv        6 of 6          OPEN  ir           0 of 2     2.2271 % VDD, 2.1033 % VSS
   PASS  grid         7 of 7
   PASS  bench        16 of 16
   PASS  coverage     3 of 3
   PASS  macros       7 of 7
   (drc, levels, goals: not finished)

Open items are rows of ``signoff/pending``: mutants (five survivors; the steep overshoot case now
catches the sixth, the negative clamp of a butterfly component in partition 5) and the ``tool:``
row of ir. The drc check on this layout is not finished: its ``tool:`` row rests on the run of
section 8 (25,332 markers of M4.W.3, all inside the SRAM footprints, on the layout of the flow of
commit 046de32); in the windows done here, the 4,634 M4.W.3 markers all lie inside the SRAM
footprints of the final DEFs (a script run once, not committed). The top is not signed off, and
the partition's report (section 10) says PASS.

``signoff run signoff/nefta_che.toml --only slack,electrical,power -j 12 --out
build/signoff/nefta_che.slack_power`` then ran on the same files and layouts (590 s)::

   PASS  electrical   19 of 19 items passed, 337 s
   PASS  slack        63 of 63 items passed, 340 s
   PASS  power        4 of 4 items passed, 590 s
   figures: power_mw=792.55 period_ns=0.7407 setup_slack_ns=0.024021 hold_slack_ns=0.009457
   SIGNOFF PARTIAL nefta_che (not signed off): 3 passed

Setup is +24.0 ps (``u_spine7.spine_pow_own[6]`` to the combiner), hold +9.5 ps at FF
(``re_data[487]`` to ``u_spine3.spine_re_word[103]``), the worst slew 0.2896 ns at SS (limit
0.32 ns); the top layout of section 8 read +32.9 ps and +14.1 ps.

12. Partition run on the layout of the RTL repairs
==================================================

``signoff run signoff/che_part.toml --record -j 8`` ran on the partition layout of the CI layout
steps on commit c53b5c9 (RTL repairs: the inverse Cholesky keeps the range of its unit factor and
its inverse; flow with the product-register margin), built in an empty build folder, 5,729 s beside
the top's layout runs and the partition's power runs. The partition's files did not change after
that commit. Its figures are the ``che_part`` rows of ``runs/signoff.csv``. As printed, shortened::

   PASS  lock         2 of 2          PASS  routing      6 of 6
   PASS  size         2 of 2          PASS  exceptions   3 of 3
   PASS  placement    4 of 4          PASS  constrained  26 of 26
   PASS  design       14 of 14        PASS  clocks       15 of 15
   PASS  structure    6 of 6          PASS  sdc          29 of 29
   PASS  grid         7 of 7          PASS  drc          3 of 3
   PASS  crossings    4 of 4          PASS  gatesim      24 of 24
   PASS  lvs          7 of 7          PASS  mutants      2 of 2     26 of 30, control 18 of 20
   PASS  equiv        6 of 6          PASS  rtl          7 of 7
   PASS  macros       7 of 7          PASS  power        3 of 3     97.46 mW
   PASS  bench        15 of 15        PASS  ir           2 of 2     0.20873 % VDD, 0.21159 % VSS
   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   PASS  slack        54 of 54        setup +25.6 ps, hold +8.4 ps
   PASS  corners      14 of 14
   PASS  coverage     3 of 3          lines 98.1%, branches 97.1%

   figures: synth_cells=1.1324e+05 die_area_um2=50440 core_area_um2=48510 cell_area_um2=18035
   wire_length_um=1.0427e+06 power_mw=97.458 setup_slack_ns=0.025632 hold_slack_ns=0.008359
   timed_endpoints=1.1394e+05
   SIGNOFF PASS che_part: 27 passed

Coverage by the design's own bench alone is 97.6% of lines and 96.5% of branches; mutants by it
alone 76.7% (control 85.0%). The mutants that survive: an inverted bit of the covariance memory
address, a clock gate's test enable stuck at 1, a profile stream condition stuck at 0, a tap flag
clear condition and a lane state match (the last two in control). The worst drop is 1.31 mV on VDD
at ``clkbuf_leaf_77__019466_`` and 1.33 mV on VSS at ``clkbuf_leaf_5__019464_``.

13. Top run on the layouts of the RTL repairs
=============================================

``signoff run signoff/nefta_che.toml --record -j 7`` ran on the top layout of the flow of commit
f88a5e5 (the ECO stage sizes up output port drivers on failing paths) and the partition views of
section 12, beside the partition's whole run at first, the power runs and a CI dry run. It was
stopped after 6,150 s to land in time, in its mutants check (49 mutant runs done) and
its drc check (222 of 931 windows), so it gave no verdict and recorded nothing; the
``nefta_che`` rows of ``runs/signoff.csv`` stay those of section 8. The checks that finished, as
printed, shortened::

   PASS  lock         2 of 2          PASS  corners      14 of 14
   PASS  size         2 of 2          PASS  power        4 of 4
   PASS  structure    7 of 7          PASS  gatesim      24 of 24
   PASS  placement    4 of 4          PASS  rtl          6 of 6
   PASS  design       14 of 14        PASS  exceptions   3 of 3
   PASS  crossings    7 of 7          PASS  clocks       24 of 24
   PASS  grid         7 of 7          PASS  constrained  26 of 26
   PASS  equiv        6 of 6          PASS  sdc          30 of 30
   PASS  coverage     3 of 3          PASS  ir           2 of 2     1.79 % VDD, 1.66 % VSS
   PASS  lvs          7 of 7          PASS  routing      5 of 5
   PASS  bench        16 of 16
   PASS  macros       7 of 7
   PASS  parasitics   3 of 3
   PASS  electrical   19 of 19
   PASS  slack        63 of 63        setup +45.9 ps, hold +0.8 ps (FF)
   (mutants, drc, levels, goals: not finished)

- Slack, from the run's ``timing/MODE/CORNER/sta.tsv``: setup +45.9 ps at SS (``u_spine7.spine_pow_own[0]``
  to ``u_combiner.column_own[3][23]``), hold +12.7 ps at SS and +0.8 ps at FF, both on ``re_data[185]``
  to ``u_spine1.spine_re_word[57]``, the path that the top's own routed check reads at -8.2 ps (row
  ``top-final-timing`` of ``signoff/pending``).
- IR passes for the first time at the top: 1.79% on VDD and 1.66% on VSS against 2.0%, with the
  supply table written from this layout's bump landings (it read 2.23% and 2.10% on the layout of
  section 11). The ``tool:`` row of ir is removed, since nothing fails under it.
- Placement passes with the pin regions clear of the stage columns; the run on the layout of the
  flow of commit c53b5c9 had failed it on 62 cells (section 11 of ``runs/flat_timing.rst``).
- Crossings pass with the valid and ready pins gated by the clk synchroniser's output.
- The top is not signed off: mutants and drc have no result on this layout. Their rows in
  ``signoff/pending`` rest on the earlier runs (sections 8 and 11).

14. Top run on the layout with hold buffers at FF
================================================

``make signoff-top SIGNOFF_JOBS=12`` (``signoff run signoff/nefta_che.toml --record -j 12``) ran on
the top layout of the flow of commit 9bd5684 (the ECO's hold stage makes RE input buffers that are
short at FF hold buffers; ``runs/flat_timing.rst`` section 12) and the partition views of section 12,
with the pending file of commit 00bd427, alone but for helper runs of 4 threads. It took 5,687 s to
its drc check. A first run on the same files, with the pending file of commit ffb5bc6, was stopped
after 3,878 s: its mutants check passed but failed the row ``nefta_che:mutants`` as one that nothing
fails under, so that row was removed first. The lines below are the run's own, shortened::

   PASS  lock         2 of 2          PASS  gatesim      24 of 24
   PASS  placement    4 of 4          PASS  rtl          6 of 6
   PASS  size         2 of 2          PASS  power        4 of 4
   PASS  structure    7 of 7          PASS  lvs          7 of 7
   PASS  design       14 of 14        PASS  clocks       24 of 24
   PASS  crossings    7 of 7          PASS  exceptions   3 of 3
   PASS  grid         7 of 7          PASS  constrained  26 of 26
   PASS  equiv        6 of 6          PASS  sdc          30 of 30
   PASS  parasitics   3 of 3          PASS  ir           2 of 2     1.791 % VDD, 1.664 % VSS
   PASS  bench        16 of 16        PASS  routing      5 of 5
   PASS  electrical   19 of 19        PASS  mutants      2 of 2     26 of 30, control 15 of 20
   PASS  slack        63 of 63        OPEN  drc          3 of 5     rule/M4.S.2 (186), rule/M4.W.3 (25,281)
   PASS  corners      14 of 14        PASS  levels       1 of 1
   PASS  coverage     3 of 3          PASS  goals        1 of 1
   PASS  macros       7 of 7
   figures: synth_cells=31552 die_area_um2=4.6395e+05 core_area_um2=53095 cell_area_um2=7569.1
   wire_length_um=1.2489e+06 power_mw=805.16 setup_slack_ns=0.04585 hold_slack_ns=0.007692
   bench_lane_cycles=68559 bench_unit_cycles=5.4847e+05 timed_endpoints=74934
   SIGNOFF OPEN nefta_che (not signed off): 28 passed; open: drc; not applicable: frozen, antenna,
   rebuilt, faults, record

- Slack, from the run's ``timing/MODE/CORNER/sta.tsv``: setup +45.9 ps at SS
  (``u_spine7.spine_pow_own[0]`` to ``u_combiner.column_own[3][23]``); hold +27.2 ps at SS
  (``re_data[87]``) and +7.7 ps at FF (``re_data[90]`` to ``u_spine0.spine_re_word[90]``), the same in
  every mode. The path that read +0.8 ps in section 13 (``re_data[185]``) now has a hold buffer.
- Mutants pass: 26 of 30 (bar 26) and 15 of 20 in control (bar 14). Survivors: 2, 11, 18 and 25 (a
  lane-need term in partition 4's control, the reset value of the active N_PRB copy, partition 7's
  BIST done flag in the spine, an extra profile read); in control 92, 93, 95, 98 and 108. By the
  design's own bench alone 76.7% and 75.0%, which binds at a release.
- Coverage 98.2% of lines and 96.8% of branches (97.8% and 96.3% by the design's own bench alone).
- IR 1.79% on VDD and 1.66% on VSS against 2.0%; power 805.2 mW.
- DRC ran on 931 of the die's 4,653 windows. Its two failing rules, M4.W.3 (25,281 markers) and
  M4.S.2 (186), lie wholly inside the SRAM footprints: every marker of both rules in
  ``drc/violations.txt`` falls within one of the 72 ``fakeram_256x128`` outlines of the final DEFs
  (the partition's SRAM places mapped through each partition's place and orientation; a script run
  once, not committed, which places none of the 33,126 markers of the stock rule M1.S.2 there).
  The partition's whole run (section 12) passes drc on the same partition GDS with the SRAMs as
  black boxes. The row ``nefta_che:drc`` stays as a ``tool:`` row.
- The top is not signed off: its verdict is OPEN, with drc the only open check.
