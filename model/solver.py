"""Bit-accurate model of the lane solver (det_solver).

Every value of the solver is a complex float: two 16-bit signed mantissas
sharing one 8-bit signed exponent, value = (mi + j mq) * 2^e.  The whole
computation is a fixed list of MAC operations (dst = c +/- a * b or
a * conj(b)) and reciprocals.  The same lists drive the schedule generator
(model/schedule.py), so the RTL executes exactly these operations.
"""

MANT_BITS = 16
EXP_MIN = -128
EXP_MAX = 127
SUM_BITS = 2 * MANT_BITS + 2
SEED_BITS = (MANT_BITS - 2) // 2
SEED_WIDTH = SEED_BITS + 3
INPUT_FRAME = 24

ZERO = (0, 0, EXP_MIN)
ONE = (1 << (MANT_BITS - 2), 0, -(MANT_BITS - 2))


def _wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _redundant_sign_bits(value, bits):
    """Leading bits below the sign bit that equal it."""
    count = 0
    sign = (value >> (bits - 1)) & 1
    for position in range(bits - 2, -1, -1):
        if ((value >> position) & 1) != sign:
            break
        count += 1
    return count


def _clamp_exp(mant_i, mant_q, exponent):
    if (mant_i == 0 and mant_q == 0) or exponent < EXP_MIN:
        return ZERO
    return (mant_i, mant_q, min(exponent, EXP_MAX))


def normalize(sum_i, sum_q, exponent):
    """Sums to a float; truncation toward minus infinity."""
    shift = min(_redundant_sign_bits(sum_i, SUM_BITS),
                _redundant_sign_bits(sum_q, SUM_BITS))
    drop = SUM_BITS - MANT_BITS
    mant_i = _wrap(sum_i << shift, SUM_BITS) >> drop
    mant_q = _wrap(sum_q << shift, SUM_BITS) >> drop
    return _clamp_exp(mant_i, mant_q, exponent + drop - shift)


def input_value(code_i, code_q, exponent):
    """Port codes to a normalized float, so that alignment by exponent holds.

    Codes are normalized in a 24-bit frame and cut to the mantissa width;
    only an n0 code of 32768 or more loses its lowest bit.
    """
    shift = min(_redundant_sign_bits(code_i, INPUT_FRAME),
                _redundant_sign_bits(code_q, INPUT_FRAME))
    drop = INPUT_FRAME - MANT_BITS
    return _clamp_exp((code_i << shift) >> drop, (code_q << shift) >> drop, exponent - shift + drop)


def _shift_right(value, amount):
    """Arithmetic shift; a negative amount shifts left."""
    if amount < 0:
        return value << -amount
    return value >> min(amount, 63)


def mac(a, b, c, conj=False, sub=False, real=False):
    """c + a * b, c - a * b, with b optionally conjugated.

    Returns the normalized result and the unnormalized real sum with its
    exponent, which is what the reciprocal unit receives.
    """
    a_i, a_q, a_e = a
    b_i, b_q, b_e = b
    c_i, c_q, c_e = c
    if conj:
        b_q = -b_q
    prod_i = a_i * b_i - a_q * b_q
    prod_q = a_i * b_q + a_q * b_i
    prod_e = a_e + b_e
    acc_i = c_i << MANT_BITS
    acc_q = c_q << MANT_BITS
    acc_e = c_e - MANT_BITS
    if prod_e >= acc_e:
        exponent = prod_e
        acc_i = _shift_right(acc_i, prod_e - acc_e)
        acc_q = _shift_right(acc_q, prod_e - acc_e)
    else:
        exponent = acc_e
        prod_i = _shift_right(prod_i, acc_e - prod_e)
        prod_q = _shift_right(prod_q, acc_e - prod_e)
    if sub:
        sum_i = acc_i - prod_i
        sum_q = acc_q - prod_q
    else:
        sum_i = acc_i + prod_i
        sum_q = acc_q + prod_q
    if real:
        sum_q = 0
    return normalize(sum_i, sum_q, exponent), (sum_i, exponent)


