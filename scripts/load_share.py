#!/usr/bin/env python3
# Open shares of the tuamotu_ct clock gates and load shares of the other registers, counted in the testbench
import argparse
import json
import re
import sys

# Groups of the clock-gate plan. On the gated RTL a flop takes the group of
# the gate that clocks it, and its name must also match the group's
# registers. Release 1.2 holds most of these registers on feedback muxes, so
# there they are found by name alone.
GATE_GROUPS = [
    ("hash key", ["regs.key_gate"], ["regs.cfg_key"]),
    ("arc staging", ["regs.arc_gate"], ["regs.commit_word", "regs.commit_arc"]),
    ("settings", ["regs.settings_gate"], ["regs.cfg_walk", "regs.cfg_age_tick", "regs.cfg_timeout"]),
    ("counters", ["regs.g_counter[*].counter_gate"], ["regs.counter", "regs.counter[*]", "regs.g_counter[*].count"]),
    ("miss and return input registers", ["core.input_stage.miss_gate", "core.input_stage.return_gate"],
     ["core.input_stage.miss_held", "core.input_stage.return_word"]),
    ("S1", ["core.s1_gate"], ["core.s1_*", "!core.s1_valid"]),
    # Synthesis names some S4 flops after the outputs that they drive
    ("S4", ["core.decide.s4_gate"], [
        "core.decide.s4_*", "!core.decide.s4_valid", "core.decide.dec_word", "core.decide.ins_word",
        "core.decide.dec_push"]),
    ("S5", ["core.decide.s5_gate"], ["core.decide.s5_*", "!core.decide.s5_write"]),
    ("drain bits", ["core.drain.g_group[*].group_gate"], ["core.drain.drain_bits", "core.drain.g_group[*].bits"]),
    ("drain event register", ["core.drain.event_gate"], ["core.drain.event_backend"]),
    ("insert queue slots", ["core.ins_queue.queue.g_slot[*].slot_gate"],
     ["core.ins_queue.queue.slot[*]", "core.ins_queue.queue.g_slot[*].word"]),
    ("insert queue head", ["core.ins_queue.queue.head_gate"], ["core.ins_queue.queue.head"]),
    ("decision queue slots", ["core.dec_queue.queue.g_slot[*].slot_gate"],
     ["core.dec_queue.queue.slot[*]", "core.dec_queue.queue.g_slot[*].word"]),
    ("decision queue head", ["core.dec_queue.queue.head_gate"], ["core.dec_queue.queue.head"]),
    ("admission-limit counters", ["core.groups.g_group[*].count_gate"],
     ["core.groups.group_count", "core.groups.g_group[*].count"]),
    ("admission limits", ["regs.limit_gate"], ["regs.cfg_limit"]),
]

# Registers outside the plan's groups. The last two rows take what no named
# group matches, by its kind: the AXI slave's registers with a load
# condition, and every register loaded at every edge. A held register that no
# row takes is an error.
REGISTER_GROUPS = [
    ("insert queue pointers", "any", ["core.ins_queue.queue.read_select", "core.ins_queue.queue.write_select"]),
    ("decision queue pointers", "any", ["core.dec_queue.queue.read_select", "core.dec_queue.queue.write_select"]),
    ("register answer", "any", ["regs.answer_*"]),
    ("walker", "any", ["core.walker.*"]),
    ("admission-limit updates", "any", ["core.groups.*", "!core.groups.group_count", "!core.groups.g_group[*].count"]),
    ("pipeline control", "any", [
        "core.clear_address", "core.frame_sweep", "core.commit_taken", "core.retry_pending",
        "core.age_counter.age_count", "core.input_stage.return_turn", "core.s1_valid", "core.decide.s5_write",
        "regs.commit_valid", "regs.commit_answer_due"]),
    ("AXI4-Lite slave, held", "held", ["axil.*"]),
    ("loaded at every edge", "every", ["*"]),
]

GROUPS = [(group, "any", registers) for group, _, registers in GATE_GROUPS] + REGISTER_GROUPS

KINDS = {"dff": "every", "sdff": "every", "dffe": "held", "sdffe": "held", "sdffce": "held"}


class Failure(Exception):
    pass


# Names hold brackets, so * is the only wildcard. A pattern that begins with
# ! takes names back out of the row.
def matches(name, patterns):
    def hit(pattern):
        return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None

    return any(hit(pattern) for pattern in patterns if not pattern.startswith("!")) \
        and not any(hit(pattern[1:]) for pattern in patterns if pattern.startswith("!"))


