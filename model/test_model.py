#!/usr/bin/env python3
# Model self checks

import math
import os
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# Keep BLAS on one thread for the prototype design
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402

import chn_model as model  # noqa: E402
import gen_cases  # noqa: E402
import pool  # noqa: E402
import prototype  # noqa: E402
from fft import bitrev6, fft64, twiddle  # noqa: E402

TAPS = 4
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"test_model: {name:28s} {'PASS' if passed else 'FAIL'}  {detail}")


# FFT against numpy

def fft_error_ratio(transform, frames):
    # Return the largest error over the bound that twiddle rounding allows
    twiddle_error = max(abs(complex(*twiddle(e)) / 16384 - np.exp(-2j * np.pi * e / 64)) for e in range(64))
    worst = 0.0
    for v in frames:
        largest = max(max(abs(a), abs(b)) for a, b in v) * math.sqrt(2)

        # Bound each twiddle stage and carry it through the stages after it
        first = 4 * largest * twiddle_error + math.sqrt(0.5)
        second = 16 * largest * (1 + twiddle_error) * twiddle_error + math.sqrt(0.5)
        bound = 16 * first * (1 + twiddle_error) + 4 * second

        out = transform(v)
        got = np.zeros(64, dtype=complex)
        for p in range(64):
            got[bitrev6(p)] = complex(*out[p])
        want = np.fft.fft(np.array([complex(a, b) for a, b in v]))
        worst = max(worst, np.max(np.abs(got - want)) / bound)
    return worst


def test_fft():
    rng = np.random.default_rng(1)
    frames = []
    for amplitude in (1 << 8, 1 << 12, 1 << 15, (1 << 16) - 1):
        for _ in range(25):
            frames.append([tuple(int(x) for x in pair) for pair in rng.integers(-amplitude, amplitude + 1, (64, 2))])
    ratio = fft_error_ratio(fft64, frames)
    report("fft against numpy", ratio <= 1.0, f"worst error {ratio:.3f} of the twiddle bound, {len(frames)} frames")

    # A transform that forgets the bit reversal must fail the same check
    def natural(v):
        out = fft64(v)
        return [out[bitrev6(p)] for p in range(64)]
    ratio = fft_error_ratio(natural, frames[:5])
    report("fft check on a bad fft", ratio > 1.0, f"natural-order output gives {ratio:.0f} times the bound")


# Filter bank through the model's integer path

def bank_output(coef_words, frequency, amplitude=4000, blocks=6):
    # Return the magnitudes of the last frame for a tone at a frequency in bins
    t = np.arange(blocks * 64)
    tone = amplitude * np.exp(2j * np.pi * frequency * t / 64)
    samples = [(int(round(x.real)), int(round(x.imag))) for x in tone]
    stats = model.Stats()
    history = [[(0, 0)] * 64 for _ in range(TAPS)]
    for m in range(blocks):
        history = [samples[64 * m:64 * m + 64]] + history[:-1]
        v = model.filter_block(history, coef_words, TAPS, stats)
    out = fft64(v)
    magnitude = np.zeros(64)
    for p in range(64):
        magnitude[bitrev6(p)] = abs(complex(*out[p]))
    return magnitude, stats


def test_filter_bank(coefs, coef_words):
    gain = 4000 * sum(coefs) / (1 << model.FILTER_FORMAT[TAPS][1])

    # A bin-centred tone lands in its bin with the designed gain
    worst_gain = 0.0
    worst_leak = -200.0
    for k in (0, 1, 17, 32, 63):
        magnitude, stats = bank_output(coef_words, k)
        worst_gain = max(worst_gain, abs(magnitude[k] / gain - 1))
        others = np.delete(magnitude, k)
        worst_leak = max(worst_leak, 20 * math.log10(others.max() / magnitude[k]))
    report("tone lands in its bin", worst_gain < 0.002 and worst_leak < -45 and not stats.saturations,
           f"gain error {100 * worst_gain:.3f}%, largest other bin {worst_leak:.1f} dB")

    # Passband flatness near the bin centre
    levels = [bank_output(coef_words, 20 + f)[0][20] / gain for f in np.linspace(-0.1, 0.1, 9)]
    ripple = 20 * math.log10(max(levels) / min(levels))
    report("passband", ripple < 0.1, f"ripple {ripple:.3f} dB over +-0.1 bin")

    # Adjacent channels cross at -3 dB, sum in power and stop beyond
    edge_low = edge_high = None
    power = []
    stop = -200.0
    for f in np.linspace(0.0, 1.0, 11):
        magnitude, _ = bank_output(coef_words, 20 + f)
        power.append(10 * math.log10((magnitude[20] ** 2 + magnitude[21] ** 2) / gain ** 2))
        far = [magnitude[k] for k in range(64) if k not in (20, 21)]
        stop = max(stop, 20 * math.log10(max(far) / gain))
        if abs(f - 0.5) < 1e-9:
            edge_low = 20 * math.log10(magnitude[20] / gain)
            edge_high = 20 * math.log10(magnitude[21] / gain)
    passed = abs(edge_low + 3) < 0.1 and abs(edge_high + 3) < 0.1 and -0.05 < min(power) and max(power) < 0.25
    report("adjacent channels", passed,
           f"crossing {edge_low:.2f}/{edge_high:.2f} dB, power sum {min(power):+.3f} to {max(power):+.3f} dB")
    report("rejection beyond neighbours", stop < -45, f"largest other bin {stop:.1f} dB")


