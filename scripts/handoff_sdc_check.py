#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]+)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]+)\}\]")
PORTS = re.compile(r"\[get_ports \{([^}]+)\}\]\s*$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+) ")
FLAGS = ("-min", "-max", "-rise", "-fall", "-clock_fall", "-network_latency_included", "-source_latency_included")


class CannotRun(Exception):
    pass


def budgets(path):
    """Each port budget of a written SDC in ps, keyed by port, direction, clock and flags, with its reference pin."""
    try:
        text = path.read_text()
    except OSError as error:
        raise CannotRun(f"{path}: {error}")
    periods = {}
    found = {}
    for number, line in enumerate(text.splitlines(), 1):
        period = PERIOD.match(line)
        if period:
            periods[period.group(1)] = float(period.group(2))
        delay = DELAY.match(line)
        if not delay:
            continue
        direction, value, rest = delay.groups()
        clock = CLOCK.search(rest)
        ports = PORTS.search(rest)
        if not clock or not ports:
            raise CannotRun(f"{path}:{number}: a port delay without one clock and its ports: {line}")
        reference = REFERENCE.search(rest)
        flags = tuple(flag for flag in FLAGS if re.search(rf"(^|\s){flag}(\s|$)", rest))
        try:
            value = float(value)
        except ValueError:
            raise CannotRun(f"{path}:{number}: no delay value: {line}")
        for port in ports.group(1).split():
            key = (port, direction, clock.group(1), flags)
            if key in found:
                raise CannotRun(f"{path}:{number}: {direction} delay of {port} on {clock.group(1)} given twice")
            found[key] = (value, reference.group(1) if reference else None)
    if "clk" not in periods:
        raise CannotRun(f"{path}: no clock clk")
    if not found:
        raise CannotRun(f"{path}: no port delays")
    return periods["clk"], found


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off's port budgets with those that sign-off read")
    parser.add_argument("--pair", action="append", required=True, metavar="WRITTEN=JUDGED",
                        help="an SDC of the hand-off and the effective SDC of sign-off's run of its mode and corner")
    arguments = parser.parse_args()

    failed = 0
    try:
        for pair in arguments.pair:
            written, separator, judged = pair.partition("=")
            if not separator:
                raise CannotRun(f"--pair {pair}: expected WRITTEN=JUDGED")
            written_period, written_budgets = budgets(Path(written))
            judged_period, judged_budgets = budgets(Path(judged))
            scale = written_period / judged_period
            if not any(abs(scale - factor) < 1e-9 for factor in (1.0, 1000.0, 0.001)):
                raise CannotRun(f"{written} and {judged}: clk periods {written_period} and {judged_period} differ")
            misses = []
            for key in sorted(set(written_budgets) | set(judged_budgets)):
                port, direction, clock, flags = key
                label = f"{direction} delay of {port} on {clock} {' '.join(flags)}".rstrip()
                if key not in judged_budgets:
                    misses.append(f"{label}: not in {judged}")
                    continue
                if key not in written_budgets:
                    misses.append(f"{label}: not in {written}")
                    continue
                value, reference = written_budgets[key]
                judged_value, judged_reference = judged_budgets[key]
                if abs(value - judged_value * scale) > 1e-3 * max(1.0, abs(value)):
                    misses.append(f"{label}: {value} against {judged_value * scale:g}")
                if reference != judged_reference:
                    misses.append(f"{label}: reference {reference} against {judged_reference}")
            if misses:
                failed += 1
                print(f"FAIL {written}: {len(misses)} of {len(judged_budgets)} budgets differ from {judged}")
                for miss in misses[:8]:
                    print(f"  {miss}")
            else:
                references = sorted({reference for _, reference in written_budgets.values() if reference})
                print(f"PASS {written}: {len(written_budgets)} budgets as in {judged}, "
                      f"reference pins {', '.join(references)}")
    except CannotRun as error:
        print(f"ERROR {error}")
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
