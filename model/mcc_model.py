"""Bit-accurate reference model of the Turracher-MCC channel, combiner and timing loop."""

import math
from dataclasses import dataclass

DELAY_LINE_DEPTH = 1024
TOP_LATENCY = 30

# A channel's phase 0 is the cycle in which its lock sample is on in_strobe,
# two cycles after the port. A DELAY write accepted in cycle w is in the
# register from cycle w + 1, and the loop filter's pick, subtract and clamp
# bring it to the channel within six more cycles, so the phase-2 write in
# cycle w + 7 takes it. A write one period later cannot get through the three
# stages by then, so one write a period lands in one period exactly.
INGRESS_LATENCY = 2
SETTING_LAG = 7

# A CONTROL write stored by the clk_cfg edge that ends stream cycle w is first
# used by the composite sample on out_data in cycle w + 4, which is the one
# held after the third clk_core edge after that clk_cfg edge.
CONTROL_LAG = 4

# CONTROL fields
ENABLE_LSB = 0
MUTE_LSB = 8
OUT_SHIFT_LSB = 24

HB1_COEFFICIENTS = {
    19: (80706, -20357, 6695, -1646, 138),
    23: (81381, -22184, 8716, -3093, 787, -71),
    27: (81869, -23357, 10156, -4334, 1568, -404, 38),
    31: (82150, -24158, 11206, -5341, 2325, -842, 217, -21),
}
HB2_COEFFICIENTS = (74718, -9430, 248)


# Fixed-point helpers

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def negate16(value):
    return signed(-value, 16)


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def split_delay(setting):
    return (setting >> 16) & 0x3FF, setting & 0xFFFF


# NCO table

def standard_table():
    table = []
    for address in range(512):
        angle = (address + 0.5) * math.pi / 2048
        sine = math.floor(32767 * math.sin(angle) + 0.5)
        cosine = math.floor(32767 * math.cos(angle) + 0.5)
        table.append(pack_iq(sine, cosine))
    return table


def nco_lookup(table, phase):
    octant = (phase >> 29) & 7
    address = (phase >> 20) & 0x1FF
    if octant & 1:
        address ^= 0x1FF
    s, c = unpack_iq(table[address])

    # Octant unfold, (sine, cosine)
    unfold = (
        (s, c),
        (c, s),
        (c, negate16(s)),
        (s, negate16(c)),
        (negate16(s), negate16(c)),
        (negate16(c), negate16(s)),
        (negate16(c), s),
        (negate16(s), c),
    )
    return unfold[octant]


def mix(i, q, sine, cosine):
    out_i = saturate((i * cosine - q * sine + 16384) >> 15, 18)
    out_q = saturate((i * sine + q * cosine + 16384) >> 15, 18)
    return out_i, out_q


# Farrow interpolator

def farrow(h0, h1, h2, h3, mu):
    d3 = -h0 + 3 * h1 - 3 * h2 + h3
    d2 = 3 * h0 - 6 * h1 + 3 * h2
    d1 = -2 * h0 - 3 * h1 + 6 * h2 - h3

    t2 = d2 + ((d3 * mu) >> 16)
    t1 = d1 + ((t2 * mu) >> 16)
    p = (t1 * mu) >> 16
    return saturate(h1 + ((p * 10923 + 32768) >> 16), 18)


# Half-band interpolators

class HalfBand:
    """Interpolator by two. Each input x[n] yields the pair y[2n], y[2n+1]."""

    def __init__(self, coefficients):
        self.coefficients = coefficients
        self.half = len(coefficients)
        self.taps = 4 * self.half - 1
        self.inputs = []

    def past(self, age):
        index = len(self.inputs) - 1 - age
        return self.inputs[index] if index >= 0 else (0, 0)

    def accumulate(self, component):
        # a[0] is the tap next to the centre and weights the two inputs on
        # either side of it. Only this orientation gives the 23-tap filter its
        # stated ripple and rejection.
        total = 0
        for i, coefficient in enumerate(self.coefficients):
            newer = self.past(self.half - 1 - i)[component]
            older = self.past(self.half + i)[component]
            total += coefficient * (newer + older)
        return total

    def push(self, sample):
        self.inputs.append(sample)
        even = tuple(saturate((self.accumulate(c) + 65536) >> 17, 18) for c in (0, 1))
        odd = self.past(self.half - 1)
        return even, odd


# Channel

@dataclass
class ChannelOutput:
    i: int
    q: int
    frame: bool
    mu: int


