#!/usr/bin/env python3
"""Generates every file in tests/cases from the reference model.

The files hold data only, so this is where they come from. Rerun
`python3 model/generate_cases.py` from the repository root after a change to
the model, the cases or the latency, and commit the files it writes.
"""

import argparse
import itertools
import math
import random
from pathlib import Path

from mcc_model import (
    CONTROL_LAG,
    HB1_COEFFICIENTS,
    HB2_COEFFICIENTS,
    INGRESS_LATENCY,
    MUTE_LSB,
    OUT_SHIFT_LSB,
    Combiner,
    HalfBand,
    SETTING_LAG,
    channel_contributions,
    combiner_mask,
    compose,
    control_schedule,
    control_word,
    mix,
    nco_lookup,
    pack_iq,
    run_top,
    split_delay,
    standard_table,
    unpack_iq,
)

SAMPLE_RATE = 30.72e6
CORE_RATE = 122.88e6
CLIP_READ_MARGIN = 64

CONTROL = 0x0004
ENABLE_ALL = 0xF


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


def config_writes(settings, shift=0):
    writes = []
    for k, setting in enumerate(settings):
        writes.append((delay_address(k), setting["delay_setting"]))
        writes.append((0x0104 + 32 * k, setting["nco_freq"]))
    writes.append((CONTROL, control_word(settings, shift)))
    return [(address << 32) | data for address, data in writes]


def control_value(mute, shift):
    return ENABLE_ALL | (mute << MUTE_LSB) | (shift << OUT_SHIFT_LSB)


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


def write_case(directory, name, settings, carriers, frames, hb1_taps, latency, shift=0,
               control_writes=(), clip_reads=()):
    stream = port_stream(carriers, frames)
    last = last_contribution(settings, len(carriers[0]), hb1_taps, latency)
    cycle_count = max(len(stream) + 200, last + 1)

    # Run past the end to prove the tail is already zero
    combiner = Combiner()
    words, clip_count, markers = run_top(stream, settings, standard_table(), cycle_count + 64,
                                         hb1_taps, latency, shift, control_writes, combiner)
    assert all(word == 0 for word in words[last + 1:]), "output after the last contribution"

    write_hex(directory / f"{name}_config.hex", 12, config_writes(settings, shift))
    write_hex(directory / f"{name}_in.hex", 9, port_words(stream))
    write_hex(directory / f"{name}_out.hex", 8, words[:cycle_count])
    timed = sorted((cycle, delay_address(k), value) for k, setting in enumerate(settings)
                   for cycle, value in setting.get("delay_writes", ()))
    timed = sorted(timed + [(cycle, CONTROL, value) for cycle, value in control_writes])
    if timed:
        write_hex(directory / f"{name}_writes.hex", 16, timed_words(timed))
    if clip_reads:
        write_hex(directory / f"{name}_clips.hex", 16,
                  clip_words(clip_reads, combiner.clipped, words, timed, cycle_count))

    peak = max(max(abs(i), abs(q)) for i, q in map(unpack_iq, words))
    print(f"{name}: {len(stream)} input cycles, {cycle_count} output cycles, "
          f"last contribution in cycle {last}, peak {peak}, clip count {clip_count}")
    for k, marker_list in enumerate(markers):
        shown = ", ".join(f"cycle {cycle} mu {mu:#06x}" for cycle, mu in marker_list)
        print(f"  channel {k} out_frame: {shown or 'none'}")
    return words, clip_count


def clip_words(reads, clipped, words, timed, cycle_count):
    # A read must see a settled count, so the output is quiet around it and
    # no timed write is near enough to meet it on the port
    entries = []
    for cycle in reads:
        quiet = range(cycle - CLIP_READ_MARGIN, cycle + CLIP_READ_MARGIN)
        assert cycle + CLIP_READ_MARGIN <= cycle_count, f"CLIP_COUNT read in cycle {cycle} too late"
        assert all(words[c] == 0 for c in quiet), f"CLIP_COUNT read in cycle {cycle} during traffic"
        assert all(abs(write - cycle) >= CLIP_READ_MARGIN for write, _, _ in timed), \
            f"CLIP_COUNT read in cycle {cycle} too close to a timed write"
        entries.append((cycle << 32) | sum(clipped[:cycle]))
    return entries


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


# Back-off cases

FULL_SCALE = (32767, -32768)


def steady_output(sample, table):
    """Channel output for a constant port sample at D = mu = 0 and NCO_FREQ 0."""
    return mix(*sample, *nco_lookup(table, 0))


def solve_composite(target, table):
    """Four port samples whose steady outputs add up to target: three on the
    corners of full scale and one, as near full scale as they allow, to make
    up the rest."""
    corners = [(i, q) for i in FULL_SCALE for q in FULL_SCALE]
    outputs = {sample: steady_output(sample, table) for sample in corners}
    candidates = []
    for fixed in itertools.combinations_with_replacement(corners, 3):
        residual = tuple(target[c] - sum(outputs[sample][c] for sample in fixed) for c in (0, 1))
        fourth = solve_channel(residual, table)
        if fourth is not None:
            candidates.append(list(fixed) + [fourth])
    assert candidates, f"no full-scale samples reach the composite {target}"
    return max(candidates, key=lambda samples: max(abs(samples[3][0]), abs(samples[3][1])))


