#!/usr/bin/env python3
"""Self-checks of the reference model; exits with 1 if any check fails."""

import math
import random
import sys
from fractions import Fraction

from mcc_model import (
    HB1_COEFFICIENTS,
    HB2_COEFFICIENTS,
    Channel,
    Combiner,
    HalfBand,
    LoopFilter,
    applied_delay,
    back_off,
    control_schedule,
    farrow,
    marker_error,
    nco_lookup,
    pack_iq,
    standard_table,
    unpack_iq,
)

failures = []


def check(name, passed, detail=""):
    print(f"{'PASS' if passed else 'FAIL'}  {name}  {detail}")
    if not passed:
        failures.append(name)


def expected_taps(coefficients):
    taps = 4 * len(coefficients) - 1
    centre = (taps - 1) // 2
    response = [0] * taps
    response[centre] = 1 << 17
    for i, coefficient in enumerate(coefficients):
        response[centre - 2 * i - 1] = coefficient
        response[centre + 2 * i + 1] = coefficient
    return response


def impulse_response(coefficients):
    # Even outputs as the raw sum, odd outputs scaled to the same 2^17
    halfband = HalfBand(coefficients)
    response = []
    for n in range(halfband.taps + 4):
        _, odd = halfband.push((1, -1) if n == 0 else (0, 0))
        response.append(halfband.accumulate(0))
        response.append(odd[0] << 17)
    return response


def gain_db(taps, omega):
    real = sum(t * math.cos(omega * k) for k, t in enumerate(taps))
    imag = sum(t * math.sin(omega * k) for k, t in enumerate(taps))
    return 20 * math.log10(math.hypot(real, imag) / (1 << 18))


def run_channel(samples, settings, hb1_taps=23, nco_freq=0):
    channel = Channel(standard_table(), hb1_taps)
    outputs = []
    for (i, q), setting in zip(samples, settings):
        outputs.extend(channel.period(pack_iq(i, q), False, setting, nco_freq))
    return channel, outputs


# Half-band impulse responses and DC gain

filters = [(f"HB1 {taps}", c) for taps, c in HB1_COEFFICIENTS.items()]
filters.append(("HB2 11", HB2_COEFFICIENTS))
for name, coefficients in filters:
    expected = expected_taps(coefficients)
    response = impulse_response(coefficients)
    tail_zero = all(r == 0 for r in response[len(expected):])
    check(f"{name} impulse response", response[:len(expected)] == expected and tail_zero)

    halfband = HalfBand(coefficients)
    dc_exact = True
    for level in (1, -1, 12345, -32768, 131071, -131071):
        for _ in range(halfband.taps):
            even, odd = halfband.push((level, -level))
        dc_exact &= even == odd == (level, -level)
    check(f"{name} DC gain one", dc_exact)

taps = expected_taps(HB1_COEFFICIENTS[23])
passband = [gain_db(taps, 0.3 * math.pi * s / 200) for s in range(201)]
stopband = [gain_db(taps, math.pi * (0.7 + 0.3 * s / 200)) for s in range(201)]
ripple = max(passband) - min(passband)
rejection = -max(stopband)
check("HB1 23 ripple and rejection", ripple < 0.008 and rejection > 66,
      f"ripple {ripple:.4f} dB, rejection {rejection:.1f} dB")

# Farrow with mu = 0

generator = random.Random(7)
exact = True
for _ in range(20000):
    h = [generator.randint(-32768, 32767) for _ in range(4)]
    exact &= farrow(*h, 0) == h[1]
check("Farrow mu = 0 returns h1", exact)

# Farrow on a ramp

worst = 0.0
for delay, mu in ((0, 0), (0, 40000), (3, 16384), (7, 32768), (12, 49152), (25, 65535)):
    slope_i, slope_q, length = 13, -9, 200
    samples = [(slope_i * n - 1300, slope_q * n + 900) for n in range(length)]
    channel, _ = run_channel(samples, [(delay << 16) | mu] * length)
    lag = delay + mu / 65536 + 1
    for n in range(delay + 4, length):
        w = channel.hb1.inputs[n]
        ideal = (slope_i * (n - lag) - 1300, slope_q * (n - lag) + 900)
        worst = max(worst, abs(w[0] - ideal[0]), abs(w[1] - ideal[1]))
check("Farrow ramp delayed by D + mu + 1", worst <= 1, f"worst error {worst:.3f} LSB")

# Slow delay sweep across integer boundaries

amplitude, frequency = 20000, 0.01
start, top, rate = 6 << 16 | 0x8000, 9 << 16 | 0x8000, 256
settings = [start] * 40
while settings[-1] < top:
    settings.append(settings[-1] + rate)
