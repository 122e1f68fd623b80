# =============================================================================
# bfe_model.py
# Reference model of the blob-feature engine
# =============================================================================

import argparse
import signal
import sys
from dataclasses import dataclass, field

from model import cycles, records
from model.feature import descriptor
from model.labeling import LABELS, NEAR_MARGIN, Labeler

# -----------------------------------------------------------------------------
# Limits
# -----------------------------------------------------------------------------

MAX_WIDTH      = 1280
MAX_HEIGHT     = 1024
PIXEL_MAX      = 1023
DEFAULT_THRESH = 512
STALL_CERTAIN  = 32


@dataclass
class FrameResult:
    frame:                int
    descriptors:          list = field(default_factory=list)
    groups:               list = field(default_factory=list)
    errors:               set = field(default_factory=set)
    near_label_limit:     bool = False
    label_limit_safe:     bool = True
    max_live_labels:      int = 0
    max_row_closings:     int = 0
    dsc_stall_certain:    bool = False
    line_stats:           list = field(default_factory=list)
    bank_cycles:          list = field(default_factory=list)
    line_closes:          list = field(default_factory=list)
    frame_end_closings:   int = 0
    frame_end_cycles:     int = 0
    kept_runs:            list = field(default_factory=list)


# -----------------------------------------------------------------------------
# Run encoding
# -----------------------------------------------------------------------------

def encode_row(row, threshold):
    """Runs (start, end) of foreground pixels, in x order."""
    runs = []
    start = None
    for x, value in enumerate(row[:MAX_WIDTH]):
        if value >= threshold:
            if start is None:
                start = x
        elif start is not None:
            runs.append((start, x - 1))
            start = None
    if start is not None:
        runs.append((start, min(len(row), MAX_WIDTH) - 1))
    return runs


# -----------------------------------------------------------------------------
# Frames
# -----------------------------------------------------------------------------

def _descriptors(labels, record_store, row, frame, last, ext_dirs):
    words = []
    for label in labels:
        moments, extents = records.unpack(record_store[label], ext_dirs)
        words.append(descriptor(moments, extents, row, frame, last, ext_dirs))
    return sorted(words)


def process_frames(frames, threshold=DEFAULT_THRESH, ext_dirs=8, fault=None):
    """Run every image through the engine; one FrameResult per frame started."""
    records.layout(ext_dirs)
    labeler = Labeler(fault)
    record_store = {}
    results = []
    frame_number = 0

    for image in frames:
        rows = [row for row in image[:MAX_HEIGHT] if len(row) > 0]
        if not rows:
            continue
        result = FrameResult(frame=frame_number)
        labeler.start_frame()
        closed_before = 0

        for y, row in enumerate(rows):
            runs = encode_row(row, threshold)
            events = labeler.label_row(runs, y)
            stats = events.stats

            # Bank operations of the row
            for kind, label, other, run in events.operations:
                if kind == "NEW":
                    record_store[label] = records.run_record(run[0], run[1], y, ext_dirs)
                elif kind == "RUN":
                    addend = records.run_record(run[0], run[1], y, ext_dirs)
                    record_store[label] = records.combine(record_store[label], addend, ext_dirs)
                else:
                    record_store[label] = records.combine(record_store[label],
                                                          record_store[other], ext_dirs)

            # Closes at the row end
            if events.closes:
                group = _descriptors(events.closes, record_store, y, frame_number,
                                     False, ext_dirs)
                result.groups.append(group)
                result.descriptors += group

            kinds = [operation[0] for operation in events.operations]
            kinds += ["CLOSE"] * len(events.closes)
            result.bank_cycles.append(cycles.row_cycles(kinds))
            result.line_closes.append(sorted(events.closes))
            result.line_stats.append(stats)
            result.kept_runs.append(events.kept_runs)

            if stats.row_dropped:
                result.errors.add("ROW_OVF")
            if stats.label_dropped:
                result.errors.add("LABEL_OVF")
            if stats.peak_live >= LABELS - NEAR_MARGIN:
                result.near_label_limit = True
                if closed_before:
                    result.label_limit_safe = False
            result.max_live_labels = max(result.max_live_labels, stats.peak_live)
            result.max_row_closings = max(result.max_row_closings, stats.closings)
            closed_before += stats.closings

        # Frame end
        closes = labeler.end_frame()
        if closes:
            group = _descriptors(closes, record_store, len(rows) - 1, frame_number,
                                 True, ext_dirs)
            result.groups.append(group)
            result.descriptors += group
        result.frame_end_closings = len(closes)
        result.frame_end_cycles = cycles.row_cycles(["CLOSE"] * len(closes))
        result.dsc_stall_certain = result.max_row_closings > STALL_CERTAIN
        results.append(result)
        frame_number = (frame_number + 1) & 0xFF

    return results


# -----------------------------------------------------------------------------
# Image files
# -----------------------------------------------------------------------------

def _tokens(data):
    position = 0
    length = len(data)
    while position < length:
        character = data[position]
        if character == "#":
            while position < length and data[position] not in "\r\n":
                position += 1
        elif character.isspace():
            position += 1
        else:
            start = position
            while position < length and not data[position].isspace() \
                    and data[position] != "#":
                position += 1
            yield data[start:position]


def read_pgm(path):
    """Every image of a plain PGM file, scaled to 10 bits."""
    with open(path, "r", encoding="ascii") as handle:
        tokens = _tokens(handle.read())
    images = []
    for magic in tokens:
        if magic != "P2":
            raise ValueError("%s: only plain PGM (P2) is read" % path)
        width = int(next(tokens))
        height = int(next(tokens))
        maxval = int(next(tokens))
        values = [int(next(tokens)) for _ in range(width * height)]
        if maxval != PIXEL_MAX:
            values = [(value * PIXEL_MAX + maxval // 2) // maxval for value in values]
        images.append([values[y * width:(y + 1) * width] for y in range(height)])
    return images


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Descriptors of the blobs in a PGM image")
    parser.add_argument("image")
    parser.add_argument("--threshold", type=int, default=DEFAULT_THRESH)
    parser.add_argument("--ext-dirs", type=int, default=8, choices=records.EXT_DIRS_ALLOWED)
    args = parser.parse_args(argv)
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    results = process_frames(read_pgm(args.image), args.threshold, args.ext_dirs)
    for result in results:
        for words in result.descriptors:
            print(" ".join("%04x" % word for word in words))
        print("# frame %d: %d descriptors, errors %s, near label limit %s"
              % (result.frame, len(result.descriptors),
                 ",".join(sorted(result.errors)) or "none",
                 "yes" if result.near_label_limit else "no"), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
