import math
from multiprocessing import Pool

import demapper
import soft_symbols
import solver

MASK64 = (1 << 64) - 1

CHUNK_TONES = 16
MAX_TONES = 3276
MAX_SYMBOLS = 14

# hash kinds
KIND_CHANNEL = 1
KIND_NOISE = 2
KIND_BITS = 3
KIND_APRIORI = 4
KIND_FILL = 5

# 2^20 / sqrt(2), sqrt(10), sqrt(42), sqrt(170): unit average power per TS 38.211 section 5.1
SYMBOL_SCALE = (741455, 331589, 161799, 80422)

# Irwin-Hall sum of four 16-bit uniforms, minus its mean
GAUSS_SIGMA = 37837.22723720648
AMP_SHIFT = 24


# STIMULUS HASH
# Every stimulus word is a pure function of its pass and RE, in integer
# arithmetic only, because the testbench regenerates it bit for bit instead of
# reading it from a file.

def mix64(value):
    value = (value + 0x9E3779B97F4A7C15) & MASK64
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
    return value ^ (value >> 31)


def draw(seed, kind, tone, index, sub):
    key = ((((seed * 16 + kind) * 4096 + tone) * 16 + index) * 64 + sub) & MASK64
    return mix64(key)


def gauss(word):
    total = 0
    for k in range(4):
        total += (word >> (16 * k)) & 0xFFFF
    return total - 2 * 65535


def scaled(value, amp):
    return (value * amp) >> AMP_SHIFT


def amplitude(sigma):
    """Integer amplitude that turns a gauss() draw into standard deviation sigma."""
    return int(round(sigma * (1 << AMP_SHIFT) / GAUSS_SIGMA))


