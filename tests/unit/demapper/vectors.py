"""Writes the demapper testbench vectors: stimulus and expected LLR word, one per line."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import demapper  # noqa: E402

FIELDS = (("group", 1), ("mod", 2), ("scale", 8),
          ("z0_i", 18), ("z0_q", 18), ("rho0", 18), ("exp0", 8),
          ("z1_i", 18), ("z1_q", 18), ("rho1", 18), ("exp1", 8))


def pack(expected, values):
    word = expected
    position = 64
    for name, width in FIELDS:
        word |= (values[name] & ((1 << width) - 1)) << position
        position += width
    return "%064x" % word


def clip(value, low, high):
    return max(low, min(high, value))


def useful_exponent(rng, rho, scale):
    """Exponent that puts the scaled rho between about 0.5 and 30 LLR units."""
    target = 2.0 ** rng.uniform(-1, 5)
    gain = max(rho, 1) * max(scale, 1) / 16
    exponent = 0
    while gain * 2.0 ** exponent > target and exponent > -128:
        exponent -= 1
    while gain * 2.0 ** exponent < target / 2 and exponent < 127:
        exponent += 1
    return exponent


def typical_layer(rng, mod, scale):
    """z = rho x for a constellation point x plus noise, rho normalized."""
    levels = [k for k, _ in demapper.axis_levels(mod)]
    unit = (2, 10, 42, 170)[mod] ** -0.5
    rho = rng.randrange(1 << 13, 1 << 17)
    noise = rng.choice((0.02, 0.1, 0.3, 1.0))
    z = []
    for _ in range(2):
        x = unit * rng.choice(levels) + rng.gauss(0, noise)
        z.append(clip(int(round(rho * x)), -(1 << 17), (1 << 17) - 1))
    return (z[0], z[1], rho, useful_exponent(rng, rho, scale))


def boundary_layer(rng, mod, scale):
    """z placed so that U lands at or next to a decision threshold 2mR."""
    rho = rng.randrange(1 << 12, 1 << 17)
    drop = 17 - demapper.KEEP
    energy = demapper.term_sum(rho >> drop, demapper.ENERGY_TERMS[mod])
    z = []
    for _ in range(2):
        target = 2 * rng.randrange(0, 8) * energy + rng.choice((0, 0, -1, 1, -2, 2))
        low, high = 0, (1 << demapper.KEEP) - 1
        while low < high:
            middle = (low + high) // 2
            if demapper.term_sum(middle, demapper.LEVEL_TERMS[mod]) < target:
                low = middle + 1
            else:
                high = middle
        magnitude = (low << drop) | rng.randrange(1 << drop)
        magnitude = min(magnitude, (1 << 17) - 1)
        z.append(~magnitude if rng.randrange(2) else magnitude)
    return (z[0], z[1], rho, useful_exponent(rng, rho, scale) + rng.randrange(-2, 3))


def random_layer(rng):
    return (rng.randrange(-(1 << 17), 1 << 17), rng.randrange(-(1 << 17), 1 << 17),
            rng.randrange(1 << 18), rng.randrange(-128, 128))


def edge_layer(rng):
    pick = lambda options: rng.choice(options)
    z_values = (0, 1, -1, (1 << 17) - 1, -(1 << 17), 4096, -4096)
    return (pick(z_values), pick(z_values), pick((0, 1, (1 << 18) - 1, 1 << 16)),
            pick((-128, 127, 0, -1, -20, 5, 10, 20, 30)))


def vector(rng, kind):
    mod = rng.randrange(4)
    if kind == "edge":
        scale = rng.choice((0, 1, 2, 16, 128, 255))
    else:
        scale = rng.choice((rng.randrange(256), rng.randrange(8, 64)))
    layers = []
    for _ in range(2):
        if kind == "typical":
            layers.append(typical_layer(rng, mod, scale))
        elif kind == "boundary":
            layers.append(boundary_layer(rng, mod, scale))
        elif kind == "random":
            layers.append(random_layer(rng))
        else:
            layers.append(edge_layer(rng))
    values = {"group": rng.randrange(2), "mod": mod, "scale": scale}
    for l, layer in enumerate(layers):
        for name, value in zip(("z%d_i", "z%d_q", "rho%d", "exp%d"), layer):
            values[name % l] = value
    expected = demapper.llr_word(layers[0], layers[1], mod, scale)
    return pack(expected, values)


def main():
    path = sys.argv[1]
    count = int(sys.argv[2])
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    kinds = ("typical", "typical", "boundary", "random", "edge")
    with open(path, "w") as out:
        for index in range(count):
            out.write(vector(rng, kinds[index % len(kinds)]) + "\n")
        out.write("8" + "0" * 63 + "\n")


if __name__ == "__main__":
    main()