class Channel:
    """One locked channel, stepped one period (four output samples) at a time."""

    def __init__(self, table, hb1_taps=23):
        self.table = table
        self.hb1_taps = hb1_taps
        self.hb1 = HalfBand(HB1_COEFFICIENTS[hb1_taps])
        self.hb2 = HalfBand(HB2_COEFFICIENTS)
        self.memory = [None] * DELAY_LINE_DEPTH
        self.period_index = 0
        self.delay = 0
        self.mu = 0
        self.history = [(0, 0)] * 4
        self.history_marks = [False] * 4
        self.marked = set()
        self.marker_queue = {}
        self.phase = 0
        self.output_index = 0

    def write(self, sample, frame):
        address = self.period_index % DELAY_LINE_DEPTH
        self.memory[address] = sample
        if frame:
            self.marked.add(address)
        else:
            self.marked.discard(address)

    def update_delay(self, delay_setting):
        # The shadow is taken before the period's read, so after a lock with a
        # non-zero setting the delay already steps to 1 in period 0 and the
        # climb reads nothing until it reaches the setting.
        target, self.mu = split_delay(delay_setting)
        step = (target > self.delay) - (target < self.delay)
        self.delay += step
        return step

    def read(self, step):
        n = self.period_index
        if step > 0:
            indices = []
        elif step < 0:
            indices = [n - self.delay - 1, n - self.delay]
        else:
            indices = [n - self.delay]

        for index in indices:
            address = index % DELAY_LINE_DEPTH
            word = self.memory[address]
            if word is None:
                raise RuntimeError(f"read of unwritten address {address} in period {n}")
            hit = address in self.marked
            self.marked.discard(address)
            self.history = [unpack_iq(word)] + self.history[:3]
            self.history_marks = [hit] + self.history_marks[:3]

        # The marker goes, once, with the first output that has the marked
        # sample at h1, or at h2 when a double read moved it past h1
        marked = self.history_marks[1] or self.history_marks[2]
        self.history_marks[1] = False
        self.history_marks[2] = False
        return marked

    def interpolate(self):
        h0, h1, h2, h3 = self.history
        return tuple(farrow(h0[c], h1[c], h2[c], h3[c], self.mu) for c in (0, 1))

    def period(self, sample, frame, delay_setting, nco_freq):
        """Runs one period and returns its four outputs. A missing sample is None."""
        self.write(0 if sample is None else sample, frame and sample is not None)
        step = self.update_delay(delay_setting)
        marked = self.read(step)
        w = self.interpolate()

        if marked:
            self.marker_queue[4 * self.period_index + self.hb1_taps + 4] = self.mu

        # Both half-bands
        v = []
        for z in self.hb1.push(w):
            v.extend(self.hb2.push(z))

        # NCO and mixer
        outputs = []
        for i, q in v:
            sine, cosine = nco_lookup(self.table, self.phase)
            out_i, out_q = mix(i, q, sine, cosine)
            frame_out = self.output_index in self.marker_queue
            mu_out = self.marker_queue.pop(self.output_index, 0)
            outputs.append(ChannelOutput(out_i, out_q, frame_out, mu_out))
            self.phase = (self.phase + nco_freq) & 0xFFFFFFFF
            self.output_index += 1

        self.period_index += 1
        return outputs


# Combiner

def back_off(total, shift):
    """Composite sum scaled by 2^-shift, rounded to nearest with ties up, and
    saturated to 16 bits. Returns the value and whether it saturated."""
    bias = (1 << shift) >> 1
    scaled = (total + bias) >> shift
    value = saturate(scaled, 16)
    return value, value != scaled


class Combiner:
    def __init__(self):
        self.clip_count = 0
        self.clipped = []

    def combine(self, samples, shift=0):
        total_i = sum(i for i, _ in samples)
        total_q = sum(q for _, q in samples)
        assert saturate(total_i, 20) == total_i and saturate(total_q, 20) == total_q
        out_i, clip_i = back_off(total_i, shift)
        out_q, clip_q = back_off(total_q, shift)
        self.clipped.append(clip_i or clip_q)
        if clip_i or clip_q:
            self.clip_count = min(self.clip_count + 1, 0xFFFFFFFF)
        return pack_iq(out_i, out_q)


def control_word(channels, shift=0):
    enable = sum(1 << k for k, setting in enumerate(channels) if setting["enable"])
    mute = sum(1 << k for k, setting in enumerate(channels) if setting["mute"])
    return (enable << ENABLE_LSB) | (mute << MUTE_LSB) | (shift << OUT_SHIFT_LSB)


def combiner_mask(control):
    """Carriers that the combiner adds, from a CONTROL value."""
    enable = (control >> ENABLE_LSB) & 0xF
    mute = (control >> MUTE_LSB) & 0xF
    return enable & ~mute


def shift_field(control):
    return (control >> OUT_SHIFT_LSB) & 3


def control_schedule(initial, control_writes, cycle_count):
    """CONTROL value that forms the composite sample of each output cycle.

    control_writes holds (cycle, value) pairs, the cycle being the stream
    cycle whose ending clk_cfg edge stores the write.
    """
    schedule = [initial] * cycle_count
    for write_cycle, value in sorted(control_writes):
        first = max(0, write_cycle + CONTROL_LAG)
        schedule[first:] = [value] * max(0, cycle_count - first)
    return schedule


