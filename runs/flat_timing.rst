.. ---------------------------------------------------------------------------
.. flat_timing.rst
.. Flat timing of the whole hierarchy on the final layouts
.. ---------------------------------------------------------------------------

==================================
Flat timing of the whole hierarchy
==================================

Sections 1 to 3 are the run on the layouts of the flow of commit 7449f62; sections 4 to 6 are runs
on later layouts (flows of commits 00cdb29, 5f86765 and 046de32). Section 7 is the run on the
current layouts (flow of commit 6246fe9, setup repair at placement).

1. What was run
===============

``make flat-timing`` (``flow/flat_timing.tcl``) read the final layouts made by the flow of commit
7449f62 on the frozen RTL (commit 64e6728): the routed top after its ECO stage (``make top-eco``)
and the routed partition after its ECO stage, with their extracted SPEF; the partition's
SPEF once per instance with ``read_spef -path``. One session ran for each scope, mode and corner:
flat, the top with the partition's Liberty view, and the partition alone. Every net was annotated.

2. Results
==========

Worst slack in ps; "across" is the worst path that crosses a partition boundary.

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +8.5     +24.2   +80.7         +103.3
func   FF      +158.0   +11.3   +346.6        +43.5
mbist  SS      +8.5     +24.2   +80.7         +103.3
mbist  FF      +158.0   +11.3   +346.6        +43.5
shift  SS      +688.3   +24.2   +7,495.7      +103.3
shift  FF      +713.5   +3.9    +7,724.9      +43.5
=====  ======  =======  ======  ============  ===========

Worst paths across the boundary: at SS from ``u_part3/bist_fail[12]`` to its spine register (setup)
and from ``u_part2/est_index[4]`` to the spine (hold); at FF from ``u_spine7.spine_job_phase[0]``
into ``u_part7`` (hold +43.5 ps).

Flat against the per-level runs (flat less level, ps), func mode:

=======  ======  =====  ======  ======  ======
Check    Corner  Class  Flat    Level   Diff
=======  ======  =====  ======  ======  ======
setup    SS      cross  +80.7   +80.1   +0.7
setup    SS      top    +21.0   +17.7   +3.3
setup    SS      part   +8.5    +24.4   -15.9
hold     SS      top    +24.2   +2.2    +22.0
hold     FF      cross  +43.5   +43.5   0.0
hold     FF      top    +20.1   +3.3    +16.8
hold     FF      part   +11.3   +11.3   0.0
=======  ======  =====  ======  ======  ======

In shift mode at SS the flat run's worst paths are all at the top or across, so it gives no figure
for the partition class (the partition alone: +9,283.7 ps).

3. Reading
==========

- Every mode meets setup and hold flat at SS and FF.
- Inside the partitions setup reads 15.9 ps worse flat than alone (+8.5 against +24.4 ps): the top's
  tree reaches the eight partitions with different insertion, which the partition's own run does not
  see. The partition's ECO margin (20 ps) covers it.
- The top's hold reads 17 to 22 ps better flat than with the partition's view; the view is
  pessimistic there, as the own check's margins assume.

4. Run on the layouts of the flow of commit 00cdb29
===================================================

The same ``make flat-timing`` on the final layouts after the partition's leakage recovery (the
partition's ECO stage swaps cells one threshold up where 40 ps of setup stays) and the top flow run
again on the new partition views. Worst slack in ps, as printed (``build/flat/timing/summary.txt``):

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +6.1     -10.8   +53.4         +71.1
func   FF      +173.8   +5.2    +345.0        +32.3
mbist  SS      +6.1     -10.8   +53.4         +71.1
mbist  FF      +173.8   +5.2    +345.0        +32.3
shift  SS      +686.6   -10.8   +7,424.9      +71.1
shift  FF      +712.1   +5.2    +7,709.4      +32.3
=====  ======  =======  ======  ============  ===========

Flat against the per-level runs (flat less level, ps), func mode:

