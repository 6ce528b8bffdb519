import math
import pathlib
import random
import shutil
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import addax_model as model  # noqa: E402
import gen_tables  # noqa: E402

CASES = ROOT / "tests" / "cases"
# the pairing cases of a field without a correlated segment use segments of
# ten symbols, which the model rejects, so their bench checks properties alone
PROPERTY_CASES = ("fault_skip", "fault_skip_l16")
CASE_FOLDERS = sorted(p.parent.name for p in CASES.glob("*/config.hex")
                      if p.parent.name not in PROPERTY_CASES)


def test_rhu_rounds_half_up():
    assert model.rhu(5, 1) == 3
    assert model.rhu(-5, 1) == -2
    assert model.rhu(3, 1) == 2
    assert model.rhu(-3, 1) == -1
    assert model.rhu(-6, 2) == -1
    assert model.rhu(-7, 2) == -2
    assert model.rhu((1 << 14) * 1234 + (1 << 13), 14) == 1235
    assert model.rhu(-(1 << 14) * 1234 - (1 << 13), 14) == -1234


def test_saturation_limits():
    assert model.sat(1 << 31, 32) == (1 << 31) - 1
    assert model.sat(-(1 << 31) - 1, 32) == -(1 << 31)
    assert model.sat(-(1 << 31), 32) == -(1 << 31)
    assert model.satu(1 << 16, 16) == 0xFFFF
    assert model.satu(-1, 16) == 0
    assert model.satu(rhu_of_largest_power(), 31) == (1 << 31) - 1


def rhu_of_largest_power():
    return model.rhu(2 * (1 << 31) ** 2, 32)


def test_isqrt_is_exact_floor():
    generator = random.Random(5)
    values = [0, 1, 2, 3, 4, (1 << 63) - 1, 1 << 63, 2 * (1 << 31) ** 2]
    values += [generator.getrandbits(64) for _ in range(2000)]
    for value in values:
        root = model.isqrt(value)
        assert root * root <= value < (root + 1) * (root + 1)


def phase_error(x, y):
    expected = math.atan2(y, x) / (2 * math.pi) * 65536
    return abs((model.cordic_phase(x, y) - expected + 32768) % 65536 - 32768)


def test_cordic_against_atan2():
    generator = random.Random(7)
    corners = [(1 << 31) - 1, -(1 << 31)]
    large = [(x, y) for x in corners for y in corners]
    large += [(generator.randint(-(1 << 31), (1 << 31) - 1),
               generator.randint(-(1 << 31), (1 << 31) - 1)) for _ in range(5000)]
    assert max(phase_error(x, y) for x, y in large) <= 4

    # the shifts lose the last steps on small vectors
    small = [(1000, 0), (-1000, 0), (0, 1000), (0, -1000), (-1000, -1), (-600, 800)]
    assert max(phase_error(x, y) for x, y in small) <= 16


def single_path_profile(lag, fraction, amplitude=1 << 28, turns=0.3):
    """Noise-free profile of one path at lag + fraction / 16, rounded to integers."""
    profile_i = []
    profile_q = []
    for n in range(model.LAGS):
        value = amplitude * gen_tables.pulse(n - lag - fraction / 16)
        profile_i.append(round(value * math.cos(2 * math.pi * turns)))
        profile_q.append(round(value * math.sin(2 * math.pi * turns)))
    return profile_i, profile_q


def test_fraction_of_a_single_path_is_exact():
    amplitude = 1 << 28
    lag = 200
    profiles = {fraction: single_path_profile(lag, fraction, amplitude)
                for fraction in range(-8, 9)}
    found = {}
    for fraction, (profile_i, profile_q) in profiles.items():
        echoes = model.pursuit(profile_i, profile_q, 0, 511, 0)
        first = echoes[0]
        near = [model.isqrt(echo.power) for echo in echoes[1:]
                if abs(echo.delay16 - first.delay16) <= 64]
        found[fraction] = (first.delay16, max(near, default=0) * 10 <= amplitude)

    # the delay alone, because at -8 lags 199 and 200 tie and 199 takes +8
    assert found == {fraction: (16 * (lag - model.LAG_OFFSET) + fraction, True)
                     for fraction in profiles}

    for fraction, (profile_i, profile_q) in profiles.items():
        assert model.estimate_fraction(profile_i, profile_q, lag) == fraction


