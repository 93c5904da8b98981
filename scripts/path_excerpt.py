#!/usr/bin/env python3
# Worst path excerpts

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

USAGE = """\
examples:
  python3 scripts/path_excerpt.py build/signoff/brocket_rdoq
  python3 scripts/path_excerpt.py build/signoff/brocket_rdoq-final shift
  python3 scripts/path_excerpt.py --report build/signoff/brocket_rdoq/timing/func/TT/setup.rpt

A run folder gives the worst setup path of timing/MODE/SS/setup.rpt and the
worst hold path of timing/MODE/FF/hold.rpt. Every path of a report is read,
and the worst is the one with the least slack over all path groups. Times are
printed in ps, from reports written in ns.

The exit status is 1, with a message and no excerpt, when a report is
missing or empty, or when any line of it cannot be read as part of a path.
A report cut short inside its second path must fail, with exit status 1 and
"setup_truncated.rpt:60: the path ends before its data arrival time":
  python3 scripts/path_excerpt.py --report tests/cases/setup_truncated.rpt
"""

CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")
FLAVOUR = re.compile(r"_ASAP7_75t_[A-Z]+$")

CLOCK_LABELS = {
    "clock source latency",
    "clock network delay (propagated)",
    "clock network delay (ideal)",
}
DATA_LABELS = {
    "input external delay",
    "time given to startpoint",
}
CHECK_LABELS = {
    "clock uncertainty",
    "clock reconvergence pessimism",
    "library setup time",
    "library hold time",
    "clock gating setup time",
    "clock gating hold time",
    "recovery time",
    "removal time",
    "data check setup time",
    "data check hold time",
    "output external delay",
    "max_delay",
    "min_delay",
    "time borrowed from endpoint",
    "cycle adjustment",
}


class ReportError(Exception):
    pass


@dataclass
class Row:
    number: int
    text: str
    edge: str = " "
    values: dict = field(default_factory=dict)
    pin: str = ""
    cell: str = ""

    def get(self, column):
        return self.values.get(column)


@dataclass
class TimingPath:
    startpoint: str
    start_kind: str
    endpoint: str
    end_kind: str
    group: str
    check: str
    launch: list
    capture: list
    arrival: float = 0.0
    required: float = 0.0
    slack: float = 0.0
    verdict: str = ""
    line: int = 0
    source: str = ""


def log(message):
    print(f"path_excerpt: {message}", file=sys.stderr, flush=True)


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def decimals(text):
    return len(text.split(".", 1)[1]) if "." in text else 0


