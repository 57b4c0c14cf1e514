.. ---------------------------------------------------------------------------
.. README.rst
.. Table of layout runs
.. ---------------------------------------------------------------------------

==========
Runs table
==========

Every layout run that decided something is listed below, failed ones too. Timing is
the slow corner (SS) on placement parasitics with ideal clocks, mode func, unless the
row says otherwise. Overflow is the global-route estimate where one was made; rows that
reach detailed routing give the router's DRC count there.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - part-rtl-1
     - che_part
     - placement
     - -83.6
     - -1.65
     - +30
     - 3,943 tracks
     - 326.1 x 207.4 um, 157,223 cells
     - RTL between commits f999798 and 2414020, N_LANES = 2
   * - top-place-1
     - nefta_che
     - placement
     - -528.9
     - -106.8
     - +46.1
     - not run
     - 728.4 x 439.8 um, 18,485 cells
     - ``top_first_placement.rst``
   * - part-rtl-2
     - che_part
     - placement
     - -55.2
     - -0.54
     - +20.9
     - not run
     - 232.8 x 205.2 um, 104,154 cells
     - RTL of commit de62f18 (N_LANES = 1)
   * - ci-47621ce part
     - che_part
     - placement
     - -56.1
     - see log
     - +16.7
     - not run
     - 236.7 x 205.2 um, 106,482 cells
     - CI run of commit 47621ce (``make ci``)
   * - part-lanefix
     - che_part
     - placement
     - -47.7
     - -0.20
     - +26.9
     - not run
     - 236.7 x 207.4 um, 105,850 cells
     - commit 302620e: lane fold in two stages
   * - part-proffix
     - che_part
     - placement
     - +4.8
     - 0.00
     - +21.2
     - not run
     - 236.7 x 207.4 um, 105,817 cells
     - commit fbe6cb8: power adder split in the profile logic
   * - ci-47621ce top
     - nefta_che
     - placement
     - -462.7
     - see log
     - +28.3
     - not run
     - 951.3 x 439.8 um, 25,419 cells
     - CI run of commit 47621ce (``make ci``)

The partition runs show the cost of the first RTL: part-rtl-1 (two lanes, the first lane and
covariance unit) needed a 326 um wide partition with 66 um channels and overflowed global routing at
the C0 and C1 channel mouth. The lane's Gauss multiplier, the covariance unit's shared multiplier bank,
the profile flags in registers and N_LANES = 1 brought the partition to 104,154 cells and -55.2 ps
(part-rtl-2), with the worst paths then in the shared multipliers. A fourth multiplier stage moved
the worst path to the lane's fold (ci-47621ce part, -56.1 ps). Splitting the fold over two stages
gave -47.7 ps with the worst path in the profile logic's power adder (part-lanefix), and splitting
that adder gave +4.8 ps (part-proffix), with the lane's multipliers next at +4.8 to +12.5 ps. A first
split of the adder at bit 16 instead of bit 14 placed differently and left lane and covariance
multiplier paths at -62.5 and -51.8 ps, so the result is sensitive to placement.

The top's first placement (top-place-1) missed by 529 ps on one-cycle paths from the spine's centre
to the outer partitions. A register stage beside each partition, placed by region, removed those
paths; the remaining misses (ci-47621ce top) are the scan inputs, which reach every partition from
the west edge with no register, the north handshake inputs into the sequencer, AXI read data and the
estimate tags.

The four-state reset check was seen to fail on a copy of the RTL with the reset of ``axi_bvalid``
removed (run idle: AXI writes got no response, BENCH FAIL). In the CI run of commit 47621ce it failed
on the design: the combiner round-trip assertion fired at time zero, before the reset copy was known;
commit 8783084 holds the assertion off until then.

.. list-table:: CI run of commit fbe6cb8
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - ci-fbe6cb8 part
     - che_part
     - placement
     - +4.8
     - 0.00
     - +21.1
     - not run
     - 236.7 x 207.4 um, 105,817 cells
     - CI run of commit fbe6cb8 (``make ci``)
   * - ci-fbe6cb8 top
     - nefta_che
     - placement
     - -501.2
     - see log
     - +26.7
     - not run
     - 951.3 x 444.2 um, 29,468 cells
     - CI run of commit fbe6cb8 (``make ci``)

