#!/usr/bin/env python3
import argparse
import dataclasses
import math
import pathlib
import sys

import numpy as np

from gen_tables import kernel_table

SEGMENT_SYMBOLS = 832
LAGS = 512
LAG_OFFSET = 43
FIELD_SEGMENTS = 313
FOLLOW_WORDS = 470 * 832
CYCLES_PER_SEGMENT = 9660
ECHOES_PER_FIELD = 32
HISTORY_SLOTS = 32
HISTORY_ENTRIES = HISTORY_SLOTS * ECHOES_PER_FIELD
BEATS_PER_RECORD = 6
CORDIC_WIDTH = 35
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

KERNEL = kernel_table()


class ModelError(Exception):
    pass


# arithmetic

def rhu(value, bits):
    """Round half up, dropping the given number of fractional bits."""
    if bits <= 0:
        raise ModelError(f"rhu needs a positive bit count, got {bits}")
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def satu(value, width):
    return max(0, min((1 << width) - 1, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def isqrt(value):
    if value < 0:
        raise ModelError(f"isqrt of negative value {value}")
    return math.isqrt(value)


def cordic_phase(x, y):
    """Phase of (x, y) in units of 2**-16 turn, as the tracker computes it."""
    limit = 1 << (CORDIC_WIDTH - 1)
    if x < 0:
        x, y, z = -x, -y, 32768
    else:
        z = 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        if not (-limit <= x < limit and -limit <= y < limit):
            raise ModelError(f"cordic leaves {CORDIC_WIDTH} bits at step {step}")
    return z % 65536


# reference sequences

def shift_register_bits(width, taps, state, count):
    bits = []
    for _ in range(count):
        bits.append((state >> (width - 1)) & 1)
        new_bit = 0
        for tap in taps:
            new_bit ^= (state >> tap) & 1
        state = ((state << 1) | new_bit) & ((1 << width) - 1)
    return bits


PN511 = shift_register_bits(9, (8, 7, 5, 4, 2, 1), 0b000000010, 511)
PN63 = shift_register_bits(6, (5, 4), 0b111001, 63)


def field_sync_reference(odd):
    reference = [0] * SEGMENT_SYMBOLS
    for k, bit in enumerate(PN511):
        reference[4 + k] = 5 if bit else -5
    for k, bit in enumerate(PN63):
        level = 5 if bit else -5
        reference[515 + k] = level
        reference[578 + k] = -level if odd else level
        reference[641 + k] = level
    return reference


# scheduling

def passes(lanes):
    return -(-LAGS // lanes)


def segment_step(lanes):
    return -(-SEGMENT_SYMBOLS * passes(lanes) // CYCLES_PER_SEGMENT)


def correlated(segment, lanes):
    step = segment_step(lanes)
    return segment % step == 0 and segment + step <= FIELD_SEGMENTS


def last_symbol_read(start, lanes):
    """Last symbol that the final pass of a segment reads, masked lanes included."""
    last_pass_lag = (passes(lanes) - 1) * lanes
    return start + SEGMENT_SYMBOLS - 1 + last_pass_lag + lanes - 1 - LAG_OFFSET


# stream

@dataclasses.dataclass
class Stream:
    i: np.ndarray
    q: np.ndarray
    decision: np.ndarray
    seg_sync: np.ndarray
    field_sync: np.ndarray
    field_odd: np.ndarray

    def __len__(self):
        return len(self.i)


def decode_stream(words):
    words = np.asarray(words, dtype=np.int64)
    if np.any(words >> 30):
        raise ModelError("stream word with bits 31:30 set")

    def signed12(field):
        return np.where(field >= 2048, field - 4096, field)

    return Stream(
        i=signed12(words & 0xFFF),
        q=signed12((words >> 12) & 0xFFF),
        decision=(words >> 24) & 0x7,
        seg_sync=((words >> 27) & 1).astype(bool),
        field_sync=((words >> 28) & 1).astype(bool),
        field_odd=((words >> 29) & 1).astype(bool),
    )


def encode_symbol(i, q, decision, seg_sync=False, field_sync=False, field_odd=False):
    return ((i & 0xFFF) | ((q & 0xFFF) << 12) | ((decision & 0x7) << 24)
            | (int(seg_sync) << 27) | (int(field_sync) << 28) | (int(field_odd) << 29))


# correlation and profile

def correlate(samples, start, reference):
    """C(L) for L = 0..511 of the segment at start, exact in int64."""
    first = start - LAG_OFFSET
    span = samples[first:first + SEGMENT_SYMBOLS + LAGS - 1]
    if first < 0 or len(span) != SEGMENT_SYMBOLS + LAGS - 1:
        raise ModelError(f"segment at {start} reads outside the stream")
    windows = np.lib.stride_tricks.sliding_window_view(span, SEGMENT_SYMBOLS)
    result = windows @ np.asarray(reference, dtype=np.int64)
    if np.any(result >= 1 << 24) or np.any(result < -(1 << 24)):
        raise ModelError(f"lane sum of segment at {start} exceeds 25 bits")
    return result


def segment_reference(stream, start, segment, odd):
    if segment == 0:
        return field_sync_reference(odd)
    return 2 * stream.decision[start:start + SEGMENT_SYMBOLS] - 7


@dataclasses.dataclass
class Field:
    index: int
    start: int
    odd: bool
    segment_starts: list
    correlated_segments: list
    end: int = 0
    profile_i: np.ndarray = None
    profile_q: np.ndarray = None


def split_fields(stream):
    """Fields closed by a later field sync, with their segment starts and end.

    A segment longer than 832 symbols follows a missing segment sync; a shorter
    one needs cycle timing, which the model does not have.
    """
    seg_starts = np.flatnonzero(stream.seg_sync).tolist()
    field_starts = [s for s in seg_starts if stream.field_sync[s]]
    fields = []
    for index, (start, end) in enumerate(zip(field_starts, field_starts[1:])):
        segments = [s for s in seg_starts if start <= s < end]
        for first, second in zip(segments, segments[1:] + [end]):
            if second - first < SEGMENT_SYMBOLS:
                raise ModelError(f"segment at {first} is {second - first} symbols long")
        fields.append(Field(index, start, bool(stream.field_odd[start]), segments, [], end))
    return fields


def accumulate_field(stream, field, lanes):
    profile_i = profile_q = None
    for m, start in enumerate(field.segment_starts):
        if not correlated(m, lanes):
            continue
        if last_symbol_read(start, lanes) >= len(stream):
            raise ModelError(f"stream ends before the last pass of the segment at {start}")
        reference = segment_reference(stream, start, m, field.odd)
        c_i = correlate(stream.i, start, reference)
        c_q = correlate(stream.q, start, reference)
        if profile_i is None:
            profile_i, profile_q = c_i, c_q
        else:
            profile_i = np.clip(profile_i + c_i, -(1 << 31), (1 << 31) - 1)
            profile_q = np.clip(profile_q + c_q, -(1 << 31), (1 << 31) - 1)
        field.correlated_segments.append(m)
    field.profile_i = profile_i
    field.profile_q = profile_q
    return field


# pursuit

@dataclasses.dataclass
class Echo:
    lag: int
    fraction: int
    delay16: int
    i: int
    q: int
    power: int


FRACTION_ORDER = [0] + [sign * step for step in range(1, 9) for sign in (-1, 1)]


def estimate_fraction(bank_i, bank_q, lag, kernel=KERNEL):
    """Fractional delay in sixteenths whose kernel leaves the least power beside the peak."""
    peak_i = bank_i[lag]
    peak_q = bank_q[lag]
    neighbours = [tap for tap in (-1, 1) if 0 <= lag + tap < LAGS]
    chosen = None
    lowest = None
    for fraction in FRACTION_ORDER:
        cost = 0
        for tap in neighbours:
            coefficient = kernel[(fraction, tap)]
            residue_i = sat(bank_i[lag + tap] - rhu(peak_i * coefficient, 14), 32)
            residue_q = sat(bank_q[lag + tap] - rhu(peak_q * coefficient, 14), 32)
            cost += residue_i * residue_i + residue_q * residue_q

        # ties keep the earlier candidate, the smaller |f| and then the negative one
        if lowest is None or cost < lowest:
            chosen = fraction
            lowest = cost
    return chosen


def subtract_kernel(bank_i, bank_q, lag, fraction, peak_i, peak_q, kernel=KERNEL):
    """Subtract the scaled kernel around lag in place and return the lags written."""
    written = []
    for tap in range(-4, 5):
        target = lag + tap
        if 0 <= target < LAGS:
            coefficient = kernel[(fraction, tap)]
            bank_i[target] = sat(bank_i[target] - rhu(peak_i * coefficient, 14), 32)
            bank_q[target] = sat(bank_q[target] - rhu(peak_q * coefficient, 14), 32)
            written.append(target)
    return written


def pursuit(profile_i, profile_q, lag_lo, lag_hi, threshold, kernel=KERNEL):
    bank_i = [int(v) for v in profile_i]
    bank_q = [int(v) for v in profile_q]
    power = [a * a + b * b for a, b in zip(bank_i, bank_q)]
    echoes = []

    for _ in range(ECHOES_PER_FIELD):
        if lag_lo > lag_hi:
            break

        # peak search, ties to the lower lag
        lag = lag_lo
        for candidate in range(lag_lo + 1, lag_hi + 1):
            if power[candidate] > power[lag]:
                lag = candidate
        peak = power[lag]
        if peak < threshold:
            break

        fraction = estimate_fraction(bank_i, bank_q, lag, kernel)
        peak_i = bank_i[lag]
        peak_q = bank_q[lag]

        for target in subtract_kernel(bank_i, bank_q, lag, fraction, peak_i, peak_q, kernel):
            power[target] = bank_i[target] ** 2 + bank_q[target] ** 2

        delay16 = 16 * (lag - LAG_OFFSET) + fraction
        echoes.append(Echo(lag, fraction, delay16, peak_i, peak_q, peak))
    return echoes


# tracker, history and records

@dataclasses.dataclass
class TrackedEcho:
    echo: Echo
    index: int
    field: int
    amplitude: int
    phase: int
    track: int
    doppler: int
    paired: bool
    overrun: bool


def history_entry(tracked):
    if tracked is None:
        return 0
    return (tracked.amplitude
            | (tracked.echo.delay16 & 0x3FFF) << 16
            | (tracked.doppler & 0xFFFF) << 32
            | tracked.track << 48
            | 1 << 56
            | int(tracked.paired) << 57
            | int(tracked.overrun) << 58)


def record_beats(tracked, slot=0, seconds=0, cycles=0, time_valid=False):
    """Six (first, last, data) beats of one record."""
    beat0 = ((slot & 0xF) << 28 | tracked.track << 20 | tracked.index << 15
             | (tracked.field % 128) << 8 | int(time_valid) << 7
             | int(tracked.overrun) << 6 | int(tracked.paired) << 5)
    beat3 = (tracked.echo.delay16 & 0xFFFF) << 16 | tracked.amplitude
    beat4 = (tracked.doppler & 0xFFFF) << 16 | tracked.phase
    beat5 = satu(rhu(tracked.echo.power, 32), 31)
    data = [beat0, seconds & 0xFFFFFFFF, cycles & 0x7FFFFFF, beat3, beat4, beat5]
    return [(n == 0, n == BEATS_PER_RECORD - 1, value) for n, value in enumerate(data)]


class Tracker:
    def __init__(self, track_gate):
        self.track_gate = track_gate
        self.previous = []
        self.next_track = 0
        self.fields = 0
        self.field_count = 0
        self.history = [0] * HISTORY_ENTRIES

    def process(self, echoes, overrun=False, contiguous=True):
        if not contiguous:
            self.previous = []
        claimed = [False] * len(self.previous)
        field = self.fields
        tracked_echoes = []

        for index, echo in enumerate(echoes):
            amplitude = satu(rhu(isqrt(echo.power), 15), 16)
            phase = cordic_phase(echo.i, echo.q)

            # nearest unclaimed track, ties to the lower entry
            nearest = None
            for j, (delay16, _, _) in enumerate(self.previous):
                if claimed[j]:
                    continue
                distance = abs(echo.delay16 - delay16)
                if nearest is None or distance < nearest[1]:
                    nearest = (j, distance)

            if nearest is not None and nearest[1] <= self.track_gate:
                claimed[nearest[0]] = True
                _, previous_phase, track = self.previous[nearest[0]]
                doppler = to_signed(phase - previous_phase, 16)
                paired = True
            else:
                track = self.next_track
                self.next_track = (self.next_track + 1) % 256
                doppler = 0
                paired = False
            tracked_echoes.append(TrackedEcho(echo, index, field, amplitude, phase,
                                              track, doppler, paired, overrun))

        self.previous = [(t.echo.delay16, t.phase, t.track) for t in tracked_echoes]

        # history slot, every entry written
        self.field_count += 1
        slot = field % HISTORY_SLOTS
        for e in range(ECHOES_PER_FIELD):
            entry = tracked_echoes[e] if e < len(tracked_echoes) else None
            self.history[slot * ECHOES_PER_FIELD + e] = history_entry(entry)
        self.field_count += 1

        self.fields += 1
        return tracked_echoes


# timebase

CYCLES_MAX = (1 << 27) - 1


class Timebase:
    """Seconds, cycle count, time-valid bit, pending load and pulse seen, one core edge at a time."""

    def __init__(self, release="1.1"):
        if release not in ("1.0", "1.1"):
            raise ModelError(f"unknown release {release}")
        self.release = release
        self.reset()

    def reset(self):
        self.seconds = 0
        self.cycles = 0
        self.time_valid = False
        self.load_pending = False
        self.seconds_next = 0
        self.flag = False
        self.pps_seen = False

    @property
    def status(self):
        """STATUS bits 3 to 1 as read, with bit 0 clear because the model has no overrun."""
        return int(self.pps_seen) << 3 | int(self.load_pending) << 2 | int(self.time_valid) << 1

    def edge(self, pulse=False, write=None, status=None, in_reset=False):
        """One edge: pulse is tb_pps_in as sampled, write a SECONDS_NEXT value set at this edge,
        status a value written to STATUS at this edge, in_reset an edge with the core in reset.

        The pending flag of a write rises one edge after SECONDS_NEXT changes. An edge in
        reset leaves every register at its reset value, so its pulse is not recorded.
        """
        if in_reset:
            self.reset()
            return

        if pulse:
            self.cycles = 0
            if self.load_pending:
                self.seconds = self.seconds_next
                self.time_valid = True
            else:
                self.seconds = (self.seconds + 1) % (1 << 32)
            # a pulse that takes a pending load clears it from release 1.1 on
            if self.release == "1.0":
                self.load_pending = self.flag
            else:
                self.load_pending = self.flag and not self.load_pending
        else:
            self.cycles = min(self.cycles + 1, CYCLES_MAX)
            if self.flag:
                self.load_pending = True
        self.flag = write is not None
        if write is not None:
            self.seconds_next = write & 0xFFFFFFFF

        # a pulse wins over a clear of bit 3 at the same edge
        if pulse:
            self.pps_seen = True
        elif status is not None and status & 0x8:
            self.pps_seen = False


# whole case

@dataclasses.dataclass
class Config:
    lag_lo: int = 0
    lag_hi: int = LAGS - 1
    threshold: int = 0
    track_gate: int = 16
    lanes: int = 64

    @property
    def lag_window(self):
        return self.lag_lo | self.lag_hi << 16


@dataclasses.dataclass
class Result:
    fields: list
    echoes: list
    tracked: list
    records: list
    history: list


def run(words, config):
    if not 16 <= config.lanes <= 96:
        raise ModelError(f"LANES {config.lanes} outside 16 to 96")
    if not (0 <= config.lag_lo < LAGS and 0 <= config.lag_hi < LAGS):
        raise ModelError("lag window outside 0 to 511")

    stream = decode_stream(words)
    fields = [accumulate_field(stream, field, config.lanes) for field in split_fields(stream)]
    return track_fields(fields, config)


def track_fields(fields, config):
    """Pursuit and tracker over the closed fields that have a correlated segment."""
    tracker = Tracker(config.track_gate)
    pursued = []
    all_echoes = []
    all_tracked = []
    records = []
    follows = True

    for field in fields:
        if not field.correlated_segments:
            follows = False
            continue

        echoes = pursuit(field.profile_i, field.profile_q, config.lag_lo, config.lag_hi,
                         config.threshold)
        tracked = tracker.process(echoes, contiguous=follows)
        pursued.append(field)
        all_echoes.append(echoes)
        all_tracked.append(tracked)
        for item in tracked:
            records.extend(record_beats(item))

        # a field sync more than 470 segment lengths after this one, counted in
        # words whether or not they carry a sync, is taken to follow a lost one
        follows = field.end - field.start <= FOLLOW_WORDS
    return Result(pursued, all_echoes, all_tracked, records, tracker.history)


# case files

def read_hex(path):
    values = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def read_config(path):
    values = read_hex(path)
    if len(values) != 8:
        raise ModelError(f"{path} holds {len(values)} values, not 8")
    lag_window, threshold_lo, threshold_hi, track_gate, symbols, records, fields, lanes = values
    config = Config(lag_window & 0x1FF, (lag_window >> 16) & 0x1FF,
                    threshold_lo | threshold_hi << 32, track_gate & 0x3FFF, lanes)
    return config, symbols, records, fields


def record_lines(records):
    return [f"{int(first) << 33 | int(last) << 32 | data:09x}" for first, last, data in records]


def history_lines(history):
    return [f"{entry:016x}" for entry in history]


def profile_lines(field):
    lines = [f"// field {field.index}"]
    for value_i, value_q in zip(field.profile_i, field.profile_q):
        lines.append(f"{int(value_q) & 0xFFFFFFFF:08x}{int(value_i) & 0xFFFFFFFF:08x}")
    return lines


def check_case(folder, lanes=None, profiles=None):
    folder = pathlib.Path(folder)
    config, symbols, record_count, field_count = read_config(folder / "config.hex")
    if lanes is not None:
        config.lanes = lanes
    words = read_hex(folder / "stream.hex")
    result = run(words, config)

    if profiles:
        lines = []
        for field in result.fields:
            lines += profile_lines(field)
        pathlib.Path(profiles).write_text("\n".join(lines) + "\n")

    failures = []
    expected_records = [line.lower() for line in
                        (f"{v:09x}" for v in read_hex(folder / "records.hex"))]
    if len(words) != symbols:
        failures.append(f"stream holds {len(words)} symbols, config says {symbols}")
    if len(result.records) // BEATS_PER_RECORD != record_count:
        failures.append(f"{len(result.records) // BEATS_PER_RECORD} records, "
                        f"config says {record_count}")
    if len(result.fields) != field_count:
        failures.append(f"{len(result.fields)} fields, config says {field_count}")
    if record_lines(result.records) != expected_records:
        failures.append("records.hex differs")
    if history_lines(result.history) != [f"{v:016x}" for v in read_hex(folder / "history.hex")]:
        failures.append("history.hex differs")
    return result, failures


def main():
    parser = argparse.ArgumentParser(description="run the reference model on a case folder")
    parser.add_argument("case", help="case folder under tests/cases")
    parser.add_argument("--lanes", type=int, help="override LANES of config.hex")
    parser.add_argument("--profiles", help="write each field's profile as bank words to this file")
    arguments = parser.parse_args()

    result, failures = check_case(arguments.case, arguments.lanes, arguments.profiles)
    for field, echoes in zip(result.fields, result.echoes):
        print(f"field {field.index}: segments {len(field.segment_starts)}, "
              f"correlated {field.correlated_segments}, echoes {len(echoes)}")
    for failure in failures:
        print(f"MISMATCH {failure}")
    if failures:
        sys.exit(1)
    print(f"{arguments.case}: {len(result.records) // BEATS_PER_RECORD} records match")


if __name__ == "__main__":
    main()
