import copy
import filecmp
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors  # noqa: E402
import maxstar_fit  # noqa: E402
import tdm_model as model  # noqa: E402

CASE_FOLDER = ROOT / "tests" / "cases"
CASE_FILES = ("sym.hex", "pri.hex", "ext.hex")


@pytest.fixture(scope="module")
def runs():
    cache = {}

    def run(name, evaluators=8):
        if (name, evaluators) not in cache:
            case = gen_vectors.BUILDERS[name]()
            cache[name, evaluators] = (case,) + gen_vectors.run_case(case, evaluators)
        return cache[name, evaluators]
    return run


# max* correction

def test_maxstar_table_equals_fit():
    regions = maxstar_fit.fit()
    assert regions == model.MAXSTAR_REGIONS
    assert maxstar_fit.max_error(regions) <= maxstar_fit.ERROR_LIMIT
    corrections = [model.maxstar_correction(d) for d in range(maxstar_fit.CHECK_RANGE)]
    assert corrections == [maxstar_fit.correction(regions, d) for d in range(maxstar_fit.CHECK_RANGE)]
    assert min(corrections) == 0 and max(corrections) == 11


def test_maxstar_empty_values():
    assert model.maxstar(None, None) is None
    assert model.maxstar(None, -40) == -40
    assert model.maxstar(17, None) == 17
    assert model.maxstar(5, 5) == 16
    assert model.maxstar(0, 8) == 16
    assert model.maxstar(3, -5) == 11
    assert model.maxstar(100, 0) == 100


# scrambler

def direct_codes(state_x, count):
    length = model.SCRAMBLER_OFFSET + count
    x = [(state_x >> i) & 1 for i in range(18)]
    y = [1] * 18
    while len(x) < length:
        i = len(x) - 18
        x.append(x[i + 7] ^ x[i])
        y.append(y[i + 10] ^ y[i + 7] ^ y[i + 5] ^ y[i])
    z = [a ^ b for a, b in zip(x, y)]
    return [2 * z[i + model.SCRAMBLER_OFFSET] + z[i] for i in range(count)]


def test_rnd_ties_away_from_zero():
    # ties go away from zero for both signs; every other value to nearest
    assert [model.rnd(a, 1) for a in (-3, -2, -1, 0, 1, 2, 3)] == [-2, -1, -1, 0, 1, 1, 2]
    assert [model.rnd(a, 16) for a in (-0x18000, -0x8000, -0x7FFF, 0x7FFF, 0x8000)] == [-2, -1, 0, 0, 1]
    assert [model.rnd(a, 0) for a in (-5, 0, 5)] == [-5, 0, 5]
    for k in range(1, 5):
        for a in range(-40, 41):
            assert model.rnd(-a, k) == -model.rnd(a, k)
            assert abs(model.rnd(a, k) * 2 ** k - a) <= 2 ** (k - 1)


def test_scrambler_masks():
    assert model.X_TAPS == (1 << 4) | (1 << 6) | (1 << 15)
    assert model.Y_TAPS == (1 << 5) | (1 << 6) | sum(1 << t for t in range(8, 16))
    for gold_code in (0, 2047):
        state = model.gold_state(gold_code)
        assert model.scrambler_codes(state, 400) == direct_codes(state, 400)


def test_gold_state_counts_from_x0():
    x = [1] + [0] * 17
    while len(x) < 400:
        x.append(x[len(x) - 11] ^ x[len(x) - 18])
    for gold_code in (0, 1, 5, 300):
        assert model.gold_state(gold_code) == sum(x[gold_code + i] << i for i in range(18))


# demapper at two sizes

def test_evaluators_change_llrs(runs):
    case, block8, _, beats8 = runs("workload", 8)
    _, block11, _, beats11 = runs("workload", 11)
    assert beats8 == gen_vectors.run_case(case, 8)[2]
    assert beats11 == gen_vectors.run_case(case, 11)[2]

    llrs8 = [llr for r in block8.trace for llr in r.extrinsics]
    llrs11 = [llr for r in block11.trace for llr in r.extrinsics]
    whole_run = sum(a != b for a, b in zip(llrs8, llrs11)) / len(llrs8)

    # the same pass 1 symbols through both reduction orders
    record = block8.trace[0]
    data = [n for n in range(model.MODULATIONS[2].words) if not model.is_pilot(n)]
    symbols = [record.yd[n] for n in data]
    same_input = [model.demap_pass(symbols, record.priors, record.table, block8.rings, record.scales, 2, e)[0]
                  for e in (8, 11)]
    flat8 = [llr for row in same_input[0] for llr in row]
    flat11 = [llr for row in same_input[1] for llr in row]
    demapper_only = sum(a != b for a, b in zip(flat8, flat11)) / len(flat8)

    print("differing LLRs, EVALUATORS 8 and 11: whole run %.4f, same input %.4f" % (whole_run, demapper_only))
    assert 0 < demapper_only < 0.5
    assert 0 < whole_run < 0.5


@pytest.mark.parametrize("name, evaluators", [("apsk16", 8), ("workload", 11)])
def test_vector_demapper_equals_symbol_demapper(runs, name, evaluators):
    case, _, _, beats = runs(name, evaluators)
    block = model.Block(evaluators, vectorized=False)
    assert block.run(case.beats, gen_vectors.stand_in_decoder(case.truths, [])) == beats


# estimator corner cases

def test_noiseless_frame_saturates_scales(runs):
    _, block, _, _ = runs("noiseless")
    first = [r for r in block.trace if r.frame == 0]
    assert len(first) == 3
    for record in first:
        assert set(record.distances) == {0}
        assert record.ring_sums[:2] == [0, 0] and min(record.ring_counts[:2]) > 0
        assert record.next_scales[:2] == [model.SCALE_LIMIT, model.SCALE_LIMIT]


