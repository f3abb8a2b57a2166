#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import textwrap

CHECKS = pathlib.Path(__file__).resolve().parent.parent / "checks"
sys.path.insert(0, str(CHECKS / "flat_timing"))
sys.path.insert(0, str(CHECKS / "latency_budget"))
from latency_budget import flat_latency, read_budget  # noqa: E402
from sessions import SessionError, open_sessions  # noqa: E402
from tables import heading, paragraph, simple_table  # noqa: E402

TOLERANCE_PS = 25.0                     # the specification's, for the engine latency
DEF_ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
MIRRORED_SIDES = {"MY": {"east": "west", "west": "east"}, "MX": {"north": "south", "south": "north"}}


class BudgetError(Exception):
    pass


# LAYOUT
def engine_places(def_path, design):
    """Instance to (x, y, orientation) in um, from the top's DEF."""
    units = None
    places = {}
    pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(design)}\s+\+\s+(?:FIXED|PLACED)"
                         r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, x, y, orientation = match.groups()
                places[name.replace("\\", "")] = (int(x), int(y), DEF_ORIENTATIONS.get(orientation, orientation))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not places:
        raise BudgetError(f"{def_path}: no units or no placed {design}")
    return {name: (x / units, y / units, orientation) for name, (x, y, orientation) in places.items()}


def engine_pins(lef_path, design):
    """The block's size and its signal pins as (name, direction, side, position along the side)."""
    text = pathlib.Path(lef_path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\n(.*?)^END {re.escape(design)}", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise BudgetError(f"{lef_path}: no macro {design}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", macro.group(1), re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        use = re.search(r"USE (\S+) ;", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION (\S+) ;", body).group(1).lower()
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        if abs(x1 - width) < 1e-3:
            side, along = "east", (y0 + y1) / 2
        elif abs(x0) < 1e-3:
            side, along = "west", (y0 + y1) / 2
        elif abs(y1 - height) < 1e-3:
            side, along = "north", (x0 + x1) / 2
        elif abs(y0) < 1e-3:
            side, along = "south", (x0 + x1) / 2
        else:
            raise BudgetError(f"{lef_path}: pin {name} is on no edge")
        pins.append((name, direction, side, along))
    if not pins:
        raise BudgetError(f"{lef_path}: {design} has no signal pins")
    return width, height, pins


def assigned_order(pins_tcl):
    """The engine pin order that the top assigns, as its flow reads it."""
    script = "source [lindex $argv 0]; puts $engine_pin_order"
    result = subprocess.run(["tclsh", "/dev/stdin", str(pins_tcl)], input=script, capture_output=True, text=True,
                            timeout=60)
    if result.returncode != 0:
        raise BudgetError(f"{pins_tcl}: {result.stderr.strip()}")
    return [name.strip("{}") for name in result.stdout.split()]


def compress(names):
    """Runs of consecutive bits of one bus written as name[first:last]."""
    runs = []
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match and runs and runs[-1][0] == match.group(1) and runs[-1][2] == int(match.group(2)) - 1:
            runs[-1][2] = int(match.group(2))
        elif match:
            runs.append([match.group(1), int(match.group(2)), int(match.group(2))])
        else:
            runs.append([name, None, None])
    words = []
    for base, first, last in runs:
        if first is None:
            words.append(base)
        elif first == last:
            words.append(f"{base}[{first}]")
        else:
            words.append(f"{base}[{first}:{last}]")
    return words


# CONSTRAINTS
def port_delays(sdc_path):
    """Port to {(kind, min_max): value} and port to driving cell, from an SDC that write_sdc wrote."""
    delays, drivers = {}, {}
    delay = re.compile(r"^set_(input|output)_delay\s+(\S+)\s.*-(min|max)\b.*\[get_ports \{([^}]*)\}\]\s*$")
    driver = re.compile(r"^set_driving_cell\s+-lib_cell\s+(\S+)\s.*\[get_ports \{([^}]*)\}\]\s*$")
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        match = delay.match(line)
        if match:
            kind, value, min_max, ports = match.groups()
            for port in ports.split():
                delays.setdefault(port, {})[(kind, min_max)] = float(value)
            continue
        match = driver.match(line)
        if match:
            for port in match.group(2).split():
                drivers[port] = match.group(1)
    if not delays:
        raise BudgetError(f"{sdc_path}: no port delays")
    return delays, drivers