def group_of(name, kind):
    named = [group for group, wanted, patterns in GROUPS if wanted == "any" and matches(name, patterns)]
    if len(named) > 1:
        raise Failure(f"register {name} is in two groups of the tables in scripts/load_share.py: {', '.join(named)}")
    if named:
        return named[0]
    for group, wanted, patterns in GROUPS:
        if wanted == KINDS[kind] and matches(name, patterns):
            return group
    raise Failure(f"register {name} ({kind}) is in no group of the tables in scripts/load_share.py")


def gate_group_of(gate):
    found = [group for group, gates, _ in GATE_GROUPS if matches(gate, gates)]
    if len(found) != 1:
        raise Failure(f"clock gate {gate} is in {len(found)} groups of the gate table in scripts/load_share.py")
    return found[0]


def group_order(group):
    names = [name for name, _, _ in GROUPS]
    return names.index(group) if group in names else len(names)


def gate_order(gate):
    return (group_order(gate["group"]), [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", gate["gate"])])


# Netlist
# Yosys writes each flop cell as one always block in a fixed shape: an
# optional enable line above the reset (enable over reset), an optional reset
# line, and the load with an optional enable. Cell instances are the clock
# gates and the macros. Any other shape is an error.
NAME = r"(?:\\\S+ (?:\[\d+(?::\d+)?\])?|[A-Za-z_][\w$]*(?: ?\[\d+(?::\d+)?\])?)"
BIT = rf"(?:{NAME}|\d+'[bhd][0-9a-fA-Fx]+)"
DECLARATION = re.compile(rf"^\s*(reg|wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
ALWAYS = re.compile(rf"^\s*always @\((posedge|negedge) ({BIT})\)\s*$")
IF_ONLY = re.compile(rf"^\s*if \((!?)({BIT})\)\s*$")
RESET = re.compile(rf"^\s*if \((!?)({BIT})\) ({NAME}) <= (.+);\s*$")
ELSE_ENABLE = re.compile(rf"^\s*else if \((!?)({BIT})\) ({NAME}) <= (.+);\s*$")
ELSE_LOAD = re.compile(rf"^\s*else ({NAME}) <= (.+);\s*$")
ENABLE = re.compile(rf"^\s*if \((!?)({BIT})\) ({NAME}) <= (.+);\s*$")
LOAD = re.compile(rf"^\s*({NAME}) <= (.+);\s*$")
ASSIGN = re.compile(r"^\s*assign (.+?) = (_\d+_);\s*$")
INSTANCE = re.compile(r"^  ([A-Za-z_]\w*) (\\\S+ |[A-Za-z_][\w$]*) ?\($")
PIN = re.compile(rf"^\s*\.(\w+)\(({BIT})?\),?\s*$")
GATE_CELL = "ICGx1_ASAP7_75t_L"
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
MACRO_CELL = re.compile(r"^fakeram\w*$")


def condition(polarity, signal):
    return f"!{signal}" if polarity == "!" else signal


def net(text):
    return re.sub(r"\s+", " ", text.strip())


def target_width(target, widths):
    target = target.strip()
    if target.startswith("\\"):
        name, _, select = target.partition(" ")
    else:
        name, _, select = target.partition("[")
        select = "[" + select if select else ""
    name, select = name.strip(), select.strip()
    if not select:
        if name not in widths:
            raise Failure(f"no declaration of {name}")
        return name, widths[name]
    match = re.match(r"^\[(\d+)(?::(\d+))?\]$", select)
    if not match:
        raise Failure(f"unparsed register target {target}")
    if match.group(2) is None:
        return name, 1
    return name, abs(int(match.group(1)) - int(match.group(2))) + 1


def parse_netlist(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    modules = [line for line in lines if line.startswith("module ")]
    if len(modules) != 1 or not modules[0].startswith("module tuamotu_ct("):
        raise Failure(f"{path} holds {len(modules)} modules, expected the flat tuamotu_ct alone")

    widths = {}
    aliases = {}
    inputs = set()
    for line in lines:
        match = DECLARATION.match(line)
        if match:
            high, low = match.group(2), match.group(3)
            widths[match.group(4)] = abs(int(high) - int(low)) + 1 if high is not None else 1
            if match.group(1) == "input" and high is None:
                inputs.add(net(match.group(4)))
        # A flop that drives parts of one register is written to a temporary
        # register, which an assign then copies to the register's bits.
        match = ASSIGN.match(line)
        if match:
            names = {re.sub(r"\s.*", "", part) for part in re.findall(r"\\\S+ |[A-Za-z_][\w$]*", match.group(1))}
            aliases[match.group(2)] = names.pop() if len(names) == 1 else None

    flops = []
    gates = []
    index = 0
    while index < len(lines):
        line = lines[index]
        instance = INSTANCE.match(line)
        if instance and instance.group(1) not in ("module", "always", "assign"):
            cell, name = instance.group(1), instance.group(2).strip().lstrip("\\")
            pins = {}
            index += 1
            while index < len(lines) and lines[index].strip() != ");":
                pin = PIN.match(lines[index])
                if cell == GATE_CELL and not pin:
                    raise Failure(f"{path}:{index + 1}: unparsed pin of {name}: {lines[index].strip()}")
                if pin:
                    pins[pin.group(1)] = pin.group(2)
                index += 1
            if index == len(lines):
                raise Failure(f"{path}: instance {name} has no end")
            if cell == GATE_CELL:
                if set(pins) != GATE_PINS or any(value is None for value in pins.values()):
                    raise Failure(f"{path}: clock gate {name} has pins {sorted(pins)}, expected all of {sorted(GATE_PINS)}")
                gate = name[:-len(".icg")] if name.endswith(".icg") else name
                gates.append({"gate": gate, "instance": name, "clock": net(pins["CLK"]), "enable": net(pins["ENA"]),
                              "test_enable": net(pins["SE"]), "gated_clock": net(pins["GCLK"])})
            elif not MACRO_CELL.match(cell):
                raise Failure(f"{path}: instance {name} of {cell}, which is neither a clock gate nor a macro")
            index += 1
            continue
        if not line.lstrip().startswith("always"):
            index += 1
            continue
        match = ALWAYS.match(line)
        if not match:
            raise Failure(f"{path}:{index + 1}: unparsed always block: {line.strip()}")
        if match.group(1) != "posedge":
            raise Failure(f"{path}:{index + 1}: negative-edge flop")
        body = lines[index + 1:index + 4]
        flop = {"clock": net(match.group(2)), "line": index + 1}
        first = IF_ONLY.match(body[0])
        if first:
            reset, load = RESET.match(body[1]), ELSE_LOAD.match(body[2])
            if not reset or not load:
                raise Failure(f"{path}:{index + 1}: unparsed flop with enable over reset")
            flop.update(kind="sdffce", enable=condition(*first.groups()),
                        reset=condition(reset.group(1), reset.group(2)), target=reset.group(3))
            index += 4
        elif RESET.match(body[0]) and (ELSE_ENABLE.match(body[1]) or ELSE_LOAD.match(body[1])):
            reset = RESET.match(body[0])
            flop.update(reset=condition(reset.group(1), reset.group(2)), target=reset.group(3))
            enable = ELSE_ENABLE.match(body[1])
            if enable:
                flop.update(kind="sdffe", enable=condition(enable.group(1), enable.group(2)))
            else:
                flop.update(kind="sdff")
            index += 3
        elif ENABLE.match(body[0]):
            enable = ENABLE.match(body[0])
            flop.update(kind="dffe", enable=condition(enable.group(1), enable.group(2)), target=enable.group(3))
            index += 2
        elif LOAD.match(body[0]):
            flop.update(kind="dff", target=LOAD.match(body[0]).group(1))
            index += 2
        else:
            raise Failure(f"{path}:{index + 2}: unparsed flop: {body[0].strip()}")

        base, width = target_width(flop["target"], widths)
        if base.startswith("_"):
            if not aliases.get(base):
                raise Failure(f"{path}:{index + 1}: flop {base} drives no single register")
            base = aliases[base]
        flop.update(name=base.strip().lstrip("\\"), width=width)
        flops.append(flop)
    if not flops:
        raise Failure(f"{path} has no flops")
    return flops, gates, inputs


# Each flop is clocked either by an input port, and then grouped by name, or
# by a clock gate, whose group it takes.
def assign_groups(flops, gates, inputs):
    by_output = {}
    for gate in gates:
        if gate["gated_clock"] in by_output:
            raise Failure(f"clock gates {by_output[gate['gated_clock']]['gate']} and {gate['gate']} drive one net")
        if gate["clock"] not in inputs:
            raise Failure(f"clock gate {gate['gate']} is clocked by {gate['clock']}, which is not an input port")
        gate.update(group=gate_group_of(gate["gate"]), flops=0, flop_cells=0)
        by_output[gate["gated_clock"]] = gate
    names = [gate["gate"] for gate in gates]
    if len(set(names)) != len(names):
        raise Failure("two clock gates share one name")

    for flop in flops:
        gate = by_output.get(flop["clock"])
        if gate:
            registers = next(patterns for group, _, patterns in GATE_GROUPS if group == gate["group"])
            if not matches(flop["name"], registers):
                raise Failure(f"register {flop['name']} is clocked by {gate['gate']}, but is not one of the "
                              f"{gate['group']} registers")
            flop.update(gate=gate["gate"], group=gate["group"])
            gate["flops"] += flop["width"]
            gate["flop_cells"] += 1
        elif flop["clock"] in inputs:
            flop.update(gate=None, group=group_of(flop["name"], flop["kind"]))
        else:
            raise Failure(f"register {flop['name']} is clocked by {flop['clock']}, neither an input nor a clock gate")
    idle = [gate["gate"] for gate in gates if gate["flops"] == 0]
    if idle:
        raise Failure(f"{len(idle)} clock gates clock no flops, such as {idle[0]}")


# Flops per clock net in Yosys's own netlist, against the parsed one
FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}


def check_against_yosys(path, flops, gates):
    with open(path) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get("tuamotu_ct")
    if not module:
        raise Failure(f"{path} holds no tuamotu_ct")
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input" and len(port["bits"]) == 1:
            drivers[port["bits"][0]] = name
    yosys_gates = set()
    for name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            gate = name[:-len(".icg")] if name.endswith(".icg") else name
            drivers[cell["connections"]["GCLK"][0]] = gate
            yosys_gates.add(gate)
    counts = {}
    for name, cell in module["cells"].items():
        if cell["type"] in FLOP_TYPES:
            driver = drivers.get(cell["connections"]["CLK"][0])
            if driver is None:
                raise Failure(f"{path}: flop {name} is clocked by neither an input nor a clock gate")
            counts[driver] = counts.get(driver, 0) + len(cell["connections"]["Q"])
        elif "dff" in cell["type"] or "dlatch" in cell["type"]:
            raise Failure(f"{path}: flop {name} of type {cell['type']}")

    parsed_gates = {gate["gate"] for gate in gates}
    if parsed_gates != yosys_gates:
        raise Failure(f"clock gates differ from Yosys: {sorted(parsed_gates ^ yosys_gates)[:5]}")
    parsed = {}
    for flop in flops:
        key = flop["gate"] or flop["clock"].lstrip("\\")
        parsed[key] = parsed.get(key, 0) + flop["width"]
    wrong = [f"{key}: {parsed.get(key, 0)} parsed, {counts.get(key, 0)} in Yosys"
             for key in sorted(set(parsed) | set(counts)) if parsed.get(key, 0) != counts.get(key, 0)]
    if wrong:
        raise Failure(f"flops per clock differ from Yosys on {len(wrong)} clocks, such as {wrong[0]}")
    return sum(counts.values())


# Counters
# One counter per clock, enable and reset kind. A flop with a reset over its
# enable loads in reset too, and one with its enable over the reset loads on
# its enable alone.
def load_condition(flop):
    if flop["kind"] in ("dff", "sdff"):
        return None
    if flop["kind"] == "sdffe":
        return f"({flop['enable']} || {flop['reset']})"
    return f"({flop['enable']})"


def instrument(arguments):
    flops, gates, inputs = parse_netlist(arguments.netlist)
    assign_groups(flops, gates, inputs)
    bits = sum(flop["width"] for flop in flops)
    if arguments.expect_bits is not None and bits != arguments.expect_bits:
        raise Failure(f"{bits} flops parsed from the netlist, Yosys counts {arguments.expect_bits}")
    if arguments.yosys_json:
        yosys_bits = check_against_yosys(arguments.yosys_json, flops, gates)
        if yosys_bits != bits:
            raise Failure(f"{bits} flops parsed from the netlist, {yosys_bits} in the Yosys netlist")

    held = [flop for flop in flops if flop["gate"] is None]
    clocks = sorted({flop["clock"] for flop in held} | {gate["clock"] for gate in gates})
    conditions = {}
    for flop in held:
        condition_text = load_condition(flop)
        if condition_text is None:
            flop["counter"] = None
            continue
        key = (flop["clock"], condition_text, flop["kind"])
        flop["counter"] = conditions.setdefault(key, len(conditions))

    # One more counter per group and clock, of the cycles in which any of
    # the group's enables is active, for a single gate over the group
    anyone = {}
    for flop in held:
        if flop["counter"] is not None:
            anyone.setdefault((flop["group"], flop["clock"]), set()).add(load_condition(flop))
    anyone = sorted(anyone.items())

    # Behind a gate, the cycles in which any of its flops loads. A flop
    # without a load condition of its own loads at every open edge.
    for gate in gates:
        texts = {load_condition(flop) for flop in flops if flop["gate"] == gate["gate"]}
        gate["loads"] = None if None in texts else " || ".join(sorted(texts))

    with open(arguments.netlist) as handle:
        text = handle.read()
    end = text.rstrip().rfind("endmodule")
    counters = ["", "  // load counters"]
    for number, clock in enumerate(clocks):
        counters.append(f"  longint unsigned load_share_cycles_{number} = 0;")
        counters.append(f"  always @(posedge {clock} ) load_share_cycles_{number} <= load_share_cycles_{number} + 1;")
    for (clock, condition_text, _), number in conditions.items():
        counters.append(f"  longint unsigned load_share_loads_{number} = 0;")
        counters.append(f"  always @(posedge {clock} ) if {condition_text} load_share_loads_{number} <= load_share_loads_{number} + 1;")
    for number, ((_, clock), texts) in enumerate(anyone):
        counters.append(f"  longint unsigned load_share_any_{number} = 0;")
        counters.append(f"  always @(posedge {clock} ) if ({' || '.join(sorted(texts))}) load_share_any_{number} <= load_share_any_{number} + 1;")

    # The enable is counted at the gate's clock edge, and the gated clock's
    # own edges are counted as well, so that the two must agree.
    counters.append("")
    counters.append("  // gate counters")
    gates.sort(key=gate_order)
    for number, gate in enumerate(gates):
        counters.append(f"  longint unsigned load_share_open_{number} = 0;")
        counters.append(f"  always @(posedge {gate['clock']} ) if ({gate['enable']}  || {gate['test_enable']} ) "
                        f"load_share_open_{number} <= load_share_open_{number} + 1;")
        counters.append(f"  longint unsigned load_share_edges_{number} = 0;")
        counters.append(f"  always @(posedge {gate['gated_clock']} ) load_share_edges_{number} <= load_share_edges_{number} + 1;")
        counters.append(f"  longint unsigned load_share_inside_{number} = 0;")
        loads = f"if ({gate['loads']}) " if gate["loads"] else ""
        counters.append(f"  always @(posedge {gate['gated_clock']} ) {loads}"
                        f"load_share_inside_{number} <= load_share_inside_{number} + 1;")

    counters.append("  final begin")
    for number in range(len(clocks)):
        counters.append(f'    $display("LOADSHARE cycles {number} %0d", load_share_cycles_{number});')
    for number in range(len(conditions)):
        counters.append(f'    $display("LOADSHARE loads {number} %0d", load_share_loads_{number});')
    for number in range(len(anyone)):
        counters.append(f'    $display("LOADSHARE any {number} %0d", load_share_any_{number});')
    for number in range(len(gates)):
        for kind in ("open", "edges", "inside"):
            counters.append(f'    $display("LOADSHARE {kind} {number} %0d", load_share_{kind}_{number});')
    counters.append(f'    $display("LOADSHARE end {len(clocks)} {len(conditions)} {len(anyone)} {len(gates)}");')
    counters.append("  end")
    with open(arguments.output, "w") as handle:
        handle.write(text[:end] + "\n".join(counters) + "\n" + text[end:])

    layout = {
        "netlist": arguments.netlist,
        "clocks": [clock.lstrip("\\") for clock in clocks],
        "conditions": [{"clock": clocks.index(clock), "condition": text, "kind": kind}
                       for (clock, text, kind), _ in sorted(conditions.items(), key=lambda item: item[1])],
        "any": [{"group": group, "clock": clocks.index(clock)} for (group, clock), _ in anyone],
        "gates": [{"gate": gate["gate"], "group": gate["group"], "clock": clocks.index(gate["clock"]),
                   "flops": gate["flops"], "flop_cells": gate["flop_cells"], "enable": gate["enable"]}
                  for gate in sorted(gates, key=gate_order)],
        "flops": [{"name": flop["name"], "width": flop["width"], "kind": flop["kind"], "group": flop["group"],
                   "gate": flop["gate"], "clock": clocks.index(flop["clock"]) if flop["gate"] is None else None,
                   "counter": flop.get("counter")} for flop in flops],
    }
    with open(arguments.map, "w") as handle:
        json.dump(layout, handle, indent=1)

    gated = sum(gate["flops"] for gate in gates)
    print(f"load share: {len(flops)} flop cells, {bits} flops, {len(gates)} clock gates over {gated} of them, "
          f"{len(clocks)} clocks, {len(conditions)} load counters, {len(anyone)} group counters"
          + (", flops per clock as in Yosys" if arguments.yosys_json else ""))


# Results
COUNTS = ("cycles", "loads", "any", "open", "edges", "inside")


def read_counts(path, layout):
    counts = {kind: {} for kind in COUNTS}
    ended = False
    with open(path, errors="replace") as handle:
        log = handle.read()
    if "BENCH PASS" not in log or "BENCH FAIL" in log:
        raise Failure(f"{path}: the bench did not pass")
    sizes = {"cycles": len(layout["clocks"]), "loads": len(layout["conditions"]), "any": len(layout["any"]),
             "open": len(layout["gates"]), "edges": len(layout["gates"]), "inside": len(layout["gates"])}
    for line in log.splitlines():
        if not line.startswith("LOADSHARE "):
            continue
        fields = line.split()
        if len(fields) == 4 and fields[1] in COUNTS:
            counts[fields[1]][int(fields[2])] = int(fields[3])
        elif len(fields) == 6 and fields[1] == "end":
            ended = tuple(int(field) for field in fields[2:]) == \
                (sizes["cycles"], sizes["loads"], sizes["any"], sizes["open"])
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if not ended:
        raise Failure(f"{path}: no matching LOADSHARE end line")
    missing = [f"{kind} {number}" for kind in COUNTS for number in range(sizes[kind]) if number not in counts[kind]]
    if missing:
        raise Failure(f"{path}: counter lines missing: {', '.join(missing[:5])}")
    if any(counts["cycles"][number] == 0 for number in range(sizes["cycles"])):
        raise Failure(f"{path}: a clock never ticked")
    disagree = [gate["gate"] for number, gate in enumerate(layout["gates"])
                if counts["open"][number] != counts["edges"][number]]
    if disagree:
        number = [gate["gate"] for gate in layout["gates"]].index(disagree[0])
        raise Failure(f"{path}: {len(disagree)} gates pass a different number of edges than their enable opens them, "
                      f"such as {disagree[0]} ({counts['edges'][number]} edges, {counts['open'][number]} open)")
    return counts


def share_table(layout, counts):
    cycles = counts["cycles"]
    loads = counts["loads"]

    # Registers held on feedback muxes
    rows = {}
    for flop in layout["flops"]:
        if flop["gate"] is not None:
            continue
        clock = layout["clocks"][flop["clock"]]
        row = rows.setdefault((flop["group"], clock), {"flops": 0, "weighted": 0.0, "shares": {}, "every": 0})
        if flop["counter"] is None:
            share = 1.0
            row["every"] += flop["width"]
        else:
            share = loads[flop["counter"]] / cycles[flop["clock"]]
            row["shares"][flop["counter"]] = share
        row["flops"] += flop["width"]
        row["weighted"] += share * flop["width"]
    enables = {}
    for flop in layout["flops"]:
        if flop["gate"] is not None or flop["counter"] is None:
            continue
        enable = enables.setdefault(flop["counter"], {
            "counter": flop["counter"], "group": flop["group"], "clock": layout["clocks"][flop["clock"]],
            "kind": flop["kind"], "flops": 0, "share": loads[flop["counter"]] / cycles[flop["clock"]]})
        enable["flops"] += flop["width"]
    group_any = {(item["group"], layout["clocks"][item["clock"]]): counts["any"][number] / cycles[item["clock"]]
                 for number, item in enumerate(layout["any"])}
    table = []
    for (group, clock), row in sorted(rows.items(), key=lambda item: (group_order(item[0][0]), item[0][1])):
        shares = list(row["shares"].values()) + ([1.0] if row["every"] else [])
        table.append({
            "group": group, "clock": clock, "flops": row["flops"], "every_edge": row["every"],
            "enables": len(row["shares"]), "share": row["weighted"] / row["flops"],
            "min": min(shares), "max": max(shares), "any": group_any.get((group, clock)),
            "cycles": cycles[layout["clocks"].index(clock)],
        })

    # Clock gates
    gates = []
    for number, gate in enumerate(layout["gates"]):
        total = cycles[gate["clock"]]
        gates.append({"gate": gate["gate"], "group": gate["group"], "clock": layout["clocks"][gate["clock"]],
                      "flops": gate["flops"], "cycles": total, "open": counts["open"][number],
                      "share": counts["open"][number] / total, "loads": counts["inside"][number] / total})
    gate_groups = []
    for group in sorted({gate["group"] for gate in gates}, key=group_order):
        own = [gate for gate in gates if gate["group"] == group]
        flops = sum(gate["flops"] for gate in own)
        gate_groups.append({
            "group": group, "gates": len(own), "flops": flops,
            "share": sum(gate["flops"] * gate["share"] for gate in own) / flops,
            "min": min(gate["share"] for gate in own), "max": max(gate["share"] for gate in own),
            "loads": sum(gate["flops"] * gate["loads"] for gate in own) / flops,
        })

    # Clock edges that reach a flop, as a share of its clock's edges
    total = sum(flop["width"] for flop in layout["flops"])
    share_of = {gate["gate"]: gate["share"] for gate in gates}
    edges = sum(flop["width"] * (share_of[flop["gate"]] if flop["gate"] else 1.0) for flop in layout["flops"])
    return {"groups": table, "enables": sorted(enables.values(), key=lambda enable: enable["counter"]),
            "gates": gates, "gate_groups": gate_groups, "flops": total,
            "gated_flops": sum(gate["flops"] for gate in gates), "edge_share": edges / total}


def print_table(title, header, rows):
    print(f"\n{title}\n")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    print("| " + " | ".join(str(item).ljust(width) for item, width in zip(header, widths)) + " |")
    print("|" + "|".join("-" * (width + 2) for width in widths) + "|")
    for row in rows:
        print("| " + " | ".join(str(item).rjust(width) if re.fullmatch(r"[\d.]+", str(item)) else str(item).ljust(width)
                                for item, width in zip(row, widths)) + " |")


def figure(value):
    return "" if value is None else f"{value:.4f}"


def report(arguments):
    with open(arguments.map) as handle:
        layout = json.load(handle)
    results = {}
    for item in arguments.run:
        test, path = item.split("=", 1)
        results[test] = share_table(layout, read_counts(path, layout))
    tests = list(results)
    first = results[tests[0]]

    if layout["gates"]:
        header = ["Group", "Gates", "Flops"]
        for test in tests:
            header += [f"{test} open", "min", "max", f"{test} loads"]
        rows = []
        for index, row in enumerate(first["gate_groups"]):
            line = [row["group"], row["gates"], row["flops"]]
            for test in tests:
                other = results[test]["gate_groups"][index]
                line += [figure(other["share"]), figure(other["min"]), figure(other["max"]), figure(other["loads"])]
            rows.append(line)
        print_table(f"Clock gates by group ({arguments.label}): open = share of clk cycles with the gate open, "
                    "weighted by flops; loads = share in which a flop behind it loads",
                    header, rows)

        header = ["Gate", "Group", "Flops"] + [f"{test} {kind}" for test in tests for kind in ("open", "loads")]
        rows = []
        for index, gate in enumerate(first["gates"]):
            line = [gate["gate"], gate["group"], gate["flops"]]
            for test in tests:
                other = results[test]["gates"][index]
                line += [figure(other["share"]), figure(other["loads"])]
            rows.append(line)
        print_table(f"Clock gates ({arguments.label})", header, rows)

    for test in tests:
        table = results[test]["groups"]
        rows = [[row["group"], row["clock"], row["flops"], row["every_edge"], row["enables"], figure(row["share"]),
                 figure(row["min"]), figure(row["max"]), figure(row["any"]), row["cycles"]] for row in table]
        print_table(f"Registers on feedback muxes or loaded at every edge, test={test} ({arguments.label}), "
                    f"{sum(row['flops'] for row in table)} flops",
                    ["Group", "Clock", "Flops", "Every edge", "Enables", "Share", "Min", "Max", "Any", "Cycles"], rows)
    print()
    for test in tests:
        result = results[test]
        print(f"load share: test={test}: {result['gated_flops']} of {result['flops']} flops behind "
              f"{len(result['gates'])} clock gates; a flop receives {result['edge_share']:.4f} of its clock's edges")
    with open(arguments.output, "w") as handle:
        json.dump(results, handle, indent=1)


# A group's share from either table of one run: its gates' open share, or
# the load share of its registers on feedback muxes
def group_figure(result, group):
    for row in result["gate_groups"]:
        if row["group"] == group:
            return {"kind": "gates", "flops": row["flops"], "gates": row["gates"], "share": row["share"],
                    "loads": row["loads"]}
    rows = [row for row in result["groups"] if row["group"] == group]
    if not rows:
        return None
    flops = sum(row["flops"] for row in rows)
    share = sum(row["flops"] * row["share"] for row in rows) / flops
    return {"kind": "muxes", "flops": flops, "gates": 0, "share": share, "loads": share}


# A bad run must show each named group at every edge, where the clean run does not
def compare(arguments):
    with open(arguments.clean) as handle:
        clean = json.load(handle)
    with open(arguments.bad) as handle:
        bad = json.load(handle)
    status = 0
    for test in bad:
        if test not in clean:
            print(f"load share: test={test} missing from the clean run")
            status = 1
            continue
        for group in arguments.group:
            before, after = group_figure(clean[test], group), group_figure(bad[test], group)
            if before is None or after is None:
                print(f"load share: {group} missing from the clean or the bad run of test={test}")
                status = 1
                continue
            verdict = after["share"] == 1.0 and before["share"] != after["share"]
            print(f"load share: test={test} {group}: {before['share']:.4f} clean ({before['kind']}), "
                  f"{after['share']:.4f} with the bad case ({after['kind']}, loading in {after['loads']:.4f})"
                  f"{'' if verdict else ' (expected 1.0 and a change)'}")
            status |= 0 if verdict else 1
        names = {row["group"] for row in clean[test]["gate_groups"] + clean[test]["groups"]}
        for group in sorted(names - set(arguments.group), key=group_order):
            before, after = group_figure(clean[test], group), group_figure(bad[test], group)
            if after and abs(after["share"] - before["share"]) > 1e-9:
                print(f"load share: test={test} {group} also moved, {before['share']:.4f} to {after['share']:.4f}")
    return status


# Two runs side by side by the plan's groups, such as release 1.2 and the gated RTL
def before_after(arguments):
    with open(arguments.before) as handle:
        before = json.load(handle)
    with open(arguments.after) as handle:
        after = json.load(handle)
    tests = [test for test in after if test in before]
    if not tests:
        raise Failure(f"{arguments.before} and {arguments.after} share no test")
    header = ["Group", f"{arguments.before_label} flops", "held by"] + \
        [f"{arguments.before_label} {test}" for test in tests] + \
        [f"{arguments.after_label} flops", "gates"] + [f"{arguments.after_label} {test}" for test in tests]
    rows = []
    for group, _, _ in GATE_GROUPS:
        old = [group_figure(before[test], group) for test in tests]
        new = [group_figure(after[test], group) for test in tests]
        if old[0] is None and new[0] is None:
            continue
        line = [group, old[0]["flops"] if old[0] else "", old[0]["kind"] if old[0] else ""]
        line += [figure(item["share"]) if item else "" for item in old]
        line += [new[0]["flops"] if new[0] else "", new[0]["gates"] if new[0] else ""]
        line += [figure(item["share"]) if item else "" for item in new]
        rows.append(line)
    line = ["all flops, clock edges received", before[tests[0]]["flops"], ""]
    line += [figure(before[test]["edge_share"]) for test in tests]
    line += [after[tests[0]]["flops"], len(after[tests[0]]["gates"])]
    line += [figure(after[test]["edge_share"]) for test in tests]
    rows.append(line)
    print_table("Load share on feedback muxes, or open share of the gates, as a share of clk cycles",
                header, rows)
    return 0


# Design file lists, mapped into the copy of the sources
def files(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    section = design["bench"] if arguments.bench else design
    names = section.get("inc" if arguments.include else "files") or []
    for name in names:
        if arguments.prefix and name.startswith(arguments.prefix):
            name = name[len(arguments.prefix):]
        elif arguments.prefix:
            raise Failure(f"{arguments.design}: {name} is outside {arguments.prefix}")
        print(name)


def main():
    parser = argparse.ArgumentParser(description="open shares of the tuamotu_ct clock gates and load shares of its registers")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("instrument", help="add gate and load counters to a Yosys netlist")
    command.add_argument("netlist")
    command.add_argument("output")
    command.add_argument("map")
    command.add_argument("--expect-bits", type=int)
    command.add_argument("--yosys-json", help="the same netlist written by Yosys as JSON, for the flop count per clock")
    command.set_defaults(handler=instrument)

    command = commands.add_parser("report", help="shares by gate and group from the bench logs")
    command.add_argument("map")
    command.add_argument("output")
    command.add_argument("run", nargs="+", help="TEST=LOG")
    command.add_argument("--label", default="")
    command.set_defaults(handler=report)

    command = commands.add_parser("compare", help="check a bad run against a clean one")
    command.add_argument("clean")
    command.add_argument("bad")
    command.add_argument("group", nargs="+")
    command.set_defaults(handler=compare)

    command = commands.add_parser("before-after", help="two runs' shares by the groups of the clock-gate plan")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--before-label", default="before")
    command.add_argument("--after-label", default="after")
    command.set_defaults(handler=before_after)

    command = commands.add_parser("files", help="file list of a design.json")
    command.add_argument("design")
    command.add_argument("--bench", action="store_true")
    command.add_argument("--include", action="store_true")
    command.add_argument("--prefix", default="")
    command.set_defaults(handler=files)

    arguments = parser.parse_args()
    try:
        return arguments.handler(arguments) or 0
    except (Failure, OSError, ValueError, KeyError, IndexError, StopIteration) as error:
        print(f"load share: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