def test_chain(coef_words):
    # Compare filter, FFT, scaling and rotation with a floating-point path
    rng = np.random.default_rng(2)
    stats = model.Stats()
    blocks = [[tuple(int(x) for x in pair) for pair in rng.integers(-4096, 4097, (64, 2))] for _ in range(8)]
    map_words = []
    for _ in range(64):
        p_r, p_i = gen_cases.phasor(rng)
        map_words.append((p_r & 0xFFFF) | ((p_i & 0xFFFF) << 16) | (1 << 36))
    c = np.array([model.coefficient_taps(w, TAPS) for w in coef_words], dtype=float)
    worst = 0.0
    for scale in (4, 8, 11):
        history = [[(0, 0)] * 64 for _ in range(TAPS)]
        for block in blocks:
            history = [block] + history[:-1]
            v = model.filter_block(history, coef_words, TAPS, stats)
            out = fft64(v)
            x = np.array([[complex(*s) for s in past] for past in history])
            exact = np.fft.fft(np.sum(c.T * x, axis=0)) / (1 << 13) / (1 << min(scale, 8))
            for p in range(64):
                k = bitrev6(p)
                y = model.merge_bin(out[p], map_words[k], scale, stats)
                phasor = complex(model.signed(map_words[k], 16), model.signed(map_words[k] >> 16, 16)) / 16384
                worst = max(worst, abs(complex(y["i"], y["q"]) - exact[k] * phasor))
    report("chain against float", worst < 2.5 and not stats.saturations, f"worst error {worst:.2f} LSB")


# Packetizer

def test_packets():
    # Carrier 5 on bins 10 to 12 and carrier 9 on bin 40
    bins = []
    for k in range(64):
        carrier = 5 if 10 <= k <= 12 else 9
        bins.append({"valid": int(10 <= k <= 12 or k == 40), "carrier": carrier, "i": 0, "q": k})
    frames = []
    for f in range(1100):
        frame_bins = [dict(b, i=f & 0x7FFF) for b in bins]
        frames.append(model.Frame(frame_bins, (7, 1000 * f, 1), f in (0, 1090)))
    stats = model.Stats()
    packets = model.packetize(model.fifo_words(frames), 0x1234567, stats)
    three = [p for p in packets if p.carrier == 5]
    one = [p for p in packets if p.carrier == 9]

    # Packet p of the 3-bin carrier starts at sample 64 p, bin 64 p mod 3, frame 64 p div 3
    errors = 0
    for p, packet in enumerate(three):
        first = 64 * p
        frame = first // 3
        want_header = 0x14500046 | ((p & 15) << 16)
        want_trailer = (1 << 31) | (1 << 24) | (1 << 19) | (first % 3)
        words = packet.words
        if words[:5] != [want_header, 0x12345675, 7, 0, 1000 * frame] or words[69] != want_trailer:
            errors += 1
        if words[5] != ((frame << 16) | (10 + first % 3)):
            errors += 1
    passed = errors == 0 and len(three) == 51 and len(one) == 17 and stats.partial_discards == 2
    report("packet fields", passed,
           f"{len(three)} and {len(one)} packets, {stats.partial_discards} partial discards, {errors} field errors")


# Commutator and time base