def test_ring_with_one_decision_on_centroid(runs):
    _, block, _, _ = runs("noiseless")
    word = [n for n in range(model.MODULATIONS[1].words) if not model.is_pilot(n)][gen_vectors.ON_CENTROID_SYMBOL]
    second = [r for r in block.trace if r.frame == 1]
    for record in second:
        assert record.ring_counts[0] == 1
        assert record.labels[gen_vectors.ON_CENTROID_SYMBOL] == gen_vectors.ON_CENTROID_LABEL
        assert record.next_scales[1] < model.SCALE_LIMIT
    first_pass = second[0]
    assert first_pass.yd[word] == first_pass.table[gen_vectors.ON_CENTROID_LABEL]
    assert first_pass.ring_sums[0] == 0
    assert first_pass.next_scales[0] == model.SCALE_LIMIT
    assert first_pass.next_table[gen_vectors.ON_CENTROID_LABEL] == first_pass.yd[word]


@pytest.mark.parametrize("part", gen_vectors.EDGE_PARTS)
def test_edge_frames_follow_seed_clamp(runs, part):
    case, _, replies, beats = runs("noiseless")
    frames = model.ingress(case.beats)
    index = 2 + gen_vectors.EDGE_PARTS.index(part)
    frame = frames[index]
    packets = [n for n, (sof, i, _) in enumerate(case.beats) if sof and i == model.PACKET_CODE]
    packet = case.beats[packets[index - 1]:packets[index - 1] + model.PACKET_BEATS]
    fields = [i if part == "i" else q for _, i, q in packet[9:]]
    assert fields == [model.PACKET_CODE] * model.TABLE_POINTS

    block = model.Block(8)
    decoder = model.ReplayReplies(replies)
    for number in range(index):
        block.process_frame(number, frames[number], decoder)
    start = index * model.PASSES * model.BEATS_PER_PASS
    expected = beats[start:start + model.PASSES * model.BEATS_PER_PASS]
    assert copy.deepcopy(block).process_frame(index, frame, model.ReplayReplies(replies[2 * index:])) == expected

    # a seed part kept at -2048 must change the frame's extrinsics, whichever point it is
    for point in (0, 7, 14, 21, 28, 31):
        seeds = list(frame.configuration.seeds)
        i, q = seeds[point]
        seeds[point] = (i, -2048) if part == "q" else (-2048, q)
        unclamped = frame._replace(configuration=frame.configuration._replace(seeds=seeds))
        produced = copy.deepcopy(block).process_frame(index, unclamped, model.ReplayReplies(replies[2 * index:]))
        assert produced != expected, "point %d" % point


def test_estimator_zero_distance_sum():
    estimator = model.Estimator()
    estimator.accumulate((100, -200), 3, 0, 2)
    table, scales = estimator.turnaround([(0, 0)] * 32, [7, 7, 7, 7])
    assert table[3] == (100, -200) and table[4] == (0, 0)
    assert scales == [7, 7, model.SCALE_LIMIT, 7]


# ingress

def test_config_change_frames():
    case = gen_vectors.config_change_case()
    frames = model.ingress(case.beats)
    assert [f.modulation for f in frames] == [0, 2, 2]
    assert [f.configuration is not None for f in frames] == [True, True, False]
    assert frames[1].state_x == frames[2].state_x == model.gold_state(3001)


# case files

@pytest.mark.parametrize("name", gen_vectors.CASES)
def test_case_format(name):
    folder = CASE_FOLDER / name
    widths = dict(zip(CASE_FILES, (gen_vectors.SYM_WIDTH, gen_vectors.PRI_WIDTH, gen_vectors.EXT_WIDTH)))
    for filename, width in widths.items():
        lines = (folder / filename).read_text().splitlines()
        assert lines[0] == gen_vectors.HEADER
        assert all(len(line) == width // 4 for line in lines[1:])
        assert int(lines[-1], 16) == 1 << (width - 1)
        assert all(not int(line, 16) >> (width - 1) for line in lines[1:-1])
    processed = len(gen_vectors.read_hex(folder / "ext.hex", gen_vectors.EXT_WIDTH)) // (3 * model.BEATS_PER_PASS)
    replies = gen_vectors.split_replies(gen_vectors.read_hex(folder / "pri.hex", gen_vectors.PRI_WIDTH))
    assert len(replies) == 2 * processed
    assert all(len(reply) == model.BEATS_PER_PASS for reply in replies)


def test_cases_regenerate_identically(tmp_path):
    gen_vectors.main(["--output", str(tmp_path)])
    for name in gen_vectors.CASES:
        for filename in CASE_FILES:
            assert filecmp.cmp(tmp_path / name / filename, CASE_FOLDER / name / filename, shallow=False), \
                "%s/%s is stale: rerun model/gen_vectors.py" % (name, filename)


@pytest.mark.parametrize("name", gen_vectors.CASES)
def test_replay_matches_case(name):
    assert gen_vectors.replay_case(CASE_FOLDER / name) == []


def corrupt(path, line_number, bit):
    lines = path.read_text().splitlines()
    width = len(lines[line_number])
    lines[line_number] = format(int(lines[line_number], 16) ^ (1 << bit), "0%dx" % width)
    path.write_text("\n".join(lines) + "\n")


@pytest.mark.parametrize("filename, line_number, bit", [("ext.hex", 5000, 0), ("pri.hex", 2000, 29)])
def test_replay_detects_corrupted_copy(tmp_path, filename, line_number, bit):
    copy = tmp_path / "psk8"
    shutil.copytree(CASE_FOLDER / "psk8", copy)
    assert gen_vectors.replay_case(copy) == []
    corrupt(copy / filename, line_number, bit)
    assert gen_vectors.replay_case(copy) != []
