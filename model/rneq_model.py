#!/usr/bin/env python3
# ============================================================================
# rneq_model.py: bit-exact reference model of Lescar-RNEQ
# ============================================================================

import sys
from dataclasses import dataclass, field

import numpy as np

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WORD_SAMPLES   = 32
SLICES         = 4
SLICE_SYMBOLS  = 8
HIDDEN         = 3
WEIGHTS        = 22
HIDDEN_WEIGHTS = 18
SNAPSHOT_WORDS = 256
SNAPSHOT_TAIL  = 64
MEMORIES       = 12

GRAY_CODE   = (0b00, 0b01, 0b11, 0b10)
GRAY_DECODE = {code: level for level, code in enumerate(GRAY_CODE)}


@dataclass
class Registers:
    warmup: int = 3
    scale: int = 4
    idle: int = 2
    level: int = 32
    lrate: int = 14
    thresh_lo: int = -64
    thresh_mid: int = 0
    thresh_hi: int = 64


# ----------------------------------------------------------------------------
# Number formats
# ----------------------------------------------------------------------------

def clamp(value, low, high):
    return min(max(value, low), high)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_master(master):
    return clamp((to_signed(master, 16) + 2048) >> 12, -8, 7)


def round_masters(masters):
    return [round_master(m) for m in masters]


def weight_to_master(weight):
    return clamp(weight, -8, 7) << 12


def unpack_weights(weights):
    wx0 = [weights[6 * u + 0] for u in range(HIDDEN)]
    wx1 = [weights[6 * u + 1] for u in range(HIDDEN)]
    wh = [[weights[6 * u + 2 + m] for m in range(HIDDEN)] for u in range(HIDDEN)]
    bias = [weights[6 * u + 5] for u in range(HIDDEN)]
    wo = [weights[18 + i] for i in range(HIDDEN)]
    return wx0, wx1, wh, bias, wo, weights[21]


# ----------------------------------------------------------------------------
# Recursion step and output layer
# ----------------------------------------------------------------------------

def step(weights, x_now, x_next, state, scale):
    wx0, wx1, wh, bias, _, _ = unpack_weights(weights)
    new_state = []
    flags = []
    for u in range(HIDDEN):
        pre = wx0[u] * x_now + wx1[u] * x_next + 16 * bias[u]
        pre += sum(wh[u][m] * state[m] for m in range(HIDDEN))
        shifted = pre >> scale
        new_state.append(clamp(shifted, 0, 15))
        flags.append(1 if shifted < 0 or shifted > 15 else 0)
    return new_state, flags


def output(weights, state):
    _, _, _, _, wo, bo = unpack_weights(weights)
    return sum(wo[i] * state[i] for i in range(HIDDEN)) + 16 * bo


def decide(soft, regs):
    return int(soft >= regs.thresh_lo) + int(soft >= regs.thresh_mid) + int(soft >= regs.thresh_hi)


def run_window(weights, window, regs):
    """Return states, clamp flags (both per step) and the eight soft values."""
    state = [0] * HIDDEN
    states = []
    flags = []
    for t in range(regs.warmup + SLICE_SYMBOLS):
        state, flag = step(weights, window[t], window[t + 1], state, regs.scale)
        states.append(state)
        flags.append(flag)
    soft = [output(weights, states[regs.warmup + j]) for j in range(SLICE_SYMBOLS)]
    return states, flags, soft


def run_windows(weights, windows, scale=4, warmup=3):
    """Vector form of run_window over an (N, D+9) array of windows."""
    w = np.asarray(weights, dtype=np.int64)
    x = np.asarray(windows, dtype=np.int64)
    wx0 = w[[0, 6, 12]]
    wx1 = w[[1, 7, 13]]
    wh = np.stack([w[6 * u + 2:6 * u + 5] for u in range(HIDDEN)])
    bias = w[[5, 11, 17]]
    wo = w[18:21]

    steps = warmup + SLICE_SYMBOLS
    state = np.zeros((x.shape[0], HIDDEN), dtype=np.int64)
    states = np.zeros((x.shape[0], steps, HIDDEN), dtype=np.int64)
    flags = np.zeros((x.shape[0], steps, HIDDEN), dtype=np.int64)
    for t in range(steps):
        pre = x[:, t:t + 1] * wx0 + x[:, t + 1:t + 2] * wx1 + state @ wh.T + 16 * bias
        shifted = pre >> scale
        state = np.clip(shifted, 0, 15)
        states[:, t] = state
        flags[:, t] = (shifted < 0) | (shifted > 15)
    soft = states[:, warmup:] @ wo + 16 * w[21]
    return states, flags, soft


def decide_array(soft, regs):
    soft = np.asarray(soft)
    return ((soft >= regs.thresh_lo).astype(np.int64) + (soft >= regs.thresh_mid)
            + (soft >= regs.thresh_hi))


# ----------------------------------------------------------------------------
# Word packing
# ----------------------------------------------------------------------------

