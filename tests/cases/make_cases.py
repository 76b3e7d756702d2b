#!/usr/bin/env python3
# Writes the testbench vector files tests/cases/<case>.hex from the reference model (model/dei_model.py).
# Run from the repository root: python3 tests/cases/make_cases.py

import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from dei_model import DeinterlacerModel, interpolate_line, window_rows, FieldSettings  # noqa: E402

OUTPUT_DIR = os.path.join(ROOT, "tests", "cases")
MAGIC = 0xDE15A
HEADER_WORDS = 32
FIELD_WORDS = 8
EVENT_WORDS = 10
LEAD_LINES = 2
TRAIL_LINES = 3

# event codes, mirrored in tb/almere_dei_tb.sv
EV_PIN_RESET = 1
EV_SOFT_RESET = 2
EV_WRITE = 3
EV_READ = 4
EV_SPI_SUITE = 5
EV_FRAME_RESET = 6
EV_LINE_CYCLES = 7
EV_CLOCK_STOP = 8

# register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_FIELD_LINES = 0x02
REG_CONSIST = 0x03
REG_MOTION = 0x04
REG_STATUS = 0x05
REG_FIELD_COUNT = 0x07

# field flags
SYNC = 1
COMPLETE = 2

# case flags
READ_LINE_CYCLES = 1
TEST_PINS = 2
HELD_SETUP = 4

# soft reset options
HOLD_STATUS = 1
FIRST_WRITE = 2
HELD_PAIR = 4

# resets with vin_clk stopped
STOP_PIN_RESET = 0
STOP_CORE_RESET = 1

# vin clocks from the write that sets a CONTROL bit to the one that clears it, with no option (2 us)
RELEASE_CLOCKS = 149

# clock of line k = 1, from its EAV, on which the core reset that keeps line k = 0's pair lands; with
# W = 48 and T = 328 the held pair is seen from 40 to 310, and 150 sits in the middle
HELD_POSITION = 150


# pictures

def staircase(rng, length, low=40, high=980):
    steps = rng.integers(0, 4, length).astype(float)
    jumps = rng.integers(11, 17)
    steps[::jumps] += rng.integers(40, 90, len(steps[::jumps]))
    ramp = np.cumsum(steps)
    ramp = low + (ramp - ramp.min()) * (high - low) / max(1.0, ramp.max() - ramp.min())
    return np.round(ramp).astype(np.int64)


def static_frame(rng, width, rows):
    # columns of random texture on a gentle vertical bow, so the vertical
    # average misses the woven line by about 3 codes and motion stays at 0
    texture = rng.integers(100, 500, width)
    bow = (3 * np.arange(rows) ** 2) // 2
    luma = texture[None, :] + bow[:, None]
    chroma = rng.integers(200, 800, width)[None, :] + (np.arange(rows) ** 2)[:, None]
    return luma, chroma


def edge_frame(rng, width, rows, slope):
    # one texture sheared by slope pixels a frame row, so direction d = slope
    # matches exactly on both line pairs
    span = width + abs(slope) * rows + 8
    luma_texture = staircase(rng, span)
    chroma_texture = staircase(rng, span, 120, 900)
    base = abs(slope) * rows if slope < 0 else 0
    index = np.arange(width)[None, :] + slope * np.arange(rows)[:, None] + base
    return luma_texture[index], chroma_texture[index]


def tie_frame(width, rows, reach):
    # triangle wave of period 4*reach moving 2*reach pixels a field line, so
    # directions +reach and -reach match equally well and the rank decides
    period = 4 * reach
    phase = (np.arange(width)[None, :] + reach * np.arange(rows)[:, None]) % period
    wave = np.minimum(phase, period - phase)
    return 300 + 60 * wave, 400 + 30 * wave


def noise_frame(rng, width, rows, chroma_low=4, chroma_high=1019):
    return rng.integers(4, 1020, (rows, width)), rng.integers(chroma_low, chroma_high + 1, (rows, width))


