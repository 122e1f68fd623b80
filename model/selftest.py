# =============================================================================
# selftest.py
# Checks of the reference model against direct computation
# =============================================================================

import argparse
import importlib.util
import pathlib
import random
import subprocess
import sys
import time
from collections import deque

import numpy

from model import bfe_model, cycles, feature, labeling, records

CASE_DIR   = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
THRESHOLD  = bfe_model.DEFAULT_THRESH
BFS_LIMIT  = 200000

# Strip contents for EXT_DIRS = 8, as the record layout table gives them
LAYOUT_8 = {
    0: ["m00", "e0", "e1", "e2"], 1: ["m10", "e3", "e4"], 2: ["m01", "e5", "e6"],
    3: ["m20", "e7", "e8"], 4: ["m11", "e9", "e10"], 5: ["m02", "e11", "e12"],
    6: ["m30", "e13"], 7: ["m21", "e14"], 8: ["m12", "e15"], 9: ["m03"],
}


class Report:
    def __init__(self):
        self.failures = []
        self.counts = {}

    def fail(self, text):
        self.failures.append(text)

    def count(self, name, amount=1):
        self.counts[name] = self.counts.get(name, 0) + amount


# -----------------------------------------------------------------------------
# Independent components
# -----------------------------------------------------------------------------

def foreground(image, threshold=THRESHOLD):
    return [[1 if value >= threshold else 0 for value in row[:bfe_model.MAX_WIDTH]]
            for row in image[:bfe_model.MAX_HEIGHT]]


def plain_runs(bits_row):
    runs = []
    x = 0
    width = len(bits_row)
    while x < width:
        if bits_row[x]:
            start = x
            while x < width and bits_row[x]:
                x += 1
            runs.append((start, x - 1))
        else:
            x += 1
    return runs


def flood_components(bits):
    """8-connected components by breadth-first flood fill, as pixel lists."""
    height = len(bits)
    seen = [bytearray(len(row)) for row in bits]
    components = []
    for y0 in range(height):
        for x0, bit in enumerate(bits[y0]):
            if not bit or seen[y0][x0]:
                continue
            pixels = []
            queue = deque([(x0, y0)])
            seen[y0][x0] = 1
            while queue:
                x, y = queue.popleft()
                pixels.append((x, y))
                for ny in (y - 1, y, y + 1):
                    if not 0 <= ny < height:
                        continue
                    row = bits[ny]
                    for nx in (x - 1, x, x + 1):
                        if 0 <= nx < len(row) and row[nx] and not seen[ny][nx]:
                            seen[ny][nx] = 1
                            queue.append((nx, ny))
            components.append(pixels)
    return components


def run_components(runs_by_row):
    """Components by a plain union-find over all runs, for frames too large to flood."""
    parent = {}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for y, runs in enumerate(runs_by_row):
        for run in runs:
            parent[(y,) + run] = (y,) + run
        if y == 0:
            continue
        for start, end in runs:
            for above_start, above_end in runs_by_row[y - 1]:
                if above_start <= end + 1 and above_end + 1 >= start:
                    a = find((y, start, end))
                    b = find((y - 1, above_start, above_end))
                    parent[a] = b
    groups = {}
    for node in parent:
        groups.setdefault(find(node), []).append(node)
    return list(groups.values())


def expected_words(pixels_x, pixels_y, row, frame, last, ext_dirs):
    xs = numpy.asarray(pixels_x, dtype=numpy.int64)
    ys = numpy.asarray(pixels_y, dtype=numpy.int64)
    moments = [int(numpy.sum(xs ** p * ys ** q)) for p, q in records.MOMENT_POWERS]
    extents = []
    for cos_k, sin_k, offset in feature.PROJECTIONS[ext_dirs]:
        values = (xs * cos_k + ys * sin_k) // 2048 + offset
        extents += [int(values.min()), int(values.max())]
    return feature.descriptor(moments, extents, row, frame, last, ext_dirs)


