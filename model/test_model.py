#!/usr/bin/env python3
# ============================================================================
# test_model.py: self-tests of the reference model
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rneq_model as model

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def unit_weights(unit, wx0=0, wx1=0, wh=(0, 0, 0), bias=0):
    weights = [0] * model.WEIGHTS
    weights[6 * unit:6 * unit + 6] = [wx0, wx1, *wh, bias]
    return weights


# ----------------------------------------------------------------------------
# Recursion step
# ----------------------------------------------------------------------------

def test_step_sum():
    # 3*5 - 2*4 + 1*2 + 0*7 - 1*3 + 16*2 = 38, 38 >>> 4 = 2
    weights = unit_weights(1, wx0=3, wx1=-2, wh=(1, 0, -1), bias=2)
    state, flags = model.step(weights, 5, 4, [2, 7, 3], 4)
    assert state == [0, 2, 0]
    assert flags == [0, 0, 0]


def test_step_shift_rounds_down():
    # -1 >>> 4 = -1, so the state clamps to 0 and the flag is set
    weights = unit_weights(0, wx0=1)
    assert model.step(weights, -1, 0, [0, 0, 0], 4) == ([0, 0, 0], [1, 0, 0])
    assert model.step(weights, 0, 0, [0, 0, 0], 4) == ([0, 0, 0], [0, 0, 0])


def test_step_clamp_high():
    # 4*30 + 4*30 + 16 = 256 gives 16 and clamps, 252 gives 15 and does not
    weights = unit_weights(2, wx0=4, wx1=4, bias=1)
    assert model.step(weights, 30, 30, [0, 0, 0], 4) == ([0, 0, 15], [0, 0, 1])
    assert model.step(weights, 30, 29, [0, 0, 0], 4) == ([0, 0, 15], [0, 0, 0])
    weights = unit_weights(2, wx0=-8, bias=7)
    assert model.step(weights, -2, 0, [0, 0, 0], 4) == ([0, 0, 8], [0, 0, 0])
    weights = unit_weights(2, bias=7, wh=(0, 0, 7))
    assert model.step(weights, 0, 0, [0, 0, 15], 2) == ([0, 0, 15], [0, 0, 1])
    weights = unit_weights(2, wx0=1)
    assert model.step(weights, 31, 0, [0, 0, 0], 1) == ([0, 0, 15], [0, 0, 0])
    assert model.step(weights, 31, 0, [0, 0, 0], 0) == ([0, 0, 15], [0, 0, 1])


def test_output_and_decision():
    weights = [0] * 18 + [2, -3, 7, -1]
    assert model.output(weights, [4, 5, 6]) == 8 - 15 + 42 - 16
    regs = model.Registers()
    cases = {-512: 0, -65: 0, -64: 1, -1: 1, 0: 2, 63: 2, 64: 3, 511: 3}
    for soft, level in cases.items():
        assert model.decide(soft, regs) == level


# ----------------------------------------------------------------------------
# Rounding and Gray code
# ----------------------------------------------------------------------------

def test_rounding():
    cases = {0x7FFF: 7, 0x8000: -8, 0x0800: 1, 0x07FF: 0,
             0xF800: 0, 0xF7FF: -1, 0x6800: 7, 0x6FFF: 7, 0x67FF: 6, 0x9000: -7}
    for master, weight in cases.items():
        assert model.round_master(master) == weight, hex(master)


def test_gray_code():
    assert [model.GRAY_CODE[d] for d in range(4)] == [0b00, 0b01, 0b11, 0b10]
    levels = [0, 1, 2, 3] + [0] * 27 + [2]
    word = model.pack_levels(levels)
    assert word & 0xFF == 0b10_11_01_00
    assert word >> 62 == 0b11
    assert model.unpack_levels(word) == levels


# ----------------------------------------------------------------------------
# Windows and stream
# ----------------------------------------------------------------------------

def test_window_edges():
    previous = list(range(-32, 0))
    current = list(range(0, 32))
    assert model.window(previous, current, 31, 0, 3) == [-3, -2, -1] + list(range(0, 9))
    assert model.window(previous, current, 21, 3, 3) == list(range(21, 32)) + [21]
    assert model.window(previous, current, 9, 0, 5)[:5] == [-5, -4, -3, -2, -1]
    assert model.window(previous, current, 9, 1, 2) == list(range(6, 17))


def stream_word(base):
    return [(base + i) % 61 - 30 for i in range(32)]


