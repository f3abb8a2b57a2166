#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

import numpy

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ESTIMATES = ["placement", "global_route", "extracted"]


def fail(message):
    sys.exit(f"rc_correlation: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def read_tsv(path):
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]


# SESSION
def run_session(args):
    environment = dict(os.environ)
    environment.update({
        "FLOW_DIR": os.path.join(ROOT, "flow"),
        "PLATFORM_LIB_DIR": environment.get("PLATFORM_LIB_DIR", os.path.join(ROOT, "build", "platform", "lib")),
        "DESIGN": "bagworm_spec",
        "SDC_FILE": os.path.join(ROOT, "constraints", "bagworm_spec_func.sdc"),
        "ENGINE_ABSTRACT_DIR": environment.get("ENGINE_ABSTRACT_DIR",
                                               os.path.join(ROOT, "build", "zoom_engine", "abstract")),
        "LEVEL_DIR": args.out,
        "THREADS": str(args.threads),
        "RC_ODB": args.odb,
        "RC_TRIALS": args.trials or "",
    })
    for name in ("PLATFORM_LIB_DIR", "ENGINE_ABSTRACT_DIR"):
        if not os.path.isdir(environment[name]):
            fail(f"missing {environment[name]}")
    need(os.path.join(environment["ENGINE_ABSTRACT_DIR"], "zoom_engine.lef"))
    if args.trials:
        need(args.trials)
    log = os.path.join(args.out, "session.log")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(ROOT, "scripts", "rc_correlation.tcl")]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            fail("openroad is not on PATH")
    if result.returncode != 0:
        fail(f"openroad ended with {result.returncode}, see {log}")
    with open(log) as handle:
        errors = [line for line in handle if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        fail(f"{len(errors)} errors in {log}: {errors[0].strip()}")


# SPEF
def unescape(name):
    return name.replace("\\", "")


def read_spef(path, wanted=None):
    """Per net: total capacitance (fF), resistors, node capacitances (fF) and connections."""
    names = {}
    nets = {}
    c_scale = r_scale = None
    section = None
    current = None
    with open(need(path)) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                c_scale = float(fields[1]) * {"PF": 1000.0, "FF": 1.0}[fields[2].upper()]
            elif key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1000.0}[fields[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                name = unescape(expand(fields[1], names))
                section = "net"
                current = None
                if wanted is None or name in wanted:
                    current = {"name": name, "total": float(fields[2]) * c_scale, "res": [],
                               "cap": collections.Counter(), "conn": {}}
                    nets[name] = current
            elif key == "*CONN":
                section = "conn"
            elif key == "*CAP":
                section = "cap"
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
                current = None
            elif section == "map" and key.startswith("*") and len(fields) == 2:
                names[key] = fields[1]
            elif current is None:
                continue
            elif section == "conn" and key in ("*I", "*P"):
                current["conn"][unescape(expand(fields[1], names))] = fields[2]
            elif section == "cap":
                # A coupling capacitor may name the other net's node first; it is grounded here.
                node = unescape(expand(fields[1], names))
                if len(fields) == 4 and not (node.startswith(current["name"] + ":") or node in current["conn"]):
                    node = unescape(expand(fields[2], names))
                current["cap"][node] += float(fields[-1]) * c_scale
            elif section == "res":
                current["res"].append((unescape(expand(fields[1], names)), unescape(expand(fields[2], names)),
                                       float(fields[3]) * r_scale))
    if c_scale is None or r_scale is None:
        fail(f"{path} has no unit lines")
    return nets


def expand(token, names):
    match = re.match(r"(\*\d+)(.*)", token)
    if match and match.group(1) in names:
        return names[match.group(1)] + match.group(2)
    return token


def elmore(net, driver, sinks):
    """Worst Elmore delay (ps) from the driver to a sink, over a spanning tree of the resistors."""
    neighbors = collections.defaultdict(list)
    for first, second, value in net["res"]:
        neighbors[first].append((second, value))
        neighbors[second].append((first, value))
    cap = collections.Counter(net["cap"])
    for node, pin_cap in sinks.items():
        cap[node] += pin_cap
    if driver not in neighbors:
        fail(f"driver {driver} has no resistor")
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in neighbors[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = collections.Counter()
    for node in reversed(order):
        downstream[node] += cap[node]
        if parent[node][0] is not None:
            downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node] / 1000.0
    reached = [delay[sink] for sink in sinks if sink in delay]
    return max(reached, default=0.0), len(sinks) - len(reached)


# LAYER FIT
def fit_layers(layers, extracted):
    names = sorted(name for name in layers if name in extracted)
    matrix = numpy.array([[layers[name].get(layer, 0.0) for layer in LAYERS] + [1.0] for name in names])
    length = matrix[:, :-1].sum(axis=1)
    keep = length >= 20.0
    matrix = matrix[keep]
    names = [name for name, kept in zip(names, keep) if kept]
    cap = numpy.array([extracted[name]["total"] for name in names])
    res = numpy.array([sum(value for _, _, value in extracted[name]["res"]) for name in names])
    c_fit = numpy.linalg.lstsq(matrix, cap, rcond=None)[0]
    r_fit = numpy.linalg.lstsq(matrix, res, rcond=None)[0]
    c_error = numpy.median(numpy.abs(matrix @ c_fit - cap) / cap)
    r_error = numpy.median(numpy.abs(matrix @ r_fit - res) / res)
    share = matrix[:, :-1].sum(axis=0) / matrix[:, :-1].sum()
    return len(names), dict(zip(LAYERS + ["per net"], zip(r_fit, c_fit))), r_error, c_error, dict(zip(LAYERS, share))


def single_layer(layers, extracted):
    """Median R and C per um, vias included, of nets of 30 um or more with 80% of their wire on one layer."""
    found = {}
    for layer in LAYERS:
        r_values = []
        c_values = []
        for name, lengths in layers.items():
            total = sum(lengths.values())
            if name in extracted and total >= 30.0 and lengths.get(layer, 0.0) >= 0.8 * total:
                r_values.append(sum(value for _, _, value in extracted[name]["res"]) / total)
                c_values.append(extracted[name]["total"] / total)
        found[layer] = (len(r_values), numpy.median(r_values) if r_values else float("nan"),
                        numpy.median(c_values) if c_values else float("nan"))
    return found


# The kit's values are in kohm and fF per um.
def read_set_rc(path):
    values = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (1000.0 * float(match.group(2)), float(match.group(3)))
            match = re.match(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values["signal"] = (1000.0 * float(match.group(1)), float(match.group(2)))
    if "signal" not in values or any(layer not in values for layer in LAYERS):
        fail(f"{path} lacks a layer or the signal wire RC")
    return values


def read_global_lengths(path):
    lengths = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.search(r"Net (\S+) global route wire length: ([\d.]+)um", line)
            if match:
                lengths[unescape(match.group(1))] = float(match.group(2))
    return lengths


# TABLES
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="routed top database (7_route.odb)")
    parser.add_argument("--out", required=True, help="folder for the session's files and the table")
    parser.add_argument("--reference-spef", help="SPEF that the ECO stage extracted from the same database")
    parser.add_argument("--trials", help="Tcl file that sets rc_trials for trial estimates")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--reuse", action="store_true", help="read the session's files without running it again")
    args = parser.parse_args()
    args.odb = os.path.abspath(need(args.odb))
    args.out = os.path.abspath(args.out)
    if args.trials:
        args.trials = os.path.abspath(args.trials)
    os.makedirs(args.out, exist_ok=True)
    if not args.reuse:
        run_session(args)

    # SESSION FILES
    nets = {unescape(row["net"]): row for row in read_tsv(os.path.join(args.out, "nets.tsv"))}
    layers = collections.defaultdict(dict)
    for row in read_tsv(os.path.join(args.out, "layers.tsv")):
        layers[unescape(row["net"])][row["layer"]] = float(row["length_um"])
    timing = read_tsv(os.path.join(args.out, "timing.tsv"))
    missing = {"placement", "global_route", "extracted"} - {row["estimate"] for row in timing}
    if missing:
        fail(f"no timing under {', '.join(sorted(missing))}")
    with open(need(os.path.join(args.out, "paths_extracted.tsv"))) as handle:
        paths = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if len(paths) < 20:
        fail(f"only {len(paths)} setup paths under extraction")
    pins = collections.defaultdict(list)
    for row in read_tsv(os.path.join(args.out, "sample_pins.tsv")):
        row["pin"] = unescape(row["pin"])
        pins[unescape(row["net"])].append(row)
    sample = sorted(pins)
    global_lengths = read_global_lengths(os.path.join(args.out, "sample_lengths.txt"))
    missing = [name for name in sample if name not in global_lengths]
    if missing:
        fail(f"no global route length for {len(missing)} sample nets, first {missing[0]}")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set")
    set_rc = read_set_rc(os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "setRC.tcl"))

    # PARASITICS
    extracted = read_spef(os.path.join(args.out, "extracted.spef"))
    parasitics = {"extracted": {name: extracted[name] for name in sample if name in extracted}}
    for estimate in ESTIMATES[:2]:
        parasitics[estimate] = read_spef(os.path.join(args.out, f"{estimate}.spef"), set(sample))
    lines = [f"Source database: {args.odb}", ""]

    # REFERENCE SPEF
    if args.reference_spef:
        reference = read_spef(args.reference_spef)
        common = set(reference) & set(extracted)
        worst = max(abs(reference[name]["total"] - extracted[name]["total"]) for name in common)
        resistance = max(abs(sum(value for _, _, value in reference[name]["res"])
                             - sum(value for _, _, value in extracted[name]["res"])) for name in common)
        lines += [f"Reference SPEF {args.reference_spef}: {len(reference)} nets, {len(extracted)} extracted here, "
                  f"{len(common)} in both; largest difference {worst:.4f} fF in total capacitance and "
                  f"{resistance:.4f} ohm in total resistance.", ""]

    # PER LAYER
    count, fit, r_error, c_error, share = fit_layers(layers, extracted)
    single = single_layer(layers, extracted)
    rows = []
    for layer in LAYERS:
        r_value, c_value = fit[layer]
        nets_on_layer, r_median, c_median = single[layer]
        rows.append([layer, f"{100 * share[layer]:.1f}", f"{set_rc[layer][0]:.1f}", f"{r_value:.1f}",
                     f"{r_median:.1f}", f"{set_rc[layer][1]:.3f}", f"{c_value:.3f}", f"{c_median:.3f}",
                     nets_on_layer])
    r_value, c_value = fit["per net"]
    rows.append(["per net", "", "", f"{r_value:.0f}", "", "", f"{c_value:.2f}", "", ""])
    all_r = [sum(value for _, _, value in extracted[name]["res"]) / sum(layers[name].values())
             for name in layers if name in extracted and sum(layers[name].values()) >= 20.0]
    all_c = [extracted[name]["total"] / sum(layers[name].values())
             for name in layers if name in extracted and sum(layers[name].values()) >= 20.0]
    rows.append(["signal", "", f"{set_rc['signal'][0]:.1f}", "", f"{numpy.median(all_r):.1f}",
                 f"{set_rc['signal'][1]:.3f}", "", f"{numpy.median(all_c):.3f}", len(all_r)])
    lines += [f"Per layer (R in ohm/um, C in fF/um): least-squares fit of extracted total R and C of {count} "
              "signal nets of 20 um or more against their routed length on each layer "
              f"(median error {100 * r_error:.1f}% in R, "
              f"{100 * c_error:.1f}% in C), and the median per um, vias included, of nets of 30 um or more "
              "with 80% of their wire on the layer. The per-net row is the fit's constant (ohm, fF); the "
              "signal row gives set_wire_rc -signal and the median over all nets of 20 um or more.", "",
              table(["Layer", "Wire (%)", "R kit", "R fit", "R median", "C kit", "C fit", "C median", "Nets"],
                    rows), ""]

    # SAMPLE NETS
    worst_nets = set()
    for _, _, names in paths[:20]:
        worst_nets.update(names.split())
    rows = []
    unreached_sinks = collections.Counter()
    unreached_nets = collections.Counter()
    for name in sorted(sample, key=lambda item: -sum(layers.get(item, {}).values())):
        driver = [row for row in pins[name] if row["direction"] in ("output", "input") and
                  ((row["direction"] == "output") == ("/" in row["pin"]))]
        if len(driver) != 1:
            fail(f"net {name} has {len(driver)} drivers")
        driver_node = driver[0]["pin"].replace("/", ":")
        sinks = {row["pin"].replace("/", ":"): float(row["cap_ff"]) for row in pins[name] if row is not driver[0]}
        row = [name, "w" if name in worst_nets else "", f"{float(nets[name]['hpwl_um']):.1f}",
               f"{global_lengths[name]:.1f}", f"{sum(layers.get(name, {}).values()):.1f}"]
        for estimate in ESTIMATES:
            net = parasitics[estimate].get(name)
            if net is None:
                fail(f"net {name} missing from the {estimate} parasitics")
            resistance = sum(value for _, _, value in net["res"])
            delay, unreached = elmore(net, driver_node, sinks)
            if unreached:
                unreached_sinks[estimate] += unreached
                unreached_nets[estimate] += 1
            row += [f"{resistance:.0f}", f"{net['total']:.1f}", f"{delay:.1f}" + ("*" if unreached else "")]
        rows.append(row)
    lines += ["Sample nets: the 30 longest signal nets and the nets of the 20 worst setup paths under extraction "
              "(w). Lengths in um, R in ohm, wire C in fF, Elmore delay in ps to the slowest sink with its pin "
              "capacitance.", "",
              table(["Net", "Path", "HPWL", "Global", "Routed", "R place", "C place", "D place", "R groute",
                     "C groute", "D groute", "R extr", "C extr", "D extr"], rows), ""]
    for estimate in ESTIMATES:
        if unreached_nets[estimate]:
            lines += [f"Under {estimate}, {unreached_sinks[estimate]} sinks of {unreached_nets[estimate]} "
                      "sample nets have no resistor path from the driver (*): their delay is the worst "
                      "over the sinks reached.",
                      ""]

    # TIMING
    rows = [[row["estimate"], row["setup_ps"], row["tns_ps"], row["slew_violations"], row["cap_violations"],
             unescape(row["worst_endpoint"])] for row in timing]
    lines += ["Timing at SS with one corner loaded (setup and TNS in ps, slew and load violations in pins). "
              "extracted_unread is read after extract_parasitics and before write_spef and read_spef.", "",
              table(["Parasitics", "Setup", "TNS", "Slew", "Load", "Worst endpoint"], rows), ""]
    lines += ["Worst setup paths under extraction (endpoint, slack in ps):", ""]
    lines += [f"  {endpoint} {slack}" for endpoint, slack, _ in paths[:20]]

    with open(os.path.join(args.out, "rc_correlation.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
