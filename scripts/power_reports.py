#!/usr/bin/env python3
import argparse
import contextlib
import hashlib
import io
import json
import re
import shutil
import sys
import tomllib
from pathlib import Path

import power_ratios as ratios
from power_ratios import ROOT, RUNS, CannotRun

TITLES = {
    "workload": "full load, sustained workload (testbench run workload)",
    "idle": "idle, clock running and streams empty (testbench run idle)",
    "mask": "half-masked 8-channel layer, MASK 0x0000FF00 (testbench run mask)",
}
GROUPS = [("clock", "clock tree"), ("sequential", "registers"), ("combinational", "combinational"),
          ("macro", "macros, SRAM Liberty view")]
GATING_FLAT = re.compile(r"^flat: (\d+) registers, (\d+) gated, (\d+\.\d+)%$", re.M)
GATING_VERDICT = re.compile(r"^(PASS|FAIL) clock gating (\d+\.\d+)% \(limit (\d+(?:\.\d+)?)%\)$", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# CLOCK GATING
def clock_gating(top_odb, tile_odb, work):
    """The flat share of flops behind clock gates, as make check-gating gives it."""
    log = work / "gating.log"
    command = ["openroad", "-no_splash", "-exit", "-python", str(ROOT / "scripts/check_gating.py"),
               str(top_odb), str(tile_odb)]
    status = ratios.run_command(command, log, 1800)
    text = log.read_text()
    flat, verdict = GATING_FLAT.findall(text), GATING_VERDICT.findall(text)
    if status not in (0, 1) or len(flat) != 1 or len(verdict) != 1 or (status == 0) != (verdict[0][0] == "PASS"):
        raise CannotRun(f"check_gating.py exited with {status} and no single flat figure and verdict, see {log}")
    registers, gated, share = flat[0]
    return {"registers": int(registers), "gated": int(gated), "share_pct": float(share),
            "limit_pct": float(verdict[0][2]), "passed": status == 0}


# SIMULATION AND ANNOTATION
def measure(arguments):
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    gating = clock_gating(arguments.top_odb, arguments.tile_odb, work)
    figures, text = ratios.measure(arguments, work, "power_reports.tcl")
    if "REPORTS DONE" not in text:
        raise CannotRun(f"sta did not finish the reports, see {work / 'sta.log'}")
    figures["digests"] = {name: sha256(getattr(arguments, name)) for name in
                          ("top_netlist", "top_spef", "tile_netlist", "tile_spef")}
    figures["gating"] = gating
    (work / "figures.json").write_text(json.dumps(figures, indent=1))
    return figures


# TABLES
def parts(power, name):
    if name not in power:
        raise CannotRun(f"sta gave no {name} power")
    return power[name]


def levels(figures, run, macro_mw):
    """Rows of internal, switching, leakage and total power in mW for each level."""
    power = figures["power"][run]
    total, tiles, srams = parts(power, "total"), parts(power, "tiles"), parts(power, "macro")
    top = [whole - tile - sram for whole, tile, sram in zip(total, tiles, srams)]
    added = sum(count * macro_mw[name] for name, count in figures["srams"].items())
    return [("16 tiles", tiles), ("top's own logic", top), ("SRAM macros, Liberty view", srams),
            ("SRAM macros, specification figure", [None, None, None, added]),
            ("whole block", total[:3] + [total[3] + added])]


def groups(figures, run, macro_mw):
    power = figures["power"][run]
    rows = [(label, parts(power, name)) for name, label in GROUPS]
    pads = parts(power, "pad")
    added = sum(count * macro_mw[name] for name, count in figures["srams"].items())
    total = parts(power, "total")
    if abs(sum(row[1][3] for row in rows) + pads[3] - total[3]) > 1e-3 * total[3]:
        raise CannotRun(f"the groups of the {run} run do not add up to its total")
    if pads[3] > 0:
        rows.append(("pads", pads))
    rows.append(("macros, specification figure", [None, None, None, added]))
    rows.append(("whole block", total[:3] + [total[3] + added]))
    return rows


def table(rows, heading):
    lines = [f"{heading:<36} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}"]
    for label, values in rows:
        cells = "".join(f" {value:10.3f}" if value is not None else f" {'-':>10}" for value in values)
        lines.append(f"{label:<36}{cells}")
    return lines


def srams_text(figures, macro_mw):
    return ", ".join(f"{count} x {name} at {macro_mw[name]} mW" for name, count in sorted(figures["srams"].items()))


def header(figures):
    inputs, digests = figures["inputs"], figures.get("digests", {})
    lines = [f"{'corner':<13}{inputs['corner']}, clocks of {Path(inputs['sdc']).name}"]
    for name in ("top_netlist", "top_spef", "tile_netlist", "tile_spef"):
        lines.append(f"{name.replace('_', ' '):<13}{inputs[name]}  sha256 {digests.get(name, 'not recorded')}")
    return lines


def run_report(figures, run, macro_mw):
    start, end = figures["windows"][run]
    counts = figures["annotated"][run]
    annotated = ", ".join(f"{kind.replace('_', ' ')} {counts[kind][0]} of {counts[kind][1]}" for kind in ratios.KINDS)
    lines = [f"Alkmaar-DCV power: {TITLES[run]}", ""]
    lines += header(figures)
    compared = figures["tile_runs"][run]["compared"]
    pins = figures["tile_pins"][run].values()
    lines += [f"{'activity':<13}from {start} to {end} ns; each tile from a zero-delay run of its final netlist driven by "
              "its pins in the RTL run",
              f"{'':<13}(outputs equal to the RTL on {min(compared)} to {max(compared)} cycles, "
              f"{sum(pin[0] for pin in pins)} of {sum(pin[1] for pin in pins)} cell pins annotated);",
              f"{'':<13}the top from the RTL run, set on the outputs of its registers, clock gates and SRAMs and on "
              "the inputs",
              f"{'':<13}({annotated}) and carried through its logic by the timer", "",
              "Power by level in mW"]
    lines += table(levels(figures, run, macro_mw), "level")
    lines += ["", "Power by group in mW, both levels together"]
    lines += table(groups(figures, run, macro_mw), "group")
    tiles = sorted(((int(re.search(r"\[(\d+)\]", name).group(1)), values[3])
                    for name, values in figures["power"][run].items() if name.startswith("g_tile[")))
    lines += ["", "Power of each tile in mW (tile t computes output channel t)"]
    for row in range(0, len(tiles), 4):
        lines.append("  ".join(f"tile {tile:2d} {value:8.3f}" for tile, value in tiles[row:row + 4]))
    lines += ["", f"The specification figure is added for each SRAM ({srams_text(figures, macro_mw)}) on top of its "
              "Liberty view, as sign-off's power check adds it."]
    return "\n".join(lines) + "\n"


def signoff_power(path):
    figures = json.loads(path.read_text()).get("figures", {})
    if "power_mw" not in figures:
        raise CannotRun(f"{path} gives no power_mw")
    return figures["power_mw"]


def summary(figures, limits, macro_mw, signoff_mw):
    table_ = ratios.groups(figures, macro_mw)
    means = ratios.tile_means(figures)
    for key in ("idle_pct", "mask_pct"):
        if key not in limits:
            raise CannotRun(f"no limit for {key} in the limits file or the specification")
    captured = io.StringIO()
    with contextlib.redirect_stdout(captured):
        ratios.report(table_, figures, means)
        _, failed = ratios.evaluate(table_, figures, limits)
    gating = figures["gating"]
    failed |= not gating["passed"]
    lines = ["Alkmaar-DCV power summary", ""] + header(figures)
    lines += captured.getvalue().splitlines()
    lines += [f"{'gating_pct':<15} {gating['share_pct']:6.2f}%  {gating['limit_pct']:6.1f}%  "
              f"{'PASS' if gating['passed'] else 'FAIL':<7}  flops behind clock gates, flat: {gating['gated']} of "
              f"{gating['registers']} (make check-gating, at least)"]
    lines += ["",
              "SRAM power is an estimate: the kit's abstract fakeram Liberty view, one typical view read at every "
              "corner, plus the",
              f"specification figure for each macro ({srams_text(figures, macro_mw)}).",
              "Every net of the 16 tiles takes its activity from a zero-delay gate-level run of the tile, so "
              "glitches are left out.",
              "The top's register, clock-gate, SRAM-output and input activity comes from the RTL run, and the "
              "timer propagates it",
              "through the top's own logic."]
    if signoff_mw is not None:
        whole = table_["workload"]["whole"]
        lines += [f"Sign-off's power check gives {signoff_mw:.1f} mW for the same workload at its corner, from a "
                  "gate-level simulation of the top",
                  "with each tile at the figure of its own sign-off (tile 0, over the whole run). The full-load "
                  f"figure above is {whole - signoff_mw:+.1f} mW",
                  f"({100 * (whole - signoff_mw) / signoff_mw:+.1f}%) from it."]
    lines += ["", "FAIL power reports" if failed else "PASS power reports"]
    return "\n".join(lines) + "\n", failed


def main():
    parser = argparse.ArgumentParser(description="Power reports of the three testbench runs for the hand-off")
    build = ROOT / "build/flow"
    top, tile = build / "dcv/results/asap7/dcv/base", build / "results/asap7/dcv_tile/base"
    parser.add_argument("--top-netlist", type=Path, default=top / "6_final.v")
    parser.add_argument("--top-spef", type=Path, default=top / "6_final.spef")
    parser.add_argument("--top-odb", type=Path, default=top / "6_final.odb")
    parser.add_argument("--tile-netlist", type=Path, default=tile / "6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=tile / "6_final.spef")
    parser.add_argument("--tile-odb", type=Path, default=tile / "6_final.odb")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/sdc/dcv.func.sdc")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/dcv.limits.toml")
    parser.add_argument("--spec", type=Path, default=ROOT / "doc/spec.rst")
    parser.add_argument("--signoff", type=Path, default=ROOT / "signoff/dcv.toml")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--signoff-report", type=Path, help="report.json of the top's sign-off, whose power "
                        "figure the summary quotes")
    parser.add_argument("--work", type=Path, default=ROOT / "build/power-reports")
    parser.add_argument("--out", type=Path, required=True, help="folder of the reports")
    parser.add_argument("--figures", type=Path, help="report the figures of an earlier run, simulating nothing")
    parser.add_argument("--rtl", type=Path, action="append", default=[])
    parser.add_argument("--min-flop-coverage", type=float, default=ratios.FLOP_COVERAGE_MIN)
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    for name, value in vars(arguments).items():
        if isinstance(value, Path):
            setattr(arguments, name, value.absolute())
    arguments.rtl = [path.absolute() for path in arguments.rtl]

    try:
        inputs = [arguments.limits, arguments.spec, arguments.signoff]
        if arguments.signoff_report:
            inputs.append(arguments.signoff_report)
        if arguments.figures:
            inputs.append(arguments.figures)
        else:
            inputs += [arguments.top_netlist, arguments.top_spef, arguments.top_odb, arguments.tile_netlist,
                       arguments.tile_spef, arguments.tile_odb, arguments.sdc] + arguments.rtl
            for tool in ("verilator", "sta", "openroad"):
                if shutil.which(tool) is None:
                    raise CannotRun(f"{tool} not found")
        for path in inputs:
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        limits = ratios.read_limits(arguments.limits, arguments.spec)
        macro_mw = ratios.macro_power(arguments.signoff)

        figures = json.loads(arguments.figures.read_text()) if arguments.figures else measure(arguments)
        if "gating" not in figures:
            raise CannotRun("the figures hold no clock-gating share")
        ratios.coverage(figures, arguments.min_flop_coverage)
        ratios.groups(figures, macro_mw)
        reports = {run: run_report(figures, run, macro_mw) for run in RUNS}
        signoff_mw = signoff_power(arguments.signoff_report) if arguments.signoff_report else None
        text, failed = summary(figures, limits, macro_mw, signoff_mw)

        arguments.out.mkdir(parents=True, exist_ok=True)
        for run, report in reports.items():
            (arguments.out / f"{run}.rpt").write_text(report)
        (arguments.out / "summary.rpt").write_text(text)
        (arguments.out / "figures.json").write_text(json.dumps(figures, indent=1))
    except (CannotRun, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR power reports cannot be written: {error}")
        return 2

    print(text, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
