.. ---------------------------------------------------------------------------
.. partition_power_ratios.rst
.. Idle and partial-load power of the routed partition
.. ---------------------------------------------------------------------------

========================================
Power ratios of the routed partition
========================================

1. What was run
===============

The routed partition netlist (``build/che_part/final/che_part.v``, written
2026-12-23 03:15:15 UTC from the RTL of commit fa08b7c, 125,569 cells and 9 SRAMs) replaced ``u_part0`` in
the top-level testbench. The other seven partitions and the top stayed RTL.
Its parasitics are the flow's final SPEF of the same run (``6_final.spef``,
03:14:32 UTC). Both were copied aside before the runs.

``make power-ratio`` (``tools/flat.mk``) does the following:

- builds the bench with the netlist's nets traced, and nothing else
- runs the bench's full-load, partial-load and idle tests, each held to
  675,000 cycles (one slot) after the slot start with ``+slot_cycles``
- writes one SAIF file for each of eight 20,000-cycle windows, starting
  at cycles 1, 84,375, 168,750, ... 590,625 after the slot start in every run
- gives each cell pin the activity of its net and prices each window at SS
  (0.63 V, 100 C) from the kit's NLDM Liberty with the final SPEF
- sums standard cells only: the total less the macro and pad groups

Full load is one unit of two iterations (``+case=strong_neighbour``). With one
lane a slot holds one DMRS symbol, and a second unit does not finish within
the slot. Partial load is ``+case=partial_load`` (partitions 0, 1, 4 and 5,
one iteration). Idle makes register accesses only and starts no slot. Its
slot start is taken after its register writes.

2. Results
==========

The table gives the standard-cell power of ``u_part0`` in each window, in mW.

======  =======  =======  =======  =======  =======  =====  =====  =====  =======
Run     W0       W1       W2       W3       W4       W5     W6     W7     Mean
======  =======  =======  =======  =======  =======  =====  =====  =====  =======
Full    30.047   29.110   29.823   26.352   23.403   2.075  2.075  2.075  18.120
Partial 30.220   29.016   21.809   2.083    2.083    2.083  2.083  2.083  11.432
Idle    2.116    2.116    2.116    2.116    2.116    2.116  2.116  2.116  2.116
======  =======  =======  =======  =======  =======  =====  =====  =====  =======

The ratios for this one partition, against the specification's limits:

::

   POWER PASS idle/full = 11.7% (limit 15%)
   POWER FAIL partial/full = 63.1% (limit 40%)

The full-load work ends 365,534 cycles after the slot start, so windows 5 to
7 of every run see a stopped partition clock. The idle power, 2.116 mW, is
leakage (2.113 mW). 99.54% of the pins are annotated. The 2,376 pins without
activity are SRAM pins, which are not counted.

3. Clocks in the power analysis
===============================

The first pricing read the functional SDC and kept its clock. Idle then read
4.709 mW, with 1.16 mW in the clock group and 1.44 mW of register clock-pin
power, although no net of the partition toggled in the idle windows. With a
clock defined, the analysis gives every pin of the clock network the clock's
full rate and ignores the simulated activity. The partition clock is stopped
at the top's root gate in idle and after the work ends, so that figure
counted a stopped clock as running. The clocks are now deleted after the SDC
is read (``flow/power_report.tcl``), and the simulated activity decides.

========  ==================  ==================
Run       Clock defined (mW)  Clock deleted (mW)
========  ==================  ==================
Full      19.429              18.120
Partial   13.328              11.432
Idle      4.709               2.116
Idle      24.2% of full       11.7% of full
Partial   68.6% of full       63.1% of full
========  ==================  ==================

4. Partial load at block level
==============================

The partial-load ratio above is that of an enabled partition. Four of the
eight partitions are disabled in partial load. A second bench with the
netlist as ``u_part2`` (``POWER_INSTANCE=u_part2``, partial load only) gave
2.116 mW in every window, the idle figure: its clock is stopped at the top.
With the enabled partitions equal to ``u_part0`` (they run in lockstep on
other antennas) and all eight enabled at full load, the partitions together
give (4 x 11.432 + 4 x 2.116) / (8 x 18.120) = 37.4%, within the 40% limit.
The top's cells are not in it.

5. Checks
=========

- The gate-level full-load run gives the same check results, the same 191
  whitening-factor words outside tolerance and the same end cycle (365,534)
  as the RTL run of the same test. The RTL run fails in the same way without
  ``+slot_cycles``, so the failure is the RTL against the model, not the
  netlist or its cell models. Partial load and idle pass.
- The clock-gate model (a latch open while the clock is low, and an AND gate)
  has the kit model's function. The equal results above cover it.
- The ratio script stopped on a missing input (``no idle.tsv``) and on an
  idle run held to 100,000 cycles, whose window 1 ran past the run's end
  (``the run ended before its last window``). The simulation stopped on the
  same run with ``POWER FAIL: window 1 runs past the end of the run``.
- ``tests/run_bench.sh --signoff`` after the bench changes: 10 passed,
  0 failed.
- Bench build: 1,646 s and 4.96 GB at most, on two pinned threads. Runs,
  pin activity and pricing: 1,876 s and 0.93 GB at most.

6. Not covered
==============

- The top's cells (about 26,000) and the other seven partitions are not
  priced. The figures are one partition's standard cells.
- SRAM power is excluded, as the specification's targets ask.
- One slot of each test was run. The block-level partial figure takes
  partitions 1, 4 and 5 as equal to partition 0, and partitions 3, 6 and 7
  as equal to partition 2.
