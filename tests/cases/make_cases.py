#!/usr/bin/env python3
# =============================================================================
# make_cases.py
# Generator of the plain PGM test images
# =============================================================================

import argparse
import pathlib
import random
import sys

WIDTH       = 1280
HEIGHT      = 1024
MAXVAL      = 1023
THRESHOLD   = 512
PER_LINE    = 13
SCRIPT      = "tests/cases/make_cases.py"


# -----------------------------------------------------------------------------
# Canvas
# -----------------------------------------------------------------------------

class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(width) for _ in range(height)]

    def dot(self, x, y):
        self.pixels[y][x] = 1

    def run(self, y, start, end):
        for x in range(start, end + 1):
            self.pixels[y][x] = 1

    def rect(self, x0, x1, y0, y1):
        for y in range(y0, y1 + 1):
            self.run(y, x0, x1)

    def clear(self, x0, x1, y0, y1):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                self.pixels[y][x] = 0

    def disk(self, cx, cy, radius, hole=0.0):
        for y in range(self.height):
            for x in range(self.width):
                distance = (x - cx) ** 2 + (y - cy) ** 2
                if hole * hole <= distance <= radius * radius:
                    self.pixels[y][x] = 1

    def levels(self, grey_seed=None):
        """Pixel values; grey levels straddle the threshold, 511 and 512 included."""
        if grey_seed is None:
            return [[MAXVAL if bit else 0 for bit in row] for row in self.pixels]
        generator = random.Random(grey_seed)
        rows = []
        for row in self.pixels:
            values = []
            for bit in row:
                edge = generator.random() < 0.15
                if bit:
                    values.append(THRESHOLD if edge else generator.randint(THRESHOLD, MAXVAL))
                else:
                    values.append(THRESHOLD - 1 if edge else generator.randint(0, THRESHOLD - 1))
            rows.append(values)
        return rows


# -----------------------------------------------------------------------------
# Small images
# -----------------------------------------------------------------------------

def smoke():
    canvas = Canvas(64, 32)
    canvas.rect(1, 3, 1, 4)
    canvas.disk(10, 4, 3)
    canvas.disk(22, 6, 5, hole=2.5)
    for y in range(1, 9):
        canvas.run(y, 31, 31 + y - 1)
    canvas.rect(42, 42, 1, 8)
    canvas.run(8, 42, 48)
    canvas.dot(52, 2)
    canvas.run(5, 54, 60)
    canvas.rect(57, 57, 2, 8)
    canvas.rect(62, 63, 10, 20)
    for i in range(8):
        canvas.dot(2 + i, 13 + i)
    for y in range(14, 20):
        for x in range(14, 20):
            if (x + y) % 2 == 0:
                canvas.dot(x, y)
    canvas.run(14, 25, 33)
    canvas.rect(33, 33, 15, 16)
    canvas.run(17, 25, 33)
    canvas.rect(25, 25, 18, 19)
    canvas.run(20, 25, 33)
    canvas.rect(38, 41, 14, 16)
    canvas.rect(42, 45, 17, 19)
    canvas.rect(48, 49, 14, 20)
    canvas.rect(56, 57, 14, 20)
    canvas.rect(48, 57, 21, 22)
    canvas.rect(5, 20, 26, 31)
    canvas.clear(8, 17, 28, 29)
    canvas.rect(26, 31, 25, 25)
    canvas.rect(40, 52, 27, 28)
    canvas.dot(55, 30)
    canvas.dot(58, 31)
    return canvas.levels(grey_seed=11)


def review_close():
    canvas = Canvas(16, 6)

    # B of rank 1 from two dots, A of rank 0 beside it
    canvas.dot(6, 0)
    canvas.dot(8, 0)
    canvas.run(1, 0, 2)
    canvas.run(1, 6, 8)

    # Joining run labelled with A first, then linked under B
    canvas.run(2, 2, 6)
    canvas.run(3, 3, 5)
    return canvas.levels()