def pack_samples(samples):
    word = 0
    for i, sample in enumerate(samples):
        word |= (int(sample) & 0x3F) << (6 * i)
    return word


def unpack_samples(word):
    return [to_signed(word >> (6 * i), 6) for i in range(WORD_SAMPLES)]


def pack_levels(levels):
    word = 0
    for i, level in enumerate(levels):
        word |= GRAY_CODE[level] << (2 * i)
    return word


def unpack_levels(word):
    return [GRAY_DECODE[(word >> (2 * i)) & 3] for i in range(WORD_SAMPLES)]


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def window(previous, current, following, slice_index, warmup):
    """Samples S(8k-D+i), i = 0 to D+8, of one slice."""
    samples = []
    for i in range(warmup + 9):
        position = SLICE_SYMBOLS * slice_index - warmup + i
        if position < 0:
            samples.append(previous[position + WORD_SAMPLES])
        elif position < WORD_SAMPLES:
            samples.append(current[position])
        else:
            samples.append(following)
    return samples


@dataclass
class WordResult:
    samples: list
    following: int
    windows: list
    states: list
    flags: list
    soft: list
    levels: list
    sym_data: int


def equalize_word(weights, previous, current, following, regs):
    windows = []
    states = []
    flags = []
    soft = []
    for k in range(SLICES):
        samples = window(previous, current, following, k, regs.warmup)
        slice_states, slice_flags, slice_soft = run_window(weights, samples, regs)
        windows.append(samples)
        states.append(slice_states)
        flags.append(slice_flags)
        soft.extend(slice_soft)
    levels = [decide(y, regs) for y in soft]
    return WordResult(list(current), following, windows, states, flags, soft, levels,
                      pack_levels(levels))


# ----------------------------------------------------------------------------
# Capture memory words
# ----------------------------------------------------------------------------

def capture_words(result, regs):
    """Twelve 64-bit words that a snapshot stores for one equalized word."""
    rx_data = pack_samples(result.samples)
    words = [(rx_data >> 64 * i) & (2 ** 64 - 1) for i in range(3)]
    words.append(result.sym_data)
    for k in range(SLICES):
        word_a = 0
        word_b = 0
        for j in range(SLICE_SYMBOLS):
            state = result.states[k][regs.warmup + j]
            flag = result.flags[k][regs.warmup + j]
            word_a |= state[0] << (8 * j) | state[1] << (8 * j + 4)
            word_b |= state[2] << (4 * j)
            for u in range(HIDDEN):
                word_b |= flag[u] << (32 + 3 * j + u)
        words.extend([word_a, word_b])
    return words


# ----------------------------------------------------------------------------
# Stream with idle flush and snapshot
# ----------------------------------------------------------------------------

@dataclass
class Snapshot:
    memories: list = field(default_factory=lambda: [[0] * SNAPSHOT_WORDS for _ in range(MEMORIES)])
    tagged: int = 0
    cycles_since_last: int = 0
    busy: bool = False
    valid: bool = False
    aborted: bool = False


class Stream:
    """Cycle by cycle stream of one lane: feed one (valid, samples) per cycle."""

    def __init__(self, weights, regs=None):
        self.weights = list(weights)
        self.regs = regs or Registers()
        self.previous = None
        self.held = None
        self.held_index = None
        self.idle_cycles = 0
        self.results = []
        self.flushes = 0
        self.snapshot = Snapshot()
        self.snapshot_request = False

    def start_snapshot(self):
        self.snapshot = Snapshot(busy=True)
        self.snapshot_request = True

    def abort_snapshot(self):
        if self.snapshot.busy:
            self.snapshot_request = False
            self.snapshot.busy = False
            self.snapshot.aborted = True

    def _equalize_held(self, following):
        result = equalize_word(self.weights, self.previous, self.held, following, self.regs)
        self.results.append(result)
        if self.held_index is not None:
            for number, word in enumerate(capture_words(result, self.regs)):
                self.snapshot.memories[number][self.held_index] = word

    def cycle(self, valid, samples=None):
        self._snapshot_tail()
        if valid:
            samples = [int(v) for v in samples]
            if self.held is None:
                self.previous = [0] * WORD_SAMPLES
            else:
                self._equalize_held(samples[0])
                self.previous = self.held
            self.held = samples
            self.idle_cycles = 0

            self.held_index = None
            if self.snapshot_request:
                self.held_index = self.snapshot.tagged
                self.snapshot.tagged += 1
                if self.snapshot.tagged == SNAPSHOT_WORDS:
                    self.snapshot_request = False
                    self.snapshot.cycles_since_last = 0
            return

        if self.held is None:
            return
        self.idle_cycles += 1
        if self.idle_cycles == self.regs.idle:
            self._equalize_held(0)
            self.held = None
            self.previous = None
            self.flushes += 1
            # A flush breaks a snapshot only between its first and last word
            if self.snapshot_request and 0 < self.snapshot.tagged < SNAPSHOT_WORDS:
                self.abort_snapshot()

    def _snapshot_tail(self):
        snapshot = self.snapshot
        if snapshot.busy and not self.snapshot_request and snapshot.tagged == SNAPSHOT_WORDS:
            snapshot.cycles_since_last += 1
            if snapshot.cycles_since_last >= SNAPSHOT_TAIL:
                snapshot.busy = False
                snapshot.valid = True

    def run(self, cycles):
        for valid, samples in cycles:
            self.cycle(valid, samples)
        return self.results


