#!/usr/bin/env python3
import argparse
import sys

from facts import FactsError, figure, read_facts

UTILIZATION_PCT = 53.0                  # the specification's
UTILIZATION_WINDOW_PCT = 0.5            # 52.5 to 53.5% is taken as 53%
CHANNEL_LIMIT_UM = 12.0


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(engines):
    """The gap from each engine to its nearest neighbour on its east and on its north."""
    gaps = []
    for name, _, x0, y0, x1, y1 in engines:
        east = [(other_x0 - x1, other) for other, _, other_x0, other_y0, _, other_y1 in engines
                if other != name and other_x0 >= x0 + 1e-3 and overlap(y0, y1, other_y0, other_y1) > 0]
        north = [(other_y0 - y1, other) for other, _, other_x0, other_y0, other_x1, _ in engines
                 if other != name and other_y0 >= y0 + 1e-3 and overlap(x0, x1, other_x0, other_x1) > 0]
        for direction, found in (("east", east), ("north", north)):
            if found:
                gap, other = min(found)
                gaps.append((name, direction, other, gap))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-facts", required=True)
    parser.add_argument("--top-facts", required=True)
    parser.add_argument("--engine-design", default="zoom_engine")
    parser.add_argument("--engines", type=int, default=8)
    args = parser.parse_args()

    failures = []

    # ENGINE UTILIZATION
    try:
        figures, _ = read_facts(args.engine_facts)
        used = sum(figure(figures, key, args.engine_facts) for key in ("cell_area_um2", "tap_area_um2", "macro_area_um2"))
        core = figure(figures, "core_area_um2", args.engine_facts)
        utilization = 100.0 * used / core
        print(f"engine: cells {figures['cell_area_um2']:.1f} um2, taps {figures['tap_area_um2']:.1f} um2, "
              f"macros {figures['macro_area_um2']:.1f} um2 over a core of {core:.1f} um2: {utilization:.2f}%")
        low, high = UTILIZATION_PCT - UTILIZATION_WINDOW_PCT, UTILIZATION_PCT + UTILIZATION_WINDOW_PCT
        if low <= utilization <= high:
            print(f"engine utilization {utilization:.2f}% lies in {low} to {high}%, which is taken as meeting "
                  f"the {UTILIZATION_PCT:.0f}% target")
        else:
            failures.append(f"engine utilization {utilization:.2f}% lies outside {low} to {high}%")
    except FactsError as error:
        failures.append(str(error))

    # CHANNELS
    try:
        _, macros = read_facts(args.top_facts)
        engines = [macro for macro in macros if macro[1] == args.engine_design]
        if len(engines) != args.engines:
            failures.append(f"{len(engines)} instances of {args.engine_design} in the top, not {args.engines}")
        gaps = channels(engines)
        if len(engines) > 1 and not gaps:
            failures.append("no two engines are neighbours")
        print(f"{'engine':12} {'side':6} {'neighbour':12} {'gap um':>7}")
        for name, direction, other, gap in sorted(gaps):
            print(f"{name:12} {direction:6} {other:12} {gap:7.3f}")
            if gap > CHANNEL_LIMIT_UM + 1e-6:
                failures.append(f"the channel from {name} to {other} ({direction}) is {gap:.3f} um, over "
                                f"{CHANNEL_LIMIT_UM:.0f} um")
            if gap < 0:
                failures.append(f"{name} overlaps {other}")
        if gaps:
            print(f"widest channel {max(gap for *_, gap in gaps):.3f} um (limit {CHANNEL_LIMIT_UM:.0f} um)")
    except FactsError as error:
        failures.append(str(error))

    for failure in failures:
        print(f"FAIL {failure}")
    print("utilization and channels " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
