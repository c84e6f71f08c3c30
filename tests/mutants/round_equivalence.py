#!/usr/bin/env python3
import argparse
import random
import sys


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# eng_vf_round, with the operand of the upper clamp given apart
def clip(scaled, compared, limit):
    if scaled < 0:
        return 0
    if compared > limit:
        return 1023
    return scaled & 1023


def round_sample(center, side, left, right):
    total = wrap(center + side - left - right + 512, 24)
    scaled = wrap(total >> 10, 14)
    return clip(scaled, scaled, 1023)


# eng_vf_luma_taps, with the constant of term_3c given; the netlist applies it
# to the 16-bit tap before the shift by 3
def luma_taps(tap, fraction, term_3c_constant=0):
    zero = fraction == 0
    quarter = (fraction & 1) == 1
    half = fraction == 2
    if fraction == 3:
        tap = tap[::-1]
    term_3a = tap[3] << 6 if zero else tap[3] << 5
    term_3b = tap[3] << 4 if quarter else 0
    term_3c = wrap(term_3c_constant, 16) << 3 if zero else tap[3] << 3
    term_3d = tap[3] << 1 if quarter else 0
    term_1 = 0 if zero else tap[1] << 2
    term_4a = tap[4] << 5 if half else (tap[4] << 4 if quarter else 0)
    term_4b = tap[4] << 3 if half else (tap[4] if quarter else 0)
    term_6 = tap[6] << 2 if half else (tap[6] if quarter else 0)
    term_0 = 0 if zero else tap[0]
    term_2a = 0 if zero else tap[2] << 3
    term_2b = 0 if zero else tap[2] << 1
    term_2c = tap[2] if half else 0
    term_5a = tap[5] << 3 if half else (tap[5] << 2 if quarter else 0)
    term_5b = tap[5] << 1 if half else 0
    term_5c = 0 if zero else tap[5]
    term_7 = tap[7] if half else 0
    return (wrap(term_3a + term_3b + term_3c + term_3d, 22),
            wrap(term_1 + term_4a + term_4b + term_6, 22),
            wrap(term_0 + term_2a + term_2b + term_2c, 22),
            wrap(term_5a + term_5b + term_5c + term_7, 22))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clamp-bit", type=int, default=6, help="bit of scaled held at 1 in the upper clamp")
    parser.add_argument("--clamp-limit", type=int, default=1023, help="constant of the upper clamp")
    parser.add_argument("--tap-constant", type=int, default=2, help="constant of term_3c at fraction 0")
    args = parser.parse_args()
    failed = False

    # every 14-bit value of scaled
    differ = []
    for scaled in range(-8192, 8192):
        good = clip(scaled, scaled, 1023)
        bad = clip(scaled, wrap(scaled | (1 << args.clamp_bit), 14), args.clamp_limit)
        if good != bad:
            differ.append((scaled, good, bad))
    low = (-294624 + 512) >> 10
    high = (1342176 + 512) >> 10
    print(f"clamp: bit {args.clamp_bit} held at 1 against {args.clamp_limit}: "
          f"{len(differ)} of 16384 values of scaled differ (chroma reaches {low} to {high})")
    if differ:
        failed = True
        print("  first: scaled %d gives %d, mutant %d" % differ[0])

    # every 16-bit value of tap 3 at fraction 0, the other taps at random
    rng = random.Random(1)
    count = 0
    first = None
    for center in range(-32768, 32768):
        tap = [rng.randrange(-32768, 32768) for _ in range(8)]
        tap[3] = center
        good = round_sample(*luma_taps(tap, 0))
        bad = round_sample(*luma_taps(tap, 0, args.tap_constant))
        if good != bad:
            count += 1
            first = first or (center, good, bad)
    print(f"tap: term_3c constant {args.tap_constant} at fraction 0: {count} of 65536 values of tap 3 differ")
    if count:
        failed = True
        print("  first: tap 3 = %d gives %d, mutant %d" % first)

    print("fail" if failed else "pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