while settings[-1] > start:
    settings.append(settings[-1] - rate)
settings += [start] * 20

samples = []
for n in range(len(settings)):
    angle = 2 * math.pi * frequency * n
    samples.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
channel = Channel(standard_table())
delays = []
for sample, setting in zip(samples, settings):
    channel.period(pack_iq(*sample), False, setting, 0)
    delays.append(channel.delay)

worst = 0.0
for n in range(20, len(settings)):
    lag = settings[n] / 65536 + 1
    angle = 2 * math.pi * frequency * (n - lag)
    w = channel.hb1.inputs[n]
    worst = max(worst, abs(w[0] - amplitude * math.cos(angle)), abs(w[1] - amplitude * math.sin(angle)))
steps_up = sum(1 for a, b in zip(delays[20:], delays[21:]) if b > a)
steps_down = sum(1 for a, b in zip(delays[20:], delays[21:]) if b < a)
check("delay sweep without glitch", worst <= 3 and steps_up == 3 and steps_down == 3,
      f"worst error {worst:.2f} LSB, steps up {steps_up}, down {steps_down}")

# Markers 16 samples apart over every delay

# The line climbs to D = 1,023 and steps back down to 0. Each sample carries
# its own index, so the history shows which sample a marker went with.
generator = random.Random(11)
settings = [(1023 << 16) | generator.randrange(0x10000) for _ in range(1150)]
settings += [generator.randrange(0x10000) for _ in range(1200)]
marked = list(range(5, 2300, 16))
channel = Channel(standard_table())
pending = list(marked)
wrong = 0
for n, setting in enumerate(settings):
    before = set(channel.marker_queue)
    channel.period(pack_iq(n, -n), n in marked, setting, 0)
    for index in set(channel.marker_queue) - before:
        sample = pending.pop(0) if pending else None
        carried = [h[0] for h in channel.history[1:3]]
        wrong += sample not in carried or channel.marker_queue[index] != setting & 0xFFFF
check("markers 16 samples apart leave in order with their samples, D up to 1,023 and down",
      wrong == 0 and not pending and channel.delay == 0,
      f"{len(marked) - len(pending)} of {len(marked)} raised, {wrong} wrong")

# NCO octant walk

table = standard_table()
walk = []
for j in range(16):
    sine, cosine = nco_lookup(table, (j << 29) & 0xFFFFFFFF)
    octant = math.floor(math.atan2(sine, cosine) % (2 * math.pi) / (math.pi / 4))
    walk.append(octant)
check("NCO freq 2^29 walks the octants", walk == [j % 8 for j in range(16)], f"octants {walk}")

mismatches = 0
for step in range(4096):
    angle = (step + 0.5) * math.pi / 2048
    expected = (round(32767 * math.sin(angle)), round(32767 * math.cos(angle)))
    mismatches += nco_lookup(table, step << 20) != expected
check("NCO unfold over all 4096 steps", mismatches == 0, f"{mismatches} mismatches")

channel, outputs = run_channel([(16384, 0)] * 40, [0] * 40, nco_freq=1 << 29)
octants = [math.floor(math.atan2(o.q, o.i) % (2 * math.pi) / (math.pi / 4)) for o in outputs[100:116]]
check("channel output rotates one octant a cycle", octants == [j % 8 for j in range(100, 116)],
      f"octants {octants}")

# Combiner saturation

combiner = Combiner()
words = [
    combiner.combine([(10000, -10000)] * 3 + [(2767, -2768)]),
    combiner.combine([(10000, -10000)] * 3 + [(2768, -2768)]),
    combiner.combine([(-131072, 131071)] * 4),
]
check("combiner saturation and clip count",
      [unpack_iq(w) for w in words] == [(32767, -32768), (32767, -32768), (-32768, 32767)]
      and combiner.clip_count == 2)

# Composite back-off

examples = [back_off(total, 1)[0] for total in (3, -3, -1, 1)]
check("back-off examples at OUT_SHIFT 1", examples == [2, -1, 0, 1], f"3, -3, -1, 1 give {examples}")

hand = {1: ((1, 1), (-1, 0), (5, 3), (-5, -2)),
        2: ((2, 1), (-2, 0), (6, 2), (-6, -1), (5, 1), (7, 2), (-5, -1), (-7, -2)),
        3: ((4, 1), (-4, 0), (12, 2), (-12, -1), (11, 1), (13, 2), (-11, -1), (-13, -2))}
wrong = [(shift, total, back_off(total, shift)[0], value) for shift, pairs in hand.items()
         for total, value in pairs if back_off(total, shift)[0] != value]
check("back-off ties and nearest values by hand", not wrong, f"{wrong}")

