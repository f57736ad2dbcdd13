#!/usr/bin/env python3
"""FFT unit vectors"""

# Expected outputs are computed block by block rather than as a stream, so
# that they share no structure with the RTL.

import argparse
import cmath
import math
import os
import random
import sys

POINTS = 256
PIPELINE = 14
LATENCY = POINTS - 1 + PIPELINE
TWIDDLE_VECTORS = 2048

RESET_BIT = 27
START_BIT = 26
VALID_BIT = 25
FIRST_BIT = 24


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def halve(value, width, events):
    result = (value + 1) >> 1
    if saturate(result, width) != result:
        events["butterfly"] += 1
    return saturate(result, width)


def twiddle_coefficient(r, m, size):
    theta = 2.0 * math.pi * r * m / size
    cosine = math.floor(math.cos(theta) * 16384.0 + 0.5)
    sine = math.floor(-math.sin(theta) * 16384.0 + 0.5)
    return cosine, sine


def rotate(value, coefficient, width, events):
    cosine, sine = coefficient
    re = (value[0] * cosine - value[1] * sine + 8192) >> 14
    im = (value[0] * sine + value[1] * cosine + 8192) >> 14
    if saturate(re, width) != re or saturate(im, width) != im:
        events["twiddle"] += 1
    return saturate(re, width), saturate(im, width)


