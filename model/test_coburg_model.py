# ============================================================================
# test_coburg_model.py : unit tests of the reference model
# ============================================================================

import random
import re
from fractions import Fraction
from pathlib import Path

import pytest

import coburg_model as m

ROOT          = Path(__file__).resolve().parent.parent
PACKAGE       = ROOT / "rtl" / "common" / "me_pkg.sv"
SPECIFICATION = ROOT / "doc" / "specification.rst"
CASES         = ROOT / "tests" / "cases"
RUNS          = ("workload", "two_batch", "window_edges", "backpressure", "params_flush",
                 "reset_clk", "reset_apb", "reset_both", "framing", "full_flush",
                 "strip_restart")


def entry(dx, dy):
    return ((dy & 15) << 4) | (dx & 15)


def patterns(*entries):
    words = [entry(dx, dy) for dx, dy in entries]
    return tuple(words + [0] * (16 - len(words)))


def flat_windows(value):
    return [[[value] * 128 for _ in range(64)] for _ in range(2)]


def random_windows(seed):
    rng = random.Random(seed)
    return [[[rng.randrange(256) for _ in range(128)] for _ in range(64)] for _ in range(2)]


def random_block(seed):
    rng = random.Random(seed)
    return [[rng.randrange(256) for _ in range(8)] for _ in range(8)]


def corner(x, y=20):
    return m.Footprint(x, y, 0, 0)


def candidate(index, x0, x1=None, y0=20, y1=None):
    footprints = (corner(x0, y0), corner(x0 if x1 is None else x1, y0 if y1 is None else y1))
    return m.Candidate(index, (0, 0), (0, 0), footprints,
                       all(m.in_loaded_window(f) for f in footprints))


# ----------------------------------------------------------------------------
# Snapping
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, snapped", [
    (0, 0), (1, 1), (-1, -1), (15, 15), (-15, -15),
    (16, 16), (17, 18), (-17, -18), (18, 18), (62, 62), (63, 64), (-63, -64),
    (64, 64), (-64, -64), (65, 64), (66, 68), (-66, -68), (67, 68), (253, 252),
    (254, 256), (255, 256), (-255, -256),
    (256, 256), (-256, -256), (259, 256), (260, 264), (-260, -264), (261, 264),
    (2047, 2048), (-2048, -2048),
])
def test_snap_at_step_boundaries(value, snapped):
    assert m.snap(value) == snapped


