#!/usr/bin/env python3
"""Reachable states of the row buffer prefetch queue."""

import sys

ENTRIES = 4


class Violation(Exception):
    pass


# Renumber the chunks in order of first appearance
def canonical(state):
    read_turn, lead, owed, owed_stale, position, delay, flight, queue, entries = state
    names = {}

    def name(chunk):
        if chunk is None:
            return None
        if chunk not in names:
            names[chunk] = len(names)
        return names[chunk]

    queue = tuple((name(chunk), claimed, stale, entry) for chunk, claimed, stale, entry in queue)
    flight = tuple((wait, entry, name(low), name(high)) for wait, entry, low, high in flight)
    live = {chunk for chunk in names}
    entries = tuple(name(chunk) if chunk in live else None for chunk in entries)
    return (read_turn, lead, owed, owed_stale, position, delay, flight, queue, entries)


# Step the registers of rtl/mgm_row_buffer.sv by one cycle
# A chunk read before a jump of the read position and taken after it is stale,
# and so are the three chunks of the slot that makes the jump. All of them lie
# in the first row after a change of width, where the tile ignores them. Every
# other chunk must be in its entry when it is taken.
def step(state, slot, jump, start):
    read_turn, lead, owed, owed_stale, position, delay, flight, queue, entries = state
    queue = [list(chunk) for chunk in queue]
    entries = list(entries)
    fresh = iter(range(1000, 1010))
    pop = delay[2] or delay[3] or delay[4]

    # Take the head chunk from its entry
    if pop:
        if not queue or not queue[0][1]:
            raise Violation("a chunk is due that no slot claimed")
        chunk, _, stale, entry = queue.pop(0)
        if not stale and entries[entry] != chunk:
            raise Violation("a chunk is due that is not in its entry")

    # Land the read issued two cycles earlier, at the end of this cycle
    landing = []
    for wait, entry, low, high in flight:
        if wait == 0:
            entries[entry] = low
            entries[entry + 1] = high
        else:
            landing.append((wait - 1, entry, low, high))

    # Read while fewer than two chunks lie ahead
    fetch = read_turn and lead < 2
    if fetch:
        if position % 2:
            raise Violation("a read that is not aligned to a word")
        low = next(fresh)
        high = next(fresh)
        landing.append((1, position, low, high))
        for chunk, entry in ((low, position), (high, position + 1)):
            claimed = owed > 0
            owed -= 1 if claimed else 0
            queue.append([chunk, claimed, claimed and owed_stale, entry])
        position = (position + 2) % ENTRIES

    # Claim three chunks, and on a jump place the unclaimed ones anew
    if slot:
        if owed > 0:
            raise Violation("a slot arrives before the earlier slots are read")
        unclaimed = [chunk for chunk in queue if not chunk[1]]
        if jump:
            position = start
            for chunk in unclaimed:
                chunk[2] = True
                chunk[3] = position
                position = (position + 1) % ENTRIES
        for chunk in unclaimed[:3]:
            chunk[1] = True
        owed = max(0, 3 - len(unclaimed))
        owed_stale = jump
    lead_next = lead + (2 if fetch else 0) - (3 if slot else 0)

    # Count one stale chunk more when the jump leaves the read position odd
    if slot and jump and position % 2:
        claimed = owed > 0
        owed -= 1 if claimed else 0
        queue.append([next(fresh), claimed, True, position])
        position = (position + 1) % ENTRIES
        lead_next += 1

    unclaimed = sum(1 for chunk in queue if not chunk[1])
    if lead_next != unclaimed - owed:
        raise Violation("lead does not match the queue")
    if lead_next < -2:
        raise Violation("lead below -2")

    delay_next = ((1 if slot else 0),) + delay[:4]
    return canonical((not read_turn, lead_next, owed, owed_stale and owed > 0, position, delay_next,
                      tuple(landing), tuple(tuple(chunk) for chunk in queue), tuple(entries)))


# Visit every state under any slot pattern
# Slots come at least three cycles apart, any slot may jump to any entry, and
# the first slot after reset always jumps because the read position starts at
# zero.
def main():
    reset = (True, 0, 0, False, 0, (0, 0, 0, 0, 0), (), (), (None,) * ENTRIES)
    seen = {(reset, False)}
    frontier = [(reset, False)]
    lowest_lead = 99
    deepest = 0
    rounds = 0
    while frontier:
        following = []
        for state, started in frontier:
            delay = state[5]
            choices = [(False, False, 0)]
            if not delay[0] and not delay[1]:
                if started:
                    choices.append((True, False, 0))
                choices += [(True, True, start) for start in range(ENTRIES)]
            for slot, jump, start in choices:
                if slot:
                    lowest_lead = min(lowest_lead, state[1])
                try:
                    after = step(state, slot, jump, start)
                except Violation as problem:
                    print(f"queue states: FAIL, {problem}")
                    print(f"  from {state}")
                    print(f"  with slot={slot} jump={jump} start={start}")
                    return 1
                after = (after, started or slot)
                if after not in seen:
                    seen.add(after)
                    following.append(after)
                    deepest = max(deepest, len(after[0][7]))
        frontier = following
        rounds += 1
        print(f"queue states: cycle {rounds}, {len(seen)} states")
    print(f"queue states: PASS, {len(seen)} states, at most {deepest} chunks queued, "
          f"lowest lead at a slot {lowest_lead}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
