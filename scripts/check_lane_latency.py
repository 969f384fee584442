import os
import re
import sys

LIMIT = 24.0
PARTITIONS = 4


def main():
    if len(sys.argv) != 2:
        print("usage: check_lane_latency.py LOG")
        return 1
    path = sys.argv[1]
    if not os.path.isfile(path):
        print(f"FAIL lane latency: {path} does not exist")
        return 1
    with open(path) as handle:
        text = handle.read()

    for line in re.findall(r"^lane latency .*$", text, re.MULTILINE):
        print(line)
    figures = [float(value) for value in re.findall(r"^FIGURE lane_latency_cycles (\S+)$", text, re.MULTILINE)]
    if "BENCH PASS" not in text:
        print(f"FAIL lane latency: the workload run did not pass (log in {path})")
        return 1
    if len(figures) != PARTITIONS:
        print(f"FAIL lane latency: {len(figures)} partitions give a figure, expected {PARTITIONS} (log in {path})")
        return 1

    worst = max(figures)
    passed = worst <= LIMIT
    print(f"lane word to correlator input: {worst:.2f} core cycles at most, limit {LIMIT:.0f}  "
          f"{'PASS' if passed else 'FAIL'}")
    print(f"lane latency: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


sys.exit(main())
