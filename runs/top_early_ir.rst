.. ---------------------------------------------------------------------------
.. top_early_ir.rst
.. Early drop analysis of the top grid (DR-11)
.. ---------------------------------------------------------------------------

=====================================
Top power grid: early drop analysis
=====================================

1. What was run
===============

The planned top grid was analysed at the floorplan, before any top cell is
placed, with OpenROAD's ``analyze_power_grid`` (``flow/nefta_che/early_ir.tcl``,
``make top-early-ir``). The die is 717.984 x 439.830 um: two rows of four
partitions of 178.416 x 205.2 um around a 25.11 um spine. The partitions are
the placed partition's abstract (its M6 supply straps at 5.4 um pitch as pins).

The sources are the bumps of a 50 um grid over the whole outline (15 x 9, VDD
and VSS alternating along both axes, 68 VDD and 67 VSS), each a 16 um landing
on the M9 straps of its own net. The same landings, as feed points every 2 um
along the M9 straps under each pad, are written for sign-off as a ``[power]``
table (``build/nefta_che/early_ir/bumps.toml``, 2,394 points), for the top's
sign-off configuration to include.

The loads are an estimated current map at full load, SS, 0.63 V:

.. table:: Current map

   ===============  ==========================================  ========
   Load             Estimate                                    Power
   ===============  ==========================================  ========
   SRAMs            11 per partition x 5 mW, all enabled (R1)   55.0 mW
   Partition cells  0.6 W/mm^2 (2.0 less 1.4 for the SRAMs)     22.0 mW
   Partition        at its M6 supply pins, 2.1 W/mm^2           77.0 mW
   Spine            26,000 cells at 0.58 uW, over 1,452 taps    15.0 mW
   Total            8 partitions and the spine, 1.0 A a rail    631 mW
   ===============  ==========================================  ========

M8 and M9 carry the extraction rules' 8.4e-3 and 8.9e-3 ohm/um
(``flow/nefta_che/layer_rc.tcl``). The budget is the top's 2.0% of 0.63 V
(12.6 mV) from the bumps to the partition pins.

2. Results
==========

Each grid was built by the flow's floorplan step with the strap settings of
``flow/nefta_che/config.mk`` and analysed alone. M7 straps are 0.544 um wide
(the widest of the layer's width table) in VDD/VSS pairs; M8 and M9 pairs have
1.0 um spacing; M9 pairs are centred on the bump columns, so each landing
covers exactly one strap of its net.

.. table:: Worst static drop at the partition pins, placed-partition abstract

   =====  ============  ============  ====================  ========  ========
   Grid   M7 pitch      M8 width,     M9 width, pairs per   VDD       VSS
                        pitch         bump (pitch)
   =====  ============  ============  ====================  ========  ========
   A      10.8 um       1.6, 10.0 um  1.6 um, 4 (12.5 um)   4.48%     4.16%
   E      5.4 um        2.0, 8.0 um   2.0 um, 5 (10.0 um)   2.21%     2.52%
   J      5.4 um        2.0, 8.0 um   2.0 um, 6 (8.33 um)   2.17%     2.51%
   H      2.7 um        2.0, 8.0 um   2.0 um, 5 (10.0 um)   1.96%     1.88%
   L      2.7 um        2.0, 7.0 um   2.0 um, 6 (8.33 um)   1.81%     1.71%
   =====  ============  ============  ====================  ========  ========

The M7 pitch sets most of the drop: each halving took 0.5 to 2% off, while
more M9 straps (E to J) gave less than 0.05%. A pitch of 1.8 um was refused by
pdngen (PDN-0175: at least 2.176 um for 0.544 um pairs).

Lines from the run of grid L::

   Loads: partitions 77.0 mW each, spine 15.0 mW over 1452 tap cells
   VDD worst drop at partition pins 11.42 mV (1.81%), budget 2.0%: within
   VSS worst drop at partition pins 10.80 mV (1.71%), budget 2.0%: within

After the partition flow widened the partition to 181.008 um (die
728.352 um), grid L read 1.81% on VDD and 1.87% on VSS (2,430 feed points).

3. Decision
===========

Grid L is taken: M7 0.544 um at 2.7 um, M8 2.0 um at 7.0 um, M9 2.0 um at
8.33 um (six pairs per bump). It leaves 0.13% to 0.19% of margin. M7 straps then
take 40% of the layer; the top's 1,605 M7 signal lines need at most 384
tracks per 178 um column, of the 1,500 left. M8 and M9 carry no signals.

4. Notes and open items
=======================

- A first set of runs used the partition's floorplan abstract, whose M6 pins
  then ran to its outline, so that abutted partitions joined their M6 straps
  across the row. The same grids read about half the drop there (grid A
  2.11%, E 1.12%). The abstract now keeps its straps 2.16 um inside the
  outline, as the placed partition does, and gives grid L the same 1.81% and
  1.71% as the placed partition's abstract.
- The current map is uniform over each partition. An SRAM-dense corner draws
  more; the placed partition's power map is not yet used.
- All figures are estimates: the SRAM power is the specification's figure, not
  a characterised one, and sign-off uses its own layer resistances.
- The partition's own drop (0.4% budget) is not in these figures.

5. Sign-off drop on the final layout
====================================

The first sign-off runs of the final top fed the grid at its pins, which pdngen draws where the
straps meet the die edge: 7.03% on VDD and 6.07% on VSS (``--only power,ir``, flow of commit
7449f62). The top's configuration now includes the bump landings as the supply sources
(``signoff/nefta_che.bumps.toml``, 1,800 feed points a net, written by
``flow/nefta_che/write_bumps.tcl`` from the final DEF and checked in CI by ``make top-bumps``).

The whole top run on the layout of the flow of commit 5f86765, with each partition at the 96.6 mW
of its own whole run (layout of commit 837098c), gives::

   OPEN  ir    0 of 2 items passed, 2433 s
         fail drop/VDD: 2.2414 % (at most 2), 14.1 mV at u_part7 (853.416, 105.117)
         fail drop/VSS: 2.1165 % (at most 2), 13.3 mV at u_part4 (123.768, 104.733)
         note: static, with ideal supplies: VDD at the 1800 points of power.sources; VSS at the
         1800 points of power.sources

The worst points lie at the middle of the south partitions, the farthest from the bumps along the
M7 straps. The grid was sized for 77 mW a partition at a die of 728 um; the routed partition draws
96.6 mW (68.5 mW of it in the SRAMs, by their Liberty) and the die is now 977 um wide.

The early analysis of section 1, run again on floorplans of the current netlist and partition
abstract (``make top-early-ir`` with its estimated map, 84.9 mW a partition), reads:

======================  ========  ========
M7 pitch                VDD       VSS
======================  ========  ========
2.7 um (committed)      1.86%     1.74%
2.2 um                  1.47%     1.56%
======================  ========  ========

Scaled by the same ratio, the sign-off drop at a 2.2 um pitch would be about 1.8% on VDD. That grid
puts 49% of M7 under straps (40% now), where the RE input lines and the top's other M7 signals run;
it was not routed. The item stays open.

6. How sign-off draws a partition's current
===========================================

The whole top run's drop analysis (``build/signoff/nefta_che/ir``: OpenROAD's
``analyze_power_grid``, one rail at a time) writes the current of every grid segment
(``VDD.current.csv``). Read on the layout of the flow of commit 5f86765, the M6-M7 vias over
``u_part7`` carry its current so:

- 62% of it through the two M7 straps either side of the partition's vertical centre line
  (x = 853.8 um), and 80% within 12.5 um of that line, which holds 10% of the partition's 3,344
  vias;
- the rest falls off with the distance from that line.

The partition's M6 pins are straps across its whole width, so the solver draws each pin's share at
the midpoint of each pin shape. The partition draws its current over its whole area through its own
grid, whose drop its own run judges (0.38%). The worst points of the sign-off run follow this: the
outer partitions, whose centre lines lie 10.2 um from the nearest bump column against 3.4 um for
the inner four, read the most (``u_part7`` 14.1 mV and ``u_part3`` 13.9 mV on VDD, ``u_part0`` and
``u_part4`` 13.3 mV on VSS, against at most 10.9 mV for the inner partitions).

The same grid, loads and sources in two solvers, on the floorplan of section 5 with each partition
at 96.6 mW and the spine at 17.1 mW over its tap cells (``early_ir.tcl``, loads changed for this
comparison only):

======================================================  ========  ========
Solver                                                  VDD       VSS
======================================================  ========  ========
openroad (sign-off's): current at the pin midpoints     2.11%     1.98%
laypnr: current spread over every node of the pins      0.47%     0.42%
laypnr, sign-off's layer resistances set on the layers  0.53%     0.47%
======================================================  ========  ========

The project's own check of the final top, ``make top-ir`` (``flow/nefta_che/top_ir.tcl``, laypnr
on the ECO's final database; the bump landings of ``bumps.tcl`` as 16 um sources; each partition at
96.6 mW spread over its pin nodes; the top's 51,413 cells at 17.1 mW, shared by their power at the
default activity), on the layout of the flow of commit 5f86765::

   Loads: 8 partitions at 96.6 mW, 51413 top cells at 17.1 mW (79.1 mW at the default activity)
   VDD worst drop at partition pins 2.99 mV (0.47%), anywhere 2.99 mV (0.47%) at u_part2, budget 2.0%: within
   VSS worst drop at partition pins 2.66 mV (0.42%), anywhere 2.66 mV (0.42%) at u_part3, budget 2.0%: within
   TOP IR PASS

With ``TOP_IR_LOAD_SCALE=5`` (every load five times) the check fails, as it must: 2.37% and 2.11%,
``TOP IR FAIL: drop over the budget of 2.0%``.

A partition's current is not even over its area: its SRAMs draw 68.5 of its 96.6 mW. As a bound, the
same analysis with each partition's supply pins cut to the middle third of its width (x = 81 to
162 um of the partition; a scratch copy of the abstract, not committed) reads 1.18% on VDD and
1.08% on VSS.

Sign-off's ``ir`` item at the top therefore stays open as a ``tool:`` row in ``signoff/pending``,
and ``make top-ir`` stands in for it in CI. The grid is unchanged; the 2.2 um M7 pitch of section 5
is not needed.