def test_snap_matches_mask_form_and_is_idempotent():
    for value in range(-70000, 70001):
        magnitude = abs(value)
        step = 1 if magnitude < 16 else 2 if magnitude < 64 else 4 if magnitude < 256 else 8
        rounded = (magnitude + step // 2) & ~(step - 1) if step > 1 else magnitude
        assert m.snap(value) == (rounded if value >= 0 else -rounded)
        assert m.snap(m.snap(value)) == m.snap(value)


# ----------------------------------------------------------------------------
# Scaling and candidates
# ----------------------------------------------------------------------------

def test_reciprocal_matches_package():
    text = PACKAGE.read_text()
    body = re.search(r"function automatic logic \[14:0\] reciprocal.*?endfunction", text, re.S)
    assert body, "reciprocal function not found in me_pkg.sv"
    table = {int(n): int(r) for n, r in re.findall(r"5'd(\d+):\s*return 15'd(\d+);", body.group(0))}
    assert sorted(table) == list(range(1, 32))
    for n in range(1, 32):
        assert m.reciprocal(n) == table[n]
        assert m.reciprocal(n) == int(Fraction(1 << 14, n) + Fraction(1, 2))


def test_dr2_mvd1_from_snapped_mvd0():
    mvd0 = m.candidate_mvd0((17, 0), entry(0, 0))
    assert mvd0 == (18, 0)
    assert m.scale_mvd(mvd0, 1, -2) == (-36, 0)
    assert m.scale_component(17, 1, -2) == -34


def test_scaling_rounds_half_away_from_zero():
    # 3 x 5 x 5461 = 81915, and 81915 / 16384 = 4.9997
    assert m.scale_component(3, 3, 5) == 5
    # 1 x 1 x 8192 = 8192 is exactly one half
    assert m.scale_component(1, 2, 1) == 1
    assert m.scale_component(1, 2, -1) == -1
    assert m.scale_component(-1, 2, 1) == -1
    # td0 < 0 negates before snapping: 17 x 1 x 16384 -> 17 -> -17 -> -18
    assert m.scale_component(17, -1, 1) == -18


def test_dr11_centre_at_40_pel_moves_by_whole_steps():
    words = [entry(dx, 0) for dx in (-2, -1, 0, 1, 2)]
    assert [m.candidate_mvd0((320, 0), w)[0] for w in words] == [304, 312, 320, 328, 336]
    assert m.candidate_mvd0((317, 0), entry(1, 0)) == (328, 0)
    assert m.candidate_mvd0((0, 320), entry(0, -8)) == (0, 256)


def test_pattern_entry_sign():
    assert m.pattern_entry(0x8F) == (-1, -8)
    assert m.pattern_entry(0x71) == (1, 7)


# ----------------------------------------------------------------------------
# Footprints and batch windows
# ----------------------------------------------------------------------------

def test_footprint_integer_part_and_phase():
    assert m.locate((10, 20), (0, 0)) == (8, 18, 0, 0)
    assert m.locate((10, 20), (-1, 9)) == (7, 19, 14, 2)
    assert m.locate((0, 0), (-17, 17)) == (-5, 0, 14, 2)


def test_loaded_window_edges():
    assert m.in_loaded_window(corner(0, 0))
    assert m.in_loaded_window(corner(115, 51))
    assert not m.in_loaded_window(corner(-1, 0))
    assert not m.in_loaded_window(corner(116, 0))
    assert not m.in_loaded_window(corner(0, -1))
    assert not m.in_loaded_window(corner(0, 52))


def test_origin_columns_7_and_25():
    group = [candidate(0, 7), candidate(1, 25)] + [candidate(i, 10) for i in range(2, 8)]
    window = m.batch_window(group)
    assert window.origin_x == (0, 0)
    assert window.scored == (True, False) + (True,) * 6


def test_origin_16_from_seven_at_20():
    group = [candidate(0, -5)] + [candidate(i, 20, y0=20 + i) for i in range(1, 8)]
    window = m.batch_window(group)
    assert not group[0].loaded
    assert window.origin_x == (16, 16)
    assert window.origin_y == (21, 21)
    assert window.scored == (False,) + (True,) * 7


def test_starts_within_12_columns_always_fit():
    for start in range(0, 116 - 12):
        window = m.batch_window([candidate(0, start), candidate(1, start + 12)])
        assert window.scored == (True, True)
        window = m.batch_window([candidate(0, start), candidate(1, start + 13)])
        assert window.scored[1] == (start % 8 != 7)


def test_row_count_and_cap():
    assert m.batch_window([candidate(0, 8, y0=0), candidate(1, 8, y0=3)]).rows == 16
    assert m.batch_window([candidate(0, 8, y0=0), candidate(1, 8, y0=4)]).rows == 17
    window = m.batch_window([candidate(0, 8, y0=0), candidate(1, 8, y1=20, y0=0),
                             candidate(2, 8, y0=19)])
    assert window.rows == 32
    assert window.scored == (True, False, True)


def test_empty_batch():
    window = m.batch_window([candidate(i, -1) for i in range(8)])
    assert window.empty
    assert window.strips() == set()


def test_strips_touched():
    window = m.batch_window([candidate(0, 8, x1=104)])
    assert window.origin_x == (8, 104)
    assert window.strips() == {0, 1, 3}


def test_dr1_one_pel_pattern_at_double_distance():
    ring = [(dx, dy) for dy in (-4, 0, 4) for dx in (-4, 0, 4) if (dx, dy) != (0, 0)]
    registers = m.Registers(0, (0,) * 16, patterns(*ring))
    descriptor = m.Descriptor(p0=(40, 20), p1=(60, 40), centre=(24, 24), td0=1, td1=-2)
    job = m.score_job(descriptor, random_block(3), random_windows(4), registers)
    assert [c.mvd0[1] for c in job.candidates] == [16, 16, 16, 24, 24, 32, 32, 32]
    assert [c.mvd1[1] for c in job.candidates] == [-32, -32, -32, -48, -48, -64, -64, -64]
    assert job.batches[0].rows == 17
    assert all(c.scored for c in job.candidates)
    origin = job.batches[0].origin_y[1]
    assert sum(c.footprints[1].y - origin > 3 for c in job.candidates) == 3


# ----------------------------------------------------------------------------
# Interpolation, average and SATD
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("phase", range(16))
def test_filter_rows_sum_to_128(phase):
    assert len(m.FILTER[phase]) == 6
    assert sum(m.FILTER[phase]) == 128


@pytest.mark.parametrize("phase", range(1, 16))
def test_filter_phases_mirror(phase):
    # Phase 16 - p is phase p reflected about the half-pixel point.
    assert m.FILTER[16 - phase] == tuple(reversed(m.FILTER[phase]))


def test_filter_matches_specification():
    text = SPECIFICATION.read_text()
    section = text[text.index("2.6 Interpolation"):text.index("2.7 Compound")]
    rows = re.findall(r"^(\d+)((?:\s+-?\d+){6})\s*$", section, re.M)
    table = {int(phase): tuple(int(t) for t in taps.split()) for phase, taps in rows}
    assert sorted(table) == list(range(16))
    assert tuple(table[p] for p in range(16)) == m.FILTER


def test_phases_are_even():
    for position in range(0, 128, 9):
        for mvd in range(-300, 300):
            assert m.locate((position, 0), (mvd, mvd)).phase_x % 2 == 0


def test_phase_zero_gives_rounded_average():
    windows = random_windows(5)
    for x0, y0, x1, y1 in ((0, 0, 115, 51), (17, 33, 4, 9), (60, 12, 61, 13)):
        v0 = m.interpolate(windows[0], m.Footprint(x0, y0, 0, 0))
        v1 = m.interpolate(windows[1], m.Footprint(x1, y1, 0, 0))
        average = m.compound_average(v0, v1)
        for y in range(8):
            for x in range(8):
                a = windows[0][y0 + 2 + y][x0 + 2 + x]
                b = windows[1][y1 + 2 + y][x1 + 2 + x]
                assert v0[y][x] == 16 * a
                assert average[y][x] == (a + b + 1) // 2


def test_half_phase_by_hand():
    window = [[0] * 128 for _ in range(64)]
    window[2][4] = 100
    h = m.horizontal_pass(window, m.Footprint(0, 0, 8, 0))
    # column 4 is tap 2 for x = 2 and tap 3 for x = 1: (76 x 100 + 4) >> 3 = 950
    assert h[2][1] == 950 and h[2][2] == 950
    # tap 1 (-14) for x = 3: (-1400 + 4) >> 3 = -175
    assert h[2][3] == -175
    v = m.vertical_pass(h, 0)
    assert v[0][1] == 950


def test_hadamard_order_and_satd_by_hand():
    for u in range(8):
        for w in range(8):
            assert sum(m.HADAMARD[u][i] * m.HADAMARD[w][i] for i in range(8)) == (8 if u == w else 0)
    zero = [[0] * 8 for _ in range(8)]
    assert m.satd(zero, zero) == 0
    impulse = [[0] * 8 for _ in range(8)]
    impulse[0][0] = 1
    # every coefficient is +-1, so (64 + 2) >> 2
    assert m.satd(impulse, zero) == 16
    # a flat residual of 3 gives one coefficient of 192
    assert m.satd([[3] * 8 for _ in range(8)], zero) == 48


# ----------------------------------------------------------------------------
# Rate, cost and selection
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("mvd0, klass", [
    ((0, 0), 0), ((1, 0), 1), ((0, -1), 1), ((1, 1), 2), ((3, 0), 2), ((-2, -2), 3),
    ((7, 0), 3), ((8, 0), 4), ((-100, 28), 8), ((16383, 0), 14), ((16383, 1), 15),
    ((40000, 0), 15),
])
def test_rate_class(mvd0, klass):
    assert m.rate_class(mvd0) == klass


def test_rate_term_rounding():
    assert m.rate_term(1, 31) == 0
    assert m.rate_term(1, 32) == 1
    assert m.rate_term(64, 7) == 7
    assert m.rate_term(4095, 255) == 16316
    assert m.candidate_cost(100, 64, tuple(range(16)), (8, 0)) == 104


def tie_registers(*entries):
    return m.Registers(64, tuple(range(0, 160, 10)), patterns(*entries))


def test_tie_goes_to_lower_index_within_batch():
    registers = tie_registers((1, 0), (0, 1), (-1, 0), (1, 1), (2, 0), (0, 2), (3, 0), (0, 3))
    descriptor = m.Descriptor(p0=(40, 20), p1=(40, 20))
    job = m.score_job(descriptor, [[50] * 8 for _ in range(8)], flat_windows(50), registers)
    assert [c.satd for c in job.candidates] == [0] * 8
    assert [c.cost for c in job.candidates[:4]] == [10, 10, 10, 20]
    assert job.result.index == 0 and job.result.cost == 10


def test_tie_across_batches_goes_to_first_batch():
    batch0 = [(1, 0), (2, 0), (3, 0), (0, 0), (4, 0), (5, 0), (6, 0), (7, 0)]
    batch1 = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 0), (4, 4), (5, 5), (6, 6)]
    descriptor = m.Descriptor(p0=(40, 20), p1=(40, 20), batches=2, tag=9)
    job = m.score_job(descriptor, [[50] * 8 for _ in range(8)], flat_windows(50),
                      tie_registers(*(batch0 + batch1)))
    assert [c.index for c in job.candidates if c.cost == 0] == [3, 8, 12]
    assert job.result == m.Result(9, m.STATUS_SCORED, 3, (0, 0), 0, 0)


