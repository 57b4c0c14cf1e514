# ---------------------------------------------------------------------------
# test_model.py
# Self-checks of the reference model
# ---------------------------------------------------------------------------
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import che_model as cm


# ---------------------------------------------------------------------------
# Transform scaling
# ---------------------------------------------------------------------------
def test_profile_scaling_matches_numpy():
    rng = np.random.default_rng(11)
    n_re = 1638
    samples = cm.cplx(rng.integers(-32768, 32768, (n_re, 4)), rng.integers(-32768, 32768, (n_re, 4)))
    window_start = 2000
    profile = cm.form_profile(samples, window_start)

    # p(n) = (1/4096) sum x(k) e^{+j 2 pi n k / 2048} = ifft * 2048 / 4096
    padded = np.zeros((cm.FFT_POINTS, 4), dtype=np.complex128)
    padded[:n_re] = samples
    reference = np.fft.ifft(padded, axis=0)[cm.window_bins(window_start)] * cm.FFT_POINTS / 4096.0
    reference = cm.saturate(cm.round_half_up(reference), 15)
    assert np.max(np.abs(profile - reference)) == 0.0


def test_reconstruction_scaling_matches_numpy():
    rng = np.random.default_rng(12)
    n_re = 300
    window_start = 100
    profile = cm.cplx(rng.integers(-2000, 2000, (256, 4)), rng.integers(-2000, 2000, (256, 4)))
    flags = rng.random(256) < 0.2
    bins = cm.window_bins(window_start)
    estimate = cm.reconstruct(profile, flags, bins, n_re)

    # Hhat(k) = 2 sum p(n) e^{-j 2 pi n k / 2048} = 2 fft
    grid = np.zeros((cm.FFT_POINTS, 4), dtype=np.complex128)
    grid[bins] = profile * flags[:, None]
    reference = cm.saturate(cm.round_half_up(2.0 * np.fft.fft(grid, axis=0)[:n_re]), 16)
    assert np.max(np.abs(estimate - reference)) == 0.0


def test_flat_channel_round_trip():
    # A tap on bin 0 of window 0 comes back at the sample's value
    n_re = 1638
    samples = cm.cplx(np.full((n_re, 1), 1000.0), np.zeros((n_re, 1)))
    samples = np.repeat(samples, 4, axis=1)
    profile = cm.form_profile(samples, 0)
    assert profile[0, 0] == cm.cplx(400, 0)


# ---------------------------------------------------------------------------
# Gold sequence
# ---------------------------------------------------------------------------
def gold_bit_serial(c_init, length):
    """Two 31-bit shift registers stepped one bit at a time."""
    state1 = 1
    state2 = c_init
    bits = []
    for step in range(cm.GOLD_NC + length):
        if step >= cm.GOLD_NC:
            bits.append((state1 ^ state2) & 1)
        feedback1 = ((state1 >> 3) ^ state1) & 1
        feedback2 = ((state2 >> 3) ^ (state2 >> 2) ^ (state2 >> 1) ^ state2) & 1
        state1 = (state1 >> 1) | (feedback1 << 30)
        state2 = (state2 >> 1) | (feedback2 << 30)
    return bits


def test_gold_first_bits_match_bit_serial():
    for c_init in (1, 0x12345, cm.dmrs_c_init(101, 0, 3, 2), cm.dmrs_c_init(402, 1, 3, 3)):
        model_bits = list(cm.gold_sequence(c_init, 96))
        assert model_bits == gold_bit_serial(c_init, 96)


def test_dmrs_c_init_worked_example():
    # (2^17 (14*3 + 2 + 1)(2*101 + 1) + 2*101 + 0) mod 2^31
    assert cm.dmrs_c_init(101, 0, 3, 2) == 1197342922


