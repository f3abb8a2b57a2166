#!/usr/bin/env python3
import argparse
import math
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flat_timing"))
from sessions import SessionError, open_sessions  # noqa: E402

TOLERANCE_PS = 25.0                     # the specification's
JUDGED_CORNER = "SS"


def read_budget(path):
    """The budget dictionary of one slot, as the top's flow reads it."""
    script = "set budget [dict create]; source [lindex $argv 0]; " \
             "dict for {key value} $budget {puts [list $key $value]}"
    result = subprocess.run(["tclsh", "/dev/stdin", str(path)], input=script, capture_output=True, text=True,
                            timeout=60)
    if result.returncode != 0:
        raise SessionError(f"{path}: tclsh could not read it: {result.stderr.strip()}")
    budget = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        budget[key] = value.strip("{}")
    for key in ("slot", "instance", "engine_latency_ps"):
        if key not in budget:
            raise SessionError(f"{path}: the budget has no {key}")
    try:
        budget["slot"] = int(budget["slot"])
        budget["engine_latency_ps"] = float(budget["engine_latency_ps"])
        budget["pin_arrival_ps"] = float(budget.get("pin_arrival_ps", "nan"))
    except ValueError as error:
        raise SessionError(f"{path}: {error}")
    return budget


def flat_latency(tree, engine):
    """Mean late arrival at the engine's sinks less the late arrival at the top's driver of its
    clock pin, with that arrival and the driver."""
    prefix = engine + "/"
    sinks = [late for pin, (_, sink, _, late, _) in tree.items() if sink and pin.startswith(prefix)]
    drivers = {parent for pin, (parent, *_rest) in tree.items()
               if pin.startswith(prefix) and not parent.startswith(prefix)}
    if not sinks:
        raise SessionError(f"no clock sink inside {engine}")
    unclocked = sum(1 for late in sinks if not math.isfinite(late))
    if unclocked:
        raise SessionError(f"{unclocked} clock sinks inside {engine} have no clock arrival")
    if len(drivers) != 1:
        raise SessionError(f"{engine}'s clock enters from {len(drivers)} drivers ({' '.join(sorted(drivers))})")
    driver = drivers.pop()
    pin_arrival = tree[driver][3]
    mean = sum(sinks) / len(sinks)
    # The same latency counted from the driver's input, as the engine's own constraints
    # count it from their driving cell's input.
    driver_input = tree[driver][0]
    buffered = mean - tree[driver_input][3] if driver_input in tree else float("nan")
    return mean - pin_arrival, pin_arrival, driver, len(sinks), buffered


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--budgets", required=True, help="folder of per-slot budget files")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    # BUDGETS
    failures = []
    budgets = {}
    folder = pathlib.Path(args.budgets)
    files = sorted(folder.glob("*.tcl")) if folder.is_dir() else []
    if not files:
        failures.append(f"no budget files in {folder}")
    for path in files:
        try:
            budget = read_budget(path)
            if budget["instance"] in budgets:
                raise SessionError(f"{path}: a second budget of {budget['instance']}")
            budgets[budget["instance"]] = budget
        except (SessionError, OSError, subprocess.TimeoutExpired) as error:
            failures.append(str(error))

    # FLAT LATENCIES
    sessions, errors = open_sessions(args.sessions, args.modes.split(), args.corners.split())
    failures += errors
    rows = []
    for session in sessions:
        try:
            engines = session.engines()
            tree = session.clock_tree(args.clock)
        except SessionError as error:
            failures.append(str(error))
            continue
        for engine in engines:
            try:
                latency, pin_arrival, driver, count, buffered = flat_latency(tree, engine)
            except SessionError as error:
                failures.append(f"{session.name}: {error}")
                continue
            budget = budgets.get(engine)
            rows.append((session, engine, count, pin_arrival, latency, buffered, budget))
            if budget is None:
                failures.append(f"{session.name}: no budget for {engine}")
                continue
            off = latency - budget["engine_latency_ps"]
            if session.corner == JUDGED_CORNER and abs(off) > TOLERANCE_PS:
                failures.append(f"{session.name}: {engine} has {latency:.1f} ps flat against a budget of "
                                f"{budget['engine_latency_ps']:.1f} ps ({off:+.1f})")
        extra = sorted(set(budgets) - set(engines))
        if extra:
            failures.append(f"{session.name}: budgets of {' '.join(extra)}, which the netlist does not have")

    print(f"clock {args.clock}: late rising arrival at the top's driver of each engine's clock pin, and the "
          f"engine's latency from there to the mean of its flops and SRAM clock pins, in ps")
    print(f"{'mode':6} {'corner':6} {'engine':12} {'sinks':>6} {'pin':>7} {'budget':>7} {'latency':>8} "
          f"{'budget':>7} {'off':>7} {'+driver':>8}")
    for session, engine, count, pin_arrival, latency, buffered, budget in rows:
        pin_budget = budget["pin_arrival_ps"] if budget else float("nan")
        latency_budget = budget["engine_latency_ps"] if budget else float("nan")
        print(f"{session.mode:6} {session.corner:6} {engine:12} {count:6d} {pin_arrival:7.1f} {pin_budget:7.1f} "
              f"{latency:8.1f} {latency_budget:7.1f} {latency - latency_budget:+7.1f} {buffered:8.1f}")
    print(f"the engine latency is judged at {JUDGED_CORNER} within {TOLERANCE_PS:.0f} ps of its budget "
          f"(engine_latency_ps in {folder}); the pin arrival is shown beside its budget, not judged; +driver is "
          f"the latency counted from the input of the top's driver, not judged")
    for failure in failures:
        print(f"FAIL {failure}")
    print("latency budget " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
