#!/usr/bin/env python3
import re
import sys

LIMIT = 0.15
WINDOWS = ("busy", "idle")
ROWS = (("berwick_attn", "berwick_attn"), ("attn_part", "u_part0"), ("attn_part", "u_part1"),
        ("attn_part", "u_part2"), ("attn_part", "u_part3"))


class Failure(Exception):
    pass


def windows(log):
    figures = {}
    passed = False
    with open(log) as text:
        for line in text:
            match = re.match(r"FIGURE (busy|idle)_(start|end)_ns (-?\d+)$", line.strip())
            if match:
                figures[(match.group(1), match.group(2))] = int(match.group(3))
            passed |= line.strip() == "BENCH PASS"
    if not passed:
        raise Failure(f"{log} has no BENCH PASS")
    for window in WINDOWS:
        for edge in ("start", "end"):
            if (window, edge) not in figures:
                raise Failure(f"{log} has no FIGURE {window}_{edge}_ns")
    return {window: (figures[(window, "start")], figures[(window, "end")]) for window in WINDOWS}


def check_windows(found):
    busy_start, busy_end = found["busy"]
    idle_start, idle_end = found["idle"]
    if not 0 < busy_start < busy_end:
        raise Failure(f"busy window {busy_start} to {busy_end} ns is empty")
    if not busy_end < idle_start < idle_end:
        raise Failure(f"idle window {idle_start} to {idle_end} ns does not follow the busy window")


def print_windows(arguments):
    if len(arguments) != 1:
        raise Failure("usage: idle_power.py windows LOG")
    found = windows(arguments[0])
    check_windows(found)
    for window in WINDOWS:
        start, end = found[window]
        print(f"{window} {start * 1000} {end * 1000}")
    return 0


def read_results(paths):
    results = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                fields = line.split()
                if len(fields) != 10 or fields[2] not in WINDOWS:
                    raise Failure(f"{path}: line not understood: {line.strip()}")
                level, instance, window, power, cells, pins = fields[:6]
                key = (level, instance, window)
                if key in results:
                    raise Failure(f"{path}: {instance} {window} given twice")
                results[key] = (float(power), int(cells), int(pins), tuple(float(value) for value in fields[6:]))
    return results


def print_table(arguments, judged=True):
    results = read_results(arguments)
    failed = False
    print(f"{'level':<13} {'instance':<13} {'idle mW':>9} {'full mW':>9} {'ratio':>7} {'limit':>6}")
    for level, instance in ROWS:
        idle = results.get((level, instance, "idle"))
        busy = results.get((level, instance, "busy"))
        if idle is None or busy is None:
            print(f"{level:<13} {instance:<13} missing result")
            failed = True
            continue
        if idle[1] != busy[1] or busy[0] <= 0:
            print(f"{level:<13} {instance:<13} windows disagree on the cells or full load is zero")
            failed = True
            continue
        ratio = idle[0] / busy[0]
        verdict = ("FAIL" if ratio > LIMIT else "pass") if judged else "not judged"
        failed |= judged and ratio > LIMIT
        print(f"{level:<13} {instance:<13} {idle[0]:>9.3f} {busy[0]:>9.3f} {ratio:>7.1%} {LIMIT:>6.0%}   {verdict}")
    print()
    print(f"{'idle split (mW)':<27} {'clock tree':>10} {'always-on':>10} {'hclk':>10} {'leakage':>10} {'other':>10}")
    for level, instance in ROWS:
        idle = results.get((level, instance, "idle"))
        if idle is None:
            continue
        clock, always_on, hclk, leakage = idle[3]
        other = idle[0] - clock - always_on - hclk - leakage
        print(f"{level + ' ' + instance:<27} {clock:>10.3f} {always_on:>10.3f} {hclk:>10.3f} {leakage:>10.3f} {other:>10.3f}")
    print("idle power: " + ("FAIL" if failed else "PASS" if judged else "figures only"))
    return 1 if failed else 0


# the same table for a run that the limit does not apply to, such as one with
# parking disabled; a missing result still fails
def print_figures(arguments):
    return print_table(arguments, judged=False)


def main(arguments):
    commands = {"windows": print_windows, "table": print_table, "figures": print_figures}
    if not arguments or arguments[0] not in commands:
        raise Failure("usage: idle_power.py windows LOG | table RESULT... | figures RESULT...")
    return commands[arguments[0]](arguments[1:])


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Failure, OSError, ValueError) as error:
        print(f"idle power: FAIL, {error}")
        sys.exit(1)
