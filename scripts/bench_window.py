#!/usr/bin/env python3
"""Start and end of a testbench run's power window, in picoseconds."""

import argparse
import re
import sys

# A full-load window ends this many core cycles before the second transmit
# starts, which keeps it inside the first pass with the slices busy.
FULL_LOAD_CYCLES = 30000
FULL_LOAD_MARGIN = 200


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--log', required=True)
    parser.add_argument('--run', choices=('idle', 'workload'), required=True)
    parser.add_argument('--period-ns', type=float, default=10.0)
    args = parser.parse_args()
    with open(args.log) as handle:
        text = handle.read()
    if 'BENCH PASS' not in text:
        raise SystemExit(f'{args.log}: the run did not pass')
    if args.run == 'idle':
        figures = dict(re.findall(r'FIGURE (?:bench_)?(idle_start_ns|idle_end_ns) (\d+)', text))
        if len(figures) != 2:
            raise SystemExit(f'{args.log}: no idle_start_ns and idle_end_ns figures')
        start = int(figures['idle_start_ns']) * 1000
        end = int(figures['idle_end_ns']) * 1000
    else:
        starts = [int(cycle) for cycle in re.findall(r'seq_start at core cycle (\d+)', text)]
        if len(starts) < 2:
            raise SystemExit(f'{args.log}: fewer than two transmits')
        end_cycle = starts[1] - FULL_LOAD_MARGIN
        start_cycle = end_cycle - FULL_LOAD_CYCLES
        if start_cycle <= starts[0]:
            raise SystemExit(f'{args.log}: the first transmit is too short for the window')
        start = round(start_cycle * args.period_ns * 1000)
        end = round(end_cycle * args.period_ns * 1000)
    print(start, end)
    return 0


if __name__ == '__main__':
    sys.exit(main())
