.. ---------------------------------------------------------------------------
.. block_power_ratios.rst
.. Idle and partial-load power of the whole block
.. ---------------------------------------------------------------------------

========================================
Power ratios of the block
========================================

1. What was run
===============

The routed top netlist (``build/nefta_che/final/nefta_che.v``, written
2026-12-23 04:23:46 UTC, 57,255 standard cells and eight partition
instances) replaced the top's RTL in the top-level testbench. The eight
partitions stayed RTL, from commit 16ee9e0. The top's parasitics are the
flow's final SPEF of the same run (``6_final.spef``, 04:21:57 UTC). The
final folder of that run holds no SPEF, so the run set ``POWER_TOP_SPEF``
to the flow's file. The partition's SS Liberty view
(``build/che_part/views/che_part_SS.lib``, 03:35:17 UTC) stands for each
partition in the top's pricing. All three were copied aside before the runs.

``make power-ratio-top`` (``tools/flat.mk``) does the following:

- copies the top netlist, its SPEF and the partition view aside, with
  their dates
- builds the bench with the top netlist's nets traced, and nothing else
- runs the full-load, partial-load and idle tests of the partition record,
  with the same eight 20,000-cycle windows of one 675,000-cycle slot
- gives each cell pin of the top the activity of its net, and prices each
  window at SS (0.63 V, 100 C) with the final SPEF
- sums the top's standard cells: the total less the macro and pad groups;
  the partitions are macros there
- adds the partitions' figures from the tables of ``make power-ratio``
  (``POWER_PART_FOLDER``) and gives the block's ratios

Command, from a clean export of commit 16ee9e0 with the changed flow files::

   make power-ratio-top BUILD=/work/main/build POWER_TOP_BUILD=.../power_top \
     POWER_CPUS=12,13 \
     POWER_TOP_SPEF=build/nefta_che/results/asap7/nefta_che/base/6_final.spef \
     POWER_PART_FOLDER=.../part_record

The partition tables of the partition record were not on disk. The folder
``part_record`` holds the window totals of section 2 of the record *Power
ratios of the routed partition*, typed in: the routed partition netlist
written 03:15:15 UTC, measured as ``u_part0``. The current partition netlist
(03:34 UTC) was not priced again.

Bench build: 667 s and 1.48 GB at most. Runs and pricing: 909 s and
0.54 GB at most. Two pinned threads.

2. The top's cells
==================

Standard-cell power of the top's own cells in each window, in mW:

======  ======  ======  ======  ======  ======  =====  =====  =====  ======
Run     W0      W1      W2      W3      W4      W5     W6     W7     Mean
======  ======  ======  ======  ======  ======  =====  =====  =====  ======
Full    25.599  24.792  25.276  24.799  25.147  3.886  3.886  3.887  17.159
Partial 18.336  17.803  13.919  3.876   3.877   3.877  3.877  3.877  8.680
Idle    3.899   3.901   3.900   3.901   3.900   3.901  3.900  3.901  3.900
======  ======  ======  ======  ======  ======  =====  =====  =====  ======

Full load averages 12.18 mW internal, 3.91 mW switching and 1.07 mW
leakage. Idle averages 1.99 mW internal, 0.78 mW switching and 1.13 mW
leakage: the top's clock trunk and its own registers run in idle, and the
partition clocks are stopped at the top's clock gates. 98.1% of the pins
are annotated. The 3,504 pins without activity are all partition pins on
bus connections, which are not counted. Every standard-cell pin has
activity.

3. The block
============

Block power per window = top cells + eight partitions. A partition enabled
in a run takes ``u_part0``'s window of that run; a disabled one takes
``u_part0``'s idle window. The record's ``u_part2`` run in partial load gave
the idle figure, 2.116 mW, in every window. The enable masks are those of
the cases: full load 0xff (eight), partial load 0x33 (partitions 0, 1, 4
and 5), idle none.

======  =======  =======  =======  =======  =======  ======  ======  ======  =======
Run     W0       W1       W2       W3       W4       W5      W6      W7      Mean
======  =======  =======  =======  =======  =======  ======  ======  ======  =======
Full    265.975  257.672  263.860  235.615  212.371  20.486  20.486  20.487  162.119
Partial 147.680  142.332  109.619  20.672   20.673   20.673  20.673  20.673  62.874
Idle    20.827   20.829   20.828   20.829   20.828   20.829  20.828  20.829  20.828
======  =======  =======  =======  =======  =======  ======  ======  ======  =======

The top is 10.6% of the block at full load and 18.7% in idle. The ratios,
against the specification's limits:

::

   POWER PASS block idle/full = 12.8% (limit 15%)
   POWER PASS block partial/full = 38.8% (limit 40%)