class Reader:
    def __init__(self, report):
        self.report = report
        if not report.is_file():
            raise ReportError(f"{report}: no such report")
        self.lines = report.read_text(errors="replace").splitlines()
        if not any(line.strip() for line in self.lines):
            raise ReportError(f"{report}: the report is empty")
        self.index = 0
        self.places = 0

    def fail(self, message):
        where = min(self.index + 1, len(self.lines))
        raise ReportError(f"{self.report}:{where}: {message}")

    def peek(self):
        return self.lines[self.index] if self.index < len(self.lines) else None

    def take(self, what):
        line = self.peek()
        if line is None:
            self.fail(f"the report ends where {what} was expected")
        self.index += 1
        return line

    def skip_blank(self):
        while self.peek() is not None and not self.peek().strip():
            self.index += 1

    def point(self, keyword):
        line = self.take(f"'{keyword}:'")
        if not line.startswith(f"{keyword}: "):
            self.index -= 1
            self.fail(f"expected '{keyword}:', found '{line.strip()}'")
        words = line.split(None, 2)
        name = words[1]
        kind = words[2].strip() if len(words) > 2 else ""
        following = self.peek()
        if not kind and following is not None and following.strip().startswith("("):
            kind = self.take("a description").strip()
        if not (kind.startswith("(") and kind.endswith(")")):
            self.fail(f"no description of the {keyword.lower()} {name}")
        return name, kind[1:-1]

    def field_value(self, keyword):
        line = self.take(f"'{keyword}:'")
        if not line.startswith(f"{keyword}: "):
            self.index -= 1
            self.fail(f"expected '{keyword}:', found '{line.strip()}'")
        return line.split(":", 1)[1].strip()

    def dashes(self):
        line = self.take("a dashed line")
        if not re.fullmatch(r"-{20,}", line.strip()):
            self.index -= 1
            self.fail(f"expected a dashed line, found '{line.strip()}'")

    def header(self):
        line = self.take("the column header")
        if "Description" not in line or "Delay" not in line or "Time" not in line:
            self.index -= 1
            self.fail(f"expected the column header, found '{line.strip()}'")
        columns = {}
        for match in re.finditer(r"\S+", line):
            if match.group() == "Description":
                break
            columns[match.end()] = match.group()
        return columns

    def row(self, columns):
        line = self.take("a path line")
        number = self.index
        if not line.strip():
            self.index -= 1
            self.fail("blank line inside a path")
        values = {}
        text = ""
        for match in re.finditer(r"\S+", line):
            token = match.group()
            if NUMBER.match(token):
                column = columns.get(match.end())
                if column is None or column in values:
                    self.index -= 1
                    self.fail(f"number '{token}' stands under no column")
                values[column] = float(token)
                self.places = max(self.places, decimals(token))
                continue
            text = line[match.start():].strip()
            break
        row = Row(number, text, values=values)
        if text[:2] in ("^ ", "v "):
            row.edge, row.text = text[0], text[2:].strip()
        pin = PIN.match(row.text)
        if pin:
            row.pin, row.cell = pin.groups()
        elif not (CLOCK_EDGE.match(row.text) or row.text in CLOCK_LABELS | DATA_LABELS | CHECK_LABELS
                  or row.text in ("data arrival time", "data required time") or SLACK.match(row.text)):
            self.index -= 1
            self.fail(f"unknown line '{line.strip()}'")
        if "Time" not in values:
            self.index -= 1
            self.fail(f"no time on '{line.strip()}'")
        return row

    def section(self, columns, closing):
        rows = []
        while True:
            if self.peek() is None or not self.peek().strip():
                self.fail(f"the path ends before its {closing}")
            row = self.row(columns)
            if row.text == closing:
                return rows, row
            if row.text.startswith("data ") or SLACK.match(row.text):
                self.index -= 1
                self.fail(f"'{row.text}' found before the {closing}")
            rows.append(row)

    def path(self):
        first = self.index + 1
        startpoint, start_kind = self.point("Startpoint")
        endpoint, end_kind = self.point("Endpoint")
        group = self.field_value("Path Group")
        check = self.field_value("Path Type")
        if check not in ("max", "min"):
            self.index -= 1
            self.fail(f"path type '{check}' is neither max nor min")
        self.skip_blank()
        columns = self.header()
        self.dashes()

        # launch side and capture side
        launch, arrival = self.section(columns, "data arrival time")
        self.skip_blank()
        capture, required = self.section(columns, "data required time")

        # summary below the second dashed line
        self.dashes()
        required_again = self.row(columns)
        arrival_again = self.row(columns)
        self.dashes()
        slack = self.row(columns)
        verdict = SLACK.match(slack.text)
        if (required_again.text, arrival_again.text) != ("data required time", "data arrival time") or not verdict:
            self.fail("the summary is not required time, arrival time and slack")

        path = TimingPath(startpoint, start_kind, endpoint, end_kind, group, check, launch, capture,
                          arrival.get("Time"), required.get("Time"), slack.get("Time"), verdict.group(1),
                          first, str(self.report))
        self.verify(path, required_again.get("Time"), -arrival_again.get("Time"))
        return path

    # check the sums, to catch a damaged or cut line
    def verify(self, path, required_again, arrival_again):
        tolerance = 1.5 * 10 ** -self.places + 1e-9
        for rows in (path.launch, path.capture):
            total = 0.0
            for row in rows:
                delay = row.get("Delay")
                if delay is not None and abs(total + delay - row.get("Time")) > tolerance:
                    raise ReportError(f"{self.report}:{row.number}: the time does not follow from the delay")
                total = row.get("Time")
        if not path.launch or abs(path.launch[-1].get("Time") - path.arrival) > tolerance:
            raise ReportError(f"{self.report}:{path.line}: the data arrival time is not the last launch time")
        if not path.capture or abs(path.capture[-1].get("Time") - path.required) > tolerance:
            raise ReportError(f"{self.report}:{path.line}: the data required time is not the last capture time")
        if abs(required_again - path.required) > tolerance or abs(arrival_again - path.arrival) > tolerance:
            raise ReportError(f"{self.report}:{path.line}: the summary differs from the path")
        expected = path.required - path.arrival if path.check == "max" else path.arrival - path.required
        if abs(expected - path.slack) > tolerance:
            raise ReportError(f"{self.report}:{path.line}: the slack does not follow from the times")
        if (path.verdict == "MET" and path.slack < 0) or (path.verdict == "VIOLATED" and path.slack > 0):
            raise ReportError(f"{self.report}:{path.line}: slack {path.slack} is marked {path.verdict}")

    def paths(self):
        found = []
        while True:
            self.skip_blank()
            if self.peek() is None:
                return found
            found.append(self.path())


