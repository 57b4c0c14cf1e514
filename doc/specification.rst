==========================
Nefta-CHE specification
==========================

.. sectnum::

Nefta-CHE is the interference-aware uplink channel estimator of a dynamic-TDD 5G base-station receiver.
In dynamic TDD the downlink reference signals of a neighbour cell fall on the own cell's uplink DMRS.
The block takes the type-1 DMRS resource elements (REs) of 273 PRBs at 30 kHz from 32 antennas,
separates the own-UE and the neighbour channels jointly in the delay domain, and whitens the interference
per PRB. It returns whitened estimates of up to eight ports to the MIMO detector, together with each
PRB's whitening factor. A baseband chip holds four blocks, one per 100 MHz carrier.

The block is built in ASAP7 for a 1.35 GHz core clock. It consists of eight identical partitions
(``che_part``, instances ``u_part0`` to ``u_part7``) and a top level (``nefta_che``). Each partition
serves four antennas with N_LANES processing lanes. N_LANES (1 to 3) is defined in the package
``che_pkg``, and the partition and the top take the same value from it. It is set to 1, since trial
synthesis put a partition with two lanes beyond the size that one level can be signed off at (see
Size). The top holds the
Gold-sequence references of both cells, the combiner and tap selector, the sequencer with the slot
timer, and the AXI4-Lite registers. The port-level behaviour is specified in the Nefta-CHE interface
specification. Figures marked "est." are planning estimates from the Nefta-CHE architecture and are
replaced by measured figures as the implementation proceeds.


Function
========

Units and slots
---------------

A processing unit is one DMRS symbol or one TD-OCC code of a double-symbol DMRS.

* A single-symbol unit carries up to four ports: two CDM groups (``cdm`` 0 and 1), each with two FD-OCC
  codes (``occ`` 0 and 1).
* A TD-OCC pair is two units formed from the same two DMRS symbols. Unit 0 uses the sum of the two
  symbols' descrambled REs, unit 1 their difference. Together they carry eight ports.

A slot carries one or two units (register UNITS). The units run one after another, and every enabled
partition runs the same job at the same time under the top sequencer. Each unit runs the phases F1, S1,
R1, F2, S2, R2, C and O, in that order. With one iteration (UNITS bit 8 = 0) F2, S2 and R2 are skipped.
Unit 1 of a TD-OCC pair runs F1, S1, F2, S2 and O only (see Phase C).

CDM group ``g`` holds subcarriers 2k + g of the allocation, where k = 0 to N_RE - 1 is the RE index
and N_RE = 6 * N_PRB (1,638 REs at 273 PRBs). RE k belongs to PRB floor(k/6). Port ``occ`` = 1 carries
the weight (-1)^k on RE k.

Reference sequences
-------------------

Both cells' DMRS references are QPSK symbols from the Gold sequence c(n) of 3GPP TS 38.211, section
5.2.1. The generator of a cell and symbol is initialised with ::

    c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31

as in 3GPP TS 38.211, section 6.4.1.1.1. N_ID and n_SCID come from OWN_CELL or NBR_CELL, n_s is the slot
number in the frame and l is the DMRS symbol index in the slot (UNITS fields). RE k of either CDM group
uses the bits b0 = c(2k) and b1 = c(2k+1), and its reference symbol is
c = (1 - 2 b0) + j (1 - 2 b1). The symbol is not normalised, so abs(c)^2 = 2.

The top runs one generator pair (own and neighbour) per DMRS symbol, since c_init depends on the symbol.
The generators step with the RE stream at stride 1 or 8 and send each beat's four bits
``{nbr b1, nbr b0, own b1, own b0}`` to every partition.

Descrambling
------------

Each RE sample y(k) is descrambled against a reference c(k) per component as ::

    x(k) = sat16((y(k) * conj(c(k))) >>> 1)

with a 17-bit intermediate and an arithmetic shift to 16 bits. The one result that does not fit,
+32768 (for example y = -32768 - j32768 against c = -1 - j), saturates to +32767. The channel of a cell then appears in its
own descrambled domain at unit gain, since y = H c and abs(c)^2 = 2. For a TD-OCC pair, with x0 and x1
descrambled against the references of their own symbols, unit 0 uses x = (x0 + x1) >>> 1 and unit 1
uses x = (x0 - x1) >>> 1.

The rotation between the two references is u(k) = c_nbr(k) conj(c_own(k)) / 2, one of +1, +j, -1 and -j
(codes 0 to 3). In the neighbour's domain the own channel appears rotated by conj(u). For a TD-OCC pair
the rotated channel of the other reference is formed per symbol and combined like the samples:
(u0 H + u1 H) >>> 1 in unit 0 and (u0 H - u1 H) >>> 1 in unit 1, where u0 and u1 are the two symbols'
rotations. Products with u are exact (17 bits).

Phase F1: delay profiles
------------------------

F1 forms 16 delay profiles per partition: four antennas, two references (own and neighbour) and two
CDM groups. A lane loads the N_RE descrambled REs of one antenna and CDM group into a 2,048-point
buffer, fills the remaining points with zeros, and transforms the buffer to the delay domain::

    p(n) = sat15(round((1/4096) * sum_{k<2048} x(k) e^{+j 2 pi n k / 2048}))

