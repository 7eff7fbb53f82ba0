#!/usr/bin/env python3
"""Hold a project check's FAIL lines to the rows of signoff/pending.

A FAIL line passes as open only when a pending row of the project's own (a key
without a colon) names its kind. Any other FAIL line, a check log without its
closing line, or a row under which nothing failed makes this script fail.
"""
import re
import sys

# kinds of failure that a pending row may hold open, by key suffix
KINDS = {
    "scan_chain_length": re.compile(r"chain holds \d+ flops, above 1500"),
    "utilization": re.compile(r"^utilization [\d.]+% .*below"),
    "routing_layers": re.compile(r"^(top|lane)_routing_layers .* the level is not routed"),
    "port_clock_spread": re.compile(
        r"^(top_|lane_)?port_clock_spread .*(the top has no clock tree yet|is above [\d.]+ ps)"),
    "flat_timing": re.compile(r"^flat_(setup|hold) -?[\d.]+ "),
}

# the items that each kind holds, by name: a row counts as unused only when
# the log judged its item, since each project check writes a log of its own
ITEMS = {
    "scan_chain_length": re.compile(r"^(PASS|FAIL) .*chain"),
    "utilization": re.compile(r"^(PASS|FAIL) utilization "),
    "routing_layers": re.compile(r"^(PASS|FAIL) (top|lane)_routing_layers "),
    "port_clock_spread": re.compile(r"^(PASS|FAIL) (top_|lane_)?port_clock_spread "),
    "flat_timing": re.compile(r"^(PASS|FAIL) flat_(setup|hold) "),
}


def main():
    if len(sys.argv) != 4:
        print("usage: pending_gate.py LOG LEVEL PENDING")
        return 2
    log_path, level, pending_path = sys.argv[1:]
    lines = open(log_path).read().splitlines()
    if not any(re.search(r"(checks failed|targets met)$", line) for line in lines):
        print(f"FAIL {log_path} has no closing line: the check did not finish")
        return 1

    rows = {}
    for line in open(pending_path):
        line = line.strip()
        if line and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            if ":" not in key:
                rows[key] = reason.strip()

    # A row LEVEL_bench_TEST holds a directed run kept as a known miss of the output rate, and
    # only its header intervals above 256 cycles, since a hang, a crash or a wrong output must fail.
    for key in rows:
        if key.startswith(f"{level}_bench_"):
            kind = key[len(level) + 1:]
            KINDS[kind] = re.compile(rf"^{re.escape(kind)}: BENCH FAIL container \d+ of merge \d+ follows its predecessor "
                                     r"after \d+ cycles, \d+ header intervals in all above 256 cycles$")
            ITEMS[kind] = re.compile(rf"^(PASS|FAIL) {re.escape(kind)}: ")

    failures = [line[5:] for line in lines if line.startswith("FAIL ")]
    used = set()
    status = 0
    for failure in failures:
        held = None
        for kind, pattern in KINDS.items():
            key = f"{level}_{kind}"
            if key in rows and pattern.search(failure):
                held = key
        if held:
            used.add(held)
            print(f"OPEN  {failure} [{held}: {rows[held]}]")
        else:
            print(f"FAIL  {failure}")
            status = 1
    for key in rows:
        kind = key[len(level) + 1:]
        judged = kind in ITEMS and any(ITEMS[kind].search(line) for line in lines)
        if key.startswith(level + "_") and kind in KINDS and key not in used and judged:
            print(f"FAIL  nothing fails under the pending row {key}: remove the row")
            status = 1
    verdict = "FAIL" if status else "OPEN" if failures else "PASS"
    print(f"{len(failures)} findings, {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
