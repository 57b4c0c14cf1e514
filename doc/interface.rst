====================================
Nefta-CHE interface specification
====================================

.. sectnum::

Nefta-CHE connects to the receiver's RE buffer on its north edge, to the MIMO detector on its south
edge, and to the control processor over AXI4-Lite on its west edge. This document gives what is seen at
the ports and registers of the top level ``nefta_che`` and of the partition ``che_part``. The function
behind them is given in the Nefta-CHE specification. Signal names, widths and codes are binding.
Timing budgets are at SS, 0.63 V and 100 C.


Top-level ports
===============

Clocks, reset and test
----------------------

The clock, reset and test ports are given in the table below. All are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 1.35 GHz (0.7407 ns); 100 MHz in shift mode
   * - ``aclk``
     - in
     - 1
     - AXI4-Lite clock, ``clk`` / 2, edge-aligned with every other ``clk`` edge; 100 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asynchronous assertion; minimum pulse 32 ``clk`` cycles with both clocks
       running
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs; chain i enters ``u_part0`` at its ``scan_in[i]``
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs; chain i runs through ``u_part0`` to ``u_part7`` in turn, each partition's
       ``scan_out[i]`` feeding the next one's ``scan_in[i]``, and leaves from ``u_part7``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in func and mbist modes
   * - ``test_mode``
     - in
     - 1
     - Test mode; bypasses the reset synchronisers; 0 in func and mbist modes

RE buffer interface
-------------------

The ports facing the RE buffer are given in the table below. They are on the north edge and belong to
``clk``. Inputs arrive 330 ps after the clock edge at the pin (input delay). Outputs must be valid
300 ps before the next edge at the receiver (output delay). Every output is driven from a register;
``re_req_valid`` and ``re_ready`` pass one AND gate with the ``clk`` reset synchroniser's output, so
that they are low from the first ``clk`` edge after ``rst_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``re_req_valid``
     - out
     - 1
     - Request valid
   * - ``re_req_ready``
     - in
     - 1
     - Request accepted when both are high at a ``clk`` edge
   * - ``re_req_pair``
     - out
     - 1
     - 1: each subcarrier returns both symbols of a TD-OCC pair on consecutive beats
   * - ``re_req_symbol``
     - out
     - 4
     - DMRS symbol index in the slot (first symbol of a pair)
   * - ``re_req_cdm``
     - out
     - 1
     - CDM group g; RE k is subcarrier 2k + g of the allocation
   * - ``re_req_first``
     - out
     - 11
     - First RE index k
   * - ``re_req_stride``
     - out
     - 4
     - RE index step, 1 or 8
   * - ``re_req_count``
     - out
     - 11
     - Number of REs
   * - ``re_req_tag``
     - out
     - 4
     - Tag, returned with every beat of the request; 0 for the flush after reset, 1 to 15 for data
       requests
   * - ``re_valid``
     - in
     - 1
     - Beat valid
   * - ``re_ready``
     - out
     - 1
     - Beat accepted when both are high at a ``clk`` edge; registered
   * - ``re_data``
     - in
     - 1024
     - One subcarrier of 32 antennas; partition p, antenna a at [128p + 32a +: 32] as {I16, Q16}
   * - ``re_tag``
     - in
     - 4
     - Tag of the request that the beat belongs to

Estimate interface
------------------

The ports facing the MIMO detector are given in the table below. They are on the south edge, belong to
``clk`` and are driven from registers; ``est_valid`` passes one AND gate with the ``clk`` reset
synchroniser's output, so that it is low from the first ``clk`` edge after ``rst_n`` falls. Outputs
must be valid 370 ps before the next edge at the receiver. The detector does not back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``est_valid``
     - out
     - 8
     - Bit p: partition p's beat on ``est_data`` is valid
   * - ``est_data``
     - out
     - 512
     - Partition p's beat at [64p +: 64]
   * - ``est_tag_kind``
     - out
     - 1
     - 0 estimate, 1 whitening factor
   * - ``est_tag_port``
     - out
     - 3
     - {unit, cdm, occ}; {unit, 0, 0} for a whitening factor (bit 2 is the unit that sent it)
   * - ``est_tag_index``
     - out
     - 11
     - RE index k (estimate) or PRB (whitening factor)
   * - ``est_tag_beat``
     - out
     - 2
     - Beat within the record: 0 to 1 for an estimate, 0 to 3 for a whitening factor

