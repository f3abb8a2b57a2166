#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHECKS = pathlib.Path(__file__).resolve().parent.parent / "checks"
sys.path.insert(0, str(CHECKS / "flat_timing"))
sys.path.insert(0, str(CHECKS / "latency_budget"))
from latency_budget import read_budget  # noqa: E402
from sessions import SessionError, open_sessions  # noqa: E402
from tables import heading, paragraph, simple_table  # noqa: E402

GROUPS = {
    "samples_in": "samples in",
    "config_in": "configuration in",
    "ready_in": "readout ready in",
    "scan_in": "scan in",
    "readout_out": "readout and read data out",
    "scan_out": "scan out",
    "other_in": "other inputs",
    "other_out": "other outputs",
}
BOUNDARY_COLUMNS = ["engine", "group", "direction", "pins", "check", "slack_ps", "failing_endpoints", "startpoint",
                    "endpoint"]
POINT_COLUMNS = ["engine", "group", "check", "index", "pin", "cell", "ref_name", "arrival_ps"]
HOLD_BUFFER = re.compile(r"^hold")      # repair_timing and the ECO stage name their hold buffers so


def clock_arrivals(session, cells):
    """Early and late rising arrival at the clock pin of each named register or SRAM."""
    found = {}
    for pin, _, early, late in session.sinks():
        cell = pin.rpartition("/")[0]
        if cell in cells:
            found[cell] = (early, late)
    return found


def side_of(pin, engines):
    """The engine instance that holds a pin, or the top."""
    instance = pin.partition("/")[0]
    return instance if "/" in pin and instance in engines else "top"


def path_split(points, engines):
    """Data path delay after the launch pin on each side of the boundary, with the count and
    delay of the hold buffers on each side."""
    split = {}
    previous = None
    for point in points:
        side = side_of(point["pin"], engines)
        entry = split.setdefault(side, [0.0, 0, 0.0])
        arrival = float(point["arrival_ps"])
        if previous is not None:
            step = arrival - float(previous["arrival_ps"])
            entry[0] += step
            if point["cell"] == previous["cell"] and HOLD_BUFFER.match(point["cell"].rpartition("/")[2]):
                entry[1] += 1
                entry[2] += step
        previous = point
    return split


