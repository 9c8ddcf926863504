#!/usr/bin/env python3
"""Generates every file in tests/cases from the reference model.

The files hold data only, so this is where they come from. Rerun
`python3 model/generate_cases.py` from the repository root after a change to
the model, the cases or the latency, and commit the files it writes.
"""

import argparse
import math
import random
from pathlib import Path

from mcc_model import (
    HB1_COEFFICIENTS,
    HB2_COEFFICIENTS,
    INGRESS_LATENCY,
    HalfBand,
    SETTING_LAG,
    pack_iq,
    run_top,
    split_delay,
    standard_table,
    unpack_iq,
)

SAMPLE_RATE = 30.72e6
CORE_RATE = 122.88e6

CONTROL = 0x0004
CONTROL_ENABLE_ALL = 0x0000000F


def delay_register(integer, fraction):
    return (integer << 16) | round(fraction * 65536)


def frequency_word(hertz):
    return round(hertz / CORE_RATE * 2**32) % 2**32


def write_hex(path, digits, values):
    # The count sits in line 0 at the same width, so $readmemh can take the whole file
    with open(path, "w") as handle:
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def delay_address(k):
    return 0x0100 + 32 * k


def config_writes(settings):
    writes = []
    for k, setting in enumerate(settings):
        writes.append((delay_address(k), setting["delay_setting"]))
        writes.append((0x0104 + 32 * k, setting["nco_freq"]))
    writes.append((CONTROL, CONTROL_ENABLE_ALL))
    return [(address << 32) | data for address, data in writes]


def port_stream(carriers, frames):
    """Strict rotation 0, 1, 2, 3 from cycle 0, one sample a cycle."""
    stream = []
    for n in range(len(carriers[0])):
        for k, samples in enumerate(carriers):
            stream.append((True, n in frames[k], k, pack_iq(*samples[n])))
    return stream


def timed_words(writes):
    # The register file takes a write every second clk_cfg cycle at most,
    # on the clk_cfg edges that end even cycles of the stream
    for (cycle, _, _), (later, _, _) in zip(writes, writes[1:]):
        assert later - cycle >= 4, f"writes in cycles {cycle} and {later} are too close"
    assert all(cycle % 2 == 0 for cycle, _, _ in writes), "a write off the clk_cfg edges"
    return [(cycle << 48) | (address << 32) | data for cycle, address, data in writes]


def port_words(stream):
    return [(valid << 35) | (frame << 34) | (tag << 32) | data for valid, frame, tag, data in stream]


def last_contribution(settings, samples_per_carrier, hb1_taps, latency):
    """Last cycle whose out_data can still depend on a stream sample."""
    half = (hb1_taps + 1) // 4
    last = 0
    for k, setting in enumerate(settings):
        values = [setting["delay_setting"]] + [value for _, value in setting.get("delay_writes", ())]
        delay = max(split_delay(value)[0] for value in values)
        farrow_last = samples_per_carrier - 1 + delay + 3
        hb1_last = 2 * (farrow_last + 2 * half - 1)
        hb2_last = 2 * (hb1_last + 5)
        last = max(last, k + latency + hb2_last)
    return last


def tones(generator, count, amplitude, tone_count, band):
    parameters = [(generator.uniform(-band, band) / SAMPLE_RATE, generator.uniform(0, 2 * math.pi))
                  for _ in range(tone_count)]
    samples = []
    for n in range(count):
        i = sum(amplitude * math.cos(2 * math.pi * f * n + p) for f, p in parameters)
        q = sum(amplitude * math.sin(2 * math.pi * f * n + p) for f, p in parameters)
        samples.append((round(i), round(q)))
    return samples


def write_case(directory, name, settings, carriers, frames, hb1_taps, latency):
    stream = port_stream(carriers, frames)
    last = last_contribution(settings, len(carriers[0]), hb1_taps, latency)
    cycle_count = max(len(stream) + 200, last + 1)

    # Run past the end to prove the tail is already zero
    words, clip_count, markers = run_top(stream, settings, standard_table(), cycle_count + 64,
                                         hb1_taps, latency)
    assert all(word == 0 for word in words[last + 1:]), "output after the last contribution"

    write_hex(directory / f"{name}_config.hex", 12, config_writes(settings))
    write_hex(directory / f"{name}_in.hex", 9, port_words(stream))
    write_hex(directory / f"{name}_out.hex", 8, words[:cycle_count])
    timed = sorted((cycle, delay_address(k), value) for k, setting in enumerate(settings)
                   for cycle, value in setting.get("delay_writes", ()))
    if timed:
        write_hex(directory / f"{name}_writes.hex", 16, timed_words(timed))

    peak = max(max(abs(i), abs(q)) for i, q in map(unpack_iq, words))
    print(f"{name}: {len(stream)} input cycles, {cycle_count} output cycles, "
          f"last contribution in cycle {last}, peak {peak}, clip count {clip_count}")
    for k, marker_list in enumerate(markers):
        shown = ", ".join(f"cycle {cycle} mu {mu:#06x}" for cycle, mu in marker_list)
        print(f"  channel {k} out_frame: {shown or 'none'}")
    return words, clip_count


def workload(directory, hb1_taps, latency):
    samples_per_carrier = 2000
    delays = ((3, 0.0), (10, 0.25), (17, 0.5), (40, 0.75))
    offsets = (5e6, -15e6, 25e6, -35e6)

    # Twelve tones of equal amplitude give a -12 dBFS composite. Their
    # amplitudes add up to about 28,500, which leaves room for filter ripple.
    tone_count = 3
    amplitude = 32767 * 10 ** (-12 / 20) / math.sqrt(4 * tone_count)

    generator = random.Random(20240)
    settings, carriers, frames = [], [], []
    for k in range(4):
        settings.append({"delay_setting": delay_register(*delays[k]),
                         "nco_freq": frequency_word(offsets[k]), "enable": True, "mute": False})
        carriers.append(tones(generator, samples_per_carrier, amplitude, tone_count, 8e6))
        frames.append({400 + 100 * k, 1400 + 100 * k})

    _, clip_count = write_case(directory, "workload", settings, carriers, frames, hb1_taps, latency)
    assert clip_count == 0, "the workload must not clip"