def test_later_batch_wins_when_strictly_cheaper():
    batch0 = [(1, 0)] * 8
    batch1 = [(2, 0)] * 4 + [(0, 0)] + [(3, 0)] * 3
    descriptor = m.Descriptor(p0=(40, 20), p1=(40, 20), batches=2)
    job = m.score_job(descriptor, [[50] * 8 for _ in range(8)], flat_windows(50),
                      tie_registers(*(batch0 + batch1)))
    assert job.result.index == 12 and job.result.cost == 0


def test_status_none_at_row_zero():
    descriptor = m.Descriptor(p0=(40, 0), p1=(40, 30), tag=5)
    job = m.score_job(descriptor, random_block(1), random_windows(2), tie_registers((0, 0)))
    assert job.result.status == m.STATUS_NONE
    assert job.batches[0].empty
    assert job.word == 5 | (1 << 4) | (0xFFFF << 48)


@pytest.mark.parametrize("changes", [
    {"td0": 0}, {"td1": 0}, {"td0": -32}, {"td1": -32}, {"batches": 0}, {"batches": 3},
])
def test_status_invalid(changes):
    descriptor = m.replace(m.Descriptor(p0=(40, 20), p1=(40, 20), tag=12, release=True), **changes)
    job = m.score_job(descriptor, random_block(1), random_windows(2), tie_registers((0, 0)))
    assert job.word == 12 | (2 << 4) | (0xFFFF << 48)
    assert job.candidates == []
    assert m.Descriptor.unpack(descriptor.pack()) == descriptor