def case_reuse():
    canvas = Canvas(64, 7)

    # A of rank 1 takes label 0, B of rank 2, then C of rank 0
    for x in (20, 22, 40, 42, 44, 46):
        canvas.dot(x, 0)
    for x in (21, 41, 45):
        canvas.dot(x, 1)
    canvas.dot(10, 2)
    canvas.dot(21, 2)
    canvas.run(2, 42, 44)

    # r1 on C alone, r2 on C, A and B
    canvas.dot(9, 3)
    canvas.run(3, 11, 43)

    # New run on the left, then the run below r1
    canvas.run(4, 0, 1)
    canvas.dot(8, 4)
    canvas.run(4, 20, 30)
    return canvas.levels()


def case_survivor():
    canvas = Canvas(48, 7)

    # A of rank 1, X of rank 0, B of rank 2
    for x in (10, 12, 30, 32, 34, 36):
        canvas.dot(x, 0)
    for x in (11, 31, 35):
        canvas.dot(x, 1)
    canvas.dot(11, 2)
    canvas.dot(20, 2)
    canvas.run(2, 32, 34)

    # A survives X and is absorbed by B in one run; no new label follows
    canvas.run(3, 11, 33)
    canvas.run(4, 20, 22)
    canvas.dot(40, 5)
    return canvas.levels()


# -----------------------------------------------------------------------------
# Full-width images
# -----------------------------------------------------------------------------

