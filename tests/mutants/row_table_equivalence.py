#!/usr/bin/env python3
import argparse
import itertools
import sys


# one entry of the sequencer's written-row table: generation and beat mask
def step(entry, reset, write, gen, beat, keep_gen, keep_beats):
    table_gen, table_beats = entry
    if reset:
        return (table_gen if keep_gen else 0, table_beats if keep_beats else 0)
    if write:
        return (gen, table_beats | beat if table_gen == gen else beat)
    return entry


# the entry is read only as (table_gen == slot_gen) && table_full, for each slot's generation
def seen(entry):
    table_gen, table_beats = entry
    return tuple(table_gen == gen and table_beats == 63 for gen in range(4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--keep-beats", action="store_true",
                        help="the mutant also keeps table_beats through a reset")
    args = parser.parse_args()

    # both designs wake with the same value, and every write that the inputs allow
    # is tried: any generation and any beat mask, not only the one-hot ones
    start = [((gen, beats), (gen, beats)) for gen in range(4) for beats in range(64)]
    reached = set(start)
    frontier = list(start)
    difference = None
    while frontier and difference is None:
        good, bad = frontier.pop()
        for reset, write, gen, beat in itertools.product([False, True], [False, True], range(4), range(64)):
            good_next = step(good, reset, write, gen, beat, False, False)
            bad_next = step(bad, reset, write, gen, beat, True, args.keep_beats)
            if seen(good_next) != seen(bad_next):
                difference = (good, bad, reset, write, gen, beat, good_next, bad_next)
                break
            if (good_next, bad_next) not in reached:
                reached.add((good_next, bad_next))
                frontier.append((good_next, bad_next))

    print(f"entry 30, table_gen kept through reset{' with table_beats' if args.keep_beats else ''}: "
          f"{len(reached)} state pairs reached, {'a difference' if difference else 'no difference'} at the check")
    if difference:
        print("  from %s and mutant %s with reset %d, write %d, gen %d, beat %02x: %s against %s" % difference)
        print("fail")
        return 1
    print("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
