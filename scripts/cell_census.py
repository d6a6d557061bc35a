#!/usr/bin/env python3
# Cell census of a routed level

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from collections import Counter, defaultdict

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEVELS = ("gbe_top", "trie_bank", "aggregator")

# Stages whose hold repair named its buffers hold<N>, in the order they ran
HOLD_STAGES = {
    "gbe_top": ["4_1_cts", "4_2_shift_hold", "5_1_grt", "5_4_eco_shift"],
    "trie_bank": ["4_1_cts", "5_1_grt"],
    "aggregator": ["4_1_cts", "5_1_grt"],
}
HOLD_LABELS = {
    "4_1_cts": "after the tree",
    "4_2_shift_hold": "shift mode, after the tree",
    "5_1_grt": "after global routing",
    "5_4_eco_shift": "routed ECO, shift mode",
}

# Names that the layout flow gives to the cells it adds
ADDED_NAMES = [
    (r"FILLER_\d+_\d+", "filler"),
    (r"TAP_TAPCELL_ROW_.+", "tap"),
    (r"PHY_EDGE_ROW_.+", "endcap"),
    (r"pass_repeater_\d+", "pass repeater"),
    (r"csr_clk_delay_buffer_\d+", "csr_clk delay chain"),
    (r"u_pass_(north|south)_clock_delay_buffer_\d+", "pass stage clock delay"),
    (r"clkbuf_.+|clkload\d+", "clock tree"),
    (r"hold\d+", "hold"),
    (r"port_tie_\d+", "tie"),
    (r"spare_c\d+_\w+", "spare"),
    (r"scan_en_buffer_\d+_\d+", "scan_en tree"),
    (r"input\d+|output\d+", "port buffer"),
    (r"(load_slew|max_length|max_cap|wire|rebuffer|split|remap|fanout|gain)\d+", "repair"),
]
ADDED_PATTERNS = [(re.compile(pattern + "$"), kind) for pattern, kind in ADDED_NAMES]
PHYSICAL = ("filler", "tap", "endcap")
CHAIN_KINDS = ("hold", "port buffer", "repair", "pass repeater")


