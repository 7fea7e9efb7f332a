#!/usr/bin/env python3
"""Delay acquisition of the model at the ends of the delay range, for every tap count."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from lestes_model import Block, coef_word
import stimulus

SAMPLE_DELAY = 1 << 16
START = 1000
COLD_DELAY = 0x0A00


def sweep(chain, taps, clamped, references, observations):
    block = Block(references, observations, eq_taps=taps)
    block.valid_from = START
    block.aligner.lock_clamp = clamped
    for phase, coefficients in enumerate(stimulus.lagrange_table()):
        word = coef_word(coefficients)
        block.write(0x10, phase)
        block.write(0x11, word & 0xFFFFFFFF)
        block.write(0x12, word >> 32)
        block.write(0x13, 1)
    block.write(0x02, 1 << chain)
    block.write(0x03, 1000)
    block.write(0x06, COLD_DELAY)
    block.write(0x01, 0x17)
    n = START
    while not block.decisions:
        block.pair(n)
        n += 1
        if n > START + 40000:
            raise RuntimeError("no decision for chain %d at %d taps" % (chain, taps))
    return block.decisions[0], block.aligner.delay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-clamp", action="store_true", help="leave the locked delay unclamped")
    # A copy of chain 7 moved below the range is the case that needs the clamp,
    # because the two stimulus chains lock on lags 3 and 246 at every tap count.
    parser.add_argument("--edge", type=float, default=1.25,
                        help="also sweep a copy of chain 7 moved to this true delay (samples), 0 for none")
    args = parser.parse_args()

    references, observations = stimulus.tables()
    cases = [(7, stimulus.CHANNELS[7][0], references, observations),
             (0, stimulus.CHANNELS[0][0], references, observations)]
    if args.edge:
        channels = list(stimulus.CHANNELS)
        channels[7] = (args.edge,) + channels[7][1:]
        saved = stimulus.CHANNELS
        stimulus.CHANNELS = channels
        try:
            moved_references, moved_observations = stimulus.tables()
        finally:
            stimulus.CHANNELS = saved
        cases.append((7, args.edge, moved_references, moved_observations))

    failures = 0
    for taps in (2, 3, 4):
        centre = (taps - 1) // 2
        for chain, delay, refs, observed in cases:
            decision, register = sweep(chain, taps, not args.no_clamp, refs, observed)
            # The register settles where the centre tap carries the path.
            target = delay + 1 - centre
            locked = register / SAMPLE_DELAY
            ratio = decision["total"] / decision["best"] if decision["best"] else float("inf")
            faults = []
            if not decision["locked"]:
                faults.append("no lock")
            if not 2 <= locked < 247:
                faults.append("delay outside 2 to 246")
            if abs(locked - target) > 1.0:
                faults.append("more than one sample from %.3f" % target)
            failures += bool(faults)
            print("K=%d chain %d at %7.3f: lag %3d, delay %8.4f, sum/peak %5.1f, decision at pair %d  %s" %
                  (taps, chain, delay, decision["lag"], locked, ratio, decision["pair"],
                   "FAIL " + ", ".join(faults) if faults else "ok"))
    print("check_sweep: %d of %d sweeps failed" % (failures, 3 * len(cases)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
