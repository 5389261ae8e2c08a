#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_MODELS = ["tb/sram/fakeregfile_64x64.sv", "tb/sram/fakeregfile_128x64.sv"]
BENCH = ["tb/bench_pkg.sv", "tb/channel_checker.sv", "tb/traffic_source.sv", "tb/ahb_master.sv",
         "tests/rate_switch_tb.sv"]
PERIOD_NS = "1.066667"
# rclk to rdata_out of both fakeregfile views, which are typical only and give it at every corner
SRAM_READ_DELAY_NS = "0.218"


def fail(message):
    print(f"RATE SWITCH FAIL: {message}")
    sys.exit(1)


def group_text(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced group")


def top_level(body):
    """Attributes and groups directly inside one group, without their nested groups."""
    inner = body[body.index("{") + 1:body.rindex("}")]
    attributes = {}
    groups = []
    index = 0
    while index < len(inner):
        match = re.compile(r"\s*(\w+)\s*(\(([^)]*)\))?\s*([:{;])").match(inner, index)
        if not match:
            index += 1
            continue
        name, arguments, kind = match.group(1), match.group(3), match.group(4)
        if kind == "{":
            text = group_text(inner, match.start(1))
            groups.append((name, (arguments or "").strip().strip('"'), text))
            index = match.start(1) + len(text)
        elif kind == ":":
            end = inner.index(";", match.end())
            attributes[name] = inner[match.end():end].strip().strip('"')
            index = end + 1
        else:
            index = match.end()
    return attributes, groups


def expression(function):
    if "'" in function:
        raise ValueError(f"postfix negation not handled: {function}")
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(clock):
    clock = clock.strip()
    if clock.startswith("!"):
        return f"negedge {clock[1:].strip('() ')}"
    return f"posedge {clock.strip('() ')}"


def cell_model(name, body):
    attributes, groups = top_level(body)
    pins = []
    for kind, argument, text in groups:
        if kind == "pin":
            pin_attributes, _ = top_level(text)
            pins.append((argument, pin_attributes))
    signals = [(pin, values) for pin, values in pins if values.get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(pin for pin, _ in signals)});"]
    for pin, values in signals:
        lines.append(f"  {values['direction']} {pin};")

    if "clock_gating_integrated_cell" in attributes:
        clock = next(pin for pin, values in signals if values.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, values in signals
                   if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true"]
        output = next(pin for pin, values in signals if values.get("clock_gate_out_pin") == "true")
        lines.append("  reg enable_latch;")
        lines.append(f"  always_latch if (!{clock}) enable_latch = {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock} & enable_latch;")
        lines.append("endmodule")
        return "\n".join(lines)

    for kind, argument, text in groups:
        if kind not in ("ff", "latch"):
            continue
        state, inverted = [part.strip() for part in argument.split(",")]
        values, _ = top_level(text)
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverted} = ~{state};")
        if kind == "ff":
            sensitivity = [edge(values["clocked_on"])]
            update = f"{state} <= {expression(values['next_state'])};"
            if "clear" in values or "preset" in values:
                branches = []
                for control, level in (("clear", "0"), ("preset", "1")):
                    if control in values:
                        lines.append(f"  wire {control}_active = {expression(values[control])};")
                        sensitivity.append(f"posedge {control}_active")
                        branches.append(f"if ({control}_active) {state} <= 1'b{level}; else ")
                update = "".join(branches) + update
            lines.append(f"  always @({' or '.join(sensitivity)}) {update}")
        else:
            lines.append(f"  always_latch if ({expression(values['enable'])}) "
                         f"{state} = {expression(values['data_in'])};")

    for pin, values in signals:
        if values.get("direction") == "output" and "function" in values:
            lines.append(f"  assign {pin} = {expression(values['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def cell_models(netlist, library_folder, output):
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(netlist).read_text(), re.MULTILINE))
    found = {}
    for library in sorted(Path(library_folder).glob("*_TT_*.lib*")):
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*{", text):
            name = match.group(1)
            if name in used and name not in found:
                found[name] = cell_model(name, group_text(text, match.start()))
    missing = sorted(used - set(found))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:8])}")
    Path(output).write_text("\n\n".join(found[name] for name in sorted(found)) + "\n")
    return len(found)