def test_out_of_window_never_wins():
    rates = (20, 0, 10) + (0,) * 13
    registers = m.Registers(64, rates, patterns((0, 0), (-8, 0), (0, -8), (7, 0), (4, 0), (3, 0)))
    descriptor = m.Descriptor(p0=(2, 2), p1=(117, 30), td0=1, td1=2)
    job = m.score_job(descriptor, [[50] * 8 for _ in range(8)], flat_windows(50), registers)
    assert [c.loaded for c in job.candidates[:6]] == [True, False, False, False, False, True]
    assert [c.footprints[1].x for c in job.candidates[3:6]] == [116, 116, 115]
    assert job.result.index == 5 and job.result.cost == 10


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

def test_descriptor_fields_by_hand():
    descriptor = m.Descriptor(p0=(127, 63), p1=(1, 2), centre=(-1, 5), td0=-3, td1=31,
                              batches=2, tag=0xA, release=True)
    word = descriptor.pack()
    assert word & 0x7F == 127
    assert (word >> 7) & 0x3F == 63
    assert (word >> 13) & 0x7F == 1
    assert (word >> 20) & 0x3F == 2
    assert (word >> 26) & 0xFFF == 0xFFF
    assert (word >> 38) & 0xFFF == 5
    assert (word >> 50) & 0x3F == 0x3D
    assert (word >> 56) & 0x3F == 31
    assert (word >> 62) & 0x3 == 2
    assert (word >> 64) & 0xF == 0xA
    assert (word >> 68) == 1
    assert m.Descriptor.unpack(word) == descriptor


def test_source_beat_layout():
    block = [[8 * y + x for x in range(8)] for y in range(8)]
    beats = m.pack_source(block)
    assert beats[0] & 0xFF == 0
    assert (beats[0] >> 64) & 0xFF == 8
    assert (beats[3] >> 120) & 0xFF == 63
    assert m.unpack_source(beats) == block


