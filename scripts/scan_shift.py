#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
MACRO = re.compile(r"^fake")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|SL|R)$")

# Behavioural sequential cells
# The kit's sequential models take their inputs through the delayed signals
# of $setuphold and a UDP, which Verilator does not model, so the registers
# and clock gates in use are written out from their Liberty functions here.
SEQUENTIAL = {
    "SDFH": ("(QN, D, SE, SI, CLK)",
             "  output reg QN;\n  input D, SE, SI, CLK;\n"
             "  always @(posedge CLK) QN <= ~(SE ? SI : D);\n"),
    "DFFHQN": ("(QN, D, CLK)",
               "  output reg QN;\n  input D, CLK;\n"
               "  always @(posedge CLK) QN <= ~D;\n"),
    "DFFLQN": ("(QN, D, CLK)",
               "  output reg QN;\n  input D, CLK;\n"
               "  always @(negedge CLK) QN <= ~D;\n"),
    "ICG": ("(GCLK, ENA, SE, CLK)",
            "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable;\n"
            "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
            "  assign GCLK = CLK & enable;\n"),
}


def log(message):
    print(f"scan-shift: {message}", flush=True)


def fail(message):
    print(f"scan-shift: FAIL {message}", flush=True)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_netlist(path, top):
    text = path.read_text()
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"module {top} not found in {path}")
    body = match.group(1)

    # Read the ports
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    # Read the aliases and the instances
    aliases = []
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("(") or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((clean(left), clean(right)))
            continue
        found = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            fail(f"cannot read the netlist statement: {statement[:120]}")
        master, name, connections = found.groups()
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        instances[clean(name)] = (master, pins)
    return ports, aliases, instances


def is_buffer(master):
    return re.match(r"^(BUF|HB)", master) is not None


def is_inverter(master):
    # Setup repair may drive a long scan net with a clock inverter
    return re.match(r"^(INV|CKINV)", master) is not None