def saturate(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# PASS PARAMETERS

class Pass:
    """One pass as the front end and the decoder see it."""

    def __init__(self, tones, symbols, second, lanes8, mod, scale, n0, seed,
                 channel_db=(0.0, -3.0), noise=None, reliability=2.0, grid=False):
        self.tones = tones
        self.symbols = symbols
        self.second = second
        self.lanes8 = lanes8
        self.mod = tuple(mod)
        self.scale = tuple(scale)
        self.n0 = n0
        self.seed = seed
        # element power per TRP, and the noise actually added
        power = [10 ** (db / 10) for db in channel_db]
        self.amp = tuple(amplitude(math.sqrt(p / 2) * 4096) for p in power)
        noise_power = n0 / 16384 if noise is None else noise
        self.amp_noise = amplitude(math.sqrt(noise_power / 2) * 4096)
        # consistent Gaussian a-priori LLR: mean mu, variance 2 mu, in nats
        self.mu = int(round(reliability))
        self.amp_mu = amplitude(math.sqrt(2 * reliability))
        # channel and sample codes on a coarse grid instead of the channel model
        self.grid = grid

    def config_word(self):
        word = self.tones & 0xFFF
        word |= (self.symbols & 0xF) << 12
        word |= int(self.second) << 16
        word |= int(self.lanes8) << 17
        word |= (self.mod[0] & 3) << 18
        word |= (self.mod[1] & 3) << 20
        word |= (self.scale[0] & 0xFF) << 24
        word |= (self.scale[1] & 0xFF) << 32
        word |= (self.n0 & 0xFFFF) << 40
        return word

    def res(self):
        return self.tones * self.symbols


def config_valid(word):
    tones = word & 0xFFF
    symbols = (word >> 12) & 0xF
    return 0 < tones <= MAX_TONES and tones % 12 == 0 and 0 < symbols <= MAX_SYMBOLS


# STIMULUS

def grid_code(word):
    """A small integer times a power of two, so that products have few significant bits."""
    magnitude = (word & 7) << (6 + (word >> 3) % 7)
    return -magnitude if (word >> 8) & 1 else magnitude


def channel(p, tone, trp):
    """Eight (I, Q) codes in element order k (antenna k // 2, layer k % 2)."""
    if p.grid:
        return [(grid_code(draw(p.seed, KIND_CHANNEL, tone, trp, 2 * k)),
                 grid_code(draw(p.seed, KIND_CHANNEL, tone, trp, 2 * k + 1))) for k in range(8)]
    elements = []
    for k in range(8):
        i = scaled(gauss(draw(p.seed, KIND_CHANNEL, tone, trp, 2 * k)), p.amp[trp])
        q = scaled(gauss(draw(p.seed, KIND_CHANNEL, tone, trp, 2 * k + 1)), p.amp[trp])
        elements.append((saturate(i, -32768, 32767), saturate(q, -32768, 32767)))
    return elements


def true_bits(p, tone, symbol):
    """32 bits: group g, layer l, bit j at 16 g + 8 l + j."""
    return draw(p.seed, KIND_BITS, tone, symbol, 0) & 0xFFFFFFFF


def level(bits, mod):
    """Amplitude level of one axis from its bits (first bit first), TS 38.211 section 5.1."""
    s = [1 - 2 * b for b in bits]
    if mod == 0:
        return s[0]
    if mod == 1:
        return s[0] * (2 - s[1])
    if mod == 2:
        return s[0] * (4 - s[1] * (2 - s[2]))
    return s[0] * (8 - s[1] * (4 - s[2] * (2 - s[3])))


def symbol(bits8, mod):
    """(I, Q) of one layer, scaled by 2^20."""
    order = mod + 1
    i_bits = [(bits8 >> (2 * k)) & 1 for k in range(order)]
    q_bits = [(bits8 >> (2 * k + 1)) & 1 for k in range(order)]
    return (level(i_bits, mod) * SYMBOL_SCALE[mod], level(q_bits, mod) * SYMBOL_SCALE[mod])


def samples(p, tone, symbol_index):
    """Four (I, Q) sample codes: H0 x0 + H1 x1 + noise."""
    if p.grid:
        return [(grid_code(draw(p.seed, KIND_NOISE, tone, symbol_index, 2 * a)),
                 grid_code(draw(p.seed, KIND_NOISE, tone, symbol_index, 2 * a + 1))) for a in range(4)]
    bits = true_bits(p, tone, symbol_index)
    h = (channel(p, tone, 0), channel(p, tone, 1))
    x = [[symbol((bits >> (16 * g + 8 * l)) & 0xFF, p.mod[g]) for l in range(2)] for g in range(2)]
    out = []
    for a in range(4):
        acc_i = 0
        acc_q = 0
        for g in range(2):
            for l in range(2):
                h_i, h_q = h[g][2 * a + l]
                x_i, x_q = x[g][l]
                acc_i += h_i * x_i - h_q * x_q
                acc_q += h_i * x_q + h_q * x_i
        n_i = scaled(gauss(draw(p.seed, KIND_NOISE, tone, symbol_index, 2 * a)), p.amp_noise)
        n_q = scaled(gauss(draw(p.seed, KIND_NOISE, tone, symbol_index, 2 * a + 1)), p.amp_noise)
        y_i = saturate(((acc_i + (1 << 19)) >> 20) + n_i, -32768, 32767)
        y_q = saturate(((acc_q + (1 << 19)) >> 20) + n_q, -32768, 32767)
        out.append((y_i, y_q))
    return out


def bits_per_axis(mod):
    return mod + 1


def apriori(p, tone, symbol_index, group):
    """The decoder's a-priori word; nibbles beyond the modulation order carry filler."""
    bits = true_bits(p, tone, symbol_index) >> (16 * group)
    fill = draw(p.seed, KIND_FILL, tone, symbol_index, group)
    used = 2 * bits_per_axis(p.mod[group])
    word = 0
    for l in range(2):
        for j in range(8):
            position = 8 * l + j
            if j < used:
                b = (bits >> position) & 1
                noise = scaled(gauss(draw(p.seed, KIND_APRIORI, tone, symbol_index, 16 * group + position)), p.amp_mu)
                value = saturate(p.mu * (1 - 2 * b) + noise, -8, 7)
            else:
                value = (fill >> (4 * position)) & 0xF
            word |= (value & 0xF) << (4 * position)
    return word


def mask_unused(word, mod):
    used = 2 * bits_per_axis(mod)
    out = 0
    for l in range(2):
        for j in range(used):
            position = 8 * l + j
            out |= word & (0xF << (4 * position))
    return out


def pack_pair(i, q):
    return (i & 0xFFFF) | ((q & 0xFFFF) << 16)


def channel_word(p, tone, trp):
    word = 0
    for k, (i, q) in enumerate(channel(p, tone, trp)):
        word |= pack_pair(i, q) << (32 * k)
    return word


def sample_word(p, tone, symbol_index):
    word = 0
    for a, (i, q) in enumerate(samples(p, tone, symbol_index)):
        word |= pack_pair(i, q) << (32 * a)
    return word


# ORDERS

def chunk_count(tones):
    return (tones + CHUNK_TONES - 1) // CHUNK_TONES


def chunk_tones(tones, chunk):
    first = CHUNK_TONES * chunk
    return max(0, min(CHUNK_TONES, tones - first))


def round_count(tones, lanes):
    return (tones + 2 * lanes * CHUNK_TONES - 1) // (2 * lanes * CHUNK_TONES)


def unit_chunks(round_index, lanes, lane):
    return (2 * lanes * round_index + lane, 2 * lanes * round_index + lanes + lane)


def lane_res(tones, symbols, lanes, round_index, lane):
    """(RE index, tone, symbol) of one lane in one round, in the lane's RE order."""
    out = []
    for unit, chunk in enumerate(unit_chunks(round_index, lanes, lane)):
        count = chunk_tones(tones, chunk)
        for t in range(count):
            for s in range(symbols):
                index = unit * CHUNK_TONES * symbols + t * symbols + s
                out.append((index, CHUNK_TONES * chunk + t, s))
    return out


def detector_order(tones, symbols, lanes):
    """(tone, symbol, lane) of every RE in the order of the sample link."""
    order = []
    for r in range(round_count(tones, lanes)):
        table = {}
        for lane in range(lanes):
            for index, tone, s in lane_res(tones, symbols, lanes, r, lane):
                table[(index, lane)] = (tone, s)
        for index in range(2 * CHUNK_TONES * symbols):
            for lane in range(lanes):
                if (index, lane) in table:
                    tone, s = table[(index, lane)]
                    order.append((tone, s, lane))
    return order


def chunk_res(tones, symbols, chunk):
    """(tone, symbol) of one chunk in decoder order."""
    first = CHUNK_TONES * chunk
    return [(first + t, s) for s in range(symbols) for t in range(chunk_tones(tones, chunk))]


# EXPECTED RESULTS

def _soft_tuple(beat):
    return (signed(beat, 12), signed(beat >> 12, 12), (beat >> 24) & 0xFF)


def _re_result(job):
    p, tone, s = job
    y = samples(p, tone, s)
    h0 = channel(p, tone, 0)
    h1 = channel(p, tone, 1)
    soft = None
    soft_beats = None
    if p.second:
        soft_beats = []
        for g in range(2):
            word = mask_unused(apriori(p, tone, s, g), p.mod[g])
            soft_beats.extend(soft_symbols.soft_beats(word, p.mod[g]))
        soft = [_soft_tuple(b) for b in soft_beats]
    results = solver.solve(y, h0, h1, p.n0, soft)
    words = []
    for g in range(2):
        r = results[g]
        word = demapper.llr_word(tuple(r[0:4]), tuple(r[4:8]), p.mod[g], p.scale[g])
        check_llr_word(word, p.mod[g])
        words.append(word)
    return (tone, s, tuple(words), tuple(soft_beats) if soft_beats else None)


def check_llr_word(word, mod):
    used = 2 * bits_per_axis(mod)
    for l in range(2):
        for j in range(8):
            code = (word >> (4 * (8 * l + j))) & 0xF
            if j >= used and code != 0:
                raise ValueError("LLR beyond the modulation order is not zero")
            if code == 8:
                raise ValueError("LLR code -8 produced")


class PassResult:
    """LLR words and soft beats of every RE of a pass."""

    def __init__(self, p, lanes, words, soft):
        self.p = p
        self.lanes = lanes
        self.words = words
        self.soft = soft

    def decoder_stream(self):
        """(word, last) in decoder order."""
        p = self.p
        stream = []
        for c in range(chunk_count(p.tones)):
            res = chunk_res(p.tones, p.symbols, c)
            for n, (tone, s) in enumerate(res):
                w0, w1 = self.words[(tone, s)]
                stream.append((w0, False))
                stream.append((w1, n == len(res) - 1))
        return stream

    def chunk_signatures(self):
        p = self.p
        out = []
        for c in range(chunk_count(p.tones)):
            signature = 0
            for tone, s in chunk_res(p.tones, p.symbols, c):
                for w in self.words[(tone, s)]:
                    signature = mix64(signature ^ w)
            out.append(signature)
        return out

    def bit_errors(self):
        """(errors, bits) of the hard decisions, a zero LLR counting half."""
        p = self.p
        errors = 0.0
        total = 0
        for (tone, s), words in self.words.items():
            bits = true_bits(p, tone, s)
            for g in range(2):
                used = 2 * bits_per_axis(p.mod[g])
                for l in range(2):
                    for j in range(used):
                        position = 8 * l + j
                        code = signed(words[g] >> (4 * position), 4)
                        b = (bits >> (16 * g + position)) & 1
                        if code == 0:
                            errors += 0.5
                        elif (code < 0) != (b == 1):
                            errors += 1
                        total += 1
        return errors, total


def run_pass(p, lanes, processes=1):
    jobs = [(p, tone, s) for tone in range(p.tones) for s in range(p.symbols)]
    if processes > 1 and len(jobs) > 2000:
        with Pool(processes) as pool:
            results = pool.map(_re_result, jobs, chunksize=256)
    else:
        results = [_re_result(job) for job in jobs]
    words = {}
    soft = {}
    for tone, s, w, beats in results:
        words[(tone, s)] = w
        soft[(tone, s)] = beats
    return PassResult(p, lanes, words, soft)


# DETECTOR STATE

class Detector:
    """Configuration decode and the latched lane count, from reset on."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.lanes = 4

    def open_pass(self, p):
        """Lane count of a pass, or None when its configuration word is discarded."""
        if not config_valid(p.config_word()):
            return None
        if not p.second:
            self.lanes = 8 if p.lanes8 else 4
        return self.lanes


# LANE STREAMS

def control_beats(p):
    pass_beat = (p.symbols & 0xF) | (int(p.second) << 4) | ((p.mod[0] & 3) << 5) | ((p.mod[1] & 3) << 7)
    scales_beat = (1 << 28) | (p.scale[0] & 0xFF) | ((p.scale[1] & 0xFF) << 8)
    noise_beat = (2 << 28) | (p.n0 & 0xFFFF)
    return [(0, pass_beat), (0, scales_beat), (0, noise_beat)]


def reserved_beat(p, index):
    """A control beat with a reserved opcode, 4 to 15 in turn, which a lane discards."""
    value = mix64(p.seed * 1000 + index)
    return (0, ((4 + index % 12) << 28) | (value >> 8) & 0xFFFFFFF)


def scatter_reserved(work, p, spacing):
    """Reserved beats after the pass beat, at the end, and about every spacing beats between."""
    out = []
    count = 0
    for k, beat in enumerate(work):
        out.append(beat)
        if k == 0 or k == len(work) - 1 or mix64(p.seed * 7919 + k) % spacing == 0:
            out.append(reserved_beat(p, count))
            count += 1
    return out


def interleave(first, second):
    """Beats of two streams alternately, each stream keeping its own order."""
    out = []
    for k in range(max(len(first), len(second))):
        out.extend(first[k:k + 1])
        out.extend(second[k:k + 1])
    return out


def lane_stream(result, lane, ahead=False, mixed=False, reserved=0):
    """Work beats, soft beats and expected (word, last) of one lane for one pass.

    The channel of a round goes just ahead of its samples, or with ahead set
    one round earlier, which is the most that the lane's two banks allow. With
    mixed set, the beats of round r + 1's channel are interleaved with round
    r's sample beats instead, and reserved control beats are inserted. A
    nonzero reserved adds reserved beats about every that many beats.
    """
    p = result.p
    lanes = result.lanes
    channel_part = []
    sample_part = []
    soft = []
    llr = []
    for r in range(round_count(p.tones, lanes)):
        units = [chunk_tones(p.tones, c) for c in unit_chunks(r, lanes, lane)]
        if units[0] + units[1] == 0:
            continue
        beats = [(0, (3 << 28) | units[0] | (units[1] << 5))]
        for c in unit_chunks(r, lanes, lane):
            for t in range(chunk_tones(p.tones, c)):
                tone = CHUNK_TONES * c + t
                for trp in range(2):
                    word = channel_word(p, tone, trp)
                    beats.extend((1 + trp, (word >> (32 * k)) & 0xFFFFFFFF) for k in range(8))
        channel_part.append(beats)
        beats = []
        for _, tone, s in lane_res(p.tones, p.symbols, lanes, r, lane):
            word = sample_word(p, tone, s)
            beats.extend((3, (word >> (32 * a)) & 0xFFFFFFFF) for a in range(4))
            if p.second:
                soft.extend(result.soft[(tone, s)])
        sample_part.append(beats)
        for c in unit_chunks(r, lanes, lane):
            res = chunk_res(p.tones, p.symbols, c)
            for n, (tone, s) in enumerate(res):
                w0, w1 = result.words[(tone, s)]
                llr.append((w0, False))
                llr.append((w1, n == len(res) - 1))
    work = list(control_beats(p))
    if mixed:
        work.append(reserved_beat(p, 0))
        work.extend(channel_part[0] if channel_part else [])
        for r in range(len(sample_part)):
            following = channel_part[r + 1] if r + 1 < len(channel_part) else []
            work.extend(interleave(sample_part[r], following))
            work.append(reserved_beat(p, r + 1))
        return (scatter_reserved(work, p, reserved) if reserved else work), soft, llr
    lead = 2 if ahead else 1
    for r in range(min(lead, len(channel_part))):
        work.extend(channel_part[r])
    for r in range(len(sample_part)):
        work.extend(sample_part[r])
        if r + lead < len(channel_part):
            work.extend(channel_part[r + lead])
    if reserved:
        work = scatter_reserved(work, p, reserved)
    return work, soft, llr
