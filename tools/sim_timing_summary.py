#!/usr/bin/env python3
# Delay annotation and timing checks of a netlist run

import argparse
import bisect
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log", help="the simulator's log of the run")
parser.add_argument("violations", help="the simulator's report of timing-check violations")
parser.add_argument("--scopes", type=int, required=True, help="scopes that must be annotated")
parser.add_argument("--judge-from", default="judging from", help="bench line that gives the time judging starts")
parser.add_argument("--assertion", default=r"rst_n asserted at", help="bench line that gives a reset's assertion")
parser.add_argument("--window", type=float, default=0.0, help="ns after an assertion in which violations are the reset's")
parser.add_argument("--keep", default="", help="instances (regular expression) whose contents must survive a reset: "
                    "a violation there fails the run, also while a reset asserts")
arguments = parser.parse_args()

failures = []
log = open(arguments.log, errors="replace").read()

# Annotation of each scope
sdf_pattern = re.compile(
    r"^\[sdf\] (\S+) \((\w+), scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\); "
    r"IOPATH (\d+) \((\d+) applied\); INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\); "
    r"TIMINGCHECK (\d+) \((\d+) applied\); empty selected delval components (\d+);.*?parse errors (\d+);", re.M)
scopes = 0
for match in sdf_pattern.finditer(log):
    (sdf, field, scope, cells_matched, cells, not_found, mismatched, paths, paths_applied, wires, wires_applied,
     unresolved, checks, checks_applied, empty, parse_errors) = match.groups()
    scopes += 1
    print(f"timing: {scope} from {sdf} ({field.lower()}): cells {cells_matched}/{cells}, "
          f"paths {paths_applied}/{paths}, wires {wires_applied}/{wires} ({unresolved} unresolved), "
          f"checks {checks_applied}/{checks}, empty values in the field {empty}, parse errors {parse_errors}")
    if int(not_found) or int(mismatched) or int(parse_errors) or paths_applied != paths or cells_matched != cells:
        failures.append(f"incomplete annotation of {scope}")
    # A field left empty in the SDF gives no delay. A run of the right field leaves about one empty
    # value per register (4,636 at the 4-tap top); the empty typical field of a min::max SDF left
    # 493,322 at the top, and the run had next to no delays.
    if int(empty) > int(cells):
        failures.append(f"{scope}: {empty} empty values in the {field.lower()} field, more than its {cells} cells")
warnings = re.findall(r"^poppy: warning: (.*)$", log, re.M)
print(f"timing: {len(warnings)} simulator warnings")
for warning in warnings[:12]:
    print(f"timing:   {warning}")
if scopes != arguments.scopes:
    failures.append(f"{scopes} scopes annotated, not {arguments.scopes}")

# Time from which the bench judges, in ps
judge_match = re.search(arguments.judge_from + r" +([0-9.]+) *ns", log)
if not judge_match:
    failures.append("the bench gave no time to judge from")
    judge_ps = 0
else:
    judge_ps = float(judge_match.group(1)) * 1000
summary = re.search(r"^\[tchk\] timing checks \((.*)\): (\d+) violation", log, re.M)
if not summary:
    failures.append("the simulator gave no count of timing checks")
elif "x-injection ON" not in summary.group(1) or "unit 1ps" not in summary.group(1):
    failures.append(f"timing checks ran as {summary.group(1)}, not setting X in ps")

# Reset assertions, in ps
assertions = sorted(float(time) * 1000 for time in re.findall(arguments.assertion + r" +([0-9.]+) *ns", log))
window_ps = arguments.window * 1000
print(f"timing: {len(assertions)} reset assertions, each with a window of {arguments.window} ns")


def since_assertion(time_ps):
    index = bisect.bisect_right(assertions, time_ps)
    return time_ps - assertions[index - 1] if index else None


def in_assertion(time_ps):
    since = since_assertion(time_ps)
    return since is not None and since <= window_ps


# Violations before the first reset acted, while a reset asserts and elsewhere
early = 0
asserting = []
late = []
try:
    with open(arguments.violations) as report:
        header = report.readline().rstrip("\n").split("\t")
        if header[:4] != ["t", "instance", "cell", "check"]:
            failures.append(f"unknown violation report header {header}")
        for line in report:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                continue
            if float(fields[0]) < judge_ps:
                early += 1
            elif in_assertion(float(fields[0])):
                asserting.append(fields)
            else:
                late.append(fields)
except OSError as error:
    failures.append(f"no violation report: {error}")

print(f"timing: {early} violations before {judge_ps / 1000:.1f} ns, {len(asserting)} while a reset asserts, "
      f"{len(late)} elsewhere")
for name, group in (("while a reset asserts", asserting), ("elsewhere", late)):
    by_check = collections.Counter((fields[2], fields[3]) for fields in group)
    for (cell, check), count in by_check.most_common(20):
        print(f"timing:   {count} {check} on {cell} {name}")
if asserting:
    latest = max(since_assertion(float(fields[0])) for fields in asserting)
    print(f"timing:   the latest of them {latest / 1000:.3f} ns after its reset's assertion")
for fields in late[:20]:
    print(f"timing:   at {float(fields[0]) / 1000:.3f} ns {fields[3]} on {fields[1]} ({fields[2]}), limit {fields[6]} ps, "
          f"short by {fields[7]} ps")
if late:
    failures.append(f"{len(late)} timing-check violations after reset")

# Violations at memories that must keep their contents count while a reset asserts too
if arguments.keep:
    kept = [fields for fields in asserting if re.search(arguments.keep, fields[1])]
    print(f"timing: {len(kept)} violations while a reset asserts at instances matching {arguments.keep}")
    for fields in kept[:20]:
        print(f"timing:   at {float(fields[0]) / 1000:.3f} ns {fields[3]} on {fields[1]} ({fields[2]})")
    if kept:
        failures.append(f"{len(kept)} timing-check violations at instances that must keep their contents")

for failure in failures:
    print(f"timing: FAIL, {failure}")
if failures:
    sys.exit(1)
print("timing: PASS")