ESCAPED = re.compile(r"\\(\S+)\s")
SDF_NAME = re.compile(r"(?:[\w$]|\\.)*\\.(?:[\w$]|\\.)*")
TRIPLE = re.compile(r"\((-?[\d.]+)?::(-?[\d.]+)?\)")
CODES = {".": "_D_", "[": "_L_", "]": "_R_"}


def plain_name(name):
    """A name without escapes, since the SDF reader of Icarus splits escaped names at every dot."""
    return "".join(character if character.isalnum() or character in "_$"
                   else CODES.get(character, f"_X{ord(character):02x}_") for character in name)


def plain_netlist(netlist, output):
    text = Path(netlist).read_text()
    names = set(re.findall(r"(?<![\\\w$])[A-Za-z_][\w$]*", ESCAPED.sub(" ", text)))
    renamed = {}
    for name in set(ESCAPED.findall(text)):
        plain = plain_name(name)
        if not re.match(r"[A-Za-z_]", plain) or plain in names or plain in renamed.values():
            fail(f"no unique plain name for {name}")
        renamed[name] = plain
    Path(output).write_text(ESCAPED.sub(lambda match: renamed[match.group(1)] + " ", text))
    return renamed


def plain_sdf(sdf, output, pick, macros):
    """The SDF as Icarus takes it, in ns with one value per delay and plain names.

    Icarus takes an INTERCONNECT entry in about 15 ms, so only the wires to clock pins and clock buffers
    keep their own entries. The delay of every other wire is added to the paths of the cell that it
    drives, and the wires to the data pins of registers, which start no path, lose it. Each arc takes the
    largest (SS) or smallest (FF) of its conditional delays, since Icarus skips conditional entries.
    Timing checks are dropped, as Icarus does not apply them, and so are the SRAM models' own delays and
    those of the wires at their pins, which Icarus cannot annotate on vector pins.
    """
    choose = max if pick == "max" else min
    wires = {}
    kept = 0
    folded = 0
    scale = 1.0

    def value(text):
        low, high = TRIPLE.fullmatch(text).groups() if text != "()" else (None, None)
        number = (low if pick == "min" else high) or low or high
        return None if number is None else float(number) * scale

    def name(text):
        return SDF_NAME.sub(lambda match: plain_name(re.sub(r"\\(.)", r"\1", match.group(0))), text)

    def total(values):
        present = [number for number in values if number is not None]
        return f"({choose(present):.5f})" if present else "()"

    with open(sdf) as source, open(output, "w") as target:
        cell = []
        depth = 0
        for line in source:
            stripped = line.strip()
            if not cell and stripped != "(CELL":
                match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(ps|ns)\)", stripped)
                if stripped.startswith("(TIMESCALE"):
                    if not match:
                        fail(f"{sdf}: {stripped} not handled")
                    scale = int(match.group(1)) * (0.001 if match.group(2) == "ps" else 1.0)
                    line = " (TIMESCALE 1ns)\n"
                target.write(re.sub(r"(-?[\d.]+)?::(-?[\d.]+)?", lambda match: match.group(2) or match.group(1), line))
                continue
            cell.append(line)
            depth += line.count("(") - line.count(")")
            if depth:
                continue
            text = "".join(cell)
            cell = []
            kind = re.search(r'\(CELLTYPE\s+"(\w+)"\)', text).group(1)
            instance = name(re.search(r"\(INSTANCE\s*([^)]*)\)", text).group(1).strip())
            if kind.startswith("fakeregfile"):
                continue

            # top level: wires
            if not instance:
                entries = []
                for match in re.finditer(r"\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(\([^()]*\))\s+(\([^()]*\))\)", text):
                    driver, load = name(match.group(1)), name(match.group(2))
                    load_instance, _, load_pin = load.rpartition(".")
                    if load_instance in macros:
                        continue
                    rise, fall = value(match.group(3)), value(match.group(4))
                    if load_pin == "CLK" or load_instance.startswith("clkbuf"):
                        entries.append(f"    (INTERCONNECT {driver} {load} {total([rise])} {total([fall])})\n")
                        kept += 1
                    elif load_instance:
                        wires[(load_instance, load_pin)] = (rise or 0.0, fall or 0.0)
                        folded += 1
                target.write(f" (CELL\n  (CELLTYPE \"{kind}\")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n")
                target.write("".join(entries))
                target.write("   )\n  )\n )\n")
                continue

            # cells: one path per pin pair, with the wire to its input
            arcs = {}
            for match in re.finditer(r"\(IOPATH\s+(\((?:posedge|negedge)\s+\w+\)|\w+)\s+(\S+)\s+(\([^()]*\))\s+"
                                     r"(\([^()]*\))\)", text):
                arc = arcs.setdefault((match.group(1), match.group(2)), ([], []))
                arc[0].append(value(match.group(3)))
                arc[1].append(value(match.group(4)))
            if not arcs:
                continue
            target.write(f" (CELL\n  (CELLTYPE \"{kind}\")\n  (INSTANCE {instance})\n  (DELAY\n   (ABSOLUTE\n")
            for (start, end), (rises, falls) in arcs.items():
                wire = wires.get((instance, start.strip("()").split()[-1]), (0.0, 0.0))
                rise = [number + wire[0] for number in rises if number is not None]
                fall = [number + wire[1] for number in falls if number is not None]
                target.write(f"    (IOPATH {start} {end} {total(rise)} {total(fall)})\n")
            target.write("   )\n  )\n )\n")
    return kept, folded


