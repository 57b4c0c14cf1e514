# ---------------------------------------------------------------------------
# cholesky_sweep.py
# Ill-conditioned covariance entries for the Cholesky bench, and the W
# error against the smallest pivot
# ---------------------------------------------------------------------------
# python3 cholesky_sweep.py write FOLDER        writes the case folders
# python3 cholesky_sweep.py report FOLDER CASE..  reads each case's got.hex
#   from the bench, prints the largest W error per pivot bin and exits 1 if
#   a bin exceeds its bound or holds no PRB
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import che_model as cm  # noqa: E402

SEED = 20240611

# One bench run holds the 8 partitions' PRBs, PRBS_PER_PARTITION each
PRBS_PER_PARTITION = 256

# Sweep cases and their LOADING[31:16] (pivot minimum); LOADING[15:0] is 0.
# A pivot minimum of 16 keeps every pivot above 2^-11 to 2^-9 of the largest
# diagonal, 1 above 2^-15 to 2^-13, and 0 (floor F = 1) above 2^-17 to
# 2^-15, the widest unit-factor range the unit accepts.
SWEEP_CASES = [
    ("sweep_pivot_min_16", 16),
    ("sweep_pivot_min_1", 1),
    ("sweep_pivot_min_0", 0),
]

# Bins of the smallest pivot (after the floor) over the largest diagonal of
# R_p + d I (d = 0 here), as powers of two, and the largest W error each
# may show, in LSB of the mantissa at the expected exponent: the unit's
# largest error over the sweep, rounded up. The error grows as the pivot
# falls: the working matrix (3 fraction bits) and the column of L (8
# fraction bits) keep W within a few LSB only while every pivot stays above
# about 2^-4 of the largest diagonal. Below 2^-12, where most pivots meet
# the floor, W keeps no mantissa bit, and the bound is the mantissa range.
PIVOT_BINS = [
    (0, -2, 3),
    (-2, -4, 10),
    (-4, -6, 200),
    (-6, -8, 2000),
    (-8, -10, 2000),
    (-10, -12, 4500),
    (-12, -14, 32767),
    (-14, None, 32767),
]

# The clamp flag depends on whether a pivot lies below the floor, and the
# unit's pivot differs from the exact one by its fixed-point error (about
# one unit of 2^(E_a - 2) where the column of L is large). PRBs with an
# exact pivot within FLAG_BAND units or a factor FLAG_RATIO of the floor are
# not drawn.
FLAG_BAND = 4.0
FLAG_RATIO = 1.5

# Two families of covariance, drawn in turn:
# - interferers: SAMPLES descrambled REs of 4 antennas, one to three
#   interferers correlated across the antennas (gains spread over up to
#   GAIN_SPREAD_DB, the second and third up to 40 dB weaker), over white
#   noise NOISE_BELOW_DB below the first;
# - chains: R = G G^H with G lower triangular, its diagonal spread over up
#   to CHAIN_SPREAD decades and its other entries up to CHAIN_COUPLING
#   decades below 1, so that unit factors of up to a few hundred multiply
#   along T's paths.
SAMPLES = 12
GAIN_SPREAD_DB = 30.0
NOISE_BELOW_DB = (0.0, 60.0)
CHAIN_SPREAD = 2.6
CHAIN_COUPLING = 2.0

# Stored exponents drawn for the entries; at the low end W of the smallest
# pivots no longer fits exponent 0 and saturates, in the model as well
EXPONENTS = (0, 25)

# The two PRBs of the fault report, mantissas with one exponent each, at
# LOADING = 0x00010000 (no loading, pivot minimum 1), and the W error each
# may show: what the unit's fixed-point formats allow, as a unit with no
# range limit on the unit factor and T gives 69 and 25 LSB on them (smallest
# pivots 2^-8.0 and 2^-5.3 of the largest diagonal).
BRIEF_PRBS = [
    ([6086, 9877, 2354, 12251,
      -1762, -695, 183, -2680, -1954, -1555, 272, 1550, 5768, -3528, -850, 2388], 0),
    ([6215, 9433, 10861, 11073,
      -4854, -5516, 4110, 4526, -6222, 1662, 1978, -3091, 219, 3737, -3420, -1021], 9),
]
BRIEF_TOLERANCES = [80, 32]


def complex_normal(rng, shape):
    return rng.standard_normal(shape) + 1j * rng.standard_normal(shape)


