"""Bit-accurate model of the max-log demapper (det_demapper).

A layer arrives as (z_i, z_q, rho, exp): z = rho * x_unbiased and rho, the
post-MMSE SINR, share the exponent, so their real values are mantissa * 2^exp.
The LLR of bit b is

    [min over P1 of |z - rho p|^2 - min over P0 of |z - rho p|^2] / rho,

which per axis is the difference of the metrics rho p^2 - 2 z p, so no
division is needed. With u = |z| and r = rho scaled, and the nearest level
k = 2c + 1 of the folded axis, the difference for a bit whose nearest level
of the other value is k + 2d is 4 |d| (t + (|d| - 1) r), where t is the
distance of u from the threshold that lies between the two levels
(u - 2c r below, 2(c + 1) r - u above). Both terms are never negative, so t
and r are brought to the LLR's own scale, with 12 fraction bits, before the
sum. Every step is integer arithmetic, and the RTL reproduces it exactly.
"""

# CONSTELLATION
# round(2^(17+mod) / sqrt(N)) and round(2^(17+mod) / N) for N = 2, 10, 42, 170,
# the average power of the 3GPP TS 38.211 section 5.1 constellations
LEVEL_GAIN = (92682, 82897, 80899, 80422)
ENERGY_GAIN = (65536, 26214, 12483, 6168)

SCALE_SHIFT = 7
PRODUCT_SHIFT = 17
SHIFT_OFFSET = 5
FRACTION = 12
LLR_MAX = 7


def bits_per_axis(mod):
    return mod + 1


def amplitude(bits):
    """Level magnitude of the axis bits after the sign bit (TS 38.211 recursion)."""
    if not bits:
        return 1
    return (1 << len(bits)) - (1 - 2 * bits[0]) * amplitude(bits[1:])


def axis_levels(mod):
    """(level, bits) for every point of one PAM axis, bits[0] being the sign bit."""
    count = bits_per_axis(mod)
    points = []
    for value in range(1 << count):
        bits = [(value >> (count - 1 - i)) & 1 for i in range(count)]
        points.append(((1 - 2 * bits[0]) * amplitude(bits[1:]), bits))
    return points


# GAINS AND EXPONENT

def leading_zeros(scale):
    count = 0
    while count < 8 and not (scale >> (7 - count)) & 1:
        count += 1
    return count


def layer_gains(mod, scale):
    """(level gain, energy gain, shift base) of one group, shared by its two layers."""
    zeros = leading_zeros(scale) if scale else 0
    normal = (scale << zeros) & 0xFF
    level_gain = (normal * LEVEL_GAIN[mod]) >> SCALE_SHIFT
    energy_gain = (normal * ENERGY_GAIN[mod]) >> SCALE_SHIFT
    return level_gain, energy_gain, zeros + mod - SHIFT_OFFSET


# AXIS VALUES

def nearest_region(level, energy, mod):
    """c of the nearest folded level 2c + 1: thresholds 2m r that |level| exceeds."""
    top = (1 << bits_per_axis(mod)) // 2
    return sum(1 for m in range(1, top) if abs(level) > 2 * m * energy)


def other_level(mod, bit, nearest):
    """Folded level nearest to the nearest level among those with the other value of bit."""
    if bit == 0:
        return -1
    points = [(k, bits) for k, bits in axis_levels(mod) if k > 0]
    own = [bits for k, bits in points if k == nearest][0][bit]
    others = sorted((abs(k - nearest), k) for k, bits in points if bits[bit] != own)
    if len(others) > 1 and others[0][0] == others[1][0]:
        raise AssertionError("two other levels at one distance")
    return others[0][1]


def to_scale(value, shift):
    """value * 2^(FRACTION - shift), truncated toward minus infinity."""
    if shift <= FRACTION:
        return value << (FRACTION - shift)
    return value >> (shift - FRACTION)