def test_fraction_ties_and_bank_edges():
    peak = 1 << 20
    neighbour = 9 * peak // 10
    zero = [0] * model.LAGS
    assert model.estimate_fraction(zero, zero, 100) == 0

    # equal neighbours give equal costs to -f and +f
    bank_i = [0] * model.LAGS
    bank_i[99:102] = [neighbour, peak, neighbour]
    assert model.estimate_fraction(bank_i, zero, 100) == -7

    # residues saturate at 32 bits before they are squared
    bank_i = [0] * model.LAGS
    bank_i[99:102] = [(1 << 31) - 1, -(1 << 31), (1 << 31) - 1]
    assert model.estimate_fraction(bank_i, zero, 100) == -8

    # a neighbour beyond the bank does not count
    bank_i = [0] * model.LAGS
    bank_i[0:2] = [peak, peak]
    bank_i[511] = 1 << 30
    assert model.estimate_fraction(bank_i, zero, 0) == 8
    bank_i = [0] * model.LAGS
    bank_i[510:512] = [peak, peak]
    bank_i[0] = 1 << 30
    assert model.estimate_fraction(bank_i, zero, 511) == -8

    # a larger neighbour outside the lag window
    bank_i = [0] * model.LAGS
    bank_i[29:31] = [2 * peak, peak]
    echo = model.pursuit(bank_i, zero, 30, 511, 1)[0]
    assert (echo.lag, echo.fraction) == (30, -8)


def test_peak_ties_go_to_lower_lag():
    profile_i = [0] * model.LAGS
    profile_q = [0] * model.LAGS
    profile_i[300], profile_q[300] = 3, 4
    profile_i[200], profile_q[200] = -4, 3
    profile_i[100], profile_q[100] = 0, -5
    echoes = model.pursuit(profile_i, profile_q, 0, 511, 1)
    assert [echo.lag for echo in echoes] == [100, 200, 300]
    window = model.pursuit(profile_i, profile_q, 150, 511, 1)
    assert [echo.lag for echo in window] == [200, 300]
    assert model.pursuit(profile_i, profile_q, 300, 299, 0) == []


def test_threshold_compares_below():
    profile_i = [0] * model.LAGS
    profile_q = [0] * model.LAGS
    profile_i[50] = 1000
    assert len(model.pursuit(profile_i, profile_q, 0, 511, 1000 * 1000)) == 1
    assert model.pursuit(profile_i, profile_q, 0, 511, 1000 * 1000 + 1) == []


def test_subtraction_clears_peak_and_saturates():
    largest = (1 << 31) - 1
    profile_i = [0] * model.LAGS
    profile_q = [0] * model.LAGS
    profile_i[10] = largest
    profile_i[11] = -largest
    echo = model.pursuit(profile_i, profile_q, 0, 511, 1)[0]
    assert (echo.lag, echo.fraction, echo.delay16) == (10, -4, 16 * (10 - 43) - 4)

    bank_i = list(profile_i)
    bank_q = list(profile_q)
    written = model.subtract_kernel(bank_i, bank_q, 10, 8, largest, 0)
    assert written == list(range(6, 15))
    assert bank_i[10] == 0
    assert bank_i[11] == -(1 << 31)
    assert bank_i[12] == -model.rhu(largest * -5327, 14)

    edge_i = [7] * model.LAGS
    edge_q = [0] * model.LAGS
    assert model.subtract_kernel(edge_i, edge_q, 2, 0, 7, 0) == list(range(0, 7))


def test_kernel_rom_matches_table():
    table = gen_tables.kernel_table()
    assert gen_tables.read_rom(gen_tables.ROM_PATH) == table
    assert all(table[(fraction, 0)] == 16384 for fraction in range(-8, 9))
    assert all(table[(0, tap)] == 0 for tap in range(-4, 5) if tap)


def test_pn_sequences_match_the_standard():
    pn511 = "".join(str(bit) for bit in model.PN511)
    pn63 = "".join(str(bit) for bit in model.PN63)
    assert pn511[:64] == "0000000101111111110010101010111001100110100010001001111000011101"
    assert pn511[-31:] == "0000011011000000100100000001110"
    assert pn63 == "111001001011011101100110101011111100000100001100010100111101000"


