# ----------------------------------------------------------------------------
# test_model.py : checks of the reference model and its cases
# ----------------------------------------------------------------------------
import math
import random
import shutil
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cfr_model as model  # noqa: E402
import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
PULSE = gen_cases.design_pulse()
IMPULSE = tuple((4096, 0) if k == model.CENTRE else (0, 0) for k in range(model.TAPS))


def control(threshold=16000, pulse=PULSE, enable=1):
    return model.Control(enable, threshold, pulse)


def quiet_window(seed=1, size=model.WINDOW, level=2000):
    rng = random.Random(seed)
    return [(rng.randrange(-level, level), rng.randrange(-level, level)) for _ in range(size)]


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------
def test_excess_brings_peak_to_threshold():
    rng = random.Random(7)
    for _ in range(2000):
        threshold = rng.randrange(1000, 30000)
        angle = rng.uniform(-math.pi, math.pi)
        size = rng.uniform(threshold + 2, 32000)
        x = (round(size * math.cos(angle)), round(size * math.sin(angle)))
        if model.power(x) <= threshold * threshold:
            continue
        c = model.excess(x, threshold)
        rest = (x[0] - c[0], x[1] - c[1])
        assert model.power(rest) <= threshold * threshold
        assert math.sqrt(model.power(rest)) > threshold - 3.5


def test_saturation_and_words():
    assert model.saturate(40000) == 32767 and model.saturate(-40000) == -32768
    word = model.pack_word((-1, 2), (32767, -32768))
    assert word == 0x8000_7FFF_0002_FFFF
    assert model.unpack_word(word) == [(-1, 2), (32767, -32768)]
    assert model.tap_from_register(model.tap_to_register((-8192, 8191))) == (-8192, 8191)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
def window_with_peaks(positions, magnitude=20000):
    window = quiet_window()
    for w in positions:
        window[w] = (magnitude, 0)
    return window


def test_peaks_64_apart_share_generator_zero():
    positions = [40, 104, 168, 232]
    result = model.run_engine(window_with_peaks(positions), control(), 2)
    first = [(c.position + model.OVERLAP, c.generator) for c in result.claims if c.pass_number == 1]
    assert first == [(w, 0) for w in positions]


def test_third_peak_waits_for_second_pass():
    positions = [100, 120, 140]
    result = model.run_engine(window_with_peaks(positions), control(pulse=IMPULSE), 2)
    claims = [(c.position + model.OVERLAP, c.pass_number, c.generator) for c in result.claims]
    assert (100, 1, 0) in claims and (120, 1, 1) in claims
    assert (140, 2, 0) in claims
    assert not any(w == 140 and p == 1 for w, p, _ in claims)


def test_overlap_peaks_never_qualify():
    result = model.run_engine(window_with_peaks([10, 300]), control(), 2)
    assert result.claims == []
    assert result.second_pass == window_with_peaks([10, 300])


def test_zero_left_overlap_changes_detection():
    window = window_with_peaks([31, 32])
    window[31] = (25000, 0)
    assert model.run_engine(window, control(), 2).claims == []
    cleared = model.run_engine(window, control(), 2, zero_left=True)
    assert [c.position for c in cleared.claims if c.pass_number == 1] == [0]


# ----------------------------------------------------------------------------
# Records and stitcher
# ----------------------------------------------------------------------------
def direct_cancel(samples, centre, threshold, pulse):
    c = model.excess(samples[centre], threshold)
    out = list(samples)
    for k in range(model.TAPS):
        n = centre - model.CENTRE + k
        if 0 <= n < len(out):
            d = model.product(c, pulse[k])
            out[n] = (model.saturate(out[n][0] - d[0]), model.saturate(out[n][1] - d[1]))
    return out


@pytest.mark.parametrize("position", [256 + 5, 256 + 31, 250, 224])
def test_edge_peak_matches_one_pulse_on_the_stream(position):
    threshold = 16000
    samples = quiet_window(3, 3 * model.BLOCK, 1500)
    samples[position] = (21000, -9000)
    words = model.samples_to_words(samples)
    controls = [control(threshold)] * 3
    result = model.run_sequence(words, controls, 2)
    assert model.words_to_samples(result.words)[:2 * model.BLOCK] == \
        direct_cancel(samples, position, threshold, PULSE)[:2 * model.BLOCK]
    side = [e for e in result.engines if e and (e.left_records or e.right_records)]
    assert len(side) == 1


def test_stitcher_cancels_uncorrected_edge_peak():
    threshold = 16000
    samples = quiet_window(4, 2 * model.BLOCK, 1500)
    samples[model.BLOCK + 3] = (22000, 5000)
    blocks = [model.CoreBlock(samples[:model.BLOCK], control(threshold), [], []),
              model.CoreBlock(samples[model.BLOCK:], control(threshold), [], [])]
    stitched = model.stitch(blocks)
    assert [c.sample for c in stitched.claims] == [model.BLOCK + 3]
    assert stitched.output == direct_cancel(samples, model.BLOCK + 3, threshold, PULSE)


