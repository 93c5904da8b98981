#!/usr/bin/env python3
"""Level-bus pause ECO: find the nets in each lane and write the edits."""

import argparse
import gzip
import glob
import math
import os
import re
import sys

# Registers of the lane's buffer control, as synthesis names them
BUFFER = "gen_lane[{lane}].u_lane.u_buffer_ctrl."
REGISTERS = {
    "beat_sub": "beat_sub_q$_DFFE_PP_",
    "lvl_valid": "lvl_valid_q$_DFFE_PP_",
    "out_active": "out_active_q$_DFFE_PP_",
    "out_half": "out_half_q$_DFFE_PP_",
    "tag_valid": "tag_valid_q[0]$_DFF_P_",
    "tag_out": "tag_out_q[0]$_DFF_P_",
    "tag_last": "tag_last_q[0]$_DFF_P_",
}
for index in range(3):
    REGISTERS[f"count{index}"] = f"ofifo_count_q[{index}]$_DFF_P_"
    REGISTERS[f"rp{index}"] = f"ofifo_rp_q[{index}]$_DFFE_PP_"
for index in range(5):
    REGISTERS[f"first{index}"] = f"ofifo_first_q[{index}]$_DFFE_PP_"
    REGISTERS[f"half{index}"] = f"ofifo_half_q[{index}]$_DFFE_PP_"

# Spare cells that the change takes in each lane
SPARES_NEEDED = {"NOR2x1": 3, "NAND2x1": 1, "AO21x1": 1, "OA21x2": 1, "INVx1": 2}

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def fail(message):
    print(f"eco_level_pause: {message}")
    sys.exit(1)


# Cell functions from Liberty
def liberty_functions(lib_dir):
    functions = {}
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        fail(f"no Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = cell.group(1)
            end = text.find("\n  cell", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                rest = body[pin.end():]
                next_pin = re.search(r"\bpin\s*\(", rest)
                block = rest[: next_pin.start() if next_pin else len(rest)]
                function = re.search(r"function\s*:\s*\"([^\"]+)\"", block)
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[name] = pins
    return functions


def to_python(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Z]\w*)\b", r"p['\1']", text)


# Netlist
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index(");") + 2
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text, start):
        cell, name, connections = match.groups()
        if cell in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.lstrip("\\")] = (cell, pins)
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return instances, drivers, loads


def read_places(path):
    places = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"no placed components in {path}")
    return places


class Cone:
    """Evaluate nets over register values by exhaustive enumeration."""

    def __init__(self, instances, drivers, functions, leaves):
        self.instances = instances
        self.drivers = drivers
        self.functions = functions
        self.leaves = leaves
        self.size = 1 << len(leaves)
        self.mask = (1 << self.size) - 1
        self.values = {}
        for position, net in enumerate(leaves):
            self.values[net] = self.pattern(position)

    def pattern(self, position):
        block = 1 << position
        value = ((1 << block) - 1) << block
        period = block * 2
        while period < self.size:
            value |= value << period
            period *= 2
        return value & self.mask

    def support(self, net, limit=40):
        seen = set()
        leaves = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.drivers.get(current)
            if driver is None:
                leaves.add(current)
                continue
            name, pin = driver
            cell, pins = self.instances[name]
            if pin == "QN" or cell.startswith(("SDF", "DFF", "ICG")) or cell.startswith("fake"):
                leaves.add(current)
                continue
            for input_pin, input_net in pins.items():
                if input_pin not in OUTPUT_PINS and input_net:
                    stack.append(input_net)
            if len(leaves) > limit:
                break
        return leaves

    def value(self, net):
        if net in self.values:
            return self.values[net]
        driver = self.drivers.get(net)
        if driver is None:
            raise KeyError(net)
        name, pin = driver
        cell, pins = self.instances[name]
        function = self.functions.get(cell, {}).get(pin)
        if function is None or pin == "QN":
            raise KeyError(net)
        inputs = {input_pin: self.value(input_net) for input_pin, input_net in pins.items()
                  if input_pin not in OUTPUT_PINS and input_net}
        result = eval(to_python(function), {}, {"p": inputs}) & self.mask
        self.values[net] = result
        return result


