#!/usr/bin/env python3
# Prototype filter design

import math
import os
import sys

# Keep BLAS on one thread, because these small matrices run several times
# faster without the thread start-up
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

BRANCHES = 64
PASS_EDGE = 0.1
STOP_EDGE = 0.9
STOP_WEIGHT = 1.0
COEF_WIDTH = {3: 16, 4: 16, 5: 12}
FILTER_SHIFT = {3: 13, 4: 13, 5: 9}


# The design follows "Transmultiplexers for on-board processing satellites",
# section 4.3 (Filter design and implementation techniques for partial
# reconstruction). The prototype is a linear-phase lowpass, optimal in the
# Chebyshev sense, with one added constraint at the centre of the transition
# band that holds the response at 1/sqrt(2). Adjacent channels then cross at
# -3 dB and are nearly power complementary, so a carrier that spans whole
# adjacent bins is reconstructed. The stopband starts before the next bin
# centre, so a channel overlaps only its two neighbours.
def design(taps=4, pass_edge=PASS_EDGE, stop_edge=STOP_EDGE, stop_weight=STOP_WEIGHT, iterations=300):
    # Band edges are in bins (units of the channel spacing 2 pi / 64).
    # The minimax solution is found by Lawson's reweighted least squares, which
    # takes the equality constraint as one more row of the normal equations.
    length = BRANCHES * taps
    half = length // 2
    pass_grid = np.linspace(0.0, 2 * math.pi * pass_edge / BRANCHES, 300)
    stop_grid = np.linspace(2 * math.pi * stop_edge / BRANCHES, math.pi, 4000)
    grid = np.concatenate([pass_grid, stop_grid])
    desired = np.concatenate([np.ones(len(pass_grid)), np.zeros(len(stop_grid))])
    weight = np.concatenate([np.ones(len(pass_grid)), np.full(len(stop_grid), stop_weight)])

    # Build the even-length cosine basis
    offsets = np.arange(half) + 0.5
    basis = np.cos(np.outer(grid, offsets))
    centre = np.cos(math.pi / BRANCHES * offsets)

    # Reweight towards the largest errors
    lawson = np.full(len(grid), 1.0 / len(grid))
    system = np.zeros((half + 1, half + 1))
    system[:half, half] = centre
    system[half, :half] = centre
    for _ in range(iterations):
        row_weight = lawson * weight ** 2
        system[:half, :half] = basis.T @ (row_weight[:, None] * basis)
        rhs = np.concatenate([basis.T @ (row_weight * desired), [1.0 / math.sqrt(2.0)]])
        amplitude = np.linalg.solve(system, rhs)[:half]
        error = weight * (basis @ amplitude - desired)
        lawson = lawson * np.abs(error)
        lawson /= lawson.sum()

    return np.concatenate([amplitude[::-1], amplitude]) / 2.0


def quantize(h, coef_width):
    # Scale the largest tap to full scale. With the filter shift of the plan
    # the 18-bit branch sum cannot overflow for any 14-bit input, so the
    # coefficient range is the only bound on the gain.
    full_scale = (1 << (coef_width - 1)) - 1
    scale = full_scale / np.max(np.abs(h))
    return [int(round(x)) for x in h * scale]


def coefficient_words(c, taps):
    coef_width = COEF_WIDTH[taps]
    mask = (1 << coef_width) - 1
    words = []
    for n in range(BRANCHES):
        word = 0
        for t in range(taps):
            word |= (c[BRANCHES * (taps - 1 - t) + n] & mask) << (coef_width * t)
        words.append(word)
    return words


def response(h, bins):
    # Return the magnitude at offsets given in bins from the channel centre
    omega = 2 * math.pi * np.asarray(bins, dtype=float) / BRANCHES
    phase = np.exp(-1j * np.outer(omega, np.arange(len(h))))
    return np.abs(phase @ np.asarray(h, dtype=float))


def figures(h, pass_edge=PASS_EDGE, stop_edge=STOP_EDGE):
    gain = response(h, [0.0])[0]
    passband = response(h, np.linspace(0.0, pass_edge, 400)) / gain
    stopband = response(h, np.linspace(stop_edge, BRANCHES / 2, 20000)) / gain
    crossing = np.linspace(0.0, 1.0, 401)
    power = (response(h, crossing) ** 2 + response(h, crossing - 1.0) ** 2) / gain ** 2
    return {
        "ripple_db": 20 * math.log10(passband.max() / passband.min()),
        "stop_db": -20 * math.log10(stopband.max()),
        "edge_db": 20 * math.log10(response(h, [0.5])[0] / gain),
        "power_low_db": 10 * math.log10(power.min()),
        "power_high_db": 10 * math.log10(power.max()),
    }


def branch_peak(c, taps, amplitude=8191):
    # Return the largest filter output for a full-scale tone at any frequency
    shift = FILTER_SHIFT[taps]
    worst = 0.0
    for n in range(BRANCHES):
        branch = np.array([c[BRANCHES * (taps - 1 - t) + n] for t in range(taps)], dtype=float)
        worst = max(worst, np.sum(np.abs(branch)))
    return amplitude * worst / (1 << shift)


def main():
    taps = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    coef_width = COEF_WIDTH[taps]
    print(f"prototype: designing {BRANCHES * taps} taps, edges {PASS_EDGE} and {STOP_EDGE} bins")
    h = design(taps)
    c = quantize(h, coef_width)

    # Report the design and the quantized filter
    for label, taps_used in (("designed", h), ("quantized", c)):
        f = figures(taps_used)
        print(f"prototype: {label:9s} ripple {f['ripple_db']:.3f} dB p-p, stopband {f['stop_db']:.1f} dB, "
              f"crossing {f['edge_db']:.2f} dB, "
              f"adjacent power sum {f['power_low_db']:+.3f} to {f['power_high_db']:+.3f} dB")

    # Report the gains that set the number formats
    shift = FILTER_SHIFT[taps]
    peak = branch_peak(c, taps)
    centre = 8191 * sum(c) / (1 << shift)
    print(f"prototype: largest coefficient {max(abs(x) for x in c)}, sum {sum(c)}")
    print(f"prototype: full-scale tone peak at the filter output {peak:.0f} of 131071")
    print(f"prototype: full-scale tone at a bin centre gives {centre:.0f} at the FFT output of 8388607")


if __name__ == "__main__":
    main()
