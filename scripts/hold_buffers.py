#!/usr/bin/env python3
# Hold buffer summary

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SESSIONS = [("FF", "func"), ("FF", "shift"), ("SS", "func"), ("SS", "shift")]
STATES = ("kept", "removed")
CLASSES = ("scan-input", "functional")
INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
# A repair that ends worse than it began is undone, hold buffers included
TAKEN_BACK = "RSZ-9930] The repair is taken back"
REPAIR_END = "LPN-0001] repair_timing:"
TIMING = re.compile(r"^hold-buffers (\w+) (\w+): timing (kept|removed) (endpoints|worst hold|worst setup) (\S+)$")
LANE = re.compile(r"^gen_lane\[(\d+)\]\.u_lane\.(.*)$")
SUB_UNIT = re.compile(r"^u_([a-z_]+)\.")
TOP_UNITS = [("u_tu_distributor.", "distributor"), ("u_level_merge.", "merge"), ("u_cfg_regs.", "cfg_regs"),
             ("u_coef_ingress.", "ingress"), ("u_rst_sync.", "reset_sync"), ("spare_", "spare")]
FEED_KINDS = ("scan input", "register data", "SRAM input", "clock-gate enable", "output port")
LANE_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six", 7: "seven", 8: "eight"}


class CheckError(Exception):
    pass


def log(message):
    print(f"hold-buffers: {message}", flush=True)


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def endpoint_class(kind, name):
    """Scan-input for SI pins, scan enables and scan outputs, functional for the rest."""
    if kind in ("SI", "SE"):
        return "scan-input"
    if kind == "PORT":
        return "scan-input" if name.startswith("scan_out") else "functional"
    if kind == "MACRO" or kind.startswith("D_") or kind.startswith("GATE_"):
        return "functional"
    return None


def feed_kind(kind, name):
    """Scan input for scan pins and scan outputs, then register data, SRAM input, clock-gate enable and port."""
    if kind in ("SI", "SE") or (kind == "PORT" and name.startswith("scan_out")):
        return "scan input"
    if kind.startswith("D_"):
        return "register data"
    if kind == "MACRO":
        return "SRAM input"
    if kind.startswith("GATE_"):
        return "clock-gate enable"
    if kind == "PORT":
        return "output port"
    return None


def endpoint_unit(kind, name):
    if kind == "PORT":
        return ("ports", "")
    instance = unescape(name).rsplit("/", 1)[0]
    lane = LANE.match(instance)
    if lane:
        if kind == "MACRO":
            return (f"lane{lane.group(1)}", "sram")
        sub = SUB_UNIT.match(lane.group(2))
        return (f"lane{lane.group(1)}", sub.group(1) if sub else "lane")
    for prefix, unit in TOP_UNITS:
        if instance.startswith(prefix):
            return (unit, "")
    return ("top", "")


def read_tsv(path, empty=False):
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    with path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows and not empty:
        raise CheckError(f"{path} has no rows")
    return rows


def slack(text):
    return math.inf if text == "inf" else float(text)


def inserted_by_log(path):
    """Return the hold buffers of each repair line, 0 for a repair that was taken back."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    counts = []
    pending = []
    found = False
    for line in path.read_text().splitlines():
        match = INSERTED.search(line)
        if match:
            pending.append(int(match.group(1)))
            found = True
        elif TAKEN_BACK in line:
            pending = [0] * len(pending)
        elif REPAIR_END in line:
            counts += pending
            pending = []
    counts += pending
    if not found:
        raise CheckError(f"{path} has no hold repair line")
    return counts


def read_session(work, corner, mode):
    """Return the timer's figures and the endpoint slacks of one session."""
    log_path = work / f"{corner}_{mode}.log"
    if not log_path.is_file():
        raise CheckError(f"{log_path} is missing")
    text = log_path.read_text()
    if f"hold-buffers {corner} {mode}: done" not in text:
        raise CheckError(f"the {corner} {mode} session did not finish, see {log_path}")
    figures = {}
    for line in text.splitlines():
        match = TIMING.match(line)
        if match and match.group(1) == corner and match.group(2) == mode:
            figures[(match.group(3), match.group(4))] = match.group(5)
    endpoints = {}
    for state in STATES:
        for item in ("endpoints", "worst hold", "worst setup"):
            if (state, item) not in figures:
                raise CheckError(f"{log_path} has no '{state} {item}' line")
        rows = read_tsv(work / f"{corner}_{mode}" / f"endpoints_{state}.tsv")
        if len(rows) != int(figures[(state, "endpoints")]):
            raise CheckError(f"{corner} {mode} {state}: {len(rows)} endpoint rows, the log says {figures[(state, 'endpoints')]}")
        endpoints[state] = rows
    return figures, endpoints


