#!/usr/bin/env python3
"""Compares the timer figures of two layouts' timing models, port by port, for the integration notes."""
import argparse
import sys


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0] in ("mode", "corner", "database", "port", "clock", "bound", "end"):
                continue
            if words[0] not in ("check", "latency", "output") or len(words) < 4:
                sys.exit(f"compare_timers: {path}:{number}: unparsed line: {line.rstrip()}")
            figures[tuple(words[:-1])] = float(words[-1])
    if not figures:
        sys.exit(f"compare_timers: {path} holds no figures")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, help="STEM=FILE of the earlier layout")
    parser.add_argument("--after", nargs="+", required=True, help="STEM=FILE of the later layout")
    parser.add_argument("--threshold-ps", type=float, default=0.5)
    args = parser.parse_args()
    before = dict(item.split("=", 1) for item in args.before)
    after = dict(item.split("=", 1) for item in args.after)
    if set(before) != set(after):
        sys.exit("compare_timers: the two layouts have different models")
    for stem in sorted(before):
        old = read(before[stem])
        new = read(after[stem])
        if set(old) != set(new):
            sys.exit(f"compare_timers: {stem}: the figures differ in kind: {sorted(set(old) ^ set(new))[:5]}")
        changes = {key: (new[key] - old[key]) * 1000.0 for key in old}
        moved = {key: change for key, change in changes.items() if abs(change) > args.threshold_ps}
        ports = sorted({key[1] for key in moved})
        print(f"models {stem}: {len(old)} figures, {len(moved)} moved by more than {args.threshold_ps} ps, "
              f"on {len(ports)} ports")
        for key, change in sorted(moved.items(), key=lambda item: -abs(item[1]))[:4]:
            print(f"models {stem}: {' '.join(key)} {old[key]:.3f} -> {new[key]:.3f} ns ({change:+.1f} ps)")
        for kind in ("check", "latency", "output"):
            rest = [abs(change) for key, change in changes.items() if key[0] == kind and key not in
                    dict(sorted(moved.items(), key=lambda item: -abs(item[1]))[:4])]
            if rest:
                print(f"models {stem}: every other {kind} figure within {max(rest):.1f} ps")


if __name__ == "__main__":
    main()
