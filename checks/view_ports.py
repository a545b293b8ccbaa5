#!/usr/bin/env python3
# ============================================================================
# view_ports.py : ports of each hand-off view against the netlist
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

try:
    import klayout.db as klayout_db
except ImportError:
    klayout_db = None

SUPPLY_PINS = {"VDD": "inout", "VSS": "inout"}
SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}
LISTED = 4


class ParseError(Exception):
    def __init__(self, path, line, text):
        where = f" line {line}" if line else ""
        super().__init__(f"{os.path.basename(path)}{where}: {text}")


def counted(number, singular, plural):
    return f"{number} {singular if number == 1 else plural}"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def listing(names):
    names = sorted(names, key=natural)
    shown = " ".join(names[:LISTED])
    return shown + (f" and {len(names) - LISTED} more" if len(names) > LISTED else "")


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
DECLARATION = re.compile(
    r"^(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)$", re.S)
NET = re.compile(r"^(wire|reg|logic|supply0|supply1|tri)\b")


def verilog_name(text, path, line):
    text = text.strip()
    name = text[1:].strip() if text.startswith("\\") else text
    if not name or re.search(r"[\s,;()]", name):
        raise ParseError(path, line, f"port name '{text}'")
    return name


def declare(ports, declared, names, path, line):
    direction, high, low = declared.group(1), declared.group(2), declared.group(3)
    bounds = None if high is None else (int(high), int(low))
    for name in names.split(","):
        ports[verilog_name(name, path, line)] = (direction, bounds)


def read_verilog(path, top):
    header = None
    ports = {}
    statement = ""
    start = 0
    in_module = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            line = line.split("//", 1)[0]
            if not in_module:
                if not re.match(rf"\s*module\s+\\?{re.escape(top)}\b", line):
                    continue
                in_module = True
            if not statement.strip():
                start = number
            statement += line
            while ";" in statement:
                text, statement = statement.split(";", 1)
                text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).strip()

                # Header, plain or with ANSI declarations
                if header is None:
                    found = re.fullmatch(rf"module\s+\\?{re.escape(top)}\s*(?:#\s*\(.*?\)\s*)?\((.*)\)",
                                         text, re.S)
                    if not found:
                        raise ParseError(path, start, "module header")
                    header = []
                    current = None
                    for item in found.group(1).split(","):
                        if not item.strip():
                            continue
                        ansi = DECLARATION.match(item.strip())
                        if ansi:
                            current = ansi
                            item = ansi.group(4)
                        if current:
                            declare(ports, current, item, path, start)
                        header.append(verilog_name(item, path, start))
                    start = number
                    continue

                # Declarations up to the first instance
                declared = DECLARATION.match(text)
                if declared:
                    declare(ports, declared, declared.group(4), path, start)
                elif text and not NET.match(text):
                    return header_ports(header, ports, path, start)
                start = number
    if header is None:
        raise ParseError(path, 0, f"no module {top}")
    return header_ports(header, ports, path, start)


def header_ports(header, ports, path, line):
    bits = {}
    for name in header:
        if name not in ports:
            raise ParseError(path, line, f"port {name} of the header has no direction")
        direction, bounds = ports[name]
        for bit in [name] if bounds is None else bus_bits(name, *bounds):
            bits[bit] = direction
    return bits


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
LEF_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
                  "CLEARANCEMEASURE", "USEMINSPACING", "FIXEDMASK", "MAXVIASTACK"}
LEF_KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
LEF_NAMED_BLOCKS = {"VIA", "VIARULE", "SITE", "LAYER", "NONDEFAULTRULE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                    "FIXEDMASK", "PROPERTY", "POWER"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY"}
GEOMETRY = {"LAYER", "RECT", "POLYGON", "PATH", "VIA", "WIDTH", "CLASS", "SPACING", "DESIGNRULEWIDTH",
            "EXCEPTPGNET", "MASK", "ITERATE"}