def test_stitcher_limit_is_exact():
    threshold = 20000
    samples = quiet_window(5, 2 * model.BLOCK, 1500)
    samples[240] = (threshold, 0)
    samples[250] = (threshold, 1)
    samples[model.BLOCK + 240] = (threshold, 5)
    samples[model.BLOCK + 241] = (5, threshold)
    blocks = [model.CoreBlock(samples[:model.BLOCK], control(threshold), [], []),
              model.CoreBlock(samples[model.BLOCK:], control(threshold), [], [])]
    stitched = model.stitch(blocks)
    assert [c.sample for c in stitched.claims] == [250, model.BLOCK + 240]


def test_generator_rejects_a_peak_the_engine_takes():
    run = gen_cases.run_edges()
    run.stitched = [run.stitched[0] - 62]
    with pytest.raises(gen_cases.CaseError, match="not left to the stitcher"):
        gen_cases.build(run)


def test_pulse_run_tells_head_tap_bits_apart():
    run = gen_cases.run_pulse()
    derived = gen_cases.build(run)
    sequence, n = run.right_edge
    b, position = divmod(n, model.BLOCK)
    block = next(r for r in derived.blocks if r.sequence == sequence and r.block == b)
    excesses = [c for p, c in block.engine.right_records if p == position]
    assert excesses
    for k in (33, 34, 35):
        register = model.tap_to_register(run.pulse[k])
        assert register >> 7 & 1 == 0
        forced = model.tap_from_register(register | 1 << 7)
        assert all(model.product(c, forced) != model.product(c, run.pulse[k]) for c in excesses)


def test_generator_rejects_a_record_that_misses_the_head():
    run = gen_cases.run_pulse()
    sequence, n = run.right_edge
    run.right_edge = (sequence, n - 1)
    with pytest.raises(gen_cases.CaseError, match="no right record"):
        gen_cases.build(run)


def test_disabled_block_leaves_unchanged():
    samples = quiet_window(5, 2 * model.BLOCK, 1500)
    samples[model.BLOCK + 3] = (22000, 5000)
    samples[model.BLOCK - 3] = (22000, 5000)
    words = model.samples_to_words(samples)
    result = model.run_sequence(words, [control(), control(enable=0)], 2)
    assert result.words[model.BLOCK_WORDS:] == words[model.BLOCK_WORDS:]
    assert result.counts[1] == 0


def test_last_block_of_a_sequence_is_abandoned():
    samples = quiet_window(6, 2 * model.BLOCK, 1500)
    samples[model.BLOCK + 100] = (22000, 0)
    words = model.samples_to_words(samples)
    result = model.run_sequence(words, [control(), control()], 2)
    assert result.engines[1] is None
    assert result.words[model.BLOCK_WORDS:] == words[model.BLOCK_WORDS:]


# ----------------------------------------------------------------------------
# Pass timing
# ----------------------------------------------------------------------------
def cycles_for(pattern, words, pauses):
    cycles, t = [], 0
    for n in range(words):
        t += pauses.get(n, 0)
        while not pattern(t):
            t += 1
        cycles.append(t)
        t += 1
    return cycles


def test_block_timing_classes():
    nominal = model.block_timing(cycles_for(gen_cases.nominal, 5 * 128, {}))
    assert [kind for kind, _ in nominal] == ["on time"] * 4 + ["abandoned"]
    idle_run = model.block_timing(cycles_for(gen_cases.nominal, 5 * 128, {2 * 128 + 64: 100}))
    assert idle_run[2][0] == "late" and idle_run[1][0] == "on time" and idle_run[3][0] == "on time"
    long_pause = model.block_timing(cycles_for(gen_cases.nominal, 5 * 128, {2 * 128 + 64: 836}))
    assert long_pause[2][0] == "abandoned" and long_pause[1][0] == "on time"


def head_pause_run(pause):
    run = gen_cases.Run("head_pause", 3, "")
    cycle = run.start_up(18000)
    size = model.BLOCK
    samples = gen_cases.make_signal(run.rng, 5 * size, [(size + 244, 27000)], run.pulse)
    segment = run.traffic(cycle, samples, gen_cases.full_rate, {2 * 128 + 4: pause})
    run.write_for_block(segment, 4, gen_cases.CTRL, 0)
    run.op(segment.end + 20, gen_cases.WAIT_IDLE, gen_cases.STATUS, 1)
    run.close()
    return run


def test_late_block_with_final_core_is_checked():
    run = head_pause_run(gen_cases.HEAD_PAUSE)
    derived = gen_cases.derive(run.stim, run.ops)
    assert [b.timing for b in derived.blocks] == ["on time", "late", "late", "on time", "abandoned"]
    assert all(derived.word_checked)


def test_late_block_before_its_core_is_written_is_skipped():
    run = head_pause_run(gen_cases.HEAD_PAUSE + 10)
    derived = gen_cases.derive(run.stim, run.ops)
    skipped = [i for i, checked in enumerate(derived.word_checked) if not checked]
    assert skipped[0] == 128 - 32 and skipped[-1] == 3 * 128 + 31


