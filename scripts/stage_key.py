#!/usr/bin/env python3
"""Content keys for the flow's stages.

A stage is rebuilt when the content of what it reads changes, not when a
file's date does, so that a build folder restored beside a fresh checkout is
used where it still holds, and a build that stopped part way goes on from the
last stage that finished.

A stage's key is a SHA-256 digest of its level's inputs (the files that the
level's flow reads, and the tools' identities) and the stage's place in the
level. The key is written to build/flow/keys/LEVEL/STAGE.key after the stage
has succeeded; running a stage first removes its key and the keys of every
later stage of its level, so a stage run by hand is never taken for one that
matches.

    stage_key.py check LEVEL STAGE   exit 0 if STAGE's key file holds the key
                                     of its present inputs (and every earlier
                                     stage's does too), else 1
    stage_key.py write LEVEL STAGE   record STAGE's key
    stage_key.py drop LEVEL STAGE    remove the keys of STAGE and later stages
    stage_key.py show LEVEL          print each stage's state

LEVEL is 'tile' or 'dcv-VARIANT'. An input file that is missing, or a tool
that does not answer, is an error (exit 2), never a match.
"""
import glob
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KEYS = os.path.join(ROOT, "build", "flow", "keys")

TILE_STAGES = ["tile-synth", "tile-floorplan", "tile-place", "tile-report",
               "tile-cts", "tile-route", "tile-power", "tile-final", "tile-views"]
DCV_STAGES = ["dcv-synth", "dcv-floorplan", "dcv-place", "dcv-cts",
              "dcv-grt", "dcv-route", "dcv-vt-eco", "dcv-final"]

# Files each level's flow reads, as patterns from the repository's root. The
# tile's recipes are in flow/dcv_tile/targets.mk, the top's in
# flow/dcv/targets.mk. The top reads the tile through its views and its GDS,
# so their content is the top's input, not the tile's sources.
TILE_FILES = ["rtl/dcv_pkg.sv", "rtl/dcv_clock_gate*.sv", "rtl/dcv_tile*.sv",
              "flow/dcv_tile/*", "flow/scripts/*", "flow/sdc/dcv_tile.*"]
DCV_FILES = ["rtl/*.sv", "flow/dcv/*", "flow/scripts/*", "flow/sdc/dcv.*",
             "build/flow/views/dcv_tile/*", "build/flow/results/asap7/dcv_tile/base/6_final.gds"]
# Files that no earlier stage reads. The tile's view script, its constraints and
# the measurement it sources are read by tile-views alone, so they join the key of that stage and of the
# ones after it. The top's hand-off script is read by no stage of the build.
STAGE_FILES = {"tile-views": ["flow/dcv_tile/views.tcl", "flow/sdc/dcv_tile.views.sdc",
                              "scripts/view_check_margins.tcl"]}
NOT_STAGE_FILES = ["flow/dcv/handoff.tcl"]

# The flow's own scripts and the kit's platform files, and the tools' versions
TOOL_FILES = [FLOW_HOME + "/Makefile", FLOW_HOME + "/scripts/*.tcl", FLOW_HOME + "/scripts/*.mk",
              FLOW_HOME + "/scripts/*.py", FLOW_HOME + "/platforms/asap7/*.mk",
              FLOW_HOME + "/platforms/asap7/*.tcl"]
TOOL_COMMANDS = [["openroad", "-version"], ["yosys", "-V"]]


class KeyError_(Exception):
    pass


def level_of(name):
    if name == "tile":
        return TILE_STAGES, TILE_FILES
    if name.startswith("dcv-") and len(name) > 4:
        return DCV_STAGES, DCV_FILES
    raise KeyError_(f"unknown level {name!r} (tile or dcv-VARIANT)")


def files_digest(patterns, base, leave_out=()):
    digest = hashlib.sha256()
    for pattern in patterns:
        path_pattern = pattern if os.path.isabs(pattern) else os.path.join(base, pattern)
        found = sorted(p for p in glob.glob(path_pattern)
                       if os.path.isfile(p) and os.path.relpath(p, base) not in leave_out)
        if not found:
            raise KeyError_(f"no input file matches {pattern}")
        for path in found:
            digest.update(os.path.relpath(path, base).encode() + b"\0")
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            digest.update(b"\0")
    return digest.hexdigest()


def tools_digest():
    digest = hashlib.sha256(files_digest(TOOL_FILES, FLOW_HOME).encode())
    for command in TOOL_COMMANDS:
        try:
            answer = subprocess.run(command, capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise KeyError_(f"{' '.join(command)}: {error}")
        if answer.returncode != 0 or not answer.stdout.strip():
            raise KeyError_(f"{' '.join(command)} gave no version")
        digest.update(answer.stdout.strip().encode() + b"\0")
    return digest.hexdigest()


def stage_keys(level):
    stages, patterns = level_of(level)
    stage_only = [path for paths in STAGE_FILES.values() for path in paths]
    level_files = files_digest(patterns, ROOT, stage_only + NOT_STAGE_FILES)
    inputs = hashlib.sha256((level_files + tools_digest()).encode()).hexdigest()
    keys, previous = {}, inputs
    for stage in stages:
        text = f"{previous}:{stage}"
        if stage in STAGE_FILES:
            text += ":" + files_digest(STAGE_FILES[stage], ROOT)
        previous = hashlib.sha256(text.encode()).hexdigest()
        keys[stage] = previous
    return stages, keys


def key_path(level, stage):
    return os.path.join(KEYS, level, stage + ".key")


def stored(level, stage):
    try:
        with open(key_path(level, stage)) as handle:
            return handle.read().strip()
    except FileNotFoundError:
        return None


def main(argv):
    if len(argv) < 3 or argv[1] not in ("check", "write", "drop", "show"):
        print(__doc__, file=sys.stderr)
        return 2
    action, level = argv[1], argv[2]
    stages, patterns = level_of(level)
    if action == "show":
        _, keys = stage_keys(level)
        for stage in stages:
            state = "kept" if stored(level, stage) == keys[stage] else "to run"
            print(f"{level} {stage}: {state}")
        return 0
    if len(argv) != 4 or argv[3] not in stages:
        raise KeyError_(f"{level} has no stage {argv[3] if len(argv) > 3 else ''!r}")
    stage = argv[3]
    if action == "drop":
        for later in stages[stages.index(stage):]:
            if os.path.exists(key_path(level, later)):
                os.remove(key_path(level, later))
        return 0
    _, keys = stage_keys(level)
    if action == "write":
        os.makedirs(os.path.dirname(key_path(level, stage)), exist_ok=True)
        with open(key_path(level, stage), "w") as handle:
            handle.write(keys[stage] + "\n")
        return 0
    for earlier in stages[:stages.index(stage) + 1]:
        if stored(level, earlier) != keys[earlier]:
            return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except KeyError_ as error:
        print(f"stage_key.py: {error}", file=sys.stderr)
        sys.exit(2)