# ---------------------------------------------------------------------------
# Covariance
# ---------------------------------------------------------------------------
def test_covariance_hermitian_and_close_to_exact_sum():
    rng = np.random.default_rng(13)
    mantissas = [0] * 16
    exponent = 0
    exact = np.zeros((4, 4), dtype=np.complex128)
    for _ in range(12):
        v = cm.cplx(rng.integers(-30000, 30000, 4), rng.integers(-30000, 30000, 4))
        exact += np.outer(v, np.conj(v))
        mantissas, exponent = cm.accumulate(mantissas, exponent, cm.outer_terms(v))
    stored = cm.entry_matrix(mantissas, exponent)
    assert np.array_equal(stored, stored.conj().T)

    # Each of 12 steps may lose one LSB of the final exponent, plus the rescales
    assert np.max(np.abs(stored - exact)) <= 24 * 2.0 ** exponent


# ---------------------------------------------------------------------------
# Inverse Cholesky
# ---------------------------------------------------------------------------
def test_w_times_l_is_identity():
    rng = np.random.default_rng(14)
    vectors = rng.standard_normal((4, 8)) + 1j * rng.standard_normal((4, 8))
    matrix = 1.0e6 * (vectors @ vectors.conj().T) + 1.0e6 * np.eye(4)
    loading = 1000.0
    inverse, clamped = cm.inverse_cholesky(matrix, loading, 16.0)
    lower = np.linalg.cholesky(matrix + loading * np.eye(4))
    assert clamped == 0
    assert np.allclose(inverse @ lower, np.eye(4), atol=1e-9)

    # Stored mantissas keep W L within the 15-bit rounding
    mantissas, exponent = cm.quantise_w(inverse)
    stored = cm.w_matrix(mantissas) * 2.0 ** (-exponent)
    assert np.max(np.abs(stored @ lower - np.eye(4))) < 2e-3


def test_pivot_clamp_on_zero_matrix():
    # Zero entry at exponent 0: E_a = 2, floor = pivot_min * 4
    scale = cm.scale_exponent(np.zeros((4, 4)), 0)
    floor = cm.pivot_floor(16, scale)
    inverse, clamped = cm.inverse_cholesky(np.zeros((4, 4)), 0.0, floor)
    assert scale == 2
    assert clamped == 4
    assert np.allclose(inverse, np.eye(4) / 8.0)


def test_pivot_floor_relative_to_largest_diagonal():
    # Largest diagonal 3 * 2^20 lies in [2^(E_a+13), 2^(E_a+15)) for E_a = 8 only
    matrix = np.diag([3.0 * 2 ** 20, 1.0, 1.0, 1.0])
    scale = cm.scale_exponent(matrix, 0)
    assert scale == 8
    assert cm.pivot_floor(16, scale) == 16 * 2.0 ** 8
    inverse, clamped = cm.inverse_cholesky(matrix, 0.0, cm.pivot_floor(16, scale))
    assert clamped == 3


def test_estimate_scaling_q7_8():
    # W = I (mantissa 8192 at exponent 13) gives e = h * 2^8
    mantissas = [8192] * 4 + [0] * 12
    h = np.array([100.0, -50.0j, 0.0, 3.0 + 1.0j])
    estimate = cm.whiten(mantissas, 13, h)
    assert np.array_equal(estimate, h * 256.0)


# ---------------------------------------------------------------------------
# Generated inputs
# ---------------------------------------------------------------------------
def test_steep_overshoot_reaches_the_clamp_with_a_small_exponent():
    # Port channel below -2 times full scale at k0, largest two-pass component
    # below the step of 4,096; the overshoot pattern it starts from lies above it
    import gen_vectors as gv
    full_scale_twice = -65536.0
    step = 4096.0
    samples, peak, largest = gv.steep_overshoot(1638, 2040, 1536)
    assert peak.imag < full_scale_twice
    assert largest < step
    assert set(np.unique(np.round(np.abs(samples)))) == {float(gv.OVERSHOOT_AMPLITUDE)}
    moves = gv.STEEP_MAX_MOVES
    gv.STEEP_MAX_MOVES = 0
    try:
        _, start_peak, start_largest = gv.steep_overshoot(1638, 2040, 1536)
    finally:
        gv.STEEP_MAX_MOVES = moves
    assert start_peak.imag < full_scale_twice
    assert start_largest >= step


if __name__ == "__main__":
    failures = 0
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        try:
            test()
        except AssertionError:
            failures += 1
            print("FAILED", test.__name__)
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    sys.exit(1 if failures else 0)
