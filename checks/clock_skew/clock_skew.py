#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flat_timing"))
from sessions import SessionError, open_sessions  # noqa: E402

SKEW_LIMIT_PS = 100.0                   # the specification's, at SS
INSERTION_LIMIT_PS = 595.0
JUDGED_CORNER = "SS"


def variation_skew(tree):
    """The largest late arrival at one sink less the earliest at another, less the
    variation on the pins that both paths share (late less early at their last common pin),
    with the pair that gives it."""
    children = {}
    for pin, (parent, *_rest) in tree.items():
        if parent != "-":
            if parent not in tree:
                raise SessionError(f"the clock tree names {parent}, the driver of {pin}, without its own row")
            children.setdefault(parent, []).append(pin)
    roots = [pin for pin, (parent, *_rest) in tree.items() if parent == "-"]

    # Latest late and earliest early sink below each pin, in post-order.
    latest, earliest = {}, {}
    best = (float("-inf"), None, None)
    order = []
    stack = list(roots)
    while stack:
        pin = stack.pop()
        order.append(pin)
        stack.extend(children.get(pin, []))
    for pin in reversed(order):
        _, sink, early, late, _ = tree[pin]
        sink = sink and math.isfinite(early) and math.isfinite(late)
        # Each candidate is (arrival, sink, branch below this pin).
        candidates_late = [(*latest[child], child) for child in children.get(pin, []) if child in latest]
        candidates_early = [(*earliest[child], child) for child in children.get(pin, []) if child in earliest]
        if sink:
            candidates_late.append((late, pin, pin))
            candidates_early.append((early, pin, pin))
        if not candidates_late:
            continue
        # Pairs whose last common pin is this one come from different branches.
        credit = late - early
        ranked_late = sorted(candidates_late, reverse=True)[:2]
        ranked_early = sorted(candidates_early)[:2]
        for late_arrival, late_sink, late_branch in ranked_late:
            for early_arrival, early_sink, early_branch in ranked_early:
                if late_branch != early_branch and late_arrival - early_arrival - credit > best[0]:
                    best = (late_arrival - early_arrival - credit, late_sink, early_sink)
        latest[pin] = ranked_late[0][:2]
        earliest[pin] = ranked_early[0][:2]
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    sessions, failures = open_sessions(args.sessions, args.modes.split(), args.corners.split())
    rows = []
    for session in sessions:
        try:
            tree = session.clock_tree(args.clock)
            sinks = [sink for sink in session.sinks() if args.clock in sink[1]]
        except SessionError as error:
            failures.append(str(error))
            continue
        if not sinks:
            failures.append(f"{session.name}: no register or SRAM clock pin on {args.clock}")
            continue
        missing = [pin for pin, *_ in sinks if pin not in tree or not tree[pin][1]]
        if missing:
            failures.append(f"{session.name}: {len(missing)} sinks of {args.clock} are not on its traced tree, "
                            f"first {missing[0]}")
            continue
        unclocked = [pin for pin, _, early, late in sinks if not (math.isfinite(early) and math.isfinite(late))]
        if unclocked:
            failures.append(f"{session.name}: {len(unclocked)} sinks of {args.clock} have no clock arrival, "
                            f"first {unclocked[0]}")
            sinks = [sink for sink in sinks if math.isfinite(sink[2]) and math.isfinite(sink[3])]
            if not sinks:
                continue
        lates = [late for _, _, _, late in sinks]
        insertion = max(lates)
        spread = insertion - min(lates)
        try:
            skew, late_pin, early_pin = variation_skew({pin: row for pin, row in tree.items()})
        except SessionError as error:
            failures.append(f"{session.name}: {error}")
            continue
        rows.append((session, len(sinks), insertion, min(lates), spread, skew, late_pin, early_pin))
        if session.corner == JUDGED_CORNER:
            if skew > SKEW_LIMIT_PS:
                failures.append(f"{session.name}: skew {skew:.1f} ps is over {SKEW_LIMIT_PS:.0f} ps "
                                f"(late {late_pin}, early {early_pin})")
            if insertion > INSERTION_LIMIT_PS:
                failures.append(f"{session.name}: insertion delay {insertion:.1f} ps is over "
                                f"{INSERTION_LIMIT_PS:.0f} ps")

    print(f"clock {args.clock}: flops and SRAM clock pins of both levels, rising edge, propagated, in ps")
    print(f"{'mode':6} {'corner':6} {'sinks':>7} {'latest':>8} {'earliest':>9} {'spread':>7} {'skew':>7}")
    for session, count, insertion, first, spread, skew, late_pin, early_pin in rows:
        print(f"{session.mode:6} {session.corner:6} {count:7d} {insertion:8.1f} {first:9.1f} {spread:7.1f} {skew:7.1f}")
    for session, count, insertion, first, spread, skew, late_pin, early_pin in rows:
        print(f"{session.name}: skew between {late_pin} (late) and {early_pin} (early)")
    print(f"latest is the insertion delay (limit {INSERTION_LIMIT_PS:.0f}), spread the range of late arrivals, "
          f"skew the latest late less the earliest early arrival less the shared path's variation "
          f"(limit {SKEW_LIMIT_PS:.0f}); judged at {JUDGED_CORNER}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("clock skew " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
