#!/usr/bin/env python3
# ============================================================================
# train_qat.py: quantization-aware training of the equalizer weights
# ============================================================================

import argparse
import multiprocessing
import os
import sys

# One BLAS thread per worker, because the restarts already run in parallel
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np

import rneq_model as model

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

CHANNEL_TAPS   = (0.10, 1.00, 0.40, 0.15)
CURSOR         = 1
NOISE_SIGMA    = 0.20
FULL_SCALE     = 5.0
SAMPLE_LSB     = FULL_SCALE / 32
TRAIN_SYMBOLS  = 200_000


def channel(symbols, seed, sigma=NOISE_SIGMA):
    """PAM4 levels d (0 to 3) and their 6-bit received samples."""
    rng = np.random.default_rng(seed)
    levels = rng.integers(0, 4, symbols)
    amplitude = 2.0 * levels - 3.0

    received = np.zeros(symbols)
    for offset, tap in enumerate(CHANNEL_TAPS):
        shift = offset - CURSOR
        if shift >= 0:
            received[shift:] += tap * amplitude[:symbols - shift]
        else:
            received[:shift] += tap * amplitude[-shift:]
    received += rng.normal(0.0, sigma, symbols)

    samples = np.clip(np.floor(received / SAMPLE_LSB + 0.5), -32, 31).astype(np.int64)
    return levels, samples


def slice_windows(samples, warmup):
    """Windows of every complete eight-symbol block after the first."""
    blocks = (len(samples) - 1) // model.SLICE_SYMBOLS
    index = np.arange(1, blocks)[:, None] * model.SLICE_SYMBOLS - warmup + np.arange(warmup + 9)
    return samples[index], index[:, warmup:warmup + model.SLICE_SYMBOLS]


# ----------------------------------------------------------------------------
# Float training with straight-through quantization
# ----------------------------------------------------------------------------

def forward_backward(theta, windows, targets, scale, warmup, rounded=True):
    """Mean squared error and its gradient, with weights and states quantized
    in the forward pass and passed straight through in the backward pass."""
    weights = np.clip(np.floor(theta + 0.5), -8, 7) if rounded else theta
    wx0 = weights[[0, 6, 12]]
    wx1 = weights[[1, 7, 13]]
    wh = np.stack([weights[6 * u + 2:6 * u + 5] for u in range(3)])
    bias = weights[[5, 11, 17]]
    wo = weights[18:21]
    x = windows.astype(np.float64)
    count = x.shape[0]

    # forward
    steps = warmup + 8
    states = np.zeros((steps + 1, count, 3))
    passes = np.zeros((steps, count, 3))
    for t in range(steps):
        pre = x[:, t:t + 1] * wx0 + x[:, t + 1:t + 2] * wx1 + states[t] @ wh.T + 16 * bias
        shifted = np.floor(pre / 2 ** scale)
        states[t + 1] = np.clip(shifted, 0, 15)
        passes[t] = (shifted >= 0) & (shifted <= 15)
    outputs = states[warmup + 1:].transpose(1, 0, 2)
    soft = outputs @ wo + 16 * weights[21]
    error = soft - targets
    loss = np.mean(error ** 2)

    # backward
    grad = np.zeros(22)
    d_soft = 2.0 * error / error.size
    grad[18:21] = np.einsum("nj,nji->i", d_soft, outputs)
    grad[21] = 16 * d_soft.sum()
    d_state = np.zeros((count, 3))
    for t in reversed(range(steps)):
        if t >= warmup:
            d_state += d_soft[:, t - warmup:t - warmup + 1] * wo
        d_pre = d_state * passes[t] / 2 ** scale
        for u in range(3):
            grad[6 * u + 0] += d_pre[:, u] @ x[:, t]
            grad[6 * u + 1] += d_pre[:, u] @ x[:, t + 1]
            grad[6 * u + 2:6 * u + 5] += d_pre[:, u] @ states[t]
            grad[6 * u + 5] += 16 * d_pre[:, u].sum()
        d_state = d_pre @ wh
    return loss, grad