class Tokens:
    def __init__(self, path, items):
        self.path = path
        self.items = items
        self.index = 0

    def next(self):
        if self.index >= len(self.items):
            line = self.items[-1][1] if self.items else 0
            raise ParseError(self.path, line, "file ends inside a statement")
        self.index += 1
        return self.items[self.index - 1]

    def done(self):
        return self.index >= len(self.items)

    def statement(self):
        words = []
        while True:
            word = self.next()[0]
            if word == ";":
                return words
            words.append(word)

    def skip_to(self, *ending):
        while True:
            word = self.next()[0]
            if word == ending[0] and (len(ending) == 1 or self.next()[0] == ending[1]):
                return

    def fail(self, text):
        raise ParseError(self.path, self.items[self.index - 1][1], text)


def lef_tokens(path):
    items = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            for word in re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0]):
                items.append((word, number))
    return Tokens(path, items)


def lef_geometry(tokens):
    while True:
        word = tokens.next()[0]
        if word == "END":
            return
        if word not in GEOMETRY:
            tokens.fail(f"'{word}' in a port or obstruction")
        tokens.statement()


def lef_pin(tokens, name, bus_open, bus_close):
    pin = {"DIRECTION": None, "USE": "SIGNAL"}
    while True:
        word = tokens.next()[0]
        if word == "END":
            ending = tokens.next()[0]
            if ending != name:
                tokens.fail(f"END {ending} inside PIN {name}")
            break
        if word == "PORT":
            lef_geometry(tokens)
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            values = tokens.statement()
            if word in ("DIRECTION", "USE"):
                pin[word] = values[0] if values else tokens.fail(f"{word} without a value")
        else:
            tokens.fail(f"'{word}' in PIN {name}")
    name = name.replace("\\", "")
    if bus_open != "[":
        name = re.sub(rf"{re.escape(bus_open)}(\d+){re.escape(bus_close)}$", r"[\1]", name)
    return name, pin


def read_lef(path, top):
    tokens = lef_tokens(path)
    bus_open, bus_close = "[", "]"
    pins = None
    while not tokens.done():
        word = tokens.next()[0]
        if word in LEF_STATEMENTS:
            values = tokens.statement()
            if word == "BUSBITCHARS" and values:
                bus_open, bus_close = values[0].strip('"')[:2]
        elif word in LEF_KEYWORD_BLOCKS:
            tokens.skip_to("END", word)
        elif word in LEF_NAMED_BLOCKS:
            tokens.skip_to("END", tokens.next()[0])
        elif word == "BEGINEXT":
            tokens.skip_to("ENDEXT")
        elif word == "END" and tokens.next()[0] == "LIBRARY":
            break
        elif word == "MACRO":
            macro = tokens.next()[0]
            if macro != top:
                tokens.skip_to("END", macro)
                continue
            pins = {}
            while True:
                word = tokens.next()[0]
                if word == "END":
                    if tokens.next()[0] != macro:
                        tokens.fail(f"END inside MACRO {macro}")
                    break
                if word == "PIN":
                    name, pin = lef_pin(tokens, tokens.next()[0], bus_open, bus_close)
                    pins[name] = pin
                elif word == "OBS":
                    lef_geometry(tokens)
                elif word == "DENSITY":
                    tokens.skip_to("END")
                elif word in MACRO_STATEMENTS:
                    tokens.statement()
                else:
                    tokens.fail(f"'{word}' in MACRO {macro}")
        else:
            tokens.fail(f"'{word}' outside a block")
    if pins is None:
        raise ParseError(path, 0, f"no MACRO {top}")
    return pins