AXI4-Lite interface
-------------------

The control ports are given in the table below. They are on the west edge and belong to ``aclk``.
Inputs arrive 600 ps after the ``aclk`` edge, and outputs must be valid 600 ps before the next
``aclk`` edge at the receiver.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1, 1
     - Write address handshake
   * - ``axi_awaddr``
     - in
     - 16
     - Byte address
   * - ``axi_awprot``
     - in
     - 3
     - Ignored
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1, 1
     - Write data handshake
   * - ``axi_wdata``
     - in
     - 32
     - Write data
   * - ``axi_wstrb``
     - in
     - 4
     - Byte strobes
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1, 1
     - Write response handshake
   * - ``axi_bresp``
     - out
     - 2
     - OKAY (0b00) or SLVERR (0b10)
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1, 1
     - Read address handshake
   * - ``axi_araddr``
     - in
     - 16
     - Byte address
   * - ``axi_arprot``
     - in
     - 3
     - Ignored
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1, 1
     - Read data handshake
   * - ``axi_rdata``
     - out
     - 32
     - Read data
   * - ``axi_rresp``
     - out
     - 2
     - OKAY (0b00) or SLVERR (0b10)
   * - ``axi_irq``
     - out
     - 1
     - Interrupt, level; set at the end of each slot's processing or drain and at the end of BIST,
       cleared by CONTROL.irq_clear


Partition ports
===============

Every partition port is registered on the partition's side: inputs go into a register, and outputs
come from a register. No combinational path crosses the partition boundary. All ports are on the
spine-facing edge on M5 and belong to ``clk``. Each crossing has a budget derived from the top level,
with est. 100 ps of top-level wire. The ports are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, gated at the spine's root gate of the partition
   * - ``rst_sync``
     - in
     - 1
     - Synchronous reset, active high, from the spine's partition reset register
   * - ``cfg_n_prb``
     - in
     - 9
     - PRBs per unit, 1 to 273
   * - ``cfg_win_own``, ``cfg_win_nbr``
     - in
     - 11 each
     - Window starts of the own and neighbour profiles
   * - ``cfg_nbr_amp``
     - in
     - 16
     - Neighbour amplitude a, Q2.14
   * - ``cfg_load``
     - in
     - 16
     - Diagonal loading factor, Q0.16 of the residual floor
   * - ``cfg_pivot_min``
     - in
     - 16
     - Pivot minimum
   * - ``cfg_pair``
     - in
     - 1
     - TD-OCC pair
   * - ``job_valid``
     - in
     - 1
     - One-cycle job command
   * - ``job_phase``
     - in
     - 4
     - Phase code
   * - ``job_iter``
     - in
     - 1
     - Iteration, 0 or 1
   * - ``job_unit``
     - in
     - 1
     - Unit, 0 or 1
   * - ``job_cdm``
     - in
     - 1
     - CDM group
   * - ``job_ref``
     - in
     - 1
     - Reference of the profile formed by PH_F (0 own, 1 neighbour). For PH_P, the reference of the
       PH_F that follows; the lane transforms the other reference's profile.
   * - ``job_first``
     - in
     - 3
     - PH_F: first antenna of the round; PH_R, PH_O, PH_Q, PH_E: frequency phase r; PH_S: bit 0 = pass
   * - ``job_done``
     - out
     - 1
     - One-cycle pulse when the job has finished, SRAM writes included
   * - ``re_valid``
     - in
     - 1
     - RE beat valid
   * - ``re_data``
     - in
     - 128
     - Four antennas, antenna a at [32a +: 32] as {I16, Q16}
   * - ``re_ref``
     - in
     - 4
     - {nbr b1, nbr b0, own b1, own b0} of the beat's RE and symbol
   * - ``re_sym``
     - in
     - 1
     - Symbol of the beat within a pair (0 first)
   * - ``pow_valid``
     - out
     - 1
     - Per-bin power valid (PH_S)
   * - ``pow_own``, ``pow_nbr``
     - out
     - 24 each
     - Per-bin powers
   * - ``tap_valid``
     - in
     - 1
     - Tap flags valid, 7 cycles after the matching ``pow_valid`` (pass 1 only); the partition
       requires at most 8
   * - ``tap_own``, ``tap_nbr``
     - in
     - 1 each
     - Tap flags of the bin
   * - ``res_valid``
     - out
     - 1
     - Residual floor valid, one cycle at the end of each PH_Q job
   * - ``res_power``
     - out
     - 32
     - Increase of the partition's residual floor in this PH_Q job: floor(S / 2^16) after the job
       less floor(S / 2^16) before it, S the iteration's sum of abs(r)^2. The top's sum of all beats
       is the documented floor.
   * - ``res_floor``
     - in
     - 32
     - Combined residual floor of R1, for C
   * - ``est_valid``
     - out
     - 1
     - Estimate or whitening-factor beat valid
   * - ``est_data``
     - out
     - 64
     - Beat data
   * - ``est_kind``
     - out
     - 1
     - 0 estimate, 1 whitening factor
   * - ``est_port``
     - out
     - 2
     - {cdm, occ}; 0 on whitening-factor (PH_W) beats
   * - ``est_index``
     - out
     - 11
     - RE index k or PRB
   * - ``est_beat``
     - out
     - 2
     - Beat within the record
   * - ``bist_start``
     - in
     - 1
     - One-cycle BIST start
   * - ``bist_done``
     - out
     - 1
     - Level, from the end of the test until the next start
   * - ``bist_fail``
     - out
     - 13
     - One bit per SRAM at a fixed place: bits 0 to 5 TA0, TB0, TA1, TB1, TA2, TB2 (0 for absent
       lanes), bits 6 to 9 D0 to D3, bits 10 to 12 C0 to C2
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - Scan chains; ``scan_out`` low until the chains are stitched
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - Scan shift enable; test mode, which holds the unit clock gates open for scan capture


