#!/usr/bin/env python3
import argparse
import itertools
import sys

WALKERS = {"y": (0, 14), "cb": (2, 12), "cr": (2, 12)}


# eng_win_walker control, with one term of read_even replaceable
def step(state, inputs, first_row, last_row, change):
    count, head, tail, row, issued_even, issued_odd, full_even, full_odd = state
    reset, push, write_even, write_odd, row_free = inputs

    active = count != 0
    ready = count != 2
    capture = full_even and full_odd and row_free
    not_issued = True if change == "issued" else not issued_even
    not_written = True if change == "write" else not write_even
    room = True if change == "room" else (not full_even or capture)
    read_even = active and not_issued and room and not_written
    read_odd = active and not issued_odd and (not full_odd or capture) and not write_odd
    done_even = issued_even or read_even
    done_odd = issued_odd or read_odd
    advance = active and done_even and done_odd
    last = row == last_row
    pop = advance and last
    outputs = (ready, read_even, read_odd, capture, advance, head, row)

    if reset:
        return (0, 0, 0, first_row, False, False, False, False), outputs
    count = (count + int(push) - int(pop)) & 3
    head ^= int(pop)
    tail ^= int(push)
    if advance:
        row = first_row if last else (row + 1) & 15
    state = (count, head, tail, row,
             done_even and not advance, done_odd and not advance,
             read_even or (full_even and not capture), read_odd or (full_odd and not capture))
    return state, outputs


def check(first_row, last_row, change, any_push):
    start = (0, 0, 0, first_row, False, False, False, False)
    seen = {(start, start)}
    frontier = [(start, start)]
    while frontier:
        pair = frontier.pop()
        good, bad = pair
        for inputs in itertools.product([False, True], repeat=5):
            # the window pushes a candidate only while every walker is ready
            if inputs[1] and good[0] == 2 and not any_push:
                continue
            good_next, good_out = step(good, inputs, first_row, last_row, None)
            bad_next, bad_out = step(bad, inputs, first_row, last_row, change)
            if good_out != bad_out:
                return len(seen), (good, inputs, good_out, bad_out)
            following = (good_next, bad_next)
            if following not in seen:
                seen.add(following)
                frontier.append(following)
    return len(seen), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", default="issued", choices=["issued", "write", "room"],
                        help="term of read_even held at 1: ~issued_even, ~write_even or (~full_even | capture)")
    parser.add_argument("--any-push", action="store_true", help="let a push arrive while the queue is full")
    args = parser.parse_args()
    failed = False
    for name, (first_row, last_row) in WALKERS.items():
        pairs, difference = check(first_row, last_row, args.change, args.any_push)
        print(f"walker {name} (rows {first_row} to {last_row}), {args.change} term at 1: "
              f"{pairs} state pairs reached from reset, {'a difference' if difference else 'no difference'}")
        if difference:
            failed = True
            state, inputs, good, bad = difference
            print(f"  state {state}, inputs {inputs}: outputs {good}, mutant {bad}")
    print("fail" if failed else "pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
