# =============================================================================
# labeling.py
# Run labelling, union-find and close detection
# =============================================================================

import heapq
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

LABELS       = 512
ROW_RUNS     = 512
RANK_LIMIT   = 15
NEAR_MARGIN  = 16

# Faults that the self-test injects to show that each case can see them
FAULTS = (
    "first_root_label",   # run keeps its first root, survivors not marked seen
    "hold_absorbed",      # every absorbed label waits for the next row end
    "no_inherit",         # survivor does not inherit carried
    "no_compress",        # no path compression
    "seen_after_free",    # a freed label keeps seen_cur into seen_prev
)


@dataclass
class RowStats:
    runs:          int = 0
    merges:        int = 0
    closings:      int = 0
    new_labels:    int = 0
    parent_reads:  int = 0
    parent_writes: int = 0
    row_dropped:   int = 0
    label_dropped: int = 0
    peak_live:     int = 0


@dataclass
class RowEvents:
    row:        int
    operations: list = field(default_factory=list)
    closes:     list = field(default_factory=list)
    kept_runs:  list = field(default_factory=list)
    stats:      RowStats = field(default_factory=RowStats)


class LabelerError(Exception):
    pass


# -----------------------------------------------------------------------------
# Labeler
# -----------------------------------------------------------------------------

class Labeler:
    """Labels runs row by row; closed labels are freed one row end later."""

    def __init__(self, fault=None):
        if fault is not None and fault not in FAULTS:
            raise ValueError("unknown fault %s" % fault)
        self.fault = fault
        self.parent = list(range(LABELS))
        self.rank = [0] * LABELS
        self.free_heap = list(range(LABELS))
        self.free = set(range(LABELS))
        self.linked = set()
        self.seen_cur = set()
        self.seen_prev = set()
        self.carried = set()
        self.absorbed = set()
        self.keep = set()
        self.closing = {}
        self.previous_runs = []
        self.current_runs = []
        self.frame_end_closes = []

    # -------------------------------------------------------------------------
    # Label space
    # -------------------------------------------------------------------------

    def allocated(self):
        return LABELS - len(self.free)

    def _allocate(self):
        while self.free_heap:
            label = heapq.heappop(self.free_heap)
            if label in self.free:
                self.free.discard(label)
                self.parent[label] = label
                self.rank[label] = 0
                return label
        return None

    def _release(self, label):
        if label in self.free:
            raise LabelerError("label %d freed twice" % label)
        self.free.add(label)
        heapq.heappush(self.free_heap, label)
        self.linked.discard(label)
        # A survivor that the same run then absorbs is seen but not carried. It is
        # freed at this row end and must not reach seen_prev, or it would close.
        if self.fault != "seen_after_free":
            self.seen_cur.discard(label)

    def _find(self, label, stats):
        if label not in self.linked:
            return label
        node = label
        reads = 0
        while node in self.linked:
            node = self.parent[node]
            reads += 1
            if reads > LABELS:
                raise LabelerError("parent chain of %d does not end" % label)
        stats.parent_reads += reads
        if reads > 1 and self.fault != "no_compress":
            self.parent[label] = node
            stats.parent_writes += 1
        return node

    # -------------------------------------------------------------------------
    # Frame and row
    # -------------------------------------------------------------------------

    def start_frame(self):
        for label in self.frame_end_closes:
            self._release(label)
        self.frame_end_closes = []

    def label_row(self, runs, row):
        """Label the runs of one row and close at its end."""
        events = RowEvents(row)
        stats = events.stats
        stats.runs = len(runs)
        previous = self.previous_runs
        self.current_runs = []
        first = 0

        for index, (start, end) in enumerate(runs):
            if index >= ROW_RUNS:
                stats.row_dropped += 1
                continue
            while first < len(previous) and previous[first][1] + 1 < start:
                first += 1

            label = None
            run_label = None
            scan = first
            while scan < len(previous) and previous[scan][0] <= end + 1:
                root = self._find(previous[scan][2], stats)
                scan += 1
                if label is None:
                    label = root
                    run_label = root
                    continue
                if root == label:
                    continue
                if self.rank[root] > self.rank[label]:
                    survivor, absorbed = root, label
                else:
                    survivor, absorbed = label, root
                    # Rank 16 needs 2^16 runs merged in balanced order, which a
                    # frame can hold; the 4-bit rank then stays at 15.
                    if self.rank[root] == self.rank[label] and self.rank[label] < RANK_LIMIT:
                        self.rank[label] += 1
                self.parent[absorbed] = survivor
                self.linked.add(absorbed)
                self.absorbed.add(absorbed)
                if self.fault != "first_root_label":
                    self.seen_cur.add(survivor)
                if absorbed in self.carried and self.fault != "no_inherit":
                    self.carried.add(survivor)
                events.operations.append(("MERGE", survivor, absorbed, None))
                stats.merges += 1
                label = survivor

            if label is None:
                label = self._allocate()
                if label is None:
                    stats.label_dropped += 1
                    stats.peak_live = LABELS
                    continue
                stats.new_labels += 1
                events.operations.append(("NEW", label, None, (start, end)))
            else:
                if self.fault == "first_root_label":
                    label = run_label
                events.operations.append(("RUN", label, None, (start, end)))

            self.current_runs.append((start, end, label))
            events.kept_runs.append((start, end))
            self.seen_cur.add(label)
            self.carried.add(label)
            stats.peak_live = max(stats.peak_live, self.allocated())

        self._end_row(events)
        return events

    def _end_row(self, events):
        row = events.row
        stats = events.stats

        # Close roots that no run of this row reached
        for label in sorted(self.seen_prev - self.seen_cur - self.linked):
            if label in self.free:
                raise LabelerError("free label %d closed at row %d" % (label, row))
            self.closing[label] = row + 1
            events.closes.append(label)
        stats.closings = len(events.closes)

        # Frees
        if self.fault == "hold_absorbed":
            freed = set(self.keep)
            next_keep = set(self.absorbed)
        else:
            freed = (self.absorbed - self.carried) | self.keep
            next_keep = self.absorbed & self.carried
        freed |= {label for label, due in self.closing.items() if due <= row}
        for label in sorted(freed):
            self.closing.pop(label, None)
            self._release(label)

        # Row vectors
        self.keep = next_keep
        self.seen_prev = set(self.seen_cur)
        self.seen_cur = set()
        self.carried = set()
        self.absorbed = set()
        self.previous_runs = self.current_runs
        self.current_runs = []
        stats.peak_live = max(stats.peak_live, self.allocated())
        self._check_row_end(row)

    def _check_row_end(self, row):
        if self.fault is not None:
            return
        expected = (self.seen_prev - self.linked) | self.keep | set(self.closing) \
            | set(self.frame_end_closes)
        held = set(range(LABELS)) - self.free
        if held != expected:
            raise LabelerError("row %d: labels %s held without a reason"
                               % (row, sorted(held ^ expected)[:8]))
        for start, end, label in self.previous_runs:
            node = label
            while True:
                if node in self.free:
                    raise LabelerError("row %d: run [%d, %d] reaches free label %d"
                                       % (row, start, end, node))
                if node not in self.linked:
                    break
                node = self.parent[node]

    def end_frame(self):
        closes = sorted(self.seen_prev - self.linked)
        for label in closes:
            if label in self.free:
                raise LabelerError("free label %d closed at frame end" % label)
        for label in sorted(self.linked | set(self.closing)):
            self.closing.pop(label, None)
            self._release(label)
        self.frame_end_closes = closes
        self.keep = set()
        self.seen_prev = set()
        self.seen_cur = set()
        self.carried = set()
        self.absorbed = set()
        self.previous_runs = []
        self.current_runs = []
        if self.fault is None and self.allocated() != len(closes):
            raise LabelerError("%d labels held after frame end"
                               % (self.allocated() - len(closes)))
        return closes
