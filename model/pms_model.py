"""Reference model of the Juvisy-PMS block, exact per sample and per clk_syn cycle."""

import bisect
import math
from dataclasses import dataclass, field

NUM_CHANNELS = 4
COMMAND_LATENCY = 22
RING_PERIOD = 10
ENVELOPE_SAMPLES = 1024
FIFO_ENTRIES = 3 * NUM_CHANNELS
MIN_PULSE = 4 * NUM_CHANNELS
ID_VALUE = 0x504D5300
ADDRESS_ID = 0x0000
ADDRESS_ERRORS = 0x0001
ADDRESS_STATUS = 0x0002

# a STATUS read takes one clk_syn cycle that begins in (decision + 13, decision + 16] ns
STATUS_EARLIEST = 13
STATUS_LATEST = 16

OPCODE_PULSE = 0
OPCODE_FRAME_STEP = 1

RING_READ = 0
RING_WRITE = 1
RING_BROADCAST = 2
RING_NOP = 3
STATUS_DONE = 0x01
STATUS_BUSY = 0x02
STATUS_ADDRESS_ERROR = 0x04

TABLE_SINE = 2
TABLE_ENVELOPE = 3
TABLE_COEF = 4
TABLE_DEPTH = {TABLE_SINE: 256, TABLE_ENVELOPE: 256, TABLE_COEF: 128}
TABLE_WIDTH = {TABLE_SINE: 34, TABLE_ENVELOPE: 64, TABLE_COEF: 64}

SETTINGS = ("ftw", "bias", "ka", "kb", "shift")
SETTING_WIDTH = {"ftw": 32, "bias": 16, "ka": 16, "kb": 16, "shift": 4}

MASK32 = (1 << 32) - 1


class UnloadedEntry(Exception):
    """A table entry was read before anything was written to it."""