def equalize_stream(weights, cycles, regs=None):
    return Stream(weights, regs).run(cycles)


# ----------------------------------------------------------------------------
# Trainer
# ----------------------------------------------------------------------------

def read_snapshot(memories, regs):
    """Samples, decisions, states and flags of the captured output steps."""
    samples = []
    levels = []
    states = np.zeros((SNAPSHOT_WORDS, SLICES, SLICE_SYMBOLS, HIDDEN), dtype=np.int64)
    flags = np.zeros_like(states)
    for i in range(SNAPSHOT_WORDS):
        rx_data = memories[0][i] | memories[1][i] << 64 | memories[2][i] << 128
        samples.append(unpack_samples(rx_data))
        levels.append(unpack_levels(memories[3][i]))
        for k in range(SLICES):
            word_a = memories[4 + 2 * k][i]
            word_b = memories[5 + 2 * k][i]
            for j in range(SLICE_SYMBOLS):
                states[i, k, j] = [(word_a >> 8 * j) & 15, (word_a >> 8 * j + 4) & 15,
                                   (word_b >> 4 * j) & 15]
                flags[i, k, j] = [(word_b >> 32 + 3 * j + u) & 1 for u in range(HIDDEN)]
    return samples, levels, states, flags


def gradient(memories, weights, regs):
    """Exact gradient sums G of one snapshot (integers, in weight order)."""
    samples, levels, states, flags = read_snapshot(memories, regs)
    wx0, wx1, wh, bias, wo, bo = unpack_weights(weights)
    total = [0] * WEIGHTS

    for i in range(SNAPSHOT_WORDS):
        for k in range(SLICES):
            for j in range(2, SLICE_SYMBOLS):
                if i == SNAPSHOT_WORDS - 1 and k == SLICES - 1 and j == SLICE_SYMBOLS - 1:
                    continue
                position = SLICE_SYMBOLS * k + j
                x_before = samples[i][position - 1]
                x_now = samples[i][position]
                x_next = samples[i + 1][0] if position == WORD_SAMPLES - 1 else samples[i][position + 1]
                h_now = [int(v) for v in states[i, k, j]]
                h_before = [int(v) for v in states[i, k, j - 1]]
                h_earlier = [int(v) for v in states[i, k, j - 2]]
                c_now = flags[i, k, j]
                c_before = flags[i, k, j - 1]

                soft = sum(wo[m] * h_now[m] for m in range(HIDDEN)) + 16 * bo
                target = (2 * levels[i][position] - 3) * regs.level
                error = soft - target
                delta = [0 if c_now[u] else error * wo[u] for u in range(HIDDEN)]
                eps = [0 if c_before[m] else sum(delta[u] * wh[u][m] for u in range(HIDDEN))
                       for m in range(HIDDEN)]

                for m in range(HIDDEN):
                    total[18 + m] += error * h_now[m]
                total[21] += 16 * error
                for u in range(HIDDEN):
                    total[6 * u + 0] += delta[u] * x_now + eps[u] * x_before
                    total[6 * u + 1] += delta[u] * x_next + eps[u] * x_now
                    for m in range(HIDDEN):
                        total[6 * u + 2 + m] += delta[u] * h_before[m] + eps[u] * h_earlier[m]
                    total[6 * u + 5] += 16 * delta[u] + 16 * eps[u]
    return total


def update_masters(masters, sums, lrate, scale=0):
    # Hidden weights carry the 2^-s of the state's shift in their gradient
    shifts = [lrate + scale if k < HIDDEN_WEIGHTS else lrate for k in range(len(masters))]
    return [clamp(to_signed(m, 16) - (g >> shift), -32768, 32767)
            for m, g, shift in zip(masters, sums, shifts)]


def train(memories, masters, regs):
    """One training round: returns the new master weights and the sums G."""
    weights = round_masters(masters)
    sums = gradient(memories, weights, regs)
    return update_masters(masters, sums, regs.lrate, regs.scale), sums


# ----------------------------------------------------------------------------
# Weight file
# ----------------------------------------------------------------------------

def read_weight_file(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                masters.append(to_signed(int(text, 16), 16))
    if len(masters) != WEIGHTS:
        raise ValueError(f"{path}: {len(masters)} weights, expected {WEIGHTS}")
    return masters


def write_weight_file(path, masters, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for m in masters:
            handle.write(f"{m & 0xFFFF:04X}\n")


if __name__ == "__main__":
    from test_model import main as test_main
    sys.exit(test_main())
