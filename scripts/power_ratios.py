#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import power_tiles as tiles
from power_tiles import FLOW_HOME, ROOT, CannotRun, run_command

RUNS = ("workload", "idle", "mask")
KINDS = ("flop", "clock_gate", "sram", "port")
FLOP_COVERAGE_MIN = 95.0

# Verilator stops in its localize pass on the testbench's clock loop once
# tracing is on, unless gate optimisation is off. Wide registers are traced
# whole, and arrays deeper than 32 (the bench's images, the SRAM arrays) not
# at all. The bench can't be left out by tracing_off, because the design's
# inlined modules would take it on.
VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-fno-gate", "--trace-saif",
                   "--trace-max-width", "0", "--trace-max-array", "32"]
MODELS = ["tests/tile/ICGx2_ASAP7_75t_L.sv", "tests/reset/fakeram_256x128.v", "tests/reset/fakeram_256x64.v"]


# SIMULATION
def build_bench(work, threads, replacements):
    design = json.loads((ROOT / "designs/dcv.json").read_text())
    # A file given with --rtl takes the place of the RTL file of the same name
    files = {Path(name).name: name for name in design["files"]}
    for replacement in replacements:
        if replacement.name not in files:
            raise CannotRun(f"no RTL file named {replacement.name} in designs/dcv.json")
        files[replacement.name] = str(replacement.resolve())
        print(f"testbench: {replacement} in place of rtl/{replacement.name}")
    sources = MODELS + list(files.values()) + design["bench"]["files"] + ["scripts/power_ratios.sv"]
    for source in sources:
        if not (ROOT / source).is_file():
            raise CannotRun(f"missing {source}")
    command = (["verilator"] + VERILATOR_FLAGS + ["-j", str(threads), "--top-module", design["bench"]["top"],
               "-Mdir", str(work / "obj")] + sources)
    binary = work / "obj" / f"V{design['bench']['top']}"
    stamp = work / "obj" / "command.txt"
    newest = max((ROOT / source).stat().st_mtime for source in sources)
    if (binary.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command)
            and binary.stat().st_mtime > newest):
        print(f"testbench: {binary} is up to date")
        return binary
    shutil.rmtree(work / "obj", ignore_errors=True)
    if run_command(command, work / "build.log", 1800) != 0 or not binary.is_file():
        raise CannotRun(f"testbench build failed, see {work / 'build.log'}")
    stamp.write_text(" ".join(command))
    return binary


def window(log, run):
    text = log.read_text()
    if "BENCH PASS" not in text:
        raise CannotRun(f"{run} run did not pass, see {log}")
    figures = {}
    for edge in ("from", "to"):
        found = re.findall(rf"^FIGURE {run}_{edge}_ns (\d+)$", text, re.M)
        if len(found) != 1:
            raise CannotRun(f"{log} gives {len(found)} 'FIGURE {run}_{edge}_ns' lines")
        figures[edge] = int(found[0])
    if figures["to"] <= figures["from"]:
        raise CannotRun(f"{run} window {figures['from']} to {figures['to']} ns is empty")
    return figures["from"], figures["to"]


def simulate(binary, work, run):
    # The window is read from a full run first. The second run, which is
    # deterministic, dumps that window alone, writes every tile's pins from
    # time zero and stops at the window's end.
    full_log = work / f"{run}_run.log"
    if run_command([str(binary), f"+test={run}"], full_log, 600) != 0:
        raise CannotRun(f"{run} run exited with an error, see {full_log}")
    start, end = window(full_log, run)
    saif = work / f"{run}.saif"
    pins = work / f"{run}_pins"
    dump_log = work / f"{run}_dump.log"
    saif.unlink(missing_ok=True)
    shutil.rmtree(pins, ignore_errors=True)
    pins.mkdir()
    if run_command([str(binary), f"+test={run}", f"+dump_from_ns={start}", f"+dump_to_ns={end}",
                    f"+dump_file={saif}", f"+pin_dump={pins}"], dump_log, 600) != 0:
        raise CannotRun(f"{run} dump run exited with an error, see {dump_log}")
    text = dump_log.read_text()
    if not re.search(rf"^FIGURE {run}_from_ns {start}$", text, re.M) or f"DUMP {start} {end}" not in text:
        raise CannotRun(f"the {run} dump run did not repeat the window {start} to {end} ns, see {dump_log}")
    written = sorted(path.name for path in pins.glob("tile*.pins"))
    if len(written) != tiles.TILES:
        raise CannotRun(f"the {run} dump run wrote {len(written)} of {tiles.TILES} tile pin dumps in {pins}")
    return start, end, saif, pins