def test_pn_sequences_are_maximal_length():
    assert sum(model.PN511) == 256
    assert sum(model.PN63) == 32
    assert model.PN511[0] == 0 and model.PN63[0] == 1


def test_segment_schedule_follows_lane_count():
    assert (model.passes(64), model.segment_step(64)) == (8, 1)
    assert (model.passes(47), model.segment_step(47)) == (11, 1)
    assert (model.passes(46), model.segment_step(46)) == (12, 2)
    assert (model.passes(24), model.segment_step(24)) == (22, 2)
    assert (model.passes(23), model.segment_step(23)) == (23, 2)
    assert (model.passes(16), model.segment_step(16)) == (32, 3)
    assert [m for m in range(313) if model.correlated(m, 16)][-1] == 309
    assert [m for m in range(313) if model.correlated(m, 24)][-1] == 310


def test_correlation_matches_direct_sum():
    generator = np.random.default_rng(3)
    samples = generator.integers(-2048, 2048, 3000)
    reference = generator.integers(-7, 8, model.SEGMENT_SYMBOLS)
    start = 100
    result = model.correlate(samples, start, reference)
    for lag in (0, 1, 42, 43, 300, 511):
        direct = sum(int(samples[start + n + lag - 43]) * int(reference[n])
                     for n in range(model.SEGMENT_SYMBOLS))
        assert result[lag] == direct


def test_profile_saturates_at_32_bits():
    segments = 190
    words = [model.encode_symbol(0, 0, 3)] * 100
    for m in range(segments + 1):
        for n in range(model.SEGMENT_SYMBOLS):
            field_sync = n == 0 and m in (0, segments)
            words.append(model.encode_symbol(2047, -2048, 7, n == 0, field_sync))
    stream = model.decode_stream(words)
    field = model.split_fields(stream)[0]
    model.accumulate_field(stream, field, 64)
    assert len(field.correlated_segments) == segments
    assert int(field.profile_i[100]) == (1 << 31) - 1
    assert int(field.profile_q[100]) == -(1 << 31)


def test_stream_too_short_is_rejected():
    words = [model.encode_symbol(0, 0, 3)] * 100
    for m in range(2):
        for n in range(model.SEGMENT_SYMBOLS):
            words.append(model.encode_symbol(1, 1, 3, n == 0, n == 0))
    with pytest.raises(model.ModelError):
        model.run(words[:-model.SEGMENT_SYMBOLS + 400], model.Config())


def test_records_and_history_layout():
    echo = model.Echo(lag=40, fraction=-3, delay16=16 * -3 - 3, i=-70000, q=90000,
                      power=70000 ** 2 + 90000 ** 2)
    tracker = model.Tracker(track_gate=16)
    first = tracker.process([echo])[0]
    second = tracker.process([echo])[0]
    assert (first.track, first.paired, second.track, second.paired) == (0, False, 0, True)
    assert second.doppler == 0
    beats = model.record_beats(second)
    flags = [(first, last) for first, last, _ in beats]
    assert flags == [(True, False)] + [(False, False)] * 4 + [(False, True)]
    assert beats[0][2] == 0 << 20 | 0 << 15 | 1 << 8 | 1 << 5
    assert beats[3][2] == (-51 & 0xFFFF) << 16 | second.amplitude
    assert beats[5][2] == model.rhu(echo.power, 32)
    entry = tracker.history[32]
    assert entry & 0xFFFF == second.amplitude
    assert (entry >> 16) & 0x3FFF == -51 & 0x3FFF
    assert (entry >> 56) & 0xF == 0b0011
    assert tracker.history[33] == 0
    assert tracker.field_count == 4


def test_skipped_field_empties_tracks():
    echo = model.Echo(40, 0, -48, 5000, 0, 5000 ** 2)
    tracker = model.Tracker(track_gate=16)
    tracker.process([echo])
    item = tracker.process([echo], contiguous=False)[0]
    assert (item.track, item.paired) == (1, False)


