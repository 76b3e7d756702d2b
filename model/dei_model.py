"""Bit-exact reference model of the Almere-DEI pixel function and output line order."""

import numpy as np

CLIP_LOW = 4
CLIP_HIGH = 1019
FRAME_FIRST_ACTIVE = 41
PAIR_ALIGN = 37
CUT_THRESHOLD_RESET = 0xFFFF
MOTION_TOTAL_MAX = (1 << 24) - 1


def clip(values):
    return np.minimum(CLIP_HIGH, np.maximum(CLIP_LOW, values))


def pack(luma, chroma):
    return (np.asarray(luma, dtype=np.int64) << 10) | np.asarray(chroma, dtype=np.int64)


def rank(d):
    return 2 * abs(d) - (1 if d < 0 else 0)


def chroma_offset(d):
    return 2 * int(d / 2)


class FieldSettings:
    def __init__(self, width, field_lines, consist=2, motion_shift=2, n_dir=15):
        if n_dir % 2 == 0:
            raise ValueError("N_DIR must be odd")
        if width % 24:
            raise ValueError("active width must be a multiple of 24")
        self.width = width
        self.field_lines = field_lines
        self.consist = consist
        self.motion_shift = motion_shift
        self.n_dir = n_dir
        self.reach = (n_dir - 1) // 2


class LineResult:
    def __init__(self, **values):
        self.__dict__.update(values)


def window_rows(k, field_lines):
    return [min(max(k + offset, 0), field_lines - 1) for offset in (-3, -2, -1, 0)]


def interpolate_line(luma, chroma, port_b, k, settings):
    """Directional interpolation of the missing line between field lines k-2 and k-1."""
    width = settings.width
    reach = settings.reach
    row0, row1, row2, row3 = window_rows(k, settings.field_lines)
    x = np.arange(width)

    def tap(row, index):
        return luma[row][np.clip(index, 0, width - 1)]

    # costs, directional luma and range test for every direction
    directions = list(range(-reach, reach + 1))
    above = tap(row1, x)
    below = tap(row2, x)
    low = np.minimum(above, below)
    high = np.maximum(above, below)
    costs = {}
    ydirs = {}
    range_ok = {}
    for d in directions:
        inner = sum(np.abs(tap(row1, x + d + j) - tap(row2, x - d + j)) for j in range(-2, 3))
        outer = sum(np.abs(tap(row0, x + 3 * d + j) - tap(row3, x - 3 * d + j)) for j in range(-2, 3))
        costs[d] = (inner + outer).tolist()
        ydir = (tap(row1, x + d) + tap(row2, x - d) + 1) >> 1
        ydirs[d] = ydir
        range_ok[d] = ((low <= ydir) & (ydir <= high)).tolist() if d else [True] * width

    # choice with the consistency loop
    chosen = np.zeros(width, dtype=np.int64)
    previous = 0
    for position in range(width):
        best = 0
        best_key = (costs[0][position], 0)
        for d in directions:
            if d == 0 or not range_ok[d][position] or abs(d - previous) > settings.consist:
                continue
            key = (costs[d][position], rank(d))
            if key < best_key:
                best = d
                best_key = key
        chosen[position] = best
        previous = best

    # chosen luma and chroma
    ydir = np.array([ydirs[d][position] for position, d in enumerate(chosen.tolist())], dtype=np.int64)
    cdir = np.zeros(width, dtype=np.int64)
    for position, d in enumerate(chosen.tolist()):
        offset = chroma_offset(d)
        if position + offset < 0 or position + offset > width - 1:
            offset = 0
        if position - offset < 0 or position - offset > width - 1:
            offset = 0
        cdir[position] = (int(chroma[row1][position + offset]) + int(chroma[row2][position - offset]) + 1) >> 1

    return LineResult(
        dsel=chosen,
        ydir=ydir,
        cdir=cdir,
        vavg=(above + below + 1) >> 1,
        yorig=luma[row1].copy(),
        corig=chroma[row1].copy(),
        pb=np.asarray(port_b, dtype=np.int64).copy(),
    )


