.. ---------------------------------------------------------------------------
.. design_review.rst
.. Review findings against the plan and their tests
.. ---------------------------------------------------------------------------

=============================
Nefta-CHE design review table
=============================

1. Scope
========

The plan (Nefta-CHE architecture) was reviewed against the block implementation
specification by working concrete cases through it: ordinary operation, limits and
mode changes, and budgets. A second set of cases (R2-1 to R2-5) came from a later
reading of the plan. Each row below gives the failing case, its severity, the
change made or the reason for none, and the test or run that shows the result.
Status is one of: closed (the named test or run passes), open (the test or run
exists and fails, or does not exist yet), or planned.

Severity is *high* where a result is wrong in ordinary operation, *medium* where a
target is missed or a mode change misbehaves, and *low* where a margin is at risk.

2. Findings
===========

The table lists every finding with its status at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
     - Status
   * - DR-1
     - Neighbour 30 dB above noise on all 273 PRBs: R from the residual alone holds almost no
       neighbour, so W leaves the neighbour's data on the data REs.
     - high
     - Covariance input v = r + a u Hhat_nbr (a: NBR_AMP); the residual floor still uses r.
     - Model scenario strong_neighbour; the bench compares the RTL with the model only. At 273 PRBs
       whitening takes the neighbour's interference-to-noise from 53 to 36 dB, not to the noise
       floor.
     - open
   * - DR-2
     - A TD-OCC unit needs the sum and difference of both symbols at every RE, but a beat carried one
       symbol and each cell had one reference generator.
     - high
     - Pair requests return both symbols of a subcarrier on consecutive beats; the descrambler holds
       the first; one generator pair per symbol.
     - Bench run pair (scenario pair_eight_ports) passes: both units' estimates and W match the model.
       The lane and the residual unit subtract both symbols' rotated channels (4-bit rotation codes).
     - closed
   * - DR-3
     - Both units of a pair computed and sent W from different residuals; the detector applies one W
       per PRB.
     - high
     - W computed once, in unit 0, scaled to one symbol; unit 1 skips PH_R, PH_Q, PH_C and PH_W and
       keeps W; one W per PRB per slot.
     - Bench run pair checks that only unit 0 sends W, four beats per PRB, and that both units'
       estimates match the model, which whitens unit 1 with unit 0's W. It passes.
     - closed
   * - DR-4
     - Neighbour 30 dB above a cell-edge UE: its leakage stands about 4 dB above each own tap, and
       iteration 2 reused the same profiles.
     - high
     - F2 forms the profiles again from re-read REs with the other cell's iteration-1 channel
       subtracted, own job first; S2 selects again on the cleaned profiles.
     - Model scenario strong_neighbour at 273 PRBs: own error +18 dB after iteration 1, -3 dB after
       iteration 2; at 24 PRBs no own tap passes in iteration 2. The bench checks the RTL against
       the model, not against the true channel.
     - open
   * - DR-5
     - A neighbour 500 m away arrives about 205 bins late, outside a 128-bin window fixed at delay 0.
     - high
     - Programmable 11-bit window start per reference (WINDOW).
     - Model scenario late_neighbour (window at 197): neighbour error -14.7 dB, own error -13.6 dB
       after iteration 2, edge PRBs about -6.5 dB. The bench checks the RTL against the model only.
     - open
   * - DR-6
     - Partial load skipped only S2 and R2: est. 0.43 to 0.46 of full-load power against 0.40.
     - medium
     - One iteration skips F2, S2 and R2 (est. 0.35); W multiply on the residual unit; per-unit
       clock gates; SLVT under a leakage budget; energy budget by phase in the specification.
     - Power-ratio runs on the routed netlists (``make power-ratio``, ``make power-ratio-top``):
       block 37.4% in partial load and 11.3% in idle with four partitions disabled and the top's
       cells priced (enabled partition alone 61.7%), on the final layouts of the flow of commit
       0d61382 (runs/block_power_ratios.rst, section 9); 40.4% and 15.5% before the partition's
       leakage recovery.
     - closed
   * - DR-7
     - Reset while partition gates are closed; BIST start over AXI in a downlink slot with the
       sequencer gated; a gate closing while valids or SRAM enables are high.
     - medium
     - Gate enables reset open through the reset pipeline; synchroniser, partition reset register and
       wake logic never gated; a drain cycle before each gate closes; AXI ready low until the
       partitions leave reset.
     - Bench runs idle and bist (BIST started in idle); run reset_traffic resets during idle with the
       gates closed, during BIST, AXI transfers, R1 beats, estimate output and the flush, from a
       random start state too. All pass.
     - closed
   * - DR-8
     - All-zero REs (R = 0); no taps selected; a neighbour saturating loud PRBs while quiet PRBs round
       to zero.
     - medium
     - Per-PRB exponent with rescaling; diagonal loading from the residual floor; pivot floor relative
       to the PRB with clamp flag and count; threshold at least 1, so a zero peak gives no taps.
     - Scenarios zero_input, no_taps and saturating pass on the RTL (the descrambler saturates
       +32768, as the specification states; no_taps misses the model's W by at most 2 LSB against 4
       after the inverse-Cholesky precision change of commit 18465ee).
     - closed
   * - DR-9
     - Abort after 100 of 205 beats: the next request loads the 105 old beats and every RE shifts.
     - medium
     - A tag on each request, returned on ``re_tag``; stale beats discarded; a started F or Q job
       takes its remaining beats. Reset is covered by the reset flush (R2-3).
     - Bench run errors (abort mid-request, stale beats discarded) passes with the reset flush.
     - closed (abort)
   * - DR-10
     - A register rewritten while a slot uses it; a one-``aclk`` pulse lasts two ``clk`` cycles and
       acts twice.
     - medium
     - Double-buffered configuration, applied only when the sequencer is idle; commands cross as
       toggles with an edge detector.
     - Bench run modes passes.
     - closed
   * - DR-11
     - About 2 W/mm^2: the top grid's drop scales to about 1.8% or more against the 1.8% locked
       split, while a partition's own drop was 0.2% against 0.6%.
     - medium
     - Split changed to 0.4% partition and 2.0% top; top strap widths from an early drop analysis of
       the planned grid with bump landings and an estimated current map.
     - Early drop analysis of the planned top grid (``runs/top_early_ir.rst``): 1.81% on VDD and
       1.87% on VSS against 2.0%, with an estimated current map. Sign-off IR of the partition:
       0.226% on VDD and 0.238% on VSS against 0.4% on the committed grid (whole run on the layout
       of the flow of commit 0d61382, whose ECO stage moves strong clock buffers away from the SRAMs'
       row ends; 0.545% and 0.476% before that step; 0.88% on the first grid). Sign-off IR of the
       final top, fed at the bump landings (whole run on the same layouts): 2.23% on VDD and 2.10% on
       VSS against 2.0%, with the partition at 96.0 mW; its solver draws each partition's current at the midpoints of the partition's M6
       pin shapes (62% of it through the two straps either side of the centre line). The project's
       own check of the final top (``make top-ir``, the current spread over the pin nodes) gives
       0.47% and 0.42%, and 1.18% and 1.08% with each partition's current in the middle third of
       its width (``runs/top_early_ir.rst`` section 6). Fed at the die edge, the first runs read
       7.03% and 6.07%.
     - open (sign-off's top item as a tool row; own check within)
   * - DR-12
     - The cell ceilings with the size check's factor 1.5 allow three times each level's estimate.
     - low
     - None to the ceilings (twice the estimate, since synthesis settings alone move the count by
       half); the size is held against the estimates (38,000, 26,000, about 330,000) in this table.
     - Cells per level at synthesis: the partition is 104,154 cells at N_LANES = 1 and the top
       18,485 (25,372 with the spine stages), so the block is about 850,000 cells against 330,000.
       N_LANES is set to 1, the nearest to the estimate; two lanes exceed the size check. The
       specification's planned sizes are corrected (section Size).
     - open
   * - DR-13
     - ``clk`` rooted at the spine centre, ``aclk`` at the west end: hold on ``aclk``-to-``clk``
       paths about 200 ps short at the fast corner.
     - medium
     - Both clocks on a common trunk to roots at the spine centre, ``aclk`` insertion matched to
       ``clk`` at the crossing registers.
     - Flat timing of the final layouts (flow of commit 9bd5684, runs/flat_timing.rst section 12):
       every mode meets setup and hold at SS and FF, hold across the boundaries +40.0 ps at FF at
       worst; aclk's mean arrival within 4 ps of clk's at the top's registers after the trunk change
       of commit 8c44032. The top's own routed check meets hold at FF (+8.4 ps).
     - closed
   * - DR-14
     - Slot-long power windows: about 2.2 million cycles of bench time against 40 s, and IR checked
       at about 65% of the processing current.
     - medium
     - Sign-off power and IR window: one 20,000-cycle window of the full-load workload in R1; ratio
       runs are the same bench runs lengthened by a plusarg.
     - Bench run workload prints FIGURE r1_start_ns and r1_end_ns (the window in R1). Ratio runs are
       the same bench runs held to one slot by a plusarg (``make power-ratio``).
     - closed
   * - DR-15
     - With F redone in iteration 2 and pairs loading two beats a subcarrier, radix-2 passes give
       ``lane_cycles`` about 75k against 70,000.
     - medium
     - Radix-2^2 passes: 6 of 512 cycles a 2,048-point transform.
     - Bench runs lane_cycles (single unit 61,988) and lane_cycles with pair (unit 0 of a full-size
       pair 68,560, with a pair's two Q beats of a subcarrier back to back in each 5-cycle slot)
       against 70,000, N_LANES = 1; the sign-off goal holds both. With one lane a pair's two units
       (about 1.1 million cycles) do not fit a 675,000-cycle slot, as the requirements state for
       one lane.
     - closed
   * - R2-1
     - Pair whose neighbour sends TD-OCC code 0 only: in unit 1's difference the neighbour cancels
       against its own reference, so no neighbour taps are found, but it stays against the own
       reference (which differs per symbol) and so in the four code-1 ports.
     - high
     - None yet. Each unit of a pair would have to estimate and subtract both TD-OCC codes of the
       other cell, with the extra jobs and profile storage budgeted.
     - Model scenario pair_eight_ports against the true channel: the case holds; unit 1 stays at
       -4.6 dB against -14.1 dB for unit 0.
     - open
   * - R2-2
     - Zero-filling 410 of 2,048 points and keeping 128-bin windows smooth the band-edge step: the
       edge PRBs are underestimated, and R counts part of the own signal there as interference.
     - high
     - None yet. The selected taps would have to be fitted to the occupied REs (least squares or
       extrapolation into the empty points), with the cycles budgeted again.
     - Model scenario own_only against the true channel: the case holds; edge PRBs -6 dB against
       -13.5 dB inside.
     - open
   * - R2-3
     - Reset during the first request (tag 0): the RE buffer is not reset, and its old tag-0 beats
       load as the first REs of the new first request, also tag 0.
     - medium
     - Reset flush: after every reset one request with the reserved tag 0; every beat dropped until a
       tag-0 beat returns; data tags 1 to 15; the RE buffer serves requests in order.
     - Bench run errors (reset at a middle beat of a request) and run reset_traffic (a second reset
       during the flush) pass.
     - closed
   * - R2-4
     - Tap selection against a running peak: noise bins before the path pass, and a peak carried into
       the next window removes a weaker UE's taps.
     - high
     - Two-pass selection: pass 0 finds the peak of each reference, CDM group and window, pass 1
       selects against that fixed peak.
     - Model: a running peak flags 10 to 26 more taps at 273 PRBs. The top unit bench checks the
       flags of the fixed-peak selector.
     - closed
   * - R2-5
     - RE stalls push a pair's processing past the slot boundary, and the timer changes the
       configuration under a running unit.
     - medium
     - Overrun rule: the old slot stops at the next job boundary and drains, STATUS.overrun is set,
       the configuration is applied when the sequencer is idle, and the new slot starts if uplink.
     - Runs overrun: RE stalls carry the slot past its boundary in F1, S1, R1, C, O, W, F2, S2 and
       R2; STATUS.overrun and done are set after the drain, no estimate leaves with a wrong tag, and
       the new configuration applies only when idle. All pass.
     - closed