def test_result_fields_by_hand():
    result = m.Result(tag=3, status=0, index=11, mvd0=(-2, 5), satd=0x7FFF, cost=0x1234)
    word = result.word
    assert word == 3 | (11 << 6) | (0xFFE << 10) | (5 << 22) | (0x7FFF << 33) | (0x1234 << 48)
    assert m.Result.unpack(word) == result


def test_context_c1_fields():
    registers = m.Registers(0xABC, tuple(range(16)), patterns((1, -1)))
    descriptor = m.Descriptor(p0=(40, 20), p1=(41, 22), td0=2, td1=-3)
    candidates, batches = m.plan_job(descriptor, registers.pattern)
    word = m.pack_context_c1(descriptor, candidates, batches[0], registers)
    assert m.to_signed(word, 13) == 1 and m.to_signed(word >> 13, 13) == -1
    assert (word >> 208) & 0x7F == 40
    assert m.to_signed(word >> 240, 6) == -3
    assert (word >> 246) & 0x7F == batches[0].origin_x[0]
    assert (word >> 272) & 0x3F == 16
    assert (word >> 278) & 0xFFF == 0xABC
    assert (word >> (290 + 8 * 15)) & 0xFF == 15
    assert word >> 418 == 0xFF


# ----------------------------------------------------------------------------
# Numeric ranges of the datapath
# ----------------------------------------------------------------------------

def horizontal_extremes(phase):
    taps = m.FILTER[phase]
    low = sum(255 * t for t in taps if t < 0)
    high = sum(255 * t for t in taps if t > 0)
    return (low + 4) >> 3, (high + 4) >> 3


def test_interpolation_ranges():
    h_low = min(horizontal_extremes(p)[0] for p in range(16))
    h_high = max(horizontal_extremes(p)[1] for p in range(16))
    assert (h_low, h_high) == (-892, 4973)
    assert -(1 << 13) <= h_low and h_high < (1 << 13)

    sums = []
    for phase_x in range(16):
        low, high = horizontal_extremes(phase_x)
        for taps in m.FILTER:
            sums.append(sum(t * (high if t > 0 else low) for t in taps))
            sums.append(sum(t * (low if t > 0 else high) for t in taps))
    assert (min(sums), max(sums)) == (-278396, 800764)
    assert -(1 << 20) <= min(sums) and max(sums) < (1 << 20)
    assert max(sums) >= (1 << 19)
    assert ((min(sums) + 64) >> 7, (max(sums) + 64) >> 7) == (-2175, 6256)


def extreme_window(high_rows):
    high = [255, 0, 255, 255, 0, 255]
    low = [255 - pixel for pixel in high]
    window = [[0] * 128 for _ in range(64)]
    for y in range(6):
        window[y][:6] = high if y in high_rows else low
    return window


def test_interpolation_extremes_are_reached():
    top = m.Footprint(0, 0, 6, 6)
    h = m.horizontal_pass(extreme_window({0, 2, 3, 5}), top)
    assert [h[y][0] for y in range(6)] == [4973, -892, 4973, 4973, -892, 4973]
    assert m.vertical_pass(h, 6)[0][0] == (800764 + 64) >> 7 == 6256
    h = m.horizontal_pass(extreme_window({1, 4}), top)
    assert m.vertical_pass(h, 6)[0][0] == (-278396 + 64) >> 7 == -2175


def test_satd_and_cost_bounds():
    source = [[255 if m.HADAMARD[y][x] > 0 else 0 for x in range(8)] for y in range(8)]
    average = [[0 if m.HADAMARD[y][x] > 0 else 255 for x in range(8)] for y in range(8)]
    residual = [[s - a for s, a in zip(rs, ra)] for rs, ra in zip(source, average)]
    rows = m.hadamard_rows(residual)
    coefficients = m.hadamard_2d(residual)
    assert max(abs(c) for row in rows for c in row) == 2040
    assert sum(abs(c) for row in coefficients for c in row) == 130560
    assert m.satd(source, average) == 32640
    assert 32640 < (1 << 15)

    rng = random.Random(7)
    for _ in range(2000):
        block = [[rng.choice((-255, 255, rng.randrange(-255, 256))) for _ in range(8)] for _ in range(8)]
        coefficients = m.hadamard_2d(block)
        assert max(abs(c) for row in coefficients for c in row) <= 64 * 255
        assert sum(abs(c) for row in coefficients for c in row) <= 130560

    assert 32640 + m.rate_term(4095, 255) == 48956


