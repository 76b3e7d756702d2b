#!/usr/bin/env python3
# Writes tests/cases/scene_cut.hex for the late change (CUT_THRESHOLD) from the reference model.
# Run from the repository root: python3 tests/cases/make_scene_cut.py

import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import (case_cut_field, field_of, port_b_of, saturating_field, static_field,  # noqa: E402
                        static_frame)
from dei_model import CUT_THRESHOLD_RESET  # noqa: E402

REG_CUT_THRESHOLD = 0x08

# A scene cut at W = 48 and Hf = 6 sums about 4,000, a still field at most 336 and a full field 4,320.
# The flag is set from 1,280 up (total >> 8 above 4).
CUT_THRESHOLD = 4


def write_threshold(case, line, value):
    case.write(line, REG_CUT_THRESHOLD, value)
    case.model.cut_threshold = value


def interpolated_differences(pairs, expected):
    changed = 0
    deviation = 0
    for k, pair in enumerate(pairs):
        luma = pair[1] >> 10
        want = expected[k, 1] >> 10
        changed += int(np.count_nonzero(pair[1] != expected[k, 1]))
        deviation += int(np.abs(luma - want).sum())
    return changed, deviation


class FrozenTwin:
    # the same fields through the frozen model, to measure what the frozen chip would show
    def __init__(self, case):
        self.case = case
        self.model = copy.deepcopy(case.model)
        self.model.late_change = False
        self.rows = []

    def add_field(self, label, field, luma, chroma, port_b, **options):
        case = self.case
        index = case.add_field(field, luma, chroma, port_b, **options)
        total = case.model.motion_total
        pairs = self.model.process_field(luma, chroma, port_b, field, case.consist, case.motion, options.get("stop"))
        changed, deviation = interpolated_differences(pairs, case.fields[index]["expected"])
        self.rows.append((index, label, total, case.model.clear, changed, deviation))
        return index, changed


def stale_history_matters(case, luma, chroma, port_b, field):
    # interpolated pixels that change if the history were read as 0
    probes = []
    for clear in (case.model.clear, True):
        probe = copy.deepcopy(case.model)
        probe.clear = clear
        probes.append(probe.process_field(luma, chroma, port_b, field, case.consist, case.motion))
    return sum(int(np.count_nonzero(a[1] != b[1])) for a, b in zip(*probes))


def flat_field(case, field, level):
    # flat picture with port B offset so that pixel (k, x) has exactly lp = level[k, x]
    hf = case.field_lines
    luma = np.full((hf, case.width), 500, dtype=np.int64)
    chroma = np.full((hf, case.width), 512, dtype=np.int64)
    return luma, chroma, 500 + (np.asarray(level, dtype=np.int64) << case.motion)


def history_lines(case, field):
    return [k for k in range(case.field_lines + 2) if 0 <= k - 2 + field < case.field_lines]