def interferer_covariance(rng):
    noise_db = rng.uniform(*NOISE_BELOW_DB)
    samples = np.zeros((cm.N_ANT, SAMPLES), dtype=np.complex128)
    for interferer in range(rng.integers(1, 4)):
        gains_db = rng.uniform(-GAIN_SPREAD_DB, 0.0, cm.N_ANT)
        steering = 10.0 ** (gains_db / 20.0) * np.exp(2j * np.pi * rng.random(cm.N_ANT))
        power_db = 0.0 if interferer == 0 else -rng.uniform(0.0, 40.0)
        samples += np.outer(steering, complex_normal(rng, SAMPLES) * 10.0 ** (power_db / 20.0))
    samples += complex_normal(rng, (cm.N_ANT, SAMPLES)) * 10.0 ** (-noise_db / 20.0)
    return samples @ samples.conj().T


def chain_covariance(rng):
    spread = rng.uniform(0.0, CHAIN_SPREAD)
    factor = np.diag(10.0 ** (-spread * rng.random(cm.N_ANT))).astype(np.complex128)
    for i in range(cm.N_ANT):
        for j in range(i):
            factor[i, j] = complex_normal(rng, None) * 10.0 ** rng.uniform(-CHAIN_COUPLING, 0.0)
    return factor @ factor.conj().T


def stored_entry(covariance, rng):
    """Mantissas and exponent of a covariance, the largest component filling 14 bits."""
    largest = max(np.max(np.abs(covariance.real)), np.max(np.abs(covariance.imag)))
    values = covariance / largest * rng.uniform(8192.0, 16383.0)
    mantissas = [int(np.floor(values[i, i].real + 0.5)) for i in range(cm.N_ANT)]
    for i, j in cm.OFF_DIAGONAL:
        mantissas.append(int(np.floor(values[i, j].real + 0.5)))
        mantissas.append(int(np.floor(values[i, j].imag + 0.5)))
    return mantissas, int(rng.integers(*EXPONENTS))


def loaded_matrix(config, mantissas, exponent):
    """R_p of a stored entry, its scale exponent E_a and pivot floor (no loading here)."""
    matrix = cm.entry_matrix(mantissas, exponent)
    scale = cm.scale_exponent(matrix, exponent)
    return matrix, scale, cm.pivot_floor(config.pivot_min, scale)


def model_w(config, mantissas, exponent):
    """Model W, its clamp flag and the smallest pivot over the largest diagonal."""
    matrix, _, floor = loaded_matrix(config, mantissas, exponent)
    inverse, clamped = cm.inverse_cholesky(matrix, 0.0, floor)
    pivots = 1.0 / np.abs(inverse.diagonal()) ** 2
    return inverse, clamped, float(np.min(pivots) / np.max(matrix.diagonal().real))


def near_floor(config, mantissas, exponent):
    """True if an exact pivot, before the floor, lies in the band around it."""
    matrix, scale, floor = loaded_matrix(config, mantissas, exponent)
    unit = 2.0 ** (scale - 2)
    lower = np.zeros((cm.N_ANT, cm.N_ANT), dtype=np.complex128)
    for j in range(cm.N_ANT):
        pivot = matrix[j, j].real - np.sum(np.abs(lower[j, :j]) ** 2)
        if abs(pivot - floor) < FLAG_BAND * unit or floor / FLAG_RATIO < pivot < floor * FLAG_RATIO:
            return True
        lower[j, j] = np.sqrt(max(pivot, floor))
        for i in range(j + 1, cm.N_ANT):
            lower[i, j] = (matrix[i, j] - np.sum(lower[i, :j] * np.conj(lower[j, :j]))) / lower[j, j]
    return False


def bin_of(ratio):
    for index, (_, low, _) in enumerate(PIVOT_BINS):
        if low is None or ratio >= 2.0 ** low:
            return index
    return len(PIVOT_BINS) - 1


def write_folder(path, config, entries, tolerances):
    """Settings, entries, model W and per-PRB tolerances in the bench's layout."""
    os.makedirs(path, exist_ok=True)
    with open(os.path.join(path, "settings.hex"), "w") as handle:
        handle.write("%x %x %x %x %x %x\n" % (config.n_prb, config.load, config.pair, config.pivot_min, 0,
                                               max(tolerances)))
    with open(os.path.join(path, "entries.hex"), "w") as entry_file, \
            open(os.path.join(path, "expected.hex"), "w") as expected_file, \
            open(os.path.join(path, "tolerance.hex"), "w") as tolerance_file:
        for (mantissas, exponent), tolerance in zip(entries, tolerances):
            inverse, clamped, _ = model_w(config, mantissas, exponent)
            w_mantissas, w_exponent = cm.quantise_w(inverse)
            low, high = cm.entry_words(mantissas, exponent)
            w_low, w_high = cm.entry_words(w_mantissas, w_exponent, 1 if clamped else 0)
            entry_file.write("%032x\n%032x\n" % (low, high))
            expected_file.write("%032x\n%032x\n" % (w_low, w_high))
            tolerance_file.write("%x\n" % tolerance)
        # Partitions without PRBs hold zero words, which the bench skips
        for _ in range(len(entries), cm.N_PART * config.n_prb):
            entry_file.write("%032x\n%032x\n" % (0, 0))
            expected_file.write("%032x\n%032x\n" % (0, 0))
            tolerance_file.write("0\n")