The partial-load margin is 1.2 points. Without the top's cells the eight
partitions give 37.4%, as in the partition record.

4. Clocks and the netlist in simulation
=======================================

- The clocks are deleted after the SDC is read, as for the partition: the
  simulated activity decides, so a branch stopped at a clock gate counts as
  stopped.
- The cell models come from the kit's Liberty functions: scan flip-flops
  (SDFH, 11,096 cells), the asynchronous set and reset flip-flops of the
  reset synchronisers (DFFASRHQN), the lockup latches (DLL, 8 cells) and the
  tie cells. The clock gates (ICGx8DC, 9 cells) take the bench's clock-gate
  model, a latch open while the clock is low and an AND gate.
- The bench holds ``scan_in``, ``scan_en`` and ``test_mode`` at 0.
- Verilator 5.046 stops with an internal error (V3Localize, "AstVarRef not
  under function", at a forked AXI write of the bench) when the top
  netlist's nets are traced. The same bench without tracing, or with the
  top in RTL, builds. The top's bench is built with ``-fno-gate``, which
  turns off one optimisation and not the model.
- 8 nets have no parasitics: ``scan_out[0]`` to ``scan_out[7]``, whose
  partition pins the SPEF does not name. They do not toggle in function
  mode.

5. Checks
=========

- The gate-level full-load run gives the same 191 whitening-factor words
  outside tolerance as the partition record's gate-level and RTL runs (6
  failed checks). Partial load and idle pass. The work ends with the
  interrupt 365,522 cycles after the start in full load, 182,966 in partial
  load.
- The ratio script stopped on a missing top table (``no idle.tsv``) and on
  an enable mask with ``u_part0`` disabled in partial load (``partial=0x32``:
  "u_part0 is disabled in partial"). With the partial-load mask set to
  0xff, eight partitions counted as enabled, ``make power-ratio-top`` printed
  ``POWER FAIL block partial/full = 61.8% (limit 40%)`` and exited 2.
- The pricing stopped on a window file with no nets:
  ``POWER FAIL: window 0: 0.0% of pins annotated``.
- ``make power-ratio`` gives the same commands as before the change
  (``make -n`` compared).
- The partition's bench, with the current bench sources and partition
  netlist, passes Verilator without the internal error (545 s, 5.8 GB);
  its C++ was not compiled.

6. Approximations and gaps
==========================

- The partition figures are the partition record's, on the partition
  netlist of 03:15 UTC, taken from its printed table (three decimals).
  That table has no logs, so the script could not check its window
  positions against the top's; both use the same settings.
- Enabled partitions are taken as equal to ``u_part0`` (they run in
  lockstep on other antennas), and disabled ones as equal to its idle
  figure.
- The top-level wires driven by partition outputs are priced with neither
  level: their switching belongs to the partition macro in the top's
  pricing. The partition's pricing puts a 5 fF load on each output
  (``constraints/che_part_ports.sdc``) in their place.
- SRAM power is excluded, as the specification's targets ask. One slot of
  each test was run.

6. Run on the final layouts
===========================

