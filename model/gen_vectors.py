#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py : bench vector files for every testbench run
# ============================================================================

import random
import re
import sys
from dataclasses import replace
from pathlib import Path

import coburg_model as m

ROOT  = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FRAME_FILLS = 16
TILE        = 16
MIN_RESET   = 8

# Clk cycles from the last job beat to rst_n when results are held
HELD_RESET_DELAY = 400

# Reference beat offered in the cycle after the previous transfer
REF_PROMPT = 0x02


# ----------------------------------------------------------------------------
# Picture content
# ----------------------------------------------------------------------------

def make_frame(rng, columns):
    frame = [[0] * columns for _ in range(m.WINDOW_ROWS)]
    for top in range(0, m.WINDOW_ROWS, TILE):
        for left in range(0, columns, TILE):
            kind = rng.random()
            base = rng.randrange(256)
            slope_x = rng.uniform(-3, 3)
            slope_y = rng.uniform(-3, 3)
            for y in range(top, top + TILE):
                for x in range(left, left + TILE):
                    if kind < 0.5:
                        value = rng.randrange(256)
                    elif kind < 0.8:
                        value = round(base + slope_x * (x - left) + slope_y * (y - top))
                    else:
                        value = base
                    frame[y][x] = min(255, max(0, value))
    return frame


def source_near(rng, frame, x, y, style):
    if style == "flat":
        value = rng.randrange(256)
        return [[value] * 8 for _ in range(8)]
    if style == "random":
        return [[rng.randrange(256) for _ in range(8)] for _ in range(8)]
    noise = 0 if style == "copy" else 6
    return [[min(255, max(0, frame[y + j][x + i] + rng.randint(-noise, noise)))
             for i in range(8)] for j in range(8)]


def entry(dx, dy):
    return ((dy & 15) << 4) | (dx & 15)


def pattern_words(entries):
    words = [entry(dx, dy) for dx, dy in entries]
    return words + [0] * (16 - len(words))


