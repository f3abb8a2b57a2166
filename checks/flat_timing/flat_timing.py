#!/usr/bin/env python3
import argparse
import re
import sys

from sessions import SessionError, open_sessions

SLOW_CORNER = "SS"
# Warnings that name something that was not found or not annotated leave the timing incomplete.
FATAL_WARNING = re.compile(r"not found|not connected|unannotated|no parasitic|ignored|black box|"
                           r"undefined|unknown|not defined|not a ", re.IGNORECASE)
KNOWN_WARNING = re.compile(r"STA-1212\]|timing group from output port")


def log_faults(session):
    faults = []
    for line in (session.folder / "sta.log").read_text(errors="replace").splitlines():
        if KNOWN_WARNING.search(line):
            continue
        if re.match(r"\s*(\[?ERROR|Error)", line) or (re.search(r"warning", line, re.IGNORECASE)
                                                   and FATAL_WARNING.search(line)):
            faults.append(line.strip())
    return faults


def annotation_faults(session):
    text = session.path("annotation.txt").read_text()
    counts = {}
    for kind in ("unannotated", "partially unannotated"):
        match = re.search(rf"^Found (\d+) {kind} drivers\.$", text, re.MULTILINE)
        if not match:
            raise SessionError(f"{session.name}: annotation.txt has no count of {kind} drivers")
        counts[kind] = int(match.group(1))
    faults = []
    loads = session.table("unannotated_loads.tsv", ["driver", "loads"])
    if len(loads) != counts["unannotated"]:
        raise SessionError(f"{session.name}: {len(loads)} load counts for {counts['unannotated']} unannotated drivers")
    unloaded = [row["driver"] for row in loads if row["loads"] == "0"]
    loaded = [row["driver"] for row in loads if row["loads"] != "0"]
    if unloaded:
        print(f"{session.name}: {len(unloaded)} drivers without parasitics drive no load, not judged: "
              f"{', '.join(unloaded[:5])}")
    counts["unannotated"] = len(loaded)
    if loaded:
        faults.append(f"{session.name}: {len(loaded)} loaded nets without parasitics, first {', '.join(loaded[:5])}")
    if counts["partially unannotated"]:
        partial = text[text.index("partially unannotated"):].splitlines()[1:]
        names = [line.strip() for line in partial if line.startswith(" ") and not line.startswith("  ")]
        faults.append(f"{session.name}: {counts['partially unannotated']} partially annotated nets, "
                      f"first {', '.join(names[:5])}")
    return counts, faults


def constraint_faults(session):
    """Unconstrained endpoints and unclocked register pins, less the held clock gates' SE pins."""
    held = set(session.path("held_clock_gates.txt").read_text().split())
    if len(held) != int(session.figure("held_clock_gates")):
        raise SessionError(f"{session.name}: held_clock_gates.txt disagrees with the session's count")
    sections = []
    for line in session.path("check_setup.txt").read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:is|are) (\d+) (.*?)\.?$", line)
        if match:
            sections.append([match.group(2), int(match.group(1)), []])
        elif line.startswith("  ") and sections:
            sections[-1][2].append(line.strip())
        else:
            raise SessionError(f"{session.name}: check_setup.txt line unread: {line!r}")
    faults = []
    unconstrained = 0
    for kind, count, pins in sections:
        if len(pins) != count:
            raise SessionError(f"{session.name}: check_setup.txt counts {count} {kind} and lists {len(pins)}")
        if kind.startswith("unconstrained endpoint"):
            skipped = [pin for pin in pins if pin in held]
            pins = [pin for pin in pins if pin not in held]
            if skipped:
                print(f"{session.name}: {len(skipped)} SE pins of clock gates held open are not endpoints, not judged")
            unconstrained += len(pins)
        if pins:
            faults.append(f"{session.name}: {len(pins)} {kind}, first {', '.join(pins[:5])}")
    return unconstrained, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()

    sessions, failures = open_sessions(args.sessions, args.modes.split(), args.corners.split())
    rows = []
    for session in sessions:
        try:
            setup = session.figure("setup_slack_ps")
            hold = session.figure("hold_slack_ps")
            counts, faults = annotation_faults(session)
            unconstrained, constraint = constraint_faults(session)
        except SessionError as error:
            failures.append(str(error))
            continue
        failures += faults + constraint
        faults = log_faults(session)
        if faults:
            failures.append(f"{session.name}: {len(faults)} errors or warnings of things not found or not "
                            f"annotated in sta.log, first: {faults[0]}")
        if session.figure("engines") < 1:
            failures.append(f"{session.name}: no engine instance was timed")
        if session.corner == SLOW_CORNER and setup < 0:
            failures.append(f"{session.name}: setup slack {setup:.1f} ps (TNS {session.summary['setup_tns_ps']} ps)")
        if hold < 0:
            failures.append(f"{session.name}: hold slack {hold:.1f} ps (TNS {session.summary['hold_tns_ps']} ps)")
        rows.append((session.mode, session.corner, setup, session.summary["setup_tns_ps"], hold,
                     session.summary["hold_tns_ps"], counts["unannotated"] + counts["partially unannotated"],
                     unconstrained))

    print(f"{'mode':6} {'corner':6} {'setup ps':>10} {'TNS ps':>12} {'hold ps':>10} {'TNS ps':>12} "
          f"{'unannotated':>12} {'unconstrained':>14}")
    for mode, corner, setup, setup_tns, hold, hold_tns, unannotated, unconstrained in rows:
        print(f"{mode:6} {corner:6} {setup:10.1f} {setup_tns:>12} {hold:10.1f} {hold_tns:>12} "
              f"{unannotated:12d} {unconstrained:14d}")
    print(f"setup is judged at {SLOW_CORNER} only, hold at every corner")
    for failure in failures:
        print(f"FAIL {failure}")
    print("flat timing " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