def cell_types(netlist, instances):
    """Cell of each named instance in a structural netlist."""
    wanted = {name.replace("\\", "") for name in instances}
    found = {}
    pattern = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(2) in wanted:
                found[match.group(2)] = match.group(1)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", required=True, help="folder of the slot files that the top's flow reads")
    parser.add_argument("--pins", required=True, help="the Tcl file of the engine pin order")
    parser.add_argument("--sessions", required=True, help="flat timing sessions")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corner", default="SS", help="the corner at which the budgets are stated")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-lef", required=True)
    parser.add_argument("--engine-sdc", nargs=2, action="append", required=True, metavar=("MODE", "FILE"))
    parser.add_argument("--engine-design", default="zoom_engine")
    parser.add_argument("--run", required=True, help="the run whose layout was timed")
    parser.add_argument("--output", required=True, help="folder for one file per slot")
    args = parser.parse_args()
    modes = args.modes.split()

    # INPUTS
    failures = []
    try:
        budgets = {}
        for path in sorted(pathlib.Path(args.budgets).glob("slot*.tcl")):
            budget = read_budget(path)
            budget["file"] = path
            budgets[budget["instance"]] = budget
        if not budgets:
            raise BudgetError(f"no slot files in {args.budgets}")
        places = engine_places(args.top_def, args.engine_design)
        width, height, pins = engine_pins(args.engine_lef, args.engine_design)
        order = assigned_order(args.pins)
        sdc = {mode: port_delays(path) for mode, path in args.engine_sdc}
        sessions, errors = open_sessions(args.sessions, modes, [args.corner])
        if errors:
            raise BudgetError("; ".join(errors))
    except (BudgetError, SessionError, OSError, subprocess.TimeoutExpired, AttributeError) as error:
        print(f"FAIL {error}")
        return 1
    missing_modes = [mode for mode in modes if mode not in sdc]
    if missing_modes:
        print(f"FAIL no engine SDC of {', '.join(missing_modes)}")
        return 1

    # FLAT CLOCK ARRIVALS
    flat = {}
    for session in sessions:
        try:
            tree = session.clock_tree(args.clock)
            engines = session.engines()
        except SessionError as error:
            print(f"FAIL {error}")
            return 1
        for engine in engines:
            try:
                latency, pin_arrival, driver, count, _ = flat_latency(tree, engine)
            except SessionError as error:
                print(f"FAIL {session.name}: {error}")
                return 1
            lates = [late for pin, (_, sink, _, late, _) in tree.items() if sink and pin.startswith(engine + "/")]
            flat[(session.mode, engine)] = {
                "pin": pin_arrival, "latency": latency, "mean": pin_arrival + latency,
                "spread": max(lates) - min(lates), "sinks": count, "driver": driver, "slew": tree[driver][4]}
    engines = sorted({engine for _, engine in flat}, key=lambda name: budgets.get(name, {}).get("slot", 99))
    for engine in engines:
        if engine not in budgets:
            failures.append(f"{engine} has no budget file")
        if engine not in places:
            failures.append(f"{engine} is not placed in {args.top_def}")
    for engine in budgets:
        if engine not in engines:
            failures.append(f"the flat sessions have no {engine}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    drivers = cell_types(args.top_netlist, {flat[(mode, engine)]["driver"].rpartition("/")[0]
                                            for mode in modes for engine in engines})
    pin_window = {mode: max(flat[(mode, engine)]["pin"] for engine in engines)
                  - min(flat[(mode, engine)]["pin"] for engine in engines) for mode in modes}

    # PINS
    signal_pins = sorted(pins, key=lambda pin: (pin[2], pin[3]))
    sides = {side for _, _, side, _ in pins}
    if len(sides) != 1:
        print(f"FAIL the engine's pins lie on {len(sides)} edges ({', '.join(sorted(sides))})")
        return 1
    side = sides.pop()
    lef_order = [name for name, *_ in signal_pins if name != args.clock]
    order_note = "the order that the top assigns" if lef_order == order else \
        "NOT the order that the top assigns in its engine pin file"
    clock_along = [along for name, _, _, along in pins if name == args.clock]
    if len(clock_along) != 1:
        print(f"FAIL the engine has {len(clock_along)} pins named {args.clock}")
        return 1

    out = pathlib.Path(args.output)
    out.mkdir(parents=True, exist_ok=True)
    misses = []
    for engine in engines:
        budget = budgets[engine]
        slot = budget["slot"]
        x, y, orientation = places[engine]
        top_side = MIRRORED_SIDES.get(orientation, {}).get(side, side)
        title = f"Engine budget of slot {slot} ({engine}), run {args.run}"
        text = [heading(title, "="), "",
                paragraph(f"Generated by scripts/engine_budgets.py from {budget['file'].name}, the engine's LEF "
                          f"and SDC, the top's DEF and netlist and the flat timing sessions of run {args.run}.",
                          "Do not edit."), ""]

        # OUTLINE AND PINS
        along = "south to north" if side in ("east", "west") else "west to east"
        text += [heading("Outline and pins"), "",
                 simple_table(["item", "budget", f"layout of run {args.run}"], [
                     ("outline in the top (um)", "-", f"({x:.3f}, {y:.3f}) to ({x + width:.3f}, {y + height:.3f})"),
                     ("size (um)", "-", f"{width:.3f} x {height:.3f}"),
                     ("column and row", f"{budget.get('column', '-')} {budget.get('row', '-')}", "-"),
                     ("orientation", budget.get("orientation", "-"), orientation),
                     ("pin edge", "facing the spine", f"{side} edge of the engine, {top_side} in the top")]),
                 "",
                 paragraph(f"The engine's {len(pins)} signal pins stand on its {side} edge, in {order_note}.",
                           f"The {args.clock} pin stands alone, {clock_along[0]:.3f} um from the",
                           f"{along.split()[0]} end of that edge. The others, {along} in the engine's own frame:"),
                 ""]
        text += textwrap.wrap(" ".join(compress(lef_order)), width=96, initial_indent="    ",
                              subsequent_indent="    ", break_on_hyphens=False)
        text.append("")

        # CLOCK LATENCY
        rows = []
        for mode in modes:
            values = flat[(mode, engine)]
            for item, planned, measured, kind in [
                    ("arrival at the clk pin", budget["pin_arrival_ps"], values["pin"], "match"),
                    ("engine latency, pin to registers", budget["engine_latency_ps"], values["latency"], "match"),
                    ("mean register arrival", budget["pin_arrival_ps"] + budget["engine_latency_ps"],
                     values["mean"], "match"),
                    ("spread of register arrivals", float(budget.get("engine_spread_ps", "nan")),
                     values["spread"], "limit")]:
                off = measured - planned
                met = abs(off) <= TOLERANCE_PS if kind == "match" else measured <= planned
                if not met:
                    misses.append(f"{engine} {mode}: {item} {measured:.1f} ps against {planned:.1f} ps")
                rows.append((mode, item, f"{planned:.1f}", f"{measured:.1f}", f"{off:+.1f}", "yes" if met else "NO"))
        driver_pin = flat[(modes[0], engine)]["driver"]
        driver_cell = drivers.get(driver_pin.rpartition("/")[0], "not found in the netlist")
        engine_driver = ", ".join(f"{sdc[mode][1].get(args.clock, 'none')} ({mode})" for mode in modes)
        text += [heading("Clock latency"), "",
                 paragraph(f"Late rising arrivals at {args.corner} in ps, counted from the top's {args.clock}",
                           "port. The budget is the one that the top's clock tree was built to. The flat values",
                           f"come from the final netlists and SPEF of both levels of run {args.run}. The arrival",
                           f"at the {args.clock} pin is taken at the output of the top's driver of the pin, and the",
                           "engine latency runs from there to the mean of the engine's",
                           f"{flat[(modes[0], engine)]['sinks']} flop and SRAM clock pins. The last column says",
                           f"whether the flat value lies within {TOLERANCE_PS:.0f} ps of its budget, or for the",
                           "spread, within its limit."), "",
                 simple_table(["mode", "item", "budget", "flat", "difference", "met"], rows), "",
                 simple_table(["item", "budget", f"run {args.run}"], [
                     ("driver of the clk pin", budget.get("pin_driver", "-"), f"{driver_cell} ({driver_pin})"),
                     ("driver in the engine's SDC", budget.get("pin_driver", "-"), engine_driver),
                     ("slew at the driver's output (ps)", "-", f"{flat[(modes[0], engine)]['slew']:.1f}"),
                     ("window of the eight pin arrivals (ps)", budget.get("pin_arrival_window_ps", "-"),
                      ", ".join(f"{pin_window[mode]:.1f} ({mode})" for mode in modes))]), ""]

        # PORT BUDGETS
        shares = dict(zip(*[iter(budget.get("engine_share_ps", "").split())] * 2))
        outside = dict(zip(*[iter(budget.get("outside_ps", "").split())] * 2))
        rows = []
        for direction, patterns in (("input", budget.get("inputs", "").split()),
                                    ("output", budget.get("outputs", "").split())):
            for pattern in patterns:
                regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"$")
                row = [pattern, direction, 0]
                for mode in modes:
                    delays = sdc[mode][0]
                    matched = [port for port in delays if regex.match(port)]
                    row[2] = max(row[2], len(matched))
                    for min_max in ("max", "min"):
                        values = sorted({delays[port].get((direction, min_max)) for port in matched},
                                        key=lambda value: (value is None, value))
                        row.append(" / ".join("none" if value is None else f"{value:.1f}" for value in values)
                                   or "no port")
                        expected = float(outside.get(mode, "nan")) if min_max == "max" else \
                            (float(budget.get("input_minimum_ps", "nan")) if direction == "input" else 0.0)
                        if values != [expected]:
                            misses.append(f"{engine} {mode}: {direction} delay -{min_max} of {pattern} is {row[-1]} "
                                          f"in the engine's SDC, against a budget of {expected:.1f}")
                rows.append(row)
        header = ["ports", "direction", "pins"] + [f"{mode} {min_max}" for mode in modes for min_max in ("max", "min")]
        text += [heading("Port budgets"), "",
                 paragraph("Every port is registered on both sides of the boundary. The engine owns",
                           " and ".join(f"{shares.get(mode, '?')} ps in {mode}" for mode in modes),
                           "of each boundary path and the top the rest,",
                           " and ".join(f"{outside.get(mode, '?')} ps in {mode}" for mode in modes) + ".",
                           "Both shares count from the mean clock arrival at the port registers. The top",
                           f"delivers every input at least {budget.get('input_minimum_ps', '?')} ps after that",
                           "arrival, and an output may change 0 ps after it. The table gives the delays in the",
                           "engine's SDC of each mode (ps, outside the engine), which must equal these figures."),
                 "",
                 simple_table(header, rows), ""]
        (out / f"slot{slot}.rst").write_text("\n".join(text))

    print(f"wrote {len(engines)} budget tables into {out}")
    for miss in misses[:20]:
        print(f"OFF BUDGET {miss}")
    if len(misses) > 20:
        print(f"OFF BUDGET and {len(misses) - 20} more, in the tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