def single_path_words(field_segments, turns_per_field=0.05, gain=100.0, tails=None):
    """Noise-free stream of one path at delay 0 whose phase advances from field to field.

    tails maps a field index to a count of words without any sync after its segments.
    """
    tails = tails or {}
    generator = random.Random(9)
    levels = [-7, -5, -3, -1, 1, 3, 5, 7]
    words = []

    def append(segment, flags, turns):
        rotation = complex(math.cos(2 * math.pi * turns), math.sin(2 * math.pi * turns))
        for n, level in enumerate(segment):
            sample = gain * level * rotation
            words.append(model.encode_symbol(round(sample.real), round(sample.imag),
                                             (level + 7) // 2, n == 0 and flags[0],
                                             n == 0 and flags[1], flags[2]))

    append([generator.choice(levels) for _ in range(100)], (False, False, False), 0)
    for index, segments in enumerate(field_segments + [1]):
        odd = index % 2 == 1
        for m in range(segments):
            segment = [generator.choice(levels) for _ in range(model.SEGMENT_SYMBOLS)]
            if m == 0:
                segment[4:704] = model.field_sync_reference(odd)[4:704]
            segment[0:4] = [5, -5, -5, 5]
            if index == len(field_segments):
                segment = segment[:540]
            append(segment, (True, m == 0, odd), index * turns_per_field)
        if tails.get(index):
            append([generator.choice(levels) for _ in range(tails[index])],
                   (False, False, odd), index * turns_per_field)
    return words


def test_field_after_a_lost_field_sync_or_no_pursuit_starts_afresh(monkeypatch):
    config = model.Config(threshold=10 ** 12, track_gate=16, lanes=64)

    # a field sync 470 segments after its predecessor's follows it, and one more does not
    for segments, follows in ((470, True), (471, False)):
        result = model.run(single_path_words([2, segments, 2]), config)
        assert [len(field.segment_starts) for field in result.fields] == [2, segments, 2]
        last = result.tracked[2]
        assert last and last[0].echo.delay16 == 0
        assert last[0].paired == follows
        if not follows:
            assert all(not item.paired and item.doppler == 0 for item in last)

    # the bound counts words, so a field period without any sync word counts too
    for tail, follows in ((model.FOLLOW_WORDS - 2 * 832, True),
                          (model.FOLLOW_WORDS - 2 * 832 + 1, False)):
        result = model.run(single_path_words([2, 2, 2], tails={1: tail}), config)
        assert [len(field.segment_starts) for field in result.fields] == [2, 2, 2]
        assert result.fields[1].end - result.fields[1].start == 2 * 832 + tail
        last = result.tracked[2]
        assert last and last[0].echo.delay16 == 0
        assert last[0].paired == follows
        if not follows:
            assert all(not item.paired and item.doppler == 0 for item in last)

    # a field without a correlated segment gives nothing and breaks the pairing
    accumulate = model.accumulate_field

    def drop_second_field(stream, field, lanes):
        if field.index == 1:
            return field
        return accumulate(stream, field, lanes)

    words = single_path_words([2, 2, 2])
    paired = model.run(words, config)
    assert paired.tracked[2][0].paired and paired.tracked[2][0].doppler != 0
    monkeypatch.setattr(model, "accumulate_field", drop_second_field)
    result = model.run(words, config)
    assert [field.index for field in result.fields] == [0, 2]
    assert len(result.records) == sum(map(len, result.tracked)) * model.BEATS_PER_RECORD
    last = result.tracked[1]
    assert last and all(not item.paired and item.doppler == 0 for item in last)
    assert all(item.field == 1 for item in last)
    entries = [model.history_entry(item) for item in last]
    assert result.history[32:64] == entries + [0] * (32 - len(entries))
    assert result.history[64:96] == [0] * 32


def seconds_after_pulses(flag_offset, release):
    """Two writes of SECONDS_NEXT, the second's pending flag flag_offset edges after a pulse."""
    timebase = model.Timebase(release)
    pulse_edges = (100, 140, 180)
    write_edges = {10: 0x4000, 100 + flag_offset - 1: 0x5000}
    seen = []
    for edge in range(200):
        pulse = edge in pulse_edges
        timebase.edge(pulse, write_edges.get(edge))
        if pulse:
            seen.append(timebase.seconds)
    assert timebase.time_valid and not timebase.load_pending
    return seen


