from collections import deque, namedtuple

import numpy as np

Modulation = namedtuple("Modulation", "code points bits data_symbols pilot_symbols words")

MODULATIONS = {
    0: Modulation(0, 8, 3, 5400, 108, 5508),
    1: Modulation(1, 16, 4, 4050, 72, 4122),
    2: Modulation(2, 32, 5, 3240, 72, 3312),
}

PACKET_CODE = 0x800
PACKET_BEATS = 41
LLRS_PER_PASS = 16200
LLRS_PER_BEAT = 5
BEATS_PER_PASS = LLRS_PER_PASS // LLRS_PER_BEAT
PASSES = 3
RINGS = 4
TABLE_POINTS = 32

SAMPLE_LIMIT = 2047
CUBIC_LIMIT = 8191
COEFFICIENT_LIMIT = 131071
CENTRE_TAP = 1 << 16
ADAPTATION_LATENCY = 7
PILOT_POINT = (724, 724)

DISTANCE_LIMIT = 4095
SCALE_LIMIT = 4095
LLR_LIMIT = 31

PILOT_PERIOD = 1476
PILOT_START = 1440


# arithmetic of the specification

def sat(value, limit):
    return max(-limit, min(limit, value))


def rnd(value, shift):
    # nearest, ties away from zero
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - (value < 0)) >> shift


def div(numerator, denominator):
    assert denominator > 0
    quotient = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -quotient if numerator < 0 else quotient


def rotate(point, turns):
    i, q = point
    for _ in range(turns % 4):
        i, q = -q, i
    return (i, q)


def signed12(field):
    field &= 0xFFF
    return field - 0x1000 if field & 0x800 else field


def sample(field):
    return max(-SAMPLE_LIMIT, signed12(field))


def is_pilot(word_index):
    return word_index % PILOT_PERIOD >= PILOT_START


# max* correction

MAXSTAR_REGIONS = (
    (0, 7, 128, 2816),
    (8, 15, 80, 2560),
    (16, 31, 48, 1984),
    (32, 47, 17, 1024),
    (48, 79, 17, 1072),
)


def maxstar_correction(d):
    assert d >= 0
    for low, high, slope, intercept in MAXSTAR_REGIONS:
        if low <= d <= high:
            return max(0, (intercept - slope * d + 128) >> 8)
    return 0


CORRECTION_TABLE = np.array([maxstar_correction(d) for d in range(81)], dtype=np.int64)


