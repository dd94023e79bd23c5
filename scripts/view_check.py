import argparse
import os
import re
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "setup", "fast": "hold"}
MODES = ["func", "shift"]

# The integrating level derates the model's clock-to-output arcs like any
# cell's: sign-off requires 5% early and late.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95


class CannotRun(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] not in ("reference", "pin", "port", "load"):
            raise CannotRun(f"{path}:{number}: unexpected line {line!r}")
        rows.append(fields)
    return rows


def slack_value(text, path):
    if text == "untimed":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path}: unreadable slack {text!r}") from None


# A tile pin's class: its port or bus name, with the scan pins kept apart
def pin_class(name):
    tile, port = name.split("/", 1)
    index = int(re.search(r"\[(\d+)\]", tile).group(1))
    place = "inner" if index % 2 == 0 else "outer"
    base = port if port.startswith("scan_") else re.sub(r"\[\d+\]$", "", port)
    return base, place


def compare_pins(work, corner, mode):
    check = CORNERS[corner]
    views_path = work / f"views_{corner}_{mode}.tsv"
    flat_path = work / f"flat_{corner}_{mode}.tsv"
    views = {row[1]: row for row in read_lines(views_path) if row[0] == "pin"}
    flat = {row[1]: row for row in read_lines(flat_path) if row[0] == "pin"}
    if not views:
        raise CannotRun(f"{views_path} lists no tile pin")

    compared = []
    for name, row in sorted(views.items()):
        direction = row[2]
        if direction == "clock":
            continue
        if name not in flat:
            raise CannotRun(f"{flat_path} has no pin {name}")
        if row[3] != check or flat[name][3] != check:
            raise CannotRun(f"{name} is not a {check} slack in both sessions")
        view_slack = slack_value(row[4], views_path)
        flat_slack = slack_value(flat[name][4], flat_path)
        if view_slack is None and flat_slack is None:
            continue
        compared.append((name, direction, view_slack, flat_slack))
    if not compared:
        raise CannotRun(f"no tile pin is timed at {corner} in {mode}")
    return compared


def gap(view_slack, flat_slack):
    if flat_slack is None:
        return None
    if view_slack is None:
        return float("inf")
    return view_slack - flat_slack


def report_pins(corner, mode, compared, tolerance):
    check = CORNERS[corner]
    classes = {}
    for name, direction, view_slack, flat_slack in compared:
        classes.setdefault(pin_class(name), []).append((name, view_slack, flat_slack))

    print(f"\n{check} at {corner}, {mode}: {len(compared)} timed tile pins")
    print(f"{'pin class':<14} {'tiles':<6} {'pins':>5} {'view worst':>11} {'flat worst':>11} "
          f"{'gap max':>9} {'gap median':>11}")
    violations = []
    for (base, place), pins in sorted(classes.items()):
        gaps = [gap(v, f) for _, v, f in pins]
        gaps = [value for value in gaps if value is not None]
        view_worst = min((v for _, v, _ in pins if v is not None), default=None)
        flat_worst = min((f for _, _, f in pins if f is not None), default=None)
        for name, view_slack, flat_slack in pins:
            value = gap(view_slack, flat_slack)
            if value is not None and value > tolerance:
                violations.append((value, name, view_slack, flat_slack))
        print(f"{base:<14} {place:<6} {len(pins):>5} {text(view_worst):>11} {text(flat_worst):>11} "
              f"{text(max(gaps) if gaps else None):>9} "
              f"{text(statistics.median(gaps) if gaps else None):>11}")
    return violations


def text(value):
    if value is None:
        return "-"
    if value == float("inf"):
        return "untimed"
    return f"{value:+.1f}"