def solve_channel(wanted, table):
    # The mixer at NCO phase 0 is close to unity, so a few corrections and a
    # small search around the estimate find the sample if there is one
    i, q = wanted
    for _ in range(6):
        out_i, out_q = steady_output((i, q), table)
        i += wanted[0] - out_i
        q += wanted[1] - out_q
    for di in range(-3, 4):
        for dq in range(-3, 4):
            sample = (i + di, q + dq)
            if all(-32768 <= x <= 32767 for x in sample) and steady_output(sample, table) == wanted:
                return sample
    return None


def is_tie(total, shift):
    return shift > 0 and total % (1 << shift) == 1 << (shift - 1)


def control_edges_observable(contributions, old, new, cycle):
    """True when a change landing a cycle early or late alters both I and Q."""
    first = cycle + CONTROL_LAG
    for c, early, late in ((first - 1, new, old), (first, old, new)):
        samples = [contribution[c] for contribution in contributions]
        moved = unpack_iq(compose(samples, early, Combiner()))
        right = unpack_iq(compose(samples, late, Combiner()))
        if moved[0] == right[0] or moved[1] == right[1]:
            return False
    return True


def place_control_writes(contributions, initial, plan):
    """Puts each planned (cycle, CONTROL value) write on the first clk_cfg
    cycle at or after its plan where a change a cycle off would show."""
    writes = []
    value = initial
    earliest = 0
    for planned, new in plan:
        cycle = max(planned, earliest)
        cycle += cycle % 2
        while not control_edges_observable(contributions, value, new, cycle):
            cycle += 2
        assert cycle - planned < 64, f"no cycle near {planned} shows the CONTROL write"
        writes.append((cycle, new))
        value = new
        earliest = cycle + 4
    return writes


def tie_counts(contributions, initial, writes):
    """Output cycles whose composite I or Q is a tie, by shift and sign."""
    counts = {}
    for cycle, control in enumerate(control_schedule(initial, writes, len(contributions[0]))):
        mask = combiner_mask(control)
        for c in (0, 1):
            total = sum(samples[cycle][c] for k, samples in enumerate(contributions) if mask >> k & 1)
            shift = control >> OUT_SHIFT_LSB & 3
            if is_tie(total, shift):
                key = (shift, total > 0)
                counts[key] = counts.get(key, 0) + 1
    return counts


def backoff_ties(directory, hb1_taps, latency):
    table = standard_table()
    segment = 36

    # Composite values per OUT_SHIFT. With a shift, each is a tie, either
    # next to zero, on the saturation limit or beyond it. The table's sine of
    # 25 at NCO phase 0 couples I and Q, so a component on the limit comes
    # with the other near three quarters of the limit, where full-scale
    # samples can reach it. The first value of each group is no tie and
    # shows the shift change.
    groups = {
        0: [(20000, -20008), (32767, -32768), (32768, -32769), (-32769, 32768), (-32768, 32767)],
        1: [(20000, -20008), (3, -3), (-1, 1), (65533, -65537), (65535, -65539), (-65535, 65533),
            (-65539, 65535)],
        2: [(20000, -20008), (6, -6), (-2, 2), (131066, -98222), (131070, -98226),
            (-131074, 98222), (-131078, 98226), (98222, 131066), (98226, 131070),
            (-98222, -131074), (-98226, -131078)],
        3: [(20000, -20008), (12, -12), (-4, 4), (131068, -98228), (-131060, 98220),
            (98220, 131068), (-98228, -131068)],
    }

    carriers = [[] for _ in range(4)]
    group_start = {}
    for shift, targets in groups.items():
        group_start[shift] = 4 * len(carriers[0])
        for target in targets:
            for k, sample in enumerate(solve_composite(target, table)):
                carriers[k].extend([sample] * segment)
    tail = [(0, 0)] * 16
    carriers = [samples + tail for samples in carriers]

    settings = [{"delay_setting": 0, "nco_freq": 0, "enable": True, "mute": False}
                for _ in range(4)]
    frames = [set() for _ in range(4)]
    stream = port_stream(carriers, frames)
    cycle_count = len(stream) + 200

    # Each shift is written while the first value of its group is steady,
    # which is in the middle of its segment at the output
    contributions, _ = channel_contributions(stream, settings, table, cycle_count, hb1_taps, latency)
    sample_latency = 4 + (hb1_taps - 1) + 5 + latency
    plan = [(group_start[shift] + sample_latency + 2 * segment, control_value(0, shift))
            for shift in (1, 2, 3)]
    writes = place_control_writes(contributions, control_word(settings), plan)

    counts = tie_counts(contributions, control_word(settings), writes)
    print(f"backoff_ties: writes in cycles {[cycle for cycle, _ in writes]}, ties "
          + ", ".join(f"shift {s} {'+' if sign else '-'} {counts.get((s, sign), 0)}"
                      for s in (1, 2, 3) for sign in (True, False)))
    assert all(counts.get((s, sign), 0) >= 16 for s in (1, 2, 3) for sign in (True, False))
    write_case(directory, "backoff_ties", settings, carriers, frames, hb1_taps, latency,
               control_writes=writes, clip_reads=[cycle_count - 70])