Job interface
=============

The sequencer drives every enabled partition with the same jobs on the same cycles. A job is one cycle
of ``job_valid`` with its fields. The partition answers with a one-cycle ``job_done`` when the job has
finished, its SRAM writes included. The sequencer issues the next job only after ``job_done``. The
phase codes are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 20 60

   * - Code
     - Name
     - RE beats
     - Action of the partition
   * - 0
     - PH_IDLE
     - none
     - Nothing
   * - 1
     - PH_P
     - none
     - Each lane transforms the flagged bins of the other reference's profile of antenna
       ``job_first`` + lane, CDM group ``job_cdm``, to the frequency domain (2,048 points)
   * - 2
     - PH_F
     - N_RE, stride 1
     - Each lane loads antenna ``job_first`` + lane, descrambled against ``job_ref`` (in iteration 2
       less the rotated other channel), transforms it and writes the 256-bin profile (iteration 2
       keeps the flags)
   * - 3
     - PH_S
     - none
     - Streams pow for CDM group 0 then 1, bins 0 to 255; ``job_first[0]`` = 1 writes the returned
       tap flags into the profiles of all four antennas
   * - 4
     - PH_R
     - none
     - Each lane reconstructs phase r = ``job_first`` + lane of both references and four antennas.
       The first PH_R of every iteration (``job_cdm`` = 0, ``job_first`` = 0) clears C and restarts
       the partition's residual floor; unit 1 of a pair receives no PH_R
   * - 5
     - PH_Q
     - ceil((N_RE - r)/8), stride 8 from r = ``job_first``
     - Residual and covariance of phase r, at most one subcarrier every Q_BEAT_CYCLES cycles (5);
       ``res_valid`` at the end (not issued for unit 1 of a pair)
   * - 6
     - PH_C
     - none
     - Inverse Cholesky of every PRB (not issued for unit 1 of a pair)
   * - 7
     - PH_O
     - none
     - As PH_R for the own reference only, per FD-OCC port
   * - 8
     - PH_E
     - none
     - Emits the estimates of phase r = ``job_first``
   * - 9
     - PH_W
     - none
     - Emits W, four beats a PRB, PRB 0 upwards (not issued for unit 1 of a pair)
   * - 10
     - PH_BIST
     - none
     - Memory BIST of all SRAMs