# POWER
def libraries(corner):
    folder = FLOW_HOME / "platforms/asap7/lib/NLDM"
    cells = sorted(path for path in folder.glob(f"asap7sc7p5t_*_{corner}_nldm_2*.lib*") if "SRAM" not in path.name)
    families = {re.match(r"asap7sc7p5t_([A-Z]+)_", path.name).group(1) for path in cells}
    if families != {"AO", "INVBUF", "OA", "SEQ", "SIMPLE"} or len(cells) != 15:
        raise CannotRun(f"expected 15 {corner} Liberty files of the kit in {folder}, found {len(cells)}")
    return [str(path) for path in cells] + [str(folder / f"{name}.lib") for name in ("fakeram_256x128", "fakeram_256x64")]


def run_sta(arguments, activities, work, script="power_ratios.tcl"):
    env = dict(os.environ)
    env.update({
        "POWER_LIBS": " ".join(libraries(arguments.corner)),
        "POWER_TOP_NETLIST": str(arguments.top_netlist),
        "POWER_TOP_SPEF": str(arguments.top_spef or ""),
        "POWER_TILE_NETLIST": str(arguments.tile_netlist),
        "POWER_TILE_SPEF": str(arguments.tile_spef or ""),
        "POWER_SDC": str(arguments.sdc),
        "POWER_RUNS": " ".join(f"{run} {activities[run][0]} {activities[run][1]}" for run in RUNS),
        "POWER_WORK": str(work),
    })
    log = work / "sta.log"
    status = run_command(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / script)], log, 7200, env=env)
    text = log.read_text()
    if status != 0 or "POWER DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")][:5]
        raise CannotRun(f"sta failed ({'; '.join(errors) or 'no error line'}), see {log}")
    return text


def sta_figures(text):
    figures = {"srams": {}, "annotated": {}, "power": {}, "tile_pins": {}}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "FLOPS":
            figures["flops"] = int(fields[1])
        elif fields[0] == "SRAM":
            figures["srams"][fields[1]] = int(fields[2])
        elif fields[0] == "ANNOTATED":
            figures["annotated"].setdefault(fields[1], {})[fields[2]] = [int(fields[3]), int(fields[4])]
        elif fields[0] == "POWER" and len(fields) == 7:
            figures["power"].setdefault(fields[1], {})[fields[2]] = [float(value) * 1e3 for value in fields[3:]]
        elif fields[:2] == ["TILE", "PINS"] and len(fields) == 6:
            figures["tile_pins"].setdefault(fields[2], {})[fields[3]] = [int(fields[4]), int(fields[5])]
    for run in RUNS:
        for group in ("total", "macro", "tiles"):
            if group not in figures["power"].get(run, {}):
                raise CannotRun(f"sta gave no {group} power for the {run} run")
    return figures


