#!/usr/bin/env python3
# Writes tests/cases/width_grow.hex and, for the late change, tests/cases/width_cut.hex: fields whose width
# changes with no reset between, from the reference model.
# Run from the repository root: python3 tests/cases/make_width_grow.py

import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import HELD_SETUP, Case, edge_frame, field_of, noise_frame, saturating_port_b  # noqa: E402
from make_scene_cut import write_threshold  # noqa: E402
from dei_model import CUT_THRESHOLD_RESET, window_rows  # noqa: E402

FIELD_LINES = 2
NARROW = (48, 200)
WIDE = (288, 448)
WIDER = (408, 568)
MOTION_LEVEL = 12
CUT_THRESHOLD = 4


def still_field(case, frame, field, width, moving_from=None):
    # port B is the vertical average of every pixel, so lp = 0 everywhere but from moving_from on, where
    # port B lies MOTION_LEVEL codes off it (MOTION = 0)
    hf = case.field_lines
    luma, chroma = field_of((frame[0][:, :width], frame[1][:, :width]), field, hf)
    lines = []
    for k in range(hf + 2):
        _, above, below, _ = window_rows(k, hf)
        lines.append((luma[above] + luma[below] + 1) >> 1)
    port_b = np.array(lines, dtype=np.int64)
    if moving_from is not None:
        moving = port_b[:, moving_from:]
        port_b[:, moving_from:] = np.where(moving < 512, moving + MOTION_LEVEL, moving - MOTION_LEVEL)
    return luma, chroma, port_b


def saturating_wide_field(case, field):
    hf = case.field_lines
    luma, chroma = field_of(noise_frame(case.rng, WIDE[0], 2 * hf + 2), field, hf)
    return luma, chroma, saturating_port_b(luma, hf)


def add(case, field, content, line_format, **options):
    return case.add_field(field, *content, width=line_format[0], line_length=line_format[1], **options)


def with_top(case, field, content, width, hist_top):
    probe = copy.deepcopy(case.model)
    probe.width = width
    probe.hist_top = hist_top
    return probe.process_field(*content, field, case.consist, case.motion)


def check_reads(case, rows, field, content, width, hist_tops, least):
    # the field's interpolated pixels that would change if hist_top held another value, all in the words
    # between the two values
    fresh = with_top(case, field, content, width, case.model.hist_top)
    for hist_top in hist_tops:
        other = with_top(case, field, content, width, hist_top)
        changed = [np.nonzero(a[1] != b[1])[0] for a, b in zip(fresh, other)]
        count = sum(len(x) for x in changed)
        first = min((int(x[0]) for x in changed if len(x)), default=-1)
        lowest = 128 * (min(hist_top, case.model.hist_top) + 1)
        assert count >= least and first >= lowest, (case.name, len(case.fields), hist_top, count, first)
        rows.append((case.name, len(case.fields), field, width, hist_top, count, first))
    return fresh, other


def new_case(name, seed, frame_width):
    # case at W = 48 and T = 200 with its registers written in reset, and its still picture
    case = Case(name, NARROW[0], FIELD_LINES, consist=2, motion=0, seed=seed, line_length=NARROW[1])
    case.model.late_change = True
    case.flags = HELD_SETUP
    return case, edge_frame(case.rng, frame_width, 2 * FIELD_LINES + 2, 5)


