#!/usr/bin/env python3
import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "utilization"))
from facts import FactsError, figure, read_facts  # noqa: E402

SLVT_LIMIT_PCT = 35.0                   # the specification's, of cells
HOLD_LIMIT_PCT = 10.0                   # of cell area, exclusive


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--facts", nargs="+", required=True, help="LEVEL=FILE for each level")
    args = parser.parse_args()

    failures = []
    print(f"{'level':14} {'cells':>7} {'SLVT':>7} {'SLVT %':>7} {'area um2':>10} {'hold bufs':>9} "
          f"{'hold um2':>9} {'hold %':>7}")
    for entry in args.facts:
        level, _, path = entry.partition("=")
        try:
            figures, _ = read_facts(path)
            cells = figure(figures, "cell_count", path)
            slvt = figure(figures, "slvt_cell_count", path)
            area = figure(figures, "cell_area_um2", path)
            hold_count = figure(figures, "hold_buffer_count", path)
            hold_area = figure(figures, "hold_buffer_area_um2", path)
        except FactsError as error:
            failures.append(f"{level}: {error}")
            continue
        if cells == 0 or area == 0:
            failures.append(f"{level}: no cells in {path}")
            continue
        slvt_pct = 100.0 * slvt / cells
        hold_pct = 100.0 * hold_area / area
        print(f"{level:14} {cells:7.0f} {slvt:7.0f} {slvt_pct:7.2f} {area:10.1f} {hold_count:9.0f} "
              f"{hold_area:9.1f} {hold_pct:7.2f}")
        if slvt_pct > SLVT_LIMIT_PCT:
            failures.append(f"{level}: SLVT cells are {slvt_pct:.2f}% of cells, over {SLVT_LIMIT_PCT:.0f}%")
        if hold_pct >= HOLD_LIMIT_PCT:
            failures.append(f"{level}: hold buffers are {hold_pct:.2f}% of cell area, not under {HOLD_LIMIT_PCT:.0f}%")
    print(f"cells exclude taps, fill, decap and macros; SLVT at most {SLVT_LIMIT_PCT:.0f}% of cells, hold buffers "
          f"under {HOLD_LIMIT_PCT:.0f}% of cell area, at each level")
    for failure in failures:
        print(f"FAIL {failure}")
    print("cell mix " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