def measure(arguments, work, script="power_ratios.tcl"):
    """RTL runs of the three tests, gate-level runs of the 16 tiles, and the timer's power of each run."""
    work.mkdir(parents=True, exist_ok=True)
    binary = build_bench(work, arguments.threads, arguments.rtl)
    tile_bench = tiles.build_tile_bench(work / "tiles", arguments.threads, arguments.tile_netlist)
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        dumps = dict(zip(RUNS, pool.map(lambda run: simulate(binary, work, run), RUNS)))
    activities, tile_runs = {}, {}
    for run, (start, end, saif, pins) in dumps.items():
        activity = work / f"{run}.activity"
        bits = tiles.saif_activity(saif, start, end, activity, ("dcv_tb", "dut"))
        tile_folder, compared, nets = tiles.tile_runs(tile_bench, work / "tiles", run, start, end, pins,
                                                      arguments.threads)
        activities[run] = (activity, tile_folder)
        tile_runs[run] = {"compared": compared, "nets": nets}
        print(f"{run}: window {start} to {end} ns, {bits} simulated bits of the RTL; 16 gate-level tile runs equal "
              f"to the RTL on {min(compared)} to {max(compared)} cycles")
    text = run_sta(arguments, activities, work, script)
    figures = sta_figures(text)
    figures["windows"] = {run: dumps[run][:2] for run in RUNS}
    figures["tile_runs"] = tile_runs
    figures["inputs"] = {name: str(getattr(arguments, name)) for name in
                         ("top_netlist", "top_spef", "tile_netlist", "tile_spef", "sdc", "corner")}
    figures["inputs"]["rtl"] = " ".join(str(path) for path in arguments.rtl) or "designs/dcv.json"
    return figures, text


def macro_power(signoff):
    """SRAM power in mW for each macro, as sign-off adds it to every instance."""
    config = tomllib.loads(signoff.read_text())
    power = config.get("power", {}).get("macro_mw")
    if not power:
        raise CannotRun(f"{signoff} gives no [power] macro_mw")
    return power


def groups(figures, macro_mw):
    """Power in mW of the tiles, the top's own cells, the SRAMs' Liberty views and the SRAMs' sign-off figure."""
    missing = set(figures["srams"]) - set(macro_mw)
    if missing:
        raise CannotRun(f"no [power] macro_mw for {sorted(missing)}")
    added = sum(count * macro_mw[name] for name, count in figures["srams"].items())
    table = {}
    for run in RUNS:
        power = figures["power"][run]
        tiles, total, sram_cells = power["tiles"][3], power["total"][3], power["macro"][3]
        table[run] = {"tiles": tiles, "top_cells": total - tiles - sram_cells, "sram_cells": sram_cells,
                      "sram_macro_mw": added}
        table[run]["standard_cells"] = tiles + table[run]["top_cells"]
        table[run]["whole"] = total + added
    return table


# LIMITS
def read_limits(limits_file, spec):
    """Limits in percent: the limits file's [power_ratios] table first, then the specification's text."""
    limits = {}
    config = tomllib.loads(limits_file.read_text())
    for key, value in config.get("power_ratios", {}).items():
        if key not in ("idle_pct", "mask_pct", "top_share_pct"):
            raise CannotRun(f"{limits_file}: unknown key power_ratios.{key}")
        limits[key] = (float(value), f"{limits_file.name} [power_ratios] {key}")
    text = " ".join(spec.read_text().split())
    patterns = {
        "idle_pct": r"idle standard-cell power at most (\d+(?:\.\d+)?)% of full load",
        "mask_pct": r"half-masked 8-channel layer at most (\d+(?:\.\d+)?)% of full load",
        "top_share_pct": r"top's share of full-load power is under about (\d+(?:\.\d+)?)%",
    }
    for key, pattern in patterns.items():
        found = re.findall(pattern, text)
        if key not in limits and len(found) == 1:
            limits[key] = (float(found[0]), "specification, Power targets")
    return limits