def expected_groups(runs_by_row, frame, ext_dirs, use_flood):
    """Descriptors per close event, from components found without the labeler."""
    height = len(runs_by_row)
    groups = {}
    if use_flood:
        width = max([end + 1 for runs in runs_by_row for _, end in runs] + [1])
        bits = [bytearray(width) for _ in range(height)]
        for y, runs in enumerate(runs_by_row):
            for start, end in runs:
                bits[y][start:end + 1] = b"\x01" * (end - start + 1)
        components = [([x for x, _ in pixels], [y for _, y in pixels])
                      for pixels in flood_components(bits)]
    else:
        components = []
        for nodes in run_components(runs_by_row):
            xs = []
            ys = []
            for y, start, end in nodes:
                xs += range(start, end + 1)
                ys += [y] * (end - start + 1)
            components.append((xs, ys))

    for xs, ys in components:
        bottom = max(ys)
        last = bottom == height - 1
        row = bottom if last else bottom + 1
        words = expected_words(xs, ys, row, frame, last, ext_dirs)
        groups.setdefault((last, row), []).append(words)
    return {key: sorted(value) for key, value in groups.items()}, len(components)


def check_frame(report, name, image, result, ext_dirs, threshold=THRESHOLD):
    """Compare one frame with components found without the model."""
    bits = foreground(image, threshold)
    own_runs = [plain_runs(row) for row in bits]
    kept = result.kept_runs

    # Rows drop exactly their runs after the 512th
    for y, runs in enumerate(own_runs):
        label_drops = result.line_stats[y].label_dropped
        if label_drops == 0 and kept[y] != runs[:labeling.ROW_RUNS]:
            report.fail("%s: row %d keeps other runs than the first 512" % (name, y))
            return
        if not set(kept[y]) <= set(runs[:labeling.ROW_RUNS]):
            report.fail("%s: row %d keeps a run it does not have" % (name, y))
            return
        if label_drops != len(runs[:labeling.ROW_RUNS]) - len(kept[y]):
            report.fail("%s: row %d label drop count" % (name, y))
    if any(len(runs) > labeling.ROW_RUNS for runs in own_runs) != ("ROW_OVF" in result.errors):
        report.fail("%s: ROW_OVF flag" % name)

    pixels = sum(end - start + 1 for runs in kept for start, end in runs)
    expected, components = expected_groups(kept, result.frame, ext_dirs, pixels <= BFS_LIMIT)
    report.count("components", components)

    got = {}
    order = []
    for group in result.groups:
        key = (bool(group[0][0] & 0x0800), group[0][1])
        if any((bool(words[0] & 0x0800), words[1]) != key for words in group):
            report.fail("%s: group mixes close events" % name)
        if key in got:
            report.fail("%s: two groups for one close event" % name)
        got[key] = group
        order.append(key)
    if order != sorted(order):
        report.fail("%s: close events out of order" % name)
    if got != expected:
        missing = sum(len(v) for k, v in expected.items() if got.get(k) != v)
        report.fail("%s: descriptors differ (%d expected descriptors unmatched)" % (name, missing))
    report.count("descriptors", len(result.descriptors))


# -----------------------------------------------------------------------------
# Unit checks
# -----------------------------------------------------------------------------

def check_layout(report):
    for dirs in records.EXT_DIRS_ALLOWED:
        if records.projection_constants(dirs) != [tuple(c) for c in feature.PROJECTIONS[dirs]]:
            report.fail("projection constants for EXT_DIRS = %d" % dirs)
        fields = records.layout(dirs)
        occupied = {}
        for name, strip, low, width in fields:
            for bit in range(low, low + width):
                if (strip, bit) in occupied:
                    report.fail("EXT_DIRS %d: %s overlaps %s" % (dirs, name, occupied[strip, bit]))
                occupied[strip, bit] = name

        # Round trip at every field's largest value, and one past it
        generator = random.Random(dirs)
        for trial in range(50):
            values = [(1 << width) - 1 if trial == 0 else generator.randrange(1 << width)
                      for _, _, _, width in fields]
            words = records.pack(values[:10], values[10:], dirs)
            if records.unpack(words, dirs) != (values[:10], values[10:]):
                report.fail("EXT_DIRS %d: pack and unpack disagree" % dirs)
        for index, (name, _, _, width) in enumerate(fields):
            values = [0] * len(fields)
            values[index] = 1 << width
            try:
                records.pack(values[:10], values[10:], dirs)
                report.fail("EXT_DIRS %d: %s one past its width packed" % (dirs, name))
            except records.RecordOverflow:
                pass
        report.count("layouts")

    strips = {}
    for name, strip, _, _ in records.layout(8):
        strips.setdefault(strip, []).append(name)
    if strips != LAYOUT_8:
        report.fail("record layout for EXT_DIRS = 8 differs from the table")

    # Largest record: the whole frame as one blob, and the largest projection span
    moments = feature.record_moments_of_rectangle(0, 1279, 0, 1023)
    for dirs in records.EXT_DIRS_ALLOWED:
        extents = []
        for k in range(dirs):
            corners = [records.project(dirs, k, x, y) for x in (0, 1279) for y in (0, 1023)]
            extents += [min(corners), max(corners)]
        try:
            records.pack(moments, extents, dirs)
        except records.RecordOverflow as error:
            report.fail("whole frame record: %s" % error)


