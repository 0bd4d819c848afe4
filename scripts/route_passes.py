#!/usr/bin/env python3
"""Router passes of a stage log"""

import re
import sys

START = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) (.+) iteration\.")
SKIP = re.compile(r"\[INFO DRT-0200\] Skipping iteration (\d+)")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")
TIME = re.compile(r"\[INFO DRT-0267\] cpu time = ([\d:]+), elapsed time = ([\d:]+), memory = ([\d.]+) \(MB\), peak = ([\d.]+) \(MB\)")
THREADS = re.compile(r"\[INFO ORD-0030\] Using (\d+) thread")


def seconds(clock):
    hours, minutes, secs = (int(part) for part in clock.split(":"))
    return hours * 3600 + minutes * 60 + secs


def passes(path):
    rows = []
    current = None
    threads = []
    with open(path, errors="replace") as log:
        for line in log:
            if match := THREADS.search(line):
                threads.append(match.group(1))
            elif match := START.search(line):
                if current is not None:
                    raise SystemExit(f"route_passes: {path}: iteration {current['iteration']} has no violation count")
                current = {"iteration": int(match.group(1)), "kind": match.group(2)}
            elif match := SKIP.search(line):
                rows.append({"iteration": int(match.group(1)), "kind": "skipped"})
            elif match := COUNT.search(line):
                if current is None:
                    raise SystemExit(f"route_passes: {path}: a violation count outside an iteration: {line.strip()}")
                current["violations"] = int(match.group(1))
            elif (match := TIME.search(line)) and current is not None and "violations" in current:
                current["elapsed_s"] = seconds(match.group(2))
                current["cpu_s"] = seconds(match.group(1))
                current["peak_mb"] = float(match.group(4))
                rows.append(current)
                current = None
    if current is not None:
        raise SystemExit(f"route_passes: {path}: iteration {current['iteration']} did not end")
    if not rows:
        raise SystemExit(f"route_passes: {path}: no router iteration found")
    return rows, threads


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: route_passes.py LOG [LOG ...]")
    for path in sys.argv[1:]:
        rows, threads = passes(path)
        print(f"# {path}, threads set: {' '.join(threads) or 'none logged'}")
        print(f"{'iteration':>9}  {'kind':<15} {'violations':>10} {'elapsed_s':>9} {'cpu_s':>8} {'peak_mb':>8}")
        total = 0
        for row in rows:
            if row["kind"] == "skipped":
                print(f"{row['iteration']:>9}  {'skipped':<15}")
                continue
            total += row["elapsed_s"]
            print(f"{row['iteration']:>9}  {row['kind']:<15} {row['violations']:>10} {row['elapsed_s']:>9} "
                  f"{row['cpu_s']:>8} {row['peak_mb']:>8.0f}")
        ran = [row for row in rows if row["kind"] != "skipped"]
        print(f"# {len(ran)} iterations run and {len(rows) - len(ran)} skipped, {total} s elapsed in them, "
              f"{ran[-1]['violations']} violations at the end")
        print()


if __name__ == "__main__":
    main()
