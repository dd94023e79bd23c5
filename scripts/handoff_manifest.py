#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each file of the hand-off, the databases it comes from and how
FILES = [
    ("dcv.gds", ["top_gds"], "the top's final GDS as judged, with the tile's layout in it"),
    ("dcv_tile.gds", ["tile_gds"], "the tile's final GDS as judged"),
    ("dcv.lef", ["top_odb"], "abstract of the top (write_abstract_lef -bloat_occupied_layers)"),
    ("dcv_tile.lef", ["tile_lef"], "abstract of the tile, as the top was built and judged with it"),
    ("dcv_slow.lib", ["top_odb", "top_spef", "tile_slow_lib"], "timing model of the top at SS (write_timing_model)"),
    ("dcv_typical.lib", ["top_odb", "top_spef", "tile_typical_lib"], "timing model of the top at TT"),
    ("dcv_fast.lib", ["top_odb", "top_spef", "tile_fast_lib"], "timing model of the top at FF"),
    ("dcv_tile_slow.lib", ["tile_slow_lib"], "timing model of the tile at SS"),
    ("dcv_tile_typical.lib", ["tile_typical_lib"], "timing model of the tile at TT"),
    ("dcv_tile_fast.lib", ["tile_fast_lib"], "timing model of the tile at FF"),
    ("dcv.v", ["top_v"], "netlist of the top, each tile an instance of module dcv_tile"),
    ("dcv_tile.v", ["tile_v"], "netlist of the tile"),
    ("dcv.pg.v", ["top_odb"], "netlist of the top with supply ports and pins, physical-only cells included"),
    ("dcv_tile.pg.v", ["tile_odb"], "netlist of the tile with supply ports and pins, physical-only cells included"),
    ("dcv.spef", ["top_spef"], "parasitics of the top for SS, TT and FF (the kit has one RC set)"),
    ("dcv_tile.spef", ["tile_spef"], "parasitics of the tile for SS, TT and FF (the kit has one RC set)"),
    ("dcv.func.slow.sdc", ["top_odb", "top_spef", "func_sdc"], "functional mode at SS, resolved on the database (write_sdc)"),
    ("dcv.func.typical.sdc", ["top_odb", "top_spef", "func_sdc"], "functional mode at TT"),
    ("dcv.func.fast.sdc", ["top_odb", "top_spef", "func_sdc"], "functional mode at FF"),
    ("dcv.shift.slow.sdc", ["top_odb", "top_spef", "shift_sdc"], "scan shift mode at SS"),
    ("dcv.shift.typical.sdc", ["top_odb", "top_spef", "shift_sdc"], "scan shift mode at TT"),
    ("dcv.shift.fast.sdc", ["top_odb", "top_spef", "shift_sdc"], "scan shift mode at FF"),
    ("power/workload.rpt", ["top_v", "top_spef", "tile_v", "tile_spef"], "power at full load"),
    ("power/idle.rpt", ["top_v", "top_spef", "tile_v", "tile_spef"], "power when idle"),
    ("power/mask.rpt", ["top_v", "top_spef", "tile_v", "tile_spef"], "power of the half-masked layer"),
    ("power/summary.rpt", ["top_v", "top_spef", "tile_v", "tile_spef", "top_odb", "tile_odb"],
     "power ratios against their limits, the top's share and the clock-gating share"),
    ("power/figures.json", ["top_v", "top_spef", "tile_v", "tile_spef", "top_odb", "tile_odb"],
     "figures of the power reports"),
]
SIGNOFF_NOTES = ("drc", "ir", "lvs")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "-C", str(ROOT), "--no-optional-locks", "status", "--porcelain"],
                            capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        raise ValueError(f"git gave no commit: {head.stderr.strip() or status.stderr.strip()}")
    return head.stdout.strip() + (" (dirty worktree)" if status.stdout.strip() else "")