def check_cycles(report):
    failures, waits = cycles.self_check()
    for text in failures:
        report.fail("bank cycles: %s" % text)
    report.count("slot pairs", len(cycles.SLOT_TABLE))
    report.count("waits in random gapped schedules", waits)


def check_random(report, images=400, seed=1):
    generator = random.Random(seed)
    for index in range(images):
        width = generator.choice([3, 8, 17, 40, 64, 130])
        height = generator.randint(1, 16)
        density = generator.choice([0.15, 0.35, 0.5, 0.65, 0.8])
        image = [[generator.randint(THRESHOLD, 1023) if generator.random() < density
                  else generator.randint(0, THRESHOLD - 1) for _ in range(width)]
                 for _ in range(height)]
        ext_dirs = (6, 8, 10)[index % 3]
        result = bfe_model.process_frames([image], ext_dirs=ext_dirs)[0]
        check_frame(report, "random %d" % index, image, result, ext_dirs)
        report.count("random images")

    # Wide random rows at the run and label limits
    for index in range(6):
        density = (0.3, 0.5, 0.55, 0.7, 0.85, 0.95)[index]
        image = [[1023 if generator.random() < density else 0 for _ in range(1280)]
                 for _ in range(6)]
        result = bfe_model.process_frames([image])[0]
        check_frame(report, "wide random %d" % index, image, result, 8)
        report.count("random images")

    # A sequence of frames: numbering, wrap and label space across frames
    frames = [[[generator.choice((0, 1023)) for _ in range(9)] for _ in range(3)]
              for _ in range(260)]
    results = bfe_model.process_frames(frames)
    for number, (image, result) in enumerate(zip(frames, results)):
        if result.frame != number & 0xFF:
            report.fail("frame %d numbered %d" % (number, result.frame))
        check_frame(report, "sequence frame %d" % number, image, result, 8)
    report.count("sequence frames", len(frames))


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def busiest(result):
    row = max(range(len(result.bank_cycles)), key=lambda y: result.bank_cycles[y])
    return row, result.line_stats[row], result.bank_cycles[row]


def detects(image, fault, reference):
    """True when the model with the fault injected gives another result."""
    try:
        faulty = bfe_model.process_frames([image], fault=fault)[0]
    except (labeling.LabelerError, KeyError):
        return True
    return (faulty.descriptors != reference.descriptors
            or faulty.errors != reference.errors
            or [s.parent_reads for s in faulty.line_stats]
            != [s.parent_reads for s in reference.line_stats])