def adam(theta, windows, targets, scale, warmup, iterations, rate, rng, rounded=True,
         batch=1024):
    first = np.zeros_like(theta)
    second = np.zeros_like(theta)
    best = (np.inf, theta.copy())
    for n in range(1, iterations + 1):
        pick = rng.integers(0, len(windows), batch)
        loss, grad = forward_backward(theta, windows[pick], targets[pick], scale, warmup,
                                      rounded)
        first = 0.9 * first + 0.1 * grad
        second = 0.999 * second + 0.001 * grad ** 2
        step = rate * (first / (1 - 0.9 ** n)) / (np.sqrt(second / (1 - 0.999 ** n)) + 1e-9)
        theta = np.clip(theta - step, -8.49, 7.49)
        if n % 50 == 0:
            full, _ = forward_backward(theta, windows[:8192], targets[:8192], scale, warmup,
                                       rounded)
            if full < best[0]:
                best = (full, theta.copy())
    return best[1]


def quantize(theta):
    return [int(v) for v in np.clip(np.floor(theta + 0.5), -8, 7)]


# ----------------------------------------------------------------------------
# Integer trainer rounds
# ----------------------------------------------------------------------------

def snapshot_rounds(masters, regs, rounds, seed):
    """Rounds of the hardware trainer on snapshots of fresh channel words."""
    for n in range(rounds):
        levels, samples = channel(257 * 32, seed + n)
        cycles = [(True, list(samples[32 * i:32 * i + 32])) for i in range(257)]
        stream = model.Stream(model.round_masters(masters), regs)
        stream.start_snapshot()
        for valid, word in cycles:
            stream.cycle(valid, word)
        masters, _ = model.train(stream.snapshot.memories, masters, regs)
    return masters


# ----------------------------------------------------------------------------
# Symbol error rate
# ----------------------------------------------------------------------------

def plain_registers(regs):
    """Thresholds scaled from the soft value range to the sample range."""
    spacing = CHANNEL_TAPS[CURSOR] / SAMPLE_LSB
    return model.Registers(thresh_lo=round(regs.thresh_lo * spacing / regs.level),
                           thresh_mid=round(regs.thresh_mid * spacing / regs.level),
                           thresh_hi=round(regs.thresh_hi * spacing / regs.level))


def symbol_error_rate(weights, regs, symbols, seed, sigma=NOISE_SIGMA):
    levels, samples = channel(symbols, seed, sigma)
    windows, positions = slice_windows(samples, regs.warmup)
    _, _, soft = model.run_windows(weights, windows, regs.scale, regs.warmup)
    equalized = np.count_nonzero(model.decide_array(soft, regs) != levels[positions])
    plain = model.decide_array(samples[positions], plain_registers(regs))
    unequalized = np.count_nonzero(plain != levels[positions])
    return equalized, unequalized, positions.size


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def registers(args):
    return model.Registers(scale=args.scale, level=args.level, thresh_lo=-2 * args.level,
                           thresh_hi=2 * args.level)


def float_restart(job):
    restart, seed, regs, iterations = job
    rng = np.random.default_rng([seed, restart])
    levels, samples = channel(TRAIN_SYMBOLS, seed)
    windows, positions = slice_windows(samples, regs.warmup)
    targets = (2.0 * levels[positions] - 3.0) * regs.level
    theta = rng.normal(0.0, 2.0, 22)
    theta = adam(theta, windows, targets, regs.scale, regs.warmup, iterations, 0.05, rng,
                 rounded=False)
    loss, _ = forward_backward(theta, windows, targets, regs.scale, regs.warmup, rounded=False)
    return loss, restart, theta


def quantized_restart(job):
    restart, seed, regs, iterations, theta = job
    rng = np.random.default_rng([seed, restart, 1])
    levels, samples = channel(TRAIN_SYMBOLS, seed)
    windows, positions = slice_windows(samples, regs.warmup)
    targets = (2.0 * levels[positions] - 3.0) * regs.level
    theta = adam(theta, windows, targets, regs.scale, regs.warmup, iterations, 0.02, rng)
    weights = quantize(theta)
    errors = symbol_error_rate(weights, regs, TRAIN_SYMBOLS, seed + 1)[0]
    return errors, restart, weights