def run(command, log, timeout):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, log in {log}")
    return status, time.monotonic() - start


def delay_run(arguments, build):
    """The netlist with the delays of one corner's SDF, in Icarus, and the checkers on its port trace."""
    corner = arguments.corner
    clocks = Path(arguments.sdf).with_suffix(".clocks")
    for file in (arguments.netlist, arguments.sdf, clocks):
        if not Path(file).is_file():
            fail(f"{file} not found")
    settings = dict(line.split(None, 1) for line in clocks.read_text().splitlines() if line.strip())

    # models, names and delays
    status, _ = run([sys.executable, "scripts/liberty_cells.py", arguments.netlist, str(build / "cells_sdf.v"),
                     "--corner", corner], build / "models.log", 600)
    if status != 0:
        fail(f"no cell models: {(build / 'models.log').read_text().strip()}")
    renamed = plain_netlist(arguments.netlist, build / "netlist.v")
    text = (build / "netlist.v").read_text()
    macros = set(re.findall(r"^\s*fakeregfile_\w+\s+(\S+)", text, re.MULTILINE))
    sdf = build / f"{corner}.sdf"
    kept, folded = plain_sdf(arguments.sdf, sdf, "max" if corner == "SS" else "min", macros)
    print(f"{corner}: {kept} clock wires annotated, {folded} wire delays added to the paths of their loads")
    switch = "dut." + plain_name("u_clock_switch.u_or") + ".Y"
    far_instance, _, far_pin = settings["far_register"].rpartition("/")
    far = "dut." + renamed.get(far_instance, far_instance) + "." + far_pin
    print(f"ck_core probes: {switch} and {far}")

    # simulation
    trace = build / "rate_switch.trace"
    files = [str(build / "cells_sdf.v"), str(build / "netlist.v")] + SRAM_MODELS + \
        ["rtl/pinyon_pkg.sv", "tb/bench_pkg.sv", "tb/traffic_source.sv", "tests/rate_switch_tb.sv"]
    status, _ = run(["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-DTRACE", "-DPOWER_UP_STATE",
                     f"-DSRAM_READ_DELAY={SRAM_READ_DELAY_NS}", f'-DSDF_FILE="{sdf}"', f"-DCK_CORE={switch}", f"-DCK_FAR={far}", "-s", "rate_switch_tb", "-o",
                     str(build / "rate_switch.vvp")] + files, build / "compile.log", 1800)
    if status != 0:
        print("\n".join([line for line in (build / "compile.log").read_text().splitlines()
                         if "Timing checks are not supported" not in line][:20]))
        fail(f"compile failed, log in {build / 'compile.log'}")
    status, seconds = run(["vvp", "-n", str(build / "rate_switch.vvp"), f"+period_ns={PERIOD_NS}",
                           f"+core_phase_ns={settings['core_phase_ns']}", f"+ahb_phase_ns={settings['ahb_phase_ns']}",
                           f"+trace={trace}"], build / "run.log", arguments.timeout)
    log = (build / "run.log").read_text().splitlines()
    sdf_errors = [line for line in log if line.startswith("SDF ERROR") or "VPI error" in line]
    bench = [line for line in log if not line.startswith(("SDF ", "VPI ", "\t", "WARNING: tb/traffic_source"))]
    print("\n".join(bench[-30:]))
    print(f"{corner}: {seconds:.0f} s in Icarus, {len(sdf_errors)} SDF errors")
    for line in sdf_errors[:10]:
        print(line)
    verdict = next((line for line in log if line.startswith("bench errors:")), None)
    if status != 0 or verdict is None:
        fail(f"simulation ended without a result (status {status}), log in {build / 'run.log'}")

    # checkers on the trace
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "rate_switch_replay", "--timescale", "1ns/1ps", "-Mdir",
               str(build / "replay"), "-o", "replay", "+define+REPLAY", "rtl/pinyon_pkg.sv", "tb/bench_pkg.sv",
               "tb/channel_checker.sv", "tests/rate_switch_tb.sv"]
    status, _ = run(command, build / "replay_build.log", 1800)
    if status != 0:
        fail(f"checker build failed, log in {build / 'replay_build.log'}")
    status, _ = run([str(build / "replay" / "replay"), f"+trace={trace}"], build / "replay.log", 1800)
    replay = (build / "replay.log").read_text().splitlines()
    print("\n".join(line for line in replay if line.startswith(("ERROR", "checkers", "RATE"))))
    summary = next((line for line in replay if line.startswith("checkers on")), None)
    if status != 0 or summary is None:
        fail(f"the checkers gave no result, log in {build / 'replay.log'}")

    bench_errors = int(verdict.split(":")[1].split(",")[0])
    checker_errors = int(re.search(r"(\d+) errors", summary).group(1))
    if sdf_errors or bench_errors or checker_errors:
        print(f"RATE SWITCH FAIL at {corner}: {len(sdf_errors)} SDF errors, {bench_errors} bench errors, "
              f"{checker_errors} checker errors")
        sys.exit(1)
    print(f"RATE SWITCH PASS at {corner} with the delays of {arguments.sdf}")