with x(k) = 0 for k >= N_RE; sat15 saturates each component to 15 bits. The lane computes the sum in
block floating point (six passes, 16-bit twiddles, each pass rounded after its block-exponent shift), so
p(n) is not always the rounded value: each component lies within 9.5 LSB of the exact value
(1/4096) sum_{k<2048} x(k) e^{+j 2 pi n k / 2048} saturated to 15 bits. The bound follows from the
datapath (9.44 LSB); the lane's unit bench checks it on constants, tones, random and small inputs and
an input built to round up at every pass, which reaches 5.0 LSB. The profile keeps 256 of the 2,048 bins in two windows of 128 bins, one per
FD-OCC code:

* bins b = 0 to 127 are n = (ws + b) mod 2048 (window 0, ``occ`` 0),
* bins b = 128 to 255 are n = (ws + 1024 + b - 128) mod 2048 (window 1, ``occ`` 1).

The window start ws is WINDOW[10:0] for the own reference and WINDOW[26:16] for the neighbour. A
separate start is needed because a neighbour 500 m away arrives about 1.67 us, or 205 bins, late. One
bin of the 2,048-point grid of a CDM group is 8.14 ns of delay.

The scale 1/4096 fits 1,638 full-scale REs into 15 bits. With fewer PRBs the profile values shrink in
proportion (by 21 dB at 24 PRBs) and the tap selection sees correspondingly fewer bits.

Phases S1 and S2: tap selection
-------------------------------