def clip(directory, hb1_taps, latency):
    samples_per_carrier = 500

    # Two constant carriers at full scale and two full-scale tones on the 45 degree line
    constant = [(32767, 32767)] * samples_per_carrier
    carriers = [constant, constant]
    for period in (16, 12):
        tone = [round(32767 * math.cos(2 * math.pi * n / period)) for n in range(samples_per_carrier)]
        carriers.append([(value, value) for value in tone])

    settings = [{"delay_setting": 0, "nco_freq": 0, "enable": True, "mute": False} for _ in range(4)]
    frames = [set() for _ in range(4)]
    _, clip_count = write_case(directory, "clip", settings, carriers, frames, hb1_taps, latency)
    write_hex(directory / "clip_count.hex", 8, [clip_count])


def ramp_write_cycle(k, period):
    # Carrier k locks in cycle k, so only the odd carriers have their phase-2
    # writes seven cycles after a clk_cfg edge
    return k + INGRESS_LATENCY + 2 + 4 * period - SETTING_LAG


def ramp_writes(k, first_period, values):
    """One DELAY write a period, so that period first_period + i of carrier k takes values[i]."""
    return [(ramp_write_cycle(k, first_period + i), value) for i, value in enumerate(values)]


def ramp(start, step, count):
    return [start + step * (i + 1) for i in range(count)]


def mu_ramp(directory, hb1_taps, latency):
    samples_per_carrier = 480
    delays = ((7, 0.25), (4, 0.0), (12, 0.625), (14, 0.75))
    offsets = (5e6, -15e6, 25e6, -35e6)
    tone_count = 3
    amplitude = 32767 * 10 ** (-12 / 20) / math.sqrt(4 * tone_count)

    generator = random.Random(20251)
    settings, carriers = [], []
    for k in range(4):
        settings.append({"delay_setting": delay_register(*delays[k]),
                         "nco_freq": frequency_word(offsets[k]), "enable": True, "mute": False})
        carriers.append(tones(generator, samples_per_carrier, amplitude, tone_count, 8e6))

    # Carrier 1: up 0.37 and down 0.29 samples a period, then a new mu every
    # period at one integer delay (reached by a climb), then a random walk of
    # the integer with a random mu
    values = ramp(0x40000, 0x5E35, 60)
    values += ramp(values[-1], -0x4B1D, 80)
    values += [0x90000 | generator.randrange(0x10000) for _ in range(40)]
    integer = 9
    for _ in range(60):
        integer += generator.choice((-1, 0, 1))
        values.append((integer << 16) | generator.randrange(0x10000))
    settings[1]["delay_writes"] = ramp_writes(1, 40, values)

    # Carrier 3 after it, up and down across five integers
    last_write = settings[1]["delay_writes"][-1][0]
    first_period = next(n for n in range(samples_per_carrier)
                        if ramp_write_cycle(3, n) >= last_write + 4)
    values = ramp(0xEC000, 0x1A2B, 50)
    values += ramp(values[-1], -0x2F1D, 40)
    settings[3]["delay_writes"] = ramp_writes(3, first_period, values)

    frames = [set() for _ in range(4)]
    _, clip_count = write_case(directory, "mu_ramp", settings, carriers, frames, hb1_taps, latency)
    assert clip_count == 0, "the ramp case must not clip"


def hb2_totals(value, hb1_taps):
    """HB2 sums, rounding constant included, for one impulse at D = mu = 0."""
    hb1 = HalfBand(HB1_COEFFICIENTS[hb1_taps])
    hb2 = HalfBand(HB2_COEFFICIENTS)
    totals = []
    for n in range(2 * hb1_taps):
        for z in hb1.push((value, value) if n == 0 else (0, 0)):
            hb2.inputs.append(z)
            if any(i for i, _ in hb2.inputs[-6:]):
                totals.append(hb2.accumulate(0) + 65536)
    return totals


def hb2_rounding(directory, hb1_taps):
    # A change of 1 or 2 in the low bits of an HB2 sum only shows at the
    # output when the sum sits next to a rounding step, so we pick impulses
    # whose sums lie within 2 LSB below a step or on it. Values closer than
    # 1,000 to one already taken add nothing and are skipped.
    step = 1 << 17
    below, on = [], []
    for value in range(-32768, 32768):
        if abs(value) < 1000:
            continue
        residues = [total % step for total in hb2_totals(value, hb1_taps)]
        for found, near in ((below, any(r >= step - 2 for r in residues)),
                            (on, any(r <= 1 for r in residues))):
            if near and (not found or value - found[-1] >= 1000):
                found.append(value)

    values = below + on
    write_hex(directory / "hb2_rounding.hex", 8, [pack_iq(value, value) for value in values])
    print(f"hb2_rounding: {len(below)} values below a step {below}, {len(on)} on a step {on}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--latency", type=int, default=30, help="top latency L in cycles")
    parser.add_argument("--hb1-taps", type=int, default=19, choices=sorted(HB1_COEFFICIENTS))
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    write_hex(args.output / "nco_table.hex", 8, standard_table())
    workload(args.output, args.hb1_taps, args.latency)
    clip(args.output, args.hb1_taps, args.latency)
    mu_ramp(args.output, args.hb1_taps, args.latency)
    hb2_rounding(args.output, args.hb1_taps)


if __name__ == "__main__":
    main()
