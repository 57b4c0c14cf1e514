# ---------------------------------------------------------------------------
# che_model.py
# Fixed-point reference model of the channel estimator
# ---------------------------------------------------------------------------
from dataclasses import dataclass, field

import numpy as np

# Block sizes
FFT_POINTS = 2048
PROFILE_BINS = 256
WINDOW_BINS = 128
N_PART = 8
N_ANT = 4
N_ANT_ALL = N_PART * N_ANT
RE_PER_PRB = 6

# Profile scaling: 1/4096 of the 2,048-point sum
PROFILE_SHIFT = 12

# Gold sequence offset of TS 38.211 section 5.2.1
GOLD_NC = 1600

# Estimate fraction bits (Q7.8 of the whitened channel)
EST_FRAC = 8

# Register addresses
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_SLOT_PATTERN = 0x000C
REG_PART_ENABLE = 0x0010
REG_UNITS = 0x0014
REG_N_PRB = 0x0018
REG_WINDOW = 0x001C
REG_THRESHOLD = 0x0020
REG_THRESHOLD_ABS = 0x0024
REG_NBR_AMP = 0x0028
REG_LOADING = 0x002C
REG_OWN_CELL = 0x0030
REG_NBR_CELL = 0x0034
REG_SLOT_NUMBER = 0x0038


# ---------------------------------------------------------------------------
# Configuration
# ---------------------------------------------------------------------------
@dataclass
class Config:
    n_prb: int = 24
    units: int = 1
    pair: int = 0
    iterations: int = 2
    enable: int = 0xFF
    symbols: tuple = (2, 3)
    win_own: int = 2040
    win_nbr: int = 2040
    thr_rel: int = 655
    noise_mul: int = 0
    thr_abs: int = 0
    nbr_amp: int = 16384
    load: int = 0
    pivot_min: int = 1
    own_id: int = 0
    own_scid: int = 0
    nbr_id: int = 0
    nbr_scid: int = 0
    slot: int = 0
    slot_pattern: int = 0x3FF

    @property
    def n_re(self):
        return RE_PER_PRB * self.n_prb

    def registers(self):
        units_word = (self.units & 3)
        units_word |= (self.pair & 1) << 4
        units_word |= ((self.iterations - 1) & 1) << 8
        units_word |= (self.symbols[0] & 0xF) << 9
        units_word |= (self.symbols[1] & 0xF) << 13
        return [
            (REG_SLOT_PATTERN, self.slot_pattern & 0x3FF),
            (REG_PART_ENABLE, self.enable & 0xFF),
            (REG_UNITS, units_word),
            (REG_N_PRB, self.n_prb & 0x1FF),
            (REG_WINDOW, (self.win_own & 0x7FF) | ((self.win_nbr & 0x7FF) << 16)),
            (REG_THRESHOLD, (self.thr_rel & 0xFFFF) | ((self.noise_mul & 0xFFFF) << 16)),
            (REG_THRESHOLD_ABS, self.thr_abs & 0xFFFFFF),
            (REG_NBR_AMP, self.nbr_amp & 0xFFFF),
            (REG_LOADING, (self.load & 0xFFFF) | ((self.pivot_min & 0xFFFF) << 16)),
            (REG_OWN_CELL, (self.own_id & 0x3FF) | ((self.own_scid & 1) << 16)),
            (REG_NBR_CELL, (self.nbr_id & 0x3FF) | ((self.nbr_scid & 1) << 16)),
            (REG_SLOT_NUMBER, self.slot & 0x1F),
        ]


# ---------------------------------------------------------------------------
# Integer arithmetic on complex arrays
# ---------------------------------------------------------------------------
# Complex integers are held in complex128. Every value stays far below 2^53,
# so sums and products are exact and floor() gives the arithmetic shift.
def cplx(real, imag):
    return np.asarray(real, dtype=np.float64) + 1j * np.asarray(imag, dtype=np.float64)


def shift_right(z, bits):
    # Arithmetic shift of each component (floor)
    scale = float(1 << bits)
    return cplx(np.floor(z.real / scale), np.floor(z.imag / scale))


