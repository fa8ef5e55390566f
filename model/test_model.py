"""Checks of the reference model: arithmetic, FFT accuracy, entries, solver and loop."""

import math

import numpy as np
import pytest

import nlc_model as nlc

TRANSPARENT_WINDOW = np.full(nlc.FRAME_LENGTH, 65535)
HANN_WINDOW = np.round(65535 * np.sin(np.pi * np.arange(512) / 512) ** 2).astype(np.int64)


def exact_spectrum(values):
    return np.fft.fft(values, axis=-1) / nlc.FRAME_LENGTH


def full_scale_random(count, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(-32768, 32768, (count, nlc.FRAME_LENGTH))


def tones(bins_and_amplitudes, length=nlc.RECORD_LENGTH):
    n = np.arange(length)
    return sum(amplitude * np.cos(2 * np.pi * k * n / 512 + 0.3 * k) for k, amplitude in bins_and_amplitudes)


# Rounding and saturation

def test_rne_ties_to_even():
    cases = {(5, 1): 2, (7, 1): 4, (-3, 1): -2, (-5, 1): -2, (-7, 1): -4,
             (-6, 2): -2, (-10, 2): -2, (-11, 2): -3, (-9, 2): -2, (13, 0): 13}
    for (value, shift), expected in cases.items():
        assert nlc.rne(value, shift) == expected, (value, shift)
    values = np.arange(-40, 41)
    assert list(nlc.rne(values, 2)) == [nlc.rne(int(v), 2) for v in values]


def test_rne_exact_on_wide_values():
    big = -(3 << 70) - (1 << 69)
    assert nlc.rne(big, 70) == -4
    assert nlc.rne(big + 1, 70) == -3


def test_sat_and_round_half_away():
    assert nlc.sat(40000, 16) == 32767
    assert nlc.sat(-40000, 16) == -32768
    assert nlc.sat(-131073, 18) == -131072
    assert nlc.round_half_away(2.5) == 3
    assert nlc.round_half_away(-2.5) == -3
    assert nlc.round_half_away(-2.4) == -2


# Basis

def test_basis_values():
    x = np.arange(-8192, 8192)
    assert nlc.b2_0(-8192) == 32767
    assert np.all(nlc.b2_0(x[1:]) == np.array([nlc.rne(int(v) ** 2, 11) for v in x[1:]]))
    cubes = np.array([nlc.rne(int(v) ** 3, 24) for v in x])
    assert cubes.min() >= -32768 and cubes.max() <= 32767
    assert np.all(nlc.b3_0(x) == cubes)


def test_basis_frames_and_window():
    rng = np.random.default_rng(11)
    samples = rng.integers(-8192, 8192, nlc.RECORD_LENGTH)
    streams = nlc.basis(samples, TRANSPARENT_WINDOW)
    assert streams.shape == (7, 3, 512)
    assert np.all(streams[3, 0] == 4 * samples[768:1280])
    assert np.all(streams[6, 2] == nlc.b3_0(samples[1536:]))

    window = rng.integers(0, 65536, 512)
    streams = nlc.basis(samples, window)
    n = 100
    x = int(samples[256 + n])
    assert streams[1, 1, n] == nlc.rne(nlc.rne(x * x, 11) * int(window[n]), 16)


# FFT

def test_twiddle_table_matches_direct_rounding():
    for pair in range(4):
        size = 512 >> (2 * pair)
        for e in range(3 * size // 4):
            angle = 2 * math.pi * e / size
            expected = (nlc.round_half_away(32767 * math.cos(angle)),
                        nlc.round_half_away(32767 * math.sin(angle)))
            assert nlc.twiddle(e, size) == expected, (size, e)


def reference_fft(values):
    """The array algorithm step by step on Python ints, in position order."""
    x = [(int(v), 0) for v in values]

    def half(a, c, sign):
        return (nlc.sat(nlc.rne(a[0] + sign * c[0], 1), 16), nlc.sat(nlc.rne(a[1] + sign * c[1], 1), 16))

    for pair in range(4):
        size = 512 >> (2 * pair)
        m = size // 4
        for base in range(0, 512, size):
            for j in range(2 * m):
                a, c = x[base + j], x[base + j + 2 * m]
                x[base + j], x[base + j + 2 * m] = half(a, c, 1), half(a, c, -1)
            for j in range(3 * m, 4 * m):
                re, im = x[base + j]
                x[base + j] = (im, nlc.sat(-re, 16))
            for h in (base, base + 2 * m):
                for j in range(m):
                    a, c = x[h + j], x[h + j + m]
                    x[h + j], x[h + j + m] = half(a, c, 1), half(a, c, -1)
            for q in range(4):
                for n3 in range(m):
                    e = n3 * (0, 2, 1, 3)[q]
                    if e == 0:
                        continue
                    cos_part, sin_part = nlc.twiddle(e, size)
                    re, im = x[base + q * m + n3]
                    x[base + q * m + n3] = (nlc.sat(nlc.rne(re * cos_part + im * sin_part, 15), 16),
                                            nlc.sat(nlc.rne(im * cos_part - re * sin_part, 15), 16))
    for i in range(256):
        a, c = x[2 * i], x[2 * i + 1]
        x[2 * i], x[2 * i + 1] = half(a, c, 1), half(a, c, -1)
    return x


def test_fft_is_the_array_algorithm():
    extremes = np.zeros(512, dtype=np.int64)
    extremes[0] = 32767
    extremes[256] = -32768
    square = np.where(np.arange(512) < 256, 32767, -32768)
    corners = np.random.default_rng(4).choice([32767, -32768], (2, 512))
    inputs = [extremes, square, -square] + list(corners) + list(full_scale_random(6, seed=3))
    for values in inputs:
        re, im = nlc.fft512(values, order="position")
        assert list(zip(re.tolist(), im.tolist())) == reference_fft(values)


def test_fft_matches_numpy():
    # bound: every part within 3 LSB, mean square within 0.3 LSB^2
    values = full_scale_random(64, seed=1)
    re, im = nlc.fft512(values)
    exact = exact_spectrum(values)
    error = np.concatenate([(re - exact.real).ravel(), (im - exact.imag).ravel()])
    assert np.abs(error).max() < 3
    assert np.mean(error ** 2) < 0.3


def test_fft_position_order():
    values = full_scale_random(4, seed=2)
    by_bin = nlc.fft512(values)
    by_position = nlc.fft512(values, order="position")
    for p in (0, 1, 2, 3, 100, 256, 511):
        k = int(format(p, "09b")[::-1], 2)
        assert np.all(by_position[0][:, p] == by_bin[0][:, k])
        assert np.all(by_position[1][:, p] == by_bin[1][:, k])


def test_fft_impulse():
    impulse = np.zeros(512, dtype=np.int64)
    impulse[0] = 32767
    re, im = nlc.fft512(impulse)
    assert np.all(re == 64) and np.all(im == 0)

    impulse = np.zeros(512, dtype=np.int64)
    impulse[5] = -20000
    re, im = nlc.fft512(impulse)
    exact = exact_spectrum(impulse)
    assert np.abs(re - exact.real).max() <= 2
    assert np.abs(im - exact.imag).max() <= 2


def test_fft_tone_lands_in_its_bin():
    n = np.arange(512)
    tone = np.round(20000 * np.cos(2 * np.pi * 37 * n / 512)).astype(np.int64)
    re, im = nlc.fft512(tone)
    power = re ** 2 + im ** 2
    assert abs(re[37] - 10000) <= 1 and abs(im[37]) <= 1
    assert abs(re[475] - 10000) <= 2
    others = np.delete(power, [37, 475])
    assert others.max() <= 8

    sine = np.round(12000 * np.sin(2 * np.pi * 100 * n / 512)).astype(np.int64)
    spectrum_re, spectrum_im = nlc.spectra(sine)
    assert spectrum_re.shape == (256,)
    assert abs(spectrum_im[100] + 6000) <= 1
    assert np.argmax(spectrum_re ** 2 + spectrum_im ** 2) == 100


def converter_noise_per_part():
    # full-scale sine at 16-bit scale, 63 dB SNR, noise spread over 512 bins, 1/512 scaling
    signal_power = 32768 ** 2 / 2
    noise_power = signal_power / 10 ** (63 / 10)
    per_bin = noise_power * 512 / 512 ** 2
    return per_bin / 2


def rounding_noise(values):
    re, im = nlc.fft512(values)
    exact = exact_spectrum(values)
    error_re = (re - exact.real)[:, :256]
    error_im = (im - exact.imag)[:, :256]
    return (np.mean(error_re ** 2) + np.mean(error_im ** 2)) / 2


def test_fft_noise_floor(capsys):
    # the window at 65535 passes every value unchanged, so the transform is fed directly
    values = full_scale_random(256, seed=2024)
    assert np.all(nlc.basis(np.resize(values[0] // 4, 2048), TRANSPARENT_WINDOW)[0, 0] == 4 * (values[0] // 4))
    fft_noise = rounding_noise(values)
    small_noise = rounding_noise(values // 10)
    converter_noise = converter_noise_per_part()
    with capsys.disabled():
        print(f"\nFFT rounding error {fft_noise:.4f} (full scale), {small_noise:.4f} (-20 dB), "
              f"converter noise {converter_noise:.4f}, LSB^2 per part")
    assert abs(converter_noise - 0.263) < 0.001
    assert fft_noise <= 0.245
    assert fft_noise < converter_noise
    assert small_noise < converter_noise


# Entries

def test_entries_without_fold():
    result = nlc.entries(nlc.map_from_bins([0, 1, 2, 5, 7, 8, 255]), fold=False)
    assert result.bins == [(0, 0, True), (1, 1, True), (2, 2, True), (5, 3, True),
                           (7, 4, True), (8, 5, True), (255, 6, True)]
    assert result.count == 7 and not result.overflow


def test_entries_with_fold():
    result = nlc.entries(nlc.map_from_bins([0, 1, 2, 5, 7, 8, 255]), fold=True)
    assert result.bins == [(0, 0, True), (1, 0, False), (2, 0, False), (5, 1, True),
                           (7, 2, True), (8, 2, False), (255, 3, True)]
    assert result.count == 4 and not result.overflow

    assert nlc.entries(0, fold=True) == nlc.Entries([], 0, False)
    whole = nlc.entries((1 << 256) - 1, fold=True)
    assert whole.count == 1 and len(whole.bins) == 256


def test_entries_overflow():
    every_bin = (1 << 256) - 1
    result = nlc.entries(every_bin, fold=False)
    assert result.count == 128 and result.overflow
    assert [k for k, _, _ in result.bins] == list(range(128))

    alternate = nlc.map_from_bins(range(0, 256, 2))
    for fold in (False, True):
        result = nlc.entries(alternate, fold)
        assert result.count == 128 and not result.overflow
    result = nlc.entries(alternate | (1 << 255), fold=False)
    assert result.count == 128 and result.overflow and result.bins[-1] == (254, 127, True)


def test_overflowed_bins_are_not_accumulated():
    rng = np.random.default_rng(5)
    samples = rng.integers(-4000, 4000, nlc.RECORD_LENGTH)
    result = nlc.record(samples, HANN_WINDOW, (1 << 256) - 1, fold=False, xshift=8, cond_m=8)
    assert result.overflow and result.count == 128
    assert max(update.bin for update in result.accumulation.updates) == 127
    assert len(result.accumulation.updates) == 7 * 5 * 128


# Accumulator

def test_first_update_writes_and_order():
    rng = np.random.default_rng(6)
    samples = rng.integers(-6000, 6000, nlc.RECORD_LENGTH)
    result = nlc.record(samples, HANN_WINDOW, nlc.map_from_bins([20, 21, 22, 40]), fold=True, xshift=4, cond_m=8)
    updates = result.accumulation.updates
    assert [u.first for u in updates[:4]] == [True, False, False, True]
    assert sum(u.first for u in updates) == 2 * 5
    assert [(u.frame, u.pass_number) for u in updates[::4]] == [(f, p) for f in range(7) for p in range(5)]

    # entry 1 is bin 40 alone, so its words are the plain sums of its products
    mine = [u for u in updates if u.entry == 1]
    assert result.accumulation.words[1][0] == (sum(u.re for u in mine if u.pass_number == 0),
                                               sum(u.re for u in mine if u.pass_number == 1))
    assert result.accumulation.words[1][3] == (sum(u.re for u in mine if u.pass_number == 4),
                                               sum(u.im for u in mine if u.pass_number == 4))


def test_product_scaling():
    spectrum_re = np.array([[0], [-3], [5]])
    spectrum_im = np.array([[0], [7], [2]])
    updates = nlc.products(spectrum_re, spectrum_im, nlc.entries(1, False), xshift=2)
    # b3 conj(b2) = (5 + 2j)(-3 - 7j) = -1 - 41j
    assert [(u.re, u.im) for u in updates] == [(14, 0), (7, 0), (0, -10), (0, 0), (0, 0)]
    corner = nlc.products(np.array([[0], [-32768], [0]]), np.array([[0], [-32768], [0]]),
                          nlc.entries(1, False), xshift=0)
    assert corner[0].re == 2 ** 31 - 1


# Solver

def one_entry(a, c, b, d, e):
    return [[(a, c), (b, 0), (d, 0), (e, 0)]]


def test_solver_division_truncates_toward_zero():
    solution = nlc.solve(one_entry(1000, 1000, 0, -333, 500), count=1, cond_m=8)
    assert solution.accepted
    assert solution.e2 == -43646
    assert solution.e3 == 65536


def test_solver_boundaries():
    # |N2| == det is rejected, one below passes
    assert nlc.solve(one_entry(1000, 1000, 0, 1000, 0), 1, 8).ill
    assert not nlc.solve(one_entry(1000, 1000, 0, 999, 0), 1, 8).ill
    # det x 2^m == A x C passes at m = 0 only with B = 0
    assert not nlc.solve(one_entry(1000, 1000, 0, 1, 1), 1, 0).ill
    assert nlc.solve(one_entry(1000, 1000, 1, 1, 1), 1, 0).ill
    assert not nlc.solve(one_entry(1000, 1000, 1, 1, 1), 1, 1).ill


def test_rounded_products_can_make_det_negative():
    # b2 = 3 and b3 = 5 in one bin at XSHIFT 2 give A = 2, C = 6, B = 4
    spectrum_re = np.zeros((1, 3, 256), dtype=np.int64)
    spectrum_im = np.zeros((1, 3, 256), dtype=np.int64)
    spectrum_re[0, :, 9] = (1, 3, 5)
    entry_list = nlc.entries(1 << 9, fold=False)
    accumulation = nlc.accumulate(spectrum_re, spectrum_im, entry_list, xshift=2)
    solution = nlc.solve(accumulation.words, entry_list.count, cond_m=15)
    assert (solution.sums["A"], solution.sums["C"], solution.sums["B"]) == (2, 6, 4)
    assert solution.det == -4 and solution.ill


def test_update_rounding_and_saturation():
    assert nlc.update(0, 6, 2) == 2
    assert nlc.update(0, -6, 2) == -2
    assert nlc.update(0, 10, 2) == 2
    assert nlc.update(131000, 131071, 2) == 131071
    assert nlc.update(-131000, -131071, 2) == -131072


def test_quiet_input_is_ill():
    result = nlc.record(np.zeros(2048, dtype=np.int64), HANN_WINDOW, nlc.map_from_bins(range(8, 200)),
                        fold=False, xshift=0, cond_m=8)
    assert result.count == 128 and not result.flags["zero"]
    assert result.solution.det == 0 and result.flags["ill"] and not result.updated
    assert result.c2 == 0 and result.c3 == 0


def test_empty_map_is_zero():
    samples = np.random.default_rng(8).integers(-3000, 3000, 2048)
    result = nlc.record(samples, HANN_WINDOW, 0, fold=True, xshift=0, cond_m=8)
    assert result.flags["zero"] and not result.updated
    assert result.status() == (1 << 8) | (1 << 10)


def test_nearly_proportional_basis_is_ill():
    # a large offset makes b2 and b3 of the small noise nearly proportional
    rng = np.random.default_rng(3)
    samples = 6000 + np.round(150 * rng.standard_normal(2048)).astype(np.int64)
    result = nlc.record(samples, HANN_WINDOW, nlc.map_from_bins(range(8, 200)), fold=True, xshift=0, cond_m=8)
    sums = result.sums
    assert result.solution.det > 0
    assert (result.solution.det << 8) < sums["A"] * sums["C"]
    assert result.flags["ill"] and not result.updated


def test_full_scale_tone_saturates():
    samples = np.round(8191 * np.sin(2 * np.pi * 32 * np.arange(2048) / 512)).astype(np.int64)
    bin_map = nlc.map_from_bins(range(128))
    result = nlc.record(samples, TRANSPARENT_WINDOW, bin_map, fold=True, xshift=0, cond_m=8)
    assert result.count == 1
    assert result.flags["saturated"] and not result.updated
    assert result.sums["A"] == 2 ** 31 - 1
    assert not nlc.record(samples, TRANSPARENT_WINDOW, bin_map, fold=True, xshift=1, cond_m=8).flags["saturated"]


def noisy_tones(seed):
    # three tones on exact bins plus the noise of a 14-bit converter with 63 dB SNR
    noise = 4.1 * np.random.default_rng(seed).standard_normal(nlc.RECORD_LENGTH)
    return np.round(tones([(40, 2500), (47, 2300), (61, 2100)]) + noise).astype(np.int64)


EMPTY_BINS = nlc.map_from_bins(k for k in range(1, 256) if k not in (40, 47, 61))


def test_known_nonlinearity_is_recovered():
    # tolerance: 6% of each coefficient
    samples = nlc.adc_nonlinearity(noisy_tones(100), 1000, -1500)
    result = nlc.record(samples, TRANSPARENT_WINDOW, EMPTY_BINS, fold=True, xshift=0, cond_m=8,
                        step_k=4, c2=10, c3=-20)
    assert result.updated and result.count == 4
    assert abs(result.e2 - 1000) <= 60
    assert abs(result.e3 + 1500) <= 90
    assert result.c2 == 10 + nlc.rne(result.e2, 4)
    assert result.c3 == -20 + nlc.rne(result.e3, 4)


def test_corrector_cancels_converter():
    # the corrector forms its basis from the distorted sample, so it cancels only to first order
    x = np.arange(-7000, 7000)
    for k2, k3 in ((500, -800), (-500, 800)):
        distorted = nlc.adc_nonlinearity(x, k2, k3)
        assert np.abs(distorted - x).max() > 50
        assert np.abs(nlc.corrector(distorted, k2, k3) - x).max() <= 2

    # outputs clamp to 14 bits
    assert nlc.corrector(8000, -131072, 0) == 8191
    assert nlc.corrector(-8000, 131071, 0) == -8192
    assert nlc.adc_nonlinearity(8191, 131071, 131071) == 8191


# Coefficient loop

def largest_root(step_k):
    return max(abs(np.roots([1, -1, 0, 2.0 ** -step_k])))


def recursion(step_k, steps=200):
    error = [1.0, 1.0, 1.0]
    for _ in range(steps):
        error.append(error[-1] - error[-3] / 2 ** step_k)
    return error


def test_loop_recursion():
    assert [round(largest_root(k), 2) for k in range(4)] == [1.15, 0.94, 0.77, 0.81]
    assert abs(recursion(0)[-1]) > 1e6
    assert abs(recursion(2)[-1]) < 1e-12
    ringing = recursion(1, 60)
    assert min(ringing) < -0.5


def test_closed_loop_converges():
    # each update reaches the corrector three records after its own record began
    k2, k3, step_k = 1000, -1500, 2
    states = [(0, 0)] * 3
    for n in range(24):
        c2, c3 = states[n]
        samples = nlc.corrector(nlc.adc_nonlinearity(noisy_tones(200 + n), k2, k3), c2, c3)
        result = nlc.record(samples, TRANSPARENT_WINDOW, EMPTY_BINS, fold=True, xshift=0, cond_m=8,
                            step_k=step_k, c2=states[-1][0], c3=states[-1][1])
        assert result.updated
        states.append((result.c2, result.c3))
    final_c2, final_c3 = states[-1]
    assert abs(final_c2 - k2) <= 60 and abs(final_c3 - k3) <= 90


# Packing

def test_packing():
    samples = list(range(-4, 4))
    beat = nlc.beats(samples)[0]
    for lane, sample in enumerate(samples):
        field = (beat >> (14 * lane)) & 0x3FFF
        assert field - (field >> 13 << 14) == sample
    assert nlc.window_words(list(range(512)))[3] == (7 << 16) | 6
    assert nlc.coef_data(-1, 1) == (1 << 18) | 0x3FFFF
    assert nlc.pack_word((-1, 2)) == 0xFFFFFFFF00000002
    assert nlc.split_total(-(1 << 39)) == (0, 0xFFFFFF80)
    assert nlc.split_total((1 << 35) + 7) == (7, 8)


if __name__ == "__main__":
    raise SystemExit(pytest.main([__file__, "-q"]))