# Every tie rounds up, at every shift and of either sign
wrong = 0
for shift in (1, 2, 3):
    for whole in range(-40000, 40000, 7):
        wrong += back_off(whole * (1 << shift) + (1 << (shift - 1)), shift)[0] != \
            min(max(whole + 1, -32768), 32767)
check("back-off ties towards plus infinity", wrong == 0, f"{wrong} ties wrong")

# Against exact division over the whole 20-bit range
wrong = 0
for shift in range(4):
    for total in list(range(-524288, 524285, 509)) + list(range(-300, 300)):
        exact = math.floor(Fraction(total, 1 << shift) + Fraction(1, 2))
        value, clipped = back_off(total, shift)
        wrong += (value, clipped) != (min(max(exact, -32768), 32767), not -32768 <= exact <= 32767)
check("back-off equals rounded division", wrong == 0, f"{wrong} sums differ")

# Limits of the 16-bit output and of the 20-bit sum. At OUT_SHIFT 3 the
# largest sum plus its bias needs 21 bits; wrapped in 20 it would give -32768.
limits = {
    0: ((32767, 32767, False), (32768, 32767, True), (-32768, -32768, False), (-32769, -32768, True)),
    1: ((65533, 32767, False), (65535, 32767, True), (-65537, -32768, False), (-65538, -32768, True)),
    2: ((131066, 32767, False), (131070, 32767, True), (-131074, -32768, False),
        (-131075, -32768, True)),
    3: ((262139, 32767, False), (262140, 32767, True), (-262148, -32768, False),
        (-262149, -32768, True)),
}
wrong = [(shift, total) for shift, rows in limits.items()
         for total, value, clipped in rows if back_off(total, shift) != (value, clipped)]
for shift in range(4):
    wrong += [(shift, total) for total, value in ((524284, 32767), (-524288, -32768))
              if back_off(total, shift) != (value, True)]
check("back-off saturation after the shift", not wrong, f"{wrong}")

combiner = Combiner()
words = [
    combiner.combine([(131071, -131072)] * 4, 3),
    combiner.combine([(1, -1)] * 3 + [(0, 0)], 1),
    combiner.combine([(32767, -32768)] * 2 + [(-1, 0), (0, 0)], 1),
    combiner.combine([(40000, 12)] * 4, 2),
]
check("combiner shifts I and Q alike, one clip a cycle",
      [unpack_iq(w) for w in words] == [(32767, -32768), (2, -1), (32767, -32768), (32767, 12)]
      and combiner.clip_count == 2, f"{[unpack_iq(w) for w in words]}, {combiner.clip_count} clips")

plain, shifted = Combiner(), Combiner()
same = all(plain.combine([(total, -total)]) == shifted.combine([(total, -total)], 0)
           and back_off(total, 0)[0] == max(min(total, 32767), -32768)
           for total in range(-131072, 131072, 97))
check("OUT_SHIFT 0 is the plain saturated sum", same and plain.clip_count == shifted.clip_count)

schedule = control_schedule(0x0000000F, [(10, 0x0300040F), (14, 0x0100000F)], 24)
check("CONTROL write used from the fourth cycle after its edge",
      schedule[13] == 0x0000000F and schedule[14:18] == [0x0300040F] * 4
      and schedule[18] == 0x0100000F)

# Estimator error and loop filter

frame_length = 1228800
cases = ((10, 0, 10), (0, 10, -10), (614400, 0, -614400), (614399, 0, 614399), (5, frame_length - 3, 8))
wrapped = [marker_error(count, target, frame_length, 0)[0] for count, target, _ in cases]
check("marker error wraps to half a frame", wrapped == [d for _, _, d in cases], f"d {wrapped}")
check("marker error scale and saturation",
      marker_error(3, 0, frame_length, 0x8000)[1] == 3 * 16384 + 0x8000
      and marker_error(614399, 0, frame_length, 0)[1] == 2**31 - 1)

# With KP = 0 and KI = 1/2 a late marker's error halves each frame. It stops at
# one LSB instead of zero because the shift rounds towards minus infinity.
loop = LoopFilter()
initial, correction, errors = 300000, 0, []
for frame in range(24):
    errors.append(initial - correction)
    correction = loop.update(0, errors[-1], 0, 32768)
halving = all(b == a - (a >> 1) for a, b in zip(errors, errors[1:]))
check("loop halves the error", halving and errors[-1] == 1, f"errors {errors[:4]} .. {errors[-2:]}")
check("delay setting clamp",
      applied_delay(5, 10) == 0 and applied_delay(2**26 - 1, -5) == 2**26 - 1
      and applied_delay(20 << 16, 0x18000) == (18 << 16) | 0x8000)

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