def fft(samples, width, events):
    values = [(x, 0) for x in samples]
    for stage in range(4):
        size = POINTS >> (2 * stage)
        quarter = size // 4
        result = list(values)
        for base in range(0, POINTS, size):
            block = values[base:base + size]

            # butterfly I, span M/2
            first = list(block)
            for j in range(size // 2):
                a = block[j]
                b = block[j + size // 2]
                first[j] = (halve(a[0] + b[0], width, events),
                            halve(a[1] + b[1], width, events))
                first[j + size // 2] = (halve(a[0] - b[0], width, events),
                                        halve(a[1] - b[1], width, events))

            # butterfly II, span M/4, -j on the second half
            second = list(first)
            for h in range(2):
                for j in range(quarter):
                    a = first[h * size // 2 + j]
                    b = first[h * size // 2 + j + quarter]
                    if h == 1:
                        b = (b[1], -b[0])
                    second[h * size // 2 + j] = (
                        halve(a[0] + b[0], width, events),
                        halve(a[1] + b[1], width, events))
                    second[h * size // 2 + j + quarter] = (
                        halve(a[0] - b[0], width, events),
                        halve(a[1] - b[1], width, events))

            # twiddle multiply
            if stage < 3:
                for j in range(size):
                    q, r = divmod(j, quarter)
                    m = (0, 2, 1, 3)[q]
                    second[j] = rotate(second[j], twiddle_coefficient(r, m, size),
                                       width, events)
            result[base:base + size] = second
        values = result
    return values


def bitreverse(value):
    return int(format(value, "08b")[::-1], 2)


def sqnr(samples, width):
    events = {"butterfly": 0, "twiddle": 0}
    output = fft(samples, width, events)
    signal = 0.0
    noise = 0.0
    for position in range(POINTS):
        k = bitreverse(position)
        exact = sum(samples[n] * cmath.exp(-2j * math.pi * k * n / POINTS)
                    for n in range(POINTS)) / POINTS
        got = complex(output[position][0], output[position][1])
        signal += abs(exact) ** 2
        noise += abs(got - exact) ** 2
    return 10.0 * math.log10(signal / noise)


class Stimulus:
    def __init__(self, width, rng):
        self.width = width
        self.rng = rng
        self.cycles = []

    def garbage(self):
        return self.rng.randrange(-(1 << (self.width - 1)), 1 << (self.width - 1))

    def idle(self, count, valid=0):
        for _ in range(count):
            self.cycles.append(dict(reset=0, start=0, valid=valid, first=0,
                                    data=self.garbage()))

    def reset(self, count):
        for _ in range(count):
            self.cycles.append(dict(reset=1, start=0, valid=0, first=0,
                                    data=self.garbage()))

    def start(self):
        self.cycles.append(dict(reset=0, start=1, valid=0, first=0,
                                data=self.garbage()))

    def period(self, samples, gap=None):
        for n, x in enumerate(samples):
            self.cycles.append(dict(reset=0, start=0, valid=int(n != gap),
                                    first=int(n == 0), data=x))


def signals(width, rng):
    full = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    patterns = []
    patterns.append([rng.randrange(-full, full + 1) for _ in range(POINTS)])
    patterns.append([full if (n // 16) % 2 == 0 else -full for n in range(POINTS)])
    patterns.append([full if (n // 3) % 2 == 0 else low for n in range(POINTS)])
    patterns.append([int(round(full * math.cos(2 * math.pi * 37 * n / POINTS)))
                     for n in range(POINTS)])
    patterns.append([int(round(0.5 * full * math.cos(2 * math.pi * 5.3 * n / POINTS)
                               + 0.4 * full * math.sin(2 * math.pi * 90 * n / POINTS)))
                     for n in range(POINTS)])
    patterns.append([full if n == 0 else 0 for n in range(POINTS)])
    patterns.append([full] * POINTS)
    patterns.append([low] * POINTS)
    patterns.append([full if n % 2 == 0 else low for n in range(POINTS)])
    patterns.append([rng.choice((full, low)) for _ in range(POINTS)])
    patterns.append([rng.choice((full, low)) for _ in range(POINTS)])
    patterns.append([rng.randrange(-64, 65) for _ in range(POINTS)])
    for _ in range(12):
        patterns.append([rng.choice((full, low, full, low, 0, -full))
                         for _ in range(POINTS)])
    return patterns


def build(width, seed):
    rng = random.Random(seed)
    stimulus = Stimulus(width, rng)
    patterns = signals(width, rng)

    # start-up and continuous periods
    stimulus.reset(4)
    stimulus.idle(10)
    stimulus.start()
    stimulus.idle(7, valid=1)
    for samples in patterns[:16]:
        stimulus.period(samples)

    # period broken by a missing sample
    stimulus.period(patterns[16], gap=100)
    stimulus.period(patterns[17])
    stimulus.period(patterns[18])

    # restart in mid-period
    stimulus.period(patterns[19][:120])
    stimulus.start()
    stimulus.idle(77, valid=1)
    stimulus.period(patterns[20])
    stimulus.period(patterns[21])

    # reset in mid-stream
    stimulus.period(patterns[22][:200])
    stimulus.reset(3)
    stimulus.idle(20)
    stimulus.start()
    stimulus.idle(5)
    stimulus.period(patterns[23])
    stimulus.period(patterns[0])

    # flush
    stimulus.idle(POINTS + PIPELINE + 20, valid=1)
    return stimulus.cycles


def expect(cycles, width, events):
    total = len(cycles)
    expected = [None] * total
    for t0, cycle in enumerate(cycles):
        if not (cycle["first"] and cycle["valid"]) or cycle["reset"]:
            continue
        span = cycles[t0:t0 + POINTS]
        if len(span) < POINTS:
            continue
        if any(not c["valid"] or c["reset"] for c in span):
            continue
        if any(c["first"] for c in span[1:]):
            continue
        output = fft([c["data"] for c in span], width, events)
        for i in range(POINTS):
            t = t0 + LATENCY + i
            if t >= total:
                break
            if any(c["start"] or c["reset"] for c in cycles[t0:t]):
                break
            expected[t] = (i, output[i][0], output[i][1])
    return expected


def twiddle_vectors(width, rng, count, events):
    # Stage 0 multiplier alone, since real input never drives it into saturation
    full = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    vectors = []
    for _ in range(count):
        index = rng.randrange(POINTS)
        choices = (full, low, rng.randrange(low, full + 1))
        value = (rng.choice(choices), rng.choice(choices))
        q, r = divmod(index, POINTS // 4)
        coefficient = twiddle_coefficient(r, (0, 2, 1, 3)[q], POINTS)
        vectors.append((index, value, rotate(value, coefficient, width, events)))
    return vectors


def write(folder, cycles, expected, width):
    mask = (1 << width) - 1
    with open(os.path.join(folder, "stimulus.hex"), "w") as handle:
        for c in cycles:
            word = (c["reset"] << RESET_BIT) | (c["start"] << START_BIT)
            word |= (c["valid"] << VALID_BIT) | (c["first"] << FIRST_BIT)
            word |= c["data"] & mask
            handle.write("%08x\n" % word)
    with open(os.path.join(folder, "expected.hex"), "w") as handle:
        for e in expected:
            if e is None:
                handle.write("%016x\n" % 0)
            else:
                word = (1 << 48) | (e[0] << 40) | ((e[1] & mask) << 20) | (e[2] & mask)
                handle.write("%016x\n" % word)
    with open(os.path.join(folder, "length.hex"), "w") as handle:
        handle.write("%08x\n" % len(cycles))


def write_twiddle(folder, vectors, width):
    mask = (1 << width) - 1
    with open(os.path.join(folder, "twiddle.hex"), "w") as handle:
        for index, value, result in vectors:
            word = (index << 80) | ((value[0] & mask) << 60) | ((value[1] & mask) << 40)
            word |= ((result[0] & mask) << 20) | (result[1] & mask)
            handle.write("%022x\n" % word)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="output folder for the hex files")
    parser.add_argument("--width", type=int, default=18)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of one expected output, to see the bench fail")
    parser.add_argument("--sqnr", action="store_true", help="also print the SQNR")
    args = parser.parse_args()

    if not 16 <= args.width <= 20:
        sys.exit("width must lie between 16 and 20")
    os.makedirs(args.folder, exist_ok=True)

    # build stimulus and expected outputs
    print("chan_fft vectors: width %d, seed %d" % (args.width, args.seed))
    cycles = build(args.width, args.seed)
    events = {"butterfly": 0, "twiddle": 0}
    expected = expect(cycles, args.width, events)
    checked = sum(1 for e in expected if e is not None)
    print("cycles %d, valid outputs %d" % (len(cycles), checked))
    print("saturating butterfly values %d, saturating twiddle products %d"
          % (events["butterfly"], events["twiddle"]))

    # flip one output bit on request
    if args.corrupt:
        index = next(i for i, e in enumerate(expected) if e is not None and e[0] == 77)
        position, re, im = expected[index]
        expected[index] = (position, re ^ 1, im)
        print("corrupted expected output at cycle %d" % index)

    # directed twiddle vectors
    twiddle_events = {"twiddle": 0}
    vectors = twiddle_vectors(args.width, random.Random(args.seed + 1), TWIDDLE_VECTORS,
                              twiddle_events)
    print("twiddle vectors %d, saturating %d" % (len(vectors), twiddle_events["twiddle"]))

    write(args.folder, cycles, expected, args.width)
    write_twiddle(args.folder, vectors, args.width)
    print("wrote %s" % args.folder)

    # report quantization noise
    if args.sqnr:
        rng = random.Random(args.seed)
        full = (1 << (args.width - 1)) - 1
        noise_input = [int(round(rng.gauss(0.0, full / 4.0))) for _ in range(POINTS)]
        noise_input = [saturate(x, args.width) for x in noise_input]
        tone_input = [int(round(0.9 * full * math.cos(2 * math.pi * 21.37 * n / POINTS)))
                      for n in range(POINTS)]
        print("SQNR, Gaussian input at a quarter of full scale: %.1f dB"
              % sqnr(noise_input, args.width))
        print("SQNR, tone at 0.9 of full scale: %.1f dB" % sqnr(tone_input, args.width))


if __name__ == "__main__":
    main()
