"""Random and structured resource elements for the det_solver unit testbench.

Arguments: output folder, seed, resource-element count, and optionally
pass_one or pass_two to hold every pass to one kind with 14 symbols a tone
(the throughput runs).  Writes stimulus.txt and expected.txt.
"""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import solver  # noqa: E402

N0_CODES = (0, 1, 16, 64, 164, 1638, 16384, 65535)


def clip(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(round(value))))


def element(value):
    return (clip(value.real * 4096, 16), clip(value.imag * 4096, 16))


def gaussian(scale):
    return complex(random.gauss(0, scale), random.gauss(0, scale)) / math.sqrt(2)


def channel(kind):
    scale = random.choice((0.25, 0.5, 1.0, 2.0, 4.0))
    h = [[gaussian(scale) for _ in range(2)] for _ in range(4)]
    if kind == "rank_one":
        factor = gaussian(1.0)
        for a in range(4):
            h[a][1] = h[a][0] * factor
    elif kind == "zero":
        h = [[0j, 0j] for _ in range(4)]
    elif kind == "full_scale":
        h = [[complex(random.choice((-8, 7.999)), random.choice((-8, 7.999))) for _ in range(2)] for _ in range(4)]
    return h


def aligned(other):
    """A desired channel close to the interference, so the whitening cancels most of it."""
    factor = gaussian(1.0)
    return [[other[a][layer] * factor + gaussian(0.01) for layer in range(2)] for a in range(4)]


def flatten(h):
    return [element(h[a][layer]) for a in range(4) for layer in range(2)]


def samples(h0, h1, n0_code, kind):
    if kind == "random":
        return [(random.randint(-32768, 32767), random.randint(-32768, 32767)) for _ in range(4)]
    noise = math.sqrt(max(n0_code, 1) / 16384)
    symbols = [cmath.exp(1j * math.pi / 4 * (2 * random.randint(0, 3) + 1)) for _ in range(4)]
    values = []
    for a in range(4):
        value = sum(h0[a][l] * symbols[l] for l in range(2)) + sum(h1[a][l] * symbols[2 + l] for l in range(2))
        values.append(element(value + gaussian(noise)))
    return values


def soft_beats():
    beats = []
    for _ in range(4):
        style = random.random()
        if style < 0.1:
            beats.append((random.randint(-2048, 2047), random.randint(-2048, 2047), random.choice((0, 255))))
        else:
            variance = random.choice((0.0, 0.02, 0.2, 0.5, 1.0))
            symbol = cmath.exp(1j * math.pi / 4 * (2 * random.randint(0, 3) + 1)) * math.sqrt(1 - variance)
            beats.append((clip(symbol.real * 1024, 12), clip(symbol.imag * 1024, 12), min(255, int(variance * 128))))
    return beats


def hex_field(value, bits):
    return "%0*x" % ((bits + 3) // 4, value & ((1 << bits) - 1))


def pack_elements(pairs):
    word = 0
    for index, (real, imag) in enumerate(pairs):
        word |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * index)
    return word


def pack_soft(beats):
    word = 0
    for index, (real, imag, variance) in enumerate(beats):
        word |= ((real & 0xFFF) | ((imag & 0xFFF) << 12) | (variance << 24)) << (32 * index)
    return word


def draw_tone():
    kind = random.choice(("gauss", "gauss", "gauss", "rank_one", "aligned", "zero", "full_scale"))
    if kind == "aligned":
        h1 = channel("gauss")
        h0 = aligned(h1)
    else:
        h0 = channel(kind)
        h1 = channel(random.choice(("gauss", "gauss", kind)))
    if random.random() < 0.5:
        h0, h1 = h1, h0
    return h0, h1


def main():
    folder = sys.argv[1]
    random.seed(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    count = int(sys.argv[3]) if len(sys.argv) > 3 else 1500
    only = sys.argv[4] if len(sys.argv) > 4 else None
    stimulus = []
    expected = []
    while len(stimulus) < count:
        pass_two = random.random() < 0.5
        n0_code = random.choice(N0_CODES)
        tones = random.randint(1, 6)
        symbols = random.choice((1, 2, 3, 5, 14))
        if only is not None:
            pass_two = only == "pass_two"
            n0_code = 164
            tones = 16
            symbols = 14
        for _ in range(tones):
            h0, h1 = draw_tone()
            flat0 = flatten(h0)
            flat1 = flatten(h1)
            state = None
            if not pass_two:
                state = [solver.tone_state(group, flat0, flat1, n0_code) for group in (0, 1)]
            for symbol in range(symbols):
                y = samples(h0, h1, n0_code, random.choice(("model", "model", "random")))
                soft = soft_beats() if pass_two else None
                if pass_two:
                    results = solver.solve(y, flat0, flat1, n0_code, soft)
                else:
                    results = [solver.apply_tone(state[group], y, n0_code) for group in (0, 1)]
                    if symbol == 0:
                        assert tuple(results) == solver.solve(y, flat0, flat1, n0_code)
                stimulus.append(" ".join((
                    str(int(pass_two)), hex_field(n0_code, 16), str(int(symbol == 0)),
                    hex_field(pack_elements(y), 128), hex_field(pack_elements(flat0), 256),
                    hex_field(pack_elements(flat1), 256), hex_field(pack_soft(soft) if soft else 0, 128))))
                for group in (0, 1):
                    z0_i, z0_q, rho0, exp0, z1_i, z1_q, rho1, exp1 = results[group]
                    expected.append(" ".join((
                        str(group), hex_field(z0_i, 18), hex_field(z0_q, 18), hex_field(rho0, 18), hex_field(exp0, 8),
                        hex_field(z1_i, 18), hex_field(z1_q, 18), hex_field(rho1, 18), hex_field(exp1, 8))))
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        handle.write("%d\n" % len(stimulus))
        handle.write("\n".join(stimulus) + "\n")
    with open(os.path.join(folder, "expected.txt"), "w") as handle:
        handle.write("%d\n" % len(expected))
        handle.write("\n".join(expected) + "\n")


if __name__ == "__main__":
    main()