def seed_table():
    """Reciprocal seeds at the middle of each interval of the mantissa."""
    table = []
    top = 1 << SEED_WIDTH
    for index in range(1 << SEED_BITS):
        middle = 1.0 + (index + 0.5) / (1 << SEED_BITS)
        table.append(min(top - 1, int(top / middle + 0.5)))
    return table


SEED = seed_table()


def _normalize_positive(value, exponent):
    length = value.bit_length()
    leading = SUM_BITS - length
    mantissa = (value << leading) >> (SUM_BITS - MANT_BITS)
    return mantissa, exponent + SUM_BITS - MANT_BITS - leading


def recip(sum_i, exponent, n0, pivot=True):
    """1 / d by seed table and one Newton step, a pivot d floored at n0."""
    floor_code = max(n0, 1)
    floor_mant, floor_exp = _normalize_positive(floor_code, -14)
    if sum_i <= 0:
        mant, exp_d = floor_mant, floor_exp
    else:
        mant, exp_d = _normalize_positive(sum_i, exponent)
        if pivot and (exp_d, mant) < (floor_exp, floor_mant):
            mant, exp_d = floor_mant, floor_exp
    seed = SEED[(mant >> (MANT_BITS - 1 - SEED_BITS)) & ((1 << SEED_BITS) - 1)]
    product_bits = MANT_BITS + SEED_WIDTH
    product = mant * seed
    error = ((~product) & ((1 << product_bits) - 1)) >> SEED_WIDTH
    refined = (seed * error) >> SEED_WIDTH
    if refined >> (MANT_BITS - 1):
        refined = (1 << (MANT_BITS - 1)) - 1
    return _clamp_exp(refined, 0, -2 * (MANT_BITS - 1) - exp_d)


# OPERATION LISTS

class Op:
    __slots__ = ("dst", "a", "b", "c", "conj", "sub", "real", "recip")

    def __init__(self, dst, a, b, c, conj=False, sub=False, real=False, recip=None):
        self.dst = dst
        self.a = a
        self.b = b
        self.c = c
        self.conj = conj
        self.sub = sub
        self.real = real
        self.recip = recip

    def sources(self):
        return [self.a, self.b, self.c]


CONSTANTS = ("zero", "one", "n0")
RECIPS = ("r0", "r1", "r2", "r3", "ra", "rc")
PIVOTS = RECIPS[:4]


class Builder:
    def __init__(self):
        self.ops = []
        self.count = 0

    def mac(self, a, b, c="zero", conj=False, sub=False, real=False, name=None):
        if name is None:
            self.count += 1
            name = "t%d" % self.count
        self.ops.append(Op(name, a, b, c, conj, sub, real))
        return name

    def to_recip(self, a, b, c, index, conj=False, sub=False, real=True):
        self.ops.append(Op(None, a, b, c, conj, sub, real, index))
        return index