@dataclass
class Split:
    clock_rows: list
    data_rows: list
    edge: Row = None
    clock_pin: str = ""


def split_launch(path):
    rows = path.launch
    for index, row in enumerate(rows):
        if row.text in DATA_LABELS:
            start = index
            break
        if row.pin and instance_of(row.pin) == path.startpoint:
            following = rows[index + 1] if index + 1 < len(rows) else None
            clock_pin = following is not None and instance_of(following.pin or "") == path.startpoint
            start = index + 1 if clock_pin else index
            break
    else:
        raise ReportError(f"{path.source}:{path.line}: the data path of {path.startpoint} has no start")
    return clock_part(rows[:start], rows[start:], path)


def split_capture(path):
    rows = path.capture
    start = len(rows)
    for index, row in enumerate(rows):
        if not (row.pin or CLOCK_EDGE.match(row.text) or row.text in CLOCK_LABELS):
            start = index
            break
    for row in rows[start:]:
        if row.text not in CHECK_LABELS:
            raise ReportError(f"{path.source}:{row.number}: '{row.text}' after the capture clock")
    return clock_part(rows[:start], rows[start:], path)


def clock_part(clock_rows, rest, path):
    for row in clock_rows:
        if not (row.pin or CLOCK_EDGE.match(row.text) or row.text in CLOCK_LABELS):
            raise ReportError(f"{path.source}:{row.number}: '{row.text}' inside the clock path")
    edges = [row for row in clock_rows if CLOCK_EDGE.match(row.text)]
    pins = [row.pin for row in clock_rows if row.pin]
    return Split(clock_rows, rest, edges[0] if edges else None, pins[-1] if pins else "")


def ps(value, sign=False):
    if value is None:
        return ""
    return f"{value * 1000:+.1f}" if sign else f"{value * 1000:.1f}"


def common_prefix(pins):
    parts = [instance_of(pin).split(".")[:-1] for pin in pins]
    if not parts or any(not part for part in parts):
        return ""
    prefix = parts[0]
    for part in parts[1:]:
        length = 0
        while length < min(len(prefix), len(part)) and prefix[length] == part[length]:
            length += 1
        prefix = prefix[:length]
    return ".".join(prefix)


def table_line(fanout="", slew="", delay="", time="", edge=" ", text=""):
    return f"{fanout:>6} {slew:>7} {delay:>8} {time:>9} {edge} {text}".rstrip()


def clock_lines(split, prefix, side):
    if not split.clock_rows:
        return []
    lines = []
    origin = 0.0
    if split.edge:
        origin = split.edge.get("Time")
        name, direction = CLOCK_EDGE.match(split.edge.text).groups()
        lines.append(table_line(delay=ps(origin), time=ps(origin), text=f"clock {name} ({direction} edge)"))
    arrival = split.clock_rows[-1].get("Time")
    cells = sum(1 for row in split.clock_rows if driving(row))
    target = short(split.clock_pin, prefix) if split.clock_pin else "the port"
    lines.append(table_line(delay=ps(arrival - origin), time=ps(arrival),
                            text=f"{side} clock network, {cells} cells, to {target}"))
    return lines


def driving(row):
    return bool(row.pin) and "/" in row.pin and row.get("Fanout") is not None


def network(split):
    if not split.clock_rows:
        return None
    origin = split.edge.get("Time") if split.edge else 0.0
    return split.clock_rows[-1].get("Time") - origin


def short(pin, prefix):
    return pin[len(prefix) + 1:] if prefix and pin.startswith(prefix + ".") else pin


def cell_summary(rows, total):
    delays = {}
    counts = {}
    for row in rows:
        if not driving(row) or row.get("Delay") is None:
            continue
        family = FLAVOUR.sub("", row.cell)
        delays[family] = delays.get(family, 0.0) + row.get("Delay")
        counts[family] = counts.get(family, 0) + 1
    ranked = sorted(delays, key=lambda family: -delays[family])
    parts = []
    for family in ranked[:4]:
        share = f" ({100 * delays[family] / total:.0f}%)" if total > 0 else ""
        parts.append(f"{family} x{counts[family]} {ps(delays[family])} ps{share}")
    rest = ranked[4:]
    if rest:
        parts.append(f"{len(rest)} other cells {ps(sum(delays[family] for family in rest))} ps")
    return ", ".join(parts)