def test_flush_and_restart():
    weights = [1, 2, 0, 0, 0, 3] * 3 + [1, 1, 1, -4]
    first = stream_word(3)
    second = stream_word(20)
    third = stream_word(40)

    # one idle cycle keeps the stream
    results = model.equalize_stream(weights, [(True, first), (False, None), (True, second),
                                              (False, None), (False, None)])
    assert len(results) == 2
    assert results[0].following == second[0]
    assert results[1].windows[0][:3] == first[29:]
    assert results[1].following == 0

    # two idle cycles flush, and the next word starts with zeros
    stream = model.Stream(weights)
    stream.run([(True, first), (False, None), (False, None)])
    assert len(stream.results) == 1 and stream.flushes == 1
    assert stream.results[0].following == 0
    assert stream.results[0].windows[0][:3] == [0, 0, 0]
    stream.run([(True, second), (True, third)])
    assert len(stream.results) == 2
    assert stream.results[1].windows[0][:3] == [0, 0, 0]
    assert stream.results[1].following == third[0]

    # the flushed word matches a word followed by a zero sample
    expected = model.equalize_word(weights, [0] * 32, first, 0, model.Registers())
    assert stream.results[0].sym_data == expected.sym_data


def test_idle_register():
    weights = [1] * 22
    cycles = [(True, stream_word(1))] + [(False, None)] * 3 + [(True, stream_word(2))]
    assert model.Stream(weights, model.Registers(idle=4)).run(cycles)[0].following == stream_word(2)[0]
    assert model.Stream(weights, model.Registers(idle=3)).run(cycles)[0].following == 0


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def test_capture_format():
    regs = model.Registers()
    states = [[[0, 0, 0]] * 11 for _ in range(4)]
    flags = [[[0, 0, 0]] * 11 for _ in range(4)]
    states[2] = [[0, 0, 0]] * 3 + [[(j + 1) % 16, (j + 9) % 16, 15 - j] for j in range(8)]
    flags[2] = [[0, 0, 0]] * 3 + [[1, 0, 0]] + [[0, 0, 0]] * 6 + [[0, 1, 1]]
    samples = [-32] + [0] * 30 + [31]
    result = model.WordResult(samples, 0, None, states, flags, None, None, 0x1234)
    words = model.capture_words(result, regs)
    assert words[0] == 0x20
    assert words[2] == 0x1F << 58
    assert words[3] == 0x1234
    assert words[8] == 0x08_F7_E6_D5_C4_B3_A2_91
    assert words[9] == (0b110 << 53 | 0b001 << 32 | 0x89ABCDEF)
    assert words[4] == 0 and words[5] == 0


def test_snapshot_indexing_and_abort():
    weights = [1, 1, 0, 0, 0, 0] * 3 + [1, 0, 0, -2]
    stream = model.Stream(weights)
    stream.cycle(True, stream_word(0))
    stream.start_snapshot()
    for n in range(1, 256 + 70):
        stream.cycle(True, stream_word(n))
    assert stream.snapshot.valid and not stream.snapshot.aborted
    rx_data = model.pack_samples(stream_word(1))
    assert stream.snapshot.memories[0][0] == rx_data & (2 ** 64 - 1)
    assert stream.snapshot.memories[3][255] == stream.results[256].sym_data

    stream.start_snapshot()
    for n in range(100):
        stream.cycle(True, stream_word(n))
    stream.cycle(False)
    stream.cycle(False)
    assert stream.snapshot.aborted and not stream.snapshot.valid
    assert stream.snapshot.tagged == 100
    assert stream.snapshot.memories[0][99] == model.pack_samples(stream_word(99)) & (2 ** 64 - 1)


# ----------------------------------------------------------------------------
# Trainer
# ----------------------------------------------------------------------------

def blank_memories():
    return [[0] * model.SNAPSHOT_WORDS for _ in range(model.MEMORIES)]


def put_samples(memories, index, samples):
    rx_data = model.pack_samples(samples)
    for number in range(3):
        memories[number][index] = (rx_data >> 64 * number) & (2 ** 64 - 1)


def put_state(memories, index, slice_index, j, state, flag=(0, 0, 0)):
    number = 4 + 2 * slice_index
    memories[number][index] |= state[0] << 8 * j | state[1] << 8 * j + 4
    memories[number + 1][index] |= state[2] << 4 * j
    for u in range(3):
        memories[number + 1][index] |= flag[u] << 32 + 3 * j + u


def test_trainer_uniform_error():
    # every decision is level 0 (target -96), every state 0 and bo = 0, so
    # each of the 256*4*6 - 1 = 6143 terms has e = 96 and delta[0] = 96
    weights = [0] * 18 + [1, 0, 0, 0]
    sums = model.gradient(blank_memories(), weights, model.Registers())
    assert sums[21] == 16 * 96 * 6143
    assert sums[5] == 16 * 96 * 6143
    assert sums[:5] + sums[6:21] == [0] * 20
    masters = model.update_masters([model.weight_to_master(w) for w in weights], sums, 16)
    assert masters[21] == -143
    assert masters[18] == 0x1000


