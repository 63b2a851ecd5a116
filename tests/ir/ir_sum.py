#!/usr/bin/env python3
import json
import re
import sys

# a partition's drop adds to the top's at every cell inside it
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")
RAN = ("pass", "fail", "open")


class Unreadable(Exception):
    pass


def worst_drops(level, path):
    try:
        with open(path) as text:
            report = json.load(text)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise Unreadable(f"{path} is not JSON: {error}")

    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unreadable(f"{path} is not a sign-off report")
    if report.get("name") != level:
        raise Unreadable(f"{path} is the report of {report.get('name')!r}, not of {level}")
    if "ir" in report.get("not_run", []):
        raise Unreadable(f"{path}: the ir check was not run")
    check = report["checks"].get("ir")
    if not isinstance(check, dict):
        raise Unreadable(f"{path} has no ir check")

    # A check that errored is open or failed too, so its items are read as well.
    status = check.get("status")
    errors = [item.get("name", "?") for item in check.get("items", []) if item.get("status") == "error"]
    if status not in RAN or errors:
        detail = f", error in {', '.join(errors)}" if errors else ""
        raise Unreadable(f"{path}: the ir check did not run (status {status}{detail})")

    # the check gives each rail's worst drop only in its item's text
    texts = {item.get("name"): item.get("text", "") for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        name = f"drop/{rail}"
        if name not in texts:
            present = ", ".join(sorted(str(key) for key in texts)) or "none"
            raise Unreadable(f"{path}: no item {name} in the ir check (items: {present})")
        match = re.match(r"\s*([0-9]+(?:\.[0-9]+)?) %", texts[name])
        if not match:
            raise Unreadable(f"{path}: item {name} not understood: {texts[name]!r}")
        drops[rail] = float(match.group(1))
    return drops


def main(arguments):
    if len(arguments) != 4:
        sys.exit("usage: ir_sum.py LEVEL REPORT LEVEL REPORT")
    levels = list(zip(arguments[0::2], arguments[1::2]))

    drops = {}
    problems = []
    for level, path in levels:
        try:
            drops[level] = worst_drops(level, path)
        except Unreadable as problem:
            problems.append(str(problem))

    names = [level for level, _ in levels]
    print(f"{'rail':<6}" + "".join(f"{name:>14}" for name in names) + f"{'sum':>10}{'limit':>8}")
    failed = bool(problems)
    for rail in RAILS:
        cells = [f"{drops[name][rail]:>13.3f}%" if name in drops else f"{'-':>14}" for name in names]
        if len(drops) == len(names):
            total = sum(drops[name][rail] for name in names)
            verdict = "pass" if total <= LIMIT_PCT else "FAIL"
            failed |= total > LIMIT_PCT
            print(f"{rail:<6}" + "".join(cells) + f"{total:>9.3f}%{LIMIT_PCT:>7.1f}%  {verdict}")
        else:
            print(f"{rail:<6}" + "".join(cells) + f"{'-':>10}{LIMIT_PCT:>7.1f}%")
    for problem in problems:
        print(problem)

    if failed:
        print("ir sum: FAIL")
        return 1
    print("ir sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