# ----------------------------------------------------------------------------
# Run builder
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.control = []
        self.reference = []
        self.tag = 0
        self.syncs = 0
        self.resets = 0
        self.flushes = 0
        self.accesses = 0
        self.registers = m.Registers()
        self.new_epoch()

    def new_epoch(self):
        columns = m.STRIP_COLUMNS * FRAME_FILLS
        self.frames = [make_frame(self.rng, columns) for _ in (0, 1)]
        self.fills_sent = 0
        self.releases = 0

    # Reference stream

    def send_fill(self, beats=m.STRIP_BEATS, prompt=False):
        left = m.STRIP_COLUMNS * self.fills_sent
        for beat in range(beats):
            window, row = divmod(beat, m.WINDOW_ROWS)
            pixels = self.frames[window][row][left:left + m.STRIP_COLUMNS]
            flags = int(beat == 0) | (REF_PROMPT if prompt and beat == 0 else 0)
            self.reference.append(m.Record(m.REF_BEAT, flags, m.pack_pixels(pixels)))
        if beats == m.STRIP_BEATS:
            self.fills_sent += 1

    # A strip started with a beat 0 of other data and restarted after cut beats
    def send_restarted_fill(self, cut, first_value=0):
        self.reference.append(m.Record(m.REF_BEAT, 1, m.pack_pixels([first_value] * m.STRIP_COLUMNS)))
        self.raw_beats([0] * (cut - 1))
        self.send_fill()

    def top_up(self):
        while self.fills_sent < self.releases + m.STRIPS:
            self.send_fill()

    def raw_beats(self, firsts):
        for first in firsts:
            pixels = [self.rng.randrange(256) for _ in range(m.STRIP_COLUMNS)]
            self.reference.append(m.Record(m.REF_BEAT, first, m.pack_pixels(pixels)))

    def sync(self):
        self.syncs += 1
        self.reference.append(m.Record(m.REF_SYNC, self.syncs))
        return self.syncs

    def wait(self, point):
        self.control.append(m.Record(m.CTL_WAIT, point))

    # Registers

    def write(self, address, data):
        self.control.append(m.Record(m.CTL_WRITE, 0, (address << 32) | (data & 0xFFFFFFFF)))
        self.accesses += 1
        self.registers = m.write_register(self.registers, address, data)

    def read(self, address):
        self.control.append(m.Record(m.CTL_READ, 0, address << 32))
        self.accesses += 1

    def program(self, lambda_value, rates, patterns):
        self.write(m.LAMBDA, lambda_value)
        for n, rate in enumerate(rates):
            self.write(m.RATE + 4 * n, rate)
        # Entries that already hold their value are not written again
        for n, word in enumerate(patterns):
            if self.registers.pattern[n] != word:
                self.write(m.PATTERN + 4 * n, word)

    def random_program(self, patterns, lambda_value=None, rate_count=16):
        rates = sorted(self.rng.randrange(256) for _ in range(rate_count))
        if lambda_value is None:
            lambda_value = self.rng.randrange(16, 200)
        self.program(lambda_value, rates, patterns)
        self.read(m.ID)
        self.read(m.LAMBDA)
        self.read(m.RATE + 4 * self.rng.randrange(rate_count))
        self.read(m.PATTERN + 4 * self.rng.randrange(len(patterns)))

    def flush(self, partial_beats=0, streaming=False):
        if partial_beats:
            self.send_fill(partial_beats)
        self.write(m.CTRL, 1)
        self.flushes += 1
        if not streaming:
            self.reference.append(m.Record(m.REF_FLUSH, 0, self.flushes))
        self.new_epoch()

    # Jobs

    def descriptor(self, p0, p1, centre=(0, 0), td0=1, td1=-1, batches=1, release=False):
        self.tag = (self.tag + 1) & 15
        return m.Descriptor(p0, p1, centre, td0, td1, batches, self.tag, release)

    def plan(self, descriptor):
        if not descriptor.is_valid():
            return [], []
        return m.plan_job(descriptor, self.registers.pattern)

    def fits(self, descriptor, strips):
        _, batches = self.plan(descriptor)
        touched = set()
        for window in batches:
            touched |= window.strips()
        return touched <= set(strips)

    def logical_windows(self):
        left = m.STRIP_COLUMNS * self.releases
        return [[row[left:left + m.WINDOW_COLUMNS] for row in frame] for frame in self.frames]

    def prediction(self, descriptor, index, footprints=None):
        if footprints is None:
            candidates, _ = self.plan(descriptor)
            footprints = candidates[index].footprints
        windows = self.logical_windows()
        return m.compound_average(*(m.interpolate(windows[k], footprints[k]) for k in (0, 1)))

    def job(self, descriptor, style=None, beats=5, completed=True, block=None):
        if style is None:
            style = self.rng.choice(("near", "near", "copy", "flat", "random"))
        x = m.STRIP_COLUMNS * self.releases + descriptor.p0[0]
        x = min(max(x, 0), m.STRIP_COLUMNS * FRAME_FILLS - 8)
        y = min(descriptor.p0[1], m.WINDOW_ROWS - 8)
        if block is None:
            block = source_near(self.rng, self.frames[0], x, y, style)
        records = [m.Record(m.CTL_JOB, 1, descriptor.pack())]
        records += [m.Record(m.CTL_JOB, 0, beat) for beat in m.pack_source(block)]
        self.control.extend(records[:beats])
        if completed and descriptor.release:
            self.releases += 1
        return records[beats:]

    def random_job(self, strips=(0, 1, 2, 3), release=False, batches=1, centre_limit=15,
                   ratio=None, style=None):
        descriptor = self.pick_job(strips, release, batches, centre_limit, ratio)
        self.job(descriptor, style)
        return descriptor

    def pick_job(self, strips=(0, 1, 2, 3), release=False, batches=1, centre_limit=15,
                 ratio=None):
        for _ in range(1000):
            # Distances over their whole range, so that every bit of the
            # scaler's operands moves; centres up to 5 pel now and then, so
            # that the second and third snapping steps are reached
            td0 = self.rng.choice([n for n in range(-31, 32) if n])
            td1 = -td0 if ratio is None else ratio * td0
            if not 1 <= abs(td1) <= 31:
                continue
            limit = self.rng.choice([centre_limit, 3 * centre_limit])
            centre = (self.rng.randint(-limit, limit),
                      self.rng.randint(-limit, limit))
            low = m.STRIP_COLUMNS * min(strips) + 4
            high = m.STRIP_COLUMNS * (max(strips) + 1) - 10
            p0 = (self.rng.randint(low, high), self.rng.randint(4, 50))
            p1 = (self.rng.randint(low, high), self.rng.randint(4, 50))
            descriptor = self.descriptor(p0, p1, centre, td0, td1, batches, release)
            candidates, _ = self.plan(descriptor)
            if self.fits(descriptor, strips) and any(c.scored for c in candidates):
                return descriptor
        raise RuntimeError(f"{self.name}: no job fits strips {strips}")

    # Segments and bench controls

    def reset(self, kind, delay, length=MIN_RESET):
        self.control.append(m.Record(m.CTL_RESET, kind, (length << 16) | delay))
        self.resets += 1
        self.reference.append(m.Record(m.REF_MARK, self.resets))
        if kind != m.RESET_APB:
            self.registers = m.Registers()
            self.new_epoch()
        if kind == m.RESET_BOTH:
            self.accesses = 0

    def hold(self, on):
        self.control.append(m.Record(m.CTL_HOLD, int(on)))

    def cancel(self, address, data, before, length=MIN_RESET):
        word = (length << 48) | (before << 44) | (address << 32) | data
        self.control.append(m.Record(m.CTL_CANCEL, 0, word))

    # Output

    def finish(self):
        self.control.append(m.Record(m.OP_END))
        self.reference.append(m.Record(m.OP_END))
        eager = m.run_streams(self.control, self.reference, eager=True)
        lazy = m.run_streams(self.control, self.reference, eager=False)
        if (eager.results != lazy.results or eager.expected != lazy.expected
                or eager.held != lazy.held):
            raise RuntimeError(f"{self.name}: expectations depend on stream timing")

        for index, (value, error) in eager.expected.items():
            record = self.control[index]
            if record.op == m.CTL_READ:
                self.control[index] = record._replace(arg=error, data=record.data | value)
            else:
                self.control[index] = record._replace(arg=error)
        for index, (waiting, intake) in eager.held.items():
            record = self.control[index]
            self.control[index] = record._replace(data=record.data | (intake << 40) | (waiting << 32))

        self.outcome = eager
        header = f"// generated by model/gen_vectors.py, run {self.name}, seed {self.seed}; do not edit\n"
        files = {
            "ctl": [m.format_wide(r) for r in self.control],
            "ref": [m.format_wide(r) for r in self.reference],
            "res": [m.format_result(r) for r in eager.results],
        }
        for kind, lines in files.items():
            path = CASES / f"{self.name}.{kind}.hex"
            path.write_text(header + "\n".join(lines) + "\n")
        return eager


# ----------------------------------------------------------------------------
# Coverage of the finished runs
# ----------------------------------------------------------------------------

def scored_jobs(outcome):
    return [(job, result) for job, result in outcome.engine.job_log
            if result.result.status == m.STATUS_SCORED]


def statuses(outcome):
    counts = [0, 0, 0]
    for _, result in outcome.engine.job_log:
        counts[result.result.status] += 1
    return counts