def test_vector_ranges():
    values = [m.candidate_component(c, e) for c in range(-2048, 2048) for e in range(-8, 8)]
    assert (min(values), max(values)) == (-2112, 2104)
    assert -(1 << 12) <= min(values) and max(values) < (1 << 12)
    assert 2112 * 31 * m.reciprocal(1) < (1 << 31)
    scaled = [m.scale_component(v, td0, td1) for v in (-2112, 2104) for td0 in (1, -1)
              for td1 in (31, -31)]
    assert (min(scaled), max(scaled)) == (-65472, 65472)
    assert max(abs(v) for v in scaled) < (1 << 17)


def test_winning_vector_fits_result_fields():
    # A scored footprint starts at 0 to 115 (x) and 0 to 51 (y) from any block position.
    x_values = [8 * (sx + 2 - p) + r for p in range(128) for sx in (0, 115) for r in (0, 7)]
    y_values = [8 * (sy + 2 - p) + r for p in range(64) for sy in (0, 51) for r in (0, 7)]
    assert -2048 <= min(x_values) and max(x_values) < 2048
    assert -1024 <= min(y_values) and max(y_values) < 1024


# ----------------------------------------------------------------------------
# Stream level engine
# ----------------------------------------------------------------------------

def fill_records(fill, value_of):
    records = []
    for beat in range(128):
        window, row = divmod(beat, 64)
        pixels = [value_of(fill, window, row, x) for x in range(32)]
        records.append(m.Record(m.REF_BEAT, int(beat == 0), m.pack_pixels(pixels)))
    return records


def fill_value(fill, window, row, x):
    return (40 * fill + 20 * window + row + x) & 0xFF


def job_records(descriptor, block):
    records = [m.Record(m.CTL_JOB, 1, descriptor.pack())]
    return records + [m.Record(m.CTL_JOB, 0, beat) for beat in m.pack_source(block)]


def write(address, data):
    return m.Record(m.CTL_WRITE, 0, (address << 32) | data)


def read(address):
    return m.Record(m.CTL_READ, 0, address << 32)


def test_logical_strip_holds_fill_after_releases():
    engine = m.CoburgEngine()
    for fill in range(4):
        for record in fill_records(fill, fill_value):
            engine.ref_beat(record.arg, record.data)
    assert not engine.ref_ready()

    block = [[0] * 8 for _ in range(8)]
    released = m.Descriptor(p0=(40, 20), p1=(40, 20), release=True)
    far = m.Descriptor(p0=(110, 20), p1=(40, 20))
    for record in job_records(released, block) + job_records(far, block):
        engine.job_beat(record.arg, record.data)
    assert [job.base for job in engine.queue] == [0, 1]
    assert engine.score_ready()
    assert len(engine.results) == 1
    assert engine.ref_ready() and engine.queue[0].fills() == [2, 4]

    for record in fill_records(4, fill_value):
        engine.ref_beat(record.arg, record.data)
    assert engine.score_ready() and len(engine.results) == 2
    windows = engine.logical_windows(1)
    assert windows[0][5][0] == fill_value(1, 0, 5, 0)
    assert windows[1][7][32 * 3 + 4] == fill_value(4, 1, 7, 4)
    assert engine.fills[4][64 + 7][4] == fill_value(4, 1, 7, 4)


def test_reference_framing_errors():
    engine = m.CoburgEngine()
    records = fill_records(0, fill_value)
    for record in records[:10]:
        engine.ref_beat(0, record.data)
    assert engine.ref_errors == 0 and engine.fill_count == 0
    for record in records[:20] + records:
        engine.ref_beat(record.arg, record.data)
    assert engine.ref_errors == 1 and engine.fill_count == 1
    assert engine.fills[0][0][0] == fill_value(0, 0, 0, 0)
    for record in records[1:6] + fill_records(1, fill_value):
        engine.ref_beat(record.arg, record.data)
    assert engine.ref_errors == 2 and engine.fill_count == 2


