#!/usr/bin/env python3
# ------------------------------------------------------------
# lock_draw.py: lock rate of streams outside the lock study
# ------------------------------------------------------------
#
# Streams of the lock study's description (tests/model/test_lock_rate.py)
# with other indices, so other seeds, at 30 dB, run through the model's
# block search and lock detector. Prints, for every mode and guard, the
# streams that lock within the lock time. A study, not a test: the
# specification promises no rate for these streams.

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "model"))

from model.correlator import LOCK_TIME_BLOCKS, block_length  # noqa: E402
from model.tables import FFT_SIZE, guard_length  # noqa: E402
from test_lock_rate import (  # noqa: E402
    PAIRS, STUDY_BLOCKS, block_values, lock_block, replay, study_stream,
)


def main():
    parser = argparse.ArgumentParser(description="Lock rate of study streams with other indices")
    parser.add_argument("--first", type=int, default=12, help="first stream index (the study uses 0 to 11)")
    parser.add_argument("--count", type=int, default=192, help="streams per mode and guard")
    args = parser.parse_args()

    print("streams %d to %d at 30 dB, locked within the lock time"
          % (args.first, args.first + args.count - 1))
    print("mode  guard  B  locked  of   share")
    for mode, guard in PAIRS:
        size = FFT_SIZE[mode]
        guard_samples = guard_length(mode, guard)
        length = block_length(size, guard_samples)
        locked = 0
        for index in range(args.first, args.first + args.count):
            stream = study_stream(mode, guard, index, 1 + STUDY_BLOCKS * length, 30.0)
            _, statuses = replay(mode, guard, *block_values(stream, size, guard_samples))
            block = lock_block(statuses)
            locked += block is not None and block < LOCK_TIME_BLOCKS
        print("%4d  1/%-3d %2d  %6d  %4d  %5.1f%%"
              % (mode, 32 >> guard, length, locked, args.count, 100.0 * locked / args.count),
              flush=True)


if __name__ == "__main__":
    main()