# LIBERTY
def liberty_pins(path):
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    pins = {}
    pin = None
    group = None
    table = None
    axis = None
    depth = 0
    group_depth = 0
    for line in path.read_text().splitlines():
        depth += line.count("{") - line.count("}")
        if group is not None and depth < group_depth:
            group = None
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = pins.setdefault(match.group(1), {"capacitance": 0.0, "groups": []})
            continue
        if pin is None:
            continue
        if re.match(r"\s*timing\(\)\s*\{", line):
            group = {"related": None, "type": None, "tables": {}}
            group_depth = depth
            pin["groups"].append(group)
            continue
        if group is None:
            match = re.match(r"\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;", line)
            if match:
                pin["capacitance"] = float(match.group(1))
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            group["related"] = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            group["type"] = match.group(1)
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(", line)
        if match:
            table = match.group(1)
            axis = None
            continue
        match = re.match(r'\s*index_1\("([^"]*)"\)', line)
        if match and table:
            axis = [float(value) for value in match.group(1).split(",")]
        match = re.match(r'\s*values\("([^"]*)"\)', line)
        if match and table:
            group["tables"][table] = (axis, [float(value) for value in match.group(1).split(",")])
            table = None
    return pins


def interpolate(axis, values, load):
    if axis is None or len(values) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and load > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def compare_model(work, models, corner):
    flat_path = work / f"flat_{corner}_func.tsv"
    rows = read_lines(flat_path)
    loads = {row[1]: float(row[2]) for row in rows if row[0] == "load"}
    measured = [row for row in rows if row[0] == "port"]
    if not measured:
        raise CannotRun(f"{flat_path} has no block port measurement")
    model_path = models / f"dcv_{corner}.lib"
    pins = liberty_pins(model_path)

    results = []
    for _, port, clock, clock_edge, kind, edge, value in measured:
        value = float(value)
        if port not in pins:
            raise CannotRun(f"{model_path} has no pin {port}")
        pin = pins[port]
        if kind in ("setup", "hold"):
            wanted = f"{kind}_{'rising' if clock_edge == 'rise' else 'falling'}"
            table = f"{edge}_constraint"
            values = [group["tables"][table][1][0] for group in pin["groups"]
                      if group["related"] == clock and group["type"] == wanted and table in group["tables"]]
            model = max(values) if values else None
            # The model's slack exceeds the netlist's by the measured margin less the model's.
            error = float("inf") if model is None else value - model
        else:
            wanted = "rising_edge" if clock_edge == "rise" else "falling_edge"
            table = f"cell_{edge}"
            load = loads.get(port, 0.0)
            values = [interpolate(*group["tables"][table], load) for group in pin["groups"]
                      if group["related"] == clock and group["type"] == wanted and table in group["tables"]]
            if not values:
                model = None
                error = float("inf")
            elif kind == "late":
                model = max(values) * LATE_DERATE
                error = value - model
            else:
                model = min(values) * EARLY_DERATE
                error = model - value
        results.append((port, clock, kind, edge, value, model, error))
    return results


def port_class(port):
    return re.sub(r"\[\d+\]$", "", port)


def report_model(corner, results, tolerance):
    classes = {}
    for row in results:
        classes.setdefault((port_class(row[0]), row[2]), []).append(row)
    print(f"\nblock model at {corner} against the netlist: {len(results)} values "
          f"(error = the model's slack less the netlist's)")
    print(f"{'port class':<14} {'value':<6} {'count':>5} {'error max':>10} {'error min':>10}")
    violations = []
    for (base, kind), rows in sorted(classes.items()):
        errors = [row[6] for row in rows]
        print(f"{base:<14} {kind:<6} {len(rows):>5} {text(max(errors)):>10} {text(min(errors)):>10}")
        for row in rows:
            if row[6] > tolerance:
                violations.append((row[6], f"{row[0]} {row[2]} {row[3]} against {row[1]} at {corner}",
                                   row[5], row[4]))
    return violations


# SESSIONS
# For each corner and mode, the top by the views and then the flat design,
# which counts its port budgets from the registers that the first chose. Their
# inputs come from the environment (VIEW_CHECK_* and FLAT_*).
def run_session(work, side, corner, mode, tool):
    stem = work / f"{side}_{corner}_{mode}"
    environment = dict(os.environ, VIEW_CHECK_SIDE=side, VIEW_CHECK_CORNER=corner,
                       VIEW_CHECK_MODE=mode, VIEW_CHECK_OUT=str(stem.with_suffix(".tsv")),
                       VIEW_CHECK_REFERENCES=str(work / f"views_{corner}_{mode}.tsv"))
    script = Path(__file__).resolve().parent / "view_check.tcl"
    with open(stem.with_suffix(".log"), "w") as log:
        status = subprocess.run([*tool, str(script)], env=environment, stdout=log,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not stem.with_suffix(".tsv").is_file():
        tail = stem.with_suffix(".log").read_text().splitlines()[-3:]
        raise CannotRun(f"{stem.name} session ended with status {status}: " + " | ".join(tail))
    print(f"{stem.name}: done")


def references(path):
    return sorted(tuple(row[1:3]) for row in read_lines(path) if row[0] == "reference")


def run_sessions(work, flat_from):
    work.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        for mode in MODES:
            run_session(work, "views", corner, mode,
                        ["openroad", "-no_splash", "-no_init", "-threads", "2", "-exit"])
            # A flat session of another run serves if its budgets counted from the same registers.
            if flat_from and (flat_from / f"flat_{corner}_{mode}.tsv").is_file() and \
                    references(flat_from / f"views_{corner}_{mode}.tsv") == \
                    references(work / f"views_{corner}_{mode}.tsv"):
                shutil.copy(flat_from / f"flat_{corner}_{mode}.tsv", work)
                print(f"flat_{corner}_{mode}: taken from {flat_from}")
                continue
            run_session(work, "flat", corner, mode, ["sta", "-no_splash", "-threads", "2", "-exit"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", type=Path)
    parser.add_argument("--sessions", action="store_true", help="run the timing sessions first")
    parser.add_argument("--flat-from", type=Path, help="take the flat sessions' results from this folder")
    parser.add_argument("--models", type=Path, help="also compare the block models in this folder")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    try:
        if args.sessions:
            run_sessions(args.work, args.flat_from)
        violations = []
        for corner in CORNERS:
            for mode in MODES:
                compared = compare_pins(args.work, corner, mode)
                found = report_pins(corner, mode, compared, args.tolerance)
                violations += [(value, f"{name} ({CORNERS[corner]}, {corner}, {mode})", v, f)
                               for value, name, v, f in found]
            for row in read_lines(args.work / f"views_{corner}_func.tsv"):
                if row[0] == "reference":
                    print(f"port budgets of {row[1]} count from {row[2]} ({corner}, func)")
        if args.models:
            for corner in CORNERS:
                results = compare_model(args.work, args.models, corner)
                violations += report_model(corner, results, args.tolerance)
    except CannotRun as error:
        print(f"VIEW CHECK CANNOT RUN: {error}")
        return 2

    if violations:
        violations.sort(reverse=True)
        print(f"\n{len(violations)} values where the view is more than {args.tolerance} ps optimistic, worst first:")
        for value, name, view_slack, flat_slack in violations[:args.worst]:
            print(f"  {text(value):>9}  {name}  (view {text(view_slack)}, netlist {text(flat_slack)})")
        print("VIEW CHECK FAIL")
        return 1
    print(f"\nVIEW CHECK PASS: no view is more than {args.tolerance} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