# ----------------------------------------------------------------------------
# Host operation timing
# ----------------------------------------------------------------------------
def test_access_allowances():
    assert gen_cases.access_cycles(gen_cases.WRITE, gen_cases.PULSE + 8) == 46
    assert gen_cases.access_cycles(gen_cases.READ, gen_cases.PULSE + 8) == 136
    assert gen_cases.access_cycles(gen_cases.READ, gen_cases.THRESHOLD) == 36
    assert gen_cases.access_cycles(gen_cases.READ, gen_cases.LATENCY) == 10


def test_generator_refuses_an_op_inside_a_pulse_read():
    run = gen_cases.run_workload()
    number = next(i for i, op in enumerate(run.ops) if op.code == gen_cases.READ
                  and gen_cases.pulse_index(op.address) is not None)
    later = run.ops[number + 1]
    run.ops[number + 1] = later._replace(cycle=run.ops[number].cycle + gen_cases.PULSE_READ - 1)
    run.ops.sort(key=lambda op: op.cycle)
    with pytest.raises(gen_cases.CaseError, match="starts before the op before it ends"):
        gen_cases.derive(run.stim, run.ops)


# ----------------------------------------------------------------------------
# Writes cut by a host reset
# ----------------------------------------------------------------------------
def cut_writes(run):
    return [i for i, op in enumerate(run.ops) if op.code == gen_cases.CUT_WRITE]


def test_generator_refuses_a_cut_write_that_changes_the_set():
    run = gen_cases.run_host_reset()
    number = next(i for i in cut_writes(run) if run.ops[i].address == gen_cases.THRESHOLD)
    run.ops[number] = run.ops[number]._replace(data=18001)
    with pytest.raises(gen_cases.CaseError, match="changes the control set"):
        gen_cases.derive(run.stim, run.ops)


def test_cut_tap_must_be_written_again_before_use():
    run = gen_cases.run_host_reset()
    cut = run.ops[cut_writes(run)[0]]
    rewrite = next(i for i, op in enumerate(run.ops) if op.code == gen_cases.WRITE
                   and op.address == cut.address and op.cycle > cut.cycle)
    del run.ops[rewrite]
    with pytest.raises(gen_cases.CaseError, match="not loaded or not decided"):
        gen_cases.derive(run.stim, run.ops)


def test_generator_refuses_a_cut_tap_write_while_not_idle():
    run = gen_cases.Run("cut_busy", 4, "")
    cycle = run.start_up(18000)
    samples = gen_cases.make_signal(run.rng, 3 * model.BLOCK, [], run.pulse)
    segment = run.traffic(cycle, samples, gen_cases.nominal)
    run.write_for_block(segment, 2, gen_cases.CTRL, 0)
    run.cut_write(segment.end + 20, gen_cases.PULSE + 4 * 5, 0x0ABCDEF0)
    run.close()
    with pytest.raises(gen_cases.CaseError, match="cut pulse write .* while not idle"):
        gen_cases.derive(run.stim, run.ops)


def test_generator_refuses_a_cut_write_to_another_register():
    run = gen_cases.run_host_reset()
    number = cut_writes(run)[-1]
    run.ops[number] = run.ops[number]._replace(address=gen_cases.STATUS_CLEAR)
    with pytest.raises(gen_cases.CaseError, match="cut write at .* to 0x00c"):
        gen_cases.derive(run.stim, run.ops)


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------
def case_folders():
    return sorted(p for p in CASES.iterdir() if p.is_dir()) if CASES.is_dir() else []


def test_cases_exist():
    assert len(case_folders()) == len(gen_cases.RUNS)


@pytest.mark.parametrize("folder", case_folders(), ids=lambda p: p.name)
def test_case_agrees_with_model(folder):
    assert gen_cases.check_case(folder) == []


def test_check_rejects_a_wrong_word(tmp_path):
    source = CASES / "edges"
    copy = tmp_path / "edges"
    shutil.copytree(source, copy)
    lines = (copy / "expect.hex").read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if not line.startswith("//")) + 700
    value = int(lines[index], 16) ^ 1
    lines[index] = "%017x" % value
    (copy / "expect.hex").write_text("\n".join(lines) + "\n")
    problems = gen_cases.check_case(copy)
    assert len(problems) == 1 and problems[0].startswith("word 700:")


def test_check_rejects_a_wrong_status_read(tmp_path):
    source = CASES / "contract"
    copy = tmp_path / "contract"
    shutil.copytree(source, copy)
    lines = (copy / "host.hex").read_text().splitlines()
    index = max(i for i, line in enumerate(lines) if line.endswith("02000800000007"))
    lines[index] = lines[index][:-1] + "3"
    (copy / "host.hex").write_text("\n".join(lines) + "\n")
    problems = gen_cases.check_case(copy)
    assert len(problems) == 1 and problems[0].endswith("reads 0x3 in the file, 0x7 in the model")