``make power-ratio-top`` ran again on the final top netlist and SPEF made by the flow of commit
7449f62 (after the top's ECO stage), with the partition tables of ``make power-ratio`` on the
partition's final netlist (frozen RTL, commit 64e6728; SLVT clock-tree cells). The summary, as
printed (``build/flat/power_top/summary.txt``), in mW:

======  ======  =========  ======================
Run     Top     u_part0    Block (eight + top)
======  ======  =========  ======================
Full    17.830  18.718     167.576
Partial 9.343   11.916     67.755
Idle    4.541   2.688      26.042
======  ======  =========  ======================

::

   POWER FAIL block idle/full = 15.5% (limit 15%)
   POWER FAIL block partial/full = 40.4% (limit 40%)

Both ratios miss by half a point. Idle power rose from 20.8 to 26.0 mW since section 3: the
partition's idle window from 2.116 to 2.688 mW and the top's from 3.900 to 4.541 mW. Both levels'
clock trees moved to SLVT cells in between (insertion 428 to 280 ps in the partition, 1,041 to
750 ps at the top), and their leakage runs in every window. The full-load run again fails 6 checks
on whitening factors of the strong-neighbour case (the W precision miss in the README); partial load
and idle pass.

7. Run after the leakage recovery
=================================

The partition's ECO stage now recovers leakage (``flow/che_part/leakage.tcl``): after its setup
and hold repair, each cell off the clock tree goes one threshold up (SLVT to LVT, then LVT to RVT)
where every pin keeps 40 ps of setup slack at SS. The twins have the same LEF geometry, so no cell
moves and no wire is routed again. On the routed partition of the flow of commit 00cdb29:

- SLVT cells 21,092 to 11,038, LVT 29,146 to 19,299, RVT 83,441 to 103,342 (the stage's log)
- ECO setup at SS 24.4 to 24.0 ps, hold at FF 11.2 to 11.3 ps (``part-final-timing``, every mode)
- standard-cell leakage of the partition at SS, without activity: 1.58 to 1.00 mW

A first version ran the swaps with the mbist SDC's case analysis on the BIST select register still
loaded; the functional paths from that register then read -233 ps at SS in ``part-final-timing``.
The case analysis is now lifted before the swaps.

``make power-ratio`` then ran on the partition's final netlist and SPEF (flow of commit 00cdb29),
and ``make power-ratio-top`` on the final top netlist and SPEF of the flow of commit 5f86765 (after
the top's ECO stage with its RE input hold step). The summary, as printed
(``build/flat/power_top/summary.txt``), in mW:

======  ======  =========  ======================
Run     Top     u_part0    Block (eight + top)
======  ======  =========  ======================
Full    17.087  17.633     158.154
Partial 8.712   10.874     59.107 
Idle    3.939   1.725      17.738
======  ======  =========  ======================

::

   POWER PASS block idle/full = 11.2% (limit 15%)
   POWER PASS block partial/full = 37.4% (limit 40%)

The partition's idle window fell from 2.688 to 1.725 mW and its full-load mean from 18.718 to
17.633 mW. The enabled partition alone gives 61.7% in partial load and 9.8% in idle. The full-load
run again fails 6 checks on whitening factors of the strong-neighbour case (the W precision miss in
the README); partial load and idle pass.

8. Run on the top layout of the flow of commit 046de32
======================================================

``make power-ratio-top`` again after the top's ECO stage moved eight RE line buffers and took its
threshold steps on the extracted layout (the partition's layout is unchanged, and its tables were
priced again, with the same figures). 49 minutes. As printed, in mW:

======  ======  =========  ======================
Run     Top     u_part0    Block (eight + top)
======  ======  =========  ======================
Full    17.086  17.633     158.154
Partial 8.711   10.874     59.106
Idle    3.938   1.725      17.737
======  ======  =========  ======================

::

   POWER PASS block idle/full = 11.2% (limit 15%)
   POWER PASS block partial/full = 37.4% (limit 40%)

The full-load run fails the same 6 whitening-factor checks of the strong-neighbour case.

9. Run on the layouts of the flow of commit 0d61382
===================================================

``make power-ratio`` (the partition's tables), then ``make power-ratio-top``, on commit 2e1f071,
on the final layouts of the flow of commit 0d61382 (setup repair at placement; the partition's ECO
stage moves strong clock buffers away from the SRAMs' row ends; the top on the new partition views),
built by ``make ci`` on commit 0d61382 in an empty build folder. 59 minutes for the partition's
tables and 27 for the top's, beside the whole sign-off runs. As printed, in mW:

======  ======  =========  ======================
Run     Top     u_part0    Block (eight + top)
======  ======  =========  ======================
Full    17.063  17.200     154.660
Partial 8.806   10.613     57.889
Idle    4.149   1.658      17.412
======  ======  =========  ======================

::

   POWER PASS block idle/full = 11.3% (limit 15%)
   POWER PASS block partial/full = 37.4% (limit 40%)

The partition alone reads 9.6% idle and 61.7% partial (``make power-ratio``, which fails on the
partition alone, as in ``runs/partition_power_ratios.rst``: a partition is either enabled or idle,
and the limit is the block's). The full-load run fails the same 6 whitening-factor checks of the
strong-neighbour case.

10. Run on the layouts of the RTL repairs
=========================================

``make power-ratio`` (the partition's tables), then ``make power-ratio-top``, on commit f88a5e5, on
the final layouts: the partition of the CI layout steps on commit c53b5c9 and the top of the flow of
commit f88a5e5 on its views. Beside the whole sign-off runs; about 35 minutes for the partition's
tables and 25 for the top's. As printed, in mW:

======  ======  =========  ======================
Run     Top     u_part0    Block (eight + top)
======  ======  =========  ======================
Full    17.744  18.075     162.341
Partial 9.187   11.278     61.832
Idle    4.278   1.884      19.348
======  ======  =========  ======================

::

   POWER PASS block idle/full = 11.9% (limit 15%)
   POWER PASS block partial/full = 38.1% (limit 40%)

The partition alone reads 10.4% idle and 62.4% partial (``make power-ratio`` fails on the partition
alone, as before: the limit is the block's). The full-load run fails the same 6 whitening-factor
checks of the strong-neighbour case. The figures rest on the SRAM model's fixed power and are
estimates.