def find_lane(lane, instances, drivers, loads, functions):
    prefix = BUFFER.format(lane=lane)
    qn = {}
    for key, register in REGISTERS.items():
        name = prefix + register
        if name not in instances:
            fail(f"lane {lane}: register {name} is missing")
        net = instances[name][1].get("QN")
        if not net:
            fail(f"lane {lane}: register {name} has no QN net")
        qn[key] = net

    # Candidates lie in the fan-in of both the beat toggle and the level valid flag
    # Leaves are the registers' inverted outputs; a leaf value of 1 means the register holds 0
    def fan_in(register, depth):
        nets = set()
        frontier = [instances[prefix + REGISTERS[register]][1]["D"]]
        for _ in range(depth):
            following = []
            for net in frontier:
                if net in nets:
                    continue
                nets.add(net)
                driver = drivers.get(net)
                if driver is None or driver[1] == "QN":
                    continue
                cell, pins = instances[driver[0]]
                if cell.startswith(("SDF", "DFF", "ICG")):
                    continue
                following.extend(v for k, v in pins.items() if k not in OUTPUT_PINS and v)
            frontier = following
        return nets

    candidates = sorted(fan_in("beat_sub", 12) & fan_in("lvl_valid", 12))
    print(f"  lane {lane}: {len(candidates)} candidate nets")

    # Head-of-queue first flag, over the read pointer and the first flags
    head_leaves = [qn[f"rp{i}"] for i in range(3)] + [qn[f"first{i}"] for i in range(5)]
    cone = Cone(instances, drivers, functions, head_leaves)
    expected_head = 0
    for assignment in range(cone.size):
        bits = [(assignment >> position) & 1 for position in range(len(head_leaves))]
        rp = sum((1 - bits[i]) << i for i in range(3))
        first = [1 - bits[3 + i] for i in range(5)]
        if rp < 5 and first[rp]:
            expected_head |= 1 << assignment
    head_n = matches(cone, candidates, set(head_leaves), (~expected_head) & cone.mask)

    count_leaves = [qn[f"count{i}"] for i in range(3)]

    # Inverted beat load: the net that the hold term enters
    # With lvl_valid_q low the level bus's ready plays no part, so the net
    # must then equal (queue empty) or (hold), over every register it reads.
    hold_leaves = head_leaves + count_leaves + [qn["half0"], qn["half1"], qn["half2"], qn["half3"], qn["half4"],
                                                qn["beat_sub"], qn["out_active"], qn["out_half"]]
    found = []
    for net in candidates:
        leaves = Cone(instances, drivers, functions, []).support(net)
        if qn["beat_sub"] not in leaves or qn["lvl_valid"] not in leaves or qn["out_active"] not in leaves:
            continue
        others = sorted(leaves - set(hold_leaves) - {qn["lvl_valid"]})
        if len(others) > 6:
            continue
        order = hold_leaves + [qn["lvl_valid"]] + others
        cone = Cone(instances, drivers, functions, order)
        try:
            value = cone.value(net)
        except KeyError:
            continue
        valid_position = len(hold_leaves)
        if matches_load(cone, value, order, valid_position):
            found.append((len(leaves), net))
    if not found:
        fail(f"lane {lane}: no net carries the inverted beat load")
    found.sort()
    beat_load_n = found[0][1]

    # Its inverse, driven from it by an inverter
    beat_load = None
    for name, pin in loads.get(beat_load_n, []):
        cell, pins = instances[name]
        if cell.startswith("INV") and pin == "A":
            beat_load = pins["Y"]
            break
    if beat_load is None:
        fail(f"lane {lane}: {beat_load_n} drives no inverter")

    return {
        "beat_sub_n": qn["beat_sub"],
        "tag_valid_n": qn["tag_valid"],
        "tag_out_n": qn["tag_out"],
        "tag_last_n": qn["tag_last"],
        "head_first_n": head_n,
        "count0_n": qn["count0"],
        "count1_n": qn["count1"],
        "count2_n": qn["count2"],
        "beat_load_n": beat_load_n,
        "beat_load": beat_load,
        "all_loads_n": found,
    }


def matches(cone, candidates, leaves, expected, optional=False):
    for net in candidates:
        support = cone.support(net, limit=len(leaves) + 1)
        if not support <= leaves:
            continue
        try:
            if cone.value(net) == expected:
                return net
        except KeyError:
            continue
    if optional:
        return None
    fail(f"no net with the expected function over {sorted(leaves)[:3]}...")