Each partition streams the per-bin power of its profiles, one bin a cycle, for CDM group 0 and then 1,
bins 0 to 255, own and neighbour side by side::

    pow = sat24((sum over the partition's 4 antennas of I^2 + Q^2) >> 8)

The combiner sums the eight partitions (a disabled partition gives zero) and forms
P = (sum of 8 pow) >> 3 (24 bits). The tap selector decides every bin of both references. Selection runs
in two passes over the same stream:

1. The first pass finds the peak of P for each reference, CDM group and window (bins 0 to 127 and 128
   to 255).
2. The second pass flags bin b when P(b) >= T, with T = max(thr_abs_eff, (peak * thr_rel) >> 16, 1)
   and the peak of the bin's own reference, CDM group and window.

thr_rel is THRESHOLD[15:0]. thr_abs_eff is THRESHOLD_ABS in S1. In S2 it is
THRESHOLD_ABS + ((res_floor * noise_mul) >> 8), where noise_mul is THRESHOLD[31:16] and res_floor is
the combined residual floor of R1. The sum is formed at full width. A value of 2^24 or more rejects
every bin.

A fixed peak makes the decision independent of the order of the bins. A running peak would let noise
bins pass that precede the strongest path. Since T is at least 1, a window whose peak is zero has no
taps. The flags reach the partition ports TAP_LATENCY = 7 cycles after the power beat (the partition
requires at most 8) and are kept in a register array of 1,024 flags (reference, CDM group and bin).
The flags are the same for all four antennas, so they are held once and merged into the flag bit of
every profile word that a lane reads; the profile SRAMs store the flag bit as 0. After each PH_S job
the sequencer waits 8 cycles before it issues the next job, so that no power beat of the finished pass
is still in the combiner.

Note that one LSB of noise_mul adds 1/256 of res_floor to the threshold. When the residual is noise,
this is 4,096 times the mean power of a noise-only combined bin, independent of N_PRB. noise_mul = 0
leaves S2 on the S1 rule.

Phases R1 and R2: reconstruction and residual
---------------------------------------------

R rebuilds both channels of every antenna from the flagged bins of both windows::

    Hhat(k) = sat16(round(2 * sum_{flagged n} p(n) e^{-j 2 pi n k / 2048}))

Hhat is in units of x. A lane computes the REs k = 8m + r of one frequency phase r as a 256-point DFT
of the fold y_r(n') = e^{-j 2 pi n' r / 2048} * sum_a p(n' + 256 a) e^{-j 2 pi a r / 8}, for all eight
profiles (four antennas, two references) of one CDM group. Sixteen phase jobs (8 phases x 2 CDM groups)
are dealt to the lanes.

The residual unit re-reads the REs of each phase (stride 8, four antennas a beat, at most one beat
every Q_BEAT_CYCLES cycles (5); for a pair, the two beats of a subcarrier back to back in each such
slot) and works in the own reference's descrambled domain. For a pair, x is
the unit's TD-OCC combination::

    r = sat16(x - Hhat_own - u * Hhat_nbr)
    v = sat16(r + ((a * (u * Hhat_nbr)) >>> 14))

a is NBR_AMP (unsigned Q2.14, 16384 = 1.0), the neighbour's data-to-reference amplitude. The term a u
Hhat_nbr keeps the neighbour in the covariance, because its data reaches the data REs through the same
channel. The covariance of PRB p is R_p = sum over the PRB's REs of both CDM groups of v v^H (12 REs,
4 x 4 Hermitian). The residual floor of a partition is the sum of abs(r)^2 over all its antennas and REs of
the iteration, shifted right by 16 and saturated to 32 bits. The top adds the partitions' floors. The
floor of R1 sets the S2 threshold and the diagonal loading of C.

The first PH_R of every iteration (job_cdm = 0, job_first = 0) clears C and restarts the partition's
residual floor; unit 1 of a pair receives no PH_R. R2 therefore replaces R1; with one iteration, R1's
covariance is used. Unit 1 of a TD-OCC pair runs no R phase (see Phase C).

Phase F2: joint separation
--------------------------

After descrambling against one reference, the other cell's signal leaks into every bin of the profile.
F2 forms the profiles again from re-read REs, with the other cell's channel subtracted as each RE is
loaded::

    buffer(k) = sat16(x_this(k) - u_this(k) * Hhat_other(k))

u_this is the rotation of the other reference into this one: u for the own job and conj(u) for the
neighbour job. Hhat_other is formed with the reconstruction formula above, as a forward 2,048-point
transform of the other reference's flagged bins of the same antenna and CDM group (job PH_P). For each CDM group the own job
runs first and subtracts the neighbour channel of iteration 1. The neighbour job then subtracts the own
channel from the cleaned own profile (successive cancellation). Both keep the S1 flags until S2 replaces
them. S2 and R2 repeat S1 and R1 on the cleaned profiles.

Phase C: inverse Cholesky
-------------------------

For every PRB of every enabled partition, C computes W = L^-1 with ::

    L L^H = R_p + d I,   d = ((cfg_load * res_floor) >> 16) * 2^16

where cfg_load is LOADING[15:0] (Q0.16) and res_floor is the combined floor of R1. The product is
formed in the floor's units, whose LSB is 2^16 of R's values; the factor 2^16 gives d in R's units, so
d is a fraction of the total residual energy. A loading of a tenth of one antenna's noise power in one
PRB is LOADING[15:0] = 6,554 / (antennas x N_PRB), which is 9 for 32 antennas and 24 PRBs and 1 at 273
PRBs.

Every pivot (the diagonal of the Schur complement before its square root) is raised to at least a floor
that is relative to the PRB's scale. LOADING[31:16] (``cfg_pivot_min``) is therefore compared in each
PRB's own scale, not in absolute units. Let D be the largest diagonal of R_p + d I and E_a the even
integer with 2^(E_a + 13) <= D < 2^(E_a + 15). If D = 0, E_a is the PRB's exponent (plus 1 in a TD-OCC
pair) rounded up to even, plus 2. The floor is F * 2^(E_a - 2), where F = 4 * LOADING[31:16] for values
1 to 32,767, F = 1 for 0 and F = 131,071 for 32,768 and above. A pivot minimum of 16 thus keeps every
pivot above 2^-11 to 2^-9 of the largest diagonal. A PRB with a raised pivot gets its clamp flag.
STATUS[31:16] counts the whitening-factor records whose clamp flag is set, one per PRB whatever the
number of raised pivots, over all partitions and every record sent in the running or last slot (both
units' for two single-symbol units), saturating at 65,535. It is cleared when a slot starts. C runs one
PRB at a time (112 cycles a PRB) and writes W over R_p. The stored value of a W entry is mantissa *
2^-exponent.

The unit works in fixed point on the 18 x 18-bit multipliers of the residual unit, in these internal
formats:

* d is normalised to a 15-bit mantissa, so that a small d does not coarsen the alignment of R_p. The
  alignment keeps 5 fraction bits ahead of the normalising shift.
* The working matrix (R_p + d I and its Schur complements) has 21 bits, 3 of them below the LSB
  2^(E_a - 2). Column operands are shifted up by the pivot's normalisation. The multipliers take their
  upper 18 bits and the upper 17 bits of y; a correction added to each product covers the 3 low
  operand bits and the 2 low bits of y, with an error below 0.005 LSB of L.
* 1/sqrt(x) of the normalised pivot, x in [0.5, 2), comes from a 64-segment quadratic table with 19
  bits (error at most 0.71 LSB of 2^-18). The column of L uses all 19 bits; the unit factor and W use
  it rounded to 17 bits.
* L, the unit factor and its inverse are rounded to nearest, ties up. The Schur updates and W truncate.
* The unit factor has an exponent per column and its inverse an exponent per entry, so both keep the
  range that the pivot floor allows: unit-factor components up to 181 and inverse components up to
  2^22.5 at a pivot minimum of 1 (362 and 2^25.5 at 0).

The stored W lies within these bounds of the exactly computed W of the stored R_p and d, in LSB of
the mantissa, by the smallest pivot's ratio to the largest diagonal of R_p + d I:

=======================  =========
Smallest pivot           Bound
=======================  =========
2^-2 and above           3
2^-4 to 2^-2             10
2^-6 to 2^-4             200
2^-10 to 2^-6            2,000
2^-12 to 2^-10           4,500
below 2^-12              none
=======================  =========

The working matrix's 3 fraction bits and the column of L's 8 bound the accuracy below 2^-4. The
unit's bench checks these bounds on 6,144 PRBs (strong interferers correlated across the antennas
and chained covariances, pivot minimum 16, 1 and 0).

A slot sends one W per PRB and unit, with these rules:

* Two single-symbol units each compute and send their own W. The whitening-factor beats carry the unit
  in ``est_tag_port[2]``.
* A TD-OCC pair sends one W per PRB per slot. W is computed once, in unit 0, and scaled to one symbol.
  Averaging two symbols halves both the noise and the mean neighbour power, so R_p and d are doubled
  (R_p's exponent + 1, d * 2^17 instead of d * 2^16).
* Unit 1 of a pair skips PH_R, PH_Q, PH_C and PH_W. Its first PH_R would clear C, which holds unit 0's
  W. Unit 1 therefore keeps W in C0 to C2, and its S2 threshold uses the residual floor of unit 0's R1.

Phase O: output
---------------

O rebuilds the own channel per port from the flagged bins of one window (bins 0 to 127 for ``occ`` 0,
128 to 255 for ``occ`` 1). Both windows use the bin index n = ws + b, so the FD-OCC weight is removed
and h is the port's channel::

    h_occ(k) = sat16(round(2 * sum_{flagged b in window occ} p(b + 128 occ) e^{-j 2 pi (ws + b) k / 2048}))

The residual unit's multipliers, idle in O, form e = W h for every RE and port from the four antennas of
the partition. Each component is rounded at 2^-8 and saturated to 16 bits (Q7.8)::

    e_i = sat16(round((sum_j W_ij h_j) * 2^8)) = sat16(round((sum_j m_ij h_j) * 2^(8 - E)))

where W_ij = m_ij 2^-E, m_ij are the W mantissas and E the W exponent of the RE's PRB. Estimates are
Q7.8 values of the whitened channel. After the estimates of a unit, each PRB's W is sent (by both
single-symbol units, once per slot for a TD-OCC pair).

Partial load and idle
---------------------

In partial load PART_ENABLE selects the partitions that run (any subset; the testbench uses 0x33,
which is ``u_part0``, ``u_part1``, ``u_part4`` and ``u_part5``), and UNITS bit 8 = 0 selects one
iteration. The number of units per slot is unchanged. Disabled partitions stay clock-gated and
contribute zero power to the combiner and zero residual floor. Their estimate lanes stay low.

In an idle (downlink) slot no phase runs. Only the AXI4-Lite logic, the slot timer and the wake logic
are clocked, and no SRAM is enabled.

Known limitations
-----------------

The reference model (run at 24 and at 273 PRBs on channels with five taps at fractional delays) shows
these properties of the algorithm. The figures are from the model, not from the hardware.

* The zero-filled transform and the 128-bin windows smooth the channel at the band edges. The own
  estimate error is about -5 to -7 dB in the first and last PRB against about -13 to -18 dB in the
  interior PRBs. R then counts part of the own signal in the edge PRBs as interference.
* Whitening lowers the neighbour's interference-to-noise ratio on the data REs by 16 to 18 dB (from
  53 to 36 dB with the neighbour 30 dB above the own UE, from 33 to 17 dB at 10 dB), not down to the
  noise floor.
