#!/usr/bin/env python3
# Flow-to-sign-off hold difference

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
CLASSES = ("macro", "SI", "D", "SE", "other")
CLASS_NAMES = {"macro": "SRAM macro input", "SI": "flop SI", "D": "flop D", "SE": "scan enable SE",
               "other": "other", "all": "all"}
CSV_HEADER = ["stage", "corner", "pin", "class", "role", "slack_ps"]
THIN_PS = 30.0
STEP_PS = 0.5
MOVED_PS = 0.01

# The flow has no TT corner. Its repair holds each endpoint at the worse of
# its two corners, so that is what it reads for TT.
FLOW_CORNERS = {"SS": ("SS",), "TT": ("SS", "FF"), "FF": ("FF",)}

# Session files and the stages each must hold, by corner
CORNER_STAGES = ("corrected", "corrected_func", "corrected_shift", "signoff_rc_func", "signoff_rc_shift")
SESSION_STAGES = {"flow.csv": {"flow": ("SS", "FF")}}
for _corner in CORNERS:
    SESSION_STAGES[f"{_corner}.csv"] = {stage: (_corner,) for stage in CORNER_STAGES}
    SESSION_STAGES[f"replay_{_corner}.csv"] = {stage: (_corner,) for stage in ("replay_func", "replay_shift")}

# Steps from the flow's view to sign-off, each changing one thing
STEPS = [
    ("flow", "flow as it stands", None),
    ("corrected", "one corner a session", "corner mixing"),
    ("corrected_{mode}", "scan_en held as in the mode", "case analysis of scan_en"),
    ("signoff_rc_{mode}", "sign-off's parasitics", "extraction"),
    ("replay_{mode}", "sign-off's SEQ copies, SDC after parasitics", "Liberty and port reference"),
    ("signoff", "sign-off", "timer"),
]

TSV_SLACK = re.compile(r"^slack\tmin\t([a-z ]+)\t([01])\t(-?\d+\.\d+)\t(\S+)\t(\S*)$")
TSV_WORST = re.compile(r"^worst\tmin\t(-?\d+\.\d+)$")
REPORT_SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


class CheckError(Exception):
    pass


def log(message):
    print(f"hold-difference: {message}", flush=True)


