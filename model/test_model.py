import math

import numpy as np
import pytest

import bagworm_model as model

LENGTHS = [512, 1024]


def as_complex(values):
    return np.array([re + 1j * im for re, im in values])


def adc_tone(channel, offset, length, amplitude, count, phase=0.3):
    frequency = channel / 32 + offset / (16 * length)
    n = np.arange(count)
    x = np.rint(amplitude * np.cos(2 * np.pi * frequency * n + phase))
    return [int(v) for v in np.clip(x, -128, 127)]


def engine_tone(offset, length, amplitude, phase=0.7):
    n = np.arange(length)
    z = amplitude * np.exp(1j * (2 * np.pi * offset * n / length + phase))
    i = np.clip(np.rint(z.real), -128, 127)
    q = np.clip(np.rint(z.imag), -128, 127)
    return [(int(a), int(b)) for a, b in zip(i, q)]


# ROUNDING

def test_rnd_rounds_half_up():
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -1
    assert model.rnd(5, 2) == 1
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(-7, 2) == -2
    assert model.rnd(98301, 16) == 1
    with pytest.raises(ValueError):
        model.rnd(1, 0)


# WINDOW

def test_window_values():
    w = model.window()
    assert len(w) == 32
    assert w[0] == 158 and w[15] == 65377
    assert all(w[n] == w[31 - n] for n in range(16))
    for n in range(32):
        assert abs(w[n] - 65535 * math.sin(math.pi * (n + 0.5) / 32) ** 2) <= 0.5


def test_windowed_sample_range():
    x = [-128] * 32 + [127] * 32
    low = model.windowed_frame(x, 0)
    high = model.windowed_frame(x, 2)
    assert low[15] == -16344 and high[15] == 16217
    assert min(low) >= -16384 and max(high) <= 16384
    for n in range(32):
        assert abs(low[n] - (-128) * model.window()[n] / 512) <= 0.5


# RADIX-2 TRANSFORM