def evaluate(table, figures, limits):
    ratios = {
        "idle_pct": ("idle standard-cell power / workload standard-cell power",
                     100 * table["idle"]["standard_cells"] / table["workload"]["standard_cells"]),
        "mask_pct": ("half-masked power / workload power, SRAMs included",
                     100 * table["mask"]["whole"] / table["workload"]["whole"]),
        "top_share_pct": ("top cells and SRAMs / workload power",
                          100 * (table["workload"]["whole"] - table["workload"]["tiles"]) / table["workload"]["whole"]),
    }
    failed = False
    print()
    print(f"{'figure':<15} {'value':>7}  {'limit':>7}  verdict  definition")
    for key, (definition, value) in ratios.items():
        if key in limits:
            limit, source = limits[key]
            passed = value <= limit
            # The top's share is a guide for the half-masked bound, which it does not replace
            verdict = ("PASS" if passed else "FAIL") if key != "top_share_pct" else ("under" if passed else "OVER")
            failed |= not passed and key != "top_share_pct"
            print(f"{key:<15} {value:6.1f}%  {limit:6.1f}%  {verdict:<7}  {definition} (limit from {source})")
        else:
            print(f"{key:<15} {value:6.1f}%  {'none':>7}  {'-':<7}  {definition} (the limits file and the "
                  "specification give no number)")
    return ratios, failed


def report(table, figures, means):
    print()
    print(f"Power in mW at the {figures['inputs']['corner']} corner, clk at the SDC's period")
    print(f"{'run':<9} {'window ns':>9} {'tiles':>9} {'top cells':>9} {'SRAM lib':>9} {'SRAM add':>9} "
          f"{'std cells':>9} {'whole':>9}")
    for run in RUNS:
        row = table[run]
        print(f"{run:<9} {figures['windows'][run][1] - figures['windows'][run][0]:>9} {row['tiles']:9.2f} "
              f"{row['top_cells']:9.2f} {row['sram_cells']:9.2f} {row['sram_macro_mw']:9.2f} "
              f"{row['standard_cells']:9.2f} {row['whole']:9.2f}")
    print()
    print(f"Mean tile power: workload {means['workload']:.2f} mW, idle {means['idle']:.2f} mW, half-masked job "
          f"{means['mask_active']:.2f} mW active and {means['mask_masked']:.2f} mW masked "
          f"({100 * means['mask_masked'] / means['mask_active']:.1f}% of active)")
    print()
    print("Power of each tile in mW, from its own gate-level run")
    print(f"{'tile':>4} " + " ".join(f"{run:>9}" for run in RUNS))
    for tile in range(tiles.TILES):
        name = f"g_tile[{tile}].u_tile"
        print(f"{tile:>4} " + " ".join(f"{figures['power'][run][name][3]:9.3f}" for run in RUNS))
    print()
    print("The top's points annotated from the RTL run (annotated / total)")
    for run in RUNS:
        counts = figures["annotated"][run]
        print(f"{run:<9} " + "  ".join(f"{kind} {counts[kind][0]}/{counts[kind][1]}" for kind in KINDS))
    print("Tile cell pins annotated from the gate-level runs, and cycles compared with the RTL (fewest of 16 tiles)")
    for run in RUNS:
        annotated = sum(pins[0] for pins in figures["tile_pins"][run].values())
        total = sum(pins[1] for pins in figures["tile_pins"][run].values())
        print(f"{run:<9} pins {annotated}/{total}  cycles {min(figures['tile_runs'][run]['compared'])}")


def tile_means(figures):
    """Mean tile power in mW of each run, and of the half-masked job's active and masked tiles."""
    means = {}
    for run in RUNS:
        power = {int(re.search(r"\[(\d+)\]", name).group(1)): values[3]
                 for name, values in figures["power"][run].items() if name.startswith("g_tile[")}
        if len(power) != 16:
            raise CannotRun(f"sta gave the power of {len(power)} of 16 tiles for the {run} run")
        means[run] = sum(power.values()) / 16
        if run == "mask":
            # MASK 0x0000FF00 stops channels 8 to 15, and tile t owns channel t
            means["mask_active"] = sum(power[tile] for tile in range(8)) / 8
            means["mask_masked"] = sum(power[tile] for tile in range(8, 16)) / 8
    return means