def shapes():
    canvas = Canvas(WIDTH, 30)

    # U and inverted U
    canvas.rect(10, 12, 2, 10)
    canvas.rect(20, 22, 2, 10)
    canvas.rect(10, 22, 11, 12)
    canvas.rect(30, 42, 2, 3)
    canvas.rect(30, 32, 4, 10)
    canvas.rect(40, 42, 4, 14)

    # W with a thick base; the prongs reach it with ranks 0, 1 and 2
    canvas.rect(50, 51, 3, 9)
    canvas.dot(58, 2)
    canvas.dot(60, 2)
    canvas.rect(59, 59, 3, 9)
    for x in (66, 68, 70, 72):
        canvas.dot(x, 1)
    canvas.dot(67, 2)
    canvas.dot(71, 2)
    canvas.run(3, 68, 70)
    canvas.rect(69, 69, 4, 9)
    canvas.rect(50, 72, 10, 13)

    # Comb with teeth joined below, and comb hanging from a bar
    for x in range(80, 111, 3):
        canvas.rect(x, x, 2, 10)
    canvas.run(11, 80, 110)
    canvas.run(2, 120, 150)
    for index, x in enumerate(range(120, 151, 3)):
        canvas.rect(x, x, 3, 4 + index)

    # Diagonal chains, a crossing and a zigzag
    for i in range(16):
        canvas.dot(170 + i, 2 + i)
        canvas.dot(215 - i, 2 + i)
    for i in range(17):
        canvas.dot(232 + i, 2 + i)
        canvas.dot(248 - i, 2 + i)
    for i in range(24):
        canvas.dot(260 + (i % 8 if (i // 8) % 2 == 0 else 7 - i % 8), 2 + i)

    # Blobs open at frame end and at the last column
    canvas.rect(300, 320, 20, 29)
    canvas.rect(1270, 1279, 5, 12)
    canvas.dot(1279, 20)
    canvas.run(29, 1250, 1279)
    canvas.rect(1200, 1210, 25, 29)
    canvas.clear(1203, 1207, 27, 29)
    return canvas.levels(grey_seed=23)


def workload():
    """Three-row period: new chain dots, the row that joins them, a gap row."""
    canvas = Canvas(WIDTH, 16)
    chains = 8
    chain_dots = 33
    dots = [2 * i for i in range(chains * chain_dots)]
    bridges = [2 * i + 1 for i in range(len(dots) - 1) if i % chain_dots != chain_dots - 1]

    for y in range(canvas.height):
        phase = y % 3
        if phase == 0:
            if y == 0:
                canvas.run(y, 531, 1041)
            else:
                for i in range(256):
                    canvas.dot(531 + 2 * i, y)
            for i in range(8):
                canvas.dot(1062 + 2 * i, y)
        elif phase == 1:
            for x in dots:
                canvas.dot(x, y)
            for i in range(239):
                canvas.dot(531 + 2 * i, y)
            canvas.run(y, 1009, 1041)
            for i in range(8):
                canvas.dot(1044 + 2 * i, y)
        else:
            for x in bridges:
                canvas.dot(x, y)
            for i in range(256):
                canvas.dot(530 + 2 * i, y)
    return canvas.levels()


def review_labels():
    """Bars at 7k; dots at 7k+3, joined a row later, new dots at 7k+5, joined."""
    canvas = Canvas(WIDTH, 13)
    bars = range(0, 7 * 183, 7)
    for x in bars:
        canvas.rect(x, x + 1, 0, 12)
    for first in (2, 7):
        for x in bars:
            canvas.dot(x + 3, first)
            canvas.run(first + 1, x, x + 3)
            canvas.dot(x + 5, first + 2)
            canvas.run(first + 3, x, x + 5)
    return canvas.levels()


def _ranked_tree(canvas, x0, rank, last_row):
    """A blob of the given rank whose final run continues down to last_row."""
    runs = [(x0 + 2 * i, x0 + 2 * i) for i in range(1 << rank)]
    for start, end in runs:
        canvas.run(0, start, end)
    for level in range(1, rank + 1):
        runs = [(runs[i][1], runs[i + 1][0]) for i in range(0, len(runs), 2)]
        for start, end in runs:
            canvas.run(level, start, end)
    for y in range(rank + 1, last_row + 1):
        canvas.run(y, runs[0][0], runs[0][1])
    return runs[0][0] + 2 * ((1 << rank) - 1) if rank else x0


def case_chain():
    canvas = Canvas(WIDTH, 8)
    row = 5
    canvas.run(row, 0, 899)
    x = 902
    right_edge = x
    for rank in range(1, 6):
        right_edge = _ranked_tree(canvas, x, rank, row)
        x = right_edge + 3
    for y in (row + 1, row + 2):
        for i in range(440):
            canvas.dot(2 * i, y)
    canvas.run(row + 1, 880, right_edge)
    canvas.run(row + 2, 900, 960)
    return canvas.levels()


def case_lag():
    canvas = Canvas(WIDTH, 3)
    for x in range(779, 1280, 2):
        canvas.dot(x, 0)
    for x in range(0, 501, 2):
        canvas.dot(x, 1)
    for x in range(780, 1279, 2):
        canvas.dot(x, 1)
    for x in range(1, 500, 2):
        canvas.dot(x, 2)
    return canvas.levels()


def case_winner():
    """A run over 30 dots fills the bank queue, and the next run joins a dot
    to a blob of higher rank, which must survive."""
    canvas = Canvas(640, 3)
    for cell in range(8):
        x = 80 * cell
        for i in range(30):
            canvas.rect(x + 2 * i, x + 2 * i, 0, 1)
        canvas.run(2, x, x + 58)

        left = x + 62
        canvas.rect(left, left, 0, 1)
        canvas.dot(left + 2, 0)
        canvas.dot(left + 4, 0)
        canvas.run(1, left + 2, left + 4)
        canvas.run(2, left, left + 4)
    return canvas.levels()


def case_lag_end():
    """Merges up to the last column of the last row, so the frame ends while
    the labeler still lags."""
    canvas = Canvas(WIDTH, 2)
    for x in range(779, WIDTH, 2):
        canvas.dot(x, 0)
    for x in range(780, WIDTH - 1, 2):
        canvas.dot(x, 1)
    return canvas.levels()


def case_keep():
    """Last free label taken by the 512th run of a row. The row before joins
    a label of rank 1 to one that absorbed a dot, so the survivor decides
    whether the other waits one more row as kept."""
    canvas = Canvas(WIDTH, 6)
    fillers = 150
    for i in range(fillers):
        canvas.rect(2 * i, 2 * i, 0, 4)

    # Dots joined by one run
    chain = fillers * 2 + 2
    for i in range(30):
        canvas.rect(chain + 2 * i, chain + 2 * i, 0, 2)
    canvas.rect(chain, chain + 58, 3, 4)

    # Z dot, T pair, X pair and Y dot; row 3 joins Z to T, then T to X
    z = chain + 61
    t = z + 2
    u = t + 8
    canvas.rect(z, z, 0, 2)
    canvas.dot(t, 0)
    canvas.dot(t + 2, 0)
    canvas.run(1, t, t + 2)
    canvas.run(2, t, t + 4)
    canvas.dot(u, 0)
    canvas.dot(u + 2, 0)
    canvas.run(1, u, u + 2)
    canvas.rect(u + 5, u + 5, 0, 1)
    canvas.run(2, u, u + 5)
    canvas.run(3, z, t)
    canvas.run(3, t + 2, u)
    canvas.run(4, z, u)

    # New dots up to the last label, then one run over everything
    start = u + 10
    for i in range(360):
        canvas.dot(start + 2 * i, 4)
    canvas.run(5, 0, start + 720)
    return canvas.levels()


def case_shared_rank():
    """Runs A and B of row 5 join the legs of an arch of rank 1, whose runs in
    row 4 both carry its own label. B's first item takes the entry that A's
    last item fetched, while a run over 30 dots holds up the union. Its rank
    then decides the tie with blob M, and so whether the arch's label waits
    as kept in row 6, whose last new dot takes the last free label."""
    canvas = Canvas(WIDTH, 8)

    # Dots joined by one run, which fills the bank queue
    for i in range(30):
        canvas.dot(2 * i, 4)
    canvas.run(5, 0, 58)

    # Q of rank 0
    q = 62
    canvas.dot(q, 4)

    # Arch of rank 1 with legs in rows 2 to 4. Y inside it takes its own
    # label, so the previous-row entry between the legs in row 4 is not the
    # arch's: X above Y keeps Y's label, and the right leg absorbs Y.
    a = q + 4
    canvas.dot(a, 0)
    canvas.dot(a + 2, 0)
    canvas.run(1, a, a + 8)
    for y in (2, 3):
        canvas.run(y, a, a + 1)
        canvas.run(y, a + 7, a + 8)
    canvas.run(3, a + 3, a + 5)
    canvas.run(4, a, a + 1)
    canvas.dot(a + 3, 4)
    canvas.run(4, a + 5, a + 8)

    # M of rank 1; its distance places the end of B, which must come after
    # the arch's entry is read and before A's last item leaves the queue
    m = a + 40
    canvas.dot(m, 3)
    canvas.dot(m + 6, 3)
    canvas.run(4, m, m + 6)

    # A joins Q to the left leg, B the right leg to M
    canvas.run(5, q, a + 1)
    canvas.run(5, a + 5, m + 1)

    # Blobs go on, and new dots take every free label; one run joins all
    canvas.run(6, 0, 58)
    canvas.run(6, q, m + 1)
    for i in range(510):
        canvas.dot(m + 4 + 2 * i, 6)
    canvas.run(7, 0, m + 1024)
    return canvas.levels()


def case_lost_addend():
    """A wide cap, a stem three pixels wide and a square foot, with one more
    pixel right of the stem in row 20 and one left of it in row 19. The foot
    and the cap give T4 about -2.5e12, and the two pixels, placed across the
    centroid, give T3 = -58464. In step 20 of the Hu program, w1 = s4 (-3) + s3,
    the product 3 s4 then ends exactly half way between two binary32 values,
    and all of s3 lies below its last bit, so the rounding must go down.
    Taken as exact, the product rounds to even, up, and H7 changes."""
    canvas = Canvas(140, 50)
    cx, top = 70, 2
    canvas.rect(cx - 49, cx + 49, top, top + 3)
    canvas.rect(cx - 1, cx + 1, top + 4, top + 27)
    canvas.rect(cx - 9, cx + 9, top + 28, top + 45)
    canvas.dot(cx + 2, top + 18)
    canvas.dot(cx - 2, top + 17)
    return canvas.levels()


def row_overflow():
    canvas = Canvas(WIDTH, 4)
    canvas.run(0, 0, WIDTH - 1)
    for x in range(0, WIDTH, 2):
        canvas.dot(x, 1)
    canvas.run(2, 0, 1000)
    canvas.run(2, 1100, WIDTH - 1)
    return canvas.levels()


def label_overflow():
    """400 roots absorbed by one run stay held while 240 new dots ask for labels."""
    canvas = Canvas(WIDTH, 4)
    for x in range(0, 800, 2):
        canvas.dot(x, 0)
    canvas.run(1, 0, 798)
    for x in range(801, WIDTH, 2):
        canvas.dot(x, 1)
    canvas.run(2, 0, WIDTH - 1)
    return canvas.levels()


def whole_frame():
    return [[MAXVAL] * WIDTH for _ in range(HEIGHT)]


def empty_frame():
    return [[0] * WIDTH for _ in range(HEIGHT)]


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

CASES = {
    "smoke":          (smoke, "64 x 32 frame with a dozen blobs of varied shape"),
    "workload":       (workload, "dense texture at full width, 512 runs, 256 merges "
                                 "and 8 closings in every third row"),
    "shapes":         (shapes, "U, inverted U, W with thick base, combs, diagonal "
                               "chains, blobs open at frame end and at the last column"),
    "review_close":   (review_close, "runs [0,2] rank 0 and [6,8] rank 1 joined by "
                                     "[2,6]; the blob must not close"),
    "review_labels":  (review_labels, "183 bars, dots joined a row later, new dots "
                                      "in the next row, joined again; twice"),
    "case_reuse":     (case_reuse, "roots C, A, B of ranks 0, 1, 2 merged under B; "
                                   "a run below C's run must join B"),
    "case_survivor":  (case_survivor, "label that survives one merge and is absorbed "
                                      "by the next; freed without a close"),
    "case_chain":     (case_chain, "chain of five links under 440 runs; one parent "
                                   "read each after the first find"),
    "case_lag":       (case_lag, "merges packed on both sides of a line boundary"),
    "case_winner":    (case_winner, "dot joined to a blob of higher rank while the "
                                    "bank queue is full"),
    "case_lag_end":   (case_lag_end, "frame that ends while the labeler lags behind "
                                     "its last row"),
    "case_keep":      (case_keep, "512 runs in a row that takes the last free label, "
                                  "after a merge whose survivor is kept"),
    "case_shared_rank": (case_shared_rank, "run whose first item shares the entry of an "
                                           "arch of rank 1 with the item before it; "
                                           "the tie decides a kept label before the last "
                                           "free label is taken"),
    "case_lost_addend": (case_lost_addend, "blob whose Hu step w1 = s4 (-3) + s3 has a "
                                           "product on a rounding tie and all of s3 below "
                                           "its last bit"),
    "row_overflow":   (row_overflow, "row of 640 single-pixel runs"),
    "label_overflow": (label_overflow, "400 roots joined by one run beside 240 new "
                                       "dots; 128 find no label"),
    "whole_frame":    (whole_frame, "one blob over the whole 1280 x 1024 frame"),
    "empty_frame":    (empty_frame, "1280 x 1024 frame of background"),
}

LARGE = ("whole_frame", "empty_frame")


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_pgm(path, image, description):
    height = len(image)
    width = len(image[0])
    lines = ["P2", "# generated by %s: %s" % (SCRIPT, description),
             "%d %d" % (width, height), str(MAXVAL)]
    for row in image:
        for start in range(0, width, PER_LINE):
            lines.append(" ".join(str(value) for value in row[start:start + PER_LINE]))
    path.write_text("\n".join(lines) + "\n", encoding="ascii")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the test images")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent))
    parser.add_argument("--skip-large", action="store_true",
                        help="leave out the full-frame images")
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    args = parser.parse_args(argv)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.names or CASES:
        if name not in CASES:
            parser.error("unknown case %s" % name)
        if args.skip_large and name in LARGE:
            continue
        builder, description = CASES[name]
        write_pgm(out / ("%s.pgm" % name), builder(), description)
    return 0


if __name__ == "__main__":
    sys.exit(main())