def test_twiddle_ends():
    for length in [32] + LENGTHS:
        table = model.twiddles(length)
        assert table[0] == (32767, 0)
        assert table[length // 4] == (0, -32768)
        assert len(table) == length // 2


def test_transform_worked_examples():
    # The stage multiply by 32767 turns 50.5 into 50 on the lower output.
    assert model.transform([(3, 0), (0, 0)]) == [(2, 0), (1, 0)]
    assert model.transform([(-3, 0), (0, 0)]) == [(-1, 0), (-1, 0)]
    assert model.transform([(101, 0), (0, 0), (0, 0), (0, 0)]) == [(26, 0), (25, 0), (25, 0), (25, 0)]
    assert model.transform([(0, 0), (0, 101), (0, 0), (0, 0)]) == [(0, 26), (26, 0), (0, -25), (-25, 0)]


def test_transform_constant_is_exact():
    for length in [32] + LENGTHS:
        spectrum = model.transform([(-16384, 16383)] * length)
        assert spectrum[0] == (-16384, 16383)
        assert all(value == (0, 0) for value in spectrum[1:])


@pytest.mark.parametrize("length", [32] + LENGTHS)
def test_transform_against_float_fft(length):
    # Each stage adds at most 0.71 of rounding and 0.71 of twiddle error in
    # magnitude, and each later stage passes it on with unit total weight, so
    # the error of any bin is at most 1.5 per stage.
    rng = np.random.default_rng(length)
    stages = length.bit_length() - 1
    for scale in (16384, 300):
        values = [(int(a), int(b)) for a, b in rng.integers(-scale, scale, size=(length, 2))]
        error = np.abs(as_complex(model.transform(values)) - np.fft.fft(as_complex(values)) / length)
        assert error.max() <= 1.5 * stages
        assert np.sqrt(np.mean(error ** 2)) <= 1.0


# COARSE TRANSFORM AND SEPARATION

def test_separation_against_real_ffts():
    rng = np.random.default_rng(7)
    x = [int(v) for v in rng.integers(-128, 128, size=model.samples_needed(64))]
    spectra = model.channelize(x, 64)
    errors = []
    for j in range(64):
        frame = np.array(model.windowed_frame(x, j))
        reference = np.fft.fft(frame)[:16] / 32
        errors.extend(np.abs(as_complex(spectra[j]) - reference))
    errors = np.array(errors)
    assert errors.max() <= 1.5 * 5 + 0.71
    assert np.sqrt(np.mean(errors ** 2)) <= 1.0


def test_separation_of_known_spectrum():
    spectrum = [(0, 0)] * 32
    spectrum[3] = (1000, 201)
    spectrum[29] = (-600, 51)
    first, second = model.separate(spectrum)
    assert first[3] == (200, 75)
    assert second[3] == (126, -800)
    assert first[0] == (0, 0) and second[0] == (0, 0)


# BIN SELECT

def test_requantize_edges():
    assert model.requantize(2039, 4) == 127
    assert model.requantize(2040, 4) == 127
    assert model.requantize(100000, 4) == 127
    assert model.requantize(-2056, 4) == -128
    assert model.requantize(-2057, 4) == -128
    assert model.requantize(-2040, 4) == -127
    assert model.requantize(24, 4) == 2
    assert model.requantize(-24, 4) == -1
    assert model.requantize(200, 0) == 127
    assert model.requantize(-200, 0) == -128
    assert model.requantize(-5, 0) == -5
    assert model.requantize(16384, 15) == 1
    assert model.requantize(-16384, 15) == 0
    assert model.requantize(-16385, 15) == -1
    with pytest.raises(ValueError):
        model.requantize(0, 16)


def test_hop_rotation_sign():
    assert model.remove_hop_rotation((5, -7), 3, 1) == (-5, 7)
    assert model.remove_hop_rotation((5, -7), 3, 2) == (5, -7)
    assert model.remove_hop_rotation((5, -7), 4, 1) == (5, -7)


@pytest.mark.parametrize("length", LENGTHS)
@pytest.mark.parametrize("channel, offset", [(5, 37), (5, -100), (6, 37), (11, "low edge"), (12, "high edge")])
def test_tone_lands_at_fine_bin(length, channel, offset):
    if offset == "low edge":
        offset = 1 - length // 4
    if offset == "high edge":
        offset = length // 4 - 2
    x = adc_tone(channel, offset, length, 40, model.samples_needed(length))
    spectra = model.channelize(x, length)
    powers = model.frame_powers(model.engine_samples(spectra, channel, 4), length)[0]
    peak = offset + length // 4
    assert int(np.argmax(powers)) == peak
    others = [p for m, p in enumerate(powers) if abs(m - peak) > 1]
    assert powers[peak] > 1000 * max(others)


# FINE TRANSFORM AND DETECTION

@pytest.mark.parametrize("length", LENGTHS)
def test_output_bin_order(length):
    for offset, bin_index in [(-length // 4, 0), (0, length // 4), (length // 4 - 1, length // 2 - 1), (17, length // 4 + 17)]:
        powers = model.frame_powers(engine_tone(offset, length, 100), length)[0]
        assert int(np.argmax(powers)) == bin_index
    outside = model.frame_powers(engine_tone(length // 2 - 3, length, 100), length)[0]
    assert max(outside) < 1000


@pytest.mark.parametrize("length", LENGTHS)
def test_fine_tone_level(length):
    powers = model.frame_powers(engine_tone(100, length, 100), length)[0]
    assert abs(math.sqrt(powers[length // 4 + 100]) - 128 * 100) <= 16


# GUARD BIT

def clipped(values):
    return [127 if v >= 0 else -128 for v in values]


def test_clipped_tone_coarse_in_range():
    # The window halves the sum of any two samples 16 apart, so a clipped real
    # input stays near half the bound in the coarse transform.
    n = np.arange(model.samples_needed(64))
    largest = 0
    for channel, offset in [(0, 0), (4, 33), (8, 0), (15, 200), (7, 256)]:
        frequency = channel / 32 + offset / (16 * 1024)
        x = clipped(np.sin(2 * np.pi * frequency * n + 0.25))
        for pair in range(32):
            even = model.windowed_frame(x, 2 * pair)
            odd = model.windowed_frame(x, 2 * pair + 1)
            peaks = []
            first, second = model.separate(model.transform(list(zip(even, odd)), peaks))
            largest = max([largest] + peaks + [max(abs(re), abs(im)) for re, im in first + second])
    assert 11000 < largest <= 23170


def clipped_engine_tone(offset, length):
    angle = 2 * np.pi * offset * np.arange(length) / length + 0.3
    return list(zip(clipped(np.cos(angle)), clipped(np.sin(angle))))


@pytest.mark.parametrize("length", LENGTHS)
def test_clipped_tone_fine_in_range(length):
    # Inner values come within 0.5% of the bound 2**14 * sqrt(2) = 23,170.
    largest = 0
    for offset in [0, length // 4, -length // 4, length // 2, length // 8, 37, 100]:
        peaks = []
        model.transform([(128 * i, 128 * q) for i, q in clipped_engine_tone(offset, length)], peaks)
        largest = max(largest, max(peaks))
    assert 23000 < largest <= 23170


def test_guard_bit_removed_overflows():
    samples = clipped_engine_tone(37, 1024)
    model.transform([(128 * i, 128 * q) for i, q in samples])
    with pytest.raises(model.RangeError):
        model.transform([(256 * i, 256 * q) for i, q in samples])
    with pytest.raises(model.RangeError):
        model.transform([(32768, 0)] * 4)


# ACCUMULATION AND GAIN

def test_power_range():
    assert model.power((-32768, -32768)) == 1 << 31
    assert model.power((-23170, 23170)) == 2 * 23170 ** 2


def test_accumulate_saturates():
    assert model.accumulate([[1 << 31, 5], [(1 << 31) - 1, 6]]) == [(1 << 32) - 1, 11]
    assert model.accumulate([[1 << 31], [1 << 31]]) == [(1 << 32) - 1]
    assert model.accumulate([[1 << 31]] * 40) == [(1 << 32) - 1]


def test_gain_edges():
    top = (1 << 32) - 1
    assert model.gain(top, 65535, True) == top
    assert model.gain(123456789, 0, True) == 123456789
    assert model.gain(top, 32768, False) == top
    assert model.gain(123456789, 32768, False) == 123456789
    assert model.gain(top, 65535, False) == top
    assert model.gain(1 << 31, 65535, False) == 65535 << 16
    assert model.gain((1 << 31) + (1 << 16), 65535, False) == top
    assert model.gain(16383, 1, False) == 0
    assert model.gain(16384, 1, False) == 1
    assert model.gain(top, 0, False) == 0
    assert model.gain(3, 49152, False) == 5
    with pytest.raises(model.RangeError):
        model.gain(1 << 32, 1, False)


def test_readout_beats():
    bank = [100, 200, (1 << 32) - 1, 7]
    words = [0x40008000, 0xFFFF0001]
    assert model.readout(bank, words, False) == [(100 << 32) | 100, (14 << 32) | 131072]
    assert model.readout(bank, words, True) == [(200 << 32) | 100, (7 << 32) | ((1 << 32) - 1)]


# GENERATED CASES

def read_hex(path):
    return [int(line, 16) for line in path.read_text().splitlines() if not line.startswith("//")]


def byte_pair(word):
    return (((word & 0xFF) ^ 0x80) - 0x80, ((word >> 8) ^ 0x80) - 0x80)


def test_engine_cases_match_model():
    import make_cases
    for name in ("random", "tone"):
        folder = make_cases.ROOT / f"engine_{name}"
        words = read_hex(folder / "samples.hex")
        samples = [byte_pair(word) for word in words]
        expected = make_cases.power_words(model.frame_powers(samples, make_cases.LENGTH))
        assert read_hex(folder / "power.hex") == expected


def test_adc_case_matches_model():
    import make_cases
    folder = make_cases.ROOT / "tones"
    words = read_hex(folder / "adc.hex")
    x = []
    for word in words[:make_cases.CYCLES_PER_FRAME + 8]:
        x += byte_pair(word)
    spectra = model.channelize(x, make_cases.LENGTH)
    for channel, shift in [(3, 4), (9, 4), (6, 2)]:
        powers = model.frame_powers(model.engine_samples(spectra, channel, shift), make_cases.LENGTH)
        stored = read_hex(folder / f"power_c{channel:02d}_s{shift}.hex")
        assert stored[:make_cases.BINS] == powers[0]
