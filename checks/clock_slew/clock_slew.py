#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flat_timing"))
from sessions import SessionError, open_sessions  # noqa: E402

SOURCE = re.compile(r"^\s*source\s+(.*)$")


def sdc_files(path, seen=None):
    """The SDC and the files that it sources, found by their names."""
    seen = seen if seen is not None else []
    path = pathlib.Path(path)
    if not path.is_file():
        raise SessionError(f"no SDC {path}")
    seen.append(path)
    for line in path.read_text().splitlines():
        match = SOURCE.match(line)
        if not match:
            continue
        names = re.findall(r"[\w./-]+\.(?:sdc|tcl)", match.group(1))
        if len(names) != 1:
            raise SessionError(f"{path}: cannot tell which file this line sources: {line.strip()}")
        name = pathlib.Path(names[0])
        candidate = name if name.is_absolute() else path.parent / name
        if candidate.suffix == ".sdc" and candidate not in seen:
            sdc_files(candidate, seen)
    return seen


def written_limits(files):
    """Lines of the SDC files that set a slew limit on clock paths."""
    found = []
    for path in files:
        text = path.read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            code = line.split("#", 1)[0] if not line.lstrip().startswith("#") else ""
            if "set_max_transition" in code and "-clock_path" in code:
                found.append(f"{path}:{number}: {line.strip()}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC of each mode, MODE replaced")
    args = parser.parse_args()

    failures = []
    written = {}
    for mode in args.modes.split():
        try:
            files = sdc_files(args.sdc.replace("MODE", mode))
        except SessionError as error:
            failures.append(str(error))
            continue
        written[mode] = written_limits(files)
        names = ", ".join(str(path) for path in files)
        if written[mode]:
            print(f"{mode}: the SDC limits slew on clock paths")
            for line in written[mode]:
                print(f"    {line}")
        else:
            print(f"{mode}: no slew limit is set on clock paths in {names}, so clock slew is not judged in {mode}")

    sessions, errors = open_sessions(args.sessions, args.modes.split(), args.corners.split())
    failures += errors
    for session in sessions:
        if session.mode not in written:
            continue
        try:
            limits = []
            for line in session.path("clock_slew_limits.txt").read_text().splitlines():
                parts = line.split()
                if len(parts) != 2:
                    raise SessionError(f"{session.name}: clock_slew_limits.txt line unread: {line!r}")
                limits.append((float(parts[0]), parts[1].split(",")))
            if len(limits) != int(session.figure("clock_slew_limits")):
                raise SessionError(f"{session.name}: clock_slew_limits.txt disagrees with the session's count")
            rows = session.table("clock_tree.tsv", ["clock", "pin", "parent", "sink", "early_ps", "late_ps", "slew_ps"])
        except (SessionError, ValueError) as error:
            failures.append(str(error))
            continue
        if bool(limits) != bool(written[session.mode]):
            failures.append(f"{session.name}: the SDC text has {len(written[session.mode])} clock-path slew "
                            f"limits, the session ran {len(limits)}")
            continue
        pins = [(row["clock"], row["pin"], float(row["slew_ps"])) for row in rows if row["parent"] != "-"]
        if not pins:
            failures.append(f"{session.name}: the clock trees have no pin")
            continue
        worst = max(pins, key=lambda pin: pin[2])
        if not limits:
            print(f"{session.name}: {len(pins)} clock-tree pins, largest slew {worst[2]:.1f} ps at {worst[1]} "
                  f"({worst[0]}), not judged")
            continue
        for limit, clocks in limits:
            judged = [pin for pin in pins if "*" in clocks or pin[0] in clocks]
            over = [pin for pin in judged if not math.isfinite(pin[2]) or pin[2] > limit]
            if not judged:
                failures.append(f"{session.name}: the limit of {limit} ps on {','.join(clocks)} reaches no pin")
                continue
            largest = max(judged, key=lambda pin: pin[2])
            print(f"{session.name}: {len(judged)} pins of {','.join(clocks)} against {limit} ps, largest "
                  f"{largest[2]:.1f} ps at {largest[1]}")
            if over:
                failures.append(f"{session.name}: {len(over)} clock-tree pins over {limit} ps, worst "
                                f"{largest[2]:.1f} ps at {largest[1]}")

    for failure in failures:
        print(f"FAIL {failure}")
    print("clock slew " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