At the top, the pin registers and the clock-domain status snapshot (commit fa3f1df) took the AXI read
and reset-copy paths from -258 and -142 ps to positive slack, and the false path on the scan inputs
outside shift mode removed the scan fan-out. The worst paths now move between runs: configuration
registers at the west end whose enable loops are pulled toward the centre, the estimate outputs of the
south stages, and the north pin registers, whose input buffers are placed outside the spine regions.

The first routed runs follow. Timing is from sign-off's ``--only slack,electrical`` where the row
says so, else from the project's routed timing check (``make part-final-timing`` or
``top-final-timing``: final database, extracted parasitics, propagated clocks). DRC is the detailed
router's count.

.. list-table:: Routed runs
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - part-route-1
     - che_part
     - GDS, views
     - +16.2 (SS)
     - 0.00
     - +9.9 (FF)
     - 0, DRC 0
     - 236.7 x 205.2 um, 121,855 cells
     - RTL of commit fbe6cb8, flow of commit 09025aa; sign-off slack, electrical, clocks, routing pass
   * - part-route-2
     - che_part
     - GDS, views
     - -12.5 (SS)
     - see log
     - +7.5 (FF)
     - 0, DRC 0
     - 239.3 x 207.4 um
     - commit 0c9cad8 (pair fix, 108,071 synthesised cells); own check; lane multiplier
   * - top-route-1
     - nefta_che
     - GDS
     - -161 (SS)
     - see log
     - -66 (SS)
     - 4 tracks, DRC 0
     - 951.3 x 463.3 um
     - 48.6 um spine trial (``top_spine_route.rst``), sign-off slack, electrical
   * - top-route-2
     - nefta_che
     - GDS
     - -108.0 (SS)
     - see log
     - -14.9 (SS)
     - 9 tracks, DRC 0
     - 961.6 x 474.1 um
     - 55.08 um spine, commit de311d0 flow (``top_spine_route.rst``), sign-off slack, electrical
   * - top-eco-1
     - nefta_che
     - GDS, ECO
     - -41.0 (SS)
     - -0.156
     - +13.5 (FF)
     - DRC 0
     - 961.6 x 474.1 um
     - flow of commit 64e6728 with the first ECO stage (hold cells off failing paths); sign-off slack,
       electrical: 9 endpoints miss (RE port buffer kept as a hold cell), 68 slew misses
   * - top-eco-2
     - nefta_che
     - GDS, ECO
     - +35.7 (SS)
     - 0
     - +5.7
     - DRC 0
     - 961.6 x 474.1 um
     - RE input lines one free M7 track apart, ECO with faster cells for port buffers; sign-off slack
       passes, 4 slew misses on the ``test_mode`` net (0.39 ns)
   * - top-eco-4
     - nefta_che
     - GDS, ECO
     - +35.7 (SS)
     - 0
     - +5.7
     - DRC 0
     - 961.6 x 474.1 um
     - flow of commit 7449f62: ECO also strengthens weak buffers with case analysis on ``test_mode``
       lifted (a run without the lift, top-eco-3, changed none); sign-off slack and electrical pass
   * - part-leak-1
     - che_part
     - GDS, ECO
     - +12.3 (SS, ECO's own)
     - 0
     - +11.2 (FF)
     - DRC 0
     - 243.2 x 205.2 um
     - leakage recovery keeping 20 ps: SLVT 21,092 to 8,571, leakage 1.58 to 0.88 mW; setup fell
       to +12.3 ps, so the kept slack went to 40 ps (flat timing reads the partition 16 ps worse)
   * - part-leak-2
     - che_part
     - GDS, ECO
     - -233.1 (SS, func)
     - n/a
     - +11.3 (FF)
     - DRC 0
     - 243.2 x 205.2 um
     - kept 40 ps, but with the mbist case analysis still loaded: the BIST select paths were swapped
       unseen and missed in func (``part-final-timing``)
   * - part-leak-3
     - che_part
     - GDS, ECO
     - +24.0 (SS)
     - 0
     - +11.3 (FF)
     - DRC 0
     - 243.2 x 205.2 um
     - flow of commit 837098c: case analysis lifted; SLVT 11,038; sign-off +30.2 / +9.6 ps in the
       whole run
   * - top-eco-5
     - nefta_che
     - GDS, ECO
     - +18.3 (SS)
     - 0
     - -0.1 (SS)
     - DRC 0
     - 977.2 x 469.8 um
     - the 39 RE input lines with a detour over 30% routed again: 33 kept their detours and the SS
       hold fell; not kept
   * - top-eco-6
     - nefta_che
     - GDS, ECO
     - +18.1 (SS)
     - 0
     - +6.0 (SS)
     - DRC 0
     - 977.2 x 469.8 um
     - RE input buffers up the threshold ladder to 25 ps of hold (48 steps); flat hold -3.6 ps
   * - top-eco-7
     - nefta_che
     - GDS, ECO
     - +18.0 (SS)
     - 0
     - +13.7 (SS)
     - DRC 0
     - 977.2 x 469.8 um
     - flow of commit 5f86765: target 35 ps (182 steps); flat hold +4.0 ps; sign-off +33.0 / +14.0 ps,
       one slew miss (``re_data[552]``, 0.331 ns)
   * - top-eco-8
     - nefta_che
     - GDS, ECO
     - +18.0 (SS)
     - 0
     - -11.1 (SS)
     - DRC 0
     - 977.2 x 469.8 um
     - first buffers of the eight RE lines over 270 ps of slew moved under their lines' M7 runs
       (26.5 to 39.4 um); the threshold steps ran on the old wires: hold -11.1 ps at SS, -0.6 ps at
       FF (routed check); not kept
   * - top-eco-9
     - nefta_che
     - GDS, ECO
     - +18.0 (SS)
     - 0
     - +16.1 (SS)
     - DRC 0
     - 977.2 x 469.8 um
     - as top-eco-8, with the threshold steps in a stage of their own on the extracted ECO layout
       (``eco_hold.tcl``, 193 steps); FF hold +10.1 ps; sign-off ``--only slack,electrical``: setup
       +32.9 ps, hold +14.1 ps, worst slew 0.2905 ns (``input565/A``), 0 pins over

The partition routed clean on its first run once the global router's track reserve was lowered to 8%
on M2 to M5 (the platform's 25% overflowed at the SRAM pin columns and the logic band). The SRAM
clock pins leave the tree while it is built and then hang on a copy of the nearest leaf buffer, so the
SRAMs are clocked 0 to 30 ps after the registers' mean. The pair and precision fixes added 2,250
cells and moved the partition from +16.2 to -12.5 ps, on one lane multiplier path of 22 levels whose
capture clock arrives 62 ps before its launch clock.

Setup repair at placement
-------------------------

The placed-slack misses (-44.5 ps at the partition, -63.5 ps at the top, against -37 ps) came
before any timing repair: the flow repaired timing first after the clock tree. A setup repair after
the flow's ``repair_design`` (``place_repair.tcl`` at both levels, ``POST_RESIZE_TCL``) closes them.
The rows below are placed timing at SS (``part-slack``, ``top-slack``) and the routed check of the
same run (``part-final-timing``, ``top-final-timing``: SS setup, FF hold). Placed hold is printed
but not judged: clocks are ideal there, and hold is repaired after the tree.

.. list-table:: Placement repair
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - place-rep-0
     - both
     - placement
     - +18.3 / +31.2
     - 0
     - n/a
     - not run
     - unchanged
     - ``repair_timing -setup`` on the placed databases of the flow of commit 046de32, in a session
       of its own: 28 s at the partition (area -1.6%), 4 s at the top (sizing only)
   * - place-rep-1 top
     - nefta_che
     - placement
     - -704.1
     - -51.5
     - +28.8
     - not run
     - 977.2 x 469.8 um
     - repair in the flow: it removed 2,020 buffers, and legalisation then moved cells up to 287 um
       (HPWL +22%); a chain of repair buffers on ``job_copy_iter`` ended with 1,059 ps of slew;
       joining new cells to the spine regions changed nothing; not kept
   * - place-rep-2 part
     - che_part
     - GDS, ECO
     - +23.6 placed; +21.1 routed
     - 0
     - +10.2 (FF)
     - DRC 0
     - 243.2 x 205.2 um
     - flow of commit 6246fe9; SLVT 14.1% placed (was 10.1%); routed setup +21.1 ps against +24.0
       before, FF hold +10.2 against +11.3
   * - place-rep-2 top
     - nefta_che
     - GDS, ECO
     - +45.1 placed; +15.8 routed
     - 0
     - +16.4 (FF)
     - DRC 0
     - 977.2 x 469.8 um
     - flow of commit 6246fe9, buffers kept (``-skip_buffer_removal``), new cells joined to their
       spine region; routed setup +15.8 ps against +18.0 before, FF hold +16.4 against +10.1; own
       drop check 0.47% / 0.42%

The place-rep-2 rows are CI's layout steps (38 of 38 pass, ``part-slack`` and ``top-slack``
among them) run in a clean build folder. The partition's whole sign-off run on these layouts
failed ir (``runs/signoff_whole.rst`` section 9); the next section holds the fix.

Clock buffers at the SRAMs' row ends
====================================

The partition's whole sign-off run on the layout of the flow of commit 6246fe9 failed ir: 0.545% on
VDD and 0.476% on VSS against 0.4%, at BUFx24 clock buffers at row ends beside an SRAM, where no
M5 strap lies inside the halo (``runs/signoff_whole.rst`` section 9). The ECO stage now places each
strong clock buffer (BUFx10 and up, on a clock net) that lies within 3.0 um of an SRAM's halo on the
nearest free sites at least 3.0 um clear of every halo, within 6 rows and 12 um, and routes its nets
again (``flow/che_part/edge_buffers.tcl``). Its clearance check after legalisation failed on the
first version, which only shifted the buffers and let the legaliser pull 18 of them back (2.16 to
2.99 um); the search for free sites replaced that. Routed timing below is ``part-final-timing`` and
``top-final-timing`` (SS setup, FF hold).

.. list-table:: Clock buffers at the SRAMs' row ends
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - edge-buf-1 part
     - che_part
     - ECO
     - n/a
     - n/a
     - n/a
     - not run
     - 243.2 x 205.2 um
     - buffers shifted 3 um without a search for free sites; stopped by the clearance check (18 of
       32 within 3 um after legalisation); not kept
   * - edge-buf-2 part
     - che_part
     - GDS, ECO
     - +22.1 routed
     - 0
     - +7.2 (FF)
     - DRC 0
     - 243.2 x 205.2 um
     - commit 0d61382: 33 buffers moved, 51 nets routed again, 0 routing violations; before the
       change +21.1 ps and +10.2 ps
   * - edge-buf-2 top
     - nefta_che
     - GDS, ECO
     - +28.4 placed; +18.6 routed
     - 0
     - +8.7 (FF)
     - DRC 0
     - 977.2 x 469.8 um
     - commit 0d61382, on the new partition views; before +45.1 / +15.8 ps and +16.4 ps; own drop
       check 0.47% / 0.42%

The edge-buf-2 rows are ``make ci`` on commit 0d61382 in an empty build folder (45 of 45 steps
pass; ECO log: 33 buffers moved, 33 moved buffers 3.0 um or more from every halo, 51 nets routed
again, 0 routing violations). The whole sign-off runs of ``runs/signoff_whole.rst``
sections 10 and 11 read these layouts: partition SIGNOFF PASS; the top's run was stopped in drc for
time, and its finished checks all pass but the open rows of ``signoff/pending``.

Rows of the flat-timing mend and the RTL repairs:

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 9 9 8 12 10 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Area
     - Source
   * - flat-margin-1 part
     - che_part
     - GDS, ECO
     - +18.3 routed
     - 0
     - +10.1 (FF)
     - DRC 0
     - 243.2 x 205.2 um
     - RTL of commit 64e6728, flow with the product-register margin (commit 439dbcc); flat setup
       inside the partitions +18.3 ps, was -10.5 ps (``runs/flat_timing.rst`` section 10)
   * - flat-margin-1 top
     - nefta_che
     - GDS, ECO
     - +35.8 routed
     - 0
     - +6.7 (SS)
     - DRC 0
     - 977.2 x 469.8 um
     - on the flat-margin-1 partition views; RE input hold step: 14 lines short of 35 ps; flat hold
       -3.9 ps at SS on an RE input path
   * - re-hold-1 top
     - nefta_che
     - GDS, ECO
     - +32.6 routed
     - 0
     - +2.8 (FF)
     - DRC 0
     - 977.2 x 469.8 um
     - flow SDC with the RE inputs' minimum delay 12 ps earlier: 43 lines short of 35 ps, FF hold
       +2.8 ps (was +8.6 ps); not kept
   * - repairs-1 part
     - che_part
     - GDS, ECO
     - +18.2 placed; +21.0 routed
     - 0
     - +8.0 (FF)
     - DRC 0
     - 245.8 x 205.2 um
     - RTL repairs, commit c53b5c9 (113,253 cells synthesised); 35 clock buffers moved from SRAM row
       ends; SLVT 9.1% after the leakage recovery
   * - repairs-1 top
     - nefta_che
     - GDS, ECO
     - +23.6 placed; +1.2 routed
     - 0
     - +3.7 (SS), +6.2 (FF)
     - DRC 0
     - 987.6 x 469.8 um
     - commit c53b5c9 on the repairs-1 partition views; RE input hold step: 19 lines short of 35 ps;
       own drop check 0.50% / 0.47%; flat: -2.9 ps setup and hold at SS on two port paths

   * - repairs-2 top
     - nefta_che
     - GDS, ECO
     - -5.2 routed
     - n/a
     - -6.6 (FF)
     - DRC 0
     - 987.6 x 469.8 um
     - commit 102c84c: new supply table, pin regions clear of the stage column; an INVx1 drove
       ``est_data[88]``; not kept
   * - repairs-3 top
     - nefta_che
     - GDS, ECO
     - +15.0 routed
     - 0
     - +4.3 (SS), -8.2 (FF)
     - DRC 0
     - 987.6 x 469.8 um
     - commit f88a5e5: 5 size steps on output port drivers. Flat timing met (+4.9 ps setup, +3.0 ps
       hold); missed hold at FF in the routed check
   * - repairs-4 top
     - nefta_che
     - GDS, ECO
     - +15.0 routed
     - 0
     - +26.5 (SS), +8.4 (FF)
     - DRC 0
     - 987.6 x 469.8 um
     - commit 9bd5684: three RE input buffers made hold buffers at FF and routed again; the final
       top. Flat timing met (+4.9 ps setup, +8.0 ps hold; ``runs/flat_timing.rst`` section 12)

The repairs-1 rows are the CI layout steps on commit c53b5c9 in an empty build folder (37 of 39 steps
passed: ``top-bumps`` failed on the old supply table, committed anew in the next commit, and
``flat-timing`` failed with 5 misses). repairs-2 and repairs-3 are the top's layout steps again on the
same partition views; repairs-3's ``top-flush``, ``part-bist-gate`` and ``top-equiv`` pass.
repairs-4 is the top's ECO stage again on repairs-3 (``top-eco``, 156 s), with ``top-bumps``,
``top-ir`` (0.50% / 0.47%), ``top-final-timing`` and ``flat-timing`` passing on it.

CI runs on the delivered files
==============================

``.ci/run`` in a clean clone with an empty HOME and an empty build folder, as CI runs it:

- Commit 509ae3d: every step from ``test-model`` to ``top-ir`` passed in order, with
  ``top-final-timing`` PENDING under the row that stood then (top hold -8.2 ps at FF). The run was
  stopped in ``flat-timing`` for time. Its ``lock`` step failed because the clone had no locked
  limits beside it to compare with (the sign-off tool printed N/A, which the step counts as a
  failure); run again with them in place, PASS.
- Commit ca54fe3: CI's own run passed, 4,362 s.
- Commit ca54fe3, run again on this machine: 46 of 46 steps passed, 3,958 s of steps. Its final
  DEFs, netlists and SPEFs of both levels are identical to those of the layout runs repairs-1
  (partition) and repairs-4 (top), and its GDS files differ from theirs only in the structures'
  date stamps (same sizes, 2,416 and 2,704 bytes differ in 8-byte groups). Figures read from its
  logs: partition routed check +21.0 ps setup, +8.0 ps hold at FF; top routed check +15.0 ps setup,
  +26.5 ps hold at SS, +8.4 ps at FF; top drop check 0.50% / 0.47%; flat timing +4.9 ps setup at
  the top, +67.6 ps across, +8.0 ps hold at worst.
