"""Writes the soft-symbol testbench vectors: a-priori word, modulation and both expected beats."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import soft_symbols  # noqa: E402


def place(word, axis, combination):
    """Puts the four codes of combination on one axis (layer axis // 2, I or Q)."""
    layer, part = divmod(axis, 2)
    for i in range(4):
        code = (combination >> (4 * i)) & 0xF
        word |= code << (4 * (8 * layer + 2 * i + part))
    return word


def line(word, mod):
    beat0, beat1 = soft_symbols.soft_beats(word, mod)
    return "%064x" % (word | (mod << 64) | (beat0 << 66) | (beat1 << 98))


def main():
    path = sys.argv[1]
    extra = int(sys.argv[2]) if len(sys.argv) > 2 else 20000
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    with open(path, "w") as out:
        # every code combination on every axis, for each modulation
        for mod in range(4):
            for n in range(1 << 16):
                word = place(0, 0, n)
                word = place(word, 1, (n * 7919 + 13) & 0xFFFF)
                word = place(word, 2, int("{:016b}".format(n)[::-1], 2))
                word = place(word, 3, rng.getrandbits(16))
                out.write(line(word, mod) + "\n")
        for _ in range(extra):
            out.write(line(rng.getrandbits(64), rng.randrange(4)) + "\n")
        out.write("8" + "0" * 63 + "\n")


if __name__ == "__main__":
    main()