def signoff_notes(level, path):
    report = json.loads(Path(path).read_text())
    lines = []
    for name in SIGNOFF_NOTES:
        check = report.get("checks", {}).get(name)
        if check is None:
            raise ValueError(f"{path} has no {name} check")
        for note in check.get("notes", []):
            lines.append(f"- {level} {name}: {note}")
    if "ir_drop_pct" in report.get("figures", {}):
        lines.append(f"- {level} ir: static drop {report['figures']['ir_drop_pct']:.2f}% of the supply")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Manifest of the hand-off folder")
    parser.add_argument("handoff", type=Path)
    parser.add_argument("check", type=Path, help="the JSON of scripts/handoff_check.py")
    parser.add_argument("gds", type=Path, help="the output of scripts/handoff_gds.py")
    arguments = parser.parse_args()

    try:
        check = json.loads(arguments.check.read_text())
        sources, levels = check["files"], check["levels"]
        gds_lines = [line for line in arguments.gds.read_text().splitlines() if not line.startswith("PASS")]
        if not arguments.gds.read_text().rstrip().splitlines()[-1].startswith("PASS"):
            raise ValueError(f"{arguments.gds} does not end in PASS")
        listed = {name for name, _, _ in FILES}
        present = {str(path.relative_to(arguments.handoff)) for path in arguments.handoff.rglob("*")
                   if path.is_file() and path.name != "MANIFEST.txt"}
        if listed - present:
            raise ValueError(f"missing from {arguments.handoff}: {', '.join(sorted(listed - present))}")
        if present - listed:
            raise ValueError(f"not in the manifest's list: {', '.join(sorted(present - listed))}")
        for _, names, _ in FILES:
            for name in names:
                if name not in sources:
                    raise ValueError(f"{arguments.check} has no source {name}")
        notes = []
        for level, record in levels.items():
            notes += signoff_notes(level, record["report"])
        head = commit()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR the manifest cannot be written: {error}")
        return 2

    lines = ["Alkmaar-DCV hand-off", "",
             f"Commit {head}, written {datetime.now(timezone.utc):%Y-%m-%d %H:%M} UTC.",
             "Sign-off: " + "; ".join(f"{level} {record['verdict']} ({record['report']}, signoff {record['version']})"
                                      for level, record in levels.items()) + ".", "",
             "DATABASES", ""]
    width = max(len(record["path"]) for record in sources.values())
    for name, record in sources.items():
        if record["judged_by"]:
            standing = f"judged by sign-off of {', '.join(record['judged_by'])}"
        elif record["tied_to"]:
            standing = f"not among sign-off's inputs, tied to {sources[record['tied_to']]['path']}"
        else:
            standing = f"differs from the file that sign-off of {', '.join(record['differs_from'])} judged"
        lines.append(f"{record['path']:<{width}}  {record['sha256']}  {standing}")
    lines += ["",
              "The netlists 6_final.v of both levels were written again from their 6_final.odb for this hand-off "
              "and are identical",
              "to them. Each 6_final.spef was extracted from its 6_final.odb in the flow's final stage and was "
              "not extracted again.", "", "FILES", ""]
    width = max(len(name) for name, _, _ in FILES)
    for name, names, description in FILES:
        lines.append(f"{name:<{width}}  {sha256(arguments.handoff / name)}  {description}")
        lines.append(f"{'':<{width}}  {'':<64}  from {', '.join(sources[source]['path'] for source in names)}")
    lines += ["", "NOTES", "",
              "- The twelve SRAMs are the kit's fakeram_256x128 and fakeram_256x64: an abstract LEF and one typical "
              "Liberty view,",
              "  and no layout. Their cells in dcv.gds are empty, the slow and fast timing models of the top read "
              "their typical view,",
              "  and the SRAM power in power/ is an estimate.",
              "- The timing models leave out the input driving cell of the SDC and take the clock source latency "
              "as 0.",
              "- flow/sdc/dcv.func.sdc and dcv.shift.sdc source the sign-off installation's sdc.tcl, which places "
              "each port budget at",
              "  the register nearest the mean clock arrival of the routed tree. That file is not shipped: each "
              "mode was read on the final",
              "  database at SS, TT and FF, one corner a session as sign-off reads it, and written again, so each "
              "budget names its",
              "  reference register pin (-reference_pin). Every budget and reference equals the one in sign-off's "
              "run of that mode",
              "  and corner (scripts/handoff_sdc_check.py). The files hold for this database only, and give times "
              "in ps and",
              "  capacitances in fF, the units of the kit's Liberty views.",
              "- Power is reported at TT, the corner of sign-off's power check, on activity from gate-level "
              "runs of each tile and from the RTL simulation for the top (power/summary.rpt).",
              "- The top's IR drop was computed with each rail fed at the bump pattern that the integration notes "
              "assume (Power):",
              "  bumps on a 50 um grid, each reaching the M9 straps through a 16 um pad. The SoC's own drop to the "
              "bumps is not in it."]
    lines += [f"- {line}" for line in gds_lines]
    lines += [f"- {note}" for note in check.get("notes", [])]
    lines += notes
    (arguments.handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {arguments.handoff / 'MANIFEST.txt'}: {len(FILES)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