@pytest.mark.parametrize("cut", [1, 40, 64, 80, 127])
def test_restart_beat_is_beat_0(cut):
    engine = m.CoburgEngine()
    records = fill_records(0, fill_value)
    stale = m.pack_pixels([0xEE] * 32)
    engine.ref_beat(1, stale)
    for record in records[1:cut]:
        engine.ref_beat(0, stale)
    for record in records:
        engine.ref_beat(record.arg, record.data)
    assert engine.ref_errors == 1 and engine.fill_count == 1
    assert engine.fills[0] == [m.unpack_pixels(record.data, 32) for record in records]


def test_job_framing_errors():
    engine = m.CoburgEngine()
    block = [[1] * 8 for _ in range(8)]
    records = job_records(m.Descriptor(p0=(40, 20), p1=(40, 20), tag=1), block)
    for record in records[2:]:
        engine.job_beat(record.arg, record.data)
    assert engine.job_errors == 0
    for record in records[:3] + records:
        engine.job_beat(record.arg, record.data)
    assert engine.job_errors == 1 and len(engine.queue) == 1
    for record in records[1:4] + records:
        engine.job_beat(record.arg, record.data)
    assert engine.job_errors == 2 and len(engine.queue) == 2


def test_error_counters_saturate_on_every_path():
    engine = m.CoburgEngine()
    engine.ref_errors = engine.job_errors = 254
    records = fill_records(0, fill_value)
    for record in records[:3]:
        engine.ref_beat(1, record.data)
    assert engine.ref_errors == 255
    engine.ref_errors = 254
    for record in records:
        engine.ref_beat(record.arg, record.data)
    for _ in range(3):
        engine.ref_beat(0, 0)
        engine.ref_beat(1, 0)
        for record in records[1:]:
            engine.ref_beat(0, record.data)
    assert engine.ref_errors == 255

    block = [[1] * 8 for _ in range(8)]
    records = job_records(m.Descriptor(p0=(40, 20), p1=(40, 20)), block)
    for _ in range(3):
        engine.job_beat(1, records[0].data)
    assert engine.job_errors == 255
    engine.job_errors = 254
    for _ in range(3):
        for record in records + records[1:2]:
            engine.job_beat(record.arg, record.data)
    assert engine.job_errors == 255


def test_register_map():
    engine = m.CoburgEngine()
    assert engine.read(m.ID) == (0x434D4531, 0)
    assert engine.read(m.ID | 3) == (0x434D4531, 0)
    assert engine.read(m.CTRL) == (0, 0)
    assert engine.read(0x010) == (0, 1)
    assert engine.read(0x0C0) == (0, 1)
    assert engine.read(m.STATUS) == (1 << 16, 0)
    assert engine.write_kind(m.ID, 0) == "error"
    assert engine.write_kind(m.STATUS, 0) == "error"
    assert engine.write_kind(m.CTRL, 0) == "immediate"
    assert engine.write_kind(m.CTRL, 1) == "drain"
    engine.land_write(m.LAMBDA, 0xFFFFFFFF)
    engine.land_write(m.RATE + 60, 0x1FF)
    engine.land_write(m.PATTERN + 4, 0xABCD)
    assert engine.read(m.LAMBDA) == (0xFFF, 0)
    assert engine.read(m.RATE + 60) == (0xFF, 0)
    assert engine.read(m.PATTERN + 4) == (0xCD, 0)


def simple_run(body, fills=4):
    reference = [r for f in range(fills) for r in fill_records(f, fill_value)]
    control = body + [m.Record(m.OP_END)]
    outcomes = [m.run_streams(control, reference + [m.Record(m.OP_END)], eager)
                for eager in (True, False)]
    assert outcomes[0].results == outcomes[1].results
    assert outcomes[0].expected == outcomes[1].expected
    return outcomes[0]


def test_write_orders_against_jobs():
    block = [[60] * 8 for _ in range(8)]
    descriptor = m.Descriptor(p0=(40, 20), p1=(40, 20), centre=(8, 0))
    body = ([write(m.RATE + 4 * 4, 64)] + job_records(descriptor, block)
            + [write(m.LAMBDA, 64)] + job_records(descriptor, block)
            + job_records(descriptor, block)[:1] + [write(m.LAMBDA, 128)]
            + job_records(descriptor, block)[1:] + job_records(descriptor, block)
            + [read(m.LAMBDA)])
    outcome = simple_run(body)
    costs = [m.Result.unpack(r.data).cost - m.Result.unpack(r.data).satd
             for r in outcome.results if r.op == m.RES_RESULT]
    assert costs == [0, 64, 64, 128]
    assert outcome.expected[len(body) - 1] == (128, 0)


