#!/usr/bin/env python3
# SRAM clock report

import argparse
import csv
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
SESSION_HEADER = ["kind", "macro", "pin", "late_ps", "early_ps", "setup_ps", "hold_ps"]
SESSION_KINDS = ("clock", "input", "output", "launch", "capture", "worst")
SHORT_NAME = re.compile(r"^gen_lane\[(\d+)\]\..*?u_(\w+)\.u_macro$")
CSV_HEADER = ["layout", "corner", "sram", "clock_pins", "clock_late_ps", "clock_early_ps", "clock_ps",
              "launching", "capturing", "registers", "registers_ps", "early_by_ps", "setup_in_ps", "hold_in_ps",
              "setup_out_ps", "hold_out_ps", "signoff_setup_in_ps", "signoff_hold_in_ps", "signoff_setup_out_ps",
              "signoff_hold_out_ps"]


class CheckError(Exception):
    pass


def log(message):
    print(f"sram-report: {message}", flush=True)


def number(text, where):
    if text == "inf":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise CheckError(f"{where}: cannot parse the number {text!r}") from None
    if not math.isfinite(value):
        raise CheckError(f"{where}: {text} is not a finite number")
    return value


def short_name(macro):
    match = SHORT_NAME.match(macro)
    return f"lane{match.group(1)} {match.group(2)}" if match else macro


def check_run(signoff, flow, stage):
    """Fail unless the sign-off run in the folder timed this layout's DEF."""
    report = signoff / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing, so {signoff} holds no finished sign-off run")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{report} does not parse: {error}") from None
    layout = flow / f"{stage}.def"
    if not layout.is_file():
        raise CheckError(f"{layout} is missing")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    recorded = data.get("inputs", {}).get(str(layout))
    if recorded is None:
        raise CheckError(f"{report} records no digest of {layout}")
    if recorded != digest:
        raise CheckError(f"the run in {signoff} timed another {layout}")
    return data