def trace_chains(ports, aliases, instances, chains):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in ("SI", "A"):
                loads[net].append((name, pin))
    alias_loads = defaultdict(list)
    for left, right in aliases:
        alias_loads[right].append(left)

    # Find scan inputs and the output ports reached from a net
    def reach(net, depth, inversions, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        if ports.get(net) == "output" and net.startswith("scan_out["):
            found.append(("port", net, inversions))
        for target in alias_loads.get(net, []):
            found += reach(target, depth, inversions, seen)
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", name, inversions))
            elif pin == "A" and depth < 8 and (is_buffer(master) or is_inverter(master)):
                output = instances[name][1].get("Y")
                if output:
                    found += reach(output, depth + 1, inversions + is_inverter(master), seen)
        return found

    # Walk each chain from its input port
    results = []
    member_of = {}
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        problem = None
        while True:
            targets = reach(net, 0, 0, set())
            if len(targets) != 1:
                listed = ", ".join(f"{kind} {name}" for kind, name, _ in targets[:4]) or "nothing"
                problem = f"net {net} after {length} flops reaches {listed}"
                break
            kind, name, path_inversions = targets[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problem = f"ends at {name} after {length} flops"
                break
            if name in member_of:
                problem = f"flop {name} is already in chain {member_of[name]}"
                break
            member_of[name] = chain
            length += 1
            inversions += 1
            net = instances[name][1].get("QN")
            if not net:
                problem = f"flop {name} has no QN connection"
                break
        results.append((length, inversions % 2, problem))
    return results, member_of


def write_models(masters, model_dir, sram_dir, out_path):
    kit = {}
    for path in sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v")):
        if "_SEQ_" in path.name:
            continue
        text = path.read_text()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            kit[found.group(1)] = re.sub(r"\bspecify\b.*?\bendspecify\b", "", found.group(0), flags=re.S)

    # Rename each kit model to the flavour that the netlist uses
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if MACRO.match(master):
            continue
        found = KIT_CELL.match(master)
        if not found:
            fail(f"no model for cell {master}")
        base = found.group(1)
        if PHYSICAL_ONLY.match(base):
            lines += [f"module {master};", "endmodule", ""]
            continue
        sequential = next((key for key in SEQUENTIAL if base.startswith(key)), None)
        if sequential:
            header, content = SEQUENTIAL[sequential]
            lines += [f"module {master} {header};", content.rstrip(), "endmodule", ""]
            continue
        if base not in kit:
            fail(f"no model for cell {master}")
        lines += [re.sub(r"^module\s+\w+", f"module {master}", kit[base], count=1), ""]
    text = "\n".join(lines)
    if not out_path.is_file() or out_path.read_text() != text:
        out_path.write_text(text)
    return sorted(str(path) for path in sram_dir.glob("*.v"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=os.environ.get("FLOW_RESULTS", "build/flow") + "/" + os.environ.get("LAYOUT_STAGE", "6_final") + ".v")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--top", default="brocket_rdoq")
    parser.add_argument("--bench", default="scripts/scan_shift_tb.sv")
    parser.add_argument("--sram-models", default="rtl/sram_models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spare-prefix", default="spare_g")
    args = parser.parse_args()

    netlist = Path(args.netlist)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    if not netlist.is_file():
        fail(f"netlist {netlist} is missing")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not model_dir.is_dir():
        fail(f"cell models not found in {model_dir}")

    # Read the netlist
    log(f"reading {netlist}")
    ports, aliases, instances = parse_netlist(netlist, args.top)
    chains = sum(1 for name in ports if name.startswith("scan_in["))
    if chains == 0 or chains != sum(1 for name in ports if name.startswith("scan_out[")):
        fail("scan_in and scan_out ports are missing or differ in width")
    # Keep the spare flops apart
    # They must stay out of every chain until a change takes one.
    scan_flops = [name for name, (master, _) in instances.items()
                  if SCAN_FLOP.match(master) and not name.startswith(args.spare_prefix)]
    spare_flops = [name for name, (master, _) in instances.items()
                   if SCAN_FLOP.match(master) and name.startswith(args.spare_prefix)]
    plain_flops = [name for name, (master, _) in instances.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    log(f"{len(instances)} instances, {len(scan_flops)} scan flops, {len(spare_flops)} spare flops, "
        f"{len(plain_flops)} plain flops, {chains} chains")

    # Trace the chains in the netlist
    traced, member_of = trace_chains(ports, aliases, instances, chains)
    structural_errors = []
    total = len(scan_flops)
    shortest, longest = total // chains, -(-total // chains)
    for chain, (length, polarity, problem) in enumerate(traced):
        log(f"chain {chain:2d}: {length} flops, {'inverting' if polarity else 'non-inverting'}"
            + (f", broken: {problem}" if problem else ""))
        if problem:
            structural_errors.append(f"chain {chain} broken: {problem}")
        elif not shortest <= length <= longest:
            structural_errors.append(f"chain {chain} has {length} flops, expected {shortest} to {longest}")
    outside = [name for name in scan_flops if name not in member_of]
    if outside:
        structural_errors.append(f"{len(outside)} scan flops in no chain, such as {outside[0]}")
    chained_spares = [name for name in spare_flops if name in member_of]
    if chained_spares:
        structural_errors.append(f"{len(chained_spares)} spare flops in a chain, such as {chained_spares[0]}")

    # Write the expected lengths and polarities for the testbench
    # A broken chain is expected with length 0, so that the simulation
    # reports what it actually sees there.
    expect_path = work / "expect.txt"
    with expect_path.open("w") as file:
        for chain, (length, polarity, problem) in enumerate(traced):
            file.write(f"{chain} {0 if problem else length} {polarity}\n")
    cycles = max(length for length, _, _ in traced) + 64

    # Generate the cell models
    masters = {master for master, _ in instances.values()}
    models = work / "cells.v"
    sram_models = write_models(masters, model_dir, Path(args.sram_models), models)

    # Build the simulation
    obj = work / "obj"
    build_log = work / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--timescale", "1ns/1ps", "--x-initial", "unique",
               "--x-assign", "unique", "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "--top-module", "scan_shift_tb", f"-GCHAINS={chains}",
               "--Mdir", str(obj), str(models), *sram_models, str(netlist), args.bench]
    binary = obj / "Vscan_shift_tb"
    stamp = work / "build.cmd"
    inputs = [netlist, models, Path(args.bench), *map(Path, sram_models)]
    current = binary.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command) \
        and all(path.stat().st_mtime < binary.stat().st_mtime for path in inputs)
    if current:
        log(f"simulation in {obj} is up to date")
    else:
        log(f"building the simulation in {obj}")
        stamp.unlink(missing_ok=True)
        with build_log.open("w") as file:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT).returncode
        if status != 0:
            print("".join(build_log.read_text().splitlines(True)[-20:]))
            fail(f"simulation build failed, see {build_log}")
        stamp.write_text(" ".join(command))

    # Run the shift test
    sim_log = work / "sim.log"
    log(f"shifting {cycles} cycles a pass, log in {sim_log}")
    with sim_log.open("w") as file:
        status = subprocess.run([str(binary), f"+expect={expect_path}", f"+cycles={cycles}",
                                 f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"],
                                stdout=file, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    output = sim_log.read_text()
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(line, flush=True)
    passed = status == 0 and "SCAN SHIFT PASS" in output and "SCAN SHIFT FAIL" not in output

    # Report
    for error in structural_errors:
        print(f"scan-shift: netlist: {error}", flush=True)
    if structural_errors or not passed:
        fail(f"{len(structural_errors)} netlist errors, simulation {'passed' if passed else 'failed'} (exit {status})")
    log(f"PASS {chains} chains, {total} flops, lengths {shortest} to {longest}")


if __name__ == "__main__":
    main()
