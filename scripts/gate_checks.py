#!/usr/bin/env python3
"""Clock-gating checks at every clock gate, read from signoff's timing output.

Usage: gate_checks.py SIGNOFF_FOLDER NETLIST

signoff's timing step writes timing/MODE/CORNER/sta.tsv, with one 'slack'
row for each endpoint and each of setup (max) and hold (min). This script
lists, for every clock gate (ICG cell) of the netlist, the setup and hold
slack at its enable pin (ENA) in each mode and corner, and the worst of each
over all of them. It judges nothing: signoff's timing check does that. It
fails when it cannot give the table: a missing mode or corner, a slack row
that does not parse, no clock gate in the netlist, or a gate without a setup
or hold row in some mode and corner.
"""
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
GATE = re.compile(r"^\s*(ICGx\d+\w*_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(")


def fail(message):
    print(f"gate_checks: {message}", file=sys.stderr)
    sys.exit(1)


def gates_of(netlist):
    gates = {}
    for line in Path(netlist).read_text().splitlines():
        match = GATE.match(line)
        if match:
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            gates[name] = match.group(1)
    if not gates:
        fail(f"no clock gate in {netlist}")
    return gates


def enable_slacks(tsv, gates):
    """{gate: {'setup': slack, 'hold': slack}} at the gates' ENA pins, in ps"""
    found = {}
    for number, line in enumerate(tsv.read_text().splitlines(), 1):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6 or fields[1] not in ("max", "min"):
            fail(f"{tsv}:{number}: slack row not understood: {line[:120]}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{tsv}:{number}: slack not a number: {fields[4]}")
        endpoint = fields[5]
        if not endpoint.endswith("/ENA"):
            continue
        gate = endpoint[: -len("/ENA")]
        if gate not in gates:
            continue
        kind = "setup" if fields[1] == "max" else "hold"
        entry = found.setdefault(gate, {})
        entry[kind] = min(slack, entry.get(kind, slack))
    return found


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_checks.py SIGNOFF_FOLDER NETLIST")
    folder, netlist = Path(sys.argv[1]), sys.argv[2]
    gates = gates_of(netlist)
    table = {}
    for mode in MODES:
        for corner in CORNERS:
            tsv = folder / "timing" / mode / corner / "sta.tsv"
            if not tsv.is_file():
                fail(f"{tsv} does not exist")
            slacks = enable_slacks(tsv, gates)
            missing = [g for g in gates if "setup" not in slacks.get(g, {}) or "hold" not in slacks.get(g, {})]
            if missing:
                fail(f"{len(missing)} of {len(gates)} clock gates have no enable setup or hold row "
                     f"in {mode} {corner}, first {missing[0]}")
            table[(mode, corner)] = slacks

    print(f"Clock-gating checks at the enable (ENA) of {len(gates)} clock gates, "
          f"from {folder}/timing/MODE/CORNER/sta.tsv (ps)")
    print()
    print(f"{'mode':6s} {'corner':6s} {'worst setup':>12s}  {'gate':48s} {'worst hold':>11s}  gate")
    for (mode, corner), slacks in table.items():
        setup_gate = min(slacks, key=lambda g: slacks[g]["setup"])
        hold_gate = min(slacks, key=lambda g: slacks[g]["hold"])
        print(f"{mode:6s} {corner:6s} {slacks[setup_gate]['setup']:12.1f}  {setup_gate:48s} "
              f"{slacks[hold_gate]['hold']:11.1f}  {hold_gate}")
    print()
    print(f"{'gate':56s} {'cell':22s} {'setup SS':>9s} {'hold FF':>8s} {'worst setup':>12s} {'worst hold':>11s}")
    for gate in sorted(gates):
        setups = [table[key][gate]["setup"] for key in table]
        holds = [table[key][gate]["hold"] for key in table]
        print(f"{gate:56s} {gates[gate]:22s} {table[('func', 'SS')][gate]['setup']:9.1f} "
              f"{table[('func', 'FF')][gate]['hold']:8.1f} {min(setups):12.1f} {min(holds):11.1f}")


if __name__ == "__main__":
    main()