def _factor(build, two_pass, columns):
    """R build and LDL^H with the right-hand columns; returns F, L and pivots."""
    r = {}
    for i in range(4):
        for j in range(i + 1):
            diagonal = i == j
            if two_pass:
                first = ("w%d0" % i, "ho%d0" % j)
                second = ("w%d1" % i, "ho%d1" % j)
            else:
                first = ("ho%d0" % i, "ho%d0" % j)
                second = ("ho%d1" % i, "ho%d1" % j)
            partial = build.mac(first[0], first[1], "n0" if diagonal else "zero",
                                conj=True, real=diagonal)
            if i == 0 and j == 0:
                build.to_recip(second[0], second[1], partial, "r0", conj=True)
            else:
                r[i, j] = build.mac(second[0], second[1], partial, conj=True, real=diagonal)

    rows = {(i, col): name for (i, col), name in columns.items()}
    multipliers = {}
    for k in range(4):
        pivot = "r%d" % k
        for i in range(k + 1, 4):
            multipliers[i, k] = build.mac(pivot, r[i, k])
        # trailing updates in the form R - r_k * (R_ik conj R_jk), so that a
        # pivot costs one operation after its reciprocal
        updates = {}
        for i in range(k + 1, 4):
            for j in range(k + 1, i + 1):
                updates[i, j] = build.mac(r[i, k], r[j, k], conj=True, real=i == j)
        for i in range(k + 1, 4):
            for j in range(k + 1, i + 1):
                if i == j == k + 1:
                    build.to_recip(pivot, updates[i, j], r[i, j], "r%d" % (k + 1), sub=True)
                else:
                    r[i, j] = build.mac(pivot, updates[i, j], r[i, j], sub=True, real=i == j)
        for i in range(k + 1, 4):
            for col in range(len(columns) // 4):
                rows[i, col] = build.mac(multipliers[i, k], rows[k, col], rows[i, col], sub=True)
    return rows, multipliers


def _filter(build, rows):
    """A' = F^H D^-1 F, its reciprocals and the cross terms."""
    scaled = {}
    for k in range(4):
        for layer in range(2):
            scaled[k, layer] = build.mac("r%d" % k, rows[k, layer], conj=True)

    def dot(left, right, real):
        total = "zero"
        for k in range(4):
            total = build.mac(scaled[k, left], rows[k, right], total, real=real)
        return total

    a_prime = dot(0, 0, True)
    cross = dot(0, 1, False)
    c_prime = dot(1, 1, True)
    build.to_recip("one", "one", a_prime, "ra")
    build.to_recip("one", "one", c_prime, "rc")
    q0 = build.mac("rc", cross)
    q1 = build.mac("ra", cross, conj=True)
    build.mac(q0, cross, a_prime, conj=True, sub=True, real=True, name="rho0")
    build.mac(q1, cross, c_prime, sub=True, real=True, name="rho1")
    return scaled, q0, q1


def program_pass_two():
    build = Builder()
    residual = {}
    for i in range(4):
        partial = build.mac("s0", "ho%d0" % i, "y%d" % i, sub=True)
        residual[i] = build.mac("s1", "ho%d1" % i, partial, sub=True)
    for i in range(4):
        for layer in range(2):
            build.mac("v%d" % layer, "ho%d%d" % (i, layer), name="w%d%d" % (i, layer))
    columns = {}
    for i in range(4):
        columns[i, 0] = "hg%d0" % i
        columns[i, 1] = "hg%d1" % i
        columns[i, 2] = residual[i]
    rows, _ = _factor(build, True, columns)
    scaled, q0, q1 = _filter(build, rows)
    soft = {}
    for layer in range(2):
        total = "zero"
        for k in range(4):
            total = build.mac(scaled[k, layer], rows[k, 2], total)
        soft[layer] = total
    build.mac(q0, soft[1], soft[0], sub=True, name="z0")
    build.mac(q1, soft[0], soft[1], sub=True, name="z1")
    return build.ops


def program_tone():
    build = Builder()
    columns = {}
    for i in range(4):
        columns[i, 0] = "hg%d0" % i
        columns[i, 1] = "hg%d1" % i
    rows, multipliers = _factor(build, False, columns)
    scaled, q0, q1 = _filter(build, rows)

    # conj(L^-H D^-1 F) by back substitution, then the 2x4 filter
    back = {}
    for layer in range(2):
        back[3, layer] = scaled[3, layer]
        for i in (2, 1, 0):
            total = scaled[i, layer]
            for j in range(i + 1, 4):
                total = build.mac(multipliers[j, i], back[j, layer], total, sub=True)
            back[i, layer] = total
    for k in range(4):
        build.mac(q0, back[k, 1], back[k, 0], sub=True, name="m0%d" % k)
        build.mac(q1, back[k, 0], back[k, 1], sub=True, name="m1%d" % k)
    return build.ops


def program_apply():
    build = Builder()
    for prefix, out in (("y", "z"), ("yb", "zb"), ("yc", "zc")):
        for layer in range(2):
            total = "zero"
            for k in range(4):
                name = "%s%d" % (out, layer) if k == 3 else None
                total = build.mac("m%d%d" % (layer, k), "%s%d" % (prefix, k), total, name=name)
    return build.ops


PROGRAMS = {
    "pass_two": program_pass_two,
    "tone": program_tone,
    "apply": program_apply,
}

PROGRAM_OUTPUTS = {
    "pass_two": ("z0", "z1", "rho0", "rho1"),
    "tone": ("m00", "m01", "m02", "m03", "m10", "m11", "m12", "m13", "rho0", "rho1"),
    "apply": ("z0", "z1", "zb0", "zb1", "zc0", "zc1"),
}


def run(ops, env, n0):
    env = dict(env)
    env["zero"] = ZERO
    env["one"] = ONE
    env["n0"] = input_value(n0, 0, -14)
    for op in ops:
        value, partial = mac(env[op.a], env[op.b], env[op.c], op.conj, op.sub, op.real)
        if op.recip is not None:
            env[op.recip] = recip(partial[0], partial[1], n0, op.recip in PIVOTS)
        else:
            env[op.dst] = value
    return env


# PORT FORMATS

def channel_value(code):
    return input_value(code[0], code[1], -12)


def soft_values(beat):
    soft_i, soft_q, variance = beat
    return input_value(soft_i, soft_q, -10), input_value(variance, 0, -7)


def channel_inputs(group, h0, h1):
    desired, other = (h0, h1) if group == 0 else (h1, h0)
    env = {}
    for i in range(4):
        for layer in range(2):
            env["ho%d%d" % (i, layer)] = channel_value(other[2 * i + layer])
            env["hg%d%d" % (i, layer)] = channel_value(desired[2 * i + layer])
    return env


OUT_BITS = 18


def pack(z, rho):
    """Output fields: 18-bit z and rho mantissas on one exponent."""
    z_i, z_q, z_e = z
    rho_m, _, rho_e = rho
    if rho_m < 0:
        rho_m = 0
    exponent = max(z_e, rho_e)
    drop = MANT_BITS - OUT_BITS
    # the output exponent stays in 8 bits: a result below 2^-128 loses low bits
    extra = max(EXP_MIN - (exponent + drop), 0)
    return (_shift_right(z_i, exponent - z_e + drop + extra), _shift_right(z_q, exponent - z_e + drop + extra),
            _shift_right(rho_m, exponent - rho_e + drop + extra), min(exponent + drop + extra, EXP_MAX))


def tone_state(group, h0, h1, n0):
    return run(program_tone(), channel_inputs(group, h0, h1), n0)


def apply_tone(state, y, n0):
    env = {name: state[name] for name in PROGRAM_OUTPUTS["tone"]}
    for k in range(4):
        env["y%d" % k] = channel_value(y[k])
        env["yb%d" % k] = channel_value(y[k])
        env["yc%d" % k] = channel_value(y[k])
    out = run(program_apply(), env, n0)
    return pack(out["z0"], state["rho0"]) + pack(out["z1"], state["rho1"])


def solve(y, h0, h1, n0, soft=None):
    results = []
    for group in (0, 1):
        if soft is None:
            results.append(apply_tone(tone_state(group, h0, h1, n0), y, n0))
            continue
        env = channel_inputs(group, h0, h1)
        other = 1 - group
        for layer in range(2):
            env["s%d" % layer], env["v%d" % layer] = soft_values(soft[2 * other + layer])
        for k in range(4):
            env["y%d" % k] = channel_value(y[k])
        out = run(program_pass_two(), env, n0)
        results.append(pack(out["z0"], out["rho0"]) + pack(out["z1"], out["rho1"]))
    return tuple(results)