def summarize_timing(rows, fed):
    """Worst hold, violations and timed count by endpoint class."""
    result = {}
    for group in CLASSES + ("all",):
        result[group] = {"timed": 0, "violating": 0, "worst": math.inf, "worst_pin": "", "setup": math.inf,
                         "fed_setup": math.inf}
    for row in rows:
        group = endpoint_class(row["kind"], row["pin"])
        if group is None:
            raise CheckError(f"endpoint {row['pin']} of kind {row['kind']} has no class")
        hold = slack(row["hold_ps"])
        setup = slack(row["setup_ps"])
        for key in (group, "all"):
            entry = result[key]
            entry["setup"] = min(entry["setup"], setup)
            if row["pin"] in fed:
                entry["fed_setup"] = min(entry["fed_setup"], setup)
            if hold == math.inf:
                continue
            entry["timed"] += 1
            if hold < 0:
                entry["violating"] += 1
            if hold < entry["worst"]:
                entry["worst"] = hold
                entry["worst_pin"] = unescape(row["pin"])
    return result


def figure(value):
    return "none" if value == math.inf else f"{value:+.1f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def signoff_figures(signoff, layout):
    """Hold and setup of a finished sign-off run on this layout, or the reason that there are none."""
    report = signoff / "report.json"
    if not report.is_file():
        return None, f"{signoff} holds no finished run"
    data = json.loads(report.read_text())
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    recorded = [value for name, value in data.get("inputs", {}).items() if name.endswith(layout.name)]
    if recorded != [digest]:
        return None, f"the run in {signoff} timed another {layout.name}"
    figures = {}
    for mode in ("func", "shift"):
        for corner in ("FF", "SS"):
            key = f"hold_slack_{mode}_{corner}_ns"
            if key not in data.get("figures", {}):
                raise CheckError(f"{report} has no {key}")
            pin = "?"
            path = signoff / "timing" / mode / corner / "hold.rpt"
            if path.is_file():
                text = path.read_text().split("data arrival time")[0]
                pins = re.findall(r"\s(\S+/\w+) \(\w+\)\s*$", text, re.M)
                pin = pins[-1] if pins else "?"
            figures[(mode, corner)] = (1000.0 * data["figures"][key], pin)
    setup = data.get("figures", {}).get("setup_slack_func_SS_ns")
    return (figures, None if setup is None else 1000.0 * setup, data.get("verdict", "?")), None


