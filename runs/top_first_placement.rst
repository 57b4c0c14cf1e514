.. ---------------------------------------------------------------------------
.. top_first_placement.rst
.. First floorplan and placement of the top
.. ---------------------------------------------------------------------------

=========================================
Top: first floorplan and placement
=========================================

1. What was run
===============

``make top-synth top-floorplan top-place`` on the top RTL as it stood (18,485
cells, 4,937 registers, 2,706 um^2), with the placed partition's abstract
(``make top-part-views`` on the partition's ``3_place`` layout, SS, TT and FF
written in a session each). Constraints: ``constraints/nefta_che_func.sdc``.
Timing is the SS corner on placement parasitics with ideal clocks
(``make top-timing``). No clock tree, routing or sign-off check was run.

2. Floorplan
============

The die follows from the partition outline (``flow/nefta_che/geometry.tcl``).
Between two runs the partition flow widened the partition from 178.416 to
181.008 um, and the top followed without a change of script:

.. table:: Outline

   ================  =====================  ==================================
   Item              Size                   Derivation
   ================  =====================  ==================================
   Partition         181.008 x 205.2 um     the partition flow, 63% utilisation
   Spine             724.0 x 25.11 um       93 rows, 19.6% cell utilisation
   Die               728.352 x 439.830 um   4 x 181.008 + 2 x 2.16;
                                            2 x 205.2 + 25.11 + 2 x 2.16
   ================  =====================  ==================================

North row ``u_part0..3`` (MX) and south row ``u_part4..7`` (R0) abut; their
x origins are multiples of the M5 pitch, so their pins lie on the top's
tracks. Pins per edge:

.. table:: Pins per edge

   ======  =====  ======  ===============================================
   Edge    Pins   Layer   Placement
   ======  =====  ======  ===============================================
   North   1,068  M7      RE data over each partition's re_* pin band
                          (0.8 to 76.0 um into the column), 256 a column;
                          control in the 20 um west of the centre
   South   537    M7      estimates under the est_* band (108.7 to
                          148.3 um), 128 a column; tags and valids at the
                          centre
   West    142    M4, M6  87 on M4 and 55 on M6, y 208.4 to 231.5 um
   East    0
   ======  =====  ======  ===============================================

The north edge needs 1,068 of about 6,400 free M7 tracks (728 um at 0.064 um,
less the 40% of straps); the west edge 142 of about 800 M4 and M6 tracks
within the spine.

The spine's centre region (120 um) holds the sequencer, combiner, tap
selector, reference generators and root clock gates with their
combinational fan-in (10,932 cells); the west region (80 um) the AXI4-Lite
registers (2,531 cells).

3. Placed timing (SS, estimate)
===============================

Worst setup slack -528.9 ps, total -106.8 ns; worst hold slack +46.1 ps.
The partition views are pre-tree, so paths inside the partitions are not
counted.

.. table:: Worst paths by class

   ==========================================  ==========  ======================
   Class                                       Slack       Example
   ==========================================  ==========  ======================
   Sequencer to the end partitions' jobs       -528.9 ps   u_part7/job_phase[0]
   Configuration to the end partitions         -344.7 ps   u_part7/cfg_pair
   Partition status into the spine             -261.2 ps   clamp_sum[1]
   Partition outputs to the sequencer          -207.7 ps   floor_1[3][30]
   Reference generator                         -195.5 ps   u_gold_own0.id_shift
   Estimate outputs, across the south row      -172.9 ps   est_data[119]
   RE inputs, across the north row             -85.1 ps    re_word[42]
   AXI4-Lite (aclk)                            +137.1 ps   axi_rdata[10]
   ==========================================  ==========  ======================

Job commands, configuration and partition status run up to 360 um between
the spine's centre and the end partitions in one cycle; they need a spine
register stage beside each partition. The estimate and RE crossings are
costed by the placement estimator with average-layer wires that route around
the partitions (EST-0332; 69 fF and 1,060 ps of slew on one estimate line in
an earlier run); the routed M7 line is about 210 um. 1,070 drivers stay over
the slew limit for the same reason.

4. Open
=======

- No global route yet: the M7 crossings (PPL-0301 warns that the pin placer
  counts no track over the partitions) and the slew figures are unchecked.
- Clock tree, routing, and ``signoff run --early`` on the placed DEF are
  not run (the top's sign-off configuration does not exist yet).
