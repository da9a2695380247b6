import random

import numpy as np

LLR_MAX = 7

# PORT SCALES
CHANNEL_UNIT = 4096
SAMPLE_UNIT = 4096
N0_UNIT = 16384
SCALE_UNIT = 16
CODE_LIMIT = 32767

# Unit average power per TS 38.211 section 5.1, for mod = 0 to 3
POWER_DIVISOR = (2, 10, 42, 170)


# CONSTELLATION

def axis_level(bits, mod):
    """Level of one axis from its bits, first bit first (TS 38.211 section 5.1)."""
    level = 1
    for k in range(1, mod + 1):
        level = (1 << k) - (1 - 2 * bits[mod + 1 - k]) * level
    return (1 - 2 * bits[0]) * level


def constellation(mod):
    """Points of unit average power, and the bit labels of each point (bit j at index j)."""
    order = mod + 1
    points = []
    labels = []
    for value in range(1 << (2 * order)):
        bits = [(value >> j) & 1 for j in range(2 * order)]
        real = axis_level(bits[0::2], mod)
        imaginary = axis_level(bits[1::2], mod)
        points.append(complex(real, imaginary) / np.sqrt(POWER_DIVISOR[mod]))
        labels.append(bits)
    return np.array(points), np.array(labels)


CONSTELLATIONS = [constellation(mod) for mod in range(4)]


# MMSE OUTPUT

def channel_matrix(codes):
    """4 x 2 channel from the eight (I, Q) codes of element k = 2 antenna + layer."""
    matrix = np.zeros((4, 2), dtype=complex)
    for k, (i, q) in enumerate(codes):
        matrix[k // 2, k % 2] = complex(i, q) / CHANNEL_UNIT
    return matrix


def mmse_outputs(y_codes, h0_codes, h1_codes, n0_code):
    """(z, rho) of both layers of both groups, with V_o = I and nothing subtracted.

    z = rho x_unbiased and rho is the post-MMSE SINR of the layer, after R^-1/2
    whitening with R = H_o H_o^H + N0 I. A pass two whose a-priori LLRs are all
    zero has soft symbols 0 and residual variances 1, so it gives the same.
    """
    y = np.array([complex(i, q) for i, q in y_codes]) / SAMPLE_UNIT
    channels = (channel_matrix(h0_codes), channel_matrix(h1_codes))
    noise = n0_code / N0_UNIT
    outputs = []
    for group in (0, 1):
        desired = channels[group]
        other = channels[1 - group]
        covariance = other @ other.conj().T + noise * np.eye(4)
        whitened_channel = np.linalg.solve(covariance, desired)
        gram = desired.conj().T @ whitened_channel
        matched = whitened_channel.conj().T @ y
        error = np.linalg.inv(gram + np.eye(2))
        estimate = error @ matched
        diagonal = np.real(np.diag(error))
        rho = 1.0 / diagonal - 1.0
        z = estimate / diagonal
        outputs.append([(z[layer], rho[layer]) for layer in range(2)])
    return outputs


# LLRS

def max_log_llrs(z, rho, mod):
    """Max-log LLR of every bit of a layer in nats, positive for a bit of 0.

    The metric rho |p|^2 - 2 Re(conj(z) p) is |z - rho p|^2 / rho less a term common to all
    points, so it also holds at rho = 0.
    """
    points, labels = CONSTELLATIONS[mod]
    metric = rho * np.abs(points) ** 2 - 2.0 * np.real(np.conj(z) * points)
    llrs = []
    for j in range(2 * (mod + 1)):
        ones = labels[:, j] == 1
        llrs.append(float(metric[ones].min() - metric[~ones].min()))
    return llrs


def llr_code(value):
    """Nearest code, halves away from zero, saturated to +-7."""
    magnitude = min(LLR_MAX, int(np.floor(abs(value) + 0.5)))
    return -magnitude if value < 0 else magnitude


def boundary_distance(value):
    """Distance of a scaled LLR from the nearest value at which its code changes."""
    magnitude = abs(value)
    if magnitude >= LLR_MAX - 0.5:
        return magnitude - (LLR_MAX - 0.5)
    return abs(magnitude - np.floor(magnitude) - 0.5)


def group_word(layers, mod, scale_code):
    """LLR word of one group, and the smallest distance of its LLRs from a code boundary."""
    word = 0
    distance = float("inf")
    for layer, (z, rho) in enumerate(layers):
        for j, value in enumerate(max_log_llrs(z, rho, mod)):
            scaled = value * scale_code / SCALE_UNIT
            word |= (llr_code(scaled) & 0xF) << (4 * (8 * layer + j))
            distance = min(distance, boundary_distance(scaled))
    return word, distance


def re_words(y_codes, h0_codes, h1_codes, n0_code, mod, scale):
    """Both groups' LLR words of one RE, and the smallest boundary distance."""
    outputs = mmse_outputs(y_codes, h0_codes, h1_codes, n0_code)
    words = []
    distance = float("inf")
    for group in (0, 1):
        word, group_distance = group_word(outputs[group], mod[group], scale[group])
        words.append(word)
        distance = min(distance, group_distance)
    return tuple(words), distance


# RANDOM PASSES
# Stimulus comes from random() alone, and every step after it is integer or
# IEEE double arithmetic, so the same seed gives the same codes on any host.

def normal(generator, sigma):
    return sigma * (sum(generator.random() for _ in range(12)) - 6.0)


def code(value):
    return max(-CODE_LIMIT - 1, min(CODE_LIMIT, int(round(value))))


def random_channel(generator, rms):
    sigma = rms * CHANNEL_UNIT / np.sqrt(2.0)
    return [(code(normal(generator, sigma)), code(normal(generator, sigma))) for _ in range(8)]


def random_samples(generator, h0_codes, h1_codes, mod, n0_code):
    channels = (channel_matrix(h0_codes), channel_matrix(h1_codes))
    received = np.zeros(4, dtype=complex)
    for group in (0, 1):
        points, _ = CONSTELLATIONS[mod[group]]
        for layer in range(2):
            symbol = points[int(generator.random() * len(points))]
            received += channels[group][:, layer] * symbol
    sigma = np.sqrt(n0_code / N0_UNIT / 2.0) * SAMPLE_UNIT
    return [(code(value.real * SAMPLE_UNIT + normal(generator, sigma)),
             code(value.imag * SAMPLE_UNIT + normal(generator, sigma))) for value in received]


def random_pass(seed, tones, symbols, mod, scale, n0_code, rms, margin):
    """Channel and samples of a pass whose every LLR lies at least margin from a code boundary.

    Samples are drawn again for an RE until its LLRs keep the margin, and a tone's channel is
    drawn again when 200 draws of one RE fail.
    """
    generator = random.Random(seed)
    channels = []
    samples = {}
    words = {}
    distance = float("inf")
    for tone in range(tones):
        while True:
            h0 = random_channel(generator, rms[0])
            h1 = random_channel(generator, rms[1])
            found = {}
            for s in range(symbols):
                for _ in range(200):
                    y = random_samples(generator, h0, h1, mod, n0_code)
                    result, re_distance = re_words(y, h0, h1, n0_code, mod, scale)
                    if re_distance >= margin:
                        found[s] = (y, result, re_distance)
                        break
                else:
                    break
            if len(found) == symbols:
                break
        channels.append((h0, h1))
        for s, (y, result, re_distance) in found.items():
            samples[tone, s] = y
            words[tone, s] = result
            distance = min(distance, re_distance)
    return channels, samples, words, distance
