"""LLR agreement of model/solver.py with a double-precision MMSE, by mantissa width.

Draws REs like the detector's workload (256-QAM on both groups, TRP powers 0
and -3 dB unless DB1 says otherwise, n0 code 49 unless N0 says otherwise,
half of them in pass two), demaps the solver's output and the reference with
model/demapper.py at scale 1, and counts LLR codes that differ.
Arguments: number of REs, then the mantissa widths to try.
"""

import cmath
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import demapper  # noqa: E402
import solver  # noqa: E402


def set_width(width):
    """Rebuild the model's width-dependent constants for another mantissa."""
    solver.MANT_BITS = width
    solver.SUM_BITS = 2 * width + 2
    solver.ONE = (1 << (width - 2), 0, -(width - 2))
    solver.SEED_BITS = (width - 2) // 2
    solver.SEED_WIDTH = solver.SEED_BITS + 3
    solver.SEED = solver.seed_table()


def code(value, bits=16, scale=4096):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(round(value * scale))))


def packed(z, rho):
    """A floating-point result in the output format, rounded on one exponent."""
    largest = max(abs(z.real), abs(z.imag), abs(rho), 1e-30)
    exponent = math.floor(math.log2(largest)) - 16
    unit = 2.0 ** exponent
    return (int(round(z.real / unit)), int(round(z.imag / unit)), max(0, int(round(rho / unit))), exponent)


def reference(y, channels, n0, soft, group):
    other = 1 - group
    if soft is None:
        variance = np.eye(2)
        symbols = np.zeros(2)
    else:
        variance = np.diag([soft[2 * other + layer][2] / 128 for layer in range(2)])
        symbols = np.array([complex(soft[2 * other + layer][0], soft[2 * other + layer][1]) / 1024
                            for layer in range(2)])
    covariance = channels[other] @ variance @ channels[other].conj().T + n0 * np.eye(4)
    inverse = np.linalg.inv(covariance)
    matrix = channels[group].conj().T @ inverse @ channels[group] + np.eye(2)
    vector = channels[group].conj().T @ inverse @ (y - channels[other] @ symbols)
    layers = []
    for layer in (0, 1):
        cross = 1 - layer
        rho = matrix[layer, layer].real - 1 - abs(matrix[layer, cross]) ** 2 / matrix[cross, cross].real
        z = vector[layer] - matrix[layer, cross] / matrix[cross, cross].real * vector[cross]
        layers.append(packed(z, rho))
    return layers


def qam256():
    levels = [-15, -13, -11, -9, -7, -5, -3, -1, 1, 3, 5, 7, 9, 11, 13, 15]
    return complex(random.choice(levels), random.choice(levels)) / math.sqrt(170)


def draw(count, n0_code, power_db):
    random.seed(5)
    np.random.seed(5)
    cases = []
    for index in range(count):
        codes = []
        for db in power_db:
            sigma = 10 ** (db / 20) / math.sqrt(2)
            codes.append([(code(random.gauss(0, sigma)), code(random.gauss(0, sigma))) for _ in range(8)])
        channels = [np.array([complex(i, q) for i, q in c]).reshape(4, 2) / 4096 for c in codes]
        symbols = np.array([qam256() for _ in range(4)])
        n0 = n0_code / 16384
        noise = math.sqrt(n0 / 2) * (np.random.randn(4) + 1j * np.random.randn(4))
        received = channels[0] @ symbols[:2] + channels[1] @ symbols[2:] + noise
        y = [(code(v.real), code(v.imag)) for v in received]
        soft = None
        if index % 2 == 0:
            soft = []
            for k in range(4):
                variance = random.choice((0.0, 0.02, 0.1, 0.3))
                mean = symbols[k] * math.sqrt(1 - variance)
                soft.append((code(mean.real, 12, 1024), code(mean.imag, 12, 1024), min(255, int(round(variance * 128)))))
        value = np.array([complex(i, q) for i, q in y]) / 4096
        cases.append((y, codes, channels, value, soft))
    return cases


def codes_of(word):
    return [((word >> (4 * k)) & 0xF) - (16 if (word >> (4 * k)) & 0x8 else 0) for k in range(16)]


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 300
    widths = [int(argument) for argument in sys.argv[2:]] or [solver.MANT_BITS]
    n0_code = int(os.environ.get("N0", "49"))
    cases = draw(count, n0_code, (0.0, float(os.environ.get("DB1", "-3"))))
    expected = []
    for y, codes, channels, value, soft in cases:
        words = []
        for group in (0, 1):
            layer0, layer1 = reference(value, channels, n0_code / 16384, soft, group)
            words.append(codes_of(demapper.llr_word(layer0, layer1, 3, 16)))
        expected.append(words)
    for width in widths:
        set_width(width)
        differences = []
        for (y, codes, channels, value, soft), words in zip(cases, expected):
            results = solver.solve(y, codes[0], codes[1], n0_code, soft)
            for group in (0, 1):
                got = codes_of(demapper.llr_word(results[group][0:4], results[group][4:8], 3, 16))
                differences += [abs(a - b) for a, b in zip(got, words[group])]
        total = len(differences)
        print("mantissa %2d bits: LLR codes differing %.2f%%, by two or more %.3f%%, largest %d" % (
            width, 100.0 * sum(1 for d in differences if d) / total,
            100.0 * sum(1 for d in differences if d >= 2) / total, max(differences)))


if __name__ == "__main__":
    main()
