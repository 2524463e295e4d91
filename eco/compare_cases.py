"""Compares the cases of release 1.1 with the committed cases of release 1.0."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RECORD = re.compile(r"([0-9a-f]{6})([0-9a-f]{2})([0-9a-f]{24})")
REPORT_READY = 0x04
REPORT = 0x14
END = 0xFF
LOCK_BIT = 1 << 3


class CaseError(Exception):
    pass


def locked_before(count):
    return count == 63


def locked_after(count):
    return count >= 16


def read_records(path):
    if not os.path.isfile(path):
        raise CaseError(f"{os.path.relpath(path, ROOT)} is missing")
    records = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = RECORD.fullmatch(line.strip())
            if not found:
                raise CaseError(f"line {number} of {os.path.relpath(path, ROOT)} is unreadable")
            records.append((int(found[1], 16), int(found[2], 16), int(found[3], 16)))
    if not records or records[-1][1] != END:
        raise CaseError(f"{os.path.relpath(path, ROOT)} has no end record")
    return records


def read_reports(path):
    if not os.path.isfile(path):
        raise CaseError(f"{os.path.relpath(path, ROOT)} is missing")
    reports = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.fullmatch(r"(\d+) (\d+)", line.strip())
            if not found or int(found[1]) in reports or int(found[2]) > 63:
                raise CaseError(f"line {number} of {os.path.relpath(path, ROOT)} is unreadable or repeated")
            reports[int(found[1])] = int(found[2])
    return reports


def first_showings(stimulus, reports):
    # a report that is not taken is shown again two cycles later, and counts once
    changes = sorted((cycle, value & 1) for cycle, kind, value in stimulus if kind == REPORT_READY)
    ready = {}
    for cycle in sorted(reports):
        later = [value for change, value in changes if change <= cycle]
        ready[cycle] = later[-1] if later else 0
    return {cycle for cycle in reports if not (cycle - 2 in reports and not ready[cycle - 2])}


def check_reports(records, reports, locked, release):
    # every record of a shown report has its line in reports.txt, and its lock bit follows the rule
    shown = {cycle for cycle, kind, value in records if kind == REPORT and value}
    if shown != set(reports):
        extra = sorted(shown ^ set(reports))
        raise CaseError(f"reports.txt and the report records of release {release} disagree, first in cycle {extra[0]}")
    for cycle, kind, value in records:
        if kind == REPORT and value and bool(value & LOCK_BIT) != locked(reports[cycle]):
            raise CaseError(f"release {release} report in cycle {cycle} has lock bit {int(bool(value & LOCK_BIT))} "
                            f"with the counter at {reports[cycle]}")


def compare(name, committed, patched):
    new = read_records(os.path.join(patched, name, "expect.hex"))
    reports = read_reports(os.path.join(patched, name, "reports.txt"))
    check_reports(new, reports, locked_after, "1.1")
    first = first_showings(read_records(os.path.join(patched, name, "stimulus.hex")), reports)
    changing = {cycle for cycle, count in reports.items() if locked_after(count) and not locked_before(count)}
    shown = f"{len(first)} reports in {len(reports)} records"
    if not os.path.isdir(os.path.join(committed, name)):
        return len(first), 0, f"{shown}, {len(changing & first)} locked by the release 1.1 rule alone, new case"

    old = read_records(os.path.join(committed, name, "expect.hex"))
    if len(old) != len(new):
        raise CaseError(f"{len(old)} records in release 1.0, {len(new)} in release 1.1")
    changed = set()
    for index, (before, after) in enumerate(zip(old, new)):
        if before[:2] != after[:2]:
            raise CaseError(f"record {index} is at cycle {before[0]} kind {before[1]:02x} in release 1.0, "
                            f"at cycle {after[0]} kind {after[1]:02x} in release 1.1")
        difference = before[2] ^ after[2]
        if not difference:
            continue
        if before[1] != REPORT or difference != LOCK_BIT:
            raise CaseError(f"record {index} at cycle {before[0]}, kind {before[1]:02x}, differs in bits {difference:#x}")
        changed.add(before[0])
    check_reports(old, reports, locked_before, "1.0")
    if changed != changing:
        raise CaseError(f"{len(changed)} lock bits changed, {len(changing)} report records with the counter at 16 to 62")
    return len(first), len(changed & first), f"{shown}, lock bit changed in {len(changed & first)} ({len(changed)} records)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--patched", default=os.path.join(ROOT, "build", "lock_qualification", "tests", "cases"))
    arguments = parser.parse_args()

    # bench cases are the folders with an expect.hex
    names = set()
    for folder in (arguments.committed, arguments.patched):
        if os.path.isdir(folder):
            names |= {name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "expect.hex"))}
    if not names:
        print("cases compare: no cases found: FAIL")
        return 1

    failed = 0
    reports = 0
    changed = 0
    for name in sorted(names):
        try:
            case_reports, case_changed, text = compare(name, arguments.committed, arguments.patched)
            reports += case_reports
            changed += case_changed
            print(f"{name}: {text}: PASS")
        except CaseError as error:
            failed += 1
            print(f"{name}: FAIL, {error}")
    verdict = "FAIL" if failed else "PASS"
    print(f"cases compare: {len(names)} cases, {failed} failed, {reports} reports, "
          f"lock bit changed in {changed}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
