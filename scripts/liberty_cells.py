#!/usr/bin/env python3
"""Verilog models with specify blocks for the kit cells that a netlist uses"""
import argparse
import gzip
import os
import re
import sys
from pathlib import Path

LIBRARIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
THRESHOLDS = ("L", "R", "SL")
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,\n]|[^\s{}();:,"\\]+', re.DOTALL)
WORD = re.compile(r"[A-Za-z_]\w*")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse(text):
    # a simple attribute ends at its semicolon or, in some of the kit's files, at the end of its line
    tokens = TOKEN.findall(re.sub(r"\\\s*\n", " ", text))
    position = 0

    def skip_lines():
        nonlocal position
        while tokens[position] == "\n":
            position += 1

    def group_body(group):
        nonlocal position
        skip_lines()
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                end = position + 1
                while tokens[end] not in (";", "\n"):
                    end += 1
                group.attributes[name] = unquote(" ".join(tokens[position + 1:end]))
                position = end + 1
                skip_lines()
                continue
            if tokens[position] != "(":
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
            end = tokens.index(")", position)
            arguments = [unquote(token) for token in tokens[position + 1:end] if token not in (",", "\n")]
            position = end + 1
            skip_lines()
            if tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                group_body(child)
                group.groups.append(child)
            elif tokens[position] == ";":
                position += 1
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
            skip_lines()
        position += 1

    if tokens[1] != "(" or tokens[3] != ")" or tokens[4] != "{":
        raise ValueError("not a cell group")
    cell = Group(tokens[0], [unquote(tokens[2])])
    position = 5
    group_body(cell)
    return cell


def cell_texts(path, wanted):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth = 0
        for index in range(text.index("{", match.start()), len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found[name] = text[match.start():index + 1].strip()
                    break
    return found


def expression(function, names):
    if "'" in function:
        raise ValueError(f"postfix negation in {function}")
    verilog = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"\w\s+\w", verilog):
        raise ValueError(f"implicit AND in {function}")
    for word in WORD.findall(verilog):
        if word not in names:
            raise ValueError(f"unknown name {word} in {function}")
    return verilog


def clock_edge(clock):
    clock = clock.strip()
    match = re.fullmatch(r"!\s*\(?\s*(\w+)\s*\)?|\(?\s*(\w+)\s*\)?", clock)
    if not match:
        raise ValueError(f"clock {clock} is not a single pin")
    return ("negedge", match.group(1)) if match.group(1) else ("posedge", match.group(2))


def power_up(state):
    # silicon starts every storage cell at 0 or 1, while four-state simulation cannot clear a flop whose reset
    # reaches it only through logic that also reads its own output (q & ~q stays x). netlist runs can start each
    # cell at a random value instead.
    return ["`ifdef POWER_UP_STATE", f"  initial {state} = $urandom;", "`endif"]


def cell_model(cell, with_checks):
    name = cell.arguments[0]
    pins = [pin for pin in cell.children("pin") if pin.attributes.get("direction") in ("input", "output")]
    if cell.children("bus") or cell.children("bundle"):
        raise ValueError(f"{name} has buses")
    inputs = [pin.arguments[0] for pin in pins if pin.attributes["direction"] == "input"]
    outputs = [pin.arguments[0] for pin in pins if pin.attributes["direction"] == "output"]
    lines = [f"module {name} ({', '.join(pin.arguments[0] for pin in pins)});"]
    lines += [f"  input {pin};" for pin in inputs]
    lines += [f"  output {pin};" for pin in outputs]
    if not outputs:
        raise ValueError(f"{name} has no output pin")
    names = set(inputs) | set(outputs)
    data_source = {}

    # clock gate
    if "clock_gating_integrated_cell" in cell.attributes:
        kind = cell.attributes["clock_gating_integrated_cell"]
        if kind != "latch_posedge_precontrol" and kind != "latch_posedge":
            raise ValueError(f"{name}: clock gate {kind} not handled")
        clock = next(pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_clock_pin") == "true")
        enables = [pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_enable_pin") == "true"
                   or pin.attributes.get("clock_gate_test_pin") == "true"]
        gated = next(pin.arguments[0] for pin in pins if pin.attributes.get("clock_gate_out_pin") == "true")
        lines.append("  reg enable_latch;")
        lines += power_up("enable_latch")
        lines.append(f"  always @({clock} or {' or '.join(enables)}) if (!{clock}) enable_latch <= {' | '.join(enables)};")
        lines.append(f"  assign {gated} = {clock} & enable_latch;")

    # flops and latches
    for storage in cell.children("ff") + cell.children("latch"):
        state, inverted = storage.arguments
        values = storage.attributes
        names |= {state, inverted}
        lines.append(f"  reg {state};")
        lines += power_up(state)
        functions = " ".join(pin.attributes.get("function", "") for pin in pins)
        if inverted in WORD.findall(functions):
            lines.append(f"  wire {inverted} = ~{state};")
        controls = []
        for control, level in (("clear", "1'b0"), ("preset", "1'b1")):
            if control in values:
                lines.append(f"  wire {control} = {expression(values[control], names)};")
                controls.append((control, level))
        if storage.kind == "ff":
            edge, clock = clock_edge(values["clocked_on"])
            sensitivity = [f"{edge} {clock}"] + [f"posedge {control}" for control, _ in controls]
            update = f"{state} <= {expression(values['next_state'], names)};"
            data_source[clock] = next(word for word in WORD.findall(values["next_state"]) if word in inputs)
            for control, level in reversed(controls):
                update = f"if ({control}) {state} <= {level}; else {update}"
            lines.append(f"  always @({' or '.join(sensitivity)}) {update}")
        else:
            enable = expression(values["enable"], names)
            data = expression(values["data_in"], names)
            update = f"if ({enable}) {state} <= {data};"
            for control, level in reversed(controls):
                update = f"if ({control}) {state} <= {level}; else {update}"
            listed = sorted(set(WORD.findall(enable + " " + data)) | {control for control, _ in controls})
            lines.append(f"  always @({' or '.join(listed)}) {update}")

    for pin in pins:
        if pin.attributes["direction"] == "output" and "function" in pin.attributes:
            lines.append(f"  assign {pin.arguments[0]} = {expression(pin.attributes['function'], names)};")
        elif pin.attributes["direction"] == "output" and "clock_gating_integrated_cell" not in cell.attributes:
            raise ValueError(f"{name}: output {pin.arguments[0]} has no function")

    # timing arcs and checks
    paths = []
    checks = []
    for pin in pins:
        target = pin.arguments[0]
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            for related in timing.attributes.get("related_pin", "").split():
                if kind.startswith("combinational") or kind in ("three_state_enable", "three_state_disable"):
                    path = f"    ({related} => {target}) = (0, 0);"
                elif kind in ("rising_edge", "falling_edge"):
                    edge = "posedge" if kind == "rising_edge" else "negedge"
                    path = f"    ({edge} {related} => ({target} : {data_source.get(related, related)})) = (0, 0);"
                elif kind in ("clear", "preset"):
                    path = f"    ({related} => {target}) = (0, 0);"
                elif kind.startswith(("setup_", "hold_")):
                    edge = "posedge" if kind.endswith("rising") else "negedge"
                    check = f"    $setuphold({edge} {related}, {target}, 0, 0);"
                    path = None
                elif kind.startswith(("recovery_", "removal_")):
                    edge = "posedge" if kind.endswith("rising") else "negedge"
                    check = f"    $recrem({edge} {related}, {target}, 0, 0);"
                    path = None
                elif kind == "min_pulse_width":
                    path = None
                    check = None
                    for edge in ("posedge", "negedge"):
                        width = f"    $width({edge} {target}, 0);"
                        if width not in checks:
                            checks.append(width)
                elif kind.startswith("non_seq_"):
                    path = None
                    check = None
                else:
                    raise ValueError(f"{name}: timing type {kind} not handled")
                if path and path not in paths:
                    paths.append(path)
                if path is None and check and check not in checks:
                    checks.append(check)
    if not with_checks:
        checks = []
    if paths or checks:
        lines += ["  specify"] + paths + checks + ["  endspecify"]
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--corner", default="TT", choices=("SS", "TT", "FF"))
    parser.add_argument("--no-checks", action="store_true", help="leave out the timing checks")
    parser.add_argument("--libraries", default=None, help="folder of the kit's NLDM Liberty files")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", netlist, re.MULTILINE))
    if not used:
        sys.exit(f"liberty_cells: no kit cells in {arguments.netlist}")
    folder = Path(arguments.libraries or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
                  / "lib" / "NLDM")

    texts = {}
    for group, date in LIBRARIES.items():
        for threshold in THRESHOLDS:
            stem = f"asap7sc7p5t_{group}_{threshold}VT_{arguments.corner}_nldm_{date}.lib"
            candidates = [folder / stem, folder / f"{stem}.gz"]
            library = next((path for path in candidates if path.is_file()), None)
            if library is None:
                sys.exit(f"liberty_cells: {stem} not found in {folder}")
            texts.update(cell_texts(library, used - set(texts)))
    missing = sorted(used - set(texts))
    if missing:
        sys.exit(f"liberty_cells: no Liberty cell for {', '.join(missing[:8])}")

    models = []
    for name in sorted(texts):
        try:
            models.append(cell_model(parse(texts[name]), not arguments.no_checks))
        except (ValueError, KeyError, StopIteration) as error:
            sys.exit(f"liberty_cells: {name}: {error}")
    header = (f"// generated by scripts/liberty_cells.py from the {arguments.corner} Liberty files of the kit\n"
              "`timescale 1ns / 1ps\n\n")
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(header + "\n\n".join(models) + "\n")
    print(f"{len(models)} cell models in {arguments.output}")


if __name__ == "__main__":
    main()