def read_signoff(folder, corner, mode):
    """Per-endpoint hold slack in ps from sign-off's sta.tsv, checked against its worst line and hold.rpt."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    slacks = {}
    ports = set()
    worst = None
    ended = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("slack\tmin\t"):
                match = TSV_SLACK.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: cannot parse the hold slack line {line[:120]!r}")
                pin = match.group(4)
                if pin in slacks:
                    raise CheckError(f"{path}:{number}: endpoint {pin} is listed twice")
                slacks[pin] = float(match.group(3)) * 1000.0
                if match.group(2) == "1" or "/" not in match.group(5):
                    ports.add(pin)
            elif line.startswith("worst\tmin"):
                match = TSV_WORST.match(line)
                if not match:
                    raise CheckError(f"{path}:{number}: cannot parse the worst hold line {line!r}")
                worst = float(match.group(1)) * 1000.0
            elif line == "end":
                ended = True
    if not ended:
        raise CheckError(f"{path} has no end line, so it was cut short")
    if not slacks or worst is None:
        raise CheckError(f"{path} has no hold slacks or no worst hold line")
    if abs(min(slacks.values()) - worst) > 0.001:
        raise CheckError(f"{path}: worst hold {worst:.3f} ps, but the least endpoint slack is "
                         f"{min(slacks.values()):.3f} ps")

    # The report holds only the five worst paths, but its first must agree.
    report = path.with_name("hold.rpt")
    if not report.is_file():
        raise CheckError(f"{report} is missing")
    first = next((REPORT_SLACK.match(line) for line in report.open() if REPORT_SLACK.match(line)), None)
    if first is None:
        raise CheckError(f"{report} has no slack line")
    if abs(float(first.group(1)) * 1000.0 - worst) > 0.051:
        raise CheckError(f"{report}: worst slack {first.group(1)} ns disagrees with {path}")
    return slacks, worst, ports


def read_sessions(folder):
    """Slacks by (stage, corner) and the class of each pin, from the router's CSV files."""
    slacks = defaultdict(dict)
    classes = {}
    for name, stages in SESSION_STAGES.items():
        path = folder / name
        if not path.is_file():
            raise CheckError(f"{path} is missing")
        with path.open(newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != CSV_HEADER:
                raise CheckError(f"{path}: header {header}, expected {CSV_HEADER}")
            for number, row in enumerate(reader, 2):
                if len(row) != len(CSV_HEADER):
                    raise CheckError(f"{path}:{number}: {len(row)} fields, expected {len(CSV_HEADER)}")
                stage, corner, pin, kind, _, text = row
                if corner not in stages.get(stage, ()):
                    raise CheckError(f"{path}:{number}: stage {stage} at corner {corner} does not belong here")
                if kind not in CLASSES:
                    raise CheckError(f"{path}:{number}: unknown endpoint class {kind}")
                try:
                    value = float(text)
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot parse slack {text!r}") from None
                if not math.isfinite(value):
                    raise CheckError(f"{path}:{number}: slack {text} is not finite")
                if pin in slacks[(stage, corner)]:
                    raise CheckError(f"{path}:{number}: endpoint {pin} is listed twice for {stage} {corner}")
                if classes.setdefault(pin, kind) != kind:
                    raise CheckError(f"{path}:{number}: {pin} is {kind} here and {classes[pin]} elsewhere")
                slacks[(stage, corner)][pin] = value
        for stage, corners in stages.items():
            for corner in corners:
                if not slacks.get((stage, corner)):
                    raise CheckError(f"{path} has no rows of {stage} at {corner}")
    return slacks, classes


def spef_nets(path):
    """Total capacitance and summed resistance of each net, by its name without escapes."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    names = {}
    nets = {}
    current = None
    mapping = False
    resistors = False
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("*NAME_MAP"):
                mapping = True
            elif mapping and line[:1] == "*" and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif mapping and line.strip():
                mapping = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    raise CheckError(f"{path}:{number}: cannot parse {line.strip()!r}")
                current = names.get(fields[1], fields[1]).replace("\\", "")
                nets[current] = [float(fields[2]), 0.0]
                resistors = False
            elif line.startswith("*RES"):
                resistors = True
            elif line.startswith(("*CAP", "*CONN", "*END")):
                resistors = False
            elif resistors and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    raise CheckError(f"{path}:{number}: cannot parse the resistor {line.strip()!r}")
                nets[current][1] += float(fields[3])
    if not nets:
        raise CheckError(f"{path} has no nets")
    return nets


def same_nets(nets, reference, path, reference_path):
    if set(nets) != set(reference):
        odd = sorted(set(nets) ^ set(reference))
        raise CheckError(f"{path} and {reference_path} differ in {len(odd)} nets, first {odd[0]}")


def spread(nets, reference, path, reference_path):
    """Largest relative difference of capacitance or resistance between two extractions of the same nets."""
    same_nets(nets, reference, path, reference_path)
    largest = 0.0
    for net, (capacity, resistance) in nets.items():
        for value, other in zip((capacity, resistance), reference[net]):
            largest = max(largest, abs(value - other) / max(abs(other), 1e-12))
    return largest


def flow_view(slacks, corner):
    readings = [slacks[("flow", tag)] for tag in FLOW_CORNERS[corner]]
    for reading in readings[1:]:
        if set(reading) != set(readings[0]):
            raise CheckError("the flow's two corners time different endpoints")
    return {pin: min(reading[pin] for reading in readings) for pin in readings[0]}


def percentile(ordered, share):
    """Linear interpolation between the closest ranks."""
    if not ordered:
        return math.nan
    place = share * (len(ordered) - 1)
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def round_up(value):
    return math.ceil(value / STEP_PS - 1e-9) * STEP_PS


def figures(ordered, shares, width):
    return "".join(f"{percentile(ordered, share):{width}.2f}" if ordered else f"{'-':>{width}}" for share in shares)


def distribution(differences):
    ordered = sorted(differences)
    return figures(ordered, (1.0, 0.999, 0.99, 0.5), 9) + f"{len(ordered):7d}"


def check_endpoints(view, signoff, classes, where):
    """Every sign-off endpoint must be timed; the view may add only SE pins, which sign-off holds constant."""
    missing = sorted(set(signoff) - set(view))
    if missing:
        raise CheckError(f"{where}: {len(missing)} sign-off endpoints are not timed, first {missing[0]}")
    extra = sorted(pin for pin in set(view) - set(signoff) if classes[pin] != "SE")
    if extra:
        raise CheckError(f"{where}: {len(extra)} endpoints that are not SE pins lack a sign-off slack, "
                         f"first {extra[0]}")


def main():
    parser = argparse.ArgumentParser(description="Compare the router's hold slacks with sign-off's, per endpoint.")
    parser.add_argument("--sessions", type=Path, required=True, help="folder of the router sessions' CSV files")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off results of the layout")
    parser.add_argument("--flow-spef", type=Path, required=True, help="the flow's own extraction")
    parser.add_argument("--out", type=Path, required=True, help="summary file")
    args = parser.parse_args()
    lines = []

    def emit(text=""):
        print(text, flush=True)
        lines.append(text)

    log(f"reading the router sessions in {args.sessions}")
    slacks, classes = read_sessions(args.sessions)

    log(f"reading sign-off's per-endpoint hold slacks in {args.signoff}/timing")
    signoff = {}
    worst = {}
    ports = set()
    for corner in CORNERS:
        for mode in MODES:
            signoff[(corner, mode)], worst[(corner, mode)], found = read_signoff(args.signoff, corner, mode)
            ports |= found
    reference = signoff[(CORNERS[0], MODES[0])]
    for key, found in signoff.items():
        for pin in sorted(set(reference) ^ set(found)):
            side = "lacks" if pin in reference else "adds"
            raise CheckError(f"sign-off {key[0]} {key[1]} {side} endpoint {pin} against {CORNERS[0]} {MODES[0]}")
    log(f"{len(reference)} sign-off endpoints in each of {len(signoff)} corner and mode runs")

    # Compare the extractions
    log(f"reading {args.flow_spef}")
    flow_nets = spef_nets(args.flow_spef)
    via_spread = 0.0
    for corner in CORNERS:
        path = args.sessions / f"{corner}.spef"
        log(f"reading {path}")
        via_spread = max(via_spread, spread(spef_nets(path), flow_nets, path, args.flow_spef))
    signoff_spef = args.signoff / "parasitics" / "SS.spef"
    log(f"reading {signoff_spef}")
    signoff_nets = spef_nets(signoff_spef)
    same_nets(signoff_nets, flow_nets, signoff_spef, args.flow_spef)

    views = {"flow": lambda corner: flow_view(slacks, corner),
             "corrected": lambda corner: slacks[("corrected", corner)]}
    differences = {}
    emit("Hold slack of the router against sign-off, per endpoint, in ps")
    emit()
    emit(f"flow: {args.flow_spef.name} for both corners, flow SDC (scan_en free), TT read as the worse of SS and FF")
    emit("corrected: one corner a session, extracted with sign-off's via resistances, flow SDC")
    emit("difference = router slack - sign-off slack, over the thin endpoints, whose sign-off hold slack is below "
         f"{THIN_PS:.0f} ps")
    emit("Sign-off's slacks come from sta.tsv, which lists every endpoint. Its hold.rpt holds only the five worst")
    emit("paths.")
    for view, timing in views.items():
        for corner in CORNERS:
            reading = timing(corner)
            emit()
            emit(f"{view} {corner}")
            emit(f"{'mode':6}{'class':18}{'max':>9}{'99.9%':>9}{'99%':>9}{'median':>9}{'count':>7}"
                 f"{'worst router':>14}{'worst sign-off':>16}")
            largest = -math.inf
            for mode in MODES:
                thin = signoff[(corner, mode)]
                check_endpoints(reading, thin, classes, f"{view} {corner} {mode}")
                shared = [pin for pin in thin if thin[pin] < THIN_PS]
                for kind in CLASSES + ("all",):
                    chosen = [reading[pin] - thin[pin] for pin in shared if kind in ("all", classes[pin])]
                    if kind == "all":
                        largest = max([largest] + chosen)
                        router_worst = min(reading[pin] for pin in thin)
                        tail = f"{router_worst:14.2f}{worst[(corner, mode)]:16.2f}"
                    else:
                        tail = ""
                    emit(f"{mode:6}{CLASS_NAMES[kind]:18}{distribution(chosen)}{tail}")
            only = [pin for pin in reading if pin not in signoff[(corner, MODES[0])]]
            emit(f"router worst over all {len(reading)} endpoints {min(reading.values()):.2f}, "
                 f"of which {len(only)} SE pins that sign-off holds constant")
            differences[(view, corner)] = largest

    # Split the difference into causes
    emit()
    emit("Steps from the flow to sign-off, over the thin endpoints of each mode: max and median of")
    emit("(step slack - sign-off slack), and how many endpoints of all moved from the step before, of them")
    emit("how many are ports or start at one")
    for corner in CORNERS:
        for mode in MODES:
            thin = signoff[(corner, mode)]
            shared = [pin for pin in thin if thin[pin] < THIN_PS]
            emit()
            emit(f"{corner} {mode}")
            emit(f"{'step':46}{'cause':28}{'max':>8}{'median':>8}{'moved':>7}{'ports':>7}{'by up to':>10}")
            before = None
            for stage, label, cause in STEPS:
                if stage == "corrected" and corner == "TT":
                    label, cause = "TT corner of its own", "TT corner"
                if stage == "flow":
                    reading = flow_view(slacks, corner)
                elif stage == "signoff":
                    reading = thin
                else:
                    reading = slacks[(stage.format(mode=mode), corner)]
                check_endpoints(reading, thin, classes, f"{stage.format(mode=mode)} {corner}")
                ordered = sorted(reading[pin] - thin[pin] for pin in shared)
                moved = ""
                if before is not None:
                    shifts = {pin: reading[pin] - before[pin] for pin in thin}
                    count = [pin for pin, shift in shifts.items() if abs(shift) > MOVED_PS]
                    extreme = max(shifts.values(), key=abs)
                    moved = f"{len(count):7d}{len(ports.intersection(count)):7d}{extreme:10.2f}"
                emit(f"{label:46}{cause or '':28}{figures(ordered, (1.0, 0.5), 8)}{moved}")
                before = reading
    emit()
    emit("Extraction, per net: total capacitance and the sum of the resistors")
    emit(f"router with sign-off's cut resistances against {args.flow_spef.name}: largest relative difference "
         f"{via_spread:.2e}, so the via resistances change nothing (setRC.tcl gives V1 to V8 the same values)")
    capacity = [flow_nets[net][0] / signoff_nets[net][0] for net in flow_nets if signoff_nets[net][0] > 0]
    resistance = [flow_nets[net][1] / signoff_nets[net][1] for net in flow_nets if signoff_nets[net][1] > 0]
    capacity.sort()
    resistance.sort()
    total = sum(value[0] for value in flow_nets.values()) / sum(value[0] for value in signoff_nets.values())
    emit(f"{args.flow_spef.name} against sign-off's {signoff_spef.name}: capacitance ratio median "
         f"{percentile(capacity, 0.5):.3f} (1% {percentile(capacity, 0.01):.3f}, 99% {percentile(capacity, 0.99):.3f}, "
         f"total {total:.3f}), resistance ratio median {percentile(resistance, 0.5):.3f} "
         f"(1% {percentile(resistance, 0.01):.3f}, 99% {percentile(resistance, 0.99):.3f})")

    # Round the differences
    emit()
    for view in views:
        for corner in CORNERS:
            largest = differences[(view, corner)]
            prefix = "difference" if view == "flow" else "difference corrected"
            if largest == -math.inf:
                emit(f"{prefix} {corner} 0.0 (no endpoint below {THIN_PS:.0f} ps)")
            elif largest <= 0:
                emit(f"{prefix} {corner} 0.0 (the router reads every thin endpoint worse, "
                     f"by at least {-largest:.2f} ps)")
            else:
                emit(f"{prefix} {corner} {round_up(largest):.1f}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    log(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"hold-difference: FAIL {error}", flush=True)
        sys.exit(1)
