#!/usr/bin/env python3
"""Wire estimates of the flow against extracted parasitics, and the fitted RC figures."""

import argparse
import math
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
KINDS = ["signal", "clock", "leaf"]
BINS = [("short", 0.0, 10.0), ("medium", 10.0, 50.0), ("long", 50.0, math.inf)]
PATH_ENDPOINTS = 300
DELAY_FIT_LENGTH = 10.0
# resistance that the placement estimate puts between each pin and its wire
PIN_RES_OHM = 13.24
# typical input pin of the library, used only to split a net's load between wire and pins
PIN_CAP_FF = 0.6

# stock values of the platform: kohm/um and fF/um
STOCK_LAYER_RC = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}
STOCK_SIGNAL_RC = (3.23151e-02, 1.73323e-01)
# the clock tree stage estimates the tree with the M5 figures of the technology LEF
STOCK_CLOCK_RC = STOCK_LAYER_RC["M5"]


def unescape(name):
    return name.replace("\\", "")


def read_spef(path):
    # total capacitance (fF, ground and coupling) and total resistance (ohm) of each net
    nets = {}
    names = {}
    cap_scale = res_scale = 1.0
    section = None
    name = None
    cap = res = 0.0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*"):
                word = line.split()
                key = word[0]
                if key == "*C_UNIT":
                    cap_scale = float(word[1]) * {"PF": 1e3, "FF": 1.0}[word[2]]
                elif key == "*R_UNIT":
                    res_scale = float(word[1]) * {"KOHM": 1e3, "OHM": 1.0}[word[2]]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    name = word[1]
                    name = unescape(names.get(name, name))
                    cap = res = 0.0
                    section = None
                elif key == "*CAP":
                    section = "cap"
                elif key == "*RES":
                    section = "res"
                elif key == "*END":
                    nets[name] = (cap * cap_scale, res * res_scale)
                    section = None
                elif section == "map" and len(word) == 2 and key[1:].isdigit():
                    names[key] = word[1]
                elif key in ("*CONN", "*PORTS"):
                    section = None
                continue
            if section == "cap":
                word = line.split()
                if word:
                    cap += float(word[-1])
            elif section == "res":
                word = line.split()
                if word:
                    res += float(word[-1])
    return nets


def read_lengths(path):
    # total length, via count and length by layer (um)
    lengths = {}
    with open(path) as stream:
        header = stream.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        for line in stream:
            word = line.split()
            if len(word) != len(header):
                continue
            layers = {layer: float(word[columns[layer + "_wl"]]) for layer in ["M1"] + LAYERS}
            lengths[unescape(word[1])] = (float(word[2]), int(word[4]), layers)
    return lengths


def read_delays(path):
    # worst of rise and fall (ps) to each load
    delays = {}
    with open(path) as stream:
        for line in stream:
            net, load, rise, fall = line.split()
            delays.setdefault(net, {})[load] = max(float(rise), float(fall))
    return delays


def read_slacks(path):
    with open(path) as stream:
        return {word[0]: float(word[1]) for word in (line.split() for line in stream) if len(word) == 2}


def read_path_slack(path):
    with open(path) as stream:
        for line in stream:
            if line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
                return float(line.split()[0])
    return None


def read_kinds(path):
    kinds = {}
    with open(path) as stream:
        for line in stream:
            name, kind, terminals = line.split()
            kinds[unescape(name)] = (kind, int(terminals))
    return kinds


def estimate_kinds(kinds, placement_spef):
    # The placement estimate gives the clock figures to only part of the tree. The rest (leaf) gets the signal
    # figures, and is told apart by the signal resistance per fF of wire once the pin resistance is taken off
    # (the clock figures also add via stacks at the pins).
    signal = STOCK_SIGNAL_RC[0] / STOCK_SIGNAL_RC[1]
    result = {}
    for net, (kind, terminals) in kinds.items():
        if kind != "CLOCK":
            result[net] = "signal"
            continue
        cap, res = placement_spef.get(net, (0.0, 0.0))
        wire_res = (res - PIN_RES_OHM * terminals) / 1e3
        result[net] = "leaf" if cap > 0 and abs(wire_res / cap / signal - 1.0) < 0.01 else "clock"
    return result


class Session:
    def __init__(self, folder, tag):
        self.spef = read_spef(f"{folder}/{tag}.spef") if tag != "extracted" else None
        self.delays = read_delays(f"{folder}/{tag}_delays.txt")
        self.slacks = read_slacks(f"{folder}/{tag}_slacks.txt")
        self.path_slack = read_path_slack(f"{folder}/{tag}_path.rpt")


def ratio(estimate, extracted):
    return sum(estimate) / sum(extracted) if sum(extracted) > 0 else float("nan")