def maxstar(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return max(a, b) + maxstar_correction(abs(a - b))


def maxstar_array(a, b):
    if a is None:
        return b
    if b is None:
        return a
    return np.maximum(a, b) + CORRECTION_TABLE[np.minimum(np.abs(a - b), 80)]


# physical-layer scrambler

X_FEEDBACK = (1 << 18) | (1 << 7) | 1
Y_FEEDBACK = (1 << 18) | (1 << 10) | (1 << 7) | (1 << 5) | 1
SCRAMBLER_OFFSET = 131072


def polynomial_mulmod(a, b, modulus):
    degree = modulus.bit_length() - 1
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a >> degree & 1:
            a ^= modulus
    return product


def tap_mask(feedback, distance=SCRAMBLER_OFFSET):
    # t^distance mod the feedback polynomial gives s(i + distance) as a sum of s(i + t)
    result, power = 1, 2
    while distance:
        if distance & 1:
            result = polynomial_mulmod(result, power, feedback)
        power = polynomial_mulmod(power, power, feedback)
        distance >>= 1
    return result


def mask_of(taps):
    return sum(1 << t for t in taps)


X_TAPS = tap_mask(X_FEEDBACK)
Y_TAPS = tap_mask(Y_FEEDBACK)
assert X_TAPS == mask_of([4, 6, 15])
assert Y_TAPS == mask_of([5, 6] + list(range(8, 16)))


def parity(value):
    return bin(value).count("1") & 1


def step_x(register):
    return (register >> 1) | (((register >> 7) ^ register) & 1) << 17


def step_y(register):
    return (register >> 1) | (((register >> 10) ^ (register >> 7) ^ (register >> 5) ^ register) & 1) << 17


def scrambler_codes(state_x, count):
    x = state_x & 0x3FFFF
    y = 0x3FFFF
    codes = []
    for _ in range(count):
        low = (x ^ y) & 1
        high = parity(x & X_TAPS) ^ parity(y & Y_TAPS)
        codes.append(2 * high + low)
        x = step_x(x)
        y = step_y(y)
    return codes


def gold_state(gold_code):
    x = 1
    for _ in range(gold_code):
        x = step_x(x)
    return x


# equalizer

def cubic_term(x):
    xi, xq = x
    power = (xi * xi + xq * xq) >> 10
    return (sat((xi * power) >> 10, CUBIC_LIMIT), sat((xq * power) >> 10, CUBIC_LIMIT))


def issue_schedule(pilot_flags, points, evaluators):
    data_slot = -(-points // evaluators)
    schedule = []
    cycle = 0
    for pilot in pilot_flags:
        cycle += 1 if pilot else data_slot
        schedule.append(cycle)
    return schedule


class Equalizer:
    TAPS = 5

    def __init__(self):
        self.reset()

    def reset(self):
        self.coefficients = [(0, 0)] * self.TAPS
        self.coefficients[1] = (CENTRE_TAP, 0)

    def output(self, regressor):
        total_i = total_q = 0
        for (wi, wq), (ui, uq) in zip(self.coefficients, regressor):
            total_i += wi * ui - wq * uq
            total_q += wi * uq + wq * ui
        return (sat(rnd(total_i, 16), SAMPLE_LIMIT), sat(rnd(total_q, 16), SAMPLE_LIMIT))

    @staticmethod
    def update(regressor, y, reference, mu):
        si = 1 if reference[0] - y[0] >= 0 else -1
        sq = 1 if reference[1] - y[1] >= 0 else -1
        return [(rnd(si * ui + sq * uq, mu), rnd(sq * ui - si * uq, mu)) for ui, uq in regressor]

    def apply(self, delta):
        self.coefficients = [
            (sat(wi + di, COEFFICIENT_LIMIT), sat(wq + dq, COEFFICIENT_LIMIT))
            for (wi, wq), (di, dq) in zip(self.coefficients, delta)
        ]

    def run(self, words, schedule, references, codes, mu):
        zero = (0, 0)
        cubes = [cubic_term(x) for x in words]
        pending = deque()
        outputs = []
        for n, current in enumerate(words):
            while pending and pending[0][0] <= schedule[n]:
                self.apply(pending.popleft()[1])

            following = words[n + 1] if n + 1 < len(words) else zero
            previous = words[n - 1] if n else zero
            previous_cube = cubes[n - 1] if n else zero
            regressor = (following, current, previous, cubes[n], previous_cube)
            y = self.output(regressor)
            outputs.append(y)

            if references[n] is not None:
                delta = self.update(regressor, y, references[n], mu)
                pending.append((schedule[n] + ADAPTATION_LATENCY, delta))

        while pending:
            self.apply(pending.popleft()[1])

        descrambled = [rotate(y, 4 - code) for y, code in zip(outputs, codes)]
        return outputs, descrambled


# demapper

def reduction_plan(points, evaluators):
    width = 1
    while width < evaluators:
        width *= 2
    subcycles = -(-points // evaluators)
    plan = []
    for c in range(subcycles):
        leaves = []
        for e in range(width):
            k = e + c * evaluators
            leaves.append(k if e < evaluators and k < points else None)
        plan.append(leaves)
    return plan


def tree_reduce(leaves, join):
    while len(leaves) > 1:
        leaves = [join(leaves[i], leaves[i + 1]) for i in range(0, len(leaves), 2)]
    return leaves[0]


def reduce_metrics(metrics, plan, shift, bit, join):
    total = None
    for leaves in plan:
        values = [metrics[k] if k is not None and (k >> shift) & 1 == bit else None for k in leaves]
        total = join(total, tree_reduce(values, join))
    assert total is not None
    return total


def clamp_priors(priors):
    return [max(-LLR_LIMIT, p) for p in priors]


def demap_symbol(yd, priors, table, rings, scales, modulation, evaluators):
    mod = MODULATIONS[modulation]
    bits = mod.bits
    priors = clamp_priors(priors)

    distances = []
    metrics = []
    for k in range(mod.points):
        ci, cq = table[k]
        distance = ((yd[0] - ci) ** 2 + (yd[1] - cq) ** 2) >> 8
        scaled = min(DISTANCE_LIMIT, (distance * scales[rings[k]]) >> 14)
        prior_term = sum(8 * priors[l] for l in range(bits) if not (k >> (bits - 1 - l)) & 1)
        distances.append(distance)
        metrics.append(prior_term - scaled)

    plan = reduction_plan(mod.points, evaluators)
    extrinsics = []
    label = 0
    for l in range(bits):
        shift = bits - 1 - l
        posterior = (reduce_metrics(metrics, plan, shift, 0, maxstar)
                     - reduce_metrics(metrics, plan, shift, 1, maxstar))
        extrinsics.append(sat(div(posterior - 8 * priors[l], 8), LLR_LIMIT))
        if posterior < 0:
            label |= 1 << shift
    return extrinsics, label, distances[label]


def div_array(numerator, denominator):
    quotient = (2 * np.abs(numerator) + denominator) // (2 * denominator)
    return np.where(numerator < 0, -quotient, quotient)


def demap_pass(yd, priors, table, rings, scales, modulation, evaluators):
    mod = MODULATIONS[modulation]
    bits = mod.bits
    points = np.arange(mod.points)
    yd = np.asarray(yd, dtype=np.int64).reshape(-1, 2)
    priors = np.maximum(-LLR_LIMIT, np.asarray(priors, dtype=np.int64).reshape(-1, bits))
    centroids = np.asarray(table[:mod.points], dtype=np.int64)
    point_scales = np.asarray([scales[rings[k]] for k in points], dtype=np.int64)

    di = yd[:, :1] - centroids[None, :, 0]
    dq = yd[:, 1:] - centroids[None, :, 1]
    distances = (di * di + dq * dq) >> 8
    scaled = np.minimum(DISTANCE_LIMIT, (distances * point_scales) >> 14)
    zero_bits = np.array([[1 - ((k >> (bits - 1 - l)) & 1) for k in points] for l in range(bits)],
                         dtype=np.int64)
    metrics = 8 * priors @ zero_bits - scaled
    columns = [metrics[:, k] for k in points]

    plan = reduction_plan(mod.points, evaluators)
    extrinsics = np.zeros_like(priors)
    labels = np.zeros(len(yd), dtype=np.int64)
    for l in range(bits):
        shift = bits - 1 - l
        posterior = (reduce_metrics(columns, plan, shift, 0, maxstar_array)
                     - reduce_metrics(columns, plan, shift, 1, maxstar_array))
        extrinsics[:, l] = np.clip(div_array(posterior - 8 * priors[:, l], 8), -LLR_LIMIT, LLR_LIMIT)
        labels |= (posterior < 0).astype(np.int64) << shift
    decided = distances[np.arange(len(yd)), labels]
    return extrinsics.tolist(), labels.tolist(), decided.tolist()


# centroid estimator

class Estimator:
    def __init__(self):
        self.clear()

    def clear(self):
        self.sums = [[0, 0] for _ in range(TABLE_POINTS)]
        self.counts = [0] * TABLE_POINTS
        self.ring_sums = [0] * RINGS
        self.ring_counts = [0] * RINGS

    def accumulate(self, yd, label, distance, ring):
        self.sums[label][0] += yd[0]
        self.sums[label][1] += yd[1]
        self.counts[label] += 1
        self.ring_sums[ring] += distance
        self.ring_counts[ring] += 1

    def turnaround(self, table, scales):
        table = list(table)
        scales = list(scales)
        for k, count in enumerate(self.counts):
            if count:
                table[k] = (sat(div(self.sums[k][0], count), SAMPLE_LIMIT),
                            sat(div(self.sums[k][1], count), SAMPLE_LIMIT))
        for r, count in enumerate(self.ring_counts):
            if count:
                total = self.ring_sums[r]
                scales[r] = SCALE_LIMIT if total == 0 else min(SCALE_LIMIT, (count << 18) // total)
        return table, scales


# LLR beats

def pack_beats(llrs):
    beats = []
    for b in range(0, len(llrs), LLRS_PER_BEAT):
        word = 0
        for p, llr in enumerate(llrs[b:b + LLRS_PER_BEAT]):
            word |= (llr & 0x3F) << (6 * p)
        beats.append(word)
    return beats


def unpack_beats(beats):
    llrs = []
    for word in beats:
        for p in range(LLRS_PER_BEAT):
            field = (word >> (6 * p)) & 0x3F
            llrs.append(field - 64 if field & 0x20 else field)
    return llrs


# ingress

Configuration = namedtuple("Configuration", "modulation mu state_x scales rings seeds")
Frame = namedtuple("Frame", "modulation state_x words configuration")


def decode_packet(beats):
    modulation = beats[0][1] & 3
    mu = (beats[0][1] >> 2) & 0xF
    state_x = (beats[1][0] & 0xFFF) | (beats[1][1] & 0x3F) << 12
    scales = [beats[2 + r][0] & 0xFFF for r in range(RINGS)]
    ring_fields = [beats[6][0], beats[6][1], beats[7][0], beats[7][1], beats[8][0], beats[8][1]]
    rings = []
    for field in ring_fields:
        for p in range(6):
            rings.append((field >> (2 * p)) & 3)
    rings = rings[:TABLE_POINTS]
    seeds = [(sample(i), sample(q)) for i, q in beats[9:9 + TABLE_POINTS]]
    return Configuration(modulation, mu, state_x, scales, rings, seeds)


def ingress(symbol_beats):
    frames = []
    in_force = None
    fresh = None
    unit = None
    for sof, i, q in symbol_beats:
        i &= 0xFFF
        q &= 0xFFF
        if sof:
            if i == PACKET_CODE:
                unit = ("packet", [])
            elif in_force is None:
                unit = None
            else:
                unit = ("frame", [], in_force)
        if unit is None:
            continue

        unit[1].append((i, q))
        if unit[0] == "packet" and len(unit[1]) == PACKET_BEATS:
            configuration = decode_packet(unit[1])
            if configuration.modulation in MODULATIONS:
                in_force = fresh = configuration
            unit = None
        elif unit[0] == "frame" and len(unit[1]) == MODULATIONS[unit[2].modulation].words:
            words = [(sample(wi), sample(wq)) for wi, wq in unit[1]]
            frames.append(Frame(unit[2].modulation, unit[2].state_x, words, fresh))
            fresh = None
            unit = None
    return frames


# block

PassRecord = namedtuple(
    "PassRecord",
    "frame pass_number modulation table scales y yd labels distances extrinsics priors "
    "next_table next_scales ring_counts ring_sums coefficients",
)


class ReplayReplies:
    def __init__(self, replies):
        self.replies = iter(replies)

    def __call__(self, frame, pass_number, extrinsic_beats):
        return next(self.replies)


class Block:
    def __init__(self, evaluators=8, vectorized=True):
        self.evaluators = evaluators
        self.vectorized = vectorized
        self.equalizer = Equalizer()
        self.table = [(0, 0)] * TABLE_POINTS
        self.seeds = [(0, 0)] * TABLE_POINTS
        self.rings = [0] * TABLE_POINTS
        self.scales = [0] * RINGS
        self.mu = 0
        self.trace = []

    def run(self, symbol_beats, decoder):
        if not callable(decoder):
            decoder = ReplayReplies(decoder)
        extrinsic_beats = []
        for number, frame in enumerate(ingress(symbol_beats)):
            extrinsic_beats += self.process_frame(number, frame, decoder)
        return extrinsic_beats

    def process_frame(self, number, frame, decoder):
        mod = MODULATIONS[frame.modulation]
        if frame.configuration is not None:
            configuration = frame.configuration
            self.table = list(configuration.seeds)
            self.seeds = list(configuration.seeds)
            self.rings = list(configuration.rings)
            self.scales = list(configuration.scales)
            self.mu = configuration.mu

        pilots = [is_pilot(n) for n in range(mod.words)]
        data_words = [n for n in range(mod.words) if not pilots[n]]
        codes = scrambler_codes(frame.state_x, mod.words)
        schedule = issue_schedule(pilots, mod.points, self.evaluators)
        priors = [0] * LLRS_PER_PASS
        beats = []

        for pass_number in range(1, PASSES + 1):
            references = self.references(pilots, codes, priors, mod, pass_number)
            y, yd = self.equalizer.run(frame.words, schedule, references, codes, self.mu)
            symbols = [yd[n] for n in data_words]
            extrinsics, labels, distances = self.demap(symbols, priors, mod)

            estimator = Estimator()
            for point, label, distance in zip(symbols, labels, distances):
                estimator.accumulate(point, label, distance, self.rings[label])
            next_table, next_scales = estimator.turnaround(self.table, self.scales)

            pass_beats = pack_beats(extrinsics)
            self.trace.append(PassRecord(
                number, pass_number, frame.modulation, self.table, self.scales, y, yd, labels,
                distances, extrinsics, priors, next_table, next_scales,
                list(estimator.ring_counts), list(estimator.ring_sums),
                list(self.equalizer.coefficients)))
            beats += [(pass_number, b == 0, word) for b, word in enumerate(pass_beats)]
            self.table, self.scales = next_table, next_scales

            if pass_number < PASSES:
                reply = decoder(number, pass_number, pass_beats)
                assert len(reply) == BEATS_PER_PASS
                priors = clamp_priors(unpack_beats(reply))
        return beats

    def references(self, pilots, codes, priors, mod, pass_number):
        references = []
        s = 0
        for n, pilot in enumerate(pilots):
            if pilot:
                references.append(rotate(PILOT_POINT, codes[n]))
                continue
            if pass_number > 1:
                label = 0
                for l in range(mod.bits):
                    if priors[mod.bits * s + l] < 0:
                        label |= 1 << (mod.bits - 1 - l)
                references.append(rotate(self.seeds[label], codes[n]))
            else:
                references.append(None)
            s += 1
        return references

    def demap(self, symbols, priors, mod):
        if self.vectorized:
            extrinsics, labels, distances = demap_pass(
                symbols, priors, self.table, self.rings, self.scales, mod.code, self.evaluators)
            return [llr for row in extrinsics for llr in row], labels, distances
        extrinsics, labels, distances = [], [], []
        for s, point in enumerate(symbols):
            symbol_priors = priors[mod.bits * s:mod.bits * (s + 1)]
            llrs, label, distance = demap_symbol(
                point, symbol_priors, self.table, self.rings, self.scales, mod.code, self.evaluators)
            extrinsics += llrs
            labels.append(label)
            distances.append(distance)
        return extrinsics, labels, distances