def trainer_case(flag_now=(0, 0, 0), flag_before=(0, 0, 0)):
    # LEVEL 16 and bo = -3 make e = 0 wherever the states are zero
    regs = model.Registers(level=16)
    weights = [0] * 22
    weights[2:5] = [3, 0, -1]
    weights[18] = 1
    weights[21] = -3
    memories = blank_memories()
    samples = [0] * 32
    samples[10:13] = [4, -5, 7]
    put_samples(memories, 5, samples)
    put_state(memories, 5, 1, 1, (0, 0, 5))
    put_state(memories, 5, 1, 2, (0, 3, 0), flag_before)
    put_state(memories, 5, 1, 3, (2, 0, 0), flag_now)
    return model.gradient(memories, weights, regs)


def test_trainer_single_term():
    # e = 2, delta = (2, 0, 0), eps = 2 * wh[0] = (6, 0, -2)
    expected = [0] * 22
    expected[0:6] = [2 * -5 + 6 * 4, 2 * 7 + 6 * -5, 0, 2 * 3, 6 * 5, 16 * (2 + 6)]
    expected[12:18] = [-2 * 4, -2 * -5, 0, 0, -2 * 5, 16 * -2]
    expected[18] = 2 * 2
    expected[21] = 16 * 2
    assert trainer_case() == expected


def test_trainer_clamp_flags():
    # a clamped step passes no error to its unit, a clamped predecessor none further back
    expected = [0] * 22
    expected[18] = 4
    expected[21] = 32
    assert trainer_case(flag_now=(1, 0, 0)) == expected
    expected[0:6] = [2 * -5, 2 * 7, 0, 2 * 3, 0, 32]
    expected[12:18] = [-8, 10, 0, 0, -10, -32]
    assert trainer_case(flag_before=(1, 0, 0)) == expected
    expected[12:18] = [0] * 6
    assert trainer_case(flag_before=(0, 1, 1)) == [2 * -5 + 6 * 4, 2 * 7 + 6 * -5, 0, 6, 30,
                                                   128] + [0] * 12 + [4, 0, 0, 32]


def test_trainer_lookahead_and_last_step():
    regs = model.Registers(level=16)
    weights = [0] * 18 + [1, 0, 0, -3]
    memories = blank_memories()

    # slice 3, step 7 reads sample 0 of the next word
    put_samples(memories, 9, [0] * 31 + [3])
    put_samples(memories, 10, [-6] + [0] * 31)
    put_state(memories, 9, 3, 7, (1, 0, 0))
    sums = model.gradient(memories, weights, regs)
    assert sums[0] == 1 * 3 and sums[1] == 1 * -6 and sums[18] == 1

    # the same step at index 255 is left out
    memories = blank_memories()
    put_state(memories, 255, 3, 7, (1, 0, 0))
    assert model.gradient(memories, weights, regs) == [0] * 22
    put_state(memories, 255, 3, 6, (1, 0, 0))
    assert model.gradient(memories, weights, regs)[18] == 1


def test_update_saturation():
    assert model.update_masters([32767, -32768, 0, 0], [-(1 << 10), 1 << 10, -1, 15], 4) == \
        [32767, -32768, 1, 0]
    assert model.update_masters([100], [-(5 << 16) - 1], 16) == [106]


def test_update_hidden_shift():
    sums = [-(1 << 20)] * 22
    masters = model.update_masters([0] * 22, sums, 12, 4)
    assert masters[:18] == [16] * 18
    assert masters[18:] == [256] * 4


# ----------------------------------------------------------------------------
# Committed files
# ----------------------------------------------------------------------------

def test_weight_file():
    masters = model.read_weight_file(os.path.join(CASES, "rneq_weights.hex"))
    assert all(m & 0xFFF == 0 for m in masters)
    assert all(model.round_master(m) << 12 == m for m in masters)


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def test_stream_vectors():
    masters = model.read_weight_file(os.path.join(CASES, "rneq_weights.hex"))
    cycles = []
    for value in read_hex(os.path.join(CASES, "stream_vectors.hex")):
        valid = value >> 192 & 1
        cycles.append((valid, model.unpack_samples(value) if valid else None))
    results = model.equalize_stream(model.round_masters(masters), cycles)
    expected = read_hex(os.path.join(CASES, "stream_expected.hex"))
    assert len(results) == len(expected) == sum(valid for valid, _ in cycles)
    assert [r.sym_data for r in results] == expected


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as problem:
            failed += 1
            print(f"FAIL {test.__name__}: {type(problem).__name__} {problem}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
