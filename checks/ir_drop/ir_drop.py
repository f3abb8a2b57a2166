#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys

LIMIT_PCT = 3.0                         # the specification's, per rail, both levels together
DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*(\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)\s*%.*?(\d+(?:\.\d+)?)\s*mV")


class RunError(Exception):
    pass


def rail_drops(run):
    """The worst static drop of each supply net, in percent and mV, from one sign-off run's
    ir check."""
    path = pathlib.Path(run) / "report.json"
    if not path.is_file():
        raise RunError(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise RunError(f"{path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise RunError(f"{path} has no ir check")
    items = check.get("items", [])
    errors = [item for item in items if item.get("status") == "error"]
    if errors:
        raise RunError(f"{path}: the ir check did not run: {errors[0].get('text', '')}")
    drops = {}
    for item in items:
        match = DROP_ITEM.match(item.get("name", ""))
        if not match:
            continue
        text = DROP_TEXT.match(item.get("text", ""))
        if not text:
            raise RunError(f"{path}: unread drop of {match.group(1)}: {item.get('text')!r}")
        drops[match.group(1)] = (float(text.group(1)), float(text.group(2)), item.get("text"))
    if not drops:
        raise RunError(f"{path}: the ir check gives no drop of any supply net")
    return report, check, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs="+", required=True, help="DESIGN=FOLDER of each level's sign-off run")
    args = parser.parse_args()

    failures = []
    totals = {}
    for entry in args.run:
        level, _, run = entry.partition("=")
        try:
            report, check, drops = rail_drops(run)
        except (RunError, OSError) as error:
            failures.append(f"{level}: {error}")
            continue
        if report.get("top") != level:
            failures.append(f"{level}: {run}/report.json is a run of {report.get('top')}")
            continue
        layouts = [name for name in report.get("inputs", {}) if name.endswith((".odb", ".def"))]
        print(f"{level}: {run}/report.json ({report.get('name', '?')}, {report.get('verdict', '?')}, "
              f"{' '.join(layouts) or 'no layout named'}), ir check {check.get('status')}")
        for net, (percent, millivolts, text) in sorted(drops.items()):
            print(f"    {net:6} {text}")
            totals.setdefault(net, []).append((level, percent, millivolts))

    print(f"{'rail':6} {'drop %':>7} {'mV':>7}  levels")
    for net, parts in sorted(totals.items()):
        percent = sum(part[1] for part in parts)
        millivolts = sum(part[2] for part in parts)
        print(f"{net:6} {percent:7.3f} {millivolts:7.2f}  " +
              " + ".join(f"{level} {part_percent:.3f}%" for level, part_percent, _ in parts))
        if len(parts) != len(args.run):
            failures.append(f"rail {net} has a drop at {len(parts)} of {len(args.run)} levels")
        if percent > LIMIT_PCT:
            failures.append(f"rail {net}: {percent:.3f}% over both levels, over {LIMIT_PCT:.0f}%")
    print(f"each rail's worst drop at each level, added, against {LIMIT_PCT:.0f}%")
    if not totals:
        failures.append("no rail was measured")
    for failure in failures:
        print(f"FAIL {failure}")
    print("ir drop " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