def coverage(figures, minimum):
    for run in RUNS:
        annotated, total = figures["annotated"][run]["flop"]
        share = 100.0 * annotated / total if total else 0.0
        if share < minimum:
            raise CannotRun(f"{run}: only {annotated} of {total} of the top's flops ({share:.1f}%) matched a "
                            f"simulated register, below {minimum:.0f}%")
    # Every connected pin of every tile cell must take its activity from the tile's own run
    if "tile_runs" not in figures or "tile_pins" not in figures:
        raise CannotRun("the figures hold no gate-level tile runs")
    for run in RUNS:
        pins = figures["tile_pins"].get(run, {})
        if len(pins) != tiles.TILES or len(figures["tile_runs"][run]["compared"]) != tiles.TILES:
            raise CannotRun(f"{run}: gate-level activity of {len(pins)} of {tiles.TILES} tiles")
        for tile, (annotated, total) in sorted(pins.items()):
            if annotated != total or total == 0:
                raise CannotRun(f"{run}: {total - annotated} of {total} cell pins of {tile} took no activity "
                                "from its gate-level run")


def main():
    parser = argparse.ArgumentParser(description="Idle and half-masked power against the sustained workload")
    build = ROOT / "build/flow"
    parser.add_argument("--top-netlist", type=Path, default=build / "dcv/results/asap7/dcv/base/6_final.v")
    parser.add_argument("--top-spef", type=Path, default=build / "dcv/results/asap7/dcv/base/6_final.spef",
                        help="empty for none")
    parser.add_argument("--tile-netlist", type=Path, default=build / "results/asap7/dcv_tile/base/6_final.v")
    parser.add_argument("--tile-spef", type=Path, default=build / "results/asap7/dcv_tile/base/6_final.spef",
                        help="empty for none")
    parser.add_argument("--sdc", type=Path, default=ROOT / "flow/sdc/dcv.func.sdc")
    parser.add_argument("--limits", type=Path, default=ROOT / "signoff/dcv.limits.toml")
    parser.add_argument("--spec", type=Path, default=ROOT / "doc/spec.rst")
    parser.add_argument("--signoff", type=Path, default=ROOT / "signoff/dcv.toml")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--work", type=Path, default=ROOT / "build/power")
    parser.add_argument("--figures", type=Path, help="judge the figures of an earlier run, simulating nothing")
    parser.add_argument("--rtl", type=Path, action="append", default=[],
                        help="an RTL file to simulate in place of the one of the same name, for a netlist built "
                        "from other RTL")
    parser.add_argument("--min-flop-coverage", type=float, default=FLOP_COVERAGE_MIN,
                        help="least share of flops, in percent, that must match a simulated register")
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()
    for name in ("top_spef", "tile_spef"):
        if str(getattr(arguments, name)) in ("", "."):
            setattr(arguments, name, None)
    for name, value in vars(arguments).items():
        if isinstance(value, Path):
            setattr(arguments, name, value.absolute())
    arguments.rtl = [path.absolute() for path in arguments.rtl]

    try:
        inputs = [arguments.limits, arguments.spec, arguments.signoff]
        if arguments.figures:
            inputs.append(arguments.figures)
        else:
            inputs += [arguments.top_netlist, arguments.tile_netlist, arguments.sdc]
            inputs += [path for path in (arguments.top_spef, arguments.tile_spef) if path] + arguments.rtl
            for tool in ("verilator", "sta"):
                if shutil.which(tool) is None:
                    raise CannotRun(f"{tool} not found")
        for path in inputs:
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        limits = read_limits(arguments.limits, arguments.spec)
        macro_mw = macro_power(arguments.signoff)

        if arguments.figures:
            figures = json.loads(arguments.figures.read_text())
        else:
            figures, _ = measure(arguments, arguments.work)
            (arguments.work / "figures.json").write_text(json.dumps(figures, indent=1))
        coverage(figures, arguments.min_flop_coverage)
        table = groups(figures, macro_mw)
        means = tile_means(figures)
    except (CannotRun, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"ERROR power ratios cannot be judged: {error}")
        return 2

    print("Inputs: " + ", ".join(f"{name} {value}" for name, value in figures["inputs"].items()))
    report(table, figures, means)
    _, failed = evaluate(table, figures, limits)
    print()
    print("FAIL power ratios" if failed else "PASS power ratios")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