def test_seconds_load_meeting_a_pulse():
    expected = {
        -2: [0x5000, 0x5001, 0x5002],
        -1: [0x5000, 0x5001, 0x5002],
        0: [0x5000, 0x5001, 0x5002],
        1: [0x4000, 0x5000, 0x5001],
        2: [0x4000, 0x5000, 0x5001],
    }
    for offset, seconds in expected.items():
        assert seconds_after_pulses(offset, "1.1") == seconds


def test_release_1_0_differs_only_with_the_flag_at_the_pulse():
    for offset in (-2, -1, 1, 2):
        assert seconds_after_pulses(offset, "1.0") == seconds_after_pulses(offset, "1.1")
    assert seconds_after_pulses(0, "1.0") == [0x5000, 0x5000, 0x5001]


def test_single_write_at_a_pulse_waits_for_the_next():
    timebase = model.Timebase()
    seen = []
    for edge in range(100):
        pulse = edge in (40, 80)
        timebase.edge(pulse, 0x7000 if edge == 39 else None)
        if pulse:
            seen.append((timebase.seconds, timebase.load_pending, timebase.cycles))
    assert seen == [(1, True, 0), (0x7000, False, 0)]
    assert timebase.cycles == 19


def pps_seen_trace(edges):
    """pps_seen after each edge, from a timebase that saw one pulse at edge 0.

    Each edge is a dict of Timebase.edge arguments.
    """
    timebase = model.Timebase()
    timebase.edge(pulse=True)
    assert timebase.pps_seen
    trace = []
    for arguments in edges:
        timebase.edge(**arguments)
        trace.append(timebase.pps_seen)
    return trace, timebase


def test_pulse_sets_pps_seen():
    timebase = model.Timebase()
    for _ in range(50):
        timebase.edge()
    assert not timebase.pps_seen and timebase.status == 0
    timebase.edge(pulse=True)
    assert timebase.pps_seen and timebase.status == 0b1000
    timebase.edge(pulse=True)
    assert timebase.pps_seen


def test_pps_seen_is_sticky():
    edges = [{}] * 200
    edges += [{"status": 0x7}, {"status": 0xFFFF_FFF7}, {"write": 0x1234}, {"status": 0}]
    trace, timebase = pps_seen_trace(edges)
    assert all(trace)
    assert timebase.status == 0b1100


def test_write_one_clears_pps_seen():
    trace, timebase = pps_seen_trace([{}, {"status": 0x8}, {}, {"pulse": True}, {"status": 0xF}])
    assert trace == [True, False, False, True, False]
    assert timebase.status == 0


def test_pulse_wins_over_clear():
    trace, _ = pps_seen_trace([{"pulse": True, "status": 0x8}, {}, {"status": 0x8},
                               {"pulse": True, "status": 0xFFFF_FFFF}])
    assert trace == [True, True, False, True]


def test_reset_clears_pps_seen():
    trace, timebase = pps_seen_trace([{}, {"in_reset": True}, {}, {}])
    assert trace == [True, False, False, False]
    assert timebase.status == 0 and timebase.cycles == 2


def test_pulse_in_reset_is_not_recorded():
    edges = [{"in_reset": True}, {"pulse": True, "in_reset": True}, {"in_reset": True}, {}, {}]
    edges += [{"pulse": True}]
    trace, timebase = pps_seen_trace(edges)
    assert trace == [False, False, False, False, False, True]
    assert timebase.seconds == 1 and timebase.cycles == 0


@pytest.mark.parametrize("name", CASE_FOLDERS)
def test_case_files_match_model(name):
    _, failures = model.check_case(CASES / name)
    assert failures == []


@pytest.mark.parametrize("name", PROPERTY_CASES)
def test_property_cases_are_rejected_by_model(name):
    assert not (CASES / name / "records.hex").exists()
    with pytest.raises(model.ModelError, match="symbols long"):
        model.check_case(CASES / name)


def test_case_check_fails_on_corrupted_records(tmp_path):
    assert CASE_FOLDERS, "no case folders found"
    folder = tmp_path / "case"
    shutil.copytree(CASES / "workload", folder)
    lines = (folder / "records.hex").read_text().splitlines()
    lines[4] = f"{int(lines[4], 16) ^ 1:09x}"
    (folder / "records.hex").write_text("\n".join(lines) + "\n")
    _, failures = model.check_case(folder)
    assert failures == ["records.hex differs"]