def excerpt(path, title, count, groups):
    launch = split_launch(path)
    capture = split_capture(path)
    pins = [row.pin for row in launch.data_rows if row.pin and "/" in row.pin]
    pins += [pin for pin in (launch.clock_pin, capture.clock_pin) if "/" in pin]
    prefix = common_prefix(pins)

    # heading
    lines = [
        f"{title}, worst of {count} paths read, groups {', '.join(repr(group) for group in groups)}",
        f"startpoint  {path.startpoint} ({path.start_kind})",
        f"endpoint    {path.endpoint} ({path.end_kind})",
        f"path group  {path.group}",
    ]
    if prefix:
        lines.append(f"pins below are under {prefix}")
    lines += ["", table_line("fanout", "slew", "delay", "time", " ", "description")]

    # launch clock and data path
    lines += clock_lines(launch, prefix, "launch")
    for row in launch.data_rows:
        fanout = row.get("Fanout")
        text = f"{short(row.pin, prefix)} ({row.cell})" if row.pin else row.text
        lines.append(table_line("" if fanout is None else f"{fanout:.0f}", ps(row.get("Slew")),
                                ps(row.get("Delay")), ps(row.get("Time")), row.edge, text))
    lines.append(table_line(time=ps(path.arrival), text="data arrival time"))

    # capture clock and check
    lines.append("")
    lines += clock_lines(capture, prefix, "capture")
    for row in capture.data_rows:
        lines.append(table_line(delay=ps(row.get("Delay")), time=ps(row.get("Time")), text=row.text))
    lines.append(table_line(time=ps(path.required), text="data required time"))
    lines.append(table_line(time=ps(path.slack, sign=True), text=f"slack ({path.verdict})"))

    # delay by cell
    start = launch.clock_rows[-1].get("Time") if launch.clock_rows else 0.0
    data_delay = path.arrival - start
    cells = sum(1 for row in launch.data_rows if driving(row))
    lines.append("")
    lines.append(f"data path {ps(data_delay)} ps through {cells} cell{'' if cells == 1 else 's'}, "
                 f"by cell: {cell_summary(launch.data_rows, data_delay) or 'none'}")

    # skew between the two clock networks
    if network(launch) is not None and network(capture) is not None:
        lines.append(f"capture minus launch clock network: {ps(network(capture) - network(launch), sign=True)} ps")
    return lines


def worst(report, check):
    paths = Reader(report).paths()
    if not paths:
        raise ReportError(f"{report}: no path in the report")
    for path in paths:
        if path.check != check:
            raise ReportError(f"{report}:{path.line}: a {path.check} path in a {check} report")
    chosen = min(paths, key=lambda path: path.slack)
    groups = sorted({path.group for path in paths})
    log(f"{report}: {len(paths)} paths read, worst slack {ps(chosen.slack, sign=True)} ps in group {chosen.group}")
    return chosen, len(paths), groups


def literal_block(heading, lines):
    body = [f"   {line}" if line else "" for line in lines]
    return [heading, "", ".. code-block:: text", ""] + body + [""]


def main():
    parser = argparse.ArgumentParser(
        description="Print the worst setup and hold paths of a sign-off run as reStructuredText literal blocks.",
        epilog=USAGE, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", nargs="?", help="sign-off run folder, e.g. build/signoff/brocket_rdoq")
    parser.add_argument("mode", nargs="?", default="func", help="timing mode (default func)")
    parser.add_argument("--report", type=Path, help="excerpt one setup.rpt or hold.rpt instead of a run")
    args = parser.parse_args()
    if bool(args.run) == bool(args.report):
        parser.error("give either a run folder or --report")

    # gather the reports
    if args.report:
        check = "min" if args.report.name.startswith("hold") else "max"
        side = "hold" if check == "min" else "setup"
        jobs = [(args.report, check, f"Worst {side} path of {args.report}:", side)]
    else:
        run = Path(args.run)
        name = run.resolve().name
        jobs = []
        for corner, report, check, side in (("SS", "setup.rpt", "max", "setup"), ("FF", "hold.rpt", "min", "hold")):
            relative = Path("timing", args.mode, corner, report)
            heading = f"Worst {side} path of {name} at {corner} in the {args.mode} mode ({relative}):"
            jobs.append((run / relative, check, heading, f"{side}, {args.mode}, {corner}"))

    # read every report before printing any
    blocks = []
    try:
        for report, check, heading, title in jobs:
            path, count, groups = worst(report, check)
            blocks.append(literal_block(heading, excerpt(path, title, count, groups)))
    except (ReportError, OSError, UnicodeDecodeError) as error:
        log(f"FAIL, {error}")
        return 1

    for block in blocks:
        print("\n".join(block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