def case_width_grow(rows):
    # A saturating field at W = 288 first fills history words 0 to 2 of block row 0 with 15, which the
    # SRAMs keep through rst_n as they would keep their power-up contents. From rst_n on: three still
    # fields at W = 48, which write word 0 alone, then still fields at W = 288 with no reset, whose words 1
    # and 2 must read 0. A field with motion from x = 128 on and a still field that reads it back follow,
    # then the same at W = 408 (last word 3) with a field at W = 48 between, which leaves hist_top at 3.
    # CUT_THRESHOLD keeps its reset value, so the late change's cut never fires and both chips take the case.
    case, frame = new_case("width_grow", 288, WIDER[0])

    add(case, 1, saturating_wide_field(case, 1), WIDE, sync=True)
    assert all(case.model.history[(0, block)] == 15 for block in range(WIDE[0] // 8))

    case.pin_reset(case.upcoming(3), 100, 200)
    for index, field in enumerate((0, 1, 0)):
        add(case, field, still_field(case, frame, field, NARROW[0]), NARROW, sync=index == 0)
    assert not case.model.clear and case.model.hist_top == 0

    # Before the mend words 1 and 2 of the first wide field read the 15s left from before rst_n.
    content = still_field(case, frame, 1, WIDE[0])
    fresh, stale = check_reads(case, rows, 1, content, WIDE[0], (15,), 60)
    x = int(np.nonzero(fresh[2][1] != stale[2][1])[0][0])
    due, before = fresh[2][1][x] >> 10, stale[2][1][x] >> 10
    assert due == content[2][2][x]
    sample = (len(case.fields), x, due, before)
    add(case, 1, content, WIDE)
    assert case.model.hist_top == 2
    add(case, 0, still_field(case, frame, 0, WIDE[0]), WIDE)

    add(case, 1, still_field(case, frame, 1, WIDE[0], moving_from=128), WIDE)
    assert all(case.model.history[(0, block)] == MOTION_LEVEL for block in range(16, WIDE[0] // 8))
    content = still_field(case, frame, 0, WIDE[0])
    check_reads(case, rows, 0, content, WIDE[0], (0, 1), 10)
    add(case, 0, content, WIDE)

    add(case, 1, still_field(case, frame, 1, WIDER[0], moving_from=128), WIDER)
    add(case, 0, still_field(case, frame, 0, NARROW[0]), NARROW)
    assert case.model.hist_top == 3
    content = still_field(case, frame, 1, WIDER[0])
    check_reads(case, rows, 1, content, WIDER[0], (0, 2), 5)
    add(case, 1, content, WIDER)
    return case, sample


def case_width_cut(rows):
    # Late change: two fields at W = 288 with motion from x = 128 on, the second a scene cut. The field at
    # W = 48 after the cut sets hist_top afresh to 0, so the next field at W = 288 reads words 1 and 2 as 0
    # although they hold the motion from before the cut.
    case, frame = new_case("width_cut", 289, WIDE[0])

    add(case, 0, still_field(case, frame, 0, WIDE[0], moving_from=128), WIDE, sync=True)
    write_threshold(case, case.upcoming(10), CUT_THRESHOLD)
    add(case, 1, still_field(case, frame, 1, WIDE[0], moving_from=128), WIDE)
    assert case.model.clear and case.model.hist_top == 2

    write_threshold(case, case.upcoming(10), CUT_THRESHOLD_RESET)
    add(case, 0, still_field(case, frame, 0, NARROW[0]), NARROW)
    assert not case.model.clear and case.model.hist_top == 0
    content = still_field(case, frame, 1, WIDE[0])
    check_reads(case, rows, 1, content, WIDE[0], (2,), 20)
    add(case, 1, content, WIDE)
    add(case, 0, still_field(case, frame, 0, WIDE[0]), WIDE)
    return case


def main():
    rows = []
    grow, sample = case_width_grow(rows)
    cut = case_width_cut(rows)
    for case in (grow, cut):
        path, words = case.write_file("tests/cases/make_width_grow.py")
        print("%-12s %2d fields %3d events %7d words %8d bytes" % (case.name, len(case.fields), len(case.events),
                                                                 words, os.path.getsize(path)))
    for name, index, field, width, hist_top, count, first in rows:
        print("  %s field %d (bit %d, W=%d): %3d interpolated pixels change with hist_top %d, the first at x=%d"
              % (name, index, field, width, count, hist_top, first))
    print("  width_grow field %d, pair k=2, x=%d: Y=%d due (port B), %d with the words left from before rst_n" % sample)


if __name__ == "__main__":
    main()
