"""Bit-accurate model of the soft-symbol maker (det_soft_maker).

The bits of a symbol are taken as independent, with P(b = 0) = 1 / (1 + e^-L)
for the a-priori LLR L in nats, so E[1 - 2b] = t = tanh(L / 2). Each PAM axis
of the 3GPP TS 38.211 section 5.1 mapping is x = a s0 A_K, where s0 = 1 - 2 b0
and the amplitude follows A_0 = 1 and A_k = 2^k - s_k A_(k-1), s_k taken from
the axis bits from the last one inwards. Independence gives

    m_k = E[A_k]   = 2^k - t_k m_(k-1)
    q_k = E[A_k^2] = 4^k - 2^(k+1) t_k m_(k-1) + q_(k-1)

and per axis E[x] = a t0 m_K and E[x^2] = a^2 q_K. The residual variance of
the layer is a^2 (q_I + q_Q) - E[x_I]^2 - E[x_Q]^2.
"""

# TABLES
# round(4096 tanh(L / 2)) for L = -8..7
TANH = (-4093, -4089, -4076, -4041, -3949, -3707, -3119, -1893,
        0, 1893, 3119, 3707, 3949, 4041, 4076, 4089)

# round(2^(15+mod) a tanh(L / 2)) for |L| = 0..8, a = 1 / sqrt(2, 10, 42, 170)
SIGN_GAIN = (
    (0, 10707, 17646, 20973, 22337, 22860, 23056, 23128, 23155),
    (0, 9577, 15784, 18759, 19979, 20447, 20622, 20687, 20710),
    (0, 9346, 15403, 18306, 19497, 19954, 20125, 20188, 20211),
    (0, 9291, 15312, 18198, 19382, 19836, 20006, 20069, 20092),
)

# Terms (power of two, sign) of 2^14 a^2 = 16384 / N, within 8e-5
ENERGY_TERMS = (
    ((13, 1),),
    ((11, 1), (9, -1), (7, 1), (5, -1), (3, 1), (1, -1), (-1, 1)),
    ((9, 1), (7, -1), (3, 1), (1, -1), (-3, 1)),
    ((7, 1), (5, -1), (-1, 1), (-3, -1)),
)

FRACTION = 12
MEAN_SHIFT = 17          # SIGN_GAIN * m down to code / 1024, plus mod
MEAN_FINE_SHIFT = 14     # SIGN_GAIN * m down to 2^-13, plus mod
VARIANCE_SHIFT = 19      # 2^-26 down to code / 128
VARIANCE_MAX = 255


def signed_code(word, index):
    code = (word >> (4 * index)) & 0xF
    return code - 16 if code & 8 else code


def axis_moments(codes, mod):
    """(m_K, q_K) in units of 2^-12 for the axis codes, sign bit first."""
    mean = 1 << FRACTION
    square = 1 << FRACTION
    for k in range(1, mod + 1):
        t = TANH[codes[mod - k + 1] + 8]
        product = (t * mean) >> FRACTION
        mean = (1 << (k + FRACTION)) - product
        square = square + (1 << (2 * k + FRACTION)) - (product << (k + 1))
    return mean, square


def axis_mean(codes, mod, mean):
    """(E[x] code / 1024, E[x] in units of 2^-13) of one axis."""
    sign = codes[0]
    full = SIGN_GAIN[mod][abs(sign)] * mean
    code = (full + (1 << (MEAN_SHIFT + mod - 1))) >> (MEAN_SHIFT + mod)
    fine = full >> (MEAN_FINE_SHIFT + mod)
    if sign < 0:
        code = -code
    return code, fine


def layer_energy(squares, mod):
    """a^2 (q_I + q_Q) in units of 2^-26, by shift-and-add."""
    total = 0
    for power, sign in ENERGY_TERMS[mod]:
        total += sign * (squares << power if power >= 0 else squares >> -power)
    return total


def layer_beat(word, layer, mod):
    means = []
    fines = []
    squares = 0
    for axis in range(2):
        codes = [signed_code(word, 8 * layer + 2 * i + axis) for i in range(mod + 1)]
        mean, square = axis_moments(codes, mod)
        code, fine = axis_mean(codes, mod, mean)
        means.append(code)
        fines.append(fine)
        squares += square
    residual = layer_energy(squares, mod) - fines[0] * fines[0] - fines[1] * fines[1]
    variance = (max(residual, 0) + (1 << (VARIANCE_SHIFT - 1))) >> VARIANCE_SHIFT
    variance = min(variance, VARIANCE_MAX)
    return (means[0] & 0xFFF) | ((means[1] & 0xFFF) << 12) | (variance << 24)


def soft_beats(apriori_word, mod):
    """(beat of layer 0, beat of layer 1) for one a-priori word and its group's modulation."""
    if mod not in (0, 1, 2, 3):
        raise ValueError("modulation out of range")
    return layer_beat(apriori_word, 0, mod), layer_beat(apriori_word, 1, mod)


# FLOATING REFERENCE

def float_beat(word, layer, mod):
    """Exact (E[x_I], E[x_Q], variance) of one layer, for accuracy checks only."""
    import math
    unit = 1 / math.sqrt((2, 10, 42, 170)[mod])
    result = []
    energy = 0.0
    for axis in range(2):
        codes = [signed_code(word, 8 * layer + 2 * i + axis) for i in range(mod + 1)]
        mean = 0.0
        square = 0.0
        for value in range(1 << (mod + 1)):
            bits = [(value >> i) & 1 for i in range(mod + 1)]
            weight = 1.0
            for b, code in zip(bits, codes):
                zero = 1 / (1 + math.exp(-code))
                weight *= zero if b == 0 else 1 - zero
            amp = 1
            for k in range(1, mod + 1):
                amp = (1 << k) - (1 - 2 * bits[mod - k + 1]) * amp
            x = unit * (1 - 2 * bits[0]) * amp
            mean += weight * x
            square += weight * x * x
        result.append(mean)
        energy += square - mean * mean
    result.append(energy)
    return result


if __name__ == "__main__":
    import random
    import sys

    count = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    rng = random.Random(1)
    worst_mean = 0.0
    worst_variance = 0.0
    for _ in range(count):
        word = rng.getrandbits(64)
        mod = rng.randrange(4)
        for layer, beat in enumerate(soft_beats(word, mod)):
            mean_i, mean_q, variance = float_beat(word, layer, mod)
            code_i = ((beat & 0xFFF) ^ 0x800) - 0x800
            code_q = (((beat >> 12) & 0xFFF) ^ 0x800) - 0x800
            worst_mean = max(worst_mean, abs(code_i - 1024 * mean_i), abs(code_q - 1024 * mean_q))
            ideal = min(VARIANCE_MAX, 128 * variance)
            worst_variance = max(worst_variance, abs((beat >> 24) - ideal))
    print("largest deviation: mean %.4f LSB, variance %.4f LSB" % (worst_mean, worst_variance))