def cross_batch_ties(outcome):
    count = 0
    for _, result in scored_jobs(outcome):
        best = result.result
        if best.index < 8 and any(c.scored and c.index >= 8 and c.cost == best.cost
                                  for c in result.candidates):
            count += 1
    return count


def out_of_window_sides(outcome):
    sides = set()
    for _, result in outcome.engine.job_log:
        for c in result.candidates:
            for k, footprint in enumerate(c.footprints):
                if footprint.x < 0:
                    sides.add(("left", k))
                if footprint.x > m.WINDOW_COLUMNS - m.FOOTPRINT:
                    sides.add(("right", k))
                if footprint.y < 0:
                    sides.add(("top", k))
                if footprint.y > m.WINDOW_ROWS - m.FOOTPRINT:
                    sides.add(("bottom", k))
    return sides


def scored_edges(outcome):
    edges = set()
    for job, result in outcome.engine.job_log:
        after = job.base > 0
        for c in result.candidates:
            if not c.scored:
                continue
            for footprint in c.footprints:
                if footprint.x == 0:
                    edges.add(("column 0", after))
                if footprint.x + m.FOOTPRINT - 1 == m.WINDOW_COLUMNS - 1:
                    edges.add(("column 127", after))
                if footprint.y == 0:
                    edges.add(("row 0", after))
                if footprint.y + m.FOOTPRINT - 1 == m.WINDOW_ROWS - 1:
                    edges.add(("row 63", after))
    return edges


def require(condition, run, what):
    if not condition:
        raise RuntimeError(f"{run.name}: {what} not covered")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def off_by_one(run, descriptor, index, step):
    candidates, _ = run.plan(descriptor)
    candidate = candidates[index]
    mvd1 = (candidate.mvd1[0] + step[0], candidate.mvd1[1] + step[1])
    footprints = (candidate.footprints[0], m.locate(descriptor.p1, mvd1))
    return run.prediction(descriptor, index, footprints)


SMALL_PATTERN = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (2, 1), (-2, -1), (1, -2)]


def run_workload():
    run = Run("workload", 1)
    run.random_program(pattern_words(SMALL_PATTERN), lambda_value=40, rate_count=8)
    run.read(m.ID)
    run.read(m.STATUS)
    run.top_up()
    for number in range(64):
        run.random_job(strips=(0, 1), release=number % 8 == 7, centre_limit=5)
        if number % 8 == 7:
            run.top_up()
    run.read(m.STATUS)
    run.read(m.LAMBDA)
    outcome = run.finish()

    windows = [w for job, result in outcome.engine.job_log for w in result.batches]
    require(len(windows) == 64 and all(w.rows == 16 for w in windows), run, "16-row batches")
    require(all(all(w.scored) for w in windows), run, "eight scored pairs in every batch")
    return run, "64 one-batch jobs of 16 rows back to back, td1 = -td0, refill alongside"


