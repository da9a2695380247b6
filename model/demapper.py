"""Bit-accurate model of the max-log demapper (det_demapper).

A layer arrives as (z_i, z_q, rho, exp): z = rho * x_unbiased and rho, the
post-MMSE SINR, share the exponent, so their real values are mantissa * 2^exp.
The LLR of bit b is

    [min over P1 of |z - rho p|^2 - min over P0 of |z - rho p|^2] / rho,

which per axis is the difference of the metrics rho p^2 - 2 z p, so no
division is needed. On the constellation of unit power, with U = a |z| and
R = a^2 rho, the nearest folded level 2c + 1 and the nearest level of the
other bit value 2c + 1 + 2d, the difference is 4 |d| (t + (|d| - 1) R), where
t is the distance of U from the threshold between the two levels.

The mantissas are cut to their top bits first. U and R are formed by
shift-and-add constants, the region c by three restoring steps, and only the
distance to the nearer threshold and R are brought to LLR units and
multiplied by the scale. Every step is integer arithmetic, and the RTL
reproduces it exactly.
"""

# WIDTHS
KEEP = 12                # significant bits kept of |z| and rho
FRONT = 2                # fraction bits of U and R
T_FRACTION = 8           # distance in LLR units before the scale
R_FRACTION = 10          # R in LLR units, and the per-bit sums
LLR_MAX = 7

# CONSTELLATION
# Terms (power of two, sign) of 2^j a and 2^j a^2 for a = 1 / sqrt(N),
# N = 2, 10, 42, 170 (3GPP TS 38.211 section 5.1) and j = 0, 3, 5, 7. The
# pairs keep the ratio of the two, which places the thresholds, within 8e-5
# from 16-QAM up and within 1.07e-4 for QPSK, whose only threshold is zero;
# the common error, which only scales the LLRs, is at most 0.4%.
LEVEL_TERMS = (
    ((0, 1), (-2, -1), (-4, -1), (-6, 1), (-8, 1)),
    ((1, 1), (-1, 1), (-6, 1), (-8, 1), (-11, 1)),
    ((2, 1), (0, 1), (-4, -1), (-10, -1)),
    ((3, 1), (1, 1), (-2, -1), (-4, 1), (-8, 1)),
)
ENERGY_TERMS = (
    ((-1, 1),),
    ((0, 1), (-2, -1), (-4, 1), (-6, -1)),
    ((0, 1), (-2, -1), (-6, 1), (-8, -1)),
    ((0, 1), (-2, -1), (-8, 1), (-10, -1)),
)
GRID_SHIFT = (0, 3, 5, 7)

# Shift of the LLR grid: exp + pre + SHIFT_OFFSET - j - leading zeros of the scale.
# From U * 2^(exp + pre + 17 - KEEP - j - FRONT) and scale / 16 = snorm / 128 * 2^(3 - lz),
# with the factor 4 of the metric difference.
SHIFT_OFFSET = 17 - KEEP - FRONT + 5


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


def bit_rule(mod, bit, region):
    """(step |d|, other level above, nearest level has the bit at 1) for one axis bit."""
    nearest = 2 * region + 1
    if bit == 0:
        return region + 1, False, False
    other = other_level(mod, bit, nearest)
    one = [bits for k, bits in axis_levels(mod) if k == nearest][0][bit] == 1
    return abs(other - nearest) // 2, other > nearest, one


# STEPS

def leading_zeros(scale):
    count = 0
    while count < 8 and not (scale >> (7 - count)) & 1:
        count += 1
    return count


def term_sum(value, terms):
    """Sum of sign * floor(value * 2^(FRONT + power))."""
    total = 0
    for power, sign in terms:
        shift = FRONT + power
        total += sign * (value << shift if shift >= 0 else value >> -shift)
    return total


def to_grid(value, shift, limit):
    """floor(value * 2^shift), held below limit."""
    grid = value << shift if shift >= 0 else value >> -shift
    return min(grid, limit - 1)


def scaled(grid, normal):
    """grid * normal / 128, with the half-unit offsets that centre both floors."""
    return ((2 * grid + 1) * normal + 128) >> 8