def round_half_up(z):
    return cplx(np.floor(z.real + 0.5), np.floor(z.imag + 0.5))


def saturate(z, bits):
    high = float((1 << (bits - 1)) - 1)
    low = -float(1 << (bits - 1))
    return cplx(np.clip(z.real, low, high), np.clip(z.imag, low, high))


def round_shift_int(value, bits):
    # Round half up, then arithmetic shift, on a Python integer
    if bits <= 0:
        return value << (-bits)
    return (value + (1 << (bits - 1))) >> bits


# ---------------------------------------------------------------------------
# Gold sequence and DMRS references
# ---------------------------------------------------------------------------
def gold_sequence(c_init, length):
    total = GOLD_NC + length
    x1 = np.zeros(total + 31, dtype=np.uint8)
    x2 = np.zeros(total + 31, dtype=np.uint8)
    x1[0] = 1
    for bit in range(31):
        x2[bit] = (c_init >> bit) & 1

    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]

    return (x1[GOLD_NC:GOLD_NC + length] ^ x2[GOLD_NC:GOLD_NC + length]).astype(np.int64)


def dmrs_c_init(cell_id, scid, slot, symbol):
    value = (1 << 17) * (14 * slot + symbol + 1) * (2 * cell_id + 1) + 2 * cell_id + scid
    return value % (1 << 31)


def reference_bits(cell_id, scid, slot, symbol, n_re):
    bits = gold_sequence(dmrs_c_init(cell_id, scid, slot, symbol), 2 * n_re)
    return bits[0::2], bits[1::2]


def qpsk(b0, b1):
    return cplx(1 - 2 * b0, 1 - 2 * b1)


# ---------------------------------------------------------------------------
# Transforms
# ---------------------------------------------------------------------------
def twiddle_table():
    # e^{+j 2 pi m / 2048}, exact at the four quadrant points
    angles = 2.0 * np.pi * np.arange(FFT_POINTS) / FFT_POINTS
    table = np.exp(1j * angles)
    quarter = FFT_POINTS // 4
    table[0] = 1.0
    table[quarter] = 1j
    table[2 * quarter] = -1.0
    table[3 * quarter] = -1j
    return table


TWIDDLE = twiddle_table()