The first RE beat of a PH_F or PH_Q job reaches the partition at least 8 cycles after its
``job_valid``. The partition never back-pressures; the top paces the beats as the table says. In a
pair (``cfg_pair`` = 1) the two symbols of a subcarrier arrive on consecutive beats, ``re_sym`` = 0
first. In PH_Q the two beats of a pair's subcarrier may arrive on consecutive cycles: the descrambler
holds the first beat and passes one combined subcarrier to the residual unit. In PH_S, ``pow_valid``
is high for 512 consecutive cycles per pass, and in pass 1 ``tap_valid`` follows each power beat after
exactly 7 cycles (TAP_LATENCY); the partition requires at most 8. After the ``job_done`` of each PH_S
job the sequencer waits 8 cycles before the next job, so that no power beat of the finished pass is
still in the combiner.

Unit 1 of a TD-OCC pair receives PH_F, PH_P, PH_S, PH_O and PH_E jobs only. A PH_R would clear C,
which holds the whitening factor of unit 0.


RE request and beat protocol
============================

Requests
--------

The block fetches every RE it uses from the RE buffer, once per job that needs it. A request is
transferred when ``re_req_valid`` and ``re_req_ready`` are high at a ``clk`` edge. Once raised,
``re_req_valid`` and the request fields stay stable until the request is accepted. The request asks
for ``re_req_count`` REs of CDM group ``re_req_cdm``, with indices ``re_req_first`` +
i * ``re_req_stride`` (i = 0 to count - 1), from symbol ``re_req_symbol``. With ``re_req_pair`` = 1
each RE returns two beats, symbol ``re_req_symbol`` first and symbol ``re_req_symbol`` + 1 second.
For a pair, UNITS[16:13] must therefore equal UNITS[12:9] + 1.

The block issues one request per PH_F job (N_RE REs, stride 1, from 0) and one per PH_Q job
(ceil((N_RE - r)/8) REs, stride 8, from r), and one flush request after every reset. A PH_Q job
whose phase has no RE sends no request and uses no tag. A job's request is
issued after its ``job_valid``, and the next job starts only after the job has taken every beat of its
request, so the block has at most one data request outstanding.

Beats and tags
--------------

A beat is transferred when ``re_valid`` and ``re_ready`` are high at a ``clk`` edge. Every beat
carries the request's tag on ``re_tag``.

Integration requirement: the RE buffer serves requests in order. It returns the beats of each request
in index order and returns every beat of a request before any beat of a later request. The reset flush
below relies on this rule.

* Tag 0 is reserved for the flush request. Data requests use the tags 1 to 15 in turn (15 is followed
  by 1).
* A beat whose tag is not that of the open request is accepted and discarded.
* ``re_ready`` paces the stream. During a PH_F load and during the flush it is high on every cycle.
  During a PH_Q job it is high on one cycle in every Q_BEAT_CYCLES (5) for a single symbol, and on
  two consecutive cycles in every Q_BEAT_CYCLES for a pair (``re_req_pair`` = 1), one subcarrier's
  two beats. A pair's subcarrier therefore reaches the residual unit at most once every
  Q_BEAT_CYCLES cycles, also when the RE buffer delivers only one beat in a window.
* The block drops ``re_ready`` only as the pacing requires and never to stall on an internal hazard.

Reset flush
-----------

Reset clears the tag counter and every record of outstanding requests, and the RE buffer need not be
reset with the block. After every reset the block therefore sends one flush request:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Value
   * - ``re_req_tag``
     - 0 (reserved)
   * - ``re_req_count``
     - 1
   * - ``re_req_stride``
     - 1
   * - ``re_req_first``
     - 0
   * - ``re_req_pair``
     - 0
   * - ``re_req_symbol``, ``re_req_cdm``
     - 0