def train_command(args):
    regs = registers(args)

    # float phase, then straight-through phase on the best few
    with multiprocessing.Pool(args.jobs) as pool:
        jobs = [(n, args.seed, regs, args.iterations) for n in range(args.restarts)]
        starts = sorted(pool.map(float_restart, jobs), key=lambda item: item[0])
        jobs = [(n, args.seed, regs, 2 * args.iterations, theta)
                for _, n, theta in starts[:args.keep]]
        finals = sorted(pool.map(quantized_restart, jobs))
    for errors, restart, weights in finals:
        print(f"restart {restart:2d}  training errors {errors:5d}  weights {weights}")
    weights = finals[0][2]

    # decision-directed rounds of the integer trainer
    if args.rounds:
        train_regs = model.Registers(scale=regs.scale, level=regs.level,
                                     thresh_lo=regs.thresh_lo, thresh_hi=regs.thresh_hi,
                                     lrate=args.lrate)
        masters = [model.weight_to_master(w) for w in weights]
        masters = snapshot_rounds(masters, train_regs, args.rounds, args.seed + 1000)
        tuned = model.round_masters(masters)
        before = symbol_error_rate(weights, regs, TRAIN_SYMBOLS, args.seed + 1)[0]
        after = symbol_error_rate(tuned, regs, TRAIN_SYMBOLS, args.seed + 1)[0]
        print(f"integer trainer  training errors {before} -> {after}  weights {tuned}")
        if after < before:
            weights = tuned

    print("weights", weights)
    if args.output:
        masters = [model.weight_to_master(w) for w in weights]
        model.write_weight_file(args.output, masters, banner(
            "rneq_weights.hex", "committed master weights, Q3.12"))
    return 0


def ser_command(args):
    regs = registers(args)
    weights = model.round_masters(model.read_weight_file(args.weights))
    plain = plain_registers(regs)
    print(f"run {args.run}  seed {args.seed}  symbols {args.symbols}")
    print(f"plain thresholds {plain.thresh_lo}/{plain.thresh_mid}/{plain.thresh_hi}")
    print(f"{'sigma':>6}  {'symbols':>9}  {'equalized':>18}  {'unequalized':>18}")
    for sigma in args.sigma:
        equalized, unequalized, count = symbol_error_rate(weights, regs, args.symbols,
                                                          args.seed, sigma)
        print(f"{sigma:6.3f}  {count:9d}  {equalized:7d}  {equalized / count:9.3e}  "
              f"{unequalized:7d}  {unequalized / count:9.3e}")
    return 0