def kind_tables(inventory, buffer_kind, buffer_unit, removed_rows, path):
    """Buffers by the kind of endpoint that they feed, overall and by unit, with the func-mode endpoints below 0 ps
    without them."""
    kinds = FEED_KINDS + ("several kinds",)
    count = Counter(buffer_kind.values())
    area = Counter()
    stage = Counter()
    by_unit = defaultdict(Counter)
    for row in inventory:
        kind = buffer_kind[row["name"]]
        area[kind] += float(row["area_um2"])
        stage[(kind, row["stage"])] += 1
        by_unit[buffer_unit[row["name"]]][kind] += 1
    below = Counter()
    worst = {}
    for corner in ("FF", "SS"):
        for row in removed_rows[(corner, "func")]:
            kind = feed_kind(row["kind"], row["pin"])
            hold = slack(row["hold_ps"])
            if hold < 0:
                below[(kind, corner)] += 1
            worst[(kind, corner)] = min(hold, worst.get((kind, corner), math.inf))
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "sub_unit"] + [kind.replace(" ", "_").replace("-", "_") for kind in kinds]
                        + ["buffers"])
        for unit in sorted(by_unit):
            writer.writerow([unit[0], unit[1]] + [by_unit[unit][kind] for kind in kinds]
                            + [sum(by_unit[unit].values())])
        writer.writerow(["total", ""] + [count[kind] for kind in kinds] + [len(inventory)])

    lines = ["Buffers by the kind of endpoint that they feed, and every func-mode endpoint of that kind below 0 ps"
             " without them"]
    rows = []
    for kind in kinds:
        timed = kind != "several kinds"
        rows.append([kind, count[kind], stage[(kind, "tree")], stage[(kind, "route")], f"{area[kind]:.2f}"]
                    + ([below[(kind, "FF")], below[(kind, "SS")], figure(worst.get((kind, "FF"), math.inf)),
                        figure(worst.get((kind, "SS"), math.inf))] if timed else ["", "", "", ""]))
    rows.append(["total", len(inventory), sum(stage[(kind, "tree")] for kind in kinds),
                 sum(stage[(kind, "route")] for kind in kinds), f"{sum(area.values()):.2f}",
                 sum(below[(kind, "FF")] for kind in FEED_KINDS), sum(below[(kind, "SS")] for kind in FEED_KINDS),
                 "", ""])
    lines.extend(table(["kind", "buffers", "tree", "route", "area um2", "below 0 FF", "below 0 SS", "worst FF",
                        "worst SS"], rows))
    lines.append("")
    lines.append("Buffers by unit and by the kind of endpoint that they feed")
    lines.extend(table(["unit", "sub-unit"] + list(kinds) + ["buffers"],
                       [[unit[0], unit[1]] + [by_unit[unit][kind] for kind in kinds] + [sum(by_unit[unit].values())]
                        for unit in sorted(by_unit)]
                       + [["total", ""] + [count[kind] for kind in kinds] + [len(inventory)]]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Hold buffer summary")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--logs", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--layout", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--title", default="Hold buffers of the four-lane derivative")
    parser.add_argument("--lanes", type=int, default=4, choices=sorted(LANE_WORDS))
    parser.add_argument("--by-kind", action="store_true",
                        help="also split the buffers by the kind of endpoint that they feed, into kinds.csv")
    args = parser.parse_args()

    # Read the inventory
    log(f"reading {args.work}")
    inventory = read_tsv(args.work / "FF_func" / "inventory.tsv")
    others = read_tsv(args.work / "FF_func" / "other_buffers.tsv", empty=True)
    session_log = (args.work / "FF_func.log").read_text()
    standard = re.search(r"standard cells (\d+)", session_log)
    if not standard:
        raise CheckError("the FF func session gives no standard cell count")
    standard = int(standard.group(1))

    # Cross-check the count with the repair's own lines, stage by stage
    by_stage = Counter(row["stage"] for row in inventory)
    tree_log = inserted_by_log(args.logs / "4_cts.log")
    route_log = inserted_by_log(args.logs / "5_route.log")
    if by_stage["tree"] != sum(tree_log) or by_stage["route"] != sum(route_log):
        raise CheckError(f"the layout holds {by_stage['tree']} hold buffers from the tree stage and {by_stage['route']} from"
                         f" routing, but the logs give {sum(tree_log)} and {sum(route_log)}")
    log(f"{len(inventory)} hold buffers, {by_stage['tree']} after the tree and {by_stage['route']} after routing,"
        " as the logs give")

    # Classify each buffer by the endpoints that it feeds
    buffer_class = {}
    buffer_kind = {}
    buffer_unit = {}
    fed = {}
    for row in inventory:
        classes = set()
        kinds = set()
        units = set()
        for item in row["endpoints"].split(" "):
            kind, _, name = item.partition(":")
            group = endpoint_class(kind, name)
            if group is None:
                raise CheckError(f"{row['name']} feeds {item}, which has no class")
            classes.add(group)
            kinds.add(feed_kind(kind, name))
            units.add(endpoint_unit(kind, name))
            fed[name] = kind
        buffer_class[row["name"]] = "both" if len(classes) > 1 else classes.pop()
        buffer_kind[row["name"]] = "several kinds" if len(kinds) > 1 else kinds.pop()
        if len(units) == 1:
            buffer_unit[row["name"]] = units.pop()
        elif len({unit for unit, _ in units}) == 1:
            buffer_unit[row["name"]] = (next(iter(units))[0], "several")
        else:
            buffer_unit[row["name"]] = ("several", "")
    log("every hold buffer is classified")

    # Read the timing sessions
    timing = {}
    removed_hold = {}
    removed_rows = {}
    for corner, mode in SESSIONS:
        figures, endpoints = read_session(args.work, corner, mode)
        removed_hold[(corner, mode)] = {row["pin"]: slack(row["hold_ps"]) for row in endpoints["removed"]}
        removed_rows[(corner, mode)] = endpoints["removed"]
        for state in STATES:
            summary = summarize_timing(endpoints[state], fed)
            for item, key in (("worst hold", "worst"), ("worst setup", "setup")):
                tool = float(figures[(state, item)])
                mine = summary["all"][key]
                if mine == math.inf or abs(mine - tool) > 0.002:
                    raise CheckError(f"{corner} {mode} {state}: the endpoints give {item} {mine}, the timer {tool}")
            for group in CLASSES:
                if summary[group]["timed"] == 0:
                    raise CheckError(f"{corner} {mode} {state}: no {group} endpoint is timed")
            timing[(corner, mode, state)] = summary
            if state == "removed":
                for group in CLASSES:
                    kept = timing[(corner, mode, "kept")][group]["timed"]
                    if summary[group]["timed"] != kept:
                        raise CheckError(f"{corner} {mode}: {kept} {group} endpoints are timed with the buffers and"
                                         f" {summary[group]['timed']} without them")
            if corner == "FF" and mode == "func" and state == "removed":
                violating_units = Counter()
                for row in endpoints[state]:
                    if slack(row["hold_ps"]) < 0:
                        violating_units[(endpoint_unit(row["kind"], row["pin"]),
                                         endpoint_class(row["kind"], row["pin"]))] += 1
        log(f"{corner} {mode}: worst hold {figure(timing[(corner, mode, 'kept')]['all']['worst'])} ps kept,"
            f" {figure(timing[(corner, mode, 'removed')]['all']['worst'])} ps removed")

    # Count by unit, class, master and stage
    units = defaultdict(Counter)
    unit_area = Counter()
    masters = Counter()
    master_area = Counter()
    for row in inventory:
        unit = buffer_unit[row["name"]]
        units[unit][buffer_class[row["name"]]] += 1
        unit_area[unit] += float(row["area_um2"])
        masters[row["master"]] += 1
        master_area[row["master"]] += float(row["area_um2"])
    total_area = sum(master_area.values())
    class_count = Counter(buffer_class.values())
    stage_class = Counter((row["stage"], buffer_class[row["name"]]) for row in inventory)
    heads = Counter(row["head"] for row in inventory)
    longest = max(int(row["depth"]) for row in inventory) + 1

    # Write the table by unit
    args.out.mkdir(parents=True, exist_ok=True)
    unit_keys = sorted(set(units) | {unit for unit, _ in violating_units})
    with (args.out / "units.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "sub_unit", "scan_input", "functional", "both", "buffers", "area_um2",
                         "violating_scan_input_ff", "violating_functional_ff"])
        for unit in unit_keys:
            counts = units[unit]
            writer.writerow([unit[0], unit[1], counts["scan-input"], counts["functional"], counts["both"],
                             sum(counts.values()), f"{unit_area[unit]:.3f}",
                             violating_units[(unit, "scan-input")], violating_units[(unit, "functional")]])
        writer.writerow(["total", "", class_count["scan-input"], class_count["functional"], class_count["both"],
                         len(inventory), f"{total_area:.3f}",
                         timing[("FF", "func", "removed")]["scan-input"]["violating"],
                         timing[("FF", "func", "removed")]["functional"]["violating"]])

    # Write the report
    lines = [args.title, ""]
    lines.append(f"{len(inventory)} hold buffers, {100.0 * len(inventory) / standard:.2f}% of the {standard} standard cells"
                 f" (without fill, taps and macros), {total_area:.2f} um2 of cell area.")
    lines.append(f"They form {len(heads)} chains; the longest has {longest} buffers.")
    lines.append("")
    lines.append("Identification")
    lines.extend(table(["method", "buffers"], [
        ["instance name pattern", len(inventory)],
        ["new since placement, non-clock buffer", len(inventory) + len(others)],
        ["hold repair lines of the stage logs", sum(tree_log) + sum(route_log)],
    ]))
    if others:
        lines.append("New non-clock buffers outside the pattern: "
                     + ", ".join(f"{row['name']} {row['master']} ({row['stage']})" for row in others))
    lines.append("")
    lines.extend(table(["stage", "log lines", "buffers", "scan-input", "functional", "both"], [
        [stage, "+".join(str(count) for count in counts), by_stage[stage], stage_class[(stage, "scan-input")],
         stage_class[(stage, "functional")], stage_class[(stage, "both")]]
        for stage, counts in (("tree", tree_log), ("route", route_log))
    ]))
    lines.append("")
    lines.append("Buffers by master")
    lines.extend(table(["master", "buffers", "area um2"],
                       [[master, count, f"{master_area[master]:.2f}"] for master, count in masters.most_common()]
                       + [["total", len(inventory), f"{total_area:.2f}"]]))
    lines.append("")
    lines.append("Buffers by unit of the endpoints that they feed (violating: endpoints below 0 ps at FF func without them)")
    lines.extend(table(["unit", "sub-unit", "scan-input", "functional", "both", "buffers", "area um2",
                        "violating scan", "violating func"],
                       [[unit[0], unit[1], units[unit]["scan-input"], units[unit]["functional"], units[unit]["both"],
                         sum(units[unit].values()), f"{unit_area[unit]:.2f}", violating_units[(unit, "scan-input")],
                         violating_units[(unit, "functional")]] for unit in unit_keys]
                       + [["total", "", class_count["scan-input"], class_count["functional"], class_count["both"],
                           len(inventory), f"{total_area:.2f}",
                           timing[("FF", "func", "removed")]["scan-input"]["violating"],
                           timing[("FF", "func", "removed")]["functional"]["violating"]]]))
    lane_sub = defaultdict(Counter)
    for unit, counts in units.items():
        if unit[0].startswith("lane"):
            lane_sub[unit[1]].update(counts)
    lines.append("")
    lines.append(f"Lane sub-units, {LANE_WORDS[args.lanes]} lanes together")
    lines.extend(table(["sub-unit", "scan-input", "functional", "both", "buffers"],
                       [[sub, counts["scan-input"], counts["functional"], counts["both"], sum(counts.values())]
                        for sub, counts in sorted(lane_sub.items(), key=lambda item: -sum(item[1].values()))]))
    lines.append("")
    lines.append("Endpoints that the hold buffers feed, and those below 0 ps without them in func mode")
    fed_rows = []
    for kind, label in (("SI", "scan inputs (SI)"), ("D_", "register data pins"), ("MACRO", "SRAM inputs"),
                        ("GATE_", "clock gate enables"), ("PORT", "output ports")):
        pins = [name for name, found in fed.items() if found.startswith(kind)]
        if not pins:
            continue
        below = {corner: {pin for pin in pins if removed_hold[(corner, "func")].get(pin, math.inf) < 0}
                 for corner in ("FF", "SS")}
        fed_rows.append([label, len(pins), len(below["FF"]), len(below["SS"]), len(below["FF"] | below["SS"])])
    lines.extend(table(["endpoints", "fed", "below 0 FF", "below 0 SS", "below 0 either"], fed_rows))
    lines.append("Slacks at the SRAM inputs rest on the typical-only SRAM views and are estimates.")
    lines.append("")
    if args.by_kind:
        lines.extend(kind_tables(inventory, buffer_kind, buffer_unit, removed_rows, args.out / "kinds.csv"))
        lines.append("")
    lines.append("Timing with placement-estimated parasitics, in ps (kept: as routed; removed: without the hold buffers)")
    rows = []
    for corner, mode in SESSIONS:
        for state in STATES:
            summary = timing[(corner, mode, state)]
            rows.append([corner, mode, state,
                         figure(summary["scan-input"]["worst"]), summary["scan-input"]["violating"],
                         figure(summary["functional"]["worst"]), summary["functional"]["violating"],
                         figure(summary["all"]["worst"]), summary["all"]["violating"],
                         figure(summary["all"]["setup"]), figure(summary["all"]["fed_setup"])])
    lines.extend(table(["corner", "mode", "buffers", "hold scan", "viol scan", "hold func", "viol func",
                        "hold all", "viol all", "setup all", "setup fed"], rows))
    lines.append("")
    lines.append("Timed endpoints by class: " + ", ".join(
        f"{group} {timing[('FF', 'func', 'kept')][group]['timed']}" for group in CLASSES))
    for corner, mode in SESSIONS:
        summary = timing[(corner, mode, "removed")]
        lines.append(f"Worst without them at {corner} {mode}: scan-input {summary['scan-input']['worst_pin']},"
                     f" functional {summary['functional']['worst_pin']}")
    lines.append("")

    # Quote the routed figures
    final_log = args.logs / f"{args.layout.stem}.log"
    flow_hold = re.search(r"^worst slack min (\S+)", final_log.read_text(), re.M) if final_log.is_file() else None
    lines.append("Routed figures with extracted parasitics")
    lines.append(f"  flow, both corners, flow constraints: "
                 f"{flow_hold.group(1) + ' ps' if flow_hold else 'not found in ' + str(final_log)}")
    quoted, reason = signoff_figures(args.signoff, args.layout)
    if quoted is None:
        lines.append(f"  sign-off: not available, {reason}")
    else:
        figures, setup, verdict = quoted
        for (mode, corner), (value, pin) in figures.items():
            lines.append(f"  sign-off {corner} {mode} hold: {value:+.1f} ps at {pin}")
        if setup is not None:
            lines.append(f"  sign-off SS func setup: {setup:+.1f} ps (verdict {verdict})")
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    log(f"wrote {args.out / 'report.txt'} and {args.out / 'units.csv'}")
    log("PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        log(f"FAIL {error}")
        sys.exit(1)