def check_lef(path, top, reference):
    pins = read_lef(path, top)
    signals = {}
    supplies = {}
    for name, pin in pins.items():
        use = pin["USE"].upper()
        if use in ("POWER", "GROUND"):
            supplies[name] = use
        elif pin["DIRECTION"] is None:
            raise ParseError(path, 0, f"PIN {name} has no DIRECTION")
        else:
            signals[name] = pin["DIRECTION"].lower()
    problems = compare(signals, reference)
    for name, use in SUPPLY_USES.items():
        if supplies.get(name) != use:
            problems.append(f"supply {name} not a {use} pin")
    for name in sorted(set(supplies) - set(SUPPLY_USES)):
        problems.append(f"unexpected supply pin {name}")
    return problems, f"{len(signals)} signal pins with directions, supply {' '.join(sorted(supplies))}"


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\r?\n|[(){}:;,]|[^\s(){}:;,"\\]+|\s+|(.)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []


def liberty_tokens(path):
    text = open(path).read()
    items = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            problem = "unterminated string" if match.group(1) == '"' else f"character '{match.group(1)}'"
            raise ParseError(path, line_of(text, match.start()), problem)
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word.startswith("\\"):
            continue
        items.append((word, match.start()))
    return text, items


def read_liberty(path):
    text, items = liberty_tokens(path)
    index = 0

    def fail(position, message):
        raise ParseError(path, line_of(text, position), message)

    def take():
        nonlocal index
        if index >= len(items):
            fail(len(text), "file ends inside a group")
        index += 1
        return items[index - 1]

    def body(group):
        while True:
            word, position = take()
            if word == "}":
                return
            if word in "(){}:;,":
                fail(position, f"'{word}' where a name was expected")
            mark, mark_position = take()
            if mark == ":":
                values = []
                while True:
                    value, value_position = take()
                    if value == ";":
                        break
                    if value in "{}":
                        fail(value_position, f"attribute {word} without ';'")
                    values.append(value)
                group.attributes[word] = " ".join(value.strip('"') for value in values)
            elif mark == "(":
                # Unquoted bus ranges such as A[1:0] come in as three tokens.
                arguments = []
                argument = ""
                while True:
                    value, value_position = take()
                    if value in "),":
                        if argument:
                            arguments.append(argument)
                        argument = ""
                        if value == ")":
                            break
                    elif value in "{};":
                        fail(value_position, f"'{value}' in the arguments of {word}")
                    else:
                        argument += value.strip('"')
                if index < len(items) and items[index][0] == "{":
                    take()
                    child = Group(word, arguments)
                    body(child)
                    group.groups.append(child)
                elif index < len(items) and items[index][0] == ";":
                    take()
            else:
                fail(mark_position, f"'{mark}' after {word}")

    opening = [take() for count in range(5)]
    if [word for word, position in opening[:2]] != ["library", "("] or \
            [word for word, position in opening[3:]] != [")", "{"]:
        fail(opening[0][1], "no library group")
    library = Group("library", [opening[2][0].strip('"')])
    body(library)
    if index != len(items):
        fail(items[index][1], "text after the library group")
    return library


def liberty_bit_names(name, bus, bounds, path):
    found = re.fullmatch(r"(?:(.+?)\[)?(\d+)(?::(\d+))?\]?", name)
    if not found or (found.group(1) not in (None, bus)):
        raise ParseError(path, 0, f"pin {name} in bus {bus}")
    high = int(found.group(2))
    low = int(found.group(3)) if found.group(3) else high
    bits = bus_bits(bus, high, low)
    allowed = set(bus_bits(bus, *bounds))
    if not set(bits) <= allowed:
        raise ParseError(path, 0, f"pin {name} outside bus {bus}")
    return bits


def check_liberty(path, top, reference):
    library = read_liberty(path)
    types = {}
    cell = None
    for group in library.groups:
        if group.kind == "type":
            types[group.arguments[0]] = group
        elif group.kind == "cell" and group.arguments[:1] == [top]:
            cell = group
    if cell is None:
        raise ParseError(path, 0, f"no cell {top}")
    for group in cell.groups:
        if group.kind == "type":
            types[group.arguments[0]] = group

    pins = {}
    supplies = []
    for group in cell.groups:
        if group.kind == "pg_pin":
            supplies.extend(group.arguments)
        elif group.kind == "pin":
            for name in group.arguments:
                pins[name] = group.attributes.get("direction")
        elif group.kind == "bus":
            name = group.arguments[0]
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise ParseError(path, 0, f"bus {name} without a known bus_type")
            try:
                bounds = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            except (KeyError, ValueError):
                raise ParseError(path, 0, f"bus type of {name} without integer bit_from and bit_to")
            for bit in bus_bits(name, *bounds):
                pins[bit] = group.attributes.get("direction")
            for member in group.groups:
                if member.kind == "pin" and "direction" in member.attributes:
                    for member_name in member.arguments:
                        for bit in liberty_bit_names(member_name, name, bounds, path):
                            pins[bit] = member.attributes["direction"]
        elif group.kind == "bundle":
            raise ParseError(path, 0, f"bundle {group.arguments[0]} is not read by this check")
    undirected = [name for name, direction in pins.items() if direction is None]
    if undirected:
        raise ParseError(path, 0, f"no direction for {listing(undirected)}")

    # Supply pins may only stand as pg_pin groups, which carry no timing.
    problems = compare(pins, reference)
    unknown = set(supplies) - set(SUPPLY_PINS)
    if unknown:
        problems.append(f"pg_pin {listing(unknown)} is not a supply of the block")
    return problems, f"{len(pins)} pins with directions, pg_pin {' '.join(sorted(supplies)) or 'none'}"


# ----------------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------------
SPEF_DIRECTIONS = {"I": "input", "O": "output", "B": "inout"}


def read_spef(path, top):
    names = {}
    ports = {}
    section = None
    bus_open, bus_close = "[", "]"
    design = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split("//", 1)[0].split()
            if not words:
                continue
            keyword = re.fullmatch(r"\*([A-Z_]+)", words[0])
            if keyword:
                section = keyword.group(1)
                if section in ("D_NET", "R_NET", "D_PNET", "R_PNET"):
                    break
                if section == "DESIGN" and len(words) > 1:
                    design = words[1].strip('"')
                elif section == "BUS_DELIMITER" and len(words) > 1:
                    bus_open = words[1][0]
                    bus_close = words[2][0] if len(words) > 2 else words[1][-1]
                continue
            if section == "NAME_MAP":
                if len(words) != 2 or not words[0].startswith("*"):
                    raise ParseError(path, number, "name map entry")
                names[words[0]] = words[1]
            elif section == "PORTS":
                if len(words) < 2 or words[1] not in SPEF_DIRECTIONS:
                    raise ParseError(path, number, "port line")
                name = names.get(words[0], words[0]) if words[0].startswith("*") else words[0]
                if name.startswith("*"):
                    raise ParseError(path, number, f"port {name} not in the name map")
                name = name.replace("\\", "")
                if bus_open != "[":
                    name = re.sub(rf"{re.escape(bus_open)}(\d+){re.escape(bus_close)}$", r"[\1]", name)
                ports[name] = SPEF_DIRECTIONS[words[1]]
    if design != top:
        raise ParseError(path, 0, f"*DESIGN {design}, expected {top}")
    if not ports:
        raise ParseError(path, 0, "no *PORTS section before the first net")
    return ports


def check_spef(path, top, reference):
    ports = read_spef(path, top)
    return compare(ports, reference), f"{len(ports)} ports with directions"


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------
PORT_OPTIONS_WITH_VALUE = {"-filter", "-of_objects"}


def tcl_word(text, position, path):
    start = position
    if text[position] == "{":
        depth = 0
        while position < len(text):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            depth += {"{": 1, "}": -1}.get(character, 0)
            position += 1
            if depth == 0:
                return text[start + 1:position - 1], True, position
        raise ParseError(path, line_of(text, start), "unbalanced braces")
    if text[position] == '"':
        position += 1
        while position < len(text) and text[position] != '"':
            position += 2 if text[position] == "\\" else 1
        if position >= len(text):
            raise ParseError(path, line_of(text, start), "unbalanced quotes")
        word = text[start + 1:position]
        return word, not re.search(r"(?<!\\)[$\[]", word), position + 1
    literal = True
    depth = 0
    while position < len(text):
        character = text[position]
        if character == "\\":
            position += 2
            continue
        if character == "[":
            literal = False
            depth += 1
        elif character == "]":
            if depth == 0:
                break
            depth -= 1
        elif character == "$":
            literal = False
        elif depth == 0 and (character.isspace() or character == ";"):
            break
        position += 1
    if depth:
        raise ParseError(path, line_of(text, start), "unbalanced brackets")
    return text[start:position], literal, position


def read_sdc(path):
    text = open(path).read()
    patterns = []
    skipped = 0
    designs = re.findall(r"(?m)^\s*current_design\s+(\S+)", text)
    for match in re.finditer(r"(?<![\w$-])get_ports\b", text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].lstrip().startswith("#"):
            continue
        bracketed = text[line_start:match.start()].rstrip().endswith("[")
        spaces = " \t\n" if bracketed else " \t"
        ends = "]" if bracketed else ";\n"
        position = match.end()
        words = []
        while True:
            while position < len(text) and (text[position] in spaces or text.startswith("\\\n", position)):
                position += 2 if text[position] == "\\" else 1
            if position >= len(text) or text[position] in ends:
                break
            word, literal, position = tcl_word(text, position, path)
            words.append((word, literal))
        if bracketed and (position >= len(text) or text[position] != "]"):
            raise ParseError(path, line_of(text, match.start()), "get_ports without its closing bracket")
        line = line_of(text, match.start())
        values = []
        literal = True
        index = 0
        while index < len(words):
            word, word_literal = words[index]
            if word in PORT_OPTIONS_WITH_VALUE or word == "-regexp":
                literal = False
                index += 2 if word in PORT_OPTIONS_WITH_VALUE else 1
                continue
            if word.startswith("-") and word_literal:
                index += 1
                continue
            literal = literal and word_literal
            values.append(word)
            index += 1
        if not values:
            raise ParseError(path, line, "get_ports without a pattern")
        if not literal:
            skipped += 1
            continue
        for value in values:
            for item in value.split():
                patterns.append((item.strip("{}").replace("\\", ""), line))
    return patterns, skipped, designs


def check_sdc(path, top, reference):
    patterns, skipped, designs = read_sdc(path)
    names = set(reference) | {name.split("[", 1)[0] for name in reference}
    problems = []
    unknown = []
    supplies = []
    wildcards = 0
    for pattern, line in patterns:
        if pattern in SUPPLY_PINS:
            supplies.append(f"{pattern} (line {line})")
        elif any(character in pattern for character in "*?"):
            wildcards += 1
            glob = pattern.replace("[", "[[]")
            if not any(fnmatch.fnmatchcase(name, glob) for name in names):
                unknown.append(f"{pattern} (line {line})")
        elif pattern not in names:
            unknown.append(f"{pattern} (line {line})")
    if unknown:
        problems.append(f"{counted(len(unknown), 'name', 'names')} not in the netlist: {listing(unknown)}")
    if supplies:
        problems.append(f"supply pins named: {listing(supplies)}")
    for design in designs:
        if design.strip("{}") != top:
            problems.append(f"current_design {design}, expected {top}")
    distinct = len({pattern for pattern, line in patterns})
    detail = f"{len(patterns)} names in get_ports, {distinct} distinct, {wildcards} with wildcards"
    if skipped:
        detail += f", {counted(skipped, 'call', 'calls')} not literal and not compared"
    return problems, detail


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
def check_gds(path, top, reference):
    layout = klayout_db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ParseError(path, 0, str(error).splitlines()[0])
    cell = layout.cell(top)
    if cell is None:
        raise ParseError(path, 0, f"no cell {top}")
    labels = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(klayout_db.Shapes.STexts):
            labels.add(shape.text_string)
    supplies = labels & set(SUPPLY_PINS)
    labels -= supplies
    problems = compare(dict.fromkeys(labels), reference, directions=False)
    detail = f"{len(labels)} signal labels in cell {top}, supply {' '.join(sorted(supplies)) or 'none'}"
    return problems, detail


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(found, reference, directions=True):
    problems = []
    missing = set(reference) - set(found)
    extra = set(found) - set(reference)
    if missing:
        problems.append(f"{len(missing)} missing: {listing(missing)}")
    if extra:
        supplies = extra & set(SUPPLY_PINS)
        if supplies:
            problems.append(f"supply pins as signals: {listing(supplies)}")
            extra -= supplies
        if extra:
            problems.append(f"{len(extra)} not in the netlist: {listing(extra)}")
    if directions:
        turned = [f"{name} {found[name]}" for name in set(found) & set(reference)
                  if found[name].lower() != reference[name]]
        if turned:
            differ = counted(len(turned), "direction differs", "directions differ")
            problems.append(f"{differ} from the netlist: {listing(turned)}")
    return problems


def check_power_netlist(path, top, reference):
    ports = read_verilog(path, top)
    expected = dict(reference, **SUPPLY_PINS)
    return compare(ports, expected), f"{len(ports)} ports with directions, VDD and VSS inout"


def report(verdict, item, detail):
    print(f"{verdict:<4}  {item:<24} {detail}")


def main():
    parser = argparse.ArgumentParser(description="Compare the ports of a level's hand-off views")
    parser.add_argument("--level", required=True, help="top module of the level, such as sf_bank")
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    args = parser.parse_args()
    level = args.level

    views = [
        ("power netlist", f"{level}_power.v", check_power_netlist),
        ("LEF", f"{level}.lef", check_lef),
        ("Liberty slow", f"{level}_slow.lib", check_liberty),
        ("Liberty typical", f"{level}_typical.lib", check_liberty),
        ("Liberty fast", f"{level}_fast.lib", check_liberty),
        ("SPEF", f"{level}.spef", check_spef),
        ("SDC func", f"{level}_func.sdc", check_sdc),
        ("SDC shift", f"{level}_shift.sdc", check_sdc),
        ("SDC func routed", f"{level}_func_routed.sdc", check_sdc),
        ("GDS", f"{level}.gds", check_gds),
    ]
    print(f"Checking the views of {level} in {args.folder}")

    # Reference ports
    netlist = os.path.join(args.folder, f"{level}.v")
    reference = None
    try:
        reference = read_verilog(netlist, level)
    except FileNotFoundError:
        report("FAIL", "netlist", f"missing file {level}.v")
    except ParseError as error:
        report("FAIL", "netlist", f"cannot parse {error}")
    except (OSError, ValueError) as error:
        report("FAIL", "netlist", f"cannot read {level}.v: {error}")
    if reference is not None:
        supplies = set(reference) & set(SUPPLY_PINS)
        if supplies:
            report("FAIL", "netlist", f"supply ports {listing(supplies)} in the netlist without power pins")
            reference = None
        else:
            inputs = sum(direction == "input" for direction in reference.values())
            report("PASS", "netlist", f"{len(reference)} port bits, {inputs} inputs, "
                                      f"{len(reference) - inputs} outputs or inouts")
    failed = 0 if reference is not None else 1

    # Views against the reference
    for item, name, check in views:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path):
            report("FAIL", item, f"missing file {name}")
            failed += 1
            continue
        if reference is None:
            report("FAIL", item, "not compared, the netlist gave no ports")
            failed += 1
            continue
        if check is check_gds and klayout_db is None:
            report("NOTE", item, "not compared, this Python has no klayout module")
            continue
        try:
            problems, detail = check(path, level, reference)
        except ParseError as error:
            report("FAIL", item, f"cannot parse {error}")
            failed += 1
            continue
        except (OSError, ValueError) as error:
            report("FAIL", item, f"cannot read {name}: {error}")
            failed += 1
            continue
        if problems:
            report("FAIL", item, ", ".join(problems))
            failed += 1
        else:
            report("PASS", item, f"{detail}, agree with the netlist")

    total = len(views) + 1
    if failed:
        print(f"FAIL  view ports {level}: {failed} of {total} views")
        return 1
    print(f"PASS  view ports {level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