class DeinterlacerModel:
    """Pixel function with the motion history that carries from field to field.

    The width may change between fields (set width before process_field). The history is kept per block
    row and block whatever the width, and hist_top is the last word that complete fields have written
    since the clear flag was set; blocks of a word above it read a Hold of 0.

    With late_change set, the model also sums the field's motion and sets the clear flag for the next
    field when the total exceeds cut_threshold (the CUT_THRESHOLD register).
    """

    def __init__(self, width, field_lines, n_dir=15, late_change=False):
        self.width = width
        self.field_lines = field_lines
        self.n_dir = n_dir
        self.history = {}
        self.spare = {}
        self.clear = True
        self.hist_top = 0
        self.field_count = 0
        self.late_change = late_change
        self.cut_threshold = CUT_THRESHOLD_RESET
        self.motion_total = 0

    def core_reset(self):
        self.clear = True
        self.hist_top = 0
        self.field_count = 0
        self.motion_total = 0

    def scene_cut(self):
        return self.late_change and (self.motion_total >> 8) > self.cut_threshold

    def blocks(self):
        return self.width // 8

    def last_word(self):
        return (self.width - 1) >> 7

    def process_field(self, luma, chroma, port_b, field, consist=2, motion_shift=2, stop=None):
        """Run live lines k = 0 .. stop-1 (default all Hf+2) and return their (original, interpolated) pairs."""
        field_lines = self.field_lines
        settings = FieldSettings(self.width, field_lines, consist, motion_shift, self.n_dir)
        luma = np.asarray(luma, dtype=np.int64)
        chroma = np.asarray(chroma, dtype=np.int64)
        last = field_lines + 2 if stop is None else stop
        pairs = []
        for k in range(last):
            pairs.append(self.process_line(luma, chroma, port_b[k], k, field, settings))
        if last == field_lines + 2:
            self.field_count = (self.field_count + 1) & 0xFFFF
        return pairs

    def process_line(self, luma, chroma, port_b, k, field, settings):
        line = interpolate_line(luma, chroma, port_b, k, settings)
        width = self.width
        blocks = self.blocks()

        # motion
        motion = np.abs(line.pb - line.vavg)
        level = np.minimum(15, motion >> settings.motion_shift)

        # history read and write
        history_line = k - 2 + field
        hold = np.zeros(width, dtype=np.int64)
        if k == 0:
            self.motion_total = 0
        if 0 <= history_line < self.field_lines:
            self.motion_total = min(MOTION_TOTAL_MAX, self.motion_total + int(level.sum()))
            block_row = history_line >> 1
            block_level = [int(level[8 * b:8 * b + 8].max()) for b in range(blocks)]
            if not self.clear:
                for b in range(blocks):
                    if b >> 4 > self.hist_top:
                        continue
                    if (block_row, b) not in self.history:
                        raise RuntimeError("history block (%d, %d) read before any write" % (block_row, b))
                    hold[8 * b:8 * b + 8] = self.history[(block_row, b)]
            if history_line % 2 == 0:
                self.spare = dict(enumerate(block_level))
            else:
                for b in range(blocks):
                    partial = max(self.spare[b], block_level[b])
                    self.history[(block_row, b)] = max(partial, int(hold[8 * b]) - 1, 0)

                # the line's last word is written whole, with 0 in its blocks past the line end
                for b in range(blocks, 16 * (self.last_word() + 1)):
                    self.history[(block_row, b)] = 0
            if history_line == self.field_lines - 1:
                if self.clear or self.last_word() > self.hist_top:
                    self.hist_top = self.last_word()
                self.clear = self.scene_cut()

        # blend
        blend_level = np.maximum(level, hold)
        weight = blend_level + (blend_level >> 3)
        blended = (line.ydir * weight + line.pb * (16 - weight) + 8) >> 4

        original = pack(clip(line.yorig), clip(line.corig))
        interpolated = pack(clip(blended), clip(line.cdir))
        return original, interpolated


def frame_length(field_lines):
    return 2 * field_lines + 45


def pair_lines(k, field):
    """Output frame line numbers n of the original and interpolated lines made from live line k."""
    first = PAIR_ALIGN + field + 2 * k
    return first, first + 1


def frame_rows(pairs, field, field_lines):
    """Map active frame rows to output lines for one field's pairs."""
    rows = {}
    length = frame_length(field_lines)
    for k, pair in enumerate(pairs):
        for which, line in zip(pair_lines(k, field), pair):
            row = which % length - FRAME_FIRST_ACTIVE
            if 0 <= row < 2 * field_lines:
                rows[row] = line
    return rows


def timing_word(field, vertical, horizontal):
    p3 = vertical ^ horizontal
    p2 = field ^ horizontal
    p1 = field ^ vertical
    p0 = field ^ vertical ^ horizontal
    return (0x200 | field << 8 | vertical << 7 | horizontal << 6 | p3 << 5 | p2 << 4 | p1 << 3 | p0 << 2)