def bin_rows(nets, kinds, detailed, extracted_spef, extracted, estimates):
    # sums over the bin, so long nets weigh more
    rows = []
    for kind in KINDS:
        for bin_name, low, high in BINS + [("all", 0.0, math.inf)]:
            members = [net for net in nets if kinds[net] == kind and low <= detailed[net][0] < high]
            if not members:
                continue
            row = [f"{kind} {bin_name}", len(members)]
            row.append(numpy.median([detailed[net][0] for net in members]))
            for session in estimates:
                cap = ratio([session.spef[net][0] for net in members], [extracted_spef[net][0] for net in members])
                res = ratio([session.spef[net][1] for net in members], [extracted_spef[net][1] for net in members])
                estimate_delay = []
                extracted_delay = []
                for net in members:
                    for load, delay in extracted.delays.get(net, {}).items():
                        if load in session.delays.get(net, {}):
                            extracted_delay.append(delay)
                            estimate_delay.append(session.delays[net][load])
                row += [cap, res, ratio(estimate_delay, extracted_delay)]
            rows.append(row)
    return rows


def spread_rows(nets, kinds, detailed, extracted_spef, estimates):
    rows = []
    for kind in KINDS:
        members = [net for net in nets if kinds[net] == kind and detailed[net][0] >= 10.0]
        row = [kind, len(members)]
        for session in estimates:
            values = [session.spef[net][0] / extracted_spef[net][0] for net in members if extracted_spef[net][0] > 0]
            row += list(numpy.percentile(values, [10, 50, 90]))
        rows.append(row)
    return rows


def slack_spread(extracted, session, count):
    worst = sorted(extracted.slacks, key=extracted.slacks.get)[:count]
    difference = numpy.array([session.slacks[end] - extracted.slacks[end] for end in worst if end in session.slacks])
    return len(difference), numpy.mean(difference), numpy.percentile(difference, 50), numpy.percentile(difference, 95), difference.max()


def fit_through_origin(x, y):
    return float(numpy.dot(x, y) / numpy.dot(x, x))


def fit_layers(matrix, target):
    # a layer that comes out negative is dropped and the rest fitted again
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            result = numpy.zeros(matrix.shape[1])
            result[active] = solution
            return result
        active.pop(int(numpy.argmin(solution)))


def delay_scale(nets, extracted, session, wire_cap_scale, wire_res_scale):
    # A sink delay is taken as linear in the wire resistance. The wire's share of the load scales with the new
    # capacitance and the pins' share does not.
    extracted_sum = estimate_sum = 0.0
    for net in nets:
        extracted_delays = extracted.delays.get(net, {})
        estimate_delays = session.delays.get(net, {})
        loads = [load for load in extracted_delays if load in estimate_delays]
        if not loads:
            continue
        wire_cap = session.spef[net][0]
        share = wire_cap / (wire_cap + PIN_CAP_FF * len(estimate_delays))
        extracted_sum += sum(extracted_delays[load] for load in loads)
        estimate_sum += (sum(estimate_delays[load] for load in loads) * wire_res_scale[net]
                         * (share * wire_cap_scale[net] + 1.0 - share))
    return extracted_sum / estimate_sum


def fit(nets, kinds, detailed, global_lengths, extracted_spef, extracted, placement, global_route):
    values = {}
    timed = [net for net in nets if detailed[net][0] >= DELAY_FIT_LENGTH]

    # placement: the Steiner length is the estimate's capacitance over the stock per-um figure
    for key, stock in (("signal", STOCK_SIGNAL_RC), ("clock", STOCK_CLOCK_RC)):
        members = [net for net in nets if kinds[net] == key and placement.spef[net][0] > 0]
        steiner = numpy.array([placement.spef[net][0] / stock[1] for net in members])
        cap = fit_through_origin(steiner, numpy.array([extracted_spef[net][0] for net in members]))
        members = [net for net in timed if kinds[net] == key]
        res = stock[0] * delay_scale(members, extracted, placement, dict.fromkeys(members, cap / stock[1]),
                                     dict.fromkeys(members, 1.0))
        values[key] = (res, cap)

    # global route: the router's length on each layer, scaled per net so that the stock figures give back the
    # estimate's own capacitance (the estimate counts less wire than report_wire_length)
    members = [net for net in nets if net in global_lengths and global_lengths[net][0] > 0]
    raw = numpy.array([[global_lengths[net][2][layer] for layer in LAYERS] for net in members])
    stock_cap = numpy.array([STOCK_LAYER_RC[layer][1] for layer in LAYERS])
    stock_res = numpy.array([STOCK_LAYER_RC[layer][0] * 1e3 for layer in LAYERS])
    scale = numpy.array([global_route.spef[net][0] for net in members]) / (raw @ stock_cap)
    matrix = raw * scale[:, None]
    layer_cap = fit_layers(matrix, numpy.array([extracted_spef[net][0] for net in members]))

    # The shape across layers comes from the total resistance, less the estimate's own via and pin part. Total
    # resistance counts the pin stubs and via stacks of the routed net, which hardly load the path to a sink, so
    # the level is set by the sink delays.
    fixed_res = numpy.array([global_route.spef[net][1] for net in members]) - matrix @ stock_res
    layer_res = fit_layers(matrix, numpy.array([extracted_spef[net][1] for net in members]) - fixed_res)
    wire_cap_scale = dict(zip(members, (matrix @ layer_cap) / (matrix @ stock_cap)))
    wire_res_scale = dict(zip(members, (matrix @ layer_res) / (matrix @ stock_res)))
    members = [net for net in timed if net in wire_cap_scale]
    layer_res *= delay_scale(members, extracted, global_route, wire_cap_scale, wire_res_scale) / 1e3
    for index, layer in enumerate(LAYERS):
        values[layer] = (layer_res[index], layer_cap[index])
    return values


