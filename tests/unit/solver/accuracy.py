"""Accuracy of model/solver.py against a double-precision MMSE.

Prints, by post-MMSE SINR, the error power of z relative to its noise power
rho, and the relative error of rho.  Argument: number of REs (default 600).
"""

import cmath
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
import solver  # noqa: E402


def code(value, bits=16, scale=4096):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, int(round(value * scale))))


def reference(y, channels, n0, soft):
    """Unbiased MMSE z and rho in floating point, as the contracts define them."""
    results = []
    for group in (0, 1):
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
            layers.append((z, rho))
        results.append(layers)
    return results


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 600
    random.seed(5)
    np.random.seed(5)
    bins = {}
    for case in range(count):
        scale = random.choice((0.25, 0.5, 1.0, 2.0)) / math.sqrt(2)
        n0_code = random.choice((16, 64, 164, 1638, 16384))
        n0 = n0_code / 16384
        codes = []
        for _ in range(2):
            codes.append([(code(random.gauss(0, scale)), code(random.gauss(0, scale))) for _ in range(8)])
        channels = [np.array([complex(i, q) for i, q in c]).reshape(4, 2) / 4096 for c in codes]
        symbols = np.array([cmath.exp(1j * math.pi / 4 * (2 * random.randint(0, 3) + 1)) for _ in range(4)])
        noise = math.sqrt(n0 / 2) * (np.random.randn(4) + 1j * np.random.randn(4))
        received = channels[0] @ symbols[:2] + channels[1] @ symbols[2:] + noise
        y = [(code(v.real), code(v.imag)) for v in received]
        y_value = np.array([complex(i, q) for i, q in y]) / 4096
        soft = None
        if case % 2 == 0:
            soft = []
            for k in range(4):
                variance = random.choice((0.0, 0.01, 0.1, 0.5, 1.0))
                mean = symbols[k] * math.sqrt(1 - variance)
                soft.append((code(mean.real, 12, 1024), code(mean.imag, 12, 1024), min(255, int(round(variance * 128)))))
        got = solver.solve(y, codes[0], codes[1], n0_code, soft)
        expected = reference(y_value, channels, n0, soft)
        for group in (0, 1):
            for layer in (0, 1):
                z_i, z_q, rho, exponent = got[group][4 * layer:4 * layer + 4]
                z = complex(z_i, z_q) * 2.0 ** exponent
                rho_value = rho * 2.0 ** exponent
                z_ref, rho_ref = expected[group][layer]
                sinr = 10 * math.log10(max(rho_ref, 1e-9))
                band = "<10" if sinr < 10 else "10-20" if sinr < 20 else "20-30" if sinr < 30 else "30-40" if sinr < 40 else ">40"
                key = ("pass one" if soft is None else "pass two", band)
                bins.setdefault(key, []).append((abs(z - z_ref) ** 2 / max(rho_ref, 1e-12),
                                                 abs(rho_value - rho_ref) / max(rho_ref, 1e-12)))
    print("%-9s %-6s %5s %10s %10s %10s" % ("pass", "SINR", "count", "z median", "z 95%", "rho 95%"))
    for key in sorted(bins):
        values = bins[key]
        z_error = sorted(value[0] for value in values)
        rho_error = sorted(value[1] for value in values)
        print("%-9s %-6s %5d %10.1e %10.1e %10.1e" % (key[0], key[1], len(values), z_error[len(z_error) // 2],
                                                    z_error[int(0.95 * len(z_error))],
                                                    rho_error[int(0.95 * len(rho_error))]))


if __name__ == "__main__":
    main()