=======  ======  =====  ======  ======  ======
Check    Corner  Class  Flat    Level   Diff
=======  ======  =====  ======  ======  ======
setup    SS      cross  +53.4   +52.0   +1.4
setup    SS      top    +18.3   +18.3   0.0
setup    SS      part   +6.1    +24.0   -17.9
hold     SS      top    -10.8   +0.6    -11.4
hold     FF      top    +5.2    +3.4    +1.8
hold     FF      part   +11.3   +11.3   0.0
=======  ======  =====  ======  ======  ======

Reading:

- Setup is met flat in every mode; inside the partitions it reads 17.9 ps worse than alone (+6.1
  against +24.0 ps), as in section 3. The leakage swaps keep 40 ps on every swapped cell, so the
  worst partition paths are those the repair left.
- Hold misses flat at SS by 10.8 ps, at the top, on RE input ports (worst ``re_data[741]`` to
  ``u_spine5.spine_re_word[101]``). The port budget is set at the mean clock arrival of the
  registers (``at_mean_arrival clk``). A report of that path with the clocks expanded reads the
  reference clock at 586.6 ps flat, where the mean takes in the partitions' registers, against
  598.0 ps at the top with the partition's view, where it takes the top's own registers only. The
  data path and the capture clock are the same in both. The budget thus moves 11.4 ps earlier
  flat, and the port path's hold at the top is +0.6 ps at SS in the own check (+3.5 ps at
  sign-off). This miss is open: the RE input paths keep too little hold at SS for the reference
  that the flat netlist gives.

5. Run after the top's RE input hold step
=========================================

The top's ECO stage now steps each RE input's first buffer up the threshold ladder until its path
keeps 35 ps of hold at SS in the stage's own timing (182 steps; 2 lines reached RVT short of the
target). A target of 25 ps (48 steps) gave -3.6 ps flat. The same ``make flat-timing`` on the
final layouts of the flow of commit 5f86765, as printed:

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +6.1     +4.0    +50.4         +71.3
func   FF      +161.3   +7.1    +343.8        +32.4
mbist  SS      +6.1     +4.0    +50.4         +71.3
mbist  FF      +161.3   +7.1    +343.8        +32.4
shift  SS      +686.6   +4.0    +7,424.4      +71.3
shift  FF      +712.1   +7.1    +7,705.7      +32.4
=====  ======  =======  ======  ============  ===========

Every mode meets setup and hold flat at SS and FF. The top's hold at SS reads 9.6 ps worse flat
than at the level (+4.0 against +13.7 ps), for the reason of section 4. Sign-off (``--only
slack,electrical``) on the same layout: setup +33.0 ps, hold +14.0 ps in every mode.

6. Run after the moved RE line buffers
======================================

The top's ECO stage now moves the first buffers of eight detoured RE lines under their lines' M7
runs, and the threshold steps run afterwards on the extracted ECO layout (``eco_hold.tcl``, 193
steps). The same ``make flat-timing`` on the final layouts of the flow of commit 046de32, as
printed (6 minutes):

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +6.1     +5.1    +52.6         +71.3
func   FF      +162.1   +9.2    +344.9        +32.4
mbist  SS      +6.1     +5.1    +52.6         +71.3
mbist  FF      +162.1   +9.2    +344.9        +32.4
shift  SS      +686.6   +5.1    +7,425.6      +71.3
shift  FF      +712.1   +9.2    +7,706.6      +32.4
=====  ======  =======  ======  ============  ===========

Every mode meets setup and hold flat. The top's hold at SS reads 11.1 ps worse flat than at the
level (+5.1 against +16.2 ps), for the reason of section 4; inside the partitions setup reads 17.9
ps worse flat (+6.1 against +24.0 ps). Sign-off (``--only slack,electrical``) on the same top
layout: setup +32.9 ps, hold +14.1 ps in every mode, no slew or capacitance over its limit.

7. Run on the layouts of the placement repair
=============================================