def read_signoff(path):
    """Per-endpoint slacks, worst slack by startpoint, register clock arrivals and SRAM pins from sign-off's sta.tsv."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    ends = {"max": {}, "min": {}}
    starts = {"max": {}, "min": {}}
    sinks = {}
    macro_pins = set()
    with path.open() as handle:
        for number_, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number_}"
            if fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in ends:
                    raise CheckError(f"{where}: cannot parse the slack line {line.strip()!r}")
                slack = number(fields[4], where) * 1000.0
                ends[fields[1]][fields[5]] = min(slack, ends[fields[1]].get(fields[5], math.inf))
                starts[fields[1]][fields[6]] = min(slack, starts[fields[1]].get(fields[6], math.inf))
            elif fields[0] == "sink":
                if len(fields) != 4:
                    raise CheckError(f"{where}: cannot parse the sink line {line.strip()!r}")
                sinks[fields[2]] = number(fields[3], where) * 1000.0
            elif fields[0] == "macro_pin":
                if len(fields) != 2 or "/" not in fields[1]:
                    raise CheckError(f"{where}: cannot parse the macro pin line {line.strip()!r}")
                macro_pins.add(fields[1])
    if not ends["max"] or not ends["min"] or not sinks or not macro_pins:
        raise CheckError(f"{path} lacks slack, sink or macro pin lines")
    return {"ends": ends, "starts": starts}, sinks, macro_pins


def read_session(path):
    """Rows of one router session, by SRAM, and the worst slacks of the layout."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    macros = {}
    worst = None
    with path.open(newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != SESSION_HEADER:
            raise CheckError(f"{path}: header {header}, expected {SESSION_HEADER}")
        for number_, row in enumerate(reader, 2):
            where = f"{path}:{number_}"
            if len(row) != len(SESSION_HEADER):
                raise CheckError(f"{where}: {len(row)} fields, expected {len(SESSION_HEADER)}")
            if worst is not None:
                raise CheckError(f"{where}: a row after the worst slacks")
            kind, macro, pin = row[:3]
            if kind not in SESSION_KINDS:
                raise CheckError(f"{where}: unknown kind {kind}")
            if kind == "worst":
                worst = (number(row[5], where), number(row[6], where))
                continue
            entry = macros.setdefault(macro, {name: {} for name in SESSION_KINDS})
            if pin in entry[kind]:
                raise CheckError(f"{where}: {kind} pin {pin} of {macro} is listed twice")
            if kind in ("input", "output"):
                entry[kind][pin] = (number(row[5], where), number(row[6], where))
            else:
                late, early = number(row[3], where), number(row[4], where)
                if math.isinf(late) or math.isinf(early):
                    raise CheckError(f"{where}: {pin} has no clock arrival")
                entry[kind][pin] = (late, early)
    if worst is None:
        raise CheckError(f"{path} ends before the worst slacks, so the session was cut short")
    for macro, entry in macros.items():
        for kind in ("clock", "input", "output", "launch", "capture"):
            if not entry[kind]:
                raise CheckError(f"{path}: {macro} has no {kind} row")
    return macros, worst


def midway(arrival):
    late, early = arrival
    return (late + early) / 2.0


def worst_of(values):
    finite = [value for value in values if not math.isinf(value)]
    return min(finite) if finite else math.inf


def summarize(macro, entry, slacks, sinks, where):
    """One SRAM's clock, its port registers and its slacks, with sign-off's own slacks beside."""
    clocks = list(entry["clock"].values())
    registers = {**entry["launch"], **entry["capture"]}
    offsets = []
    for pin, arrival in registers.items():
        if pin not in sinks:
            raise CheckError(f"{where}: sign-off gives no clock arrival for {pin}, a port register of {macro}")
        offsets.append(abs(midway(arrival) - sinks[pin]))
    signoff = {}
    for side in ("max", "min"):
        signoff[(side, "in")] = worst_of(slacks["ends"][side].get(pin, math.inf) for pin in entry["input"])
        signoff[(side, "out")] = worst_of(slacks["starts"][side].get(pin, math.inf) for pin in entry["output"])
    clock = sum(midway(arrival) for arrival in clocks) / len(clocks)
    register_mean = sum(midway(arrival) for arrival in registers.values()) / len(registers)
    return {
        "clock_pins": " ".join(sorted(pin.rsplit("/", 1)[1] for pin in entry["clock"])),
        "clock_late": sum(late for late, _ in clocks) / len(clocks),
        "clock_early": sum(early for _, early in clocks) / len(clocks),
        "clock": clock,
        "clock_spread": max(midway(arrival) for arrival in clocks) - min(midway(arrival) for arrival in clocks),
        "launching": len(entry["launch"]),
        "capturing": len(entry["capture"]),
        "registers": len(registers),
        "registers_ps": register_mean,
        "early_by": register_mean - clock,
        "setup_in": worst_of(setup for setup, _ in entry["input"].values()),
        "hold_in": worst_of(hold for _, hold in entry["input"].values()),
        "setup_out": worst_of(setup for setup, _ in entry["output"].values()),
        "hold_out": worst_of(hold for _, hold in entry["output"].values()),
        "signoff_setup_in": signoff[("max", "in")],
        "signoff_hold_in": signoff[("min", "in")],
        "signoff_setup_out": signoff[("max", "out")],
        "signoff_hold_out": signoff[("min", "out")],
        "sink_offset": max(offsets),
    }


def figure(value, width=9):
    return f"{'-':>{width}}" if math.isinf(value) else f"{value:{width}.1f}"


def main():
    parser = argparse.ArgumentParser(description="SRAM clock arrivals and slacks of two layouts, from router sessions")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the sessions' tables, LAYOUT_CORNER.tsv")
    parser.add_argument("--layout", nargs=4, action="append", required=True,
                        metavar=("NAME", "LABEL", "FLOW", "SIGNOFF"), help="layout name, label, flow folder, sign-off folder")
    parser.add_argument("--macros", type=int, required=True, help="SRAMs that every layout must have")
    parser.add_argument("--out", type=Path, required=True, help="folder for macros.csv and summary.txt")
    parser.add_argument("--stage", default="6_final", help="stage of the layout in each flow folder")
    args = parser.parse_args()
    lines = []

    def emit(text=""):
        print(text, flush=True)
        lines.append(text)

    rows = {}
    macro_set = None
    for name, label, flow, signoff in args.layout:
        flow, signoff = Path(flow), Path(signoff)
        log(f"{label}: checking that {signoff} timed {flow}/{args.stage}.def")
        report = check_run(signoff, flow, args.stage)
        for corner in CORNERS:
            session = args.sessions / f"{name}_{corner}.tsv"
            log(f"{label} {corner}: reading {session}")
            macros, worst = read_session(session)
            sta = signoff / "timing" / "func" / corner / "sta.tsv"
            log(f"{label} {corner}: reading {sta}")
            slacks, sinks, macro_pins = read_signoff(sta)
            listed = {pin.rsplit("/", 1)[0] for pin in macro_pins}
            for macro in sorted(listed ^ set(macros)):
                side = "lacks" if macro in listed else "adds"
                raise CheckError(f"the {label} {corner} session {side} SRAM {macro} against sign-off's {sta}")
            if len(macros) != args.macros:
                raise CheckError(f"{label} {corner}: {len(macros)} SRAMs, expected {args.macros}")
            if macro_set is None:
                macro_set = set(macros)
            elif set(macros) != macro_set:
                raise CheckError(f"{label} {corner}: the SRAMs differ from those of the first session")
            for macro, entry in macros.items():
                for pin in list(entry["input"]) + list(entry["output"]) + list(entry["clock"]):
                    if pin not in macro_pins:
                        raise CheckError(f"{label} {corner}: sign-off does not list the SRAM pin {pin}")
                rows[(name, corner, macro)] = summarize(macro, entry, slacks, sinks, f"{label} {corner}")
            figures = report.get("figures", {})
            expected = [figures.get(f"{kind}_slack_func_{corner}_ns") for kind in ("setup", "hold")]
            if None in expected:
                raise CheckError(f"{signoff}/report.json lacks the func {corner} slacks")
            offset = max(rows[(name, corner, macro)]["sink_offset"] for macro in macros)
            log(f"{label} {corner}: {len(macros)} SRAMs; worst setup {worst[0]:.2f} ps and hold {worst[1]:.2f} ps, "
                f"sign-off {1000.0 * expected[0]:.2f} and {1000.0 * expected[1]:.2f} ps; port register arrivals "
                f"within {offset:.2f} ps of sign-off's")

    # Write the table
    args.out.mkdir(parents=True, exist_ok=True)
    labels = {name: label for name, label, _, _ in args.layout}
    with (args.out / "macros.csv.new").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(CSV_HEADER)
        for (name, corner, macro), row in rows.items():
            writer.writerow([labels[name], corner, macro, row["clock_pins"]]
                            + [f"{row[key]:.3f}" if isinstance(row[key], float) else row[key]
                               for key in ("clock_late", "clock_early", "clock", "launching", "capturing", "registers",
                                           "registers_ps", "early_by", "setup_in", "hold_in", "setup_out", "hold_out",
                                           "signoff_setup_in", "signoff_hold_in", "signoff_setup_out",
                                           "signoff_hold_out")])
    (args.out / "macros.csv.new").rename(args.out / "macros.csv")

    # Print a table per corner
    emit("SRAM clocks against their port registers, func mode, on sign-off's parasitics, in ps")
    emit("Arrivals are of the rising edge, midway between the early and the late arrival, as sign-off's own.")
    emit("Port registers launch paths into the SRAM's inputs or capture paths from its outputs ('count').")
    emit("'early by' is the registers' mean arrival less the SRAM's; positive when the SRAM is clocked earlier.")
    if len(args.layout) == 1:
        emit(f"Only {args.layout[0][1]} is reported, because the other layout was not asked for.")
    for corner in CORNERS:
        emit()
        emit(f"{corner}")
        emit(f"{'sram':18}{'layout':11}{'clock':>8}{'registers':>11}{'early by':>10}{'setup in':>10}{'hold in':>9}"
             f"{'setup out':>11}{'hold out':>10}{'count':>7}")
        for macro in sorted(macro_set, key=short_name):
            for index, (name, label, _, _) in enumerate(args.layout):
                row = rows[(name, corner, macro)]
                emit(f"{short_name(macro) if index == 0 else '':18}{label:11}{figure(row['clock'], 8)}"
                     f"{figure(row['registers_ps'], 11)}{figure(row['early_by'], 10)}{figure(row['setup_in'], 10)}"
                     f"{figure(row['hold_in'], 9)}{figure(row['setup_out'], 11)}{figure(row['hold_out'], 10)}"
                     f"{row['registers']:7d}")
        for name, label, _, _ in args.layout:
            chosen = [rows[(name, corner, macro)] for macro in macro_set]
            inputs = max(abs(row["setup_in"] - row["signoff_setup_in"]) for row in chosen)
            holds = max(abs(row["hold_in"] - row["signoff_hold_in"]) for row in chosen)
            emit(f"{label} {corner}: worst setup in {min(row['setup_in'] for row in chosen):.1f}, hold in "
                 f"{min(row['hold_in'] for row in chosen):.1f}, setup out {min(row['setup_out'] for row in chosen):.1f},"
                 f" hold out {min(row['hold_out'] for row in chosen):.1f}; inputs within {inputs:.1f} (setup) and "
                 f"{holds:.1f} (hold) of sign-off's sta.tsv")
    (args.out / "summary.txt").write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out / 'macros.csv'} and {args.out / 'summary.txt'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"sram-report: FAIL {error}", flush=True)
        sys.exit(1)
