# 64-point radix-2^2 FFT
import math

TWIDDLE_ONE = 16384


def bitrev6(x):
    result = 0
    for bit in range(6):
        result |= ((x >> bit) & 1) << (5 - bit)
    return result


def saturate(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def twiddle(e):
    wr = round(TWIDDLE_ONE * math.cos(2 * math.pi * e / 64))
    wi = round(-TWIDDLE_ONE * math.sin(2 * math.pi * e / 64))
    return wr, wi


def rotate(x, e, width):
    xr, xi = x
    wr, wi = twiddle(e)
    re = saturate((xr * wr - xi * wi + 8192) >> 14, width)
    im = saturate((xr * wi + xi * wr + 8192) >> 14, width)
    return re, im


def minus_j(x):
    return x[1], -x[0]


def butterfly_pair(v, twiddle_width):
    # Run one pair of radix-2 stages on N points and apply the twiddles.
    # Returns b[k1 + 2 k2][n3], with n3 from 0 to N/4 - 1.
    quarter = len(v) // 4
    step = 64 // len(v)
    b = [[None] * quarter for _ in range(4)]
    for n3 in range(quarter):
        a = {}
        for k1 in range(2):
            sign = 1 - 2 * k1
            for n2 in range(2):
                first = v[quarter * n2 + n3]
                second = v[2 * quarter + quarter * n2 + n3]
                a[k1, n2] = (first[0] + sign * second[0], first[1] + sign * second[1])
        for k1 in range(2):
            lower = minus_j(a[k1, 1]) if k1 else a[k1, 1]
            for k2 in range(2):
                sign = 1 - 2 * k2
                upper = a[k1, 0]
                value = (upper[0] + sign * lower[0], upper[1] + sign * lower[1])
                if twiddle_width is not None:
                    value = rotate(value, step * n3 * (k1 + 2 * k2), twiddle_width)
                b[k1 + 2 * k2][n3] = value
    return b


def fft64(v):
    # Return 64 (I, Q) pairs in bit-reversed order: position p holds bin bitrev6(p).
    assert len(v) == 64
    bins = [None] * 64

    # Stages 1 and 2, twiddle 1
    outer = butterfly_pair(v, 20)
    for k12 in range(4):

        # Stages 3 and 4, twiddle 2, on each 16-point sequence
        middle = butterfly_pair(outer[k12], 22)
        for l12 in range(4):

            # Stages 5 and 6 on each 4-point sequence
            inner = butterfly_pair(middle[l12], None)
            for q12 in range(4):
                k3 = l12 + 4 * q12
                bins[k12 + 4 * k3] = inner[q12][0]
    return [bins[bitrev6(p)] for p in range(64)]
