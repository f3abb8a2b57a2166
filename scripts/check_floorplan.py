#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import pathlib
import re
import sys

# The specification's targets and the plan's floorplan, per level.
TARGETS = {
    "zoom_engine": {
        "utilization_pct": 53.0,
        "predicted_window_pct": 2.0,
        "max_routing_layer": "M6",
        "pin_edge": "east",
        "pin_layers": {"M6"},
        "supply_pin_layers": {"M5", "M6"},
        "macro_order": ["u_pp0", "u_pp1", "u_ct", "u_gain", "u_acc"],
        "macro_orient": {"u_pp0": "MY", "u_pp1": "R0", "u_ct": "MY", "u_gain": "MY", "u_acc": "R0"},
        "macro_halo_um": 1.0,
        "chains": 8,
        "balanced_chains": 8,
    },
    "bagworm_spec": {
        "max_routing_layer": "M7",
        "pin_edge": "south",
        "pin_layers": {"M5", "M7"},
        "macro_orient": {f"u_engine{k}": "R0" if k < 4 else "MY" for k in range(8)},
        "chains": 9,
        "balanced_chains": 8,                  # chain 8 holds the fabric clock's flops
        "chains_through_engines": 8,
        "engines": 8,
    },
}
ROTATED = {"R90", "R270", "MXR90", "MYR90"}
REPORTS = ["floorplan_sizing.txt", "place_timing.txt", "place_cells.txt", "checks.txt", "floorplan_facts.json"]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = float(parts[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the level's report folder")
    parser.add_argument("--facts", help="facts file, default: floorplan_facts.json in the reports")
    args = parser.parse_args()

    reports = pathlib.Path(args.reports)
    failures = []
    for name in REPORTS:
        if not (reports / name).is_file() and not (name == "floorplan_facts.json" and args.facts):
            failures.append(f"report {name} is missing")
    facts_path = pathlib.Path(args.facts) if args.facts else reports / "floorplan_facts.json"
    if not facts_path.is_file():
        print("\n".join(f"FAIL {f}" for f in failures + [f"no facts file {facts_path}"]))
        return 1
    facts = json.loads(facts_path.read_text())
    design = facts["design"]
    if design not in TARGETS:
        print(f"FAIL no targets for {design}")
        return 1
    target = TARGETS[design]
    die = facts["die"]
    core = facts["core"]

    # UTILIZATION
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 100.0 * (facts["cell_area_um2"] + facts["macro_area_um2"] + facts["tap_area_um2"]) / core_area
    print(f"placed utilization {placed:.1f}%")
    if "utilization_pct" in target:
        if placed > target["utilization_pct"]:
            failures.append(f"placed utilization {placed:.1f}% is over the final target {target['utilization_pct']}%")
        sizing = reports / "floorplan_sizing.txt"
        if sizing.is_file():
            predicted = read_figures(sizing).get("predicted_final_utilization_pct")
            if predicted is None:
                failures.append("floorplan_sizing.txt has no predicted_final_utilization_pct")
            else:
                print(f"predicted final utilization {predicted:.1f}%")
                if abs(predicted - target["utilization_pct"]) > target["predicted_window_pct"]:
                    failures.append(f"predicted final utilization {predicted:.1f}% is more than "
                                    f"{target['predicted_window_pct']} points from {target['utilization_pct']}%")

    # ROUTING LAYERS
    low, high = facts["routing_layers"]
    if LAYER_ORDER.index(high) > LAYER_ORDER.index(target["max_routing_layer"]):
        failures.append(f"routing reaches {high}, above {target['max_routing_layer']}")

    # MACROS
    macros = {m["name"].split(".")[0]: m for m in facts["macros"]}
    for name, macro in macros.items():
        if macro["orient"] in ROTATED:
            failures.append(f"macro {name} is rotated ({macro['orient']})")
        if macro["status"] not in ("FIRM", "LOCKED"):
            failures.append(f"macro {name} is not fixed ({macro['status']})")
        expected = target.get("macro_orient", {}).get(name)
        if expected and macro["orient"] != expected:
            failures.append(f"macro {name} faces {macro['orient']}, the plan gives {expected}")
        clearance = facts["macro_clearance_um"].get(macro["name"])
        if "macro_halo_um" in target and clearance is not None and clearance < target["macro_halo_um"] - 1e-3:
            failures.append(f"a cell stands {clearance:.2f} um from macro {name}, inside its keep-out")
    order = target.get("macro_order")
    if order:
        missing = [name for name in order if name not in macros]
        if missing:
            failures.append(f"macros missing: {' '.join(missing)}")
        else:
            xs = [macros[name]["box"][0] for name in order]
            if xs != sorted(xs):
                failures.append(f"macros do not stand west to east as {' '.join(order)}")
            height = {(macros[name]["box"][1], macros[name]["box"][3]) for name in order if name != "u_gain"}
            if len(height) != 1:
                failures.append("the large macros do not share one row")

    if "engines" in target:
        slots = [macros.get(f"u_engine{k}") for k in range(target["engines"])]
        if None in slots:
            failures.append("an engine slot is empty")
        else:
            half = target["engines"] // 2
            west, east = slots[:half], slots[half:]
            if max(m["box"][2] for m in west) > min(m["box"][0] for m in east):
                failures.append("the west column of engines overlaps the east one")
            for column in (west, east):
                ys = [m["box"][1] for m in column]
                if ys != sorted(ys):
                    failures.append("engine slots do not run south to north")

    # PINS
    edge = target["pin_edge"]
    tolerance = 1e-3
    for pin in facts["pins"]:
        x0, y0, x1, y1 = pin["box"]
        on_edge = {"east": abs(x1 - die[2]) < tolerance, "west": abs(x0 - die[0]) < tolerance,
                   "south": abs(y0 - die[1]) < tolerance, "north": abs(y1 - die[3]) < tolerance}[edge]
        if not on_edge:
            failures.append(f"pin {pin['name']} is not on the {edge} edge")
        if pin["layer"] not in target["pin_layers"]:
            failures.append(f"pin {pin['name']} is on {pin['layer']}")
    if facts.get("pin_edge") != edge:
        failures.append(f"the flow puts the pins on the {facts.get('pin_edge')} edge, the plan on the {edge}")
    axis = 1 if edge in ("east", "west") else 0
    position = {pin["name"]: (pin["box"][axis] + pin["box"][axis + 2]) / 2 for pin in facts["pins"]}
    order = facts.get("pin_order", [])
    if not order:
        failures.append("the flow gives no pin order")
    missing = [name for name in order if name not in position]
    if missing:
        failures.append(f"{len(missing)} pins of the order are not placed, first {missing[0]}")
    else:
        steps = [position[b] - position[a] for a, b in zip(order, order[1:])]
        if any(step <= 0 for step in steps):
            failures.append("pins do not follow the assigned order")
    if "supply_pin_layers" in target and set(facts["supply_pin_layers"]) != target["supply_pin_layers"]:
        failures.append(f"supply pins on {facts['supply_pin_layers']}, not {sorted(target['supply_pin_layers'])}")

    # SCAN
    chains = facts["chains"]
    stitched = [c for c in chains if c["flops"]]
    if stitched:
        if len(stitched) != target["chains"]:
            failures.append(f"{len(stitched)} chains, the plan gives {target['chains']}")
        lengths = [len(c["flops"]) for c in stitched]
        print(f"chains {len(stitched)}, lengths {min(lengths)} to {max(lengths)}")
        balanced = [len(c["flops"]) for c in stitched if c["index"] < target["balanced_chains"]]
        if max(balanced) - min(balanced) > 1:
            failures.append(f"chains are unbalanced ({min(balanced)} to {max(balanced)} flops)")
        for chain in stitched:
            if chain["end"] != f"scan_out[{chain['index']}]":
                failures.append(f"chain {chain['index']} ends at '{chain['end']}', not scan_out[{chain['index']}]")
            if re.search(r"\.meta_reg$", chain["flops"][-1]):
                failures.append(f"chain {chain['index']} ends on a synchronizer's first stage")
        if "engines" in target:
            through = [c for c in stitched if len(c.get("blocks", [])) == target["engines"]]
            if len(through) != target["chains_through_engines"]:
                failures.append(f"{len(through)} chains pass all {target['engines']} engines, "
                                f"the plan gives {target['chains_through_engines']}")
        if sum(lengths) != facts["scan_flops"]:
            failures.append(f"chains hold {sum(lengths)} of {facts['scan_flops']} scan flops")
    else:
        print("chains not stitched")

    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