def layer_front(layer, mod):
    """Magnitudes cut to KEEP bits and U, R: (U_i, U_q, R, exponent)."""
    z_i, z_q, rho, exponent = layer
    magnitudes = [z if z >= 0 else ~z for z in (z_i, z_q)]
    if rho >> 17:
        magnitudes = [m >> 1 for m in magnitudes]
        rho >>= 1
        exponent += 1
    drop = 17 - KEEP
    level = [term_sum(m >> drop, LEVEL_TERMS[mod]) for m in magnitudes]
    energy = term_sum(rho >> drop, ENERGY_TERMS[mod])
    return level[0], level[1], energy, exponent


def region_steps(level, energy, mod):
    """Region c by restoring steps, and the distance above its lower threshold."""
    region = 0
    rest = level
    for weight, used in ((8, mod == 3), (4, mod >= 2), (2, mod >= 1)):
        if used and rest > weight * energy:
            rest -= weight * energy
            region += weight // 2
    return region, rest


def layer_codes(layer, mod, scale):
    """Codes of one layer in bit order: bit j at index j, 0 beyond the modulation."""
    level_i, level_q, energy, exponent = layer_front(layer, mod)
    zeros = leading_zeros(scale) if scale else 0
    normal = (scale << zeros) & 0xFF
    shift = exponent + SHIFT_OFFSET - GRID_SHIFT[mod] - zeros
    energy_scaled = scaled(to_grid(energy, shift + R_FRACTION, 1 << (R_FRACTION + 3)), normal)
    outer = (1 << mod) - 1
    codes = [0] * 8
    for axis, (level, z) in enumerate(((level_i, layer[0]), (level_q, layer[1]))):
        region, below = region_steps(level, energy, mod)
        near_above = region != outer and below > energy
        near = 2 * energy - below if near_above else below
        near_scaled = scaled(to_grid(near, shift + T_FRACTION, 1 << (T_FRACTION + 3)), normal)
        near_scaled <<= R_FRACTION - T_FRACTION
        for bit in range(bits_per_axis(mod)):
            step, above, one = bit_rule(mod, bit, region)
            if above == near_above:
                inner = near_scaled + (step - 1) * energy_scaled
            else:
                inner = max((step + 1) * energy_scaled - near_scaled, 0)
            total = step * inner
            magnitude = min((total + (1 << (R_FRACTION - 1))) >> R_FRACTION, LLR_MAX)
            negative = z < 0 if bit == 0 else one
            codes[2 * bit + axis] = -magnitude if negative else magnitude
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


def solver_like_layer(rng, sinr_scaled):
    """Layer as the solver delivers it: a point plus noise, the larger mantissa normalized."""
    import math
    mod = rng.randrange(4)
    size = (2, 10, 42, 170)[mod]
    scale = rng.choice((16, 16, rng.randrange(4, 64)))
    levels = [k for k, _ in axis_levels(mod)]
    noise = rng.choice((0.05, 0.2, 0.5, 1.0, 2.0))
    x = [(rng.choice(levels) + rng.gauss(0, noise)) / math.sqrt(size) for _ in range(2)]
    rho_real = sinr_scaled * size / (scale / 4)
    largest = max(rho_real, abs(rho_real * x[0]), abs(rho_real * x[1]))
    exponent = math.floor(math.log2(largest)) - 16
    z = [max(-(1 << 17), min((1 << 17) - 1, int(rho_real * v / 2.0 ** exponent))) for v in x]
    return (z[0], z[1], int(rho_real / 2.0 ** exponent), exponent), mod, scale


def random_layer(rng):
    mod = rng.randrange(4)
    scale = rng.randrange(1, 256)
    rho = rng.randrange(1 << 16, 1 << 18)
    layer = (rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17),
             rho, rng.randrange(-30, -10))
    return layer, mod, scale


def largest_deviation(make, count, seed=1):
    import random
    rng = random.Random(seed)
    worst = 0.0
    for _ in range(count):
        layer, mod, scale = make(rng)
        codes = layer_codes(layer, mod, scale)
        for code, value in zip(codes, float_llrs(layer, mod, scale)):
            worst = max(worst, abs(code - max(-LLR_MAX, min(LLR_MAX, value))))
    return worst


if __name__ == "__main__":
    import sys

    count = int(sys.argv[1]) if len(sys.argv) > 1 else 20000
    for low, high in ((-4, 4), (4, 6)):
        worst = largest_deviation(
            lambda rng: solver_like_layer(rng, 2.0 ** rng.uniform(low, high)), count)
        print("solver-like layers, scaled R from 2^%d to 2^%d: largest deviation %.4f"
              % (low, high, worst))
    print("random layers: largest deviation %.4f" % largest_deviation(random_layer, count))