def compose(contributions, control, combiner):
    mask = combiner_mask(control)
    samples = [c if mask >> k & 1 else (0, 0) for k, c in enumerate(contributions)]
    return combiner.combine(samples, shift_field(control))


# Ingress and top

def carrier_periods(stream, tag, lock_cycle, period_count):
    """Sorts a carrier's port samples into its periods as (sample, frame) pairs."""
    periods = [(None, False)] * period_count
    for cycle in range(lock_cycle, len(stream)):
        valid, frame, sample_tag, data = stream[cycle]
        if not valid or sample_tag != tag:
            continue

        # A sample in phase 2 or 3 belongs to the next period
        offset = cycle - lock_cycle
        index = offset // 4 + (1 if offset % 4 >= 2 else 0)
        if index < period_count:
            periods[index] = (data, frame)
    return periods


def setting_period(write_cycle, lock_cycle):
    """Period whose phase-2 write takes a DELAY write accepted in write_cycle."""
    offset = write_cycle + SETTING_LAG - (lock_cycle + INGRESS_LATENCY + 2)
    if offset < 0 or offset % 4:
        raise ValueError(f"DELAY write in cycle {write_cycle} does not land on a phase-2 write "
                         f"of the channel locked in cycle {lock_cycle}")
    return offset // 4


def delay_schedule(setting, lock_cycle, period_count):
    """Delay setting seen by each period, from DELAY and its timed writes."""
    schedule = [setting["delay_setting"]] * period_count
    for write_cycle, value in sorted(setting.get("delay_writes", ())):
        first = setting_period(write_cycle, lock_cycle)
        schedule[first:] = [value] * max(0, period_count - first)
    return schedule


def channel_contributions(stream, channels, table, cycle_count, hb1_taps=19, latency=TOP_LATENCY):
    """Each enabled channel's output per cycle, placed where the combiner adds it."""
    contributions = [[(0, 0)] * cycle_count for _ in channels]
    markers = [[] for _ in channels]

    for k, setting in enumerate(channels):
        if not setting["enable"]:
            continue
        lock_cycle = next((c for c, word in enumerate(stream) if word[0] and word[2] == k), None)
        if lock_cycle is None:
            continue

        first_output = lock_cycle + latency
        period_count = max(0, (cycle_count - first_output + 3) // 4)
        channel = Channel(table, hb1_taps)
        schedule = delay_schedule(setting, lock_cycle, period_count)
        j = 0
        for n, (sample, frame) in enumerate(carrier_periods(stream, k, lock_cycle, period_count)):
            for output in channel.period(sample, frame, schedule[n], setting["nco_freq"]):
                cycle = first_output + j
                if cycle < cycle_count:
                    contributions[k][cycle] = (output.i, output.q)
                if output.frame:
                    markers[k].append((cycle, output.mu))
                j += 1
    return contributions, markers


def run_top(stream, channels, table, cycle_count, hb1_taps=19, latency=TOP_LATENCY, shift=0,
            control_writes=(), combiner=None):
    """Composite out_data per cycle for a port stream.

    stream holds (valid, frame, tag, data) per cycle from the stream start.
    channels holds per carrier a dict with delay_setting, nco_freq, enable
    and mute, and shift is the OUT_SHIFT in force at the start. The delay can
    change over the run through the optional delay_writes, a list of (cycle,
    DELAY value) with the cycle in which each write is accepted, and MUTE and
    OUT_SHIFT through control_writes, a list of (cycle, CONTROL value) pairs.
    """
    initial = control_word(channels, shift)
    for cycle, value in control_writes:
        if (value ^ initial) >> ENABLE_LSB & 0xF:
            raise ValueError(f"CONTROL write in cycle {cycle} changes ENABLE, which the model "
                             f"does not follow into the channels")

    contributions, markers = channel_contributions(stream, channels, table, cycle_count, hb1_taps,
                                                   latency)
    combiner = combiner or Combiner()
    schedule = control_schedule(initial, control_writes, cycle_count)
    words = [compose([c[cycle] for c in contributions], schedule[cycle], combiner)
             for cycle in range(cycle_count)]
    return words, combiner.clip_count, markers


# Timing estimator and loop filter

def marker_error(count, target, frame_length, mu):
    d = (count - target) % frame_length
    if 2 * d >= frame_length:
        d -= frame_length
    return d, saturate(d * 16384 + mu, 32)


class LoopFilter:
    def __init__(self, carriers=4):
        self.integral = [0] * carriers
        self.correction = [0] * carriers

    def update(self, carrier, error, kp, ki):
        self.integral[carrier] = saturate(self.integral[carrier] + ((ki * error) >> 16), 32)
        self.correction[carrier] = saturate(((kp * error) >> 16) + self.integral[carrier], 32)
        return self.correction[carrier]

    def clear(self, carrier):
        self.integral[carrier] = 0
        self.correction[carrier] = 0


def applied_delay(delay_register, correction):
    return min(max(delay_register - correction, 0), (1 << 26) - 1)