The same ``make flat-timing`` (``FLAT_THREADS=2``, 7 minutes) on the final layouts of the flow of
commit 6246fe9 (setup repair at placement at both levels), built by CI's layout steps on commit
1838738. Worst slack in ps, as printed (``build/flat/timing/summary.txt``):

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      -10.4    +28.5   +72.9         +89.7
func   FF      +163.7   +10.2   +328.2        +45.8
mbist  SS      -10.4    +28.5   +72.9         +89.7
mbist  FF      +163.7   +10.2   +328.2        +45.8
shift  SS      +683.8   +28.5   +7,444.6      +89.7
shift  FF      +713.0   +10.2   +7,711.8      +45.8
=====  ======  =======  ======  ============  ===========

Flat against the per-level runs (flat less level, ps), func mode:

=======  ======  =====  ======  ======  ======
Check    Corner  Class  Flat    Level   Diff
=======  ======  =====  ======  ======  ======
setup    SS      cross  +72.9   +72.0   +1.0
setup    SS      top    +15.9   +15.9   0.0
setup    SS      part   -10.4   +21.1   -31.5
hold     SS      top    +29.8   +26.8   +2.9
hold     FF      top    +15.4   +16.4   -1.0
hold     FF      part   +10.2   +10.2   0.0
=======  ======  =====  ======  ======  ======

Reading:

- Hold is met flat in every mode and corner; the top's hold at SS now reads 2.9 ps better flat than
  at the level (section 6: 11.1 ps worse).
- Setup misses flat at SS by 10.4 ps inside ``u_part5``, from
  ``u_cov.g_bank[0].u_multiplier.low_q[8]`` to ``u_cov.g_bank[0].u_multiplier.p[35]``; two more
  endpoints of the same kind miss (``u_part5`` ``p[34]`` -6.2 ps, ``u_part6`` ``g_bank[2]`` ``p[35]``
  -1.9 ps). This is a listed miss of the project's own check.
- Cause, from ``report_checks`` and ``report_dcalc`` on that path in both scopes (trial scripts,
  not committed): the clock and the cells' loads and input slews are the same flat and alone; the
  path's data delay is 595.5 ps flat against 559.0 ps alone. The difference is laypnr's delay for
  inputs that switch together, which ``report_dcalc`` prints flat on two gates of the path
  (``_184604_`` MAJx2, +15.1 ps; ``_184605_`` FAx1, +18.9 ps) and on none of them alone. Flat, each
  input's arrival window carries the early and late derates of the top's 400 ps of clock tree
  ahead of the partition, so the windows of a gate's inputs overlap where they do not alone.
- Sign-off times the partition alone and the top with the partition's view, so it does not see
  this term. The partition's routed setup margin (+21.1 ps in the flow's final report) does not
  cover it; before the placement repair the same comparison read +6.1 ps flat against +24.0 ps.

8. Run on the layouts of the clock buffer moves
===============================================

The same ``make flat-timing`` (``FLAT_THREADS=2``, 11 minutes beside the partition's whole sign-off
run) on commit 2e1f071, on the final layouts of the flow of commit 0d61382 (the partition's ECO stage
moves strong clock buffers away from the SRAMs' row ends; the top placed and routed again on the new
views), built by ``make ci`` on commit 0d61382 in an empty build folder. Worst slack in ps, as
printed (``build/flat/timing/summary.txt``):

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      -10.5    +22.5   +53.1         +102.4
func   FF      +151.4   +4.3    +322.8        +45.8
mbist  SS      -10.5    +22.5   +53.1         +102.4
mbist  FF      +151.4   +4.3    +322.8        +45.8
shift  SS      +679.5   +22.5   +7,444.4      +102.4
shift  FF      +708.8   +0.1    +7,707.5      +39.3
=====  ======  =======  ======  ============  ===========

Flat against the per-level runs (flat less level, ps):

=====  =======  ======  =====  ======  ======  ======
Mode   Check    Corner  Class  Flat    Level   Diff
=====  =======  ======  =====  ======  ======  ======
func   setup    SS      cross  +53.1   +52.0   +1.1
func   setup    SS      top    +18.6   +18.6   0.0
func   setup    SS      part   -10.5   +22.1   -32.5
func   hold     SS      top    +22.5   +18.1   +4.4
func   hold     FF      top    +4.3    +8.7    -4.3
func   hold     FF      part   +7.2    +7.2    0.0
shift  hold     FF      top    +0.1    +8.7    -8.6
=====  =======  ======  =====  ======  ======  ======

