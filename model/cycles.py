# =============================================================================
# cycles.py
# Issue slots and strip port use of the bank
# =============================================================================

import random

# -----------------------------------------------------------------------------
# Operation timing
# -----------------------------------------------------------------------------

# Edges are counted from the issue edge
OPERATIONS = {
    "NEW":   {"spacing": 2, "reads": (),     "write": 4},
    "RUN":   {"spacing": 2, "reads": (1,),   "write": 4},
    "MERGE": {"spacing": 3, "reads": (1, 3), "write": 5},
    "CLOSE": {"spacing": 2, "reads": (1,),   "write": None},
}


class PortCollision(Exception):
    pass


def edges(kind):
    timing = OPERATIONS[kind]
    used = [(edge, "R") for edge in timing["reads"]]
    if timing["write"] is not None:
        used.append((timing["write"], "W"))
    return used


# -----------------------------------------------------------------------------
# Scheduler
# -----------------------------------------------------------------------------

class BankSchedule:
    """Issues operations in order at the earliest edge the bank allows."""

    def __init__(self):
        self.ports = {}
        self.next_issue = 0
        self.issued = []

    def _free(self, kind, cycle):
        return all(cycle + edge not in self.ports for edge, _ in edges(kind))

    def issue(self, kind, ready=0):
        cycle = max(ready, self.next_issue)
        while not self._free(kind, cycle):
            cycle += 1

        for edge, access in edges(kind):
            if cycle + edge in self.ports:
                raise PortCollision("%s at %d uses edge %d twice"
                                    % (kind, cycle, cycle + edge))
            self.ports[cycle + edge] = (len(self.issued), access)

        self.issued.append((kind, cycle))
        self.next_issue = cycle + OPERATIONS[kind]["spacing"]
        return cycle

    def cycles(self):
        """Cycles from the first issue until the bank could take the next one."""
        if not self.issued:
            return 0
        return self.next_issue - self.issued[0][1]


def row_cycles(kinds):
    schedule = BankSchedule()
    for kind in kinds:
        schedule.issue(kind)
    return schedule.cycles()


def spacing_sum(kinds):
    return sum(OPERATIONS[kind]["spacing"] for kind in kinds)


# -----------------------------------------------------------------------------
# Self-check
# -----------------------------------------------------------------------------

# Port use of each pair at the least spacing, edges +1 to +9
SLOT_TABLE = {
    ("RUN", "RUN"):     "R.RW.W...",
    ("RUN", "MERGE"):   "R.RWR.W..",
    ("MERGE", "RUN"):   "R.RRW.W..",
    ("MERGE", "MERGE"): "R.RRWR.W.",
    ("NEW", "CLOSE"):   "..RW.....",
    ("CLOSE", "RUN"):   "R.R..W...",
}


def _pair_slots(first, second):
    schedule = BankSchedule()
    schedule.issue(first)
    schedule.issue(second)
    slots = ["."] * 10
    for edge, (_, access) in schedule.ports.items():
        slots[edge - 1] = access
    return "".join(slots)[:9]


def _verify(trace, ready):
    """Independent check of one schedule: spacing, ports and least issue."""
    used = {}
    for index, (kind, cycle) in enumerate(trace):
        for edge, _ in edges(kind):
            if cycle + edge in used:
                return "edge %d used twice" % (cycle + edge)
            used[cycle + edge] = index

    previous = None
    for index, (kind, cycle) in enumerate(trace):
        earliest = ready[index]
        if previous is not None:
            earliest = max(earliest, previous[1] + OPERATIONS[previous[0]]["spacing"])
        if cycle < earliest:
            return "operation %d issued before its spacing" % index
        for early in range(earliest, cycle):
            clash = any(used.get(early + edge, index) < index for edge, _ in edges(kind))
            if not clash:
                return "operation %d could have issued at %d" % (index, early)
        previous = (kind, cycle)
    return None


def _waits(trace, ready):
    count = 0
    for index, (kind, cycle) in enumerate(trace):
        earliest = ready[index]
        if index:
            last_kind, last_cycle = trace[index - 1]
            earliest = max(earliest, last_cycle + OPERATIONS[last_kind]["spacing"])
        if cycle > earliest:
            count += 1
    return count


def self_check(samples=400, seed=3):
    failures = []

    # Slot reservation table
    for pair, expected in SLOT_TABLE.items():
        got = _pair_slots(*pair)
        if got != expected:
            failures.append("slot table %s, %s: %s, expected %s" % (pair + (got, expected)))

    # Waits named for the port rule
    for first, gap, expected in (("RUN", 3, 4), ("NEW", 3, 4), ("MERGE", 4, 5)):
        schedule = BankSchedule()
        schedule.issue(first)
        got = schedule.issue("RUN", ready=gap)
        if got != expected:
            failures.append("RUN %d after %s issued at %d, expected %d"
                            % (gap, first, got, expected))

    # Random sequences with and without gaps
    generator = random.Random(seed)
    kinds = list(OPERATIONS)
    waits = 0
    for sample in range(samples):
        length = generator.randint(2, 40)
        sequence = [generator.choice(kinds) for _ in range(length)]
        gapped = sample % 2 == 1
        ready = []
        clock = 0
        for _ in sequence:
            if gapped:
                clock += generator.randint(0, 5)
            ready.append(clock)
        schedule = BankSchedule()
        try:
            for kind, when in zip(sequence, ready):
                schedule.issue(kind, when)
        except PortCollision as error:
            failures.append("random %d: %s" % (sample, error))
            continue
        problem = _verify(schedule.issued, ready)
        if problem:
            failures.append("random %d: %s" % (sample, problem))
        if not gapped and schedule.cycles() != spacing_sum(sequence):
            failures.append("random %d: back-to-back sequence waited" % sample)
        if gapped:
            waits += _waits(schedule.issued, ready)
    return failures, waits


if __name__ == "__main__":
    problems, gapped_waits = self_check()
    for text in problems:
        print("FAIL", text)
    print("bank cycle model: %d failures, %d waits in gapped schedules"
          % (len(problems), gapped_waits))
    raise SystemExit(1 if problems else 0)