def bound_field(case, field, total, outside):
    # The total is made of lp = 15 from the first pixel of the history lines on and the remainder on the
    # field's last pixel, which therefore always counts. The lines outside the history move at full
    # scale if asked.
    hf = case.field_lines
    lines = history_lines(case, field)
    level = np.zeros((hf + 2, case.width), dtype=np.int64)
    last = total % 15 or 15
    flat = level[lines].reshape(-1)
    flat[:(total - last) // 15] = 15
    flat[-1] = last
    level[lines] = flat.reshape(len(lines), case.width)
    if outside:
        others = [k for k in range(hf + 2) if k not in lines]
        level[others] = 15
    return flat_field(case, field, level)


def case_scene_cut():
    # The cut_field sequence at the reset value of CUT_THRESHOLD, where the chip must act as frozen, then
    # a still scene, a cut to another still scene, and the cases where the compare meets a write or a
    # field cut short.
    case = case_cut_field()
    case.name = "scene_cut"
    case.model.late_change = True
    hf = case.field_lines
    width = case.width

    # A core reset in the vertical interval sets the clear flag on either chip, so scene A starts
    # clean and only the cut tells the chips apart.
    case.soft_reset(case.upcoming(2), 100, 1)
    case.count_known = True
    write_threshold(case, case.upcoming(10), CUT_THRESHOLD)
    twin = FrozenTwin(case)
    scene_a = static_frame(case.rng, width, 2 * hf + 2)
    scene_b = static_frame(case.rng, width, 2 * hf + 2)
    twin.add_field("scene A", 1, *static_field(case, 1, scene_a), sync=True)
    twin.add_field("scene A", 0, *static_field(case, 0, scene_a))
    assert not case.model.clear

    # the cut: the live field shows scene B while port B still carries scene A
    luma, chroma = field_of(scene_b, 1, hf)
    twin.add_field("cut to B", 1, luma, chroma, port_b_of(scene_a, 1, hf))
    assert case.model.motion_total >= 2 * 256 * (CUT_THRESHOLD + 1)
    assert case.model.clear

    # On the frozen chip the history of the cut makes these fields directional where B is still.
    for field in (0, 1, 0, 1):
        _, changed = twin.add_field("scene B", field, *static_field(case, field, scene_b))
        assert changed > 0.5 * hf * width, changed

    # CUT_THRESHOLD set back to full scale in line k=2 of a saturating field applies to that field's
    # own compare, so the next field reads the history.
    luma, chroma, port_b = saturating_field(case, 0)
    write_threshold(case, case.upcoming(case.pre_lines(0) + 2), CUT_THRESHOLD_RESET)
    twin.add_field("full motion, write", 0, luma, chroma, port_b)
    assert not case.model.clear and case.model.motion_total >> 8 > CUT_THRESHOLD
    luma, chroma, port_b = static_field(case, 1, scene_b)
    assert stale_history_matters(case, luma, chroma, port_b, 1) > hf * width // 2
    twin.add_field("scene B", 1, luma, chroma, port_b)

    # A field cut short after line k=Hf-2 never compares, however much motion it has summed. The chip
    # takes the next two blanking lines as the cut field's tail lines, which count it in FIELD_COUNT and
    # write history from them, so a saturating field follows, whose output does not depend on the history
    # read. STATUS at its start shows the flag still clear, and its own total sets the flag again.
    write_threshold(case, case.upcoming(10), CUT_THRESHOLD)
    case.count_known = False
    luma, chroma, port_b = saturating_field(case, 0)
    twin.add_field("full motion, cut", 0, luma, chroma, port_b, active=hf - 1, post=0, stop=hf - 1)
    assert not case.model.clear and case.model.motion_total >> 8 > CUT_THRESHOLD
    twin.add_field("full motion", 1, *saturating_field(case, 1))
    assert case.model.clear
    twin.add_field("scene B", 0, *static_field(case, 0, scene_b))

    # Totals at the bound, read back through STATUS at the next field's start. One under it leaves the
    # flag clear although the lines outside the history move at full scale. Exactly at it sets the flag,
    # and only with the last pixel of the field counted.
    bound = 256 * (CUT_THRESHOLD + 1)
    twin.add_field("one under the bound", 1, *bound_field(case, 1, bound - 1, True))
    assert case.model.motion_total == bound - 1 and not case.model.clear
    twin.add_field("at the bound", 0, *bound_field(case, 0, bound, False))
    assert case.model.motion_total == bound and case.model.clear
    twin.add_field("scene B", 1, *static_field(case, 1, scene_b))
    return case, twin.rows


def main():
    case, rows = case_scene_cut()
    path, words = case.write_file("tests/cases/make_scene_cut.py")
    print("%-18s %3d fields %3d events %7d words %8d bytes" % (case.name, len(case.fields), len(case.events), words,
                                                               os.path.getsize(path)))
    print("field  content              total  flag after  frozen chip: pixels changed, luma deviation")
    for index, label, total, clear, changed, deviation in rows:
        print("%5d  %-18s %7d  %-10s  %5d  %7d" % (index, label, total, "set" if clear else "clear", changed,
                                                    deviation))


if __name__ == "__main__":
    main()