def backoff_clip(directory, hb1_taps, latency):
    samples_per_segment = 160
    gap = 96

    # Two constant carriers that change sign halfway and two full-scale tones
    # on the 45 degree line, as in the clip case, once for every OUT_SHIFT
    half = samples_per_segment // 2
    pattern = [[(32767, 32767)] * half + [(-32768, -32768)] * half for _ in range(2)]
    for period in (16, 12):
        tone = [round(32767 * math.cos(2 * math.pi * n / period)) for n in range(samples_per_segment)]
        pattern.append([(value, value) for value in tone])

    carriers = [[] for _ in range(4)]
    starts = []
    for _ in range(4):
        starts.append(4 * len(carriers[0]))
        for k in range(4):
            carriers[k].extend(pattern[k] + [(0, 0)] * gap)

    # In each gap, a read of CLIP_COUNT and then the next OUT_SHIFT
    writes, reads = [], []
    for shift, start in enumerate(starts[1:], 1):
        reads.append(start - 160)
        writes.append((start - 64, control_value(0, shift)))
    reads.append(4 * len(carriers[0]) - 80)

    settings = [{"delay_setting": 0, "nco_freq": 0, "enable": True, "mute": False}
                for _ in range(4)]
    frames = [set() for _ in range(4)]
    write_case(directory, "backoff_clip", settings, carriers, frames, hb1_taps, latency,
               control_writes=writes, clip_reads=reads)

    counts = [int(line, 16) & 0xFFFFFFFF for line in
              (directory / "backoff_clip_clips.hex").read_text().split()[1:]]
    per_shift = [b - a for a, b in zip([0] + counts, counts)]
    print(f"backoff_clip: clips per OUT_SHIFT {per_shift}")
    assert per_shift[0] > per_shift[1] > per_shift[2] > 0 and per_shift[3] == 0


def backoff_steps(directory, hb1_taps, latency):
    samples_per_carrier = 400
    delays = ((2, 0.0), (5, 0.25), (7, 0.5), (11, 0.75))
    offsets = (5e6, -15e6, 25e6, -35e6)

    # Twelve tones at a -4 dBFS composite, so every shift shows in both I
    # and Q and OUT_SHIFT 0 clips now and then
    tone_count = 3
    amplitude = 32767 * 10 ** (-4 / 20) / math.sqrt(4 * tone_count)

    generator = random.Random(20261)
    settings, carriers = [], []
    for k in range(4):
        settings.append({"delay_setting": delay_register(*delays[k]),
                         "nco_freq": frequency_word(offsets[k]), "enable": True, "mute": k == 2})
        carriers.append(tones(generator, samples_per_carrier, amplitude, tone_count, 8e6)
                        + [(0, 0)] * 32)
    frames = [set() for _ in range(4)]
    shift = 1

    # Slow changes, then one write every second clk_cfg cycle, then mask and
    # shift together. The write at 560 unmutes carrier 2 and raises the shift.
    plan = [(320, 0x4, 0), (400, 0x4, 3), (480, 0x4, 2), (560, 0x0, 3), (640, 0x0, 1),
            (720, 0x0, 0), (800, 0x0, 2)]
    plan += [(880 + 4 * n, 0x0, s) for n, s in enumerate((0, 3, 1, 2, 0, 2, 3, 1))]
    plan += [(1000, 0x9, 0), (1080, 0x9, 3), (1160, 0x0, 1), (1240, 0x2, 2), (1320, 0x0, 0)]

    stream = port_stream(carriers, frames)
    last = last_contribution(settings, len(carriers[0]), hb1_taps, latency)
    cycle_count = max(len(stream) + 200, last + 1)
    contributions, _ = channel_contributions(stream, settings, standard_table(), cycle_count,
                                             hb1_taps, latency)
    writes = place_control_writes(contributions, control_word(settings, shift),
                                  [(cycle, control_value(mute, s)) for cycle, mute, s in plan])
    print(f"backoff_steps: writes in cycles {[cycle for cycle, _ in writes]}")
    write_case(directory, "backoff_steps", settings, carriers, frames, hb1_taps, latency, shift,
               control_writes=writes, clip_reads=[cycle_count - 70])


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
    backoff_ties(args.output, args.hb1_taps, args.latency)
    backoff_clip(args.output, args.hb1_taps, args.latency)
    backoff_steps(args.output, args.hb1_taps, args.latency)
    hb2_rounding(args.output, args.hb1_taps)


if __name__ == "__main__":
    main()