def write_cases(folder):
    rng = np.random.default_rng(SEED)
    families = [interferer_covariance, chain_covariance]
    names = []
    for name, pivot_min in SWEEP_CASES:
        config = cm.Config(n_prb=PRBS_PER_PARTITION, load=0, pivot_min=pivot_min)
        entries = []
        tolerances = []
        while len(entries) < cm.N_PART * PRBS_PER_PARTITION:
            family = families[len(entries) % len(families)]
            mantissas, exponent = stored_entry(family(rng), rng)
            if near_floor(config, mantissas, exponent):
                continue
            _, _, ratio = model_w(config, mantissas, exponent)
            entries.append((mantissas, exponent))
            tolerances.append(PIVOT_BINS[bin_of(ratio)][2])
        write_folder(os.path.join(folder, name), config, entries, tolerances)
        names.append(name)

    config = cm.Config(n_prb=len(BRIEF_PRBS), load=0, pivot_min=1)
    write_folder(os.path.join(folder, "brief_prbs"), config, BRIEF_PRBS, BRIEF_TOLERANCES)
    names.append("brief_prbs")
    return names


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def fields(low, high):
    """16 signed mantissas and the exponent of a word pair."""
    values = []
    for n in range(16):
        word = low if n < 8 else high
        value = (word >> (15 * (n % 8))) & 0x7FFF
        values.append(value - 0x8000 if value & 0x4000 else value)
    return values, (low >> 120) & 0x1F


def report(folder, names):
    """Largest W error per pivot bin over the named cases; False if a bound fails.

    The families alternate in each case, interferers at even PRB indices."""
    worst = [[0.0, 0.0] for _ in PIVOT_BINS]
    count = [0] * len(PIVOT_BINS)
    for name in names:
        path = os.path.join(folder, name)
        with open(os.path.join(path, "settings.hex")) as handle:
            n_prb, load, pair, pivot_min, _, _ = [int(s, 16) for s in handle.read().split()]
        config = cm.Config(n_prb=n_prb, load=load, pair=pair, pivot_min=pivot_min)
        entries = read_words(os.path.join(path, "entries.hex"))
        expected = read_words(os.path.join(path, "expected.hex"))
        got = read_words(os.path.join(path, "got.hex"))
        if len(got) != len(expected):
            print("FAIL %s: %d W words from the bench, %d expected" % (name, len(got), len(expected)))
            return False
        for index in range(len(expected) // 2):
            mantissas, exponent = fields(entries[2 * index], entries[2 * index + 1])
            _, _, ratio = model_w(config, mantissas, exponent)
            want, want_exponent = fields(expected[2 * index], expected[2 * index + 1])
            have, have_exponent = fields(got[2 * index], got[2 * index + 1])
            scale = 2.0 ** (want_exponent - have_exponent)
            error = max(abs(h * scale - w) for h, w in zip(have, want))
            b = bin_of(ratio)
            worst[b][index % 2] = max(worst[b][index % 2], error)
            count[b] += 1
    passed = True
    print("smallest pivot      PRBs  largest W error (LSB): all, interferers, chains; bound")
    for (high, low, bound), (interferers, chains), number in zip(PIVOT_BINS, worst, count):
        error = max(interferers, chains)
        within = error <= bound and number > 0
        passed = passed and within
        low_text = "2^%d" % low if low is not None else "floor"
        print("2^%-3d .. %-6s  %5d  %6.0f %6.0f %6.0f; %5d %s"
              % (high, low_text, number, error, interferers, chains, bound, "ok" if within else "FAIL"))
    return passed


def main(argv):
    command, folder = argv[1], argv[2]
    if command == "write":
        for name in write_cases(folder):
            print("wrote", name)
        return 0
    return 0 if report(folder, argv[3:]) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