def rounds_command(args):
    regs = registers(args)
    start = model.round_masters(model.read_weight_file(args.weights))
    for change in args.change:
        number, delta = (int(part) for part in change.split(":"))
        start[number] = model.clamp(start[number] + delta, -8, 7)
    print(f"run {args.run}  errors in {TRAIN_SYMBOLS} symbols of seed {args.seed + 1}")
    print(f"start {start}")
    for lrate in args.lrate:
        train_regs = model.Registers(scale=regs.scale, level=regs.level,
                                     thresh_lo=regs.thresh_lo, thresh_hi=regs.thresh_hi,
                                     lrate=lrate)
        masters = [model.weight_to_master(w) for w in start]
        errors = [symbol_error_rate(start, regs, TRAIN_SYMBOLS, args.seed + 1)[0]]
        for block in range(args.rounds // args.every):
            masters = snapshot_rounds(masters, train_regs, args.every,
                                      args.seed + 1000 + block * args.every)
            errors.append(symbol_error_rate(model.round_masters(masters), regs,
                                            TRAIN_SYMBOLS, args.seed + 1)[0])
        print(f"LRATE {lrate:2d}  " + " ".join(f"{e:6d}" for e in errors))
    return 0


def vectors_command(args):
    regs = registers(args)
    masters = model.read_weight_file(args.weights)
    weights = model.round_masters(masters)
    rng = np.random.default_rng(args.seed)
    levels, samples = channel(args.words * 32, args.seed)
    words = [[int(v) for v in samples[32 * n:32 * n + 32]] for n in range(args.words)]

    # a few full-range words to reach the clamps
    for n in rng.choice(np.arange(args.words // 2, args.words), 4, replace=False):
        words[n] = [int(v) for v in rng.integers(-32, 32, 32)]

    # single-cycle gaps as at the lane rate, one flush, flush at the end
    valid = []
    for n in range(args.words):
        if n == args.words // 2:
            valid.extend([False] * (regs.idle + 1))
        elif n % 6 == 5 and n < args.words // 4:
            valid.append(False)
        valid.append(True)
    valid.extend([False] * (regs.idle + 1))

    cycles = []
    lines = []
    queue = iter(words)
    for flag in valid:
        if flag:
            word = next(queue)
            cycles.append((True, word))
            lines.append(f"{1 << 192 | model.pack_samples(word):049X}")
        else:
            cycles.append((False, None))
            noise = model.pack_samples(list(rng.integers(-32, 32, 32)))
            lines.append(f"{noise:049X}")
    results = model.equalize_stream(weights, cycles, regs)

    name = os.path.join(args.directory, "stream_vectors.hex")
    with open(name, "w") as handle:
        for line in banner("stream_vectors.hex", "input cycles of the stream cross-check"):
            handle.write(f"// {line}\n")
        handle.write("// One line per clk cycle. Bit 192 is rx_valid and bits 191:0 are rx_data,\n")
        handle.write("// random while rx_valid is low. Apply after at least IDLE idle cycles,\n")
        handle.write(f"// with rneq_weights.hex active, IDLE {regs.idle}, SCALE {regs.scale} and "
                     f"thresholds {regs.thresh_lo}/{regs.thresh_mid}/{regs.thresh_hi}.\n")
        handle.write("\n".join(lines) + "\n")

    name = os.path.join(args.directory, "stream_expected.hex")
    with open(name, "w") as handle:
        for line in banner("stream_expected.hex", "expected sym_data of the stream cross-check"):
            handle.write(f"// {line}\n")
        handle.write("// One line per accepted word in arrival order, sym_data[63:0].\n")
        for result in results:
            handle.write(f"{result.sym_data:016X}\n")
    print(f"{len(valid)} cycles, {len(results)} words")
    return 0


def banner(name, description):
    command = "python3 model/train_qat.py " + " ".join(sys.argv[1:])
    rule = "=" * 74
    return [rule, f"{name}: {description}", rule,
            "Generated by model/train_qat.py, do not edit.", f"Command: {command}"]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    train = commands.add_parser("train")
    train.add_argument("--seed", type=int, default=1)
    train.add_argument("--restarts", type=int, default=16)
    train.add_argument("--keep", type=int, default=6)
    train.add_argument("--iterations", type=int, default=800)
    train.add_argument("--rounds", type=int, default=0)
    train.add_argument("--lrate", type=int, default=14)
    train.add_argument("--jobs", type=int, default=2)
    train.add_argument("--output")

    ser = commands.add_parser("ser")
    ser.add_argument("--run", default="ser")
    ser.add_argument("--weights", required=True)
    ser.add_argument("--seed", type=int, default=7)
    ser.add_argument("--symbols", type=int, default=1_000_000)
    ser.add_argument("--sigma", type=float, nargs="+", default=[NOISE_SIGMA])

    rounds = commands.add_parser("rounds")
    rounds.add_argument("--run", default="rounds")
    rounds.add_argument("--weights", required=True)
    rounds.add_argument("--seed", type=int, default=1)
    rounds.add_argument("--rounds", type=int, default=30)
    rounds.add_argument("--every", type=int, default=5)
    rounds.add_argument("--lrate", type=int, nargs="+", default=[14])
    rounds.add_argument("--change", nargs="*", default=[], metavar="K:DELTA")

    vectors = commands.add_parser("vectors")
    vectors.add_argument("--weights", required=True)
    vectors.add_argument("--seed", type=int, default=11)
    vectors.add_argument("--words", type=int, default=300)
    vectors.add_argument("--directory", required=True)

    for command in (train, ser, rounds, vectors):
        command.add_argument("--scale", type=int, default=4)
        command.add_argument("--level", type=int, default=32)

    args = parser.parse_args()
    handler = {"train": train_command, "ser": ser_command, "rounds": rounds_command,
               "vectors": vectors_command}
    return handler[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
