#!/usr/bin/env python3
"""Gate on the placement stage's log: check_place_log.py LOG CHECK_SETUP_REPORT

Fails on an unconstrained or unclocked endpoint (the check_setup report must be empty), a constraint whose
object matches nothing, a timing warning other than a library read twice, an illegal placement (macros
included) and a supply that the grid check finds unconnected.
"""
import re
import sys

log_file, setup_file = sys.argv[1], sys.argv[2]
try:
    log = open(log_file).read().splitlines()
    setup = open(setup_file).read().strip()
except OSError as error:
    sys.exit(f"FAIL: {error}")

problems = []
if setup:
    problems += [f"check_setup: {line}" for line in setup.splitlines()[:10]]

# A library's second read is harmless: the release copies share names with the kit's.
allowed = re.compile(r"STA-1140")
for line in log:
    if re.search(r"\[(WARNING|ERROR) STA-\d+\]", line) and not allowed.search(line):
        problems.append(line.strip())
    elif re.search(r"not found|matches nothing|no objects", line, re.I):
        problems.append(line.strip())
    elif re.search(r"\[ERROR ", line):
        problems.append(line.strip())
    elif re.search(r"\[(WARNING|ERROR) (DPL|PSM|PDN)-\d+\]", line):
        problems.append(line.strip())

if not any("check_placement" in line or "DPL-" in line for line in log):
    problems.append("no placement check in the log")
if not any("PSM" in line or "check_power_grid" in line for line in log):
    problems.append("no power grid check in the log")

for problem in problems[:20]:
    print("FAIL", problem)
if problems:
    sys.exit(f"FAIL: {len(problems)} problem(s) in {log_file}")
print(f"PASS: {log_file} has no unconstrained endpoint, unmatched constraint, illegal placement or open supply")