def plain(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


# Read pin directions, classes and sizes of every macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"pins": {}, "class": "", "size": (0.0, 0.0)}
                    masters[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Read components, pins, regions and net connections of a DEF
def read_def(path):
    design = {"cells": {}, "pins": {}, "regions": {}, "nets": {}, "units": 1000}
    section = None
    with open(path) as def_file:
        lines = iter(def_file)
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = tuple(numbers[:4])
            elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section and words[0] == "-":
                statement = line
                while not statement.rstrip().endswith(";"):
                    following = next(lines)
                    if section == "NETS" and following.lstrip().startswith(("+", "NEW")):
                        # Skip the routing, which carries no connection
                        while not following.rstrip().endswith(";"):
                            following = next(lines)
                        statement += " +"
                        break
                    statement += following
                parse_statement(design, section, statement)
    return design


def parse_statement(design, section, statement):
    words = statement.split()
    name = plain(words[1])
    if section == "COMPONENTS":
        status = location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                location = (int(words[index + 2]), int(words[index + 3]))
        design["cells"][name] = {"master": words[2], "status": status, "location": location}
    elif section == "PINS":
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                location = (int(words[index + 2]), int(words[index + 3]))
        design["pins"][name] = {"direction": direction, "location": location}
    elif section == "REGIONS":
        numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
        design["regions"][name] = tuple(numbers[:4])
    elif section == "NETS":
        head = statement.split("+", 1)[0]
        design["nets"][name] = [tuple(plain(part) for part in group.split()) for group in re.findall(r"\(\s*([^)]*?)\s*\)", head)]


# Read the instance names of a structural netlist
def read_netlist(path):
    names = set()
    modules = 0
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module"):
                modules += 1
                continue
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(plain(match.group(2)))
    if modules != 1:
        raise SystemExit(f"census: {path} holds {modules} modules, one flat module expected")
    return names


# Split the hold buffers by stage, in the order of their numbers, with the
# counts that each stage's log reports
def hold_stages(level, log_dir, names):
    counts = []
    for stage in HOLD_STAGES[level]:
        log_path = os.path.join(log_dir, stage + ".log")
        if not os.path.exists(log_path):
            raise SystemExit(f"census: {log_path} is missing, so the hold buffers cannot be split by stage")
        with open(log_path) as log:
            inserted = sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", log.read()))
        counts.append((stage, inserted))
    ordered = sorted(names, key=lambda name: int(name[4:]))
    logged = sum(count for _, count in counts)
    report = ", ".join(f"{stage} {count}" for stage, count in counts)
    if logged < len(ordered):
        raise SystemExit(f"census: {len(ordered)} hold buffers in the DEF, but the logs of {level} report {report}")
    # Setup repair can take out a hold buffer of an earlier stage, so that the
    # split by number order may then be off by that many at each stage boundary
    if logged > len(ordered):
        print(f"census: note: {len(ordered)} hold buffers in the DEF of {level}, {logged - len(ordered)} fewer "
              f"than its logs report ({report}); the split by stage may be off by that many", file=sys.stderr)
    stage_of = {}
    start = 0
    for stage, count in counts:
        for name in ordered[start:start + count]:
            stage_of[name] = stage
        start += count
    return stage_of


class Level:
    def __init__(self, name, def_path, netlist_path, log_dir, lefs, revision="base"):
        self.name = name
        self.revision = revision
        self.def_path = def_path
        print(f"census: reading {def_path}", file=sys.stderr)
        self.design = read_def(def_path)
        print(f"census: reading {netlist_path}", file=sys.stderr)
        self.synthesized = read_netlist(netlist_path)
        self.masters = lefs
        self.log_dir = log_dir
        self.drivers = {}
        self.sinks = defaultdict(list)
        self.net_of = defaultdict(dict)
        for net, connections in self.design["nets"].items():
            for connection in connections:
                if connection[0] == "PIN":
                    owner, pin = "PIN", connection[1]
                    output = self.design["pins"].get(pin, {}).get("direction") == "INPUT"
                else:
                    owner, pin = connection
                    master = self.design["cells"].get(owner, {}).get("master")
                    output = self.masters.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"
                    self.net_of[owner][pin] = net
                if output:
                    self.drivers[net] = (owner, pin)
                else:
                    self.sinks[net].append((owner, pin))

    # Give every component a kind, and list the ones no rule takes
    def classify(self):
        self.kind = {}
        self.unclassified = []
        self.removed = set(self.synthesized) - set(self.design["cells"])
        for name, cell in self.design["cells"].items():
            master = self.masters.get(cell["master"])
            if master is None:
                self.unclassified.append((name, f"master {cell['master']} is in no LEF"))
                continue
            if master["class"].startswith("BLOCK"):
                self.kind[name] = "macro"
                continue
            if cell["status"] is None:
                self.unclassified.append((name, "not placed"))
                continue
            kind = None
            for pattern, added in ADDED_PATTERNS:
                if pattern.match(name):
                    kind = added
                    break
            if name in self.synthesized:
                if kind is not None and kind not in ("tie",):
                    self.unclassified.append((name, f"in the netlist, but named like a {kind} cell"))
                    continue
                kind = "tie" if cell["master"].startswith("TIE") else "synthesized"
            elif kind is None:
                self.unclassified.append((name, "in no netlist and named by no layout rule"))
                continue
            if kind in PHYSICAL and not master["class"].startswith("CORE"):
                self.unclassified.append((name, f"named {kind}, but of class {master['class']}"))
                continue
            self.kind[name] = kind

        # Pass wire drivers: synthesized inverters whose nets feed a pass repeater
        self.pass_drivers = set()
        for name, kind in self.kind.items():
            if kind == "pass repeater":
                net = self.net_of[name].get("A")
                owner = self.drivers.get(net, ("",))[0]
                if owner in self.synthesized:
                    self.pass_drivers.add(owner)
        for name in self.pass_drivers:
            self.kind[name] = "pass driver"

        holds = [name for name, kind in self.kind.items() if kind == "hold"]
        self.hold_stage = hold_stages(self.name, self.log_dir, holds) if holds else {}

    def counted(self):
        return [name for name, kind in self.kind.items() if kind not in PHYSICAL + ("macro",)]

    def added_buffer(self, name):
        return self.kind.get(name) in ("repair", "port buffer", "hold") \
            and self.design["cells"][name]["master"].startswith(("BUF", "HB"))

    # Hold chains are also followed through inverters and pass repeaters, but
    # stop at logic that timing repair rebuilt (remap), which stands for synthesized logic
    def chain_buffer(self, name):
        if self.kind.get(name) not in CHAIN_KINDS or name.startswith("remap"):
            return False
        directions = list(self.masters[self.design["cells"][name]["master"]]["pins"].values())
        return directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    # Follow a net up through added buffers to the cell, macro or port that drives it
    def root(self, name, seen=None, through=None):
        through = through or self.added_buffer
        seen = seen or set()
        net = self.net_of[name].get("A")
        owner, pin = self.drivers.get(net, ("", ""))
        if through(owner) and owner not in seen:
            seen.add(owner)
            return self.root(owner, seen, through)
        return owner, pin

    # Follow a net down through added buffers to its final loads
    def leaves(self, name, seen=None, through=None):
        through = through or self.added_buffer
        seen = seen if seen is not None else set()
        found = []
        for pin, net in self.net_of[name].items():
            master = self.masters[self.design["cells"][name]["master"]]
            if master["pins"].get(pin) != "OUTPUT":
                continue
            for owner, sink in self.sinks.get(net, []):
                if through(owner) and owner not in seen:
                    seen.add(owner)
                    found.extend(self.leaves(owner, seen, through))
                else:
                    found.append((owner, sink))
        return found

    def area(self, name):
        width, height = self.masters[self.design["cells"][name]["master"]]["size"]
        return width * height


# Top areas from the partition boxes: strips, bank column, channels, spine and pass band
def top_area(level, location):
    design = level.design
    boxes = {}
    for name, kind in level.kind.items():
        if kind == "macro":
            x, y = design["cells"][name]["location"]
            width, height = level.masters[design["cells"][name]["master"]]["size"]
            boxes[name] = (x, y, x + int(width * design["units"]), y + int(height * design["units"]))
    banks = [box for name, box in boxes.items() if name.startswith("u_bank")]
    aggregator = boxes["u_aggregator"]
    column_x0 = min(box[0] for box in banks)
    column_x1 = max(box[2] for box in banks)
    bottom = min(box[1] for box in boxes.values())
    top = max(box[3] for box in boxes.values())
    x, y = location
    for region, (x0, y0, x1, y1) in design["regions"].items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return "pass band"
    if y >= top:
        return "north strip"
    if y <= bottom:
        return "south strip"
    if x <= column_x0:
        return "west strip"
    if x >= aggregator[2]:
        return "east strip"
    if column_x1 <= x <= aggregator[0]:
        return "spine"
    return "bank channels"


PORT_CLASSES = [
    (r"row_|out_ready", "west row ports"),
    (r"out_valid|out_data", "east output"),
    (r"csr_", "north csr"),
    (r"pass_", "pass band"),
    (r"scan_in|scan_out|scan_en|test_mode", "scan and test"),
    (r"rst_n|clk", "resets"),
]
UNIT_CLASSES = {
    "u_ingress": "west row ports",
    "u_query": "west row ports",
    "u_output": "east output",
    "u_csr_front": "north csr",
    "u_csr_core": "north csr",
    "u_pass_north": "pass band",
    "u_pass_south": "pass band",
    "u_merge": "spine",
    "u_reset": "resets",
}
AGGREGATOR_CLASSES = [
    (r"out_", "east output"),
    (r"in_", "spine"),
    (r"scan_|test_mode", "scan and test"),
]
BANK_ROW_PINS = re.compile(r"in_(key|length|measure_a|measure_b|valid)")
BANK_RETURN_PINS = re.compile(r"ret_|in_credit")


def endpoint_class(level, owner, pin):
    if owner == "PIN":
        for pattern, label in PORT_CLASSES:
            if re.match(pattern, pin):
                return label
        return "other"
    if owner.startswith("u_aggregator"):
        for pattern, label in AGGREGATOR_CLASSES:
            if re.match(pattern, pin):
                return label
        return "partition control"
    unit = owner.split(".")[0]
    if unit in UNIT_CLASSES:
        return UNIT_CLASSES[unit]
    if pin == "SI":
        return "scan and test"
    return None


# Net class of an added buffer on the top, from what drives its net and what
# it reaches, or else from the area it stands in
AREA_CLASSES = {
    "west strip": "west row ports",
    "east strip": "east output",
    "north strip": "north csr",
    "pass band": "pass band",
    "spine": "spine",
    "bank channels": "bank channels",
    "south strip": "south strip",
}


def top_net_class(level, name):
    root_owner, root_pin = level.root(name)
    leaves = level.leaves(name)
    if level.kind.get(root_owner) == "scan_en tree" or any(
            owner.startswith("u_bank") and pin.startswith("scan_") for owner, pin in leaves) or (
            root_owner.startswith("u_bank") and root_pin.startswith("scan_")):
        return "scan and test", "net"
    if root_owner.startswith("u_bank") and BANK_RETURN_PINS.match(root_pin):
        return "returns and grants", "net"
    if any(owner.startswith("u_bank") and pin == "ret_grant" for owner, pin in leaves):
        return "returns and grants", "net"
    if any(owner.startswith("u_bank") and BANK_ROW_PINS.match(pin) for owner, pin in leaves):
        return "row fan-out to the banks", "net"
    if any(owner.startswith("u_bank") for owner, _ in leaves) or root_owner.startswith("u_bank"):
        return "partition control", "net"
    labels = [endpoint_class(level, root_owner, root_pin)] + [endpoint_class(level, owner, pin) for owner, pin in leaves]
    for label in ("pass band", "scan and test", "east output", "north csr", "west row ports", "spine",
                  "partition control", "resets"):
        if label in labels:
            return label, "net"
    return AREA_CLASSES[top_area(level, level.design["cells"][name]["location"])], "place"


# Hold chains

HOLD_COLUMNS = {"4_1_cts": "tree", "4_2_shift_hold": "shift", "5_1_grt": "grt", "5_4_eco_shift": "eco"}
FLOP = re.compile(r"(SDF|DFF|ASYNC_DFF)")


def base_name(name):
    return re.sub(r"\[\d+\]", "", name)


def cell_type(level, owner):
    return re.sub(r"x\d.*|_ASAP7.*", "", level.design["cells"][owner]["master"])


def is_flop(level, owner):
    return owner in level.design["cells"] and level.kind.get(owner) != "macro" \
        and FLOP.match(level.design["cells"][owner]["master"]) is not None


def chain_end(level, owner):
    kind = level.kind.get(owner)
    return owner == "PIN" or kind in ("synthesized", "pass driver", "macro") \
        or (kind == "repair" and owner.startswith("remap"))


# Trace every hold buffer up to the pin that drives its chain and down to the loads it reaches
def hold_chains(level):
    chains = {}
    failures = []
    for name in level.hold_stage:
        driver = level.root(name, through=level.chain_buffer)
        loads = level.leaves(name, through=level.chain_buffer)
        stray = [f"{owner}/{pin}" for owner, pin in [driver] + loads if not chain_end(level, owner)]
        if not driver[0]:
            failures.append((name, "its input net has no driver"))
        elif not loads:
            failures.append((name, "it reaches no load"))
        elif stray:
            failures.append((name, "its chain ends at " + ", ".join(stray[:3]) + ", which is no logic, macro or port"))
        else:
            chains[name] = (driver, loads)
    return chains, failures


# Name a driver by port, partition pin, unit or cell type, and a load by
# port, partition pin, unit and register, or else as logic
def end_label(level, owner, pin, load):
    if owner == "PIN":
        return "port " + base_name(pin)
    if level.kind[owner] == "macro":
        return f"{owner} {base_name(pin)}"
    if "." in owner:
        return " ".join(re.sub(r"\[\d+\]|\$.*", "", owner).split(".")[:2 if load else 1] + [pin])
    if load:
        return f"unnamed flop {pin}" if is_flop(level, owner) else "logic"
    rebuilt = " (rebuilt)" if level.kind[owner] == "repair" else ""
    return f"logic {cell_type(level, owner)}{rebuilt}"


def chain_label(level, driver, loads):
    labels = sorted({end_label(level, *load, True) for load in loads})
    if len(labels) > 3:
        labels = labels[:2] + [f"{len(labels) - 2} more"]
    return f"{end_label(level, *driver, False)} to {', '.join(labels)}"


# Group a chain by what drives it and what it reaches
def chain_group(level, driver, loads):
    owner, pin = driver
    flops = all(is_flop(level, load) for load, _ in loads)
    pins = sorted({load_pin for _, load_pin in loads})
    if owner == "PIN" and flops:
        return f"input port to flop {'/'.join(pins)}"
    if is_flop(level, owner):
        scan = "scan " if level.design["cells"][owner]["master"].startswith("SDF") else ""
        if all(load == "PIN" for load, _ in loads):
            return "flop to output port"
        if flops and pins == ["SI"]:
            return "scan shift path"
        if not any(load == "PIN" or is_flop(level, load) or level.kind[load] == "macro" for load, _ in loads):
            return f"{scan}flop output to logic inputs"
    behind = "port" if owner == "PIN" else cell_type(level, owner) if level.kind[owner] != "macro" \
        else f"{owner} {base_name(pin)}"
    if flops and pins == ["D"]:
        return f"flop D pins behind {behind}"
    if all(level.kind.get(load) == "macro" for load, _ in loads):
        memory = "SRAM" if all(level.design["cells"][load]["master"].startswith("fakeram") for load, _ in loads) \
            else "partition"
        return f"input port to {memory}" if owner == "PIN" else f"{memory} inputs behind {behind}"
    if all(load == "PIN" for load, _ in loads):
        return f"output port behind {behind}"
    return "rest"


# Group the hold buffers of a level by stage, and within each group by driver and loads
def hold_groups(level, chains):
    groups = defaultdict(Counter)
    details = defaultdict(lambda: defaultdict(Counter))
    for name, (driver, loads) in chains.items():
        stage = level.hold_stage[name]
        group = chain_group(level, driver, loads)
        groups[group][stage] += 1
        details[group][chain_label(level, driver, loads)][stage] += 1
    return groups, details


def by_size(item):
    return item[0] == "rest", -sum(item[1].values()), item[0]


# Print the groups, each with its chains of at least the given size below it
def hold_table(level, groups, details, title, listed, smallest):
    stages = HOLD_STAGES[level.name]
    rows = []
    for group, by_stage in sorted(groups.items(), key=by_size):
        rows.append((group, by_stage))
        if group not in listed:
            continue
        small = Counter()
        chains = 0
        for label, counts in sorted(details[group].items(), key=by_size):
            if sum(counts.values()) >= smallest:
                rows.append(("  " + label, counts))
            else:
                small.update(counts)
                chains += 1
        if chains:
            rows.append((f"  {chains} smaller group{'s' if chains > 1 else ''}", small))
    width = max(len(label) for label, _ in rows + [("group", None)]) + 2
    print(f"\n{title}")
    print(f"{'group':<{width}}" + "".join(f"{HOLD_COLUMNS[stage]:>7}" for stage in stages) + f"{'total':>8}")
    for label, counts in rows:
        print(f"{label:<{width}}" + "".join(f"{counts[stage]:>7}" for stage in stages) + f"{sum(counts.values()):>8}")
    totals = Counter()
    for counts in groups.values():
        totals.update(counts)
    print(f"{'total':<{width}}" + "".join(f"{totals[stage]:>7}" for stage in stages) + f"{sum(totals.values()):>8}")


# Units of the top

# Give every unnamed cell the units that its loads reach, through other unnamed cells
def reached_units(level, name, memo, path):
    if name == "PIN":
        return frozenset(["ports"])
    if "." in name:
        return frozenset([name.split(".")[0]])
    if level.kind.get(name) == "macro":
        return frozenset([name])
    if path and is_flop(level, name):
        return frozenset(["unnamed flops"])
    if name in memo:
        return memo[name]
    if name in path:
        return frozenset()
    path.add(name)
    found = set()
    master = level.masters[level.design["cells"][name]["master"]]
    for pin, net in level.net_of[name].items():
        if master["pins"].get(pin) == "OUTPUT":
            for owner, _ in level.sinks.get(net, []):
                found |= reached_units(level, owner, memo, path)
    path.discard(name)
    memo[name] = frozenset(found)
    return memo[name]


# Placed cells of the top by unit: synthesized cells named under the unit,
# and the other cells whose loads all lie in that one unit
UNIT_COLUMNS = {"synthesized": "logic", "pass driver": "logic", "tie": "logic", "hold": "hold",
                "port buffer": "port, repair", "repair": "port, repair", "spare": "spare"}
UNIT_HEADINGS = ("named", "logic", "hold", "port, repair", "spare", "other")


def unit_cells(level):
    cells = defaultdict(Counter)
    memo = {}
    for name in level.counted():
        if "." in name:
            cells[name.split(".")[0]]["named"] += 1
            continue
        units = reached_units(level, name, memo, set())
        unit = next(iter(units)) if len(units) == 1 else "several units or none"
        cells[unit][UNIT_COLUMNS.get(level.kind[name], "other")] += 1
    return {unit: {column: cells[unit][column] for column in UNIT_HEADINGS} for unit in sorted(cells)}


# Figures of a level, for the summary and the JSON file

def figures(level, causes, groups, details, units):
    counted = level.counted()
    kinds = Counter(level.kind[name] for name in counted)
    area = Counter()
    for name in counted:
        area[level.kind[name]] += level.area(name)
    rebuilt = sum(1 for name in counted if level.kind[name] == "repair" and name.startswith("remap"))
    parts = {
        "synthesized": kinds["synthesized"] + kinds["pass driver"] + kinds["tie"],
        "hold buffers": kinds["hold"],
        "port buffers": kinds["port buffer"],
        "repair buffers": kinds["repair"] - rebuilt,
        "rebuilt logic": rebuilt,
        "clock tree": kinds["clock tree"] + kinds["csr_clk delay chain"] + kinds["pass stage clock delay"],
        "scan enable tree": kinds["scan_en tree"],
        "pass repeaters": kinds["pass repeater"],
        "spare cells": kinds["spare"],
    }
    if sum(parts.values()) != len(counted):
        raise SystemExit("census: the summary does not add up to the placed cells")
    summary = {"placed cells": len(counted), **parts}
    summary["cell area (um2)"] = round(sum(area.values()), 2)
    summary["hold buffer area (um2)"] = round(area["hold"], 2)
    with open(level.def_path, "rb") as def_file:
        md5 = hashlib.md5(def_file.read()).hexdigest()
    return {
        "def": level.def_path,
        "md5": md5,
        "revision": level.revision,
        "summary": summary,
        "causes": causes,
        "area by kind (um2)": {kind: round(value, 2) for kind, value in sorted(area.items())},
        "hold stages": {stage: count for stage, count in Counter(level.hold_stage.values()).items()},
        "hold groups": {label: dict(by_stage) for label, by_stage in groups.items()},
        "hold chains": {group: {label: dict(by_stage) for label, by_stage in chains.items()}
                        for group, chains in details.items()},
        "units": units,
    }


def summary_table(name, result):
    print(f"\n{name} summary ({result['revision']} revision, DEF md5 {result['md5']})")
    for label, value in result["summary"].items():
        print(f"  {label:<26}{value:>12}")


# Put two runs side by side, level by level
def compare(before, after):
    for name, new in after["levels"].items():
        old = before["levels"].get(name)
        if old is None:
            continue
        print(f"\n{name}: {old['revision']} revision (before) against {new['revision']} revision (after)")
        rows = [(label, old["summary"].get(label, 0), value) for label, value in new["summary"].items()]
        causes = list(new["causes"]) + [label for label in old["causes"] if label not in new["causes"]]
        rows += [(f"cause: {label}", old["causes"].get(label, 0), new["causes"].get(label, 0)) for label in causes]
        labels = set(old["hold groups"]) | set(new["hold groups"])
        groups = [(f"hold: {label}", sum(old["hold groups"].get(label, {}).values()),
                   sum(new["hold groups"].get(label, {}).values())) for label in labels]
        rows += sorted(groups, key=lambda row: (-row[2], row[0]))
        chains = Counter()
        for sign, run in ((-1, old), (1, new)):
            for group in run.get("hold chains", {}).values():
                for label, by_stage in group.items():
                    chains[label] += sign * sum(by_stage.values())
        large = sorted((label for label, change in chains.items() if abs(change) >= 10),
                       key=lambda label: -chains[label])
        rows += [(f"hold chain: {label}", chain_total(old, [label]), chain_total(new, [label])) for label in large]
        small = [label for label, change in chains.items() if change and label not in large]
        if small:
            rows.append((f"hold chains that changed by less than 10 ({len(small)})",
                         chain_total(old, small), chain_total(new, small)))
        units = set(old.get("units", {})) | set(new.get("units", {}))
        for unit in sorted(units):
            for column in UNIT_HEADINGS:
                rows.append((f"unit {unit}, {column}", old.get("units", {}).get(unit, {}).get(column, 0),
                             new.get("units", {}).get(unit, {}).get(column, 0)))
        side_by_side(rows)
    if "all levels" in before and "all levels" in after:
        print("\nall levels, each partition counted as often as it is placed")
        side_by_side([(label, before["all levels"][label], value) for label, value in after["all levels"].items()])


def chain_total(run, labels):
    return sum(sum(group.get(label, {}).values()) for group in run.get("hold chains", {}).values() for label in labels)


def side_by_side(rows):
    width = max(len(label) for label, _, _ in rows) + 2
    print(f"  {'figure':<{width}}{'before':>12}{'after':>12}{'change':>12}")
    for label, old, new in rows:
        if old or new:
            change = round(new - old, 2)
            print(f"  {label:<{width}}{old:>12}{new:>12}{change:>+12}")


def percent(count, total):
    return f"{100.0 * count / total:.1f}" if total else "-"


def table(rows, total, title):
    print(f"\n{title}")
    width = max(len(label) for label, _ in rows) + 2
    print(f"{'class':<{width}}{'cells':>8}{'%':>8}")
    for label, count in rows:
        print(f"{label:<{width}}{count:>8}{percent(count, total):>8}")
    print(f"{'total':<{width}}{total:>8}{percent(total, total):>8}")


# Print the census of one level
def report(level, detail, groups, details, units):
    counted = level.counted()
    kinds = Counter(level.kind[name] for name in counted)
    physical = Counter(kind for kind in level.kind.values() if kind in PHYSICAL)
    total = len(counted)
    in_netlist = sum(1 for name in counted if name in level.synthesized)
    print(f"\n== {level.name}: {level.def_path}")
    print(f"placed cells {total} (without {sum(physical.values())} tap, endcap and filler cells "
          f"and {sum(1 for kind in level.kind.values() if kind == 'macro')} macros)")
    macros = len(level.synthesized) - in_netlist - len(level.removed)
    print(f"netlist cells {len(level.synthesized)}: {in_netlist} placed, {macros} macros, "
          f"{len(level.removed)} gone in the layout flow")

    rows = [(kind, kinds[kind]) for kind in ("synthesized", "pass driver", "pass repeater", "tie", "spare", "scan_en tree",
                                              "clock tree", "csr_clk delay chain", "pass stage clock delay") if kinds[kind]]
    holds = Counter(level.hold_stage.values())
    for stage in HOLD_STAGES[level.name]:
        if holds[stage]:
            rows.append((f"hold, {HOLD_LABELS[stage]}", holds[stage]))

    buffers = [name for name in counted if level.kind[name] in ("repair", "port buffer")]
    if level.name == "gbe_top":
        classes = {name: top_net_class(level, name) for name in buffers}
        for kind in ("port buffer", "repair"):
            by_class = Counter(classes[name][0] for name in buffers if level.kind[name] == kind)
            for label, count in sorted(by_class.items(), key=lambda item: -item[1]):
                rows.append((f"{kind}, {label}", count))
    else:
        for kind in ("port buffer", "repair"):
            if kinds[kind]:
                rows.append((kind, kinds[kind]))
    table(rows, total, f"{level.name} placed cells by cause")
    if sum(count for _, count in rows) != total:
        raise SystemExit("census: the rows do not add up to the placed cells")
    table(sorted(physical.items()), sum(physical.values()), f"{level.name} physical cells, not counted above")

    if detail and level.name == "gbe_top":
        print("\nport and repair buffers of the top by class, name, basis and area")
        cross = Counter()
        for name in buffers:
            prefix = re.sub(r"\d+$", "", name)
            label, basis = classes[name]
            cross[(label, prefix, basis, top_area(level, level.design["cells"][name]["location"]))] += 1
        for (label, prefix, basis, area), count in sorted(cross.items()):
            print(f"  {label:<26}{prefix:<12}{basis:<7}{area:<15}{count:>6}")

    # The top lists every group by driver and loads, a partition only its rest
    if groups:
        top = level.name == "gbe_top"
        hold_table(level, groups, details, f"{level.name} hold buffers by group, per stage",
                   list(groups) if top else ["rest"], 5 if top else 1)

    if units:
        print(f"\n{level.name} placed cells by unit, named or else by the unit that all their loads reach")
        print(f"  {'unit':<24}" + "".join(f"{heading:>14}" for heading in UNIT_HEADINGS))
        for unit, counts in units.items():
            print(f"  {unit:<24}" + "".join(f"{counts[heading]:>14}" for heading in UNIT_HEADINGS))

    # Count added cells whose outputs drive nothing
    idle = 0
    for name in counted:
        master = level.masters[level.design["cells"][name]["master"]]
        outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
        if not any(level.sinks.get(level.net_of[name].get(pin)) for pin in outputs):
            idle += 1
    print(f"\n{level.name}: {idle} placed cells drive no load")

    result = figures(level, dict(rows), groups, details, units)
    summary_table(level.name, result)
    return result


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a routed level by cause.")
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="levels to count (default: all)")
    parser.add_argument("--def", dest="def_path", help="DEF to read in place of build/<level>/final/<level>.def")
    parser.add_argument("--netlist", help="netlist to read in place of build/<level>/synth/<level>.v")
    parser.add_argument("--logs", help="stage logs, for the hold buffers of each stage")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--revision", choices=("base", "final"), default="base",
                        help="final reads the top of the final revision from <build>/final/gbe_top")
    parser.add_argument("--detail", action="store_true", help="list the top's repair buffers by name and place")
    parser.add_argument("--json", help="write the figures of every level to this file")
    parser.add_argument("--compare", help="figures of an earlier run (from --json) to put beside these")
    arguments = parser.parse_args()
    if (arguments.def_path or arguments.netlist or arguments.logs) and len(arguments.levels) != 1:
        parser.error("--def, --netlist and --logs go with exactly one level")

    lef_paths = sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_*.lef")))
    lef_paths += [os.path.join(PLATFORM_LEF, name) for name in ("fakeram_256x64.lef", "fakeram_256x128.lef")]
    lef_paths += sorted(glob.glob(os.path.join(arguments.build, "gbe_top/blocks/*.lef")))
    missing = [path for path in lef_paths if not os.path.exists(path)]
    if missing or not lef_paths:
        raise SystemExit(f"census: LEF missing: {missing or PLATFORM_LEF}")
    masters = read_lefs(lef_paths)
    sys.setrecursionlimit(20000)

    failed = 0
    results = {}
    instances = Counter()
    for name in arguments.levels:
        work = os.path.join(arguments.build, name)
        if arguments.revision == "final" and name == "gbe_top":
            work = os.path.join(arguments.build, "final", name)
        def_path = arguments.def_path or os.path.join(work, "final", name + ".def")
        netlist_path = arguments.netlist or os.path.join(work, "synth", name + ".v")
        log_dir = arguments.logs or os.path.join(work, "logs/asap7", name, "base")
        for path in (def_path, netlist_path, log_dir):
            if not os.path.exists(path):
                raise SystemExit(f"census: {path} is missing")
        revision = arguments.revision if name == "gbe_top" else "base"
        level = Level(name, def_path, netlist_path, log_dir, masters, revision)
        level.classify()
        if level.unclassified:
            failed += len(level.unclassified)
            print(f"census: {name}: {len(level.unclassified)} cells left unclassified", file=sys.stderr)
            for cell, reason in level.unclassified[:20]:
                print(f"  {cell}: {reason}", file=sys.stderr)
            continue

        # Trace the hold chains before anything is printed
        print(f"census: tracing {len(level.hold_stage)} hold buffers of {name}", file=sys.stderr)
        chains, failures = hold_chains(level)
        if failures:
            failed += len(failures)
            print(f"census: {name}: {len(failures)} hold buffers not traced to logic, a macro or a port",
                  file=sys.stderr)
            for cell, reason in failures[:20]:
                print(f"  {cell}: {reason}", file=sys.stderr)
            continue
        groups, details = hold_groups(level, chains)
        units = unit_cells(level) if name == "gbe_top" else {}
        results[name] = report(level, arguments.detail, groups, details, units)
        if name == "gbe_top":
            instances = Counter(level.design["cells"][cell]["master"]
                                for cell, kind in level.kind.items() if kind == "macro")

    figures_out = {"generator": "scripts/cell_census.py", "build": arguments.build,
                   "revision": arguments.revision, "levels": results}
    if set(LEVELS) <= set(results):
        # Count each partition as often as the top places it
        print("\nall levels, each partition counted as often as the top places it ("
              + ", ".join(f"{name} {instances[name]}" for name in LEVELS if name != "gbe_top") + ")")
        totals = {}
        for label in ("placed cells", "hold buffers", "port buffers", "repair buffers", "cell area (um2)"):
            totals[label] = round(sum(results[name]["summary"][label] * (instances[name] or 1) for name in LEVELS), 2)
            print(f"  {label:<26}{totals[label]:>12}")
        figures_out["all levels"] = totals

    if arguments.compare:
        with open(arguments.compare) as earlier:
            compare(json.load(earlier), figures_out)
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(figures_out, output, indent=1)
        print(f"census: figures written to {arguments.json}", file=sys.stderr)

    if failed:
        print(f"census: FAIL, {failed} cells unclassified or hold buffers untraced", file=sys.stderr)
        return 1
    print("\ncensus: every placed cell classified and every hold buffer traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