Reading:

- The setup miss of section 7 stands: -10.5 ps inside ``u_part5`` on the same multiplier path, for
  the same cause (laypnr's delay for inputs that switch together, seen flat only). It is a listed
  miss of the project's own check.
- Hold is met flat everywhere, with little left at the top at FF: +4.3 ps in func and mbist
  (``u_spine4.spine_out_data[34]`` to ``est_data[290]``) and +0.1 ps in shift (``u_regs.w_data[5]``
  to ``scan_out[7]``), both output ports. Their budgets are set at the registers' mean clock arrival,
  which flat takes over the partitions' registers as well (section 4).

9. Flat timing as a CI step, and the partition endpoints that read worse flat
=============================================================================

``make flat-timing`` now fails on any negative flat slack in any mode and corner and prints each
miss (``flow/flat_summary.py``), and it is a CI step after the top's routed timing. Its first run
was on the layouts of the flow of commit 0d61382 on the RTL of commit 64e6728, rebuilt by the CI
layout steps on commit 7f0bb1c in an empty build folder (33 of 33 steps; partition routed setup
+22.1 ps, FF hold +7.2 ps, as in section 8). It printed the same slacks as section 8 and failed:

::

    FLAT MISS func SS setup -10.5 ps: u_part5/u_cov.g_bank[0].u_multiplier.low_q[8]$_DFF_P_/QN -> u_part5/u_cov.g_bank[0].u_multiplier.p[35]$_DFF_P_/D
    FLAT MISS mbist SS setup -10.5 ps: (same path)
    flat timing: 2 misses

A trial script (not committed) listed the 3,000 worst setup endpoints of the partition alone (down
to +47.2 ps) and the 4,000 worst partition endpoints flat (all eight instances, func, SS), and
compared them by name. 2,848 of 2,886 endpoints found in both read within 5 ps of each other. Those
that read more than 3 ps worse flat all lie in the covariance unit's products:

=========================================  =========  ========================
Registers                                  Endpoints  Flat less alone (ps)
=========================================  =========  ========================
``u_cov.g_bank[*].u_multiplier.p[*]``      25         -3.5 to -35.9
``u_cov.u_cholesky.d_value[*]``            15         -9.7 to -19.8
``u_cov.u_residual.square*``               24         -4.0 to -11.0
=========================================  =========  ========================

The penalty differs between instances of the same register (``g_bank[0].p[35]``: -35.9 ps in
``u_part5``, -19.7 ps in ``u_part1``), as the top's clock arrives at each instance differently. A
source latency of 0 to 40 ps on the partition's clock (early and late) did not bring the penalty
into the partition's own timing: the worst path stayed at +13.6 ps.

10. Setup margin on the product registers
=========================================

The partition's flow gives the registers of the table above 25 ps more setup uncertainty than the
clock's 22 ps (``flow/che_part/flat_margin.sdc``, 544 registers), in the flow's SDC from the
floorplan on and in the ECO stage; sign-off and the routed checks read the constraints without it.
The repair then keeps them 25 ps further from the limit, which covers the largest flat penalty of
section 9 (35.9 ps) with the ECO's own 20 ps margin. Same RTL as section 9, CI's layout steps and
``make flat-timing`` on the uncommitted change (committed as 439dbcc). Worst slack in ps:

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +18.3    -3.9    +63.4         +74.3
func   FF      +172.0   +8.1    +345.5        +32.8
mbist  SS      +18.3    -3.9    +63.4         +74.3
mbist  FF      +172.0   +8.1    +345.5        +32.8
shift  SS      +666.2   -3.9    +7,386.5      +74.3
shift  FF      +706.5   +8.1    +7,682.9      +32.8
=====  ======  =======  ======  ============  ===========

- Setup inside the partitions is met flat: +18.3 ps, the same as the partition alone (routed check
  +18.3 ps, was +22.1 ps; FF hold +10.1 ps, was +7.2 ps). No product register is among the worst
  paths flat.
- Hold at SS misses flat by 3.9 ps on an RE input path at the top (``re_data[218]`` to
  ``u_spine1.spine_re_word[90]``), which the top alone reads at +6.7 ps. The top's RE input hold
  step (``flow/nefta_che/eco_hold.tcl``) left 14 lines short of its 35 ps target at the slow corner
  after the threshold ladder ended (7.2 ps in its own report). The input budget is set at the mean
  clock arrival of the registers, which flat takes over the partitions' registers as well
  (section 4). The check failed on it (3 misses, one a mode).

11. Run on the layouts of the RTL repairs
=========================================

``make flat-timing`` as a CI step, on the partition layout of the CI layout steps on commit c53b5c9
(product-register margin; the inverse Cholesky widened, 245.8 um wide) and the top placed and routed
on its views. Three top layouts were made in turn:

- With the flow of commit c53b5c9 and the supply table of the earlier, narrower top (the
  ``top-bumps`` step failed on it; the table was written anew in the next commit): flat misses of
  -2.9 ps at SS, setup to ``est_data[90]`` and hold from ``re_data[231]``. The top's own routed check
  read +1.2 ps setup and +3.7 ps hold at SS there. Sign-off's placement check then failed 62 cells
  of column 1 that stood where the pin regions overlapped the stage column (commit 102c84c).
- With the new supply table and the pin regions clear of the column (commit 102c84c): the top's
  routed check read -5.2 ps setup at SS (an INVx1 driving ``est_data[88]``) and -6.6 ps hold at FF.
- With the ECO stage sizing up output port drivers on failing paths (commit f88a5e5): the top's
  routed check reads +15.0 ps setup and +4.3 ps hold at SS, and -8.2 ps hold at FF on
  ``re_data[185]``. This is the final layout. Flat, worst slack in ps, as printed:

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +4.9     +5.5    +67.6         +80.1
func   FF      +148.7   +3.0    +339.8        +40.0
mbist  SS      +4.9     +5.5    +67.6         +80.1
mbist  FF      +148.7   +3.0    +339.8        +40.0
shift  SS      +282.6   +5.5    +7,425.1      +80.1
shift  FF      +459.1   +3.0    +7,692.0      +40.0
=====  ======  =======  ======  ============  ===========

``flat timing: 0 misses``. Inside the partitions setup is +21.0 ps flat, as alone. The top's port
paths read differently flat, as the budgets count from the mean clock arrival over the partitions'
registers as well: setup 10.1 ps worse, hold at FF 11.2 ps better, so the RE input path that misses
hold at FF by 8.2 ps in the top's own check reads +3.0 ps here.

12. Run on the top layout with hold buffers at FF
================================================

``make flat-timing`` on the same partition layout as section 11 and the top layout of the flow of
commit 9bd5684: the ECO's hold stage (``flow/nefta_che/eco_hold.tcl``) now makes an RE input buffer
that is still short of 10 ps of hold at FF a hold buffer, and routes its nets again. Three buffers
changed (``input141``, ``input192``, ``input223``: HB2, HB2 and HB1 at RVT), six nets were routed
again with 0 violations. The top's own routed check reads +15.0 ps setup at SS, and +26.5 ps hold at
SS and +8.4 ps at FF (was -8.2 ps). Flat, worst slack in ps, as printed:

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      +4.9     +23.8   +67.6         +80.1
func   FF      +148.7   +8.0    +339.8        +40.0
mbist  SS      +4.9     +23.8   +67.6         +80.1
mbist  FF      +148.7   +8.0    +339.8        +40.0
shift  SS      +282.6   +23.8   +7,425.1      +80.1
shift  FF      +459.1   +8.0    +7,692.0      +40.0
=====  ======  =======  ======  ============  ===========

``flat timing: 0 misses`` (459 s). The worst hold is now inside the partitions (+8.0 ps at FF, as
alone); the top's paths read +19.6 ps at FF flat (was +3.0 ps) and +27.7 ps at SS.