def holder(split):
    sides = [side for side, (_, count, _) in split.items() if count]
    if not sides:
        return "no hold buffer, so the path's own delay holds it"
    return "hold buffers in " + " and ".join(sides)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--setup-corners", default="SS")
    parser.add_argument("--hold-corners", default="FF TT")
    parser.add_argument("--budgets", required=True, help="folder of the slot files, for each engine's slot")
    parser.add_argument("--run", required=True)
    parser.add_argument("--output", required=True, help="folder for one table per slot")
    args = parser.parse_args()
    modes = args.modes.split()
    setup_corners = args.setup_corners.split()
    hold_corners = args.hold_corners.split()
    corners = list(dict.fromkeys(setup_corners + hold_corners))

    # SESSIONS
    sessions, failures = open_sessions(args.sessions, modes, corners)
    slots = {}
    for path in sorted(pathlib.Path(args.budgets).glob("slot*.tcl")):
        try:
            budget = read_budget(path)
        except SessionError as error:
            failures.append(str(error))
            continue
        slots[budget["instance"]] = budget["slot"]
    results = {}                        # (mode, corner, check, engine, group) -> row with points
    engines = None
    for session in sessions:
        try:
            names = session.engines()
            rows = session.table("boundary.tsv", BOUNDARY_COLUMNS)
            points = session.table("boundary_points.tsv", POINT_COLUMNS)
            if len(rows) != int(session.figure("boundary_rows")):
                raise SessionError(f"{session.name}: boundary.tsv has {len(rows)} rows, the session counted "
                                   f"{session.summary['boundary_rows']}")
        except (SessionError, KeyError) as error:
            failures.append(str(error))
            continue
        if engines is None:
            engines = names
        elif names != engines:
            failures.append(f"{session.name}: engines differ from the other sessions")
        by_path = {}
        for point in points:
            by_path.setdefault((point["engine"], point["group"], point["check"]), []).append(point)
        for row in rows:
            if row["group"] not in GROUPS:
                failures.append(f"{session.name}: unknown group {row['group']}")
                continue
            key = (row["engine"], row["group"], row["check"])
            row["points"] = sorted(by_path.get(key, []), key=lambda point: int(point["index"]))
            if row["slack_ps"] != "none" and not row["points"]:
                failures.append(f"{session.name}: no points of the worst {row['check']} path of {key[0]} {key[1]}")
            results[(session.mode, session.corner, row["check"], row["engine"], row["group"])] = row
        starts = {row["points"][0]["cell"] for row in rows if row["points"]}
        ends = {row["points"][-1]["cell"] for row in rows if row["points"]}
        try:
            clocks = clock_arrivals(session, starts | ends)
        except SessionError as error:
            failures.append(str(error))
            continue
        for row in rows:
            row["clocks"] = clocks
    if not failures and not results:
        failures.append(f"no boundary paths in {args.sessions}")
    for engine in engines or []:
        if engine not in slots:
            failures.append(f"{engine} has no slot file in {args.budgets}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    # TABLES
    columns = [(mode, corner, "setup") for mode in modes for corner in setup_corners] + \
              [(mode, corner, "hold") for mode in modes for corner in hold_corners]
    out = pathlib.Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    overall = []
    for engine in engines:
        slot = slots[engine]
        groups = [group for group in GROUPS if any(key[3] == engine and key[4] == group for key in results)]
        rows = []
        for group in groups:
            row = [GROUPS[group]]
            for mode, corner, check in columns:
                result = results.get((mode, corner, check, engine, group))
                if result is None:
                    row.append("not timed")
                elif result["slack_ps"] == "none":
                    row.append("no path")
                else:
                    failing = int(result["failing_endpoints"])
                    row.append(result["slack_ps"] + (f" ({failing})" if failing else ""))
            rows.append(row)
            overall.append([engine] + row)
        header = ["direction"] + [f"{check} {mode} {corner}" for mode, corner, check in columns]

        # WORST PATHS
        details = []
        for group in groups:
            for check, check_corners in (("setup", setup_corners), ("hold", hold_corners)):
                candidates = [results[key] | {"mode": key[0], "corner": key[1]}
                              for key in ((mode, corner, check, engine, group)
                                          for mode in modes for corner in check_corners)
                              if key in results and results[key]["slack_ps"] != "none"]
                if not candidates:
                    continue
                worst = min(candidates, key=lambda result: float(result["slack_ps"]))
                details.append(describe(set(engines), group, check, worst))
        title = f"Boundary timing of slot {slot} ({engine}), run {args.run}"
        text = [heading(title, "="), "",
                paragraph(f"Generated by scripts/boundary_timing.py from the flat timing sessions of run",
                          f"{args.run} (checks/flat_timing/run.sh). Do not edit."), "",
                paragraph(f"Both levels of run {args.run} are timed flat, with the final netlists and SPEF of",
                          "the top and of every engine and the nets across the engine's ports joined into one",
                          "network. Each cell gives the worst slack in ps of the paths through the engine's pins",
                          "of that direction, with the number of failing endpoints in parentheses. Setup is",
                          f"shown at {' and '.join(setup_corners)}, hold at {' and '.join(hold_corners)}. Paths",
                          "that",
                          "start or end at an SRAM rest on the kit's typical-only SRAM views and are",
                          "estimates."), "",
                simple_table(header, rows), "",
                heading("Worst paths"), "",
                paragraph("For each direction, the worst setup and the worst hold path over the modes and",
                          "corners above. Clock arrivals are those at the launching and capturing register's",
                          "clock pin (late at launch and early at capture for setup, the reverse for hold).",
                          "The data path runs from the launch pin and is split at the boundary. Hold buffers",
                          "are the cells that hold repair inserted."), ""]
        for lines in details:
            text += ["::", ""] + ["    " + line for line in lines] + [""]
        (out / f"slot{slot}.rst").write_text("\n".join(text))

    print(simple_table(["engine", "direction"] + [f"{check} {mode} {corner}" for mode, corner, check in columns],
                       overall))
    print(f"wrote {len(engines)} boundary tables into {out}")
    return 0


def describe(engines, group, check, result):
    points = result["points"]
    clocks = result["clocks"]
    launch = clocks.get(points[0]["cell"])
    capture = clocks.get(points[-1]["cell"])
    launch_text = "no clock pin" if launch is None else f"clock {launch[1] if check == 'setup' else launch[0]:.1f} ps"
    capture_text = "no clock pin" if capture is None else \
        f"clock {capture[0] if check == 'setup' else capture[1]:.1f} ps"
    split = path_split(points, engines)
    parts = []
    for side, (delay, count, buffered) in split.items():
        buffers = f" ({count} hold buffer{'s' if count != 1 else ''}, {buffered:.1f} ps)" if count else ""
        parts.append(f"{side} {delay:.1f} ps{buffers}")
    lines = [f"{GROUPS[group]}, {check} in {result['mode']} at {result['corner']}: slack {result['slack_ps']} ps, "
             f"{result['failing_endpoints']} failing endpoints",
             f"  from {result['startpoint']} ({side_of(points[0]['pin'], engines)}, {launch_text})",
             f"  to   {result['endpoint']} ({side_of(points[-1]['pin'], engines)}, {capture_text})",
             f"  data path {sum(entry[0] for entry in split.values()):.1f} ps: {', '.join(parts)}"]
    if check == "hold":
        lines.append(f"  hold delay: {holder(split)}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
