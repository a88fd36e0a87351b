#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_listed.py : the floorplan check's result against the listed misses
# ------------------------------------------------------------------------------
# Usage: floorplan_listed.py LOG PENDING
#
# LOG is the output of scripts/check_floorplan.tcl, PENDING the project's
# list of open items (signoff/pending). The check passes as it stands. A
# utilization fault passes only while signoff/pending lists it under
# check_floorplan with a figure ("reads N% utilization") no better than the
# one measured now, so that CI reports the known miss each time and fails
# when the design grows further or when the row is taken out. Any other
# fault, a log without the check's closing line, or a row without a figure
# fails.
import re
import sys


def fail(text):
    print(f"floorplan_listed: FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: floorplan_listed.py LOG PENDING")
    log_path, pending_path = sys.argv[1:]
    try:
        log = open(log_path).read().splitlines()
        pending = open(pending_path).read().splitlines()
    except OSError as error:
        fail(str(error))

    closing = [line for line in log if line.startswith("check_floorplan: ")]
    if len(closing) != 1:
        fail(f"{log_path} has {len(closing)} closing lines (check_floorplan: ...), not one")
    if closing[0] == "check_floorplan: pass":
        print("floorplan_listed: the check passes")
        return
    count = re.fullmatch(r"check_floorplan: (\d+) faults", closing[0])
    if not count:
        fail(f"unparsed closing line: {closing[0]}")

    faults = [line for line in log if line.startswith("FAIL ")]
    if len(faults) != int(count.group(1)):
        fail(f"{len(faults)} FAIL lines against {count.group(1)} faults in the closing line")
    measured = None
    for line in faults:
        match = re.fullmatch(r"FAIL utilization (\d+\.\d+) % is not within \S+ points of \S+ %", line)
        if not match:
            fail(f"unlisted fault: {line}")
        measured = float(match.group(1))

    rows = [line for line in pending if line.split()[:1] == ["check_floorplan"]]
    if len(rows) != 1:
        fail(f"{pending_path} has {len(rows)} check_floorplan rows, not one")
    listed = re.search(r"reads (\d+\.\d+)% utilization", rows[0])
    if not listed:
        fail("the check_floorplan row gives no figure (reads N% utilization)")
    figure = float(listed.group(1))
    if measured > figure:
        fail(f"utilization {measured}% is above the listed {figure}%")
    print(f"floorplan_listed: listed miss, utilization {measured}% "
          f"(signoff/pending, check_floorplan: {figure}%); the target is not met")


main()