def main():
    parser = argparse.ArgumentParser(description="rate switches with traffic, on the RTL or on a netlist")
    parser.add_argument("--netlist", help="a netlist of pinyon_sched, simulated with models made from the kit's Liberty, "
                        "without delays unless --sdf is given")
    parser.add_argument("--sdf", help="delays for the netlist, from scripts/write_sdf.tcl, simulated in Icarus")
    parser.add_argument("--corner", choices=("SS", "FF"), help="the corner of the SDF")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed for the delay simulation")
    parser.add_argument("--ck-core", default="dut.ck_core", help="ck_core inside the design, as seen from the bench")
    parser.add_argument("--build", default="build/rate_switch")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("files", nargs="*", help="design files to use instead of those of design.json")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    if arguments.sdf:
        if not arguments.netlist or not arguments.corner:
            fail("--sdf needs --netlist and --corner")
        delay_run(arguments, build)
        return

    # design files
    if arguments.netlist:
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
        models = build / "asap7_cells.v"
        count = cell_models(arguments.netlist, platform, models)
        print(f"{count} cell models from the kit's Liberty, without delays")
        files = [arguments.netlist, str(models)] + SRAM_MODELS
    elif arguments.files:
        files = arguments.files
    else:
        files = ["tb/cells/asap7_cells.sv"] + SRAM_MODELS + json.loads(Path("design.json").read_text())["files"]
    bench = BENCH if "rtl/pinyon_pkg.sv" in files else ["rtl/pinyon_pkg.sv"] + BENCH
    for file in files + bench:
        if not Path(file).is_file():
            fail(f"{file} not found")

    # build
    command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "rate_switch_tb", "--timescale", "1ns/1ps", "-Mdir", str(build),
               "-o", "rate_switch", f"+define+CK_CORE={arguments.ck_core}"] + files + bench
    with open(build / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            errors = [line for line in (build / "build.log").read_text().splitlines() if "%Error" in line]
            print("\n".join(errors[:20]))
            fail(f"build failed, log in {build / 'build.log'}")

    # run
    try:
        result = subprocess.run([str(build / "rate_switch"), f"+period_ns={PERIOD_NS}"], capture_output=True,
                                text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    (build / "run.log").write_text(result.stdout + result.stderr)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("- ")]
    print("\n".join(lines[-40:]))
    if result.returncode != 0:
        fail(f"simulation exited with status {result.returncode}")
    if "RATE SWITCH PASS" not in lines:
        sys.exit(1)


if __name__ == "__main__":
    main()
