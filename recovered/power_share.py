#!/usr/bin/env python3
# Power by cell group

import argparse
import csv
import hashlib
import json
import math
import re
import sys
import tomllib
from collections import deque
from pathlib import Path

GROUPS = ("clock tree buffers", "clock gates", "SRAM clock buffers", "hold cells", "flops", "macros",
          "fill and taps", "other logic")
# Groups that each figure of report.json sums, with the macros' configured power added to macro_power_mw
FIGURE_GROUPS = {
    "clock_power_mw": ("clock tree buffers", "clock gates", "SRAM clock buffers"),
    "sequential_power_mw": ("flops",),
    "macro_power_mw": ("macros",),
    "combinational_power_mw": ("hold cells", "fill and taps", "other logic"),
}
COLUMNS = ("internal", "switching", "leakage", "total")
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
HOLD_NAME = re.compile(r"^hold\d+$")
SRAM_CLOCK_NAME = re.compile(r"^sram_clock_buffer_\d+$")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class CheckError(Exception):
    pass


def log(message):
    print(f"power-share: {message}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Output pins of every master, and the masters of class BLOCK."""
    outputs = {}
    blocks = set()
    for path in paths:
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        macro = pin = None
        with path.open() as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "CLASS" and macro and len(words) > 1 and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1:2] == ["OUTPUT"]:
                    outputs[macro].add(pin)
    if not outputs:
        raise CheckError("the LEF files describe no master")
    return outputs, blocks


