.. ---------------------------------------------------------------------------
.. flat_timing.rst
.. Flat timing of the whole hierarchy, first routed run
.. ---------------------------------------------------------------------------

==================================
Flat timing of the whole hierarchy
==================================

1. What was run
===============

``make flat-timing`` (``flow/flat_timing.tcl``) read the routed top of the flow of commit 176a461
and the routed partition of commit 0c9cad8 (before its ECO stage), both with their extracted SPEF,
the partition's SPEF once per instance with ``read_spef -path``. One session ran for each scope,
mode and corner: flat, the top with the partition's Liberty view, and the partition alone. The run
took ``FLAT_MAX_UNANNOTATED=8``: the eight nets from ``u_part7/scan_out`` had no parasitics, since
the top's netlist then gave them the ports' names (the scan stitch of commit 8f7ae39 mends this;
not rerun since).

2. Results
==========

The table gives the worst slack in ps; "across" is the worst path that crosses a partition boundary.

=====  ======  =======  ======  ============  ===========
Mode   Corner  Setup    Hold    Setup across  Hold across
=====  ======  =======  ======  ============  ===========
func   SS      -69.8    -20.3   +25.2         +107.5
func   FF      +116.9   +7.5    +301.2        +34.6
mbist  SS      -69.8    -20.3   +25.2         +107.5
mbist  FF      +116.9   +7.5    +301.2        +34.6
shift  SS      +693.8   -20.3   +7,423.8      +60.8
shift  FF      +716.7   -23.7   +7,700.0      +17.9
=====  ======  =======  ======  ============  ===========

The worst paths across the boundary at SS run from ``u_part6/bist_fail[12]`` to its spine register
(setup +25.2 ps) and from ``u_part1``'s ``job_done`` to the spine (hold +107.5 ps). At FF the
worst hold path across runs from the spine's ``cfg_load`` copy into ``u_part5`` (+34.6 ps).

The next table compares flat with the per-level runs (flat less level, ps), func mode.

=======  ======  =====  ======  =====  =====
Check    Corner  Class  Flat    Level  Diff
=======  ======  =====  ======  =====  =====
setup    SS      cross  +25.2   +18.1  +7.1
setup    SS      top    -69.8   -70.8  +1.1
setup    SS      part   -26.9   -12.5  -14.4
hold     SS      top    -20.3   -31.2  +10.8
hold     FF      top    +15.3   -10.7  +26.0
hold     FF      part   +7.5    +7.5   0.0
=======  ======  =====  ======  =====  =====

3. Reading
==========

- The top's own misses (RE inputs) read the same flat and per level within 11 ps at SS.
- Inside the partition, setup reads 14 ps worse flat (-26.9 against -12.5 ps), where the top's clock
  reaches the eight partitions with different insertion. The ECO stage's +8.0 ps margin at the
  partition level is therefore not enough in the flat view; this run precedes the ECO.
- Hold at the top reads better flat than with the view at FF (+15.3 against -10.7 ps), so the
  partition's view is pessimistic there.