The block accepts and drops every RE beat until a beat with tag 0 arrives, that beat included. Since
the RE buffer serves requests in order, every beat of a request from before the reset has then passed.
The block starts no slot before the flush has ended; a CONTROL.start written during the flush takes
effect when it ends. If the flush's beat never returns, the block starts no slot.

A second reset during the flush sends a new flush. If the first flush was accepted, its beat ends the
drop. The second flush's beat, which follows in order, carries tag 0, which no data request uses, and is
dropped as stale.


Estimate beats
==============

Format
------

An estimate record is one port at one RE in one partition, two beats of 64 bits. Beat 0 holds
{e1, e0} and beat 1 holds {e3, e2}, where e_i is antenna i of the partition as {I16, Q16} (Q7.8). A
whitening-factor record is one PRB in one partition, four beats: bits [63:0] of word 2p, bits [127:64]
of word 2p, bits [63:0] of word 2p + 1 and bits [127:64] of word 2p + 1, in the covariance layout of the
Nefta-CHE specification (section Memories).

Order
-----

Every enabled partition sends its beats on the same cycles with the same tags, so the tags are common
to all eight lanes of ``est_data``. A disabled partition's ``est_valid`` bit stays low. At most one
beat a cycle is sent, gaps are allowed, and beats are never repeated. The records of one unit follow in
this order:

1. For CDM group 0 and 1, for r = 0 to 7, for k = r, r + 8 and so on below N_RE: port ``occ`` 0
   beats 0 and 1, then port ``occ`` 1 beats 0 and 1.
2. Then, unless the unit is unit 1 of a pair, for PRB 0 to N_PRB - 1: whitening-factor beats 0 to 3.

Unit 0 of a slot is complete before unit 1 begins. Two single-symbol units each send their own
whitening factors, tagged with the unit in ``est_tag_port[2]``. A TD-OCC pair sends one whitening factor
per PRB per slot, after the estimates of unit 0, and unit 1's estimates use it.


Registers
=========

Register map
------------

