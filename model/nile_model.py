#!/usr/bin/env python3
# Nile-IDM reference model

import argparse
import math
import os
import sys

import numpy as np

FFT_POINTS = 256
LINE_PIXELS = 64
CHANNELS = 4
WIDTHS = (16, 17, 18, 19, 20)
TWIDDLE_BITS = 14
TWIDDLE_ORDER = (0, 2, 1, 3)


def bitrev8(i):
    return int(f"{i:08b}"[::-1], 2)


def sat(v, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(v, low), high)


def rnd(v, width):
    return sat((v + 1) >> 1, width)


def twiddle(r, m, size):
    theta = 2.0 * math.pi * r * m / size
    c = math.floor(math.cos(theta) * (1 << TWIDDLE_BITS) + 0.5)
    s = math.floor(-math.sin(theta) * (1 << TWIDDLE_BITS) + 0.5)
    return c, s


def twiddle_margin():
    # Distance of every scaled coefficient from a rounding tie, so that
    # another libm cannot round one differently
    worst = 1.0
    for p in range(3):
        size = FFT_POINTS >> (2 * p)
        for m in TWIDDLE_ORDER:
            for r in range(size // 4):
                theta = 2.0 * math.pi * r * m / size
                for v in (math.cos(theta), -math.sin(theta)):
                    frac = (v * (1 << TWIDDLE_BITS) + 0.5) % 1.0
                    worst = min(worst, frac, 1.0 - frac)
    return worst


# Signal chain

def window(samples, coefs, width):
    shift = 30 - width
    rounding = 1 << (29 - width)
    return [(s * (c & 0x3FFFF) + rounding) >> shift for s, c in zip(samples, coefs)]


def fft_r22(x_re, x_im, width):
    re = list(x_re)
    im = list(x_im)
    for p in range(4):
        size = FFT_POINTS >> (2 * p)
        half = size // 2
        quarter = size // 4
        for base in range(0, FFT_POINTS, size):
            # butterfly I
            for j in range(half):
                a, b = base + j, base + j + half
                ar, ai, br, bi = re[a], im[a], re[b], im[b]
                re[a], im[a] = rnd(ar + br, width), rnd(ai + bi, width)
                re[b], im[b] = rnd(ar - br, width), rnd(ai - bi, width)

            # butterfly II, with -j on the second half
            for h in range(2):
                for j in range(quarter):
                    a = base + h * half + j
                    b = a + quarter
                    ar, ai, br, bi = re[a], im[a], re[b], im[b]
                    if h == 1:
                        br, bi = bi, -br
                    re[a], im[a] = rnd(ar + br, width), rnd(ai + bi, width)
                    re[b], im[b] = rnd(ar - br, width), rnd(ai - bi, width)

            # twiddle
            if p < 3:
                for q in range(4):
                    for r in range(quarter):
                        j = base + q * quarter + r
                        c, s = twiddle(r, TWIDDLE_ORDER[q], size)
                        ar, ai = re[j], im[j]
                        re[j] = sat((ar * c - ai * s + (1 << 13)) >> 14, width)
                        im[j] = sat((ar * s + ai * c + (1 << 13)) >> 14, width)
    return re, im


def power(re, im):
    return [r * r + i * i for r, i in zip(re, im)]


def bin_fields(word):
    return {
        "valid": word & 1,
        "pixel": (word >> 1) & 0x3F,
        "shift": (word >> 7) & 0x1F,
        "gain": (word >> 12) & 0xFFFF,
        "background": (word >> 28) & 0xFFFF,
    }


def pixel_value(p, word):
    f = bin_fields(word)
    q = min(p >> f["shift"], (1 << 20) - 1)
    m = (q * f["gain"]) >> 8
    return min(max(m - f["background"], 0), 0xFFFF)


def channel_output(samples, coefs, width):
    x = window(samples, coefs, width)
    re, im = fft_r22(x, [0] * FFT_POINTS, width)
    return power(re, im)


def masked_lanes(mask):
    lanes = 0
    for c in range(CHANNELS):
        if (mask >> c) & 1:
            lanes |= 0xFFFF << (16 * c)
    return lanes


def line(samples, coefs, bins, width, mask=0):
    """The 64 pixels of one line.

    samples[c][n], coefs[c][n] and bins[c][k] per channel. Channel 0 gives
    the valid bit and the pixel index; each lane takes its own channel's value,
    or 0 where that channel's bin is not valid. Bit c of mask (CHAN_MASK)
    zeroes lane c in every pixel.
    """
    powers = [channel_output(samples[c], coefs[c], width) for c in range(CHANNELS)]
    pixels = [0] * LINE_PIXELS
    for i in range(0, FFT_POINTS, 2):
        k = bitrev8(i)
        lead = bin_fields(bins[0][k])
        if not lead["valid"]:
            continue
        word = 0
        for c in range(CHANNELS):
            if bins[c][k] & 1:
                word |= pixel_value(powers[c][i], bins[c][k]) << (16 * c)
        pixels[lead["pixel"]] = word & ~masked_lanes(mask)
    return pixels


def mismatch(bins):
    """True when a channel disagrees with channel 0 on a valid bit or a valid pixel index."""
    for k in range(128):
        for c in range(1, CHANNELS):
            if (bins[c][k] ^ bins[0][k]) & 1:
                return True
            if (bins[0][k] & 1) and ((bins[c][k] ^ bins[0][k]) & 0x7E):
                return True
    return False


# Frame rule

def line0_strobe(trigger_cycle, strobe_phase, delay):
    first = trigger_cycle + 8
    offset = (strobe_phase - first) % FFT_POINTS
    return first + offset + delay * FFT_POINTS


def line_tag(frame, line_number):
    return ((frame & 0x7FF) << 5) | (line_number & 0x1F)


# Trigger count

HOLDOFF_CYCLES = 8
COUNTER_WRAP = 1 << 16


def trigger_enable(sample_edge, change_edge, old, new):
    """ENABLE that decides a trigger sampled at sample_edge, after a write whose
    edge E is change_edge, or None where either value may decide it."""
    if sample_edge <= change_edge:
        return old
    if sample_edge == change_edge + 1:
        return None
    return new


def count_triggers(triggers, enabled, frame_cycles):
    """FRAME_COUNT and TRIG_IGNORED after trigger pulses in the given cycles.

    Cycles count from the first that samples rst_smp_n high. enabled(cycle) is
    ENABLE as the sample domain sees it, and an accepted trigger keeps its frame
    in progress for frame_cycles cycles. Every trigger after the hold-off is
    either accepted or refused and counted (release 1.4).
    """
    frames = 0
    ignored = 0
    busy_until = -1
    for cycle in sorted(triggers):
        if cycle < HOLDOFF_CYCLES:
            continue
        if enabled(cycle) and cycle > busy_until:
            frames += 1
            busy_until = cycle + frame_cycles
        else:
            ignored += 1
    return frames % COUNTER_WRAP, ignored % COUNTER_WRAP


# Stimulus

def hann(n_points=FFT_POINTS, scale=(1 << 18) - 1):
    return [int(round(scale * 0.5 * (1 - math.cos(2 * math.pi * n / n_points)))) for n in range(n_points)]


def tone_samples(rng, tones, noise_lsb, amplitude):
    n = np.arange(FFT_POINTS)
    v = np.zeros(FFT_POINTS)
    for k in tones:
        v += rng.uniform(0.3, 1.0) * np.cos(2 * np.pi * k * n / FFT_POINTS + rng.uniform(0, 2 * np.pi))
    v *= amplitude / max(1e-9, np.max(np.abs(v)))
    v += rng.normal(0, noise_lsb, FFT_POINTS)
    return [int(min(max(round(s), -2048), 2047)) for s in v]


def sqnr_db(width, trials, rng):
    coefs = hann()
    signal = 0.0
    error = 0.0
    for _ in range(trials):
        tones = rng.choice(np.arange(1, 128), 16, replace=False)
        samples = tone_samples(rng, tones, 4.0, 1600.0)
        x = window(samples, coefs, width)
        re, im = fft_r22(x, [0] * FFT_POINTS, width)
        ref = np.fft.fft(np.array(x, dtype=float)) / FFT_POINTS
        out = np.array([re[i] + 1j * im[i] for i in range(FFT_POINTS)])
        ordered = np.array([ref[bitrev8(i)] for i in range(FFT_POINTS)])
        signal += np.sum(np.abs(ordered) ** 2)
        error += np.sum(np.abs(out - ordered) ** 2)
    return 10 * math.log10(signal / error)


def check_frame_rule():
    """The spec's example: a strobe 8 cycles after the trigger starts line 0, one at 7 does not."""
    trigger = 1000
    ok = line0_strobe(trigger, (trigger + 8) % FFT_POINTS, 0) == trigger + 8
    ok &= line0_strobe(trigger, (trigger + 7) % FFT_POINTS, 0) == trigger + 7 + FFT_POINTS
    ok &= line0_strobe(trigger, (trigger + 8) % FFT_POINTS, 3) == trigger + 8 + 3 * FFT_POINTS
    ok &= line_tag(2049, 31) == (1 << 5) | 31
    return ok


def check_trigger_count():
    """The hold-off, refusals while disabled and in a frame, edge E, and the sum past the wrap."""
    always = lambda cycle: True
    never = lambda cycle: False
    ok = count_triggers([0, 2, 4, 6], never, 600) == (0, 0)
    ok &= count_triggers([1, 3, 5, 7], always, 600) == (0, 0)
    ok &= count_triggers([8], always, 600) == (1, 0)
    ok &= count_triggers([8], never, 600) == (0, 1)
    ok &= count_triggers([20, 22, 620, 622], always, 600) == (2, 2)
    ok &= count_triggers([20, 300, 900], lambda cycle: cycle < 100, 600) == (1, 2)
    ok &= [trigger_enable(e, 50, 0, 1) for e in (49, 50, 51, 52)] == [0, 0, None, 1]
    ok &= count_triggers(range(8, 8 + 2 * (COUNTER_WRAP + 5), 2), never, 600) == (0, 5)

    # The sum against the pulses after the hold-off, on random pulses one low cycle apart at least
    rng = np.random.default_rng(14)
    for _ in range(20):
        triggers = np.cumsum(rng.integers(2, 700, 400))
        windows = rng.integers(0, 2, triggers[-1] // 1000 + 1)
        frames, ignored = count_triggers(triggers, lambda cycle: windows[cycle // 1000] == 1, 540)
        ok &= frames + ignored == sum(1 for cycle in triggers if cycle >= HOLDOFF_CYCLES)
    return ok


def check_order(rng, width=20):
    """Compare the fixed-point output with numpy.fft in bitrev8 and natural order."""
    samples = [int(v) for v in rng.integers(-2048, 2048, FFT_POINTS)]
    x = window(samples, [(1 << 18) - 1] * FFT_POINTS, width)
    re, im = fft_r22(x, [0] * FFT_POINTS, width)
    out = np.array([re[i] + 1j * im[i] for i in range(FFT_POINTS)])
    ref = np.fft.fft(np.array(x, dtype=float)) / FFT_POINTS
    bitrev = np.array([ref[bitrev8(i)] for i in range(FFT_POINTS)])
    err_bitrev = np.max(np.abs(out - bitrev))
    err_natural = np.max(np.abs(out - ref))
    return err_bitrev, err_natural


# Golden vectors

def golden_tables(rng):
    coefs = []
    window_hann = hann()
    coefs.append(window_hann)
    coefs.append([0x3FFFF | (0x2AAA << 18) for _ in range(FFT_POINTS)])
    coefs.append([int(v) for v in rng.integers(0, 1 << 32, FFT_POINTS, dtype=np.uint64)])
    coefs.append([int(round(((1 << 18) - 1) * (0.42 - 0.5 * math.cos(2 * math.pi * n / FFT_POINTS)
                                               + 0.08 * math.cos(4 * math.pi * n / FFT_POINTS))))
                  for n in range(FFT_POINTS)])

    # Bin map shared by every channel: 64 bins to distinct pixels, some pixels
    # hit twice so that the later bin wins, and the rest left unmapped
    lead = []
    order = list(rng.permutation(128))
    for k in range(128):
        slot = order.index(k)
        if slot < 56:
            lead.append((1, slot))
        elif slot < 72:
            lead.append((1, (slot * 7) % 56))
        else:
            lead.append((0, int(rng.integers(0, 64))))
    bins = []
    for c in range(CHANNELS):
        words = []
        for k in range(128):
            valid, pixel = lead[k]
            if k % 7 == 0:
                shift = int(rng.integers(0, 32))
                gain = int(rng.integers(0, 1 << 16))
            else:
                shift = int(rng.integers(4, 17))
                gain = int(rng.integers(16, 1 << 11))
            background = int(rng.integers(0, 1 << 16)) if k % 6 == 0 else int(rng.integers(0, 64))
            spare = int(rng.integers(0, 1 << 20))
            words.append(valid | (pixel << 1) | (shift << 7) | (gain << 12) | (background << 28) | (spare << 44))
        bins.append(words)
    return coefs, bins


def golden_samples(rng, periods):
    blocks = []
    for p in range(periods):
        block = []
        for c in range(CHANNELS):
            if p % 3 == 0:
                tones = rng.choice(np.arange(1, 128), 12, replace=False)
                block.append(tone_samples(rng, tones, 6.0, 1500.0 + 100 * c))
            elif p % 3 == 1:
                # full-scale square and impulses, which drive the twiddle and
                # butterfly saturation
                n = np.arange(FFT_POINTS)
                v = np.where((n // (2 + c)) % 2 == 0, 2047, -2048)
                v[::37] = -2048
                block.append([int(s) for s in v])
            else:
                block.append([int(s) for s in rng.integers(-2048, 2048, FFT_POINTS)])
        blocks.append(block)
    return blocks


def write_hex(path, words, digits, generator):
    with open(path, "w") as f:
        f.write(f"// Generated by {generator}; do not edit\n")
        for w in words:
            f.write(f"{w & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def write_golden(directory, periods=3, seed=7, mask=0):
    rng = np.random.default_rng(seed)
    coefs, bins = golden_tables(rng)
    blocks = golden_samples(rng, periods)
    if mismatch(bins):
        raise ValueError("golden bin tables disagree between channels")
    generator = "model/nile_model.py --golden"
    if mask:
        generator += f" --mask {mask:#x}"
    os.makedirs(directory, exist_ok=True)

    samples = [s for block in blocks for c in range(CHANNELS) for s in block[c]]
    write_hex(os.path.join(directory, "golden_samples.hex"), samples, 3, generator)
    write_hex(os.path.join(directory, "golden_coef.hex"),
              [w for c in range(CHANNELS) for w in coefs[c]], 8, generator)
    write_hex(os.path.join(directory, "golden_bins.hex"),
              [w for c in range(CHANNELS) for w in bins[c]], 16, generator)

    # Expected pixels for every allowed width, period by period
    expected = []
    for width in WIDTHS:
        for block in blocks:
            pixels = line(block, coefs, bins, width, mask)
            expected.extend(pixels)
    write_hex(os.path.join(directory, "golden_lines.hex"), expected, 16, generator)
    return len(blocks)


def main():
    parser = argparse.ArgumentParser(description="Nile-IDM reference model")
    parser.add_argument("--golden", metavar="DIR", help="write golden vectors into DIR")
    parser.add_argument("--trials", type=int, default=20, help="periods per SQNR figure")
    parser.add_argument("--mask", type=lambda text: int(text, 0), default=0,
                        help="CHAN_MASK applied to the golden lines, bit n zeroes channel n (default 0)")
    args = parser.parse_args()
    if not 0 <= args.mask <= 0xF:
        parser.error("--mask takes bits 3:0 only")
    rng = np.random.default_rng(1)

    margin = twiddle_margin()
    print(f"twiddle rounding margin {margin:.4f} LSB")
    if margin < 1e-6:
        print("FAIL: a twiddle coefficient lies on a rounding tie")
        return 1

    if not check_frame_rule():
        print("FAIL: frame rule")
        return 1

    if not check_trigger_count():
        print("FAIL: trigger count")
        return 1

    err_bitrev, err_natural = check_order(rng)
    print(f"output order: max error {err_bitrev:.2f} LSB against bitrev8, {err_natural:.0f} against natural order")
    if not (err_bitrev < 8.0 and err_natural > 100.0):
        print("FAIL: fixed-point FFT output is not in bitrev8 order")
        return 1

    for width in (16, 18, 20):
        print(f"SQNR W={width}: {sqnr_db(width, args.trials, rng):.1f} dB")

    if args.golden:
        n = write_golden(args.golden, mask=args.mask)
        suffix = f", CHAN_MASK {args.mask:#x}" if args.mask else ""
        print(f"wrote golden vectors for {n} periods to {args.golden}{suffix}")
    print("model PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