* Without a neighbour, the neighbour profile holds only the own signal's leakage, and the relative
  threshold keeps most of its bins. F2 then subtracts a rotated copy of the own signal. THRESHOLD_ABS
  must be set above the leakage (about four times its mean combined power); with THRESHOLD_ABS = 2 the
  own estimate error at 24 PRBs worsens from -14.6 dB after iteration 1 to -11.6 dB after iteration 2.
* In a TD-OCC pair whose neighbour sends one TD-OCC code, unit 1 sees no neighbour taps (the neighbour
  cancels in the difference of the symbols) and cannot subtract it. Its estimate error stays at about
  -5 dB while unit 0 reaches about -14 to -17 dB.
* With the neighbour 30 dB above the own UE, the neighbour estimate is accurate to about -18 dB, so
  about 12 dB of neighbour leakage remains after F2. At 273 PRBs the own estimate error improves from
  +18 dB after iteration 1 to about -3 dB after iteration 2. At 24 PRBs the own taps stay below the
  tap threshold's resolution.
* The covariance mantissas span about 42 dB within a PRB. With interference 35 dB or more above the
  noise, the noise subspace of R_p is held in a few LSBs.


Number formats
==============

The formats of the datapath are listed in the table below. All signed values are two's complement.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Quantity
     - Format
     - Notes
   * - RE sample y
     - 32 bits, {I[15:0], Q[15:0]}
     - Q1.15 full scale, I in the upper half
   * - Reference symbol
     - 2 bits {b1, b0}
     - c = (1 - 2 b0) + j (1 - 2 b1)
   * - Descrambled sample x
     - 16 + 16 bits
     - 1/2 of the raw domain, channel at unit gain
   * - Profile bin p
     - 15 + 15 bits and a flag
     - 1/4096 of the 2,048-point sum
   * - Bin power pow
     - 24 bits unsigned
     - sum of 4 antennas >> 8, saturated
   * - Combined power P
     - 24 bits unsigned
     - sum of 8 partitions >> 3
   * - Reconstructed channel Hhat, h
     - 16 + 16 bits
     - units of x
   * - Residual r, covariance input v
     - 16 + 16 bits
     - saturated
   * - Residual floor
     - 32 bits unsigned
     - sum of abs(r)^2 >> 16 per partition, summed at the top
   * - Covariance entry
     - 16 x 15-bit mantissas, 5-bit exponent
     - value = mantissa * 2^exponent
   * - Whitening factor W
     - 16 x 15-bit mantissas, 5-bit exponent, clamp flag
     - value = mantissa * 2^-exponent
   * - Estimate e
     - 32 bits, {I[15:0], Q[15:0]}
     - Q7.8 of the whitened channel
   * - Neighbour amplitude a
     - 16 bits unsigned
     - Q2.14, 16384 = 1.0
   * - Loading factor
     - 16 bits unsigned
     - Q0.16 of the residual floor (floor LSB = 2^16 of R)
   * - Pivot minimum
     - 16 bits unsigned
     - 2^E_a of the PRB, with E_a from the largest diagonal
   * - Relative threshold
     - 16 bits unsigned
     - Q0.16 of the peak
   * - Noise multiplier
     - 16 bits unsigned
     - Q8.8 of the residual floor

Rounding, where a formula says round, is to nearest with ties towards plus infinity (add one half, then
shift arithmetically). Every shift written >>> or >> is arithmetic. Saturation clips each component
separately.