def test_flush_restarts_fill_numbering():
    block = [[0] * 8 for _ in range(8)]
    descriptor = m.Descriptor(p0=(8, 20), p1=(8, 20), release=True)
    reference = fill_records(0, fill_value) + fill_records(1, fill_value)[:40]
    reference += [m.Record(m.REF_SYNC, 1), m.Record(m.REF_FLUSH, 0, 1)]
    reference += fill_records(7, fill_value) + [m.Record(m.OP_END)]
    control = job_records(descriptor, block) + [m.Record(m.CTL_WAIT, 1), write(m.CTRL, 1)]
    control += job_records(descriptor, block) + [read(m.STATUS), m.Record(m.OP_END)]
    for eager in (True, False):
        outcome = m.run_streams(control, reference, eager)
        first, second = outcome.engine.job_log
        assert first[0].base == 0 and second[0].base == 0
        assert outcome.expected[len(control) - 2] == (1 << 16, 0)
        assert outcome.engine.fill_count == 1 and outcome.engine.fills[0][0][0] == fill_value(7, 0, 0, 0)


def test_missing_fill_is_a_deadlock():
    block = [[0] * 8 for _ in range(8)]
    far = m.Descriptor(p0=(110, 20), p1=(110, 20))
    with pytest.raises(m.DeadlockError):
        simple_run(job_records(far, block) + [read(m.STATUS)], fills=3)


def test_reset_counts_held_results():
    block = [[60] * 8 for _ in range(8)]
    descriptor = m.Descriptor(p0=(40, 20), p1=(40, 20))
    reference = [r for f in range(4) for r in fill_records(f, fill_value)]
    reference += [m.Record(m.REF_MARK, 1), m.Record(m.OP_END)]
    jobs = [r for _ in range(m.HELD_JOBS) for r in job_records(descriptor, block)]
    control = [m.Record(m.CTL_HOLD, 1)] + jobs + [m.Record(m.CTL_RESET, m.RESET_CLK, 8 << 16)]
    outcome = simple_run(control[:-1] + [m.Record(m.CTL_HOLD, 0)])
    assert outcome.held == {}
    for eager in (True, False):
        outcome = m.run_streams(control + [m.Record(m.OP_END)], reference, eager)
        assert outcome.held == {len(control) - 1: (m.QUEUE_ENTRIES, 1)}
        assert [r.op for r in outcome.results] == [m.RES_RESULT] * m.HELD_JOBS + [m.RES_MARK, m.OP_END]
    with pytest.raises(m.DeadlockError, match="job beat while res_ready is held"):
        simple_run(control[:-1] + job_records(descriptor, block)[:1])


def test_timing_dependent_status_is_detected():
    reference = fill_records(0, fill_value) + [m.Record(m.REF_BEAT, 0, 0), m.Record(m.OP_END)]
    control = [read(m.STATUS), m.Record(m.OP_END)]
    eager = m.run_streams(control, reference, True)
    lazy = m.run_streams(control, reference, False)
    assert eager.expected != lazy.expected


# ----------------------------------------------------------------------------
# Committed vector files
# ----------------------------------------------------------------------------

def load(run, kind):
    lines = (CASES / f"{run}.{kind}.hex").read_text().splitlines()
    assert lines[0].startswith(f"// generated by model/gen_vectors.py, run {run}, seed ")
    parse = m.parse_result if kind == "res" else m.parse_wide
    width = 18 if kind == "res" else 68
    assert all(len(line) == width for line in lines[1:])
    records = [parse(line) for line in lines[1:]]
    assert records[-1].op == m.OP_END
    return records


@pytest.mark.parametrize("run", RUNS)
def test_vectors_match_model(run):
    control, reference, results = (load(run, kind) for kind in ("ctl", "ref", "res"))
    outcome = m.run_streams(control, reference)
    assert outcome.results == results
    for index, (value, error) in outcome.expected.items():
        record = control[index]
        assert record.arg & 1 == error
        if record.op == m.CTL_READ:
            assert record.data & 0xFFFFFFFF == value
    for index, record in enumerate(control):
        if record.op == m.CTL_RESET:
            held = ((record.data >> 32) & 0xFF, (record.data >> 40) & 0xFF)
            assert held == outcome.held.get(index, (0, 0))
