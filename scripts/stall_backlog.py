#!/usr/bin/env python3
"""Smallest virtual drain backlog that a stalled tile can have, at STAGE_BATCHES 2.

We model the tile from S5 to the egress register by word counts alone (the backlog, the S5 and S6
counts, the held-word bit, the staging occupancy and the egress words), as coal_admission,
coal_boundary_merge, coal_staging and coal_drain compute them. Each cycle's merged count (0 to 8),
fold and out_ready are free, so admission's limits are left out and the search covers more than the
tile can do. A state search from reset then gives the least backlog in any stalled cycle.

python3 scripts/stall_backlog.py
"""
from collections import deque

CAPACITY = 16
DRAIN_RATE = 4

# Admission keeps the backlog far below this. A capped backlog is never above the true one, so the
# cap can only make a small backlog easier to reach.
BACKLOG_CAP = 120


def main():
    start = (0, 0, 0, 0, 0, 0)  # backlog, S5 count, S6 count, held, occupancy, egress words
    seen = {start}
    todo = deque([start])
    least_stalled = None

    while todo:
        backlog, s5_count, s6_count, held, occupancy, egress = todo.popleft()
        advance = occupancy + s6_count <= CAPACITY
        for out_ready in (0, 1):
            drain_enable = egress == 0 or out_ready == 1

            # A blocked drain counts two beats more in admission's total.
            if not advance:
                known = backlog + (0 if drain_enable else 2 * DRAIN_RATE)
                least_stalled = known if least_stalled is None else min(least_stalled, known)

            available = min(occupancy, DRAIN_RATE)
            drained = available if drain_enable else 0
            egress_next = available if drain_enable else egress
            backlog_left = max(backlog - DRAIN_RATE, 0) if drain_enable else backlog

            if not advance:
                nexts = [(backlog_left, s5_count, s6_count, held, occupancy - drained, egress_next)]
            else:
                nexts = []
                has_words = s5_count > 0
                for fold in ((0, 1) if has_words and held else (0,)):
                    prepend = held and not fold
                    hold = has_words and not (fold and s5_count == 1)
                    s6_next = s5_count + int(prepend) - int(hold)
                    for merged in range(9):
                        nexts.append((min(backlog_left + merged, BACKLOG_CAP), merged, s6_next, int(hold),
                                      occupancy + s6_count - drained, egress_next))

            for state in nexts:
                if state not in seen:
                    seen.add(state)
                    todo.append(state)

    print(f"{len(seen)} states; least backlog in a stalled cycle, with a blocked drain's 8 words: {least_stalled}")


if __name__ == "__main__":
    main()