Covariance accumulation
-----------------------

Each PRB entry has one exponent e (0 to 31) shared by its 16 mantissas. The residual unit adds one RE's
terms t = v v^H at a time, in the order of the R jobs (CDM group 0 then 1, phase r = 0 to 7, k = r,
r + 8 and so on). The new exponent is the smallest e' >= e for which every ::

    s = (m >> (e' - e)) + round(t / 2^e')

fits 15-bit two's complement, the diagonal's mantissas too, and the entry becomes (s, e'). The mantissas shift arithmetically, the terms round. If even
e' = 31 does not fit, the mantissas saturate. A cleared entry has e = 0 and zero mantissas.

Whitening-factor quantisation
-----------------------------

W is quantised with the largest exponent E (0 to 31) for which every mantissa round(W_ij 2^E) fits
15 bits. The reference model computes L and W in double precision between the stored formats; the
unit meets it within the bounds given in Phase C.


Memories
========

Every partition holds 2 x N_LANES + 7 single-port SRAMs of 256 words by 128 bits (``fakeram_256x128``),
each inside the wrapper ``che_sram``. At N_LANES = 1 the block holds 72 macros (9 a partition); two lanes
would give the 88 of the plan. The SRAMs are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - SRAM
     - Count
     - Use
   * - TA, TB
     - 2 per lane
     - Transform buffer of 2,048 complex samples (16 + 16 bits, four to a word)
   * - D0 to D3
     - 4
     - Delay profiles, one per antenna
   * - C0 to C2
     - 3
     - Covariance per PRB, overwritten by W

Transform buffers
-----------------

In a 2,048-point transform, sample n is held in bank n[10] (TA for 0, TB for 1), word n[9:2], bits
[32 n[1:0] +: 32] as {I16, Q16} before the first pass. The passes permute the addresses, and the order
between passes is internal to the lane. After an R or O job, word m of each bank holds RE k = 8m + r of
the lane's phase r, four antennas a3 to a0 at [32a +: 32]. After R, TA holds the own channel and TB the
neighbour channel. After O, TA holds port ``occ`` 0 and TB port ``occ`` 1.

Profiles
--------

The word layout of D0 to D3 is given in the table below. D{a} holds antenna a. Word address
{ref, cdm, b[7:2]} (ref 0 own, 1 neighbour) holds four bins, bin b[1:0] = j at bits [32j +: 32].

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of bin j
     - Content
   * - [32j + 31]
     - 0
   * - [32j + 30]
     - tap flag (stored as 0; merged from the flag registers on a lane's read)
   * - [32j + 29 : 32j + 15]
     - I, 15 bits
   * - [32j + 14 : 32j]
     - Q, 15 bits

Covariance and whitening factors
--------------------------------

C0 to C2 form 768 words, word w in C[w / 256] at address w mod 256. PRB p uses words 2p and 2p + 1
(546 words at 273 PRBs). Mantissa i (0 to 7) of a word is at bits [15i +: 15]. An R entry's value is
mantissa * 2^exponent, and a W entry's value is mantissa * 2^-exponent. The layout is given in
the table below. R_ij is the lower triangle (i > j) of R_p, and W uses the same places.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Word
     - Content
   * - 2p
     - mantissas R00, R11, R22, R33, Re R10, Im R10, Re R20, Im R20; exponent at [124:120];
       W clamp flag at [125]
   * - 2p + 1
     - mantissas Re R21, Im R21, Re R30, Im R30, Re R31, Im R31, Re R32, Im R32

Unused bits are written as zero.


Modes and power states
======================

The block has three modes, given in the table below. They are the names of the sign-off modes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - func
     - ``clk`` 1.35 GHz, ``aclk`` 675 MHz; ``scan_en`` = 0, ``test_mode`` = 0
   * - mbist
     - As func, with the memory-BIST select of every ``che_sram`` active, so that BIST paths into
       and out of every SRAM are timed at speed
   * - shift
     - Both clocks at 100 MHz (10 ns); ``scan_en`` = 1, ``test_mode`` = 1

Memory BIST runs an at-speed March test of all eleven SRAMs of every partition in parallel. It is
started by CONTROL.bist_start and reported in STATUS and BIST_RESULT.

The power states in functional mode are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Clocked logic
   * - Reset
     - Gate enables open, every partition clocked until the reset pipeline has run through it
   * - Idle
     - AXI4-Lite logic, slot timer, gate-enable registers, reset synchronisers and wake logic only;
       partitions and the top's gated logic stopped; no SRAM enabled
   * - Full load
     - Eight partitions, two iterations; each partition's units gated by phase
   * - Partial load
     - Partitions selected by PART_ENABLE, one iteration; the others stopped
   * - BIST
     - Every partition's BIST engine and SRAMs; lanes and other units stopped


Reset, clock gating and wake
============================

Reset
-----

``rst_n`` is active low and asynchronous at the pin. The top synchronises it once per clock domain in
``che_sync`` (two flops, asynchronous assertion, synchronous release). ``test_mode`` bypasses the
synchronisers, which are kept off the scan chains. Every other register has a synchronous, active-high
reset. Each partition's reset ``rst_sync`` comes from a register in the spine.

There is one reset input. Both clock domains are reset together, and no domain can be reset alone from
the pins. Neither domain may be reset while the other runs on, so ``rst_n`` must be held for at least
32 ``clk`` cycles (16 ``aclk`` cycles) with both clocks running. This covers the synchronisers (2
cycles of each clock), the gate-enable registers and the spine's partition reset register (1 cycle
each), the partitions' input registers and internal gate enables, and the toggle synchronisers of the
command crossing.

While any part of the block is in reset, no port accepts a transfer. ``axi_awready``, ``axi_wready``
and ``axi_arready`` stay low until every partition has left reset. ``re_ready``, ``re_req_valid``,
``est_valid`` and ``axi_irq`` are low during reset. ``re_ready``, ``re_req_valid`` and ``est_valid``
are their registers' outputs ANDed with the ``clk`` reset synchroniser's output, which falls with
``rst_n``: they are low from the first ``clk`` edge after ``rst_n`` falls, and from power-up while
``rst_n`` is low. After reset the registers hold their reset values and the block is idle once the RE
flush below has ended.

RE flush
--------

Reset erases the record of the requests in flight, and the RE buffer need not be reset with the block.
After every reset the sequencer therefore sends one flush request with the reserved tag 0 (count 1,
stride 1, first RE 0, not a pair). It drops every RE beat until a beat with tag 0 returns, that beat
included. Data requests use the tags 1 to 15 in turn. The RE buffer serves requests in order, so every
beat of a request from before the reset has passed when the flush's beat returns.

A second reset during the flush sends a new flush. If the first flush was accepted, its beat ends the
drop, and the rule still holds: the RE buffer serves in order, no data request was sent between the two resets, and
the second flush's beat carries tag 0, which no data request uses, so it is dropped as stale. A slot
started during the flush begins when the flush ends.

Clock gating
------------

The top has one clock gate per partition and one for its own gated logic, at the spine's centre beside
the clock root. Inside a partition there is one gate per lane and one each for the profile logic, the
residual unit, the inverse-Cholesky unit and the BIST engine. Every gate is a ``che_clock_gate``. The
spine's per-partition registers (RE capture, estimate and combiner link) are gated with their
partition.

* Every gate-enable register resets to open, and the gates stay open until the reset pipeline has run
  through every partition.
* Each root gate's enable comes from a register beside the gate, clocked from the same early clock
  branch. The sequencer decides one cycle ahead and feeds that register through no logic.
* A gate closes only after a drain cycle in which every valid output and every SRAM enable behind it is
  low.
* These parts are never gated: the slot timer, the gate-enable registers, the ``clk`` reset synchroniser,
  the partition reset register, the wake logic and the ``aclk`` logic.

Wake
----

The wake logic opens the gates for a slot start (from the slot timer), for CONTROL.start and
CONTROL.abort, and for CONTROL.bist_start. A BIST start written during a downlink slot therefore wakes
the partitions. Register reads and writes never need a gated clock.


Sequencing
==========

Round order
-----------

The jobs of one unit run in this order at every enabled partition:

1. F1: for CDM group 0 and 1, for reference own and neighbour, for first antenna 0, N_LANES, and so on:
   PH_F (one request of N_RE REs).
2. S1: PH_S pass 0 (peak), then PH_S pass 1 (select), each followed by 8 cycles of wait.
3. R1: for CDM group 0 and 1, for r0 = 0, N_LANES, and so on up to 7: PH_R (r0), then PH_Q for
   r = r0 to r0 + N_LANES - 1 (r < 8), each with one request of ceil((N_RE - r)/8) REs at stride 8
   (skipped in unit 1 of a pair). A PH_Q job whose phase has no RE sends no request and uses no tag.
   The first PH_R of every iteration (job_cdm = 0, job_first = 0) clears C and restarts the
   partition's residual floor; unit 1 of a pair receives no PH_R.
4. F2, S2, R2 (two iterations only): as F1, S1 and R1, with PH_P before every PH_F (R2 skipped in
   unit 1 of a pair).
5. C: PH_C (skipped in unit 1 of a pair).
6. O: for CDM group 0 and 1, for r0: PH_O, then PH_E for r0 to r0 + N_LANES - 1.
7. PH_W, PRB 0 upwards (skipped in unit 1 of a pair).

Slot timer and overrun
----------------------

The slot timer counts 675,000 ``clk`` cycles a slot. CONTROL.start restarts it at 0 and starts an
uplink slot at once. Later slots follow the timer and SLOT_PATTERN (bit i set: slot i of a 10-slot
pattern is uplink; the pattern index is the slot number modulo 10). The slot number starts at
SLOT_NUMBER at CONTROL.start and counts modulo 20. After reset the slot timer is stopped until the
first CONTROL.start.

If a slot boundary arrives while a slot is still being processed, the running slot is overrun:

1. The sequencer stops the running slot at the next job boundary and drains it. STATUS.overrun (bit 4)
   is set, and STATUS.done is set when the drain ends. The slot timer runs on. The estimates of the
   overrun slot are incomplete.
2. The sequencer is then idle and applies the new slot's configuration.
3. If the new slot is uplink, it starts. The time it has lost is not recovered.

Configuration is applied only when the sequencer is idle: at CONTROL.start, at a slot boundary that
finds it idle, or at the end of an overrun's drain. STATUS.overrun is cleared by the next
CONTROL.start. CONTROL.start while the block is busy is ignored.

A slot boundary that comes while BIST runs is not an overrun: the slot starts when BIST ends, and the
time lost is not recovered.

Abort
-----

CONTROL.abort stops the sequencer at the next job boundary. A job already started finishes; a started
PH_F or PH_Q job takes the remaining beats of its request, so no data request is left outstanding. The
estimate output drains, and STATUS.done is set. Abort also stops the slot timer, so no later slot
starts until the next CONTROL.start. The estimates of an aborted slot are incomplete.


Cycle budget
============

The cycle budget of one unit at 273 PRBs and N_LANES = 2 is given in the table below (est., from the
Nefta-CHE architecture, section Processing); measured figures follow it. Transforms run radix-2^2
passes at four points a cycle: a 2,048-point transform is 6 passes of 512 cycles, 3.1k cycles with
overhead, and a 256-point transform 4 passes of 64 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Phase
     - Cycles (est.)
     - Derivation
   * - F1
     - 44k
     - 8 jobs a lane x (2.05k load + 3.1k transform + 0.3k unload)
   * - S1
     - 1.1k
     - 2 passes x 512 bins + round trip
   * - R1
     - 27k
     - 8 phase jobs a lane, 8 folded 256-point transforms each
   * - F2
     - 69k
     - 8 jobs a lane x 8.6k (one more 2,048-point transform each)
   * - S2
     - 1.1k
     - as S1
   * - R2
     - 27k
     - as R1
   * - C
     - 18k
     - 273 PRBs x 64 cycles
   * - O
     - 35k
     - 8 phase jobs a lane, estimates and W
   * - Unit
     - 222k
     - 248k for a TD-OCC pair, whose loads take two beats a subcarrier

The throughput figure of the Nefta-CHE block implementation specification, section Function, is
``lane_cycles`` = unit cycles x N_LANES / (4 antennas x 2 iterations), est. 55.5k for a single-symbol
unit and 62k for a pair, against the limit of 70,000. With one lane a unit takes about 423k cycles
(est.), so one lane supports one DMRS symbol per slot. PH_Q beats are paced at one beat every
Q_BEAT_CYCLES cycles (5), so the residual unit is busy about 16.4k cycles a phase (3,276 beats). A
partial-load unit (F1, S1, R1, C, O) takes about 125k cycles (est.).

The measured figures are given in the table below. They replace the estimates above where they differ.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Figure
     - Measured
     - Run
   * - Single-symbol unit, 273 PRBs, N_LANES = 1
     - 495,906 cycles
     - bench run lane_cycles, RTL of commit 023229e
   * - ``lane_cycles``, single-symbol unit
     - 61,988
     - same run (FIGURE lane_cycles)
   * - Unit 0 of a TD-OCC pair, 273 PRBs, N_LANES = 1
     - 548,482 cycles
     - bench run lane_cycles with pair, same tree
   * - ``lane_cycles``, TD-OCC pair
     - 68,560
     - same run (FIGURE lane_cycles)

One lane serves one DMRS symbol per slot (495,906 of 675,000 cycles), as the Nefta-CHE block
implementation specification, section Function, allows. A pair's two units take about 1.1 million
cycles and do not fit one slot with one lane; the slot then ends by the overrun rule.


Energy budget
=============

The energy budget covers standard cells only, at SS, 0.63 V and 100 C. It is the basis of the idle and
partial-load power ratios and is checked against the first placement. Every figure is an estimate. The
energy per active cycle of each gated unit is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - pJ a cycle (est.)
     - Clocked in
   * - Lane (each)
     - 2.4
     - F, P, R, O
   * - Profile logic and descrambler
     - 1.0
     - F, P, S
   * - Residual unit
     - 2.0
     - Q (R phases), E and W (O phase)
   * - Inverse-Cholesky unit
     - 1.2
     - C
   * - Partition ungated logic (ports, job decode, gate enables)
     - 0.3
     - whenever the partition clock runs
   * - Top gated logic (sequencer, references, combiner, tap selector, spine registers)
     - 1.5
     - whenever a slot is processed
   * - Top ungated logic (slot timer, AXI4-Lite, synchronisers, wake)
     - 0.4
     - always

The energy of one unit in one partition follows in the table below, by phase (est., 273 PRBs,
N_LANES = 2).

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 14 14 12 12 12

   * - Phase
     - Cycles
     - Lanes (nJ)
     - Profile (nJ)
     - Residual (nJ)
     - C (nJ)
     - Other (nJ)
     - Total (nJ)
   * - F1
     - 44k
     - 211
     - 44
     - 0
     - 0
     - 13
     - 268
   * - S1
     - 1.1k
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - R1
     - 27k
     - 130
     - 0
     - 54
     - 0
     - 8
     - 192
   * - F2
     - 69k
     - 331
     - 69
     - 0
     - 0
     - 21
     - 421
   * - S2
     - 1.1k
     - 0
     - 1
     - 0
     - 0
     - 0
     - 1
   * - R2
     - 27k
     - 130
     - 0
     - 54
     - 0
     - 8
     - 192
   * - C
     - 18k
     - 0
     - 0
     - 0
     - 22
     - 5
     - 27
   * - O
     - 35k
     - 168
     - 0
     - 70
     - 0
     - 11
     - 249
   * - Unit
     - 222k
     - 970
     - 115
     - 178
     - 22
     - 66
     - 1,351

A full-load slot (two units, eight partitions) and a partial-load slot (two units of F1, S1, R1, C and
O in four partitions) then give the energies in the table below. Standard-cell leakage is taken as
4 mW (est.), which holds only with the SLVT share well below its limit of 28%, since an SLVT flop leaks
about 40 times an RVT flop at SS and 100 C.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Slot energy (uJ, est.)
     - Full load
     - Partial load
     - Idle
   * - Partitions
     - 21.62
     - 5.90
     - 0
   * - Top gated logic
     - 0.67
     - 0.38
     - 0
   * - Top ungated logic
     - 0.27
     - 0.27
     - 0.27
   * - Leakage (0.5 ms)
     - 2.00
     - 2.00
     - 2.00
   * - Total
     - 24.55
     - 8.54
     - 2.27
   * - Mean power (mW)
     - 49.1
     - 17.1
     - 4.5
   * - Ratio to full load
     - 1
     - 0.35
     - 0.09

The limits are 0.40 for partial load and 0.15 for idle. The partial-load margin rests on F2 being the
largest phase (31% of a unit's energy), on per-unit gating inside the partition, and on the top's gated
logic stopping between jobs of idle partitions. The SRAMs are not part of the ratio; they count 5 mW
enabled and 0.2 mW disabled in the IR-drop analysis.


Floorplan and clocking
======================

Floorplan
---------

Two rows of four partitions flank a horizontal spine that holds the top logic. The north row
(``u_part0`` to ``u_part3``, west to east) is mirrored about the x axis; the south row (``u_part4`` to
``u_part7``) is not. The sizes are given in the table below; all are estimates to be set from the first
synthesis.

Size
----

The planned sizes are corrected from synthesis at the slow corner. The partition at N_LANES = 1
synthesises to 113,253 cells (18,310 registers, 27,790 um^2 with its SRAMs; CI layout steps on commit
c53b5c9), against the plan's 38,000.
A lane is about 33,400 cells, the covariance unit about 42,000 and the profile logic about 20,700 (unit
synthesis). A second lane would bring the partition to about 139,000 cells, above the 114,000 that
the sign-off size check allows a level and above what the sign-off tool handles in one level on this
machine (about 110,000 cells). The top's own logic is about 26,000 cells with its partition stages.
The block is therefore about 932,000 cells and 72 SRAMs, against about 330,000 cells and 88 SRAMs in
the plan. The routed partition is 245.8 x 205.2 um at 63.7% utilisation (cells, taps and macros over
the core), and the die 987.6 x 469.8 um.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size (est.)
     - Notes
   * - Partition
     - 245.8 x 205.2 um (routed)
     - 9 SRAMs (12,640 um^2) and 113,253 cells, 63.7% utilisation
   * - Spine
     - 25 um high
     - Top logic, about 26,000 cells
   * - Die
     - 987.6 x 469.8 um (routed)
     - About 932,000 cells and 72 SRAMs (plan: 720 x 435 um, 330,000 cells, 88 SRAMs)
   * - SRAM ``fakeram_256x128``
     - 16.72 x 84 um
     - Pins on M4 along one long side

Inside a partition a port band runs along the spine edge (port registers, descrambler, combiner link).
The SRAMs stand upright in two tiers, in face-to-face pairs around the channel of the unit that owns
them: lanes with TA and TB, profile logic with D0 and D1 and with D2 and D3, residual and inverse
Cholesky with C0 and C1 and with C2. Back-to-back SRAM sides are separated by plain channels of at most
12 um. A logic band between the tiers carries the lane-to-profile and lane-to-residual traffic.

RE data and re-read requests use the north edge (M7 above the north row), estimates the south edge (M7
above the south row), and AXI4-Lite, clocks, reset and test the west edge (M4 and M6 within the
spine's height). RE data and estimates cross the partitions on M7, about 230 um, with no logic over
them. Partitions route on M1 to M6, the top on M7. M8 and M9 carry power from bumps on a 50 um pitch
over the whole outline.

The power grid uses M1 and M2 rails, M5 and M6 straps and M6 straps as pins in the partitions, and M7
straps with M8 and M9 meshes at the top. The bumps alternate VDD and VSS, each a 16 um landing on the M9
straps. The static IR-drop limit of 2.4% at full-load power (3% at 1.25 times full load) is shared as
0.4% in the partition and 2.0% in the top grid. The design has no power gating.

Clocking
--------

``clk`` (1.35 GHz, 0.7407 ns) and ``aclk`` (675 MHz, 1.4814 ns) are input ports of the top. ``aclk``
is divided from the core clock's source outside the block and is edge-aligned with every other ``clk``
edge. The two clocks are timed together as synchronous clocks, so AXI-to-core transfers are
single-cycle paths at the common edges. Both clocks run on a common trunk to roots at the spine's
centre, and ``aclk``'s insertion delay is matched to ``clk``'s at the crossing registers, which sit at
the centre. Commands cross from ``aclk`` to ``clk`` as toggles with an edge detector, so a one-``aclk``
pulse acts once. The sequencer acknowledges each CONTROL write with a toggle that returns beside the
status and crosses from ``clk`` to ``aclk`` into an edge detector of two ``aclk`` registers; the write's
response follows it. In scan shift both pins carry the 100 MHz test clock. The partition has ``clk``
only.

The timing targets at SS, 0.63 V and 100 C are setup uncertainty 22 ps and hold uncertainty 8 ps, with
5% on-chip variation. The SRAM's clock-to-output time is 218 ps (typical-only view, derated by 10%), so
SRAM read data goes straight into a register.

The partition's flow and its ECO stage give the covariance unit's product registers (the bank
multipliers' products, the residual unit's squares and the inverse Cholesky's loading product) 25 ps
more setup uncertainty than these targets, since flat timing of the block reads the paths into them
up to 36 ps slower than the partition alone. Sign-off reads the targets alone.
