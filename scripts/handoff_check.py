#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERDICTS = ("PASS", "OPEN")


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    found = {}
    for value in values:
        name, separator, rest = value.partition("=")
        if not separator or not name or not rest:
            raise CannotRun(f"{option} {value}: expected NAME=VALUE")
        if name in found:
            raise CannotRun(f"{option} {name} given twice")
        found[name] = rest
    return found


def read_report(level, path):
    """The inputs that sign-off judged at a level, keyed by their path from the project's root."""
    if not path.is_file():
        return None, f"no sign-off report {path}: run sign-off of {level} first"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"{path}: {error}")
    for key in ("top", "verdict", "inputs"):
        if key not in report:
            raise CannotRun(f"{path} has no '{key}'")
    if report["top"] != level:
        return None, f"{path} is the sign-off report of {report['top']}, not of {level}"
    if report["verdict"] not in VERDICTS:
        return None, f"{path}: sign-off of {level} ended {report['verdict']}, not {' or '.join(VERDICTS)}"
    return report, None


def main():
    parser = argparse.ArgumentParser(description="Compare the databases of the hand-off with those sign-off judged")
    parser.add_argument("--root", type=Path, default=ROOT, help="folder that the reports' input paths start from")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="report.json of the sign-off of a level")
    parser.add_argument("--file", action="append", default=[], metavar="NAME=PATH", help="a file that is read")
    parser.add_argument("--tied", action="append", default=[], metavar="NAME=OTHER",
                        help="a file that sign-off did not judge, whose digest stands with that of file OTHER")
    parser.add_argument("--inform", action="append", default=[], metavar="NAME=PATH",
                        help="a file that is compared and listed, whose difference does not stop the hand-off")
    parser.add_argument("--json", type=Path, help="write the digests and their sources here")
    arguments = parser.parse_args()

    problems, records = [], {}
    try:
        reports, files, tied = (pairs(arguments.report, "--report"), pairs(arguments.file, "--file"),
                                pairs(arguments.tied, "--tied"))
        informed = pairs(arguments.inform, "--inform")
        if set(informed) & set(files):
            raise CannotRun(f"{sorted(set(informed) & set(files))} given both as --file and --inform")
        if not reports or not files:
            raise CannotRun("give at least one --report and one --file")
        for name, other in tied.items():
            if name not in files or other not in files:
                raise CannotRun(f"--tied {name}={other} names a file that is not given")

        # SIGN-OFF REPORTS
        judged, levels = {}, {}
        for level, path in reports.items():
            report, problem = read_report(level, Path(path))
            if problem:
                problems.append(problem)
                continue
            levels[level] = {"report": path, "verdict": report["verdict"], "version": report.get("version", "")}
            for key, digest in report["inputs"].items():
                judged.setdefault(key, []).append((level, digest))

        # DIGESTS
        notes = []
        for name, path in list(files.items()) + list(informed.items()):
            path = Path(path)
            key = os.path.relpath(os.path.abspath(path), os.path.abspath(arguments.root))
            if not path.is_file():
                problems.append(f"{name}: no file {path}")
                continue
            digest = sha256(path)
            records[name] = {"path": key, "sha256": digest, "judged_by": [], "differs_from": [],
                             "tied_to": tied.get(name)}
            for level, expected in judged.get(key, []):
                if expected == digest:
                    records[name]["judged_by"].append(level)
                    continue
                records[name]["differs_from"].append(level)
                text = (f"{name}: {key} is not the file that sign-off of {level} judged "
                        f"(sha256 {digest[:16]}, judged {expected[:16]})")
                (notes if name in informed else problems).append(text)
            if name in informed:
                continue
            if not judged.get(key) and name not in tied:
                problems.append(f"{name}: {key} is not among the inputs of {', '.join(levels) or 'any report'} "
                                "and is tied to no judged file")

        for name, other in tied.items():
            if name in records and not records[name]["judged_by"] and other in records \
                    and not records[other]["judged_by"]:
                problems.append(f"{name}: it is tied to {records[other]['path']}, which is not the file that "
                                "sign-off judged")
    except CannotRun as error:
        print(f"ERROR the hand-off databases cannot be checked: {error}")
        return 2

    for name, record in records.items():
        if record["judged_by"]:
            print(f"judged  {record['path']}  sha256 {record['sha256']}  "
                  f"(sign-off of {', '.join(record['judged_by'])})")
        elif record["tied_to"] in records:
            print(f"tied    {record['path']}  sha256 {record['sha256']}  (not judged, stands with "
                  f"{records[record['tied_to']]['path']})")
        elif record["differs_from"]:
            print(f"differs {record['path']}  sha256 {record['sha256']}  (not as judged by sign-off of "
                  f"{', '.join(record['differs_from'])})")
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps({"levels": levels, "files": records, "notes": notes}, indent=1))
    for note in notes:
        print(f"NOTE {note}")
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        print("FAIL hand-off databases: the hand-off must be written from the databases that sign-off judged")
        return 1
    print(f"PASS hand-off databases: {len(records)} files, as judged by sign-off of {', '.join(levels)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
