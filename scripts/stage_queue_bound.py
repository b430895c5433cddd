#!/usr/bin/env python3
# Staging write queue bound from the packer's word spacing

import argparse
import math
import re
import sys
from collections import deque
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
ASSEMBLY_ROOM = 28
CHUNK_BYTES = 20
CARRY_LIMIT = 4
SEARCH_CYCLES = 40
ENVELOPE_CYCLES = 4096
QUEUE_WINDOW = 12

# A page's last word is read 9 cycles after it enters the queue at the earliest, so its
# write must be issued within 7 and end in the cycle after
WAIT_BUDGET = 7


def close_literals(lane, held, prefix):
    """Literals from lane up, then a new match or the group's end: (bytes, held, match state)."""
    results = []
    for count in range(0, 5 - lane):
        start = lane + count
        total = held + count
        full = total >= 16
        size = prefix + (17 if full else 0)
        rest = total - 16 if full else total
        if start == 4:
            results.append((size, rest, ("free", 0)))
            continue
        closing = rest + 1 if rest else 0
        for length in range(4, 8):
            results.append((size + closing + 2, 0, ("free", max(0, start + length - 4))))
        results.append((size + closing, 0, ("running", 1, start)))
    return results


def group_outcomes(held, match):
    """Every way the select can hand one group to the packer."""
    if match[0] == "running":
        _, groups, lane = match
        results = [(0, held, ("running", min(groups + 1, 4), lane))]
        if groups >= 2:
            for stop in range(max(0, lane + 8 - 4 * groups), 4):
                length = 4 * groups + stop - lane
                results += close_literals(stop, 0, 2 if length <= 10 else 3)
        return results
    covered = match[1]
    if covered >= 4:
        return [(0, held, ("free", covered - 4))]
    return close_literals(covered, held, 0)