def window_bins(window_start):
    # Grid bin n of each of the 256 profile bins
    offsets = np.arange(PROFILE_BINS)
    second = offsets >= WINDOW_BINS
    bins = window_start + offsets + second * (FFT_POINTS // 2 - WINDOW_BINS)
    return bins % FFT_POINTS


def profile_matrix(window_start, n_re):
    bins = window_bins(window_start)
    index = np.outer(bins, np.arange(n_re)) % FFT_POINTS
    return TWIDDLE[index]


def reconstruction_matrix(bins, n_re):
    index = np.outer(np.arange(n_re), bins) % FFT_POINTS
    return np.conj(TWIDDLE[index])


def form_profile(samples, window_start):
    """Profile bins (256, antennas) from descrambled samples (n_re, antennas)."""
    matrix = profile_matrix(window_start, samples.shape[0])
    total = matrix @ samples
    return saturate(round_half_up(total / float(1 << PROFILE_SHIFT)), 15)


def reconstruct(profile, flags, bins, n_re):
    """Hhat (n_re, antennas) from the flagged bins of a profile."""
    kept = profile * flags[:, None]
    total = 2.0 * (reconstruction_matrix(bins, n_re) @ kept)
    return saturate(round_half_up(total), 16)


# ---------------------------------------------------------------------------
# Descrambler
# ---------------------------------------------------------------------------
def descramble(y, reference):
    """x = sat16((y * conj(c)) >>> 1) per component; y (n_re, antennas), c (n_re)."""
    return saturate(shift_right(y * np.conj(reference)[:, None], 1), 16)


# ---------------------------------------------------------------------------
# Tap selection
# ---------------------------------------------------------------------------
def partition_power(profile):
    """pow (256, partitions): sat24((sum over 4 antennas of I^2+Q^2) >> 8)."""
    energy = profile.real ** 2 + profile.imag ** 2
    per_partition = energy.reshape(PROFILE_BINS, N_PART, N_ANT).sum(axis=2)
    return np.minimum(np.floor(per_partition / 256.0), float((1 << 24) - 1))


def combined_power(profile, enable):
    power = partition_power(profile)
    mask = np.array([(enable >> p) & 1 for p in range(N_PART)], dtype=np.float64)
    return np.floor((power * mask).sum(axis=1) / 8.0)


def select_taps(power, thr_rel, thr_abs_eff):
    """Flags of 256 bins against the fixed peak of each 128-bin window."""
    flags = np.zeros(PROFILE_BINS, dtype=bool)
    for window in range(2):
        part = power[window * WINDOW_BINS:(window + 1) * WINDOW_BINS]
        peak = int(part.max())
        relative = (peak * thr_rel) >> 16
        threshold = max(thr_abs_eff, relative, 1)
        flags[window * WINDOW_BINS:(window + 1) * WINDOW_BINS] = part >= threshold
    return flags


def select_taps_running(power, thr_rel, thr_abs_eff):
    """Running-peak rule of the first plan, for comparison figures only."""
    flags = np.zeros(PROFILE_BINS, dtype=bool)
    for window in range(2):
        peak = 0
        for offset in range(WINDOW_BINS):
            b = window * WINDOW_BINS + offset
            peak = max(peak, int(power[b]))
            threshold = max(thr_abs_eff, (peak * thr_rel) >> 16, 1)
            flags[b] = power[b] >= threshold
    return flags


# ---------------------------------------------------------------------------
# Covariance with per-PRB exponent
# ---------------------------------------------------------------------------
MANTISSA_MAX = (1 << 14) - 1
MANTISSA_MIN = -(1 << 14)
EXPONENT_MAX = 31

# Lower-triangle pairs in storage order after the four diagonal terms
OFF_DIAGONAL = [(1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2)]


def outer_terms(v):
    """16 integer terms of v v^H in storage order."""
    terms = []
    for i in range(N_ANT):
        terms.append(int(v[i].real) ** 2 + int(v[i].imag) ** 2)
    for i, j in OFF_DIAGONAL:
        product = complex(v[i]) * complex(v[j]).conjugate()
        terms.append(int(product.real))
        terms.append(int(product.imag))
    return terms


def accumulate(mantissas, exponent, terms):
    """One read-modify-write of a PRB entry; returns the new mantissas and exponent."""
    for new_exponent in range(exponent, EXPONENT_MAX + 1):
        step = new_exponent - exponent
        summed = [(m >> step) + round_shift_int(t, new_exponent) for m, t in zip(mantissas, terms)]
        if all(MANTISSA_MIN <= s <= MANTISSA_MAX for s in summed):
            return summed, new_exponent
    clipped = [min(max(s, MANTISSA_MIN), MANTISSA_MAX) for s in summed]
    return clipped, EXPONENT_MAX


def entry_matrix(mantissas, exponent):
    """4x4 Hermitian matrix (float) of a stored entry."""
    scale = 2.0 ** exponent
    matrix = np.zeros((N_ANT, N_ANT), dtype=np.complex128)
    for i in range(N_ANT):
        matrix[i, i] = mantissas[i] * scale
    for index, (i, j) in enumerate(OFF_DIAGONAL):
        value = complex(mantissas[4 + 2 * index], mantissas[5 + 2 * index]) * scale
        matrix[i, j] = value
        matrix[j, i] = np.conj(value)
    return matrix


# ---------------------------------------------------------------------------
# Inverse Cholesky
# ---------------------------------------------------------------------------
def scale_exponent(matrix, exponent):
    """Even E_a with the largest diagonal of the loaded entry in [2^(E_a+13), 2^(E_a+15))."""
    largest = float(np.max(matrix.diagonal().real))
    if largest <= 0.0:
        return exponent + (exponent & 1) + 2
    top = int(np.floor(np.log2(largest)))
    candidate = top - 14
    return candidate if candidate % 2 == 0 else candidate + 1


def pivot_floor(pivot_min, scale):
    """Smallest pivot, relative to the entry's scale 2^E_a."""
    if pivot_min == 0:
        quarter_units = 1
    elif pivot_min >= 32768:
        quarter_units = (1 << 17) - 1
    else:
        quarter_units = 4 * pivot_min
    return quarter_units * 2.0 ** (scale - 2)


def inverse_cholesky(matrix, loading, floor):
    """W = L^-1 with L L^H = matrix + loading I, pivots raised to floor; returns (W, clamped count)."""
    a = matrix + loading * np.eye(N_ANT)
    lower = np.zeros((N_ANT, N_ANT), dtype=np.complex128)
    clamped = 0
    for j in range(N_ANT):
        pivot = a[j, j].real - np.sum(np.abs(lower[j, :j]) ** 2)
        if pivot < floor:
            pivot = floor
            clamped += 1
        lower[j, j] = np.sqrt(pivot)
        for i in range(j + 1, N_ANT):
            lower[i, j] = (a[i, j] - np.sum(lower[i, :j] * np.conj(lower[j, :j]))) / lower[j, j]

    # Forward substitution for the inverse
    inverse = np.zeros((N_ANT, N_ANT), dtype=np.complex128)
    for j in range(N_ANT):
        inverse[j, j] = 1.0 / lower[j, j]
        for i in range(j + 1, N_ANT):
            inverse[i, j] = -np.sum(lower[i, j:i] * inverse[j:i, j]) / lower[i, i]
    return inverse, clamped


def quantise_w(inverse):
    """Mantissas and exponent E of W, value = mantissa * 2^-E, E as large as fits."""
    values = [inverse[i, i].real for i in range(N_ANT)]
    for i, j in OFF_DIAGONAL:
        values.append(inverse[i, j].real)
        values.append(inverse[i, j].imag)
    for exponent in range(EXPONENT_MAX, -1, -1):
        mantissas = [int(np.floor(v * 2.0 ** exponent + 0.5)) for v in values]
        if all(MANTISSA_MIN <= m <= MANTISSA_MAX for m in mantissas):
            return mantissas, exponent
    clipped = [min(max(m, MANTISSA_MIN), MANTISSA_MAX) for m in mantissas]
    return clipped, 0


def w_matrix(mantissas):
    """Lower-triangular complex integer matrix of the W mantissas."""
    matrix = np.zeros((N_ANT, N_ANT), dtype=np.complex128)
    for i in range(N_ANT):
        matrix[i, i] = mantissas[i]
    for index, (i, j) in enumerate(OFF_DIAGONAL):
        matrix[i, j] = complex(mantissas[4 + 2 * index], mantissas[5 + 2 * index])
    return matrix


def whiten(w_mantissas, w_exponent, h):
    """e = W h for one RE: h (4,) complex integers; returns sat16 estimates."""
    matrix = w_matrix(w_mantissas)
    product = matrix @ h
    shift = w_exponent - EST_FRAC
    real = [round_shift_int(int(value.real), shift) for value in product]
    imag = [round_shift_int(int(value.imag), shift) for value in product]
    return saturate(cplx(real, imag), 16)


# ---------------------------------------------------------------------------
# Memory words
# ---------------------------------------------------------------------------
def entry_words(mantissas, exponent, clamp=0):
    """Words 2p and 2p+1 (Python integers) of one covariance or W entry."""
    low = 0
    high = 0
    for i in range(8):
        low |= (mantissas[i] & 0x7FFF) << (15 * i)
        high |= (mantissas[8 + i] & 0x7FFF) << (15 * i)
    low |= (exponent & 0x1F) << 120
    low |= (clamp & 1) << 125
    return low, high


# ---------------------------------------------------------------------------
# Slot processing
# ---------------------------------------------------------------------------
@dataclass
class UnitResult:
    flags: list = field(default_factory=list)
    profiles: list = field(default_factory=list)
    floors: list = field(default_factory=list)
    floor_parts: list = field(default_factory=list)
    port_channels: list = field(default_factory=list)
    hhat_nbr: list = field(default_factory=list)
    covariance: dict = field(default_factory=dict)
    w: dict = field(default_factory=dict)
    clamp_count: int = 0
    estimates: np.ndarray = None


class Model:
    """Processes one slot. re_samples: complex integers (2 symbols, 2 CDM, n_re, 32 antennas)."""

    def __init__(self, config, re_samples):
        self.config = config
        self.y = re_samples
        n_re = config.n_re
        self.references = {}
        for name, cell_id, scid in (("own", config.own_id, config.own_scid), ("nbr", config.nbr_id, config.nbr_scid)):
            per_symbol = []
            for symbol in config.symbols:
                b0, b1 = reference_bits(cell_id, scid, config.slot, symbol, n_re)
                per_symbol.append(qpsk(b0, b1))
            self.references[name] = per_symbol
        self.part_mask = np.repeat([(config.enable >> p) & 1 for p in range(N_PART)], N_ANT).astype(bool)

    # Unit inputs
    def symbols_of_unit(self, unit):
        if self.config.pair:
            return [0, 1], (1 if unit == 0 else -1)
        return [unit], 0

    def descrambled(self, unit, cdm, ref):
        symbols, sign = self.symbols_of_unit(unit)
        parts = [descramble(self.y[s, cdm], self.references[ref][s]) for s in symbols]
        if len(parts) == 1:
            return parts[0]
        return shift_right(parts[0] + sign * parts[1], 1)

    def rotate(self, unit, this_ref, other_ref, hhat):
        """u * Hhat_other in the domain of this reference (exact, 17 bits)."""
        symbols, sign = self.symbols_of_unit(unit)
        rotations = [self.references[other_ref][s] * np.conj(self.references[this_ref][s]) / 2.0 for s in symbols]
        if len(rotations) == 1:
            return hhat * rotations[0][:, None]
        first = hhat * rotations[0][:, None]
        second = hhat * rotations[1][:, None]
        return shift_right(first + sign * second, 1)

    # Phases
    def form_profiles(self, unit, previous=None, flags=None):
        config = self.config
        windows = {"own": config.win_own, "nbr": config.win_nbr}
        profiles = {}
        for cdm in range(2):
            for ref, other in (("own", "nbr"), ("nbr", "own")):
                x = self.descrambled(unit, cdm, ref)
                if previous is not None:
                    # Other reference: cleaned own profile for the neighbour job
                    source = profiles if other == "own" else previous
                    bins = window_bins(windows[other])
                    hhat = reconstruct(source[(other, cdm)], flags[(other, cdm)], bins, config.n_re)
                    x = saturate(x - self.rotate(unit, ref, other, hhat), 16)
                profiles[(ref, cdm)] = form_profile(x, windows[ref])
        return profiles

    def select(self, profiles, thr_abs_eff, running=False):
        flags = {}
        rule = select_taps_running if running else select_taps
        for key, profile in profiles.items():
            power = combined_power(profile, self.config.enable)
            flags[key] = rule(power, self.config.thr_rel, thr_abs_eff)
        return flags

    def residual(self, unit, profiles, flags, write_covariance):
        """R and Q phases: floor per partition and covariance entries per (partition, PRB)."""
        config = self.config
        n_re = config.n_re
        floor_acc = np.zeros(N_PART)
        entries = {(p, prb): ([0] * 16, 0) for p in range(N_PART) for prb in range(config.n_prb)}
        for cdm in range(2):
            x = self.descrambled(unit, cdm, "own")
            hhat_own = reconstruct(profiles[("own", cdm)], flags[("own", cdm)], window_bins(config.win_own), n_re)
            hhat_nbr = reconstruct(profiles[("nbr", cdm)], flags[("nbr", cdm)], window_bins(config.win_nbr), n_re)
            rotated = self.rotate(unit, "own", "nbr", hhat_nbr)
            r = saturate(x - hhat_own - rotated, 16)
            v = saturate(r + shift_right(config.nbr_amp * rotated, 14), 16)

            # Floor over all REs of the partition
            energy = (r.real ** 2 + r.imag ** 2).reshape(n_re, N_PART, N_ANT).sum(axis=(0, 2))
            floor_acc += energy

            if not write_covariance:
                continue
            for phase in range(8):
                for k in range(phase, n_re, 8):
                    prb = k // RE_PER_PRB
                    for p in range(N_PART):
                        if not (config.enable >> p) & 1:
                            continue
                        terms = outer_terms(v[k, N_ANT * p:N_ANT * (p + 1)])
                        mantissas, exponent = entries[(p, prb)]
                        entries[(p, prb)] = accumulate(mantissas, exponent, terms)

        parts = [min(int(floor_acc[p]) >> 16, (1 << 32) - 1) if (config.enable >> p) & 1 else 0 for p in range(N_PART)]
        return parts, entries

    def cholesky(self, entries, res_floor):
        config = self.config
        w = {}
        clamp_count = 0
        # A pair's unit 0 averages two symbols, so R and d are doubled to one symbol
        pair_shift = 1 if config.pair else 0

        # d is in the floor's units, 2^16 of R's
        loading = float(((config.load * res_floor) >> 16) << (16 + pair_shift))
        for (p, prb), (mantissas, exponent) in entries.items():
            if not (config.enable >> p) & 1:
                continue
            exponent = min(exponent + pair_shift, EXPONENT_MAX)
            matrix = entry_matrix(mantissas, exponent)
            scale = scale_exponent(matrix + loading * np.eye(N_ANT), exponent)
            floor = pivot_floor(config.pivot_min, scale)
            inverse, clamped = inverse_cholesky(matrix, loading, floor)
            w_mantissas, w_exponent = quantise_w(inverse)
            w[(p, prb)] = (w_mantissas, w_exponent, 1 if clamped else 0)
            clamp_count += clamped
        return w, clamp_count

    def port_channels(self, profiles, flags):
        """O phase: h per (cdm, occ), (n_re, 32 antennas), OCC weight removed."""
        config = self.config
        bins = (config.win_own + np.arange(WINDOW_BINS)) % FFT_POINTS
        channels = {}
        for cdm in range(2):
            profile = profiles[("own", cdm)]
            flag = flags[("own", cdm)]
            for occ in range(2):
                part = slice(occ * WINDOW_BINS, (occ + 1) * WINDOW_BINS)
                channels[(cdm, occ)] = reconstruct(profile[part], flag[part], bins, config.n_re)
        return channels

    def estimates(self, channels, w):
        config = self.config
        n_re = config.n_re
        result = np.zeros((2, 2, n_re, N_ANT_ALL), dtype=np.complex128)
        for cdm in range(2):
            for occ in range(2):
                h = channels[(cdm, occ)]
                for k in range(n_re):
                    prb = k // RE_PER_PRB
                    for p in range(N_PART):
                        if (p, prb) not in w:
                            continue
                        mantissas, exponent, _ = w[(p, prb)]
                        part = slice(N_ANT * p, N_ANT * (p + 1))
                        result[cdm, occ, k, part] = whiten(mantissas, exponent, h[k, part])
        return result

    def run_unit(self, unit, shared_w=None):
        config = self.config
        result = UnitResult()
        profiles = self.form_profiles(unit)
        flags = self.select(profiles, config.thr_abs)
        result.profiles.append(profiles)
        result.flags.append(flags)
        write = shared_w is None
        parts, entries = self.residual(unit, profiles, flags, write and config.iterations == 1)
        first_floor = sum(parts)
        result.floors.append(first_floor)
        result.floor_parts.append(parts)

        if config.iterations == 2:
            profiles = self.form_profiles(unit, previous=profiles, flags=flags)
            thr_abs_eff = min(config.thr_abs + ((first_floor * config.noise_mul) >> 8), 1 << 24)
            flags = self.select(profiles, thr_abs_eff)
            result.profiles.append(profiles)
            result.flags.append(flags)
            parts, entries = self.residual(unit, profiles, flags, write)
            result.floors.append(sum(parts))
            result.floor_parts.append(parts)

        if write:
            result.covariance = entries
            result.w, result.clamp_count = self.cholesky(entries, first_floor)
        else:
            result.w = shared_w
        result.port_channels = self.port_channels(profiles, flags)
        result.estimates = self.estimates(result.port_channels, result.w)
        return result

    def run(self):
        results = []
        for unit in range(self.config.units):
            shared = results[0].w if (self.config.pair and unit == 1) else None
            results.append(self.run_unit(unit, shared))
        return results