def run_two_batch():
    run = Run("two_batch", 2)
    ring = [(dx, dy) for dy in (-4, 0, 4) for dx in (-4, 0, 4) if (dx, dy) != (0, 0)]
    run.random_program(pattern_words(ring + [(0, 0)] + ring[:7]), lambda_value=24)
    run.read(m.PATTERN + 4 * 8)
    run.top_up()

    # 1 pel ring at td1 = -2 td0 (DR1)
    for number in range(10):
        for _ in range(1000):
            centre = tuple(run.rng.choice((1, -1)) * run.rng.randint(16, 56) for _ in (0, 1))
            p0 = (run.rng.randint(20, 60), run.rng.randint(10, 40))
            p1 = (run.rng.randint(20, 60), run.rng.randint(14, 36))
            td0 = run.rng.choice((1, 2, 3, -1, -2))
            descriptor = run.descriptor(p0, p1, centre, td0, -2 * td0, 2, number == 5)
            candidates, batches = run.plan(descriptor)
            if (run.fits(descriptor, range(3)) and all(c.scored for c in candidates[:8])
                    and batches[0].rows > 16):
                break
        run.job(descriptor, run.rng.choice(("flat", "near", "copy")))
    run.top_up()

    # Random pairs, later batch sometimes cheaper
    second = [(run.rng.randint(-3, 3), run.rng.randint(-3, 3)) for _ in range(12)]
    run.program(32, [4 * n for n in range(16)], pattern_words(SMALL_PATTERN[:4] + second))
    for number in range(14):
        ratio = run.rng.choice((-2, -1, 1, 2, None))
        run.random_job(strips=(0, 1, 2), release=number % 5 == 4, batches=2, ratio=ratio,
                       centre_limit=40)
        if number % 5 == 4:
            run.top_up()

    # Footprints on the last row of back-to-back batches whose vertical
    # phases alternate between 8 and 0 (1/16 pel), each job won by a source
    # equal to one candidate's prediction. Odd candidates reach the last row
    # in reference 0 and even ones in reference 1. The next batch's filter
    # controls load while the last row is still in the vertical filter, so
    # every candidate wins once before a change from 8 to 0 and once before
    # a change from 0 to 8.
    run.write(m.LAMBDA, 0)
    bottom = [(dx, 6 * (n % 2)) for n, dx in enumerate((0, 0, 1, 1, -1, -1, 2, 2))]
    for n, word in enumerate(pattern_words(bottom)[:8]):
        run.write(m.PATTERN + 4 * n, word)
    run.top_up()
    winners = [((((number // 2) % 8) ^ 1) + number % 2) % 8 for number in range(24)]
    for number in range(24):
        # A flat area can give another candidate the same prediction
        while True:
            centre = (run.rng.randint(-12, 12), (100, 96)[number % 2])
            p0 = (run.rng.randint(4, 20), run.rng.randint(6, 14))
            p1 = (run.rng.randint(4, 20), run.rng.randint(36, 44))
            descriptor = run.descriptor(p0, p1, centre, 1, -1, 1, False)
            predictions = [run.prediction(descriptor, index) for index in range(8)]
            block = predictions[winners[number]]
            if predictions.count(block) == 1:
                break
        run.job(descriptor, block=block)

    # Scaler rounding edge
    # MVD0 (3, -3) at td0 = 12 and td1 = 2 gives products of 3 x 2730 = 8190,
    # two below 2^13, so MVD1 is (0, 0), and a scale of 2731 or more in either
    # axis rounds it to 1. Candidate 0 wins with SATD 0, so that change shows
    # in the result.
    while True:
        p0 = (run.rng.randint(4, 40), run.rng.randint(6, 40))
        p1 = (run.rng.randint(4, 40), run.rng.randint(6, 40))
        descriptor = run.descriptor(p0, p1, (3, -3), 12, 2, 1, False)
        candidates, _ = run.plan(descriptor)
        if not (candidates[0].scored and run.fits(descriptor, range(3))):
            continue
        block = run.prediction(descriptor, 0)
        neighbours = [off_by_one(run, descriptor, 0, step)
                      for step in ((1, 0), (-1, 0), (0, 1), (0, -1))]
        if block not in neighbours:
            break
    run.job(descriptor, block=block)
    run.read(m.STATUS)
    outcome = run.finish()

    dr1 = [r for j, r in outcome.engine.job_log[:10]]
    require(all(r.batches[0].rows == 17 and all(c.scored for c in r.candidates[:8])
                for r in dr1), run, "DR1 rings scored at 17 rows")
    require(cross_batch_ties(outcome) >= 2, run, "ties across batches")
    require(any(r.result.index >= 8 for _, r in scored_jobs(outcome)), run, "winner in batch 1")
    last = outcome.engine.job_log[-25:-1]
    require(all(r.batches[0].rows == 16 and all(r.batches[0].scored) and r.result.satd == 0
                and r.result.index == winners[n] for n, (_, r) in enumerate(last)),
            run, "bottom-row winners with SATD 0")
    require(all({c.footprints[k].phase_y for c in r.candidates} == {(8, 0)[n % 2]}
                for n, (_, r) in enumerate(last) for k in (0, 1)), run, "alternating vertical phases")
    lowest = [r.candidates[i].footprints[1 - i % 2].y + m.FOOTPRINT - r.batches[0].origin_y[1 - i % 2]
              for i, (_, r) in zip(winners, last)]
    require(all(rows == 16 for rows in lowest), run, "winners on the last batch row")
    changes = {(index, n % 2) for n, index in enumerate(winners[:-1])}
    require(changes == {(i, s) for i in range(8) for s in (0, 1)}, run,
            "every candidate winning before both phase changes")
    edge = outcome.engine.job_log[-1][1]
    require(edge.candidates[0].mvd1 == (0, 0) and edge.result.index == 0 and edge.result.satd == 0,
            run, "scaler rounding edge won by candidate 0")
    return run, "two-batch jobs, DR1 rings at td1 = -2 td0, ties across batches, scaler rounding edge"


def run_window_edges():
    run = Run("window_edges", 3)
    edge = [(0, 0), (-8, 0), (7, 0), (0, -8), (0, 7), (-8, -8), (7, 7), (4, -4)]
    upward = [(0, -8), (-8, -8), (7, -8), (-4, -1), (3, -2), (0, -1), (5, -5), (-1, -3)]
    run.random_program(pattern_words(edge + upward))
    run.top_up()

    # Column and row edges before and after releases (DR3)
    def edge_jobs(release_last):
        spots = [
            ((2, 30), (60, 30), 1), ((118, 20), (60, 20), 1), ((60, 2), (60, 30), 1),
            ((60, 54), (60, 30), 1), ((60, 30), (2, 30), -1), ((60, 30), (118, 20), -1),
            ((60, 30), (60, 2), -1), ((60, 30), (60, 54), -1), ((3, 3), (117, 53), 1),
        ]
        for number, (p0, p1, td1) in enumerate(spots):
            release = release_last and number == len(spots) - 1
            run.job(run.descriptor(p0, p1, (0, 0), 1, td1, 1, release))

    edge_jobs(release_last=True)
    run.top_up()
    edge_jobs(release_last=False)

    # Status none, empty batch and invalid descriptors (DR12)
    run.job(run.descriptor((40, 0), (40, 30), (0, 0), 1, -1, 1, True))
    run.job(run.descriptor((60, 2), (60, 30), (0, 0), 1, 1, 2, False))
    run.job(run.descriptor((40, 20), (40, 20), (0, 0), 0, -1, 1, True))
    run.job(run.descriptor((40, 20), (40, 20), (0, 0), 1, -32, 1, False))
    run.job(run.descriptor((40, 20), (40, 20), (0, 0), 1, -1, 0, False))
    run.job(run.descriptor((40, 20), (40, 20), (0, 0), 1, -1, 3, True))
    run.top_up()
    edge_jobs(release_last=False)

    # Row spread above 19 at td1 = 3 td0, so the batch stops at 32 rows and
    # the lowest footprints are not scored
    for centre_y, p0_y, p1_y in ((y, a, b) for y in range(64, 100, 4)
                                 for a in range(4, 30, 3) for b in range(4, 30, 3)):
        descriptor = run.descriptor((60, p0_y), (50, p1_y), (0, centre_y), 1, 3, 1, False)
        candidates, batches = run.plan(descriptor)
        if (batches[0].rows == 32
                and any(c.loaded and not c.scored for c in candidates)
                and sum(c.scored for c in candidates) >= 4):
            break
    run.job(descriptor, "near")

    # Origin from footprints at columns 7 and 25 of reference 1
    xs = [-4, 5, -3, 0, 2, 3, 4, 1]
    run.program(8, [0] * 16, pattern_words([(dx, 0) for dx in xs]))
    run.job(run.descriptor((60, 20), (97, 20), (-320, 0), 1, 2, 1, False), "random")

    # Origin 16 from one footprint at column -5 and seven at column 20
    offsets = [(5, 0)] + [(-5, dy) for dy in (-3, -2, -1, 0, 1, 2, 3)]
    run.program(8, [0] * 16, pattern_words(offsets))
    run.job(run.descriptor((0, 20), (90, 24), (256, 0), 2, -5, 1, False), "random")
    run.read(m.STATUS)
    outcome = run.finish()

    log = outcome.engine.job_log
    require(statuses(outcome)[m.STATUS_NONE] >= 1, run, "status none")
    require(statuses(outcome)[m.STATUS_INVALID] == 4, run, "four invalid descriptors")
    require(any(len(r.batches) == 2 and r.batches[1].empty and not r.batches[0].empty
                for _, r in log), run, "empty second batch")
    sides = out_of_window_sides(outcome)
    require(all((side, k) in sides for side in ("left", "right", "top", "bottom") for k in (0, 1)),
            run, f"out-of-window sides {sorted(sides)}")
    edges = scored_edges(outcome)
    require(all((e, a) in edges for e in ("column 0", "column 127", "row 0", "row 63")
                for a in (False, True)), run, f"scored edges {sorted(edges)}")
    capped = log[-3][1]
    require(capped.batches[0].rows == 32 and any(c.loaded and not c.scored for c in capped.candidates),
            run, "row count capped at 32")
    origin_a, origin_b = log[-2][1], log[-1][1]
    require(origin_a.batches[0].origin_x[1] == 0
            and [c.footprints[1].x for c in origin_a.candidates][:2] == [7, 25]
            and origin_a.batches[0].scored[:2] == (True, False), run, "origin case 7 and 25")
    require([c.footprints[1].x for c in origin_b.candidates] == [-5] + [20] * 7
            and origin_b.batches[0].origin_x[1] == 16
            and origin_b.batches[0].scored == (False,) + (True,) * 7, run, "origin case 16")
    return run, "logical edges before and after releases, none, invalid, empty batch, origins"


def run_backpressure():
    run = Run("backpressure", 4)
    run.random_program(pattern_words(SMALL_PATTERN + SMALL_PATTERN[::-1]), rate_count=8)
    run.top_up()
    for burst, held in enumerate((3, 5, 1, 4, 5)):
        for number in range(4):
            run.random_job(strips=(0, 1, 2), batches=run.rng.choice((1, 2)))
        run.read(m.LAMBDA)
        run.hold(True)
        for number in range(held):
            release = number == held - 1 and burst % 2 == 0
            run.random_job(strips=(0, 1, 2), release=release, batches=run.rng.choice((1, 2)))
        run.hold(False)
        run.top_up()
    run.read(m.STATUS)
    outcome = run.finish()
    require(len(outcome.engine.job_log) == 38, run, "38 jobs")
    return run, "res_ready held low for bursts of 1 to 5 jobs, then released"


def run_params_flush():
    run = Run("params_flush", 5)
    run.random_program(pattern_words(SMALL_PATTERN))
    run.read(m.ID)
    run.read(m.ID | 3)
    run.read(m.CTRL)
    run.read(0x010)
    run.read(0x0C0)
    run.write(m.ID, 1)
    run.write(m.STATUS, 1)
    run.write(0xFFC, 1)
    run.write(m.CTRL, 0)
    run.top_up()

    # Writes in traffic
    for step in range(4):
        for _ in range(3):
            run.random_job(strips=(0, 1, 2), batches=run.rng.choice((1, 2)))
        if step == 0:
            run.write(m.LAMBDA, 0xFFFFF000 | run.rng.randrange(4096))
        elif step == 1:
            run.write(m.RATE + 4 * run.rng.randrange(16), 0x100 | run.rng.randrange(256))
        elif step == 2:
            run.write(m.PATTERN + 4 * 3, entry(3, -3))
    run.read(m.LAMBDA)
    run.read(m.RATE + 4 * 5)
    run.read(m.PATTERN + 4 * 3)
    run.read(m.STATUS)

    # FLUSH with a part-written strip and jobs waiting for a strip (DR6)
    run.random_job(strips=(0,), release=True)
    run.send_fill()
    run.random_job(strips=(0,), release=True)
    for _ in range(3):
        run.random_job(strips=(2,))
    run.flush(partial_beats=40)
    run.top_up()
    for number in range(6):
        run.random_job(strips=(0, 1, 2), release=number == 2, batches=2)
    run.top_up()
    run.write(m.LAMBDA, 4095)
    for number in range(3):
        run.random_job(strips=(0, 1, 2, 3))

    # RATE write between a descriptor and its source beats (DR13)
    descriptor = run.pick_job(strips=(0, 1), release=True)
    rest = run.job(descriptor, "near", beats=1)
    run.write(m.RATE, 200)
    run.control.extend(rest)
    run.random_job(strips=(0, 1))
    run.read(m.RATE)
    run.read(m.LAMBDA)
    outcome = run.finish()

    log = outcome.engine.job_log
    flushed = [job for job, _ in log if job.base == 0]
    require(outcome.engine.flushes == 1 and len(flushed) >= 9, run, "jobs on both sides of FLUSH")
    lambdas = [job.registers.lambda_value for job, _ in log]
    require(len(set(lambdas)) >= 3, run, "three LAMBDA values")
    rates = [job.registers.rate[0] for job, _ in log[-2:]]
    require(rates[0] != 200 and rates[1] == 200, run, "old RATE for the job around the write")
    return run, "register writes in traffic, FLUSH with waiting jobs, write inside a job"


def reset_reads(run):
    run.read(m.ID)
    run.read(m.LAMBDA)
    run.read(m.PATTERN + 4)
    run.read(m.STATUS)


def run_reset_clk():
    run = Run("reset_clk", 6)
    parities = []
    for segment in range(2):
        if segment:
            reset_reads(run)
        run.random_program(pattern_words(SMALL_PATTERN), rate_count=8)
        run.top_up()
        for number in range(6):
            run.random_job(strips=(0, 1, 2), release=number == 2, batches=run.rng.choice((1, 2)))

        # Odd access count before the first reset, even before the second (DR4)
        if run.accesses % 2 == segment:
            run.read(m.ID)
        parities.append(run.accesses % 2)
        run.send_fill()
        for number in range(3):
            run.random_job(strips=(0, 1, 2))
        run.reset(m.RESET_CLK, delay=(40, 3)[segment], length=(MIN_RESET, 11)[segment])

    # rst_n while res_ready is held, first with one result waiting, then
    # with the queue full and one more job in the intake. The delay leaves
    # every job that can start time to finish.
    held_segments = []
    for jobs in (1, m.HELD_JOBS):
        reset_reads(run)
        run.random_program(pattern_words(SMALL_PATTERN[:5]), rate_count=4)
        run.send_fill()
        run.send_fill()
        for _ in range(2):
            run.random_job(strips=(0, 1))
        run.read(m.STATUS)
        run.hold(True)
        for _ in range(jobs):
            run.random_job(strips=(0, 1))
        held_segments.append(len(run.control))
        run.reset(m.RESET_CLK, delay=HELD_RESET_DELAY)

    reset_reads(run)
    run.random_program(pattern_words(SMALL_PATTERN), rate_count=8)
    run.top_up()
    for number in range(6):
        run.random_job(strips=(0, 1, 2), release=number == 2, batches=run.rng.choice((1, 2)))
    run.top_up()
    run.read(m.STATUS)
    outcome = run.finish()

    require(parities == [1, 0], run, "odd and even access counts")
    held = [outcome.held.get(index) for index in held_segments]
    require(held == [(1, 0), (m.QUEUE_ENTRIES, 1)], run, f"results held at rst_n {held}")
    words = [r.data for r in outcome.results if r.op == m.RES_RESULT]
    require(len(set(words)) == len(words), run, "distinct result words")
    return run, "rst_n alone in traffic after odd and even access counts and with results held"


def run_reset_apb():
    run = Run("reset_apb", 7)
    run.random_program(pattern_words(SMALL_PATTERN), lambda_value=100, rate_count=8)
    run.top_up()
    for number in range(4):
        run.random_job(strips=(0, 1), release=number == 1)
    run.top_up()

    # Held LAMBDA write cancelled by presetn
    run.read(m.STATUS)
    run.hold(True)
    for _ in range(2):
        run.random_job(strips=(0, 1))
    run.cancel(m.LAMBDA, 555, before=3)
    run.hold(False)
    run.read(m.LAMBDA)
    for _ in range(3):
        run.random_job(strips=(0, 1))

    # Held FLUSH cancelled the same way, so the strips stay
    run.read(m.LAMBDA)
    run.hold(True)
    run.random_job(strips=(0, 1))
    run.cancel(m.CTRL, 1, before=6, length=12)
    run.hold(False)
    for number in range(3):
        run.random_job(strips=(0, 1, 2), release=number == 0)
    run.top_up()

    # presetn alone on a quiet engine
    point = run.sync()
    run.wait(point)
    run.read(m.STATUS)
    run.reset(m.RESET_APB, delay=0)
    run.read(m.LAMBDA)
    run.read(m.ID)
    for number in range(4):
        run.random_job(strips=(0, 1, 2), release=number == 3)
    run.top_up()
    run.write(m.LAMBDA, 7)
    for _ in range(3):
        run.random_job(strips=(0, 1, 2))
    run.read(m.STATUS)
    outcome = run.finish()
    lambdas = [job.registers.lambda_value for job, _ in outcome.engine.job_log]
    require(lambdas.count(100) == len(lambdas) - 3 and lambdas[-3:] == [7] * 3,
            run, "cancelled write without effect")
    return run, "presetn cancelling held LAMBDA and FLUSH writes, presetn alone, access right after"


def run_reset_both():
    run = Run("reset_both", 8)
    endings = [("job", 0), ("job", 2), ("write", 0), ("write", 1), ("read", 3), ("job", 7)]
    lengths = [MIN_RESET, MIN_RESET, MIN_RESET, 9, MIN_RESET, 12]
    for segment, ((last, delay), length) in enumerate(zip(endings, lengths)):
        run.read(m.ID)
        run.random_program(pattern_words(SMALL_PATTERN[:5]), rate_count=4)
        run.send_fill()
        run.send_fill()
        for number in range(run.rng.randint(2, 4)):
            run.random_job(strips=(0,), release=number == 0)
        run.send_fill()
        run.send_fill()
        if last == "write":
            run.write(m.LAMBDA, run.rng.randrange(4096))
        elif last == "read":
            run.read(m.STATUS)
        else:
            run.random_job(strips=(0, 1))
        run.reset(m.RESET_BOTH, delay=delay, length=length)
    run.read(m.ID)
    run.read(m.LAMBDA)
    run.random_program(pattern_words(SMALL_PATTERN), rate_count=8)
    run.top_up()
    for _ in range(3):
        run.random_job(strips=(0, 1, 2))
    run.read(m.STATUS)
    run.finish()
    return run, "both resets at 8 to 12 pclk periods after job beats, writes and reads"


def run_framing():
    run = Run("framing", 9)
    run.raw_beats([0] * 5)
    run.control.append(m.Record(m.CTL_JOB, 0, 0x1234))
    run.random_program(pattern_words(SMALL_PATTERN), rate_count=8)

    # Errors on both interfaces in normal operation
    run.send_fill()
    run.raw_beats([0] * 10)
    run.send_fill(30)
    run.send_fill()
    run.send_fill()
    point = run.sync()
    run.random_job(strips=(0, 1))
    run.control += [m.Record(m.CTL_JOB, 0, 0xAB), m.Record(m.CTL_JOB, 0, 0xCD)]
    descriptor = run.pick_job(strips=(0, 1))
    run.job(descriptor, "near", beats=3, completed=False)
    run.random_job(strips=(0, 1), release=True)
    run.wait(point)
    run.read(m.STATUS)

    # rst_n mid-strip and mid-job, senders going on (DR5)
    run.send_fill()
    run.send_fill(41)
    point = run.sync()
    run.wait(point)
    descriptor = run.descriptor((40, 20), (40, 20))
    rest = run.job(descriptor, "random", beats=3, completed=False)
    run.reset(m.RESET_CLK, delay=5)
    run.control.extend(rest)
    run.raw_beats([0] * (m.STRIP_BEATS - 41))
    point = run.sync()
    run.wait(point)
    run.read(m.STATUS)
    run.random_program(pattern_words(SMALL_PATTERN), rate_count=8)
    run.top_up()
    for number in range(4):
        run.random_job(strips=(0, 1, 2), release=number == 1)

    # Counters saturate at 255
    run.raw_beats([1] * 300)
    run.send_fill()
    run.top_up()
    point = run.sync()
    for _ in range(300):
        run.control.append(m.Record(m.CTL_JOB, 1, run.rng.getrandbits(69)))
    run.random_job(strips=(0, 1, 2))
    run.wait(point)
    run.read(m.STATUS)
    for number in range(5):
        run.random_job(strips=(0, 1, 2, 3), batches=run.rng.choice((1, 2)))
    run.read(m.STATUS)
    outcome = run.finish()
    reads = [r for r in run.control if r.op == m.CTL_READ and r.data >> 32 == m.STATUS]
    values = [r.data & 0xFFFFFFFF for r in reads]
    saturated = 0x10000 | (255 << 8) | 255
    require(values == [0x10000 | (2 << 8) | 2, 0x10000, saturated, saturated],
            run, f"STATUS counts {[hex(v) for v in values]}")
    return run, "framing errors on both interfaces, rst_n mid-strip and mid-job, saturation"


def run_full_flush():
    run = Run("full_flush", 12)
    run.random_program(pattern_words(SMALL_PATTERN), rate_count=8)

    # The next strip's beat 0 is offered in the cycle after the last free
    # strip fills, and is still offered when the FLUSH lands
    run.top_up()
    point = run.sync()
    run.wait(point)
    for _ in range(2):
        run.random_job(strips=(0, 1, 2, 3))
    run.flush(streaming=True)
    run.send_fill(prompt=True)
    run.top_up()

    # Window full again, with no job until every strip is full
    point = run.sync()
    run.send_fill(prompt=True)
    run.wait(point)
    for number in range(4):
        run.random_job(strips=(0,), release=number == 3)
    for _ in range(4):
        run.random_job(strips=(0, 1, 2, 3))
    run.read(m.STATUS)
    outcome = run.finish()

    log = outcome.engine.job_log
    require(outcome.engine.flushes == 1 and [job.base for job, _ in log[:2]] == [0, 0],
            run, "two jobs before the FLUSH")
    require(len(log) == 10 and all(r.result.status == m.STATUS_SCORED for _, r in log[2:]),
            run, "eight scored jobs after the FLUSH")
    require(all(job.fills() == [0] for job, _ in log[2:6]), run, "four jobs on the new strip 0")
    require(any(4 in job.fills() for job, _ in log[6:]), run, "a job on the strip filled after the release")
    return run, "beat offered as the window fills, FLUSH with the DMA streaming, jobs on the new strip 0"


def stale_row_satd(run, descriptor, block, stale_row):
    candidates, _ = run.plan(descriptor)
    windows = run.logical_windows()
    windows[0] = [stale_row] + windows[0][1:]
    footprints = candidates[0].footprints
    average = m.compound_average(*(m.interpolate(windows[k], footprints[k]) for k in (0, 1)))
    return m.satd(block, average)


def run_strip_restart():
    run = Run("strip_restart", 13)
    run.read(m.ID)

    # Strip 0 restarts at beat 40 in window 0 and strip 1 at beat 80 in
    # window 1. Row 0 of window 0 first arrives as 0 and then as 255.
    restarts = ((0, 40), (1, 80))
    first_value = 0
    for strip, cut in restarts:
        left = m.STRIP_COLUMNS * strip
        run.frames[0][0][left:left + m.STRIP_COLUMNS] = [255] * m.STRIP_COLUMNS
        run.send_restarted_fill(cut, first_value)
    run.top_up()
    point = run.sync()
    run.wait(point)
    run.read(m.STATUS)

    # Footprints from row 0 at vertical phase 2, every pattern entry 0, and
    # each source equal to the prediction
    stale = [first_value] * m.WINDOW_COLUMNS
    stale_satds = []
    for strip, _ in restarts:
        left = m.STRIP_COLUMNS * strip
        for x in range(2, 11):
            p0 = (left + x, 2)
            p1 = (left + x, 20 + x)
            descriptor = run.descriptor(p0, p1, (0, 1), 1, 1, 1, False)
            block = run.prediction(descriptor, 0)
            run.job(descriptor, block=block)
            stale_satds.append(stale_row_satd(run, descriptor, block, stale))
    run.read(m.STATUS)
    outcome = run.finish()

    log = outcome.engine.job_log
    require(all(r.result.status == m.STATUS_SCORED and r.result.satd == 0 for _, r in log),
            run, "SATD 0 on every job")
    require(all(c.footprints[0].y == 0 and c.footprints[0].phase_y == 2
                for _, r in log for c in r.candidates), run, "footprints from row 0 at phase 2")
    require(all(value > 0 for value in stale_satds), run, "a stale row 0 seen in every result")
    reads = [r for r in run.control if r.op == m.CTL_READ and r.data >> 32 == m.STATUS]
    values = [r.data & 0xFFFFFFFF for r in reads]
    require(values == [0x10000 | len(restarts)] * 2, run, f"STATUS counts {[hex(v) for v in values]}")
    return run, "strips restarted at beats 40 and 80, footprints on row 0 of window 0"


def run_fourstate():
    run = Run("fourstate", 10)
    run.send_fill()
    run.job(run.descriptor((4, 20), (6, 24)), "near")
    outcome = run.finish()
    require(len(outcome.results) == 2 and outcome.engine.job_log[0][1].result.status == m.STATUS_SCORED,
            run, "one scored job")
    return run, "one fill and one job for the four-state simulation"


# ----------------------------------------------------------------------------
# Tile bus stream for the short four-state simulation
# ----------------------------------------------------------------------------

BUS_IDLE             = 0x00
BUS_BEAT             = 0x01
BUS_ROW              = 0
BUS_C0               = 1
BUS_C1               = 2
CONTEXT_LEAD         = 8
FOURSTATE_TILE_INDEX = 5


def row_cycles():
    package = (ROOT / "rtl" / "common" / "me_pkg.sv").read_text()
    width = int(re.search(r"FILTER_PIXELS\s*=\s*(\d+)", package).group(1))
    return 8 // width


def format_bus(op, kind=0, row=0, data=0):
    return f"{op:02x}{kind:02x}{row:02x}{data:0128x}"


def run_fourstate_tile():
    run = Run("fourstate_tile", 11)
    # Candidate 13 lies one pel left of column 0 in reference 0, so the
    # tile's second result is unscored
    second = [(0, 0), (1, 0), (0, 1), (0, -1), (1, 1), (-8, 0), (2, 0), (0, 2)]
    registers = replace(m.Registers(), lambda_value=37,
                        rate=tuple(sorted(run.rng.randrange(256) for _ in range(16))),
                        pattern=tuple(pattern_words(SMALL_PATTERN + second)))
    descriptor = run.descriptor((2, 20), (44, 22), (0, -6), 1, -1, 2)
    candidates, batches = m.plan_job(descriptor, registers.pattern)
    windows = run.logical_windows()
    source = source_near(run.rng, run.frames[0], 2, 20, "near")
    for candidate in candidates:
        if candidate.scored:
            m.score_candidate(candidate, source, windows, registers)
    own = [candidates[m.BATCH_SIZE * n + FOURSTATE_TILE_INDEX] for n in range(len(batches))]
    if not (len(batches) == 2 and own[0].scored and not own[1].scored):
        raise RuntimeError(f"{run.name}: tile {FOURSTATE_TILE_INDEX} must be scored in batch 0 only")

    # Contexts in odd cycles after the previous row 0, rows in even cycles,
    # row 0 at least CONTEXT_LEAD cycles after its C1
    spacing = row_cycles()
    slots = {}
    row_zero = 2 * CONTEXT_LEAD
    for number, window in enumerate(batches):
        group = candidates[m.BATCH_SIZE * number:m.BATCH_SIZE * (number + 1)]
        context_start = 1 if number == 0 else previous_row_zero + 1
        slots[context_start] = (BUS_C0, 0, m.pack_context_c0(source))
        slots[context_start + 2] = (BUS_C1, 0, m.pack_context_c1(descriptor, group, window, registers))
        row_zero = max(row_zero, context_start + 2 + CONTEXT_LEAD)
        for row in range(window.rows):
            slots[row_zero + spacing * row] = (BUS_ROW, row, m.pack_row_beat(windows, window, row))
        previous_row_zero = row_zero
        row_zero += spacing * window.rows

    lines = []
    for cycle in range(max(slots) + 1):
        if cycle in slots:
            kind, row, data = slots[cycle]
            lines.append(format_bus(BUS_BEAT, kind, row, data))
        else:
            lines.append(format_bus(BUS_IDLE))
    lines.append(format_bus(m.OP_END))

    results = []
    for candidate in own:
        word = (1 << 31) | (candidate.cost << 15) | candidate.satd if candidate.scored else 0
        results.append(f"{m.RES_RESULT:02x}{word:016x}")
    results.append(f"{m.OP_END:02x}{0:016x}")

    header = (f"// generated by model/gen_vectors.py, run {run.name}, seed {run.seed}, "
              f"tile_index {FOURSTATE_TILE_INDEX}; do not edit\n")
    (CASES / "fourstate_tile.bus.hex").write_text(header + "\n".join(lines) + "\n")
    (CASES / "fourstate_tile.res.hex").write_text(header + "\n".join(results) + "\n")
    return len(lines) - 1, [c.scored for c in own]


RUNS = [run_workload, run_two_batch, run_window_edges, run_backpressure, run_params_flush,
        run_reset_clk, run_reset_apb, run_reset_both, run_framing, run_full_flush,
        run_strip_restart, run_fourstate]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in RUNS:
        run, summary = build()
        jobs = len(run.outcome.engine.job_log)
        counts = statuses(run.outcome)
        print(f"{run.name:13s} {jobs:4d} jobs  scored {counts[0]:3d}  none {counts[1]:2d}"
              f"  invalid {counts[2]:2d}  resets {run.resets}  {summary}")
    cycles, scored = run_fourstate_tile()
    print(f"{'fourstate_tile':13s} {cycles:4d} bus cycles, tile {FOURSTATE_TILE_INDEX} scored {scored}")
    total = sum(path.stat().st_size for path in CASES.glob("*.hex"))
    print(f"tests/cases: {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
