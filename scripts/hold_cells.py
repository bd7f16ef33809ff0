#!/usr/bin/env python3
# Hold-repair candidates: self-loaded delay per area at FF, leakage at TT, and their LEF and GDS
import glob
import gzip
import os
import re
import sys

flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
platform = os.path.join(flow_home, "platforms", "asap7")
lib_dir = os.path.join(platform, "lib", "NLDM")

flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
candidates = (
    [("BUFx2", flavour) for flavour in ("L", "SL", "R")]
    + [(hold, flavour) for hold in ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67") for flavour in ("L", "SL", "R")]
    + [(buffer, flavour) for buffer in ("BUFx3", "BUFx4") for flavour in ("L", "R")]
)
reference = "BUFx2_ASAP7_75t_L"
input_slew = 10.0
leakage_scale = {"fW": 1e-3, "pW": 1.0, "nW": 1e3, "uW": 1e6, "mW": 1e9, "W": 1e12}


class Failure(Exception):
    pass


def cell_name(base, flavour):
    return f"{base}_ASAP7_75t_{flavour}"


# Liberty reader
token_pattern = re.compile(
    r'(?P<skip>[ \t\r]+|/\*.*?\*/|\\[ \t\r]*\n)'
    r'|(?P<newline>\n)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<punct>[(){}:;,])'
    r'|(?P<word>[^\s(){}:;,"]+)',
    re.S)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = token_pattern.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}: line {line}: unreadable text {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "newline":
            tokens.append(("newline", "\n"))
        elif kind == "string":
            tokens.append(("value", match.group()[1:-1]))
        elif kind == "punct":
            tokens.append(("punct", match.group()))
        else:
            tokens.append(("value", match.group()))
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


class LibertyParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        raise Failure(f"{self.path}: token {self.index}: {message}")

    def peek(self, skip_newlines=True):
        while skip_newlines and self.index < len(self.tokens) and self.tokens[self.index][0] == "newline":
            self.index += 1
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            self.fail("unexpected end of file")
        if expected is not None and value != expected:
            self.fail(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return kind, value

    def arguments(self):
        self.take("(")
        args = []
        current = []
        while True:
            kind, value = self.take()
            if kind == "punct" and value == ")":
                if current:
                    args.append(" ".join(current))
                return args
            if kind == "punct" and value == ",":
                args.append(" ".join(current))
                current = []
            elif kind == "punct":
                self.fail(f"unexpected {value!r} in an argument list")
            else:
                current.append(value)

    def statement(self, parent):
        kind, name = self.take()
        if kind != "value":
            self.fail(f"expected a name, found {name!r}")
        _, value = self.peek()
        if value == ":":
            # A simple attribute ends at its semicolon or, as in these files, at the end of the line
            self.take(":")
            words = []
            while True:
                kind, value = self.peek(skip_newlines=False)
                if kind is None or kind == "newline" or value in (";", "}"):
                    break
                if kind == "punct":
                    self.fail(f"unexpected {value!r} in attribute {name}")
                words.append(value)
                self.index += 1
            if value == ";":
                self.index += 1
            if not words:
                self.fail(f"attribute {name} has no value")
            parent.attributes[name] = " ".join(words)
            return
        if value != "(":
            self.fail(f"expected ':' or '(' after {name}, found {value!r}")
        args = self.arguments()
        _, value = self.peek(skip_newlines=False)
        if value == "{":
            self.take("{")
            group = Group(name, args)
            self.body(group)
            parent.groups.append(group)
            return
        if value == ";":
            self.index += 1
        parent.complex.setdefault(name, []).append(args)

    def body(self, group):
        while True:
            kind, value = self.peek()
            if kind is None:
                self.fail(f"group {group.kind} ({', '.join(group.args)}) is not closed")
            if value == "}":
                self.index += 1
                kind, value = self.peek(skip_newlines=False)
                if value == ";":
                    self.index += 1
                return
            self.statement(group)

    def library(self):
        top = Group("file", [])
        self.statement(top)
        if self.peek()[0] is not None:
            self.fail("text after the library group")
        libraries = top.children("library")
        if len(libraries) != 1:
            raise Failure(f"{self.path}: no library group")
        return libraries[0]


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt", encoding="utf-8") as stream:
                return stream.read()
        with open(path, encoding="utf-8") as stream:
            return stream.read()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise Failure(f"{path}: {error}")


def unit(library, name, path):
    value = library.attributes.get(name)
    if value is None:
        raise Failure(f"{path}: no {name}")
    match = re.fullmatch(r"1\s*([a-zA-Z]+)", value.strip())
    if not match:
        raise Failure(f"{path}: {name} {value!r} is not of the form 1<unit>")
    return match.group(1)


class Library:
    def __init__(self, path):
        self.path = path
        self.group = LibertyParser(tokenize(read_text(path), path), path).library()
        self.name = self.group.args[0]

        time = unit(self.group, "time_unit", path)
        if time != "ps":
            raise Failure(f"{path}: time_unit is 1{time}, expected 1ps")
        load = self.group.complex.get("capacitive_load_unit")
        if not load or [word.strip().lower() for word in load[0]] != ["1", "ff"]:
            raise Failure(f"{path}: capacitive_load_unit is {load}, expected (1,ff)")
        self.leakage_unit = unit(self.group, "leakage_power_unit", path)
        if self.leakage_unit not in leakage_scale:
            raise Failure(f"{path}: leakage_power_unit 1{self.leakage_unit} is not known")
        try:
            self.voltage = float(self.group.attributes["nom_voltage"])
            self.temperature = float(self.group.attributes["nom_temperature"])
        except (KeyError, ValueError) as error:
            raise Failure(f"{path}: nominal voltage or temperature unreadable ({error})")

        self.templates = {template.args[0]: template for template in self.group.children("lu_table_template")}
        self.cells = {cell.args[0]: cell for cell in self.group.children("cell")}

    def cell(self, name):
        if name not in self.cells:
            raise Failure(f"{self.path}: no cell {name}")
        return self.cells[name]

    def area(self, name):
        try:
            return float(self.cell(name).attributes["area"])
        except (KeyError, ValueError):
            raise Failure(f"{self.path}: {name} has no readable area")

    def buffer_pins(self, name):
        cell = self.cell(name)
        inputs = [pin for pin in cell.children("pin") if pin.attributes.get("direction") == "input"]
        outputs = [pin for pin in cell.children("pin") if pin.attributes.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise Failure(f"{self.path}: {name} is not a one-input, one-output cell")
        function = outputs[0].attributes.get("function", "").strip()
        if function != inputs[0].args[0]:
            raise Failure(f"{self.path}: {name} output function {function!r} is not a buffer")
        return inputs[0], outputs[0]

    def input_capacitance(self, name):
        pin, _ = self.buffer_pins(name)
        try:
            return float(pin.attributes["capacitance"])
        except (KeyError, ValueError):
            raise Failure(f"{self.path}: {name} pin {pin.args[0]} has no readable capacitance")

    def table(self, name, kind):
        input_pin, output_pin = self.buffer_pins(name)
        arcs = [timing for timing in output_pin.children("timing")
                if timing.attributes.get("related_pin") == input_pin.args[0]
                and timing.attributes.get("timing_type", "combinational") == "combinational"]
        if len(arcs) != 1:
            raise Failure(f"{self.path}: {name} has {len(arcs)} combinational arcs from {input_pin.args[0]}")
        tables = arcs[0].children(kind)
        if len(tables) != 1:
            raise Failure(f"{self.path}: {name} has no {kind} table")
        return self.lookup_table(tables[0], f"{name} {kind}")

    def lookup_table(self, table, label):
        template = self.templates.get(table.args[0])
        if template is None:
            raise Failure(f"{self.path}: {label} uses unknown template {table.args[0]}")
        variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
        if sorted(variables) != ["input_net_transition", "total_output_net_capacitance"]:
            raise Failure(f"{self.path}: {label} template variables {variables} are not slew and load")

        def axis(index_name):
            source = table.complex.get(index_name) or template.complex.get(index_name)
            if not source:
                raise Failure(f"{self.path}: {label} has no {index_name}")
            return numbers(source[0][0], label)

        first = axis("index_1")
        second = axis("index_2")
        values = table.complex.get("values")
        if not values:
            raise Failure(f"{self.path}: {label} has no values")
        rows = [numbers(row, label) for row in values[0]]
        if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
            raise Failure(f"{self.path}: {label} values are not {len(first)} by {len(second)}")
        if variables[0] == "input_net_transition":
            return first, second, rows
        return second, first, [list(column) for column in zip(*rows)]

    def delay(self, name, kind, slew, load):
        slews, loads, rows = self.table(name, kind)
        return bilinear(slews, loads, rows, slew, load)

    def leakage(self, name):
        # These libraries give no cell_leakage_power, so the leakage_power
        # groups without a when condition stand in, summed over the supplies.
        cell = self.cell(name)
        if "cell_leakage_power" in cell.attributes:
            return float(cell.attributes["cell_leakage_power"]), "cell_leakage_power"
        unconditional = [group for group in cell.children("leakage_power") if "when" not in group.attributes]
        if not unconditional:
            raise Failure(f"{self.path}: {name} has neither cell_leakage_power nor an unconditional leakage_power")
        try:
            return sum(float(group.attributes["value"]) for group in unconditional), "leakage_power"
        except (KeyError, ValueError):
            raise Failure(f"{self.path}: {name} leakage_power value unreadable")


def numbers(text, label):
    try:
        return [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise Failure(f"{label}: unreadable numbers {text[:40]!r}")


# Outside the table the end segments are extended, as OpenSTA does
def segment(axis, value):
    if len(axis) == 1:
        return 0, 0.0
    for index in range(len(axis) - 1):
        if value < axis[index + 1]:
            break
    low, high = axis[index], axis[index + 1]
    return index, (value - low) / (high - low)


def bilinear(slews, loads, rows, slew, load):
    i, u = segment(slews, slew)
    j, v = segment(loads, load)
    i1 = min(i + 1, len(slews) - 1)
    j1 = min(j + 1, len(loads) - 1)
    return ((1 - u) * (1 - v) * rows[i][j] + u * (1 - v) * rows[i1][j]
            + (1 - u) * v * rows[i][j1] + u * v * rows[i1][j1])


def find_library(vt, corner):
    pattern = os.path.join(lib_dir, f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_*.lib*")
    paths = sorted(path for path in glob.glob(pattern) if path.endswith((".lib", ".lib.gz")))
    if len(paths) != 1:
        raise Failure(f"{pattern}: {len(paths)} files, expected one")
    return Library(paths[0])


# LEF macros: site, size and signal pins
def read_lef(path):
    text = read_text(path)
    macros = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        site = re.search(r"^\s*SITE\s+(\S+)\s*;", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", body, re.M))
        if not site or not size:
            raise Failure(f"{path}: macro {match.group(1)} has no SITE or SIZE")
        macros[match.group(1)] = (site.group(1), float(size.group(1)), float(size.group(2)), pins)
    if not macros:
        raise Failure(f"{path}: no macros read")
    return macros


# GDS structure names, read record by record
def read_gds_names(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        raise Failure(f"{path}: {error}")
    if data[:4] != b"\x00\x06\x00\x02":
        raise Failure(f"{path}: not a GDS stream")
    names = set()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise Failure(f"{path}: broken record at byte {position}")
        if record == 0x06:
            names.add(data[position + 4:position + length].rstrip(b"\x00").decode("ascii", "replace"))
        if record == 0x04:
            return names
        position += length
    raise Failure(f"{path}: no ENDLIB record")


def main():
    if not os.path.isdir(lib_dir):
        raise Failure(f"{lib_dir}: no such folder (FLOW_HOME={flow_home})")

    libraries = {}
    for flavour, vt in flavours.items():
        for corner in ("FF", "SS", "TT"):
            libraries[flavour, corner] = find_library(vt, corner)
    lefs = {flavour: read_lef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"))
            for flavour in flavours}
    layouts = {flavour: read_gds_names(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
               for flavour in flavours}

    print(f"Liberty {lib_dir}, input slew {input_slew:g} ps, each cell loaded by its own input capacitance at that corner")
    print(f"{'corner':<6} {'library':<40} {'voltage':>7} {'temp':>5}  units")
    for (flavour, corner), library in libraries.items():
        print(f"{corner:<6} {library.name:<40} {library.voltage:>5.2f} V {library.temperature:>3g} C"
              f"  1ps 1ff 1{library.leakage_unit}")
    print()

    rows = []
    for base, flavour in candidates:
        name = cell_name(base, flavour)
        fast = libraries[flavour, "FF"]
        slow = libraries[flavour, "SS"]
        typical = libraries[flavour, "TT"]
        fast_load = fast.input_capacitance(name)
        slow_load = slow.input_capacitance(name)
        fast_rise = fast.delay(name, "cell_rise", input_slew, fast_load)
        fast_fall = fast.delay(name, "cell_fall", input_slew, fast_load)
        slow_rise = slow.delay(name, "cell_rise", input_slew, slow_load)
        slow_fall = slow.delay(name, "cell_fall", input_slew, slow_load)
        leakage, source = typical.leakage(name)
        leakage_pw = leakage * leakage_scale[typical.leakage_unit]
        area = fast.area(name)
        pins = {pin.args[0] for pin in fast.buffer_pins(name)}

        problems = []
        macro = lefs[flavour].get(name)
        if macro is None:
            lef_text = "missing"
            problems.append("no LEF macro")
        else:
            site, width, height, lef_pins = macro
            lef_text = f"{site} {width:.3f}x{height:.3f}"
            if lef_pins - {"VDD", "VSS"} != pins:
                problems.append(f"LEF pins {sorted(lef_pins)} against Liberty {sorted(pins)}")
            if abs(width * height - area) > 1e-6:
                problems.append(f"LEF area {width * height:.5f} against Liberty {area:.5f}")
        gds_text = "yes" if name in layouts[flavour] else "missing"
        if gds_text == "missing":
            problems.append("no GDS structure")
        rows.append({
            "name": name, "area": area, "load": fast_load,
            "fast_rise": fast_rise, "fast_fall": fast_fall, "hold": min(fast_rise, fast_fall),
            "slow_rise": slow_rise, "slow_fall": slow_fall,
            "leakage": leakage, "unit": typical.leakage_unit, "leakage_pw": leakage_pw, "source": source,
            "pins": "/".join(sorted(pins)), "lef": lef_text, "gds": gds_text, "problems": problems,
        })

    base_row = next(row for row in rows if row["name"] == reference)
    header = (f"{'cell':<20} {'area':>7} {'Cin FF':>6} {'FF rise':>7} {'FF fall':>7} {'FF min':>6} "
              f"{'SS rise':>7} {'SS fall':>7} {'FF/area':>7} {'leak TT':>10} {'leak':>5} {'delay':>5}  "
              f"{'pins':<4} {'LEF site, size um':<24} GDS")
    units = (f"{'':<20} {'um2':>7} {'fF':>6} {'ps':>7} {'ps':>7} {'ps':>6} "
             f"{'ps':>7} {'ps':>7} {'ps/um2':>7} {'':>10} {'/BUF':>5} {'/BUF':>5}")
    print(header)
    print(units)
    for row in rows:
        print(f"{row['name']:<20} {row['area']:>7.5f} {row['load']:>6.3f} {row['fast_rise']:>7.2f} "
              f"{row['fast_fall']:>7.2f} {row['hold']:>6.2f} {row['slow_rise']:>7.2f} {row['slow_fall']:>7.2f} "
              f"{row['hold'] / row['area']:>7.1f} {row['leakage']:>7.1f} {row['unit']:<2} "
              f"{row['leakage_pw'] / base_row['leakage_pw']:>5.2f} {row['hold'] / base_row['hold']:>5.2f}  "
              f"{row['pins']:<4} {row['lef']:<24} {row['gds']}")
    print()
    sources = sorted({row["source"] for row in rows})
    print(f"FF min is the smaller of rise and fall. Leakage is the TT library's {' and '.join(sources)}, "
          f"and the last two ratios are against {reference}.")

    problems = [f"{row['name']}: {problem}" for row in rows for problem in row["problems"]]
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
