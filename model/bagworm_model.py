import functools
import math

WINDOW_LENGTH = 32
HOP = 16
CHANNELS = 16
UNITY_GAIN = 32768
POWER_MAX = (1 << 32) - 1


class RangeError(ArithmeticError):
    pass


# RANGE CHECKS

def signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise RangeError(f"{what} = {value} does not fit {bits} signed bits")
    return value


def unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise RangeError(f"{what} = {value} does not fit {bits} unsigned bits")
    return value


# ROUNDING

def rnd(value, shift):
    if shift < 1:
        raise ValueError("rnd needs a shift of at least 1")
    return (value + (1 << (shift - 1))) >> shift


def sat(value, low, high):
    return max(low, min(high, value))


def round_nearest(value, what):
    # A float within 1e-6 of a tie could round either way, so we refuse it.
    floor = math.floor(value)
    fraction = value - floor
    if abs(fraction - 0.5) < 1e-6:
        raise ValueError(f"{what} = {value!r} is too close to a tie")
    return floor + 1 if fraction > 0.5 else floor


# WINDOW

@functools.cache
def window():
    return tuple(
        round_nearest(65535 * math.sin(math.pi * (n + 0.5) / WINDOW_LENGTH) ** 2, f"w[{n}]")
        for n in range(WINDOW_LENGTH))


def windowed_frame(samples, frame):
    coefficients = window()
    result = []
    for n in range(WINDOW_LENGTH):
        x = signed(samples[HOP * frame + n], 8, f"x[{HOP * frame + n}]")
        unsigned(coefficients[n], 16, f"w[{n}]")
        result.append(signed(rnd(x * coefficients[n], 9), 16, f"y_{frame}[{n}]"))
    return result


# RADIX-2 TRANSFORM

@functools.cache
def twiddles(length):
    table = []
    for t in range(length // 2):
        angle = 2 * math.pi * t / length
        re = sat(round_nearest(32768 * math.cos(angle), f"T_{length}[{t}].re"), -32768, 32767)
        im = sat(round_nearest(-32768 * math.sin(angle), f"T_{length}[{t}].im"), -32768, 32767)
        table.append((re, im))
    return tuple(table)


def bit_reverse(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def transform(values, peaks=None):
    length = len(values)
    stages = length.bit_length() - 1
    if length < 2 or 1 << stages != length:
        raise ValueError(f"length {length} is not a power of two")
    table = twiddles(length)
    x = [(signed(re, 16, "input re"), signed(im, 16, "input im")) for re, im in values]

    for s in range(stages):
        h = length >> (s + 1)
        for block in range(0, length, 2 * h):
            for i in range(h):
                p = block + i
                q = p + h
                (a_re, a_im), (c_re, c_im) = x[p], x[q]
                u_re = signed(a_re + c_re, 17, f"stage {s} u.re")
                u_im = signed(a_im + c_im, 17, f"stage {s} u.im")
                v_re = signed(a_re - c_re, 17, f"stage {s} v.re")
                v_im = signed(a_im - c_im, 17, f"stage {s} v.im")
                t_re, t_im = table[i << s]
                product_re = signed(v_re * t_re - v_im * t_im, 34, f"stage {s} product re")
                product_im = signed(v_re * t_im + v_im * t_re, 34, f"stage {s} product im")
                x[p] = (signed(rnd(u_re, 1), 16, f"stage {s} x[{p}].re"),
                        signed(rnd(u_im, 1), 16, f"stage {s} x[{p}].im"))
                x[q] = (signed(rnd(product_re, 16), 16, f"stage {s} x[{q}].re"),
                        signed(rnd(product_im, 16), 16, f"stage {s} x[{q}].im"))
        if peaks is not None:
            peaks.append(max(max(abs(re), abs(im)) for re, im in x))

    return [x[bit_reverse(k, stages)] for k in range(length)]


# COARSE TRANSFORM AND SEPARATION

def separate(spectrum):
    first, second = [], []
    for c in range(CHANNELS):
        r = (WINDOW_LENGTH - c) % WINDOW_LENGTH
        (zc_re, zc_im), (zr_re, zr_im) = spectrum[c], spectrum[r]
        first.append((signed(rnd(zc_re + zr_re, 1), 16, f"A[{c}].re"),
                      signed(rnd(zc_im - zr_im, 1), 16, f"A[{c}].im")))
        second.append((signed(rnd(zc_im + zr_im, 1), 16, f"B[{c}].re"),
                       signed(rnd(zr_re - zc_re, 1), 16, f"B[{c}].im")))
    return first, second


def coarse_pair(samples, pair):
    even = windowed_frame(samples, 2 * pair)
    odd = windowed_frame(samples, 2 * pair + 1)
    return separate(transform(list(zip(even, odd))))


def channelize(samples, frames):
    """Channel spectra C_j[c] of the real frames j = 0 .. frames-1."""
    spectra = []
    for pair in range((frames + 1) // 2):
        spectra.extend(coarse_pair(samples, pair))
    return spectra[:frames]


def samples_needed(frames):
    return HOP * (2 * ((frames + 1) // 2) - 1) + WINDOW_LENGTH


# BIN SELECT

def remove_hop_rotation(value, channel, frame):
    if (channel * frame) % 2 == 1:
        return (-value[0], -value[1])
    return value


def requantize(value, shift):
    if not 0 <= shift <= 15:
        raise ValueError(f"shift {shift} outside 0 .. 15")
    if shift == 0:
        return sat(value, -128, 127)
    return sat(rnd(value, shift), -128, 127)


def engine_samples(spectra, channel, shift):
    """8-bit (I, Q) samples that an engine on this channel and shift receives."""
    result = []
    for frame, spectrum in enumerate(spectra):
        re, im = remove_hop_rotation(spectrum[channel], channel, frame)
        result.append((requantize(re, shift), requantize(im, shift)))
    return result


# FINE TRANSFORM AND DETECTION

def fine_spectrum(samples):
    length = len(samples)
    values = [(128 * signed(i, 8, "I"), 128 * signed(q, 8, "Q")) for i, q in samples]
    spectrum = transform(values)
    return [spectrum[(m - length // 4) % length] for m in range(length // 2)]


def power(value):
    re, im = value
    return unsigned(re * re + im * im, 32, "power")


def frame_powers(samples, length):
    """P_f[m] for every whole engine frame of the sample stream."""
    frames = len(samples) // length
    return [[power(value) for value in fine_spectrum(samples[f * length:(f + 1) * length])]
            for f in range(frames)]


# ACCUMULATION AND GAIN

def accumulate(powers):
    return [min(POWER_MAX, sum(column)) for column in zip(*powers)]


def gain(value, coefficient, unity):
    unsigned(value, 32, "accumulated power")
    unsigned(coefficient, 16, "gain")
    if unity:
        return value
    return min(POWER_MAX, rnd(value * coefficient, 15))


def readout(bank, gain_words, unity):
    """rdo_data of every beat of one spectrum."""
    beats = []
    for b in range(len(bank) // 2):
        word = unsigned(gain_words[b], 32, f"gain word {b}")
        low = gain(bank[2 * b], word & 0xFFFF, unity)
        high = gain(bank[2 * b + 1], word >> 16, unity)
        beats.append(high << 32 | low)
    return beats