def scene_frame(width, rows, time, seed):
    rng = np.random.default_rng(seed)
    x = np.arange(width)[None, :].astype(float)
    r = np.arange(rows)[:, None].astype(float)
    luma = 200 + 300 * x / width + 20 * np.sin(r / 3.0)
    chroma = 512 + 200 * np.sin(x / 37.0) * np.cos(r / 5.0)

    # diagonal edges, one slope a band
    band = max(24, width // 15)
    for index, slope in enumerate(range(-7, 8)):
        left = index * band
        if left >= width:
            break
        edge = left + band // 2 + slope * (r - rows / 2)
        inside = (x >= left) & (x < left + band) & (x >= edge)
        luma = np.where(inside, luma + 250 + 10 * slope, luma)

    # fine texture
    luma += rng.integers(-12, 13, (rows, width))

    # moving box
    box_left = (width // 3 + 13 * time) % max(1, width - width // 6)
    box = (x >= box_left) & (x < box_left + width // 6) & (r >= rows // 4) & (r < 3 * rows // 4)
    luma = np.where(box, 820 - 0.5 * (x - box_left), luma)
    chroma = np.where(box, 300 + (x % 7) * 20, chroma)
    return np.clip(np.round(luma), 4, 1019).astype(np.int64), np.clip(np.round(chroma), 4, 1019).astype(np.int64)


def field_of(frame, field, field_lines):
    luma, chroma = frame
    rows = [2 * line + field for line in range(field_lines)]
    return luma[rows].copy(), chroma[rows].copy()


def port_b_of(previous, field, field_lines):
    # co-sited line of the previous (opposite) field for live lines k = 0 .. Hf+1
    luma = previous[0]
    lines = []
    for k in range(field_lines + 2):
        if field == 0:
            line = min(max(k - 2, 0), field_lines - 1)
            lines.append(luma[2 * line + 1])
        else:
            line = min(max(k - 1, 0), field_lines - 1)
            lines.append(luma[2 * line])
    return np.array(lines, dtype=np.int64)


def saturating_port_b(luma, field_lines):
    # port B far from the vertical average everywhere, so every pixel has lp = 15
    # and the output does not depend on the history read
    lines = []
    for k in range(field_lines + 2):
        _, above, below, _ = window_rows(k, field_lines)
        average = (luma[above] + luma[below] + 1) >> 1
        lines.append(np.where(average < 512, average + 400, average - 400))
    return np.array(lines, dtype=np.int64)


# case container

class Case:
    def __init__(self, name, width, field_lines, consist=2, motion=2, seed=1, line_length=None):
        assert field_lines % 2 == 0, "FIELD_LINES holds even values only"
        self.name = name
        self.width = width
        self.field_lines = field_lines
        self.line_length = width + 280 if line_length is None else line_length
        self.consist = consist
        self.motion = motion
        self.start_consist = consist
        self.start_motion = motion
        self.model = DeinterlacerModel(width, field_lines)
        self.rng = np.random.default_rng(seed)
        self.fields = []
        self.events = []
        self.next_line = LEAD_LINES
        self.count_known = True
        self.flags = 0
        self.core_offset_ps = int(self.rng.integers(0, 11428))
        self.vin_offset_ps = int(self.rng.integers(0, 13468))

    # line positions

    def pre_lines(self, field):
        return 20 + field

    def mid_active(self):
        return self.line_length - self.width // 2

    def line_of(self, index, k):
        entry = self.fields[index]
        return entry["start"] + entry["pre"] + k

    def upcoming(self, pre_line):
        return self.next_line + pre_line

    # fields

    def add_field(self, field, luma, chroma, port_b, active=None, post=2, stop=None, check_end=None,
                  sync=False, status=True, extra_pre=0, width=None, line_length=None):
        hf = self.field_lines
        active = hf if active is None else active
        stop = hf + 2 if stop is None else stop
        check_end = stop if check_end is None else check_end
        pre = self.pre_lines(field) + extra_pre
        width = self.width if width is None else width
        line_length = self.line_length if line_length is None else line_length
        assert width % 24 == 0 and width <= 1920 and line_length % 2 == 0 and line_length >= width + 152
        self.model.width = width

        # registers as seen at the field start
        if status:
            self.read(self.upcoming(4), 0, REG_STATUS, 4 if self.model.clear else 0, 0x7)
            if self.count_known:
                self.read(self.upcoming(5), 0, REG_FIELD_COUNT, self.model.field_count, 0xFFFF)

        pairs = self.model.process_field(luma, chroma, port_b, field, self.consist, self.motion, stop)
        expected = np.zeros((hf + 2, 2, width), dtype=np.int64)
        for k, pair in enumerate(pairs):
            expected[k, 0] = pair[0]
            expected[k, 1] = pair[1]

        # a reset in line k = stop can cut the pair of line stop-1 short
        required = check_end if active < hf or stop == hf + 2 else max(0, stop - 1)
        shown = min(required, active + (post if active == hf else 0))
        complete = check_end == hf + 2 and active == hf and post == 2

        # After a change of W or T the pair of the old format's last line is not checked.
        if self.fields and self.fields[-1]["format"] != (width, line_length):
            before = self.fields[-1]
            last = hf + before["post"] - 1 if before["post"] else before["active"] - 1
            if last < before["shown"]:
                before["shown"] = max(0, last)
                before["min_rows"] = self.rows_shown(before["field"], before["shown"])
                before["flags"] &= ~COMPLETE

        entry = dict(field=field, pre=pre, active=active, post=post, check_end=check_end, shown=shown,
                     min_rows=self.rows_shown(field, shown), flags=(SYNC if sync else 0) | (COMPLETE if complete else 0),
                     format=(width, line_length), luma=np.asarray(luma), chroma=np.asarray(chroma),
                     port_b=np.asarray(port_b), expected=expected, start=self.next_line)
        self.fields.append(entry)
        self.next_line += pre + active + post
        return len(self.fields) - 1

    def rows_shown(self, field, pairs):
        rows = set()
        for k in range(pairs):
            for which in range(2):
                row = 2 * k + which + field - 4
                if 0 <= row < 2 * self.field_lines:
                    rows.add(row)
        return len(rows)

    def format_word(self, entry):
        # 0 for the header's W and T, else T/2 in bits 19:8 and W/8 in bits 7:0
        width, line_length = entry["format"]
        if (width, line_length) == (self.width, self.line_length):
            return 0
        return (line_length // 2) << 8 | width // 8

    # events

    def event(self, code, line, position, fine_ps=0, length_ns=0, a=0, b=0, c=0, d=0, e=0):
        self.events.append([code, line, position, fine_ps, length_ns, a, b, c, d, e])

    def read(self, line, position, address, value, mask):
        self.event(EV_READ, line, position, a=address, b=value, c=mask)

    def write(self, line, address, value):
        self.event(EV_WRITE, line, 0, a=address, b=value)
        if address == REG_CONSIST:
            self.consist = value
        if address == REG_MOTION:
            self.motion = value

    def soft_reset(self, line, position, control, options=0, fine_ps=0, together_ns=0):
        # status expected after the release (bits 1:0 clear, bit 2 the clear flag)
        clear_after = self.model.clear or bool(control & 1) or together_ns > 0
        self.event(EV_SOFT_RESET, line, position, fine_ps, 0, a=control, b=options,
                   c=4 if clear_after else 0, d=0x7, e=together_ns)
        if control & 1 or together_ns:
            self.model.core_reset()

    def pin_reset(self, line, position, length_ns, first_read=False, fine_ps=0, release=None):
        release_line, release_position = release if release else (0, 0)
        self.event(EV_PIN_RESET, line, position, fine_ps, length_ns, a=release_line, b=release_position,
                   c=1 if first_read else 0)
        self.model.core_reset()

    def stopped_reset(self, line, position, kind):
        # the core is reset either way; after CORE_RESET only the clear flag remains in STATUS
        self.event(EV_CLOCK_STOP, line, position, a=kind, c=4, d=0x7)
        self.model.core_reset()

    def write_file(self, generator="tests/cases/make_cases.py"):
        hf = self.field_lines
        stride = max([self.width] + [entry["format"][0] for entry in self.fields])
        nfields = len(self.fields)
        field_base = HEADER_WORDS
        event_base = field_base + FIELD_WORDS * nfields
        pa_base = event_base + EVENT_WORDS * len(self.events)
        pb_base = pa_base + nfields * hf * stride
        exp_base = pb_base + nfields * (hf + 2) * stride
        total = exp_base + nfields * (hf + 2) * 2 * stride
        assert total < 1 << 18, "case %s too large" % self.name

        header = [0] * HEADER_WORDS
        header[0] = MAGIC
        header[1] = self.width
        header[2] = hf
        header[3] = self.line_length
        header[4] = self.start_consist
        header[5] = self.start_motion
        header[6] = nfields
        header[7] = len(self.events)
        header[8] = LEAD_LINES
        header[9] = TRAIL_LINES
        header[10] = field_base
        header[11] = event_base
        header[12] = pa_base
        header[13] = pb_base
        header[14] = exp_base
        header[15] = self.flags
        header[16] = self.core_offset_ps
        header[17] = self.vin_offset_ps
        header[18] = total

        # every line of pixel data takes the case's largest width, narrower lines padded with 0
        def padded(values):
            values = np.asarray(values, dtype=np.int64)
            pad = [(0, 0)] * (values.ndim - 1) + [(0, stride - values.shape[-1])]
            return np.pad(values, pad).reshape(-1).tolist()

        words = list(header)
        for entry in self.fields:
            words += [entry["field"], entry["pre"], entry["active"], entry["post"], entry["check_end"],
                      entry["min_rows"], entry["flags"], self.format_word(entry)]
        events = sorted(self.events, key=lambda item: (item[1], item[2]))
        for item in events:
            words += item
        for entry in self.fields:
            words += padded((entry["luma"] << 10) | entry["chroma"])
        for entry in self.fields:
            words += padded(entry["port_b"])
        for entry in self.fields:
            words += padded(entry["expected"])
        assert len(words) == total
        assert all(0 <= word < 1 << 20 for word in words)

        path = os.path.join(OUTPUT_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s from model/dei_model.py; do not edit.\n" % generator)
            for start in range(0, len(words), 8):
                handle.write(" ".join("%05x" % word for word in words[start:start + 8]) + "\n")
        return path, len(words)


# scenario checks

def differs_with_history(case, luma, chroma, port_b, field, history, spare):
    # expected output if the field read the stale history instead of zero
    stale = DeinterlacerModel(case.width, case.field_lines)
    stale.history = dict(history)
    stale.spare = dict(spare)
    stale.clear = False
    fresh = DeinterlacerModel(case.width, case.field_lines)
    a = stale.process_field(luma, chroma, port_b, field, case.consist, case.motion)
    b = fresh.process_field(luma, chroma, port_b, field, case.consist, case.motion)
    return sum(int(np.count_nonzero(x[1] != y[1])) for x, y in zip(a, b))


def differs_with_consist(case, luma, chroma, port_b, field, consist):
    # interpolated pixels that change if the field ran at another threshold
    runs = []
    for value in (case.consist, consist):
        probe = DeinterlacerModel(case.width, case.field_lines)
        probe.history = dict(case.model.history)
        probe.spare = dict(case.model.spare)
        probe.clear = case.model.clear
        runs.append(probe.process_field(luma, chroma, port_b, field, value, case.motion))
    return sum(int(np.count_nonzero(x[1] != y[1])) for x, y in zip(*runs))


def motion_sequence(case, count, first_field=0, seed=0):
    # scene fields with a moving box, port B from the previous scene field
    fields = []
    hf = case.field_lines
    for step in range(count):
        field = (first_field + step) % 2
        current = scene_frame(case.width, 2 * hf + 2, step + 1, seed)
        previous = scene_frame(case.width, 2 * hf + 2, step, seed)
        luma, chroma = field_of(current, field, hf)
        fields.append((field, luma, chroma, port_b_of(previous, field, hf)))
    return fields


def noisy_field(case, field, chroma_low=4, chroma_high=1019):
    hf = case.field_lines
    luma, chroma = noise_frame(case.rng, case.width, 2 * hf + 2, chroma_low, chroma_high)
    live_luma, live_chroma = field_of((luma, chroma), field, hf)
    port_b = case.rng.integers(0, 1024, (hf + 2, case.width))
    return live_luma, live_chroma, port_b


def extreme_field(case, field):
    # dark left half and bright right half with port B beyond the clip limits
    hf = case.field_lines
    half = case.width // 2
    luma = np.empty((hf, case.width), dtype=np.int64)
    luma[:, :half] = case.rng.integers(4, 13, (hf, half))
    luma[:, half:] = case.rng.integers(1010, 1020, (hf, case.width - half))
    chroma = case.rng.integers(0, 1024, (hf, case.width))
    port_b = np.empty((hf + 2, case.width), dtype=np.int64)
    port_b[:, :half] = case.rng.integers(0, 4, (hf + 2, half))
    port_b[:, half:] = case.rng.integers(1020, 1024, (hf + 2, case.width - half))
    return luma, chroma, port_b


def static_field(case, field, frame):
    luma, chroma = field_of(frame, field, case.field_lines)
    return luma, chroma, port_b_of(frame, field, case.field_lines)


def mixed_field(case, field, static_left):
    # one half static with low motion, the other half noise with high motion, so
    # a history read that should have been zero shows on the static half
    hf = case.field_lines
    half = case.width // 2
    frame = static_frame(case.rng, case.width, 2 * hf + 2)
    luma, chroma, port_b = static_field(case, field, frame)
    noise_luma, noise_chroma, noise_b = noisy_field(case, field)
    moving = slice(half, case.width) if static_left else slice(0, half)
    luma[:, moving] = noise_luma[:, moving]
    chroma[:, moving] = noise_chroma[:, moving]
    port_b[:, moving] = noise_b[:, moving]
    return luma, chroma, port_b


def ramp_field(case, field):
    # a luma ramp along every line, so on line k = 0, where all window rows are line 0, every direction
    # passes the range test and only the costs keep d = 0; chroma is noise, so a direction other than 0
    # shows in the chroma of the interpolated line
    hf = case.field_lines
    ramp = np.linspace(60, 980, case.width).round().astype(np.int64)
    luma = np.repeat(ramp[None, :], hf, axis=0)
    chroma = case.rng.integers(4, 1020, (hf, case.width))
    port_b = case.rng.integers(0, 1024, (hf + 2, case.width))
    return luma, chroma, port_b


def saturating_field(case, field):
    luma, chroma, _ = noisy_field(case, field)
    return luma, chroma, saturating_port_b(luma, case.field_lines)


# cases

def case_workload():
    case = Case("workload", 1920, 8, seed=11)
    case.flags = READ_LINE_CYCLES
    for field, luma, chroma, port_b in motion_sequence(case, 2, seed=5):
        case.add_field(field, luma, chroma, port_b, sync=(field == 0))
    case.event(EV_LINE_CYCLES, case.next_line + 1, 0)
    case.read(case.next_line + 1, 0, REG_FIELD_COUNT, 2, 0xFFFF)
    return case


def case_pictures():
    # O1: static picture, where a port B weave error of one pixel changes the output
    # O3: steep edges at directions +7 and -7, with and without the consistency limit
    case = Case("pictures", 48, 8, seed=21)
    hf = case.field_lines
    frame = static_frame(case.rng, case.width, 2 * hf + 2)
    for field in (0, 1):
        luma, chroma, port_b = static_field(case, field, frame)
        probes = []
        for shift in (-1, 1):
            probe = DeinterlacerModel(case.width, hf)
            probe.history = dict(case.model.history)
            probe.clear = case.model.clear
            probes.append(probe.process_field(luma, chroma, np.roll(port_b, shift, axis=1), field, case.consist,
                                              case.motion))
        index = case.add_field(field, luma, chroma, port_b, sync=(field == 0))
        good = case.fields[index]["expected"]
        for pairs in probes:
            changed = sum(int(np.count_nonzero(pairs[k][1][2:-2] != good[k, 1][2:-2])) for k in range(hf + 2))
            assert changed > 0.8 * (hf + 2) * (case.width - 4), "static picture misses a weave error"

    directions = {}
    for consist, slopes in ((15, (7, -7)), (2, (-7, 7)), (1, (7, -7))):
        case.write(case.upcoming(2), REG_CONSIST, consist)
        for field, slope in zip((0, 1), slopes):
            frame = edge_frame(case.rng, case.width, 2 * hf + 2, slope)
            luma, chroma = field_of(frame, field, hf)
            port_b = np.clip(port_b_of(frame, field, hf) + case.rng.integers(-40, 41, (hf + 2, case.width)), 0, 1023)
            settings = FieldSettings(case.width, hf, consist)
            for k in range(hf + 2):
                chosen = interpolate_line(luma, chroma, port_b[k], k, settings).dsel
                for d in chosen.tolist():
                    directions[d] = directions.get(d, 0) + 1
            case.add_field(field, luma, chroma, port_b)
    assert directions.get(7, 0) > 100 and directions.get(-7, 0) > 100, directions

    # equal costs for +d and -d
    case.write(case.upcoming(2), REG_CONSIST, 15)
    for field, reach in ((0, 2), (1, 3)):
        frame = tie_frame(case.width, 2 * hf + 2, reach)
        luma, chroma = field_of(frame, field, hf)
        case.add_field(field, luma, chroma, port_b_of(frame, field, hf))

    # clipping of chroma and port B, motion shift range
    for field, consist, motion in ((0, 0, 0), (1, 5, 7)):
        case.write(case.upcoming(2), REG_CONSIST, consist)
        case.write(case.upcoming(3), REG_MOTION, motion)
        case.add_field(field, *noisy_field(case, field, 0, 1023))
    case.write(case.upcoming(2), REG_CONSIST, 2)
    case.write(case.upcoming(3), REG_MOTION, 3)
    index = case.add_field(0, *extreme_field(case, 0))
    luma = case.fields[index]["expected"][:, 1] >> 10
    assert (luma == 4).sum() > 20 and (luma == 1019).sum() > 20

    # Threshold 10 on noise: the choice steps by exactly 10 (as from +7 to -3) on a few pixels a field.
    # Fields are added until every such step, in both directions, has been taken twice.
    case.write(case.upcoming(2), REG_CONSIST, 10)
    settings = FieldSettings(case.width, hf, 10)
    steps = {(d, d - 10): 0 for d in range(3, 8)}
    steps.update({(d - 10, d): 0 for d in range(3, 8)})
    field = 1
    while min(steps.values()) < 2:
        assert len(case.fields) < 24, steps
        luma, chroma, port_b = noisy_field(case, field)
        for k in range(hf + 2):
            chosen = interpolate_line(luma, chroma, port_b[k], k, settings).dsel.tolist()
            for step in zip(chosen, chosen[1:]):
                if step in steps:
                    steps[step] += 1
        case.add_field(field, luma, chroma, port_b)
        field ^= 1

    # Every threshold from 1 to 14 on noise at MOTION = 0, where lp is 15 almost everywhere and the output is
    # the directional pixel. A field is kept only when it differs from the same field one threshold lower,
    # so each threshold value decides some choice of exactly its own step.
    case.write(case.upcoming(3), REG_MOTION, 0)
    for consist in range(1, 15):
        case.write(case.upcoming(2), REG_CONSIST, consist)
        for attempt in range(4):
            luma, chroma, port_b = noisy_field(case, field)
            if differs_with_consist(case, luma, chroma, port_b, field, consist - 1) > 0:
                break
        else:
            raise AssertionError("no noise field tells CONSIST %d from %d" % (consist, consist - 1))
        case.add_field(field, luma, chroma, port_b)
        field ^= 1
    return case


def case_spi():
    # register map, writes ignored where read-only, cut and long frames,
    # L1 (first frame after each reset) and case 1: rst_n pulses for the minimum
    # length during the first byte of a read frame and rises after that byte; the
    # rest of the frame carries write patterns that must be ignored, so every
    # register still reads its reset value and the next frame works
    case = Case("spi", 48, 4, seed=31)
    case.flags = TEST_PINS
    case.add_field(0, *noisy_field(case, 0), sync=True)

    # the register map is checked with both domains held in reset for most of a field
    case.event(EV_SPI_SUITE, case.upcoming(2), 0)
    case.model.core_reset()
    case.add_field(1, *noisy_field(case, 1), stop=0)

    field = case.add_field(0, *noisy_field(case, 0), sync=True, stop=2)
    case.event(EV_FRAME_RESET, case.line_of(field, 2), case.mid_active() - 40)
    case.model.core_reset()

    field = case.add_field(1, *noisy_field(case, 1), sync=True, stop=3)
    case.pin_reset(case.line_of(field, 3), case.mid_active(), 200, first_read=True)

    field = case.add_field(0, *noisy_field(case, 0), sync=True, stop=3)
    case.soft_reset(case.line_of(field, 3), case.mid_active(), 1, FIRST_WRITE)

    field = case.add_field(1, *noisy_field(case, 1), sync=True, stop=1)
    case.soft_reset(case.line_of(field, 1), case.mid_active(), 2, 0)

    case.add_field(0, *noisy_field(case, 0), sync=True)
    case.add_field(1, *noisy_field(case, 1))
    return case


def case_reset_core():
    # case 2 (core part), L4 and L5: the core datapath alone is reset in mid-line
    # while video runs; the output keeps its line and frame timing throughout,
    # the next field matches the model with the history read as zero
    case = Case("reset_core", 48, 6, seed=41)
    hf = case.field_lines
    for field, luma, chroma, port_b in motion_sequence(case, 2, seed=8):
        case.add_field(field, luma, chroma, port_b, sync=(field == 0))

    field = case.add_field(0, *noisy_field(case, 0), stop=3)
    history, spare = dict(case.model.history), dict(case.model.spare)
    case.soft_reset(case.line_of(field, 3), case.mid_active(), 1, HOLD_STATUS)

    frame = static_frame(case.rng, case.width, 2 * hf + 2)
    luma, chroma, port_b = static_field(case, 1, frame)
    assert differs_with_history(case, luma, chroma, port_b, 1, history, spare) > 20
    case.add_field(1, luma, chroma, port_b, sync=True)

    field = case.add_field(0, *static_field(case, 0, frame), stop=4)
    case.soft_reset(case.line_of(field, 4), case.mid_active() + 5, 1, 0, fine_ps=3100)
    case.add_field(1, *noisy_field(case, 1), sync=True)
    case.add_field(0, *static_field(case, 0, frame))

    # Reset in the horizontal blanking before line k = 1, after line k = 0's pair has reached the output
    # buffer and before line k = 1's entries arrive. Every active line up to the next field shows that pair.
    field = case.add_field(1, *ramp_field(case, 1), stop=1)
    case.soft_reset(case.line_of(field, 1), HELD_POSITION, 1, HELD_PAIR)
    case.add_field(0, *noisy_field(case, 0), sync=True)
    return case


def case_reset_video():
    # case 2 (video part) and L4: the video domain alone is reset in mid-line
    # while the core runs; the next field matches the model, which keeps the
    # history that the core wrote before the flush
    case = Case("reset_video", 48, 6, seed=51)
    hf = case.field_lines
    for field, luma, chroma, port_b in motion_sequence(case, 2, seed=9):
        case.add_field(field, luma, chroma, port_b, sync=(field == 0))
    frame = static_frame(case.rng, case.width, 2 * hf + 2)

    # top field, line k = 4 (history line 2, first of its block row)
    field = case.add_field(0, *noisy_field(case, 0), stop=4)
    case.soft_reset(case.line_of(field, 4), case.mid_active(), 2, HOLD_STATUS)
    case.add_field(1, *static_field(case, 1, frame), sync=True)

    # top field, first tail line
    field = case.add_field(0, *noisy_field(case, 0), stop=hf)
    case.soft_reset(case.line_of(field, hf), case.mid_active(), 2, 0, fine_ps=5200)
    case.add_field(1, *static_field(case, 1, frame), sync=True)

    # bottom field, second tail line
    case.add_field(0, *noisy_field(case, 0))
    field = case.add_field(1, *noisy_field(case, 1), stop=hf + 1)
    case.soft_reset(case.line_of(field, hf + 1), case.mid_active(), 2, 0, fine_ps=9000)
    case.add_field(0, *static_field(case, 0, frame), sync=True)
    case.add_field(1, *static_field(case, 1, frame))

    # Released in the horizontal blanking of the line before line k=0: W and T are measured too late for
    # the pair of line k=0, so neither the output nor the core takes that field. The clearing write
    # lands RELEASE_CLOCKS after the setting one.
    field = case.add_field(0, *mixed_field(case, 0, True), stop=0)
    case.soft_reset(case.line_of(field, -2), case.line_length + 120 - RELEASE_CLOCKS, 2, 0)
    case.add_field(1, *mixed_field(case, 1, False), sync=True)

    # released 40 clocks ahead of the EAV of that line: the field is taken
    field = case.add_field(0, *mixed_field(case, 0, True), sync=True)
    case.soft_reset(case.line_of(field, -2), case.line_length - 40 - RELEASE_CLOCKS, 2, 0)
    case.add_field(1, *static_field(case, 1, frame))
    return case


def case_reset_chip():
    # rst_n in mid-line, and rst_n released in the first clock of a field with
    # the first SPI frame starting right after the release
    case = Case("reset_chip", 48, 6, seed=61)
    hf = case.field_lines
    for field, luma, chroma, port_b in motion_sequence(case, 2, seed=10):
        case.add_field(field, luma, chroma, port_b, sync=(field == 0))

    field = case.add_field(0, *mixed_field(case, 0, False), stop=3)
    case.pin_reset(case.line_of(field, 3), case.mid_active(), 1000)
    case.add_field(1, *mixed_field(case, 1, True), sync=True)

    field = case.add_field(0, *mixed_field(case, 0, False), stop=hf + 1)
    start = case.line_of(field, hf + 1)
    case.pin_reset(start, case.line_length - case.width + 10, 0, release=(start + 1, 0))
    case.add_field(1, *mixed_field(case, 1, True), sync=True)

    field = case.add_field(0, *mixed_field(case, 0, False), stop=2)
    case.pin_reset(case.line_of(field, 2), case.mid_active(), 200, first_read=True, fine_ps=2700)
    case.add_field(1, *mixed_field(case, 1, True), sync=True)
    case.add_field(0, *noisy_field(case, 0))
    return case


def case_cut_field():
    # case 3: an input field ends after half its lines, as after an upstream
    # re-lock, and normal fields follow; the output frame realigns at the next
    # field's line k = 0 with no reset, so row positions, frame length and the
    # codes are checked throughout, and the clear flag is left as it was
    case = Case("cut_field", 48, 6, seed=71)
    hf = case.field_lines

    # first field after reset cut short: the flag stays set
    case.add_field(0, *noisy_field(case, 0), active=hf // 2, post=0, stop=hf // 2, sync=True)
    case.count_known = False
    case.add_field(1, *saturating_field(case, 1))
    case.add_field(0, *noisy_field(case, 0))

    # bottom field cut short in steady state
    case.add_field(1, *noisy_field(case, 1), active=hf // 2, post=0, stop=hf // 2)
    case.add_field(0, *saturating_field(case, 0))
    case.add_field(1, *noisy_field(case, 1))
    case.add_field(0, *noisy_field(case, 0))
    return case


def case_video_after_core():
    # case 4: a video soft reset during the first field after a core reset cuts
    # that field short, so the clear flag stays set (STATUS bit 2) and the next
    # field must still read the history as zero
    # W = 312 ends each line 56 pixels into history word 2, in bank 0, so stray pixels after a line's
    # last one would land in the bank that already holds the next line's word 0.
    case = Case("video_after_core", 312, 6, seed=81)
    hf = case.field_lines
    for field, luma, chroma, port_b in motion_sequence(case, 2, seed=12):
        case.add_field(field, luma, chroma, port_b, sync=(field == 0))

    field = case.add_field(0, *noisy_field(case, 0), stop=3)
    case.soft_reset(case.line_of(field, 3), case.mid_active(), 1, 0)

    # bottom field, line k = 3 is history line 2
    field = case.add_field(1, *noisy_field(case, 1), sync=True, stop=3)
    history, spare = dict(case.model.history), dict(case.model.spare)
    case.soft_reset(case.line_of(field, 3), case.mid_active(), 2, HOLD_STATUS)
    assert case.model.clear

    frame = static_frame(case.rng, case.width, 2 * hf + 2)
    luma, chroma, port_b = static_field(case, 0, frame)
    stale = dict(history)
    assert differs_with_history(case, luma, chroma, port_b, 0, stale, spare) > 20
    case.add_field(0, luma, chroma, port_b, sync=True)
    case.add_field(1, *static_field(case, 1, frame))
    return case


def case_reset_sweep(name, seed, phase_shift):
    # every reset at its minimum length, alone and together, from the traffic of
    # a random line and position, with the release phase swept over a core_clk
    # period; each field after a reset is checked and carries the next reset
    case = Case(name, 48, 4, seed=seed)
    hf = case.field_lines
    kinds = ["pin", "core", "video", "both", "all", "pin", "video", "core", "all", "both"]
    case.add_field(0, *noisy_field(case, 0), sync=True)
    for step, kind in enumerate(kinds):
        field = len(case.fields) % 2
        fine = int((step + phase_shift) * 11428 / len(kinds)) % 11428
        if kind == "video":
            # the abandoned line must write no history word
            choices = [hf + 1, 1, 3] if field else [hf, 2, 0]
        else:
            choices = list(range(hf + 2))
        k = int(case.rng.choice(choices))
        index = case.add_field(field, *mixed_field(case, field, step % 2 == 0), sync=step > 0, stop=k)
        line = case.line_of(index, k)
        position = int(case.rng.integers(case.line_length - case.width + 4, case.line_length - 6))
        if kind == "pin":
            case.pin_reset(line, position, 200, first_read=bool(step % 2), fine_ps=fine)
        elif kind == "all":
            case.soft_reset(line, position, 3, 0, fine_ps=fine, together_ns=200)
        else:
            control = {"core": 1, "video": 2, "both": 3}[kind]
            case.soft_reset(line, position, control, 0, fine_ps=fine)
    field = len(case.fields) % 2
    case.add_field(field, *mixed_field(case, field, len(kinds) % 2 == 0), sync=True)
    return case


def case_frame_wrap():
    # A frame of 129 lines (Hf = 42), so the line counter needs eight bits, and a vertical blanking
    # interval six lines longer than usual before the second field. The counter runs on through the
    # end of the frame into the next one's active lines (n = 41 onwards) until that field's line k = 0
    # realigns it. The history also spans 21 block rows here.
    case = Case("frame_wrap", 48, 42, seed=101)
    for step, (field, luma, chroma, port_b) in enumerate(motion_sequence(case, 4, seed=14)):
        case.add_field(field, luma, chroma, port_b, sync=(step == 0), extra_pre=6 if step == 1 else 0)
    return case


def case_clock_stop():
    # vin_clk stopped across resets, as while a video source starts: rst_n rises with the clock stopped,
    # then CORE_RESET is set and cleared with it stopped and the clock restarts inside a STATUS read.
    # Both happen in vertical blanking, after the last pair of the previous field has left.
    case = Case("clock_stop", 48, 4, seed=111)
    case.add_field(0, *noisy_field(case, 0), sync=True)
    case.add_field(1, *noisy_field(case, 1))
    case.stopped_reset(case.upcoming(2), 100, STOP_PIN_RESET)
    case.add_field(0, *noisy_field(case, 0), sync=True, extra_pre=4)
    case.add_field(1, *noisy_field(case, 1))
    case.stopped_reset(case.upcoming(2), 100, STOP_CORE_RESET)
    case.add_field(0, *noisy_field(case, 0), sync=True)
    case.add_field(1, *noisy_field(case, 1))

    # Again in mid-line, so that vin_clk stops with entries in both FIFOs and their pointers away
    # from 0. Each side must see the other's cleared pointer before it resumes, or the next field
    # would take stale entries.
    field = case.add_field(0, *noisy_field(case, 0), stop=3)
    case.stopped_reset(case.line_of(field, 3), case.mid_active(), STOP_CORE_RESET)
    case.add_field(1, *noisy_field(case, 1), sync=True)
    case.add_field(0, *noisy_field(case, 0))
    return case


def main():
    cases = [case_workload(), case_pictures(), case_spi(), case_reset_core(), case_reset_video(),
             case_reset_chip(), case_cut_field(), case_video_after_core(),
             case_reset_sweep("reset_sweep_a", 91, 0.0), case_reset_sweep("reset_sweep_b", 97, 0.5),
             case_frame_wrap(), case_clock_stop()]
    total = 0
    for case in cases:
        path, words = case.write_file()
        size = os.path.getsize(path)
        total += size
        print("%-18s %3d fields %3d events %7d words %8d bytes" % (case.name, len(case.fields), len(case.events),
                                                                   words, size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main()