def read_def(path):
    """Components by name and each net's connections and use, from the layout's DEF."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    components = {}
    nets = {}
    section = None
    net = None
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            text = line.strip()
            if section == "components":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        raise CheckError(f"{path}:{number}: cannot parse the component {text!r}")
                    components[words[1]] = words[2]
                continue
            if text.startswith("- "):
                words = text.split()
                if len(words) < 2:
                    raise CheckError(f"{path}:{number}: cannot parse the net {text!r}")
                net = {"pins": [], "use": "SIGNAL", "open": True}
                nets[words[1]] = net
                text = text[2:].lstrip()[len(words[1]):]
            if net is None:
                raise CheckError(f"{path}:{number}: a net line before the first net")
            if net["open"]:
                head = re.split(r"[+;]", text, maxsplit=1)[0]
                net["pins"].extend(CONNECTION.findall(head))
                if len(head) < len(text):
                    net["open"] = False
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            if use:
                net["use"] = use.group(1)
    if not components or not nets:
        raise CheckError(f"{path} has no components or no nets")
    return components, nets


def clock_network(components, nets, outputs, port):
    """Nets reached from the clock port through buffers, inverters and clock gates, and the cells driving them."""
    loads = {}
    drivers = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if inst == "PIN":
                continue
            if inst not in components:
                raise CheckError(f"net {name} connects {inst}, which is no component")
            if pin in outputs.get(components[inst], ()):
                drivers.setdefault(inst, []).append(name)
            else:
                loads.setdefault(name, []).append((inst, pin))
    roots = [name for name, net in nets.items() if ("PIN", port) in net["pins"]]
    if len(roots) != 1:
        raise CheckError(f"{len(roots)} nets connect the clock port {port}")
    reached = set(roots)
    queue = deque(roots)
    while queue:
        for inst, pin in loads.get(queue.popleft(), ()):
            master = components[inst]
            if PASSING.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                for out in drivers.get(inst, ()):
                    if out not in reached:
                        reached.add(out)
                        queue.append(out)
    cells = {inst for inst, outs in drivers.items() if reached.intersection(outs)}
    marked = {inst for inst, outs in drivers.items() if any(nets[out]["use"] == "CLOCK" for out in outs)}
    return reached, cells, marked


def read_power(path):
    """Per-instance power in W, strictly parsed."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    power = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE)
        header = next(reader, None)
        if header != TSV_HEADER:
            raise CheckError(f"{path}: header {header}, expected {TSV_HEADER}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(TSV_HEADER):
                raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(TSV_HEADER)}")
            try:
                values = [float(text) for text in row[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot parse the power of {row[0]}: {row[2:]}") from None
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path}:{number}: the power of {row[0]} is not finite")
            if row[0] in power:
                raise CheckError(f"{path}:{number}: {row[0]} is listed twice")
            power[row[0]] = (row[1], values)
    if not power:
        raise CheckError(f"{path} has no rows")
    return power


def merge(into, data):
    """Tables merge key by key, arrays of tables add up, any other value is replaced."""
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def read_config(path):
    """The configuration with its includes merged under it."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with path.open("rb") as handle:
        data = tomllib.load(handle)
    merged = {}
    for include in data.get("include", []):
        merge(merged, read_config(Path(include)))
    return merge(merged, data)


def check_run(signoff, layout):
    """report.json of the sign-off run, which must have timed this DEF."""
    report = signoff / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing, so {signoff} holds no finished sign-off run")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report} does not parse: {error}") from None
    recorded = data.get("inputs", {}).get(str(layout))
    if recorded is None:
        raise CheckError(f"{report} records no digest of {layout}")
    if recorded != hashlib.sha256(layout.read_bytes()).hexdigest():
        raise CheckError(f"the run in {signoff} judged another {layout}")
    return data


def classify(inst, master, blocks, clock_cells):
    if master in blocks:
        return "macros"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if SRAM_CLOCK_NAME.match(inst):
        return "SRAM clock buffers"
    if inst in clock_cells:
        return "clock tree buffers"
    if HOLD_NAME.match(inst):
        return "hold cells"
    if FLOP.match(master):
        return "flops"
    if PHYSICAL.match(master):
        return "fill and taps"
    return "other logic"


def study(label, layout, signoff, config, lefs, port, tolerance):
    """Group every instance of one layout and check the sums against its sign-off report."""
    log(f"{label}: checking that {signoff} judged {layout}")
    report = check_run(signoff, layout)
    figures = report.get("figures", {})
    outputs, blocks = lefs
    log(f"{label}: reading {layout}")
    components, nets = read_def(layout)
    reached, clock_cells, marked = clock_network(components, nets, outputs, port)
    log(f"{label}: {len(components)} components, {len(nets)} nets, {len(reached)} clock nets reached from {port},"
        f" {len(clock_cells)} cells drive them")
    if marked != clock_cells:
        only_use = sorted(marked - clock_cells)
        only_traced = sorted(clock_cells - marked)
        log(f"{label}: note, drivers of USE CLOCK nets differ from the traced tree: {len(only_use)} only by USE"
            f" (first {only_use[:3]}), {len(only_traced)} only by tracing (first {only_traced[:3]})")
    path = signoff / "power" / "instances.tsv"
    log(f"{label}: reading {path}")
    power = read_power(path)

    # Match the instances of both files
    names = {unescape(inst): inst for inst in components}
    missing = sorted(set(names) - set(power))
    extra = sorted(set(power) - set(names))
    if missing or extra:
        raise CheckError(f"{label}: {len(missing)} components lack a power row (first {missing[:1]}), {len(extra)} power"
                         f" rows name no component (first {extra[:1]})")

    # Sum by group, in mW
    groups = {group: {"count": 0, **{column: 0.0 for column in COLUMNS}} for group in GROUPS}
    members = {group: [] for group in GROUPS}
    for name, inst in names.items():
        master, values = power[name]
        if master != components[inst]:
            raise CheckError(f"{label}: {name} is a {components[inst]} in the DEF and a {master} in {path}")
        group = classify(inst, master, blocks, clock_cells)
        members[group].append(name)
        groups[group]["count"] += 1
        for column, value in zip(COLUMNS, values):
            groups[group][column] += 1000.0 * value
    for name in members["SRAM clock buffers"]:
        if names[name] not in clock_cells:
            raise CheckError(f"{label}: {name} drives no net of the clock tree")

    # Add the macros' configured power
    configured = config.get("power", {}).get("macro_mw", {})
    added = sum(configured.get(power[name][0], 0.0) for name in members["macros"])
    unlisted = sorted({power[name][0] for name in members["macros"]} - set(configured))
    if unlisted:
        log(f"{label}: note, power.macro_mw gives nothing for {', '.join(unlisted)}")

    # Check the sums against report.json
    instances = sum(groups[group]["total"] for group in GROUPS)
    checks = [("power_mw", instances + added)]
    for key, sums in FIGURE_GROUPS.items():
        checks.append((key, sum(groups[group]["total"] for group in sums) + (added if key == "macro_power_mw" else 0.0)))
    for column in ("internal", "switching", "leakage"):
        checks.append((f"{column}_power_mw", sum(groups[group][column] for group in GROUPS)))
    for key, mine in checks:
        if key not in figures:
            raise CheckError(f"{signoff}/report.json has no {key}")
        if abs(mine - figures[key]) > tolerance:
            raise CheckError(f"{label}: the instances give {key} {mine:.6f} mW, report.json {figures[key]:.6f} mW,"
                             f" more than {tolerance} mW apart")
    log(f"{label}: instances {instances:.4f} mW plus power.macro_mw {added:.4f} mW for {len(members['macros'])} macros"
        f" give power_mw {figures['power_mw']:.4f} mW; each figure agrees within {tolerance} mW")
    return {"groups": groups, "members": members, "power": power, "added": added, "figures": figures}


def main():
    parser = argparse.ArgumentParser(description="Power of each cell group of one or two layouts from sign-off's run")
    parser.add_argument("--layout", nargs=5, action="append", required=True,
                        metavar=("NAME", "LABEL", "DEF", "SIGNOFF", "CONFIG"),
                        help="layout name, label, routed DEF, sign-off folder, sign-off configuration")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF files of every master in use")
    parser.add_argument("--goal-config", type=Path, help="configuration that sets the power_mw goal, if there is one")
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--tolerance-mw", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True, help="folder for groups.csv and summary.txt")
    parser.add_argument("--rebuilt-by", default="the recovered layout",
                        help="what builds the first layout's hold and clock buffers again")
    args = parser.parse_args()
    lines = []

    def emit(text=""):
        print(text, flush=True)
        lines.append(text)

    lefs = read_lef(args.lef)
    results = {}
    for name, label, layout, signoff, config in args.layout:
        config = read_config(Path(config))
        results[name] = (label, config, study(label, Path(layout), Path(signoff), config, lefs, args.clock_port,
                                              args.tolerance_mw))

    # Write the groups
    args.out.mkdir(parents=True, exist_ok=True)
    with (args.out / "groups.csv.new").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layout", "group", "count", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for label, _, result in results.values():
            for group in GROUPS:
                entry = result["groups"][group]
                writer.writerow([label, group, entry["count"]] + [f"{entry[column]:.6f}" for column in COLUMNS])
            writer.writerow([label, "macros, configured power", "", "", "", "", f"{result['added']:.6f}"])
    (args.out / "groups.csv.new").rename(args.out / "groups.csv")

    # Print the groups side by side
    sides = list(results.values())
    emit("Workload power by cell group, in mW, from sign-off's per-instance power")
    emit("report.json's power_mw is the sum over the instances plus power.macro_mw for each macro instance.")
    if len(sides) == 1:
        emit(f"Only {sides[0][0]} is reported, because the other layout was not asked for.")
    header = f"{'group':26}" + "".join(f"{label + ' cells':>17}{label + ' mW':>14}" for label, _, _ in sides)
    if len(sides) == 2:
        header += f"{'change mW':>11}"
    emit(header)
    for group in GROUPS + ("macros, configured power",):
        text = f"{group:26}"
        totals = []
        for _, _, result in sides:
            if group in result["groups"]:
                entry = result["groups"][group]
                count, total = f"{entry['count']:,}", entry["total"]
            else:
                count, total = "", result["added"]
            totals.append(total)
            text += f"{count:>17}{total:14.3f}"
        if len(sides) == 2:
            text += f"{totals[1] - totals[0]:+11.3f}"
        emit(text)
    text = f"{'total, power_mw':26}"
    for _, _, result in sides:
        text += f"{sum(entry['count'] for entry in result['groups'].values()):>17,}{result['figures']['power_mw']:14.3f}"
    if len(sides) == 2:
        text += f"{sides[1][2]['figures']['power_mw'] - sides[0][2]['figures']['power_mw']:+11.3f}"
    emit(text)

    # Report the own power of the cells that the rebuild takes away
    label, _, before = sides[0]
    emit()
    emit(f"Own power of {label}'s hold and clock buffers, which {args.rebuilt_by} builds again")
    removed = 0.0
    for group in ("hold cells", "clock tree buffers", "SRAM clock buffers"):
        entry = before["groups"][group]
        masters = sorted({before["power"][name][0] for name in before["members"][group]})
        emit(f"{group:26}{entry['count']:>8,} cells{entry['total']:10.3f} mW  ({', '.join(masters)})")
        removed += entry["total"]
    emit(f"{'together':26}{'':14}{removed:10.3f} mW, {100.0 * removed / before['figures']['power_mw']:.1f}% of"
         f" {before['figures']['power_mw']:.3f} mW")

    # Compare with the goal of the recovered layout
    if args.goal_config is not None:
        goals = [goal for goal in read_config(args.goal_config).get("goal", [])
                 if goal.get("figure") == "power_mw" and "max" in goal]
        if len(goals) != 1:
            raise CheckError(f"{args.goal_config} sets {len(goals)} power_mw goals, expected one")
        target = goals[0]["max"]
        emit(f"Goal power_mw at most {target} mW: {label} is {before['figures']['power_mw'] - target:+.3f} mW from it"
             + (f", {sides[1][0]} {sides[1][2]['figures']['power_mw'] - target:+.3f} mW" if len(sides) == 2 else ""))
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out / 'groups.csv'} and {args.out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"power-share: FAIL {error}", flush=True)
        sys.exit(1)
