#!/usr/bin/env python3
# Writes tests/cases/width_<W>.hex for line widths of 8 modulo 128 pixels from the reference model.
# Run from the repository root: python3 tests/cases/make_width_cases.py

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from make_cases import Case, differs_with_history, motion_sequence  # noqa: E402

# Every allowed width of 8 modulo 128 pixels. Such a line ends in a history word of one block, which
# closes eight cycles after the word before it. Short fields keep the runs brief; the moving box gives
# every field after the first a history that is not all zero, and the output must depend on it.
WIDTHS = ((264, 6, 4), (648, 4, 4), (1032, 6, 4), (1416, 4, 4), (1800, 4, 4))


def case_width(width, field_lines, count):
    case = Case("width_%d" % width, width, field_lines, seed=width)
    case.model.late_change = True
    rows = []
    for index, (field, luma, chroma, port_b) in enumerate(motion_sequence(case, count, seed=width)):
        history = dict(case.model.history)
        nonzero = sum(1 for level in history.values() if level)
        if index:
            assert not case.model.clear, "field %d of %s would read no history" % (index, case.name)
            assert nonzero, "field %d of %s reads an all-zero history" % (index, case.name)
            changed = differs_with_history(case, luma, chroma, port_b, field, history, case.model.spare)
            assert changed, "field %d of %s does not depend on the history" % (index, case.name)
        else:
            changed = 0
        case.add_field(field, luma, chroma, port_b, sync=(index == 0))
        rows.append((index, field, len(history), nonzero, changed))
    return case, rows


def main():
    for width, field_lines, count in WIDTHS:
        case, rows = case_width(width, field_lines, count)
        path, words = case.write_file("tests/cases/make_width_cases.py")
        print("%-12s W=%d Hf=%d %d fields %7d words %8d bytes" % (case.name, width, field_lines, len(case.fields),
                                                                  words, os.path.getsize(path)))
        for index, field, blocks, nonzero, changed in rows:
            print("  field %d (bit %d): history blocks %3d, not zero %3d, pixels that depend on it %5d"
                  % (index, field, blocks, nonzero, changed))


if __name__ == "__main__":
    main()