def write_tcl(path, values):
    lines = ["# written by scripts/rc_correlation.py from run 09's extraction, see runs/10_rc_correlation.rst",
             "# source after setRC.tcl and after any set_wire_rc -layer, which would replace the clock figures"]
    for layer in LAYERS:
        res, cap = values[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {res:.5E} -capacitance {cap:.5E}")
    for key in ("signal", "clock"):
        res, cap = values[key]
        lines.append(f"set_wire_rc -{key} -resistance {res:.5E} -capacitance {cap:.5E}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def print_table(title, header, rows):
    print(f"\n{title}")
    print("  ".join(f"{word:>10}" for word in header))
    for row in rows:
        cells = []
        for cell in row:
            cells.append(f"{cell:>10.3f}" if isinstance(cell, float) else f"{cell!s:>10}")
        print("  ".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stock", required=True, help="folder of the session with the platform's values")
    parser.add_argument("--extracted", required=True, help="folder of the session on the extracted SPEF")
    parser.add_argument("--spef", required=True, help="the extracted SPEF")
    parser.add_argument("--corrected", help="folder of the session with the corrected values")
    parser.add_argument("--write", help="write the fitted values to this Tcl file")
    arguments = parser.parse_args()

    terminals = read_kinds(f"{arguments.stock}/nets.txt")
    detailed = read_lengths(f"{arguments.stock}/detailed_lengths.txt")
    global_lengths = read_lengths(f"{arguments.stock}/global_lengths.txt")
    extracted_spef = read_spef(arguments.spef)
    extracted = Session(arguments.extracted, "extracted")
    sessions = {"stock": [Session(arguments.stock, tag) for tag in ("placement", "global_route")]}
    if arguments.corrected:
        sessions["corrected"] = [Session(arguments.corrected, tag) for tag in ("placement", "global_route")]

    # nets with two pins or more, present in every SPEF, with routed wire
    kinds = estimate_kinds(terminals, sessions["stock"][0].spef)
    nets = [net for net, (kind, count) in terminals.items()
            if count >= 2 and net in detailed and detailed[net][0] > 0 and net in extracted_spef
            and extracted_spef[net][0] > 0 and all(net in session.spef for group in sessions.values() for session in group)]
    print(f"nets compared: {len(nets)}")

    header = ["nets", "count", "length", "place C", "place R", "place D", "GR C", "GR R", "GR D"]
    for name, group in sessions.items():
        print_table(f"{name}: estimate / extracted", header, bin_rows(nets, kinds, detailed, extracted_spef, extracted, group))
        print_table(f"{name}: per-net C ratio, 10th/50th/90th percentile, nets of 10 um and more",
                    ["nets", "count", "place 10", "place 50", "place 90", "GR 10", "GR 50", "GR 90"],
                    spread_rows(nets, kinds, detailed, extracted_spef, group))
        rows = []
        for tag, session in zip(("placement", "global route"), group):
            rows.append([tag, *slack_spread(extracted, session, PATH_ENDPOINTS), session.path_slack])
        rows.append(["extracted", "", "", "", "", "", extracted.path_slack])
        print_table(f"{name}: setup slack estimate - extracted (ps), worst {PATH_ENDPOINTS} extracted endpoints",
                    ["estimate", "count", "mean", "median", "95th", "max", "worst path"], rows)

    values = fit(nets, kinds, detailed, global_lengths, extracted_spef, extracted, *sessions["stock"])
    print("\nfitted values (kohm/um, fF/um)")
    for key, (res, cap) in values.items():
        stock = STOCK_LAYER_RC.get(key) or {"signal": STOCK_SIGNAL_RC, "clock": STOCK_CLOCK_RC}[key]
        print(f"{key:>8}  R {res:.5E} ({res / stock[0]:.2f}x)  C {cap:.5E} ({cap / stock[1]:.2f}x)")
    if arguments.write:
        write_tcl(arguments.write, values)
    return 0


if __name__ == "__main__":
    sys.exit(main())