class Ambiguous(Exception):
    """The specification leaves the outcome open at this timing."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# commands

@dataclass
class Command:
    channel: int = 0
    opcode: int = OPCODE_PULSE
    delay: int = 0
    base: int = 0
    half: int = 8
    flat: int = 0
    amplitude: int = 0
    phase: int = 0

    def encode(self):
        return ((self.channel & 0x7)
                | (self.opcode & 0x3) << 3
                | (self.delay & 0x3) << 5
                | (self.base & 0x3FF) << 7
                | (self.half & 0x7FF) << 17
                | (self.flat & 0xFFF) << 28
                | (self.amplitude & 0xFFFF) << 40
                | (self.phase & 0xFFFF) << 56)

    @classmethod
    def decode(cls, word):
        return cls(channel=word & 0x7, opcode=(word >> 3) & 0x3, delay=(word >> 5) & 0x3,
                   base=(word >> 7) & 0x3FF, half=(word >> 17) & 0x7FF, flat=(word >> 28) & 0xFFF,
                   amplitude=(word >> 40) & 0xFFFF, phase=(word >> 56) & 0xFFFF)

    @property
    def length(self):
        return 2 * self.half + self.flat


def field_error(cmd, channels=NUM_CHANNELS):
    """Malformed rules that need no history, or None."""
    if cmd.opcode not in (OPCODE_PULSE, OPCODE_FRAME_STEP):
        return "opcode"
    if cmd.channel >= channels:
        return "channel"
    if cmd.delay == 3:
        return "delay"
    if cmd.opcode == OPCODE_PULSE:
        if cmd.half == 0 or cmd.half > ENVELOPE_SAMPLES:
            return "half"
        if cmd.base + cmd.half > ENVELOPE_SAMPLES:
            return "range"
        if cmd.length < 4 * channels:
            return "short"
    return None


# tables

def sine_entry(value, slope):
    return (value & 0x3FFFF) | (slope & 0xFFFF) << 18


def full_scale_sine_table():
    """Quarter wave with slopes for linear interpolation between entries.

    The quarter-wave store follows the DDFS of "A 1-Gb/s DDFS-based Baseband FDMA 8-Qubit
    Controller", section II.A.
    """
    top = (1 << 18) - 1
    values = [round(top * math.sin(math.pi * i / 512)) for i in range(256)] + [top]
    return [sine_entry(values[i], values[i + 1] - values[i]) for i in range(256)]


def coef_entry(a, b, c):
    return (a & 0xFFFF) | (b & 0xFFFFFF) << 16 | (c & 0xFFFFFF) << 40


def coef_fields(word):
    return signed(word, 16), signed(word >> 16, 24), (word >> 40) & 0xFFFFFF


def envelope_address(k, base, half, flat):
    """Envelope sample read by pulse sample k; only the rising half is stored, as in section II.B
    of "A 1-Gb/s DDFS-based Baseband FDMA 8-Qubit Controller"."""
    if k < half:
        return base + k
    if k < half + flat:
        return base + half - 1
    return base + 2 * half + flat - 1 - k


# sample arithmetic

def quarter_wave(theta, read_sine):
    """Magnitude and sign of the sine at a 32-bit frame phase."""
    quadrant = (theta >> 30) & 0x3
    x = (theta >> 12) & 0x3FFFF
    if quadrant in (1, 3):
        x = (1 << 18) - 1 - x
    entry = read_sine(x >> 10)
    value = entry & 0x3FFFF
    slope = (entry >> 18) & 0xFFFF
    magnitude = (value + ((slope * (x & 0x3FF)) >> 10)) & 0x3FFFF
    return magnitude, quadrant >= 2


def scaled_envelope(sample, amplitude, shift):
    return ((sample * amplitude) >> (16 + shift)) & 0xFFFF


def tone(magnitude, scaled, negative):
    t = (magnitude * scaled) >> 18
    return -t if negative else t


def inverse_curve(w, read_coef):
    a, b, c = coef_fields(read_coef(w >> 9))
    x = w & 0x1FF
    y1 = ((a * x) >> 9) + b
    y = ((y1 * x) >> 9) + c
    return min(max((y + 128) >> 8, 0), 65535)


def flux_code(bias, t, read_coef):
    return inverse_curve(min(max(bias + t, 0), 65535), read_coef)


def vz_word(channel, qubit, phase_sum):
    return (channel & 0x7) | (qubit & 1) << 3 | ((phase_sum >> 8) & 0xFFFFFF) << 4


# block state

class TableLog:
    """Every table write of every channel, so a read can be answered at any cycle."""

    def __init__(self, default=None):
        self.writes = {}
        self.reads = set()
        self.default = default

    def write(self, channel, table, index, value, cycle):
        cycles, values = self.writes.setdefault((channel, table, index), ([], []))
        position = bisect.bisect_right(cycles, cycle)
        cycles.insert(position, cycle)
        values.insert(position, value)

    def read(self, channel, table, index, cycle):
        self.reads.add((channel, table, index))
        cycles, values = self.writes.get((channel, table, index), ([], []))
        position = bisect.bisect_right(cycles, cycle)
        if position == 0:
            if self.default is not None:
                return self.default(channel, table, index)
            raise UnloadedEntry((channel, table, index, cycle))
        return values[position - 1]

    def value(self, channel, table, index, cycle):
        cycles, values = self.writes.get((channel, table, index), ([], []))
        position = bisect.bisect_right(cycles, cycle)
        return values[position - 1] if position else None


@dataclass
class Pulse:
    index: int
    channel: int
    accept: int
    start: int
    command: Command
    settings: dict
    emitted: int = 0
    samples: list = field(default_factory=list)
    words: tuple = ()

    @property
    def end(self):
        return self.start + self.emitted - 1


@dataclass
class Accepted:
    index: int
    accept: int
    command: Command
    malformed: str = None
    start: int = None
    pulse: Pulse = None


class Block:
    """Command, ring and reset behaviour of one block, applied in time order."""

    def __init__(self, channels=NUM_CHANNELS, busy_margin=6, default_tables=None):
        self.channels = channels
        self.busy_margin = busy_margin
        self.tables = TableLog(default_tables)
        self.settings_writes = [[] for _ in range(channels)]
        self.idle_changes = [[] for _ in range(channels)]
        self.accepted = []
        self.pulses = []
        self.errors = 0
        self.error_log = []
        self.errors_cleared = []
        self.shadow_log = [dict() for _ in range(channels)]
        self.loads = [[] for _ in range(channels)]
        self.steps = [[] for _ in range(channels)]
        self.syn_resets = []
        self.syn_reset_times = []
        self.last_start = [None] * channels
        self.last_pulse_start = [None] * channels
        self.playing = [None] * channels
        for channel in range(channels):
            for name in SETTINGS:
                self.shadow_log[channel][name] = ([-(1 << 40)], [0])

    # settings history

    def shadow(self, channel, name, cycle):
        cycles, values = self.shadow_log[channel][name]
        return values[bisect.bisect_right(cycles, cycle) - 1]

    def set_shadow(self, channel, name, value, cycle):
        cycles, values = self.shadow_log[channel][name]
        position = bisect.bisect_right(cycles, cycle)
        cycles.insert(position, cycle)
        values.insert(position, value & ((1 << SETTING_WIDTH[name]) - 1))

    def shadow_settings(self, channel, cycle):
        return {name: self.shadow(channel, name, cycle) for name in SETTINGS}

    # commands

    def command(self, accept, word):
        """Accept a command on the clk_syn edge `accept` and return its record."""
        cmd = Command.decode(word) if isinstance(word, int) else word
        record = Accepted(len(self.accepted), accept, cmd)
        self.accepted.append(record)
        reason = field_error(cmd, self.channels)
        start = accept + COMMAND_LATENCY + cmd.delay
        if reason is None:
            channel = cmd.channel
            if self.last_start[channel] == start:
                reason = "same start"
            elif (cmd.opcode == OPCODE_PULSE and self.last_pulse_start[channel] is not None
                  and start - self.last_pulse_start[channel] < 4 * self.channels):
                reason = "spacing"
        if reason is not None:
            record.malformed = reason
            self.errors = min(self.errors + 1, 65535)
            self.error_log.append(accept)
            return record

        channel = cmd.channel
        for lo, hi in self.settings_writes[channel]:
            if lo - 210 <= accept <= hi + 210:
                raise Ambiguous("command within 200 ns of a settings write")
        record.start = start
        self.last_start[channel] = start
        settings = self.shadow_settings(channel, accept)
        self.loads[channel].append((start, settings))
        if cmd.opcode == OPCODE_FRAME_STEP:
            self.steps[channel].append((start, (cmd.phase << 16) & MASK32))
            return record

        self.last_pulse_start[channel] = start
        previous = self.playing[channel]
        if previous is not None and previous.start + previous.emitted > start:
            previous.emitted = start - previous.start
        pulse = Pulse(len(self.pulses), channel, accept, start, cmd, settings, emitted=cmd.length)
        self.pulses.append(pulse)
        self.playing[channel] = pulse
        record.pulse = pulse
        return record

    def busy(self, channel, cycle):
        """True while a pulse of the channel is accepted and not finished at flux_code.

        The span runs from cycle T + 2, when the command reaches the channel, to the last sample's cycle.
        """
        for pulse in self.pulses:
            if (pulse.channel == channel and pulse.accept + 2 <= cycle <= pulse.end
                    and not self.abandoned_before(pulse, cycle)):
                return True
        return False

    def status_read(self, decision):
        """STATUS value and the mask of bits that may read either way, for a read decided at `decision` (ns)."""
        first = math.floor(decision + STATUS_EARLIEST) + 1
        last = math.floor(decision + STATUS_LATEST)
        value = 0
        unsure = 0
        for channel in range(self.channels):
            states = {self.busy(channel, cycle) for cycle in range(first, last + 1)}
            if states == {True, False}:
                unsure |= 1 << channel
            elif True in states:
                value |= 1 << channel
        return value, unsure

    def abandoned_before(self, pulse, cycle, window=24):
        for assert_cycle, _ in self.syn_resets:
            if pulse.accept <= assert_cycle + window and assert_cycle <= cycle:
                return True
        return False

    # resets

    def reset_syn(self, assert_cycle, release_cycle, assert_time=None, release_time=None):
        """rst_syn_n alone: channels and settings are cleared; the start-cycle history stays.

        The times (ns) are those of the port edges, where they differ from the cycles.
        """
        self.syn_resets.append((assert_cycle, release_cycle))
        self.syn_reset_times.append((assert_cycle if assert_time is None else assert_time,
                                     release_cycle if release_time is None else release_time))
        for channel in range(self.channels):
            self.idle_changes[channel].append((release_cycle, release_cycle))
            for name in SETTINGS:
                self.set_shadow(channel, name, 0, assert_cycle)
            # Samples that still leave in the first cycles of a reset were computed before it, so
            # the oscillator and the active settings are cleared only once the reset surely holds.
            self.loads[channel].append((assert_cycle + 24, None))
            self.playing[channel] = None

    def reset_seq(self, assert_cycle, release_cycle):
        """rst_seq_n alone clears the error count and the command history."""
        self.errors = 0
        self.errors_cleared.append(assert_cycle)
        for channel in range(self.channels):
            self.last_start[channel] = None
            self.last_pulse_start[channel] = None

    def refused_in_reset(self, decision):
        """A decision after rst_syn_n has been low for four clk_ring cycles, and before its release, is busy."""
        return any(low + 4 * RING_PERIOD <= decision < high for low, high in self.syn_reset_times)

    def in_syn_reset(self, lo, hi, after_cycles=80, margin=24):
        """Whether ring decisions in [lo, hi] fall in a clk_syn reset (True, False or Ambiguous).

        Decisions inside the reset are refused busy, and those within eight clk_ring cycles
        after its release may be.
        """
        for assert_cycle, release_cycle in self.syn_resets:
            if lo >= assert_cycle + margin and hi <= release_cycle:
                return True
            if hi >= assert_cycle - margin and lo <= release_cycle + after_cycles + margin:
                raise Ambiguous("ring access against a clk_syn reset")
        return False

    # ring

    def ring_packet(self, data, lo, hi, decision=None):
        """Outcome of one packet; lo and hi bound the cycle at which the block decides it, and
        decision, where given, is the time (ns) of the clk_ring edge that registers byte 12.

        Returns the forwarded bytes (9-bit symbols) for a full 13-byte packet.
        """
        return self.ring_answer(data, lo, hi, decision)[0]

    def ring_answer(self, data, lo, hi, decision=None):
        """Forwarded bytes, and for each byte the bits that may read either way."""
        hop = data[0] & 0xFF
        opcode = data[1] & 0x3
        address = data[2] << 8 | data[3]
        value = 0
        for byte in data[4:12]:
            value = value << 8 | byte
        out = list(data)
        out[0] = 0x100 | ((hop - 1) & 0xFF)
        unsure = [0] * len(data)
        if opcode == RING_NOP or (opcode in (RING_READ, RING_WRITE) and hop != 0):
            return out, unsure
        status, read_value = self.access(opcode, address, value, lo, hi, decision)
        if opcode == RING_BROADCAST:
            out[12] = data[12] | status
            return out, unsure
        out[12] = status
        if opcode == RING_READ and status == STATUS_DONE:
            out[4:12] = [(read_value >> (8 * (7 - i))) & 0xFF for i in range(8)]
            if address == ADDRESS_STATUS:
                bits = self.status_read(decision)[1]
                unsure[4:12] = [(bits >> (8 * (7 - i))) & 0xFF for i in range(8)]
        return out, unsure

    def access(self, opcode, address, value, lo, hi, decision=None):
        write = opcode in (RING_WRITE, RING_BROADCAST)
        space = address >> 12
        channel = (address >> 8) & 0xF
        low = address & 0xFF
        every = channel == 0xF

        # address decode
        if space == 0:
            if address == ADDRESS_ID and not write:
                kind = "id"
            elif address == ADDRESS_ERRORS:
                kind = "errors"
            elif address == ADDRESS_STATUS and not write:
                kind = "status"
            else:
                return STATUS_ADDRESS_ERROR, 0
        elif space == 1:
            if low >= len(SETTINGS):
                return STATUS_ADDRESS_ERROR, 0
            kind = "settings"
        elif space in TABLE_DEPTH:
            if low >= TABLE_DEPTH[space]:
                return STATUS_ADDRESS_ERROR, 0
            kind = "table"
        else:
            return STATUS_ADDRESS_ERROR, 0
        if kind in ("settings", "table"):
            if every and not write:
                return STATUS_ADDRESS_ERROR, 0
            if not every and channel >= self.channels:
                return STATUS_ADDRESS_ERROR, 0
        targets = list(range(self.channels)) if every else [channel]

        if decision is not None and self.refused_in_reset(decision):
            return STATUS_BUSY, 0
        if self.in_syn_reset(lo, hi):
            return STATUS_BUSY, 0
        cycle = hi

        if kind == "id":
            return STATUS_DONE, ID_VALUE + self.channels
        if kind == "status":
            if decision is None:
                raise ValueError("a STATUS read needs the time of its decision")
            return STATUS_DONE, self.status_read(decision)[0]
        if kind == "errors":
            for accept in self.error_log:
                if lo - 100 <= accept <= hi + 100:
                    raise Ambiguous("ERRORS access near a malformed command")
            for cleared in self.errors_cleared:
                if lo - 100 <= cleared <= hi + 100:
                    raise Ambiguous("ERRORS access near a clk_seq reset")
            if write:
                self.errors = 0
                return STATUS_DONE, 0
            return STATUS_DONE, self.errors
        if kind == "settings":
            name = SETTINGS[low]
            if write:
                for target in targets:
                    masked = value & ((1 << SETTING_WIDTH[name]) - 1)
                    if masked == self.shadow(target, name, cycle):
                        continue
                    self.check_settings_write(target, lo, hi)
                    self.set_shadow(target, name, value, cycle)
                    self.settings_writes[target].append((lo, hi))
                    if name == "bias":
                        self.idle_changes[target].append((lo, hi))
                return STATUS_DONE, 0
            return STATUS_DONE, self.shadow(channel, name, cycle)

        margin = self.busy_margin
        states = {any(self.busy(target, t) for target in targets) for t in range(lo - margin, hi + margin + 1)}
        if states == {True, False}:
            raise Ambiguous("table access at a pulse edge: %04x %d..%d" % (address, lo, hi))
        if True in states:
            return STATUS_BUSY, 0
        if write:
            for target in targets:
                self.tables.write(target, space, low, value & ((1 << TABLE_WIDTH[space]) - 1), cycle)
                if space == TABLE_COEF:
                    self.idle_changes[target].append((lo, hi))
            return STATUS_DONE, 0
        return STATUS_DONE, self.tables.read(channel, space, low, cycle)

    def check_settings_write(self, channel, lo, hi, window=200):
        for record in self.accepted:
            if record.command.channel == channel and record.malformed is None:
                if lo - window - 10 <= record.accept <= hi + window + 10:
                    raise Ambiguous("settings write within 200 ns of an accepting edge")

    # outputs

    def finish(self, until):
        """Compute every pulse's samples and reports once all events are in."""
        self.until = until
        self.acc = []
        self.active = []
        for channel in range(self.channels):
            acc, active = self.oscillator(channel, until)
            self.acc.append(acc)
            self.active.append(active)
        for pulse in self.pulses:
            self.play(pulse)

    def oscillator(self, channel, until):
        loads = sorted(self.loads[channel], key=lambda item: item[0])
        steps = {}
        for start, step in self.steps[channel]:
            steps[start] = (steps.get(start, 0) + step) & MASK32
        zero = {name: 0 for name in SETTINGS}
        acc = [0] * (until + 1)
        active = [zero] * (until + 1)
        current = zero
        value = 0
        position = 0
        for s in range(until):
            while position < len(loads) and loads[position][0] <= s:
                load = loads[position][1]
                if load is None:
                    current = zero
                    value = 0
                else:
                    current = load
                position += 1
            acc[s] = value
            active[s] = current
            value = (value + current["ftw"] + steps.get(s, 0)) & MASK32
        acc[until] = value
        active[until] = current
        return acc, active

    def play(self, pulse):
        cmd = pulse.command
        channel = pulse.channel
        phase_a = 0
        phase_b = 0
        pulse.samples = []
        for k in range(pulse.emitted):
            s = pulse.start + k
            settings = self.active[channel][s]
            theta = (self.acc[channel][s] + (cmd.phase << 16)) & MASK32
            magnitude, negative = quarter_wave(
                theta, lambda i: self.tables.read(channel, TABLE_SINE, i, pulse.accept))
            address = envelope_address(k, cmd.base, cmd.half, cmd.flat)
            word = self.tables.read(channel, TABLE_ENVELOPE, address >> 2, pulse.accept)
            sample = (word >> (16 * (address & 3))) & 0xFFFF
            v = scaled_envelope(sample, cmd.amplitude, settings["shift"])
            t = tone(magnitude, v, negative)
            code = flux_code(settings["bias"], t,
                             lambda g: self.tables.read(channel, TABLE_COEF, g, pulse.accept))
            pulse.samples.append(code)
            e2 = (v * v) >> 16
            phase_a = (phase_a + e2 * signed(settings["ka"], 16)) & MASK32
            phase_b = (phase_b + e2 * signed(settings["kb"], 16)) & MASK32
        pulse.words = (vz_word(channel, 0, phase_a), vz_word(channel, 1, phase_b))

    def idle_code(self, channel, cycle):
        bias = self.shadow(channel, "bias", cycle)
        return inverse_curve(bias, lambda g: self.tables.read(channel, TABLE_COEF, g, cycle))

    def idle_timeline(self, channel):
        """Idle code changes as (first, settled, code); code None while the entry is unloaded."""
        timeline = []
        previous = None
        for lo, hi in sorted(self.idle_changes[channel]):
            try:
                code = self.idle_code(channel, hi)
            except UnloadedEntry:
                code = None
            if code != previous or any(r == lo for _, r in self.syn_resets):
                timeline.append((lo, hi + 64, code))
            previous = code
        return timeline

    def reports(self):
        """Report pairs in the order they leave the port, ignoring resets."""
        done = [p for p in self.pulses if p.emitted > 0]
        return sorted(done, key=lambda p: (p.end, p.channel))

    def outputs(self, channel, first, last):
        """(flux_valid, flux_code) of one channel for cycles first..last-1, idle codes at once."""
        result = []
        for s in range(first, last):
            found = None
            for pulse in self.pulses:
                if pulse.channel == channel and pulse.start <= s <= pulse.end:
                    found = (1, pulse.samples[s - pulse.start])
            result.append(found if found else (0, self.idle_code(channel, s)))
        return result