def case_checks(report, name, image, result):
    stats = result.line_stats

    def expect(condition, text):
        if not condition:
            report.fail("%s: %s" % (name, text))

    if name == "workload":
        row, line, bank = busiest(result)
        expect((line.runs, line.merges, line.closings, bank) == (512, 256, 8, 1808),
               "busiest line is not 512 runs, 256 merges, 8 closings in 1808 cycles")
        expect(not result.errors and not result.near_label_limit, "errors or near the limit")
    elif name == "review_close":
        expect(len(result.descriptors) == 1 and result.descriptors[0][1] == 4,
               "blob does not close once at row 4")
        expect(detects(image, "first_root_label", result), "first-root labelling not seen")
    elif name == "shapes":
        expect(detects(image, "first_root_label", result), "first-root labelling not seen")
    elif name == "review_labels":
        expect(not result.errors, "label-space error")
        expect(result.max_live_labels == 366, "live labels %d, not 366" % result.max_live_labels)
        expect(sum(s.merges for s in stats) == 4 * 183, "merge count")
        held = bfe_model.process_frames([image], fault="hold_absorbed")[0]
        expect("LABEL_OVF" in held.errors, "holding absorbed labels shows no overflow")
    elif name == "case_reuse":
        expect(detects(image, "no_inherit", result), "lost carried inheritance not seen")
    elif name == "case_survivor":
        expect(detects(image, "seen_after_free", result), "close of a freed label not seen")
    elif name == "case_chain":
        expect(stats[6].merges == 5 and stats[7].parent_reads == 444,
               "chain merges %d, parent reads %d" % (stats[6].merges, stats[7].parent_reads))
        slow = bfe_model.process_frames([image], fault="no_compress")[0]
        expect(slow.line_stats[7].parent_reads == 2200, "reads without compression")
    elif name == "case_lag":
        expect([(s.runs, s.merges) for s in stats] == [(251, 0), (501, 250), (250, 250)],
               "run and merge counts")
        expect(not result.errors and result.label_limit_safe, "errors or unsafe label use")
    elif name == "row_overflow":
        expect(result.errors == {"ROW_OVF"} and stats[1].row_dropped == 128, "row overflow")
        expect(len(result.descriptors) == 2, "dropped runs joined the blob")
    elif name == "label_overflow":
        expect(result.errors == {"LABEL_OVF"} and stats[1].label_dropped == 128,
               "label overflow")
        expect(result.near_label_limit and result.label_limit_safe, "limit flags")
    elif name == "whole_frame":
        moments, _ = records.unpack(records.pack(
            feature.record_moments_of_rectangle(0, 1279, 0, 1023), [0] * 16, 8), 8)
        words = result.descriptors
        expect(len(words) == 1 and words[0][2] | words[0][3] << 16 == 1280 * 1024,
               "one blob of 1310720 pixels")
        expect(words[0][4] | words[0][5] << 16 == moments[1], "sum of x")
    elif name == "empty_frame":
        expect(not result.descriptors and not result.errors, "blobs in an empty frame")


def load_generator():
    spec = importlib.util.spec_from_file_location("make_cases", CASE_DIR / "make_cases.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_cases(report, table):
    generator = load_generator()
    for name, (builder, _) in generator.CASES.items():
        image = builder()
        path = CASE_DIR / ("%s.pgm" % name)
        if path.exists():
            if bfe_model.read_pgm(path) != [image]:
                report.fail("%s: image file differs from its generator" % name)
            report.count("case files read")
        else:
            report.count("cases built without a file")

        result = bfe_model.process_frames([image])[0]
        check_frame(report, name, image, result, 8)
        case_checks(report, name, image, result)
        row, line, bank = busiest(result)
        table.append((name, len(image[0]), len(image),
                      sum(s.runs for s in result.line_stats),
                      sum(s.merges for s in result.line_stats),
                      sum(s.closings for s in result.line_stats) + result.frame_end_closings,
                      result.max_live_labels, row, line.runs, line.merges, line.closings,
                      bank, ",".join(sorted(result.errors)) or "-",
                      ("near" if result.near_label_limit else "-")
                      + ("" if result.label_limit_safe else ",unsafe")))
        report.count("cases")


def check_command_line(report):
    path = CASE_DIR / "smoke.pgm"
    if not path.exists():
        return
    output = subprocess.run([sys.executable, "-m", "model.bfe_model", str(path)],
                            cwd=CASE_DIR.parent.parent, capture_output=True, text=True)
    lines = output.stdout.split("\n")[:-1]
    expected = bfe_model.process_frames(bfe_model.read_pgm(path))[0].descriptors
    parsed = [[int(word, 16) for word in line.split()] for line in lines]
    if output.returncode != 0 or parsed != expected:
        report.fail("command line output differs from the model")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

TABLE_HEAD = ("case", "width", "rows", "runs", "merges", "closes", "live",
              "row", "runs", "merges", "closes", "cycles", "errors", "labels")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Self-test of the reference model")
    parser.add_argument("--table", action="store_true", help="print per-case figures")
    args = parser.parse_args(argv)

    began = time.time()
    report = Report()
    table = []
    check_layout(report)
    check_cycles(report)
    check_random(report)
    check_cases(report, table)
    check_command_line(report)
    elapsed = time.time() - began

    if args.table:
        print("%-15s %5s %4s %6s %6s %6s %4s | %4s %4s %6s %6s %6s | %-9s %s" % TABLE_HEAD)
        for entry in table:
            print("%-15s %5d %4d %6d %6d %6d %4d | %4d %4d %6d %6d %6d | %-9s %s" % entry)
    for name in sorted(report.counts):
        print("%-38s %d" % (name, report.counts[name]))
    for text in report.failures:
        print("FAIL", text)
    print("model self-test: %d failures in %.1f s" % (len(report.failures), elapsed))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