The registers are 32 bits wide at 16-bit byte addresses. They are listed in the table below. Bits not
named read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 13 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4E434845
     - "NCHE"
   * - 0x0004
     - CONTROL
     - WO
     - 0x00000000
     - bit 0 start, bit 1 abort, bit 2 bist_start, bit 3 irq_clear; reads as 0 (OKAY)
   * - 0x0008
     - STATUS
     - RO
     - 0x00000000
     - bit 0 busy, bit 1 done, bit 2 bist_done, bit 3 bist_fail_any, bit 4 overrun,
       [15:8] = {2'b0, unit, iteration, phase[3:0]}, [31:16] clamp count
   * - 0x000C
     - SLOT_PATTERN
     - RW
     - 0x00000000
     - [9:0] bit i set: slot i of the 10-slot pattern is uplink
   * - 0x0010
     - PART_ENABLE
     - RW
     - 0x000000FF
     - [7:0] partition enable mask
   * - 0x0014
     - UNITS
     - RW
     - 0x00000101
     - [1:0] units per slot, [4] pair, [8] iterations - 1, [12:9] DMRS symbol 0, [16:13] DMRS
       symbol 1
   * - 0x0018
     - N_PRB
     - RW
     - 0x00000111
     - [8:0] PRBs (273)
   * - 0x001C
     - WINDOW
     - RW
     - 0x00000000
     - [10:0] own window start, [26:16] neighbour window start
   * - 0x0020
     - THRESHOLD
     - RW
     - 0x0000028F
     - [15:0] relative threshold (Q0.16 of the peak), [31:16] noise multiplier (Q8.8 of the
       residual floor)
   * - 0x0024
     - THRESHOLD_ABS
     - RW
     - 0x00000000
     - [23:0] absolute threshold
   * - 0x0028
     - NBR_AMP
     - RW
     - 0x00004000
     - [15:0] a, Q2.14
   * - 0x002C
     - LOADING
     - RW
     - 0x00010000
     - [15:0] loading factor (Q0.16), [31:16] pivot minimum
   * - 0x0030
     - OWN_CELL
     - RW
     - 0x00000000
     - [9:0] N_ID, [16] n_SCID
   * - 0x0034
     - NBR_CELL
     - RW
     - 0x00000000
     - [9:0] N_ID, [16] n_SCID
   * - 0x0038
     - SLOT_NUMBER
     - RW
     - 0x00000000
     - [4:0] slot number in the frame at the next start
   * - 0x003C
     - BIST_RESULT
     - RO
     - 0x00000000
     - [7:0] bit p: partition p failed the last BIST
   * - 0x0040
     - CYCLES
     - RO
     - 0x00000000
     - ``clk`` cycles of the last unit that ran to its end, from its first job to its last
       ``job_done``; an aborted or overrun unit leaves it as it was
   * - 0x0044
     - RES_FLOOR
     - RO
     - 0x00000000
     - Combined residual floor of the last R phase that ran to its end; an aborted or overrun unit
       leaves it as it was

Field rules
-----------

* UNITS[1:0] = 0 acts as 1 unit and 3 as 2 units. UNITS[4] = 1 (pair) always runs 2 units.
* N_PRB = 0 acts as 1, and values above 273 act as 273. The register reads back the written value.
* STATUS.busy is set from CONTROL.start (or the start of an uplink slot) until the slot's processing
  or drain ends, and from CONTROL.bist_start until its BIST ends.
* STATUS.done is set at the end of a slot's processing or of a drain. STATUS.bist_done is set at the end
  of BIST, and STATUS.bist_fail_any is the OR of BIST_RESULT. CONTROL.irq_clear clears ``axi_irq``
  only. CONTROL.start clears done; CONTROL.bist_start clears bist_done.
* A slot started by the slot timer leaves STATUS.done as it is. After an overrun, done therefore
  stays set from the end of the drain while the next slot runs, so software sees that the aborted
  slot drained. The interrupt marks the end of each slot.
* STATUS.overrun (bit 4) is set when a slot boundary arrives while a slot is still being processed. It
  is cleared by the next accepted CONTROL.start only.
* STATUS[15:8] = {2'b0, unit, iteration, phase[3:0]} show the running job, and the last job when idle.
  For PH_C, PH_O, PH_E and PH_W the iteration bit is UNITS[8] of the slot.
* STATUS[31:16] counts the whitening-factor records whose clamp flag is set, one per PRB whatever the
  number of raised pivots, over all partitions and every record sent in the running or last slot
  (both units' for two single-symbol units), saturating at 65,535. A PRB with all four pivots raised
  counts 1. The count is cleared when a slot starts.

Configuration registers (SLOT_PATTERN to SLOT_NUMBER) are double-buffered. Configuration is applied
only when the sequencer is idle: a written value applies at CONTROL.start, at the next slot boundary
that finds the sequencer idle, or at the end of an overrun's drain. SLOT_NUMBER applies at
CONTROL.start only. Reads return the last written value, not the value in use. A written value
reaches the sequencer through one ``clk`` register, so it is applied only if it was written at least
one ``clk`` cycle before the cycle in which the configuration is applied. A configuration write
followed by a CONTROL.start write is always applied at that start.

AXI4-Lite behaviour
-------------------

* The slave accepts a write's address and its data each as it arrives, in either order. It carries
  out the write once it holds both, and takes the next write's address and data after the response
  has been taken. Reads are accepted and served independently of writes.
* Byte lanes with ``axi_wstrb`` low are not written. A CONTROL bit acts only if its lane is strobed.
* An address not in the map gets SLVERR on read and on write, and a write to it has no effect. Writes
  to read-only registers are ignored and get OKAY. Every other access gets OKAY.
* The write response of a CONTROL write is sent after the command has reached the ``clk`` domain, so a
  STATUS read issued after the response sees its effect. ``axi_bvalid`` rises 5 ``aclk`` cycles after
  the edge that takes the write's address and data, against 1 ``aclk`` cycle for every other write.
* ``axi_awready``, ``axi_wready`` and ``axi_arready`` stay low until every partition has left reset.

Commands cross from ``aclk`` to ``clk`` as toggles with an edge detector. A CONTROL bit therefore acts
exactly once per write, however long the write's handshake lasts.


Requests that meet
==================

The outcome wherever two requests can meet on one address or resource is given in the table below.
Where the order is free, either outcome is correct and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two AXI writes to the same register
     - Served in order of acceptance; the later value stands. If both precede the same slot boundary,
       only the later value is applied there.
   * - AXI read and write of the same register waiting in the same ``aclk`` cycle
     - The read is accepted with the write and returns the value from before the write.
   * - AXI write and read to different registers in the same cycle
     - The two are served side by side; the read shows the state before the write.
   * - Configuration write during a slot
     - The running slot keeps the value in use. The new value applies at the next slot boundary, or
       after the drain if that boundary overruns the slot.
   * - Configuration write whose response comes within 8 ``clk`` cycles of a slot boundary
     - The order is free: the value applies at that boundary or at the next one.
   * - CONTROL.start and CONTROL.abort in one write
     - Idle: the slot starts and is aborted at its first job boundary, and STATUS.done is set. Busy:
       the abort acts and the start is ignored.
   * - CONTROL.start while busy
     - Ignored.
   * - CONTROL.abort while idle
     - Stops the slot timer, so no later slot starts; STATUS.done is not set.
   * - CONTROL.bist_start with start or abort in one write, or while busy
     - bist_start is held and runs once the sequencer is idle; start or abort act as alone.
   * - CONTROL.irq_clear with start in one write
     - Both act: the flags are cleared, then the slot starts.
   * - CONTROL.irq_clear in the cycle in which done or bist_done is set
     - The flag is set; ``axi_irq`` stays high.
   * - CONTROL.start in the cycle of a slot boundary
     - Idle: the start restarts the slot timer, and the boundary starts no slot of its own. Busy: the
       start is ignored, and the boundary overruns the running slot.
   * - Slot boundary while a slot is processed
     - The running slot stops at the next job boundary and drains, STATUS.overrun and then STATUS.done
       are set, and the slot timer runs on. The new configuration applies after the drain, and the new
       slot then starts if it is uplink.
   * - Slot boundary during BIST
     - The slot starts when BIST ends; this is not an overrun, and the time lost is not recovered.
   * - CONTROL.abort and an overrun at the same boundary
     - One abort and drain; STATUS.overrun is set. The abort stops the slot timer, so the new slot
       does not start.
   * - Abort while a PH_F or PH_Q job waits for ``re_req_ready`` or for its beats
     - The job finishes: its request stays asserted until it is accepted, and the job takes every
       remaining beat. The sequencer stops after the job's ``job_done``.
   * - Beats with a stale tag between beats of the expected request
     - The stale beats are discarded; the expected beats are loaded in order.
   * - ``rst_n`` during an AXI transaction
     - The transaction ends without a response. The AXI master must be reset with the block.
   * - ``rst_n`` during an RE request or beat stream
     - The block forgets the request and sends the flush request (tag 0) after reset. The remaining
       beats of the old request arrive before the flush's beat and are dropped; the first data request
       after reset has tag 1.
   * - ``rst_n`` during the flush
     - A new flush is sent. The first tag-0 beat ends the drop, and a later tag-0 beat is dropped as
       stale.
   * - CONTROL.start during the flush
     - The slot starts when the flush ends.
   * - ``rst_n`` during estimate output
     - ``est_valid`` is low from the first ``clk`` edge after the assertion; the records of the slot
       are incomplete.
   * - ``rst_n`` during BIST
     - BIST stops; BIST_RESULT and STATUS are cleared.
   * - First ``aclk`` cycle after reset
     - The AXI ready signals are still low; the first transfer is accepted once every partition has
       left reset.
   * - Two partitions' estimate beats
     - Sent on the same cycles with common tags, on separate lanes of ``est_data``; there is no
       arbitration.
   * - Residual unit writing a PRB while the next beat reads the same PRB
     - Cannot occur within a PH_Q job (consecutive beats are 8 REs apart, in different PRBs); the
       read-modify-write is hazard-checked across jobs.