def axis_codes(level, energy, mod, shift):
    """LLR codes of one axis, sign bit first; the value of each is divided by 2^shift."""
    region = nearest_region(level, energy, mod)
    nearest = 2 * region + 1
    below = to_scale(abs(level) - 2 * region * energy, shift)
    above = to_scale(2 * (region + 1) * energy - abs(level), shift)
    energy_scaled = to_scale(energy, shift)
    codes = []
    for bit in range(bits_per_axis(mod)):
        other = other_level(mod, bit, nearest)
        step = abs(other - nearest) // 2
        distance = below if other < nearest else above
        total = step * distance + step * (step - 1) * energy_scaled
        magnitude = min((total + (1 << (FRACTION - 1))) >> FRACTION, LLR_MAX)
        if bit == 0:
            negative = level < 0
        else:
            negative = [bits for k, bits in axis_levels(mod) if k == nearest][0][bit] == 1
        codes.append(-magnitude if negative else magnitude)
    return codes


def layer_codes(layer, mod, scale):
    """Codes of one layer in bit order: bit j at index j, 0 beyond the modulation."""
    z_i, z_q, rho, exponent = layer
    level_gain, energy_gain, base = layer_gains(mod, scale)
    energy = (rho * energy_gain) >> PRODUCT_SHIFT
    codes = [0] * 8
    for axis, z in enumerate((z_i, z_q)):
        level = (z * level_gain) >> PRODUCT_SHIFT
        for bit, code in enumerate(axis_codes(level, energy, mod, base - exponent)):
            codes[2 * bit + axis] = code
    return codes


def check_layer(layer):
    z_i, z_q, rho, exponent = layer
    for z in (z_i, z_q):
        if not -(1 << 17) <= z < (1 << 17):
            raise ValueError("z mantissa out of 18-bit range")
    if not 0 <= rho < (1 << 18):
        raise ValueError("rho mantissa out of 18-bit range")
    if not -128 <= exponent < 128:
        raise ValueError("exponent out of 8-bit range")


def llr_word(layer0, layer1, mod, scale):
    """LLR word of one group-RE: layerX = (z_i, z_q, rho, exp), mod 0..3, scale code 0..255."""
    if mod not in (0, 1, 2, 3) or not 0 <= scale < 256:
        raise ValueError("modulation or scale out of range")
    word = 0
    for l, layer in enumerate((layer0, layer1)):
        check_layer(layer)
        for j, code in enumerate(layer_codes(layer, mod, scale)):
            word |= (code & 0xF) << (4 * (8 * l + j))
    return word


# FLOATING REFERENCE

def float_llrs(layer, mod, scale):
    """Unquantized scaled max-log LLRs of one layer, for accuracy checks only."""
    import math
    z_i, z_q, rho, exponent = layer
    size = (2, 10, 42, 170)[mod]
    unit = 1 / math.sqrt(size)
    values = [0.0] * 8
    for axis, z in enumerate((z_i, z_q)):
        z_real = z * 2.0 ** exponent
        rho_real = rho * 2.0 ** exponent
        for bit in range(bits_per_axis(mod)):
            best = [None, None]
            for k, bits in axis_levels(mod):
                metric = rho_real * (unit * k) ** 2 - 2 * z_real * unit * k
                b = bits[bit]
                if best[b] is None or metric < best[b]:
                    best[b] = metric
            values[2 * bit + axis] = scale / 16 * (best[1] - best[0])
    return values


if __name__ == "__main__":
    import random
    import sys

    count = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    rng = random.Random(1)
    worst = 0.0
    for _ in range(count):
        mod = rng.randrange(4)
        scale = rng.randrange(1, 256)
        rho = rng.randrange(1 << 16, 1 << 18)
        layer = (rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17),
                 rho, rng.randrange(-30, -10))
        codes = layer_codes(layer, mod, scale)
        for code, value in zip(codes, float_llrs(layer, mod, scale)):
            ideal = max(-LLR_MAX, min(LLR_MAX, value))
            worst = max(worst, abs(code - ideal))
    print("largest deviation from the unquantized LLR: %.4f" % worst)