def test_input():
    words = [model.encode_stim()] * 4
    words += [model.encode_stim(valid=1)] * 5
    words += [model.encode_stim(sync=1)]
    for block in range(3):
        for n in range(64):
            words.append(model.encode_stim(valid=1, sync=int(n == 0 and block != 1), i=n, q=block))
            if n == 10:
                words.append(model.encode_stim(sync=1, i=99))
    for n in range(45):
        words.append(model.encode_stim(valid=1, sync=int(n == 0)))
    words.append(model.encode_stim(valid=1, sync=1))
    words += [model.encode_stim()] * 200
    words += [model.encode_stim(valid=1, sync=int(n == 0), i=n) for n in range(64)]
    stats = model.Stats()
    epochs, _ = model.commutate(words, stats)
    sizes = [[len(b.samples) for b in e] for e in epochs]
    ordered = all(b.samples[n] == (n, m) for m, b in enumerate(epochs[0][:3]) for n in range(64))
    report("commutator", sizes == [[64, 64, 64, 45], [64]] and stats.restarts == 1 and ordered,
           f"block lengths {sizes}, restarts {stats.restarts}")

    # Sample 62 of the next block pushes a frame out of the FFT
    counts = []
    for tail in (62, 63):
        stim = [model.encode_stim(valid=1, sync=int(n % 64 == 0)) for n in range(5 * 64 + tail)]
        params = [len(stim), 8, 0, 0, 0, TAPS, 1, 1] + [0] * 8
        case = {"params": params, "coef": [0] * 128, "map": [0] * 128, "stim": stim}
        counts.append(len(model.run_frames(case, model.Stats())))
    report("frame leaves with sample 62", counts == [1, 2], f"frames {counts} for 62 and 63 samples of the last block")

    # A sync during the history sweep has no defined outcome
    early = words[:-264] + [model.encode_stim()] * 10 + [model.encode_stim(valid=1, sync=1)]
    try:
        model.commutate(early, model.Stats())
        refused = False
    except model.ModelError:
        refused = True
    report("sync during sweep refused", refused, "")


def test_timebase():
    words = [model.encode_stim()] * 300
    for cycle in list(range(10, 20)) + list(range(100, 130)):
        words[cycle] |= 1 << 31
    timebase = model.Timebase(words, 0xFFFFFFFF)
    checks = [
        (timebase.at(13), (0, 0, 0)),
        (timebase.at(14), (0xFFFFFFFF, 0, 1)),
        (timebase.at(103), (0xFFFFFFFF, 89, 1)),
        (timebase.at(104), (0, 0, 1)),
        (timebase.at(299), (0, 195, 1)),
    ]
    report("time base", all(got == want for got, want in checks), f"{[got for got, _ in checks]}")


# Case files

def test_case_check(coef_words):
    folder = tempfile.mkdtemp(prefix="chn_case_")
    try:
        gen_cases.generate("workload", coef_words, folder)
        case_folder = os.path.join(folder, "workload")
        packets, _, _ = model.run_case(model.load_case(case_folder))
        clean = model.check(case_folder, packets)

        # Flip one sample bit of packet 10, beat 20
        path = os.path.join(case_folder, "packets.hex")
        lines = open(path).read().splitlines()
        line = 1 + 10 * model.PACKET_BEATS + 20
        lines[line] = f"{int(lines[line], 16) ^ (1 << 20):016x}"
        open(path, "w").write("\n".join(lines) + "\n")
        corrupted = model.check(case_folder, packets)
    finally:
        shutil.rmtree(folder)
    report("case check", clean == 0 and corrupted == 1, f"clean {clean}, corrupted {corrupted} difference")


def test_pool():
    runs = pool.runs_from_sizes([1] * 16)
    peak, drops, _ = pool.simulate(runs, 200, 32, 0)
    short_peak, short_drops, _ = pool.simulate(runs, 200, 28, 0)
    report("pool", drops == 0 and short_drops > 0,
           f"16 one-bin carriers: peak {peak} of 32, {short_drops} samples dropped with 28 buffers")


def main():
    print("test_model: designing the prototype filter")
    coefs = prototype.quantize(prototype.design(TAPS), prototype.COEF_WIDTH[TAPS])
    coef_words = prototype.coefficient_words(coefs, TAPS)
    test_fft()
    test_filter_bank(coefs, coef_words)
    test_chain(coef_words)
    test_packets()
    test_input()
    test_timebase()
    test_case_check(coef_words)
    test_pool()
    failed = results.count(False)
    print(f"test_model: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