def matches_load(cone, value, order, valid_position):
    """Check a candidate against the RTL's load rule with lvl_valid_q low."""
    mask = cone.mask
    registers = [(~cone.pattern(position)) & mask for position in range(len(order))]
    rp = registers[0:3]
    first = registers[3:8]
    count = registers[8:11]
    half = registers[11:16]
    beat_sub, out_active, out_half = registers[16:19]

    def equals(bits, number):
        result = mask
        for index, bit in enumerate(bits):
            result &= bit if (number >> index) & 1 else (~bit) & mask
        return result

    head_first = 0
    head_half = 0
    for index in range(5):
        selected = equals(rp, index)
        head_first |= selected & first[index]
        head_half |= selected & half[index]
    same_half = (~(out_half ^ head_half)) & mask
    hold = head_first & (~beat_sub) & (~equals(count, 5)) & out_active & same_half & mask
    expected = equals(count, 0) | hold
    valid_low = (~registers[valid_position]) & mask
    return ((value ^ expected) & valid_low) == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.lib_dir)
    instances, drivers, loads = read_netlist(args.netlist)
    places = read_places(args.def_file)
    print(f"eco_level_pause: {len(instances)} instances, {len(functions)} cells with functions")

    # Spare groups and their free cells
    groups = {}
    for name, (master, x, y) in places.items():
        match = re.match(r"spare_g(\d+)_(\w+?)_(\d+)$", name)
        if match and not master.startswith("TIE"):
            groups.setdefault(int(match.group(1)), []).append((name, match.group(2), x, y))
    if not groups:
        fail("the layout holds no spare cells")

    lanes = 0
    while f"gen_lane[{lanes}].u_lane.u_buffer_ctrl.beat_sub_q$_DFFE_PP_" in instances:
        lanes += 1
    if lanes == 0:
        fail("no lanes found")

    used_groups = set()
    lines = ["# Level-bus pause ECO edits, generated by scripts/eco_level_pause.py; do not edit", ""]
    for lane in range(lanes):
        nets = find_lane(lane, instances, drivers, loads, functions)
        print(f"lane {lane}:")
        for key in ("beat_sub_n", "tag_valid_n", "tag_out_n", "tag_last_n", "head_first_n",
                    "count0_n", "count1_n", "count2_n", "beat_load_n", "beat_load"):
            print(f"  {key:13s} {nets[key]}")
        if len(nets["all_loads_n"]) > 1:
            print(f"  other nets with the load rule: {[net for _, net in nets['all_loads_n'][1:]]}")

        # Take the spare group nearest to the driver of the beat load
        driver = drivers[nets["beat_load_n"]][0]
        if driver not in places:
            fail(f"no place for {driver}")
        _, dx, dy = places[driver]
        ranked = sorted(groups, key=lambda g: min(math.hypot(x - dx, y - dy) for _, _, x, y in groups[g]))
        chosen = None
        for group in ranked:
            if group in used_groups:
                continue
            have = {}
            for name, master, x, y in groups[group]:
                have.setdefault(master, []).append(name)
            if all(len(have.get(master, [])) >= count for master, count in SPARES_NEEDED.items()):
                chosen = (group, have)
                break
        if chosen is None:
            fail(f"lane {lane}: no spare group holds {SPARES_NEEDED}")
        group, have = chosen
        used_groups.add(group)
        x, y = places[have["OA21x2"][0]][1:]
        print(f"  spare group {group}, {math.hypot(x - dx, y - dy) / 1000:.1f} um from {driver}")

        lines.append(f"# Lane {lane}, spare group {group}")
        lines.append(f"eco_lane {lane} spare_g{group}_tie_lo {{")
        lines.append(f"    nor_valid_out {have['NOR2x1'][0]}")
        lines.append(f"    nor_last_head {have['NOR2x1'][1]}")
        lines.append(f"    nor_count {have['NOR2x1'][2]}")
        lines.append(f"    nand_flight {have['NAND2x1'][0]}")
        lines.append(f"    inv_sub {have['INVx1'][0]}")
        lines.append(f"    ao_count_sub {have['AO21x1'][0]}")
        lines.append(f"    oa_load {have['OA21x2'][0]}")
        lines.append(f"    inv_load {have['INVx1'][1]}")
        lines.append("} {")
        for key in ("beat_sub_n", "tag_valid_n", "tag_out_n", "tag_last_n", "head_first_n",
                    "count0_n", "count1_n", "count2_n", "beat_load_n", "beat_load"):
            lines.append(f"    {key} {{{nets[key]}}}")
        lines.append("}")
        lines.append("")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"eco_level_pause: wrote {args.out} for {lanes} lanes")


if __name__ == "__main__":
    main()