def packer_steps(state):
    """(word sent, next state) for one cycle, with credits and empty groups free to come or not."""
    count, held, match, carry, end_at, ended = state
    steps = []
    for send in (0, 1):
        last = end_at != 0 and end_at <= 16
        if send and not (count >= 17 or (last and count >= 1)):
            continue
        base = count - 16 * send
        end_next = (0 if last else end_at - 16) if (send and end_at) else end_at
        steps.append((send, (base, held, match, carry, end_next, ended)))
        if base > ASSEMBLY_ROOM:
            continue
        if carry:
            steps.append((send, (base + carry, held, match, 0, end_next, ended)))
        for size, held_next, match_next in group_outcomes(held, match):
            total = carry + size
            taken = min(CHUNK_BYTES, total)
            steps.append((send, (base + taken, held_next, match_next, min(CARRY_LIMIT, total - taken), end_next, ended)))

            # End the pass here, padding its last word, once in a window
            if end_next == 0 and not ended:
                closing = held_next + 1 if held_next else 0
                after = base + total + closing
                if after:
                    steps.append((send, ((after + 15) // 16 * 16, 0, ("free", 0), 0, after, 1)))
    return steps


def packer_most_words(cycles):
    """Most words that the packer sends in any window of 1 to cycles cycles."""
    start = (0, 0, ("free", 0), 0, 0, 0)
    reached = {start}
    queue = deque([start])
    while queue:
        state = queue.popleft()
        for _, following in packer_steps(state):
            following = following[:5] + (0,)
            if following not in reached:
                reached.add(following)
                queue.append(following)
    print(f"stage bound: {len(reached)} packer states reachable from reset")

    # Count a pass end that waits at a window's start as that window's one end
    starts = [state[:5] + (1 if state[4] else 0,) for state in reached]
    index = {state: number for number, state in enumerate(starts)}
    states = list(starts)
    queue = deque(starts)
    while queue:
        state = queue.popleft()
        for _, following in packer_steps(state):
            if following not in index:
                index[following] = len(states)
                states.append(following)
                queue.append(following)

    sources, targets, sends = [], [], []
    for number, state in enumerate(states):
        for send, following in packer_steps(state):
            sources.append(number)
            targets.append(index[following])
            sends.append(send)
    sources = np.array(sources)
    order = np.argsort(sources, kind="stable")
    targets = np.array(targets)[order]
    sends = np.array(sends)[order]
    bounds = np.searchsorted(sources[order], np.arange(len(states)))
    start_numbers = np.array([index[state] for state in starts])

    most = [0]
    best = np.zeros(len(states), dtype=np.int64)
    for _ in range(cycles):
        best = np.maximum.reduceat(sends + best[targets], bounds)
        most.append(int(best[start_numbers].max()))
    return most


def rule_words(cycles, offset):
    return min(cycles, (cycles + offset) // 3)


def ring_histories(offset, window):
    """Push patterns of one ring into one macro: every second word of an engine that keeps the rule."""
    allowed = [0] + [min(math.ceil(length / 2), math.ceil(rule_words(length, offset) / 2)) for length in range(1, window + 1)]
    empty = (0,) * window
    following = {}
    queue = deque([empty])
    seen = {empty}
    while queue:
        history = queue.popleft()
        choices = []
        for push in (0, 1):
            shifted = history[1:] + (push,)
            if all(sum(shifted[window - length:]) <= allowed[length] for length in range(1, window + 1)):
                choices.append((push, shifted))
                if shifted not in seen:
                    seen.add(shifted)
                    queue.append(shifted)
        following[history] = choices
    return empty, following


def queue_search(offset, window, ceiling):
    """Largest count and longest wait of one macro's queue, the emitter reading at most k/2 + 1 times in k cycles."""
    empty, following = ring_histories(offset, window)
    print(f"stage bound: {len(following)} push patterns of one ring over {window} cycles")
    start = (empty, empty, (), 0)
    seen = {start}
    queue = deque([start])
    largest = 0
    longest = 0
    while queue:
        own, partner, ages, height = queue.popleft()
        for read in (0, 1):
            if read and height == 2:
                continue
            height_next = height + 1 if read else max(height - 1, 0)
            write = bool(ages) and not read
            if write:
                longest = max(longest, ages[0])
            waiting = tuple(age + 1 for age in (ages[1:] if write else ages))
            for own_push, own_next in following[own]:
                for partner_push, partner_next in following[partner]:
                    pushes = own_push + partner_push
                    largest = max(largest, len(ages) + pushes)
                    if largest > ceiling:
                        print(f"stage bound: the queue passes {ceiling} entries, stopping")
                        return largest, longest
                    state = (own_next, partner_next, waiting + (1,) * pushes, height_next)
                    if state not in seen:
                        seen.add(state)
                        queue.append(state)
    print(f"stage bound: {len(seen)} queue states")
    return largest, longest


def main():
    parser = argparse.ArgumentParser(description="Staging write queue bound from the packer's word spacing")
    parser.add_argument("--offset", type=int, default=8, help="word spacing rule: at most (L + offset) / 3 words in L cycles")
    arguments = parser.parse_args()
    offset = arguments.offset
    failures = 0

    text = (ROOT / "rtl/cluster/cl_stage.sv").read_text()
    depth = int(re.search(r"localparam int QUEUE_DEPTH = (\d+);", text).group(1))

    # Search the packer's states over the token format
    print(f"stage bound: packer words in any L cycles against (L + {offset}) / 3, L = 1 to {SEARCH_CYCLES}")
    most = packer_most_words(SEARCH_CYCLES)
    print("stage bound: " + " ".join(f"{length}:{most[length]}/{rule_words(length, offset)}" for length in range(1, 17)))
    over = [length for length in range(1, SEARCH_CYCLES + 1) if most[length] > rule_words(length, offset)]
    if over:
        print(f"stage bound: FAIL, the packer breaks the rule in windows of {over[:8]} cycles")
        failures += 1

    # Bound longer windows by the byte rate: 4.25 bytes a group, 21 bytes of tokens that come
    # early, 48 held, and 16 of padding for each pass end, which is at most one in 1,024 cycles
    for length in range(SEARCH_CYCLES + 1, ENVELOPE_CYCLES + 1):
        ends = 1 + (length - 1) // 1024
        words = min(length, int((4.25 * (length - 1) + 21 + 16 * ends + 48) // 16))
        if words > rule_words(length, offset):
            print(f"stage bound: FAIL, the byte rate allows {words} words in {length} cycles")
            failures += 1
            break

    # Search one macro's queue with both partner rings at the rule
    largest, longest = queue_search(offset, QUEUE_WINDOW, 2 * depth)
    if largest > 2 * depth:
        print(f"stage bound: more than {2 * depth} entries in a queue of {depth}")
    else:
        print(f"stage bound: at most {largest} entries in a queue of {depth}, each issued within {longest} cycles of its push")
    if largest > depth:
        print(f"stage bound: FAIL, the queue of {depth} entries can overflow")
        failures += 1
    if longest > WAIT_BUDGET:
        print(f"stage bound: FAIL, a write can wait past the {WAIT_BUDGET} cycles before its page's last read")
        failures += 1

    print("stage bound: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
