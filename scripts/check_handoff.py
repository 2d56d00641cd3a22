#!/usr/bin/env python3
# Hand-off views check

import filecmp
import hashlib
import re
import sys
from pathlib import Path

# Outlines in um (specification, sections Die area and Bank outline)
OUTLINES = {"btb_bank": (72.036, 181.44), "btb_top": (198.99, 397.98)}
LEF_TOLERANCE = 0.001
GDS_TOLERANCE = 0.01

# Nominal voltage and temperature that the kit's SS and FF libraries give the written models
CORNERS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}

CLOCK_PERIODS = {"func": 1111.0, "shift": 10000.0}
SCAN_ENABLE = {"func": "0", "shift": "1"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
BANKS = 4

# ASAP7 drawing layers, the routing layers that each level uses and those that the bank leaves to the top
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
          "M8": (80, 0), "M9": (90, 0)}
LEVEL_METALS = {"btb_bank": ["M1", "M2", "M3", "M4", "M5", "M6"],
                "btb_top": ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]}
CLEAR_METALS = {"btb_bank": ["M7", "M8", "M9"], "btb_top": []}

LEVELS = ["btb_bank", "btb_top"]
VIEWS = ["btb_top.gds", "btb_bank.gds", "btb_top.lef", "btb_bank.lef",
         "btb_top_slow.lib", "btb_top_fast.lib", "btb_bank_slow.lib", "btb_bank_fast.lib",
         "btb_top.v", "btb_bank.v",
         "btb_top_slow.spef", "btb_top_fast.spef", "btb_bank_slow.spef", "btb_bank_fast.spef",
         "btb_top_func.sdc", "btb_top_shift.sdc", "btb_bank_func.sdc", "btb_bank_shift.sdc"]

PLACEHOLDER = re.compile(rb"^\s*(stand-in|placeholder|dummy|todo)\b", re.IGNORECASE)

failures = []


class ViewError(Exception):
    pass


def say(text):
    print(f"check_handoff: {text}", flush=True)


def fail(view, reason):
    failures.append(view)
    say(f"FAIL {view}: {reason}")


def read_text(path):
    try:
        return path.read_text(encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"unreadable ({error})")


def near(value, target, tolerance):
    return abs(value - target) <= tolerance


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def describe(names):
    names = sorted(names)
    shown = ", ".join(names[:6])
    return shown + (f" and {len(names) - 6} more" if len(names) > 6 else "")


# LEF

def read_lef(path, level):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = text.split()
    macros = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "MACRO":
            index += 1
            continue
        if index + 1 >= len(tokens):
            raise ViewError("MACRO without a name")
        name = tokens[index + 1]
        macro = {"size": None, "pins": {}}
        macros[name] = macro
        index += 2
        while index < len(tokens) and not (tokens[index] == "END" and index + 1 < len(tokens)
                                           and tokens[index + 1] == name):
            token = tokens[index]
            if token == "SIZE":
                try:
                    if tokens[index + 2] != "BY":
                        raise ValueError
                    macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
                except (IndexError, ValueError):
                    raise ViewError(f"SIZE of {name} does not parse")
                index += 4
            elif token == "PIN":
                pin = tokens[index + 1] if index + 1 < len(tokens) else ""
                body = []
                index += 2
                while index < len(tokens) and not (tokens[index] == "END" and index + 1 < len(tokens)
                                                   and tokens[index + 1] == pin):
                    body.append(tokens[index])
                    index += 1
                if index >= len(tokens):
                    raise ViewError(f"PIN {pin} has no END")
                use = body[body.index("USE") + 1] if "USE" in body[:-1] else "SIGNAL"
                macro["pins"][pin] = {"use": use, "shapes": body.count("LAYER")}
                index += 2
            else:
                index += 1
        if index >= len(tokens):
            raise ViewError(f"MACRO {name} has no END {name}")
        index += 2

    if len(macros) != 1 or level not in macros:
        raise ViewError(f"expected exactly one MACRO {level}, found {len(macros)}: {describe(macros) or 'none'}")
    macro = macros[level]
    width, height = OUTLINES[level]
    if macro["size"] is None:
        raise ViewError(f"MACRO {level} has no SIZE")
    if not (near(macro["size"][0], width, LEF_TOLERANCE) and near(macro["size"][1], height, LEF_TOLERANCE)):
        raise ViewError(f"SIZE {macro['size'][0]} BY {macro['size'][1]}, the outline is {width} BY {height}")
    for supply, use in SUPPLIES.items():
        if supply not in macro["pins"]:
            raise ViewError(f"no supply pin {supply}")
        if macro["pins"][supply]["use"] != use:
            raise ViewError(f"{supply} is USE {macro['pins'][supply]['use']}, not {use}")
    bare = [pin for pin, data in macro["pins"].items() if not data["shapes"]]
    if bare:
        raise ViewError(f"pins without shapes: {describe(bare)}")
    signals = {pin for pin in macro["pins"] if pin not in SUPPLIES}
    if not signals:
        raise ViewError("no signal pins")
    return {"size": macro["size"], "signals": signals}


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|\\[ \t]*\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token[0] == "\\" or token.startswith("/*"):
            continue
        tokens.append((token, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise ViewError(f"does not parse at line {line}")
    return tokens


def read_liberty_groups(text):
    tokens = liberty_tokens(text)
    position = 0

    def error(message):
        offset = tokens[min(position, len(tokens) - 1)][1] if tokens else 0
        raise ViewError(f"does not parse at line {text.count(chr(10), 0, offset) + 1}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            error("unexpected end of file")
        position += 1
        return tokens[position - 1][0]

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def statements(closing):
        group = {"attributes": {}, "complex": {}, "groups": []}
        while peek() != closing:
            if peek() is None:
                error("unexpected end of file")
            name = take()
            if peek() == ":":
                take()
                value = []
                while peek() not in (";", "}", None):
                    value.append(take())
                if peek() == ";":
                    take()
                group["attributes"][name] = " ".join(value).strip('"')
            elif peek() == "(":
                take()
                arguments = []
                while peek() != ")":
                    token = take()
                    if token in "{};":
                        error(f"'{token}' in the arguments of {name}")
                    if token != ",":
                        arguments.append(token.strip('"'))
                take()
                if peek() == "{":
                    take()
                    child = statements("}")
                    take()
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                else:
                    if peek() == ";":
                        take()
                    group["complex"].setdefault(name, []).append(arguments)
            else:
                error(f"unexpected '{peek()}' after {name}")
        return group

    return statements(None)


def liberty_range(name):
    match = re.fullmatch(r"(.+?)\[(\d+):(\d+)\]", name)
    if match:
        return expand(match.group(1), int(match.group(2)), int(match.group(3)))
    return [name]


def read_liberty(path, level, corner):
    root = read_liberty_groups(read_text(path))
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"expected one library group, found {len(libraries)}")
    library = libraries[0]
    name = library["arguments"][0] if library["arguments"] else ""

    # Check the corner
    expected_name = f"{level}_{corner}"
    if name != expected_name:
        raise ViewError(f"library {name or 'without a name'}, expected {expected_name}")
    voltage, temperature = CORNERS[corner]
    for attribute, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        value = library["attributes"].get(attribute)
        try:
            number = float(value)
        except (TypeError, ValueError):
            raise ViewError(f"{attribute} is {value or 'missing'}, expected {expected:g} for {corner}")
        if not near(number, expected, 1e-6):
            raise ViewError(f"{attribute} is {value}, expected {expected:g} for {corner}")

    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["arguments"] != [level]:
        names = [cell["arguments"][0] if cell["arguments"] else "?" for cell in cells]
        raise ViewError(f"expected exactly one cell {level}, found {len(cells)}: {describe(names) or 'none'}")
    cell = cells[0]

    # Collect the pins, with buses that list no pins of their own taken from their type
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type" and group["arguments"]:
            try:
                types[group["arguments"][0]] = (int(group["attributes"]["bit_from"]),
                                                int(group["attributes"]["bit_to"]))
            except (KeyError, ValueError):
                raise ViewError(f"type {group['arguments'][0]} has no bit_from and bit_to")
    pins = set()
    for group in cell["groups"]:
        if group["kind"] == "pin":
            for argument in group["arguments"]:
                pins.update(liberty_range(argument))
        elif group["kind"] == "bus":
            members = [member for member in group["groups"] if member["kind"] == "pin"]
            if members:
                for member in members:
                    for argument in member["arguments"]:
                        pins.update(liberty_range(argument))
            else:
                bus_type = group["attributes"].get("bus_type")
                if bus_type not in types:
                    raise ViewError(f"bus {group['arguments'][0]} has no known bus_type")
                pins.update(expand(group["arguments"][0], *types[bus_type]))
    signals = pins - set(SUPPLIES)
    if not signals:
        raise ViewError(f"cell {level} has no signal pins")

    # Collect the delay tables
    delays = []

    def walk(group):
        for child in group["groups"]:
            if child["kind"] in ("cell_rise", "cell_fall"):
                delays.append(tuple(" ".join(values) for values in child["complex"].get("values", [])))
            walk(child)

    walk(cell)
    if not delays:
        raise ViewError(f"cell {level} has no cell_rise or cell_fall tables")
    return {"signals": signals, "delays": delays}


# Verilog netlist

def strip_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def verilog_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, level):
    text = strip_verilog(read_text(path))
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        modules[verilog_name(match.group(1))] = match.group(2)
    if level not in modules:
        raise ViewError(f"no module {level} (modules: {describe(modules) or 'none'})")
    module = modules[level]
    header = re.match(r"\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", module, re.S)
    if not header:
        raise ViewError(f"the port list of module {level} does not parse")
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:(?:wire|reg|logic|signed|unsigned)\s+)*"
                             r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.*)", re.S)

    # Read the ports in either header style
    ports = {}
    items = [item.strip() for item in header.group(1).split(",") if item.strip()]
    if any(declaration.match(item) for item in items):
        msb = lsb = None
        for item in items:
            match = declaration.match(item)
            if match:
                msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
                item = match.group(4)
            ports[verilog_name(item.split()[-1])] = expand(verilog_name(item.split()[-1]), msb, lsb)
    else:
        names = [verilog_name(item) for item in items]
        for statement in module[header.end():].split(";"):
            match = declaration.match(statement)
            if not match:
                continue
            msb, lsb = (int(match.group(2)), int(match.group(3))) if match.group(2) else (None, None)
            for name in match.group(4).split(","):
                name = verilog_name(name.strip())
                if name in names:
                    ports[name] = expand(name, msb, lsb)
        undeclared = [name for name in names if name not in ports]
        if undeclared:
            raise ViewError(f"ports without a direction: {describe(undeclared)}")
    signals = {bit for bits in ports.values() for bit in bits} - set(SUPPLIES)
    if not signals:
        raise ViewError(f"module {level} has no ports")

    instances = []
    for statement in module.split(";"):
        match = re.match(r"\s*btb_bank\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match:
            instances.append(verilog_name(match.group(1)))
    return {"signals": signals, "banks": instances}


# GDS

def read_gds(path, level):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise ViewError(f"cannot be read, klayout.db does not import ({error})")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except Exception as error:
        raise ViewError(f"unreadable ({str(error).splitlines()[0]})")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ViewError(f"top cells are {describe(tops) or 'none'}, expected {level} alone")
    top = layout.cell(level)

    def used(cell, metal):
        layer = layout.find_layer(*METALS[metal])
        return layer is not None and layer >= 0 and not cell.bbox_per_layer(layer).empty()

    def check_cell(cell, name):
        if cell.is_empty() or cell.bbox().empty():
            raise ViewError(f"cell {name} is empty")
        missing = [metal for metal in LEVEL_METALS[name] if not used(cell, metal)]
        if missing:
            raise ViewError(f"cell {name} has no shapes on {', '.join(missing)}")
        foreign = [metal for metal in CLEAR_METALS[name] if used(cell, metal)]
        if foreign:
            raise ViewError(f"cell {name} has shapes on {', '.join(foreign)}, which it must leave clear")
        box = cell.dbbox()
        width, height = OUTLINES[name]
        if not (near(box.left, 0, GDS_TOLERANCE) and near(box.bottom, 0, GDS_TOLERANCE)
                and near(box.right, width, GDS_TOLERANCE) and near(box.top, height, GDS_TOLERANCE)):
            raise ViewError(f"cell {name} spans ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, "
                            f"{box.top:.3f}), the outline is {width} by {height}")

    check_cell(top, level)
    result = {"cells": layout.cells(), "banks": 0}
    if level == "btb_top":
        bank = layout.cell("btb_bank")
        if bank is None:
            raise ViewError("no cell btb_bank, the banks' layout is not merged")
        check_cell(bank, "btb_bank")
        for parent in bank.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                result["banks"] += parent.child_inst().cell_inst.size()
        if result["banks"] != BANKS:
            raise ViewError(f"{result['banks']} instances of btb_bank, expected {BANKS}")
    return result


# SPEF

def read_spef(path, level):
    design = None
    nets = 0
    body = hashlib.sha256()
    in_body = False
    try:
        with path.open("rb") as channel:
            first = channel.readline()
            if not first.lstrip().startswith(b"*SPEF"):
                raise ViewError("does not begin with *SPEF")
            for line in channel:
                if line.startswith(b"*D_NET"):
                    nets += 1
                    in_body = True
                elif design is None and line.startswith(b"*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip(b'"').decode(errors="replace")
                if in_body:
                    body.update(line)
    except OSError as error:
        raise ViewError(f"unreadable ({error})")
    if design != level:
        raise ViewError(f"*DESIGN is {design or 'missing'}, expected {level}")
    if not nets:
        raise ViewError("no *D_NET")
    return {"nets": nets, "body": body.hexdigest()}


# SDC

def read_sdc(path, mode):
    lines = [line.split("#", 1)[0] for line in read_text(path).replace("\\\n", " ").splitlines()]
    text = "\n".join(lines)
    clocks = re.findall(r"^\s*create_clock\b([^\n]*)", text, re.M)
    if not clocks:
        raise ViewError("no create_clock")
    periods = [float(match.group(1)) for clock in clocks if re.search(r"\[get_ports\s+\{?clk\}?\]", clock)
               for match in [re.search(r"-period\s+([\d.]+)", clock)] if match]
    if len(periods) != 1:
        raise ViewError(f"expected one create_clock with a period on port clk, found {len(periods)}")
    if not near(periods[0], CLOCK_PERIODS[mode], 1e-6):
        raise ViewError(f"clk period {periods[0]:g} ps, expected {CLOCK_PERIODS[mode]:g} for {mode}")
    cases = re.findall(r"^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?scan_en\}?\]", text, re.M)
    if cases != [SCAN_ENABLE[mode]]:
        raise ViewError(f"set_case_analysis on scan_en is {', '.join(cases) or 'missing'}, "
                        f"expected {SCAN_ENABLE[mode]} alone for {mode}")
    return {"period": periods[0]}


# Check one view

def check(view, reader, *arguments):
    path = folder / view
    if not path.is_file():
        fail(view, "missing")
        return None
    try:
        size = path.stat().st_size
        with path.open("rb") as channel:
            head = channel.read(256)
    except OSError as error:
        fail(view, f"unreadable ({error})")
        return None
    if not size:
        fail(view, "empty")
        return None
    if PLACEHOLDER.match(head):
        first = head.splitlines()[0].decode(errors="replace").strip()
        fail(view, f"placeholder ('{first}')")
        return None
    try:
        return reader(path, *arguments)
    except ViewError as error:
        fail(view, str(error))
    except Exception as error:
        fail(view, f"check crashed ({type(error).__name__}: {error})")
    return None


def compare(view, names, other_view, other_names):
    if other_names is None:
        fail(view, f"pins not compared, {other_view} did not read")
        return False
    if names != other_names:
        differences = [f"{word} {describe(pins)}" for word, pins in (("extra", names - other_names),
                                                                     ("missing", other_names - names)) if pins]
        fail(view, f"pins differ from {other_view}, {', '.join(differences)}")
        return False
    return True


# With --one-rc-set, the corners' parasitics come from one set of extraction rules, as in this kit, whose
# sign-off extracts once and writes that SPEF for every corner: the slow and fast SPEF must then be the
# same file. Without it they must differ, so that a copy can't stand in for a missing extraction.
arguments = sys.argv[1:]
one_rc_set = "--one-rc-set" in arguments
arguments = [argument for argument in arguments if argument != "--one-rc-set"]
if len(arguments) != 1 or arguments[0].startswith("-"):
    say("FAIL usage: check_handoff.py [--one-rc-set] DIR")
    sys.exit(2)
folder = Path(arguments[0])
if not folder.is_dir():
    say(f"FAIL no folder {folder}")
    sys.exit(1)

unknown = [path.name for path in folder.iterdir() if path.name not in VIEWS and not path.name.endswith(".part")]
if unknown:
    say(f"note: {folder} also holds {describe(unknown)}, which are not checked")

for level in LEVELS:

    # Read the abstract
    lef_view = f"{level}.lef"
    lef = check(lef_view, read_lef, level)
    if lef:
        say(f"{lef_view}: MACRO {level}, {lef['size'][0]:g} by {lef['size'][1]:g} um, "
            f"{len(lef['signals'])} signal pins, VDD and VSS")
    lef_pins = lef["signals"] if lef else None

    # Read the timing models
    libraries = {}
    for corner in CORNERS:
        view = f"{level}_{corner}.lib"
        libraries[corner] = check(view, read_liberty, level, corner)
        if libraries[corner]:
            if compare(view, libraries[corner]["signals"], lef_view, lef_pins):
                say(f"{view}: library {level}_{corner}, cell {level}, "
                    f"{len(libraries[corner]['signals'])} pins as in the LEF, {len(libraries[corner]['delays'])} "
                    "delay tables")
    if libraries["slow"] and libraries["fast"] and libraries["slow"]["delays"] == libraries["fast"]["delays"]:
        fail(f"{level}_fast.lib", f"delay values are the same as {level}_slow.lib's")

    # Read the netlist
    view = f"{level}.v"
    netlist = check(view, read_netlist, level)
    if netlist:
        good = compare(view, netlist["signals"], lef_view, lef_pins)
        if level == "btb_top" and len(netlist["banks"]) != BANKS:
            fail(view, f"{len(netlist['banks'])} instances of btb_bank, expected {BANKS}")
            good = False
        if good:
            banks = f", btb_bank as {', '.join(netlist['banks'])}" if netlist["banks"] else ""
            say(f"{view}: module {level}, {len(netlist['signals'])} ports as in the LEF{banks}")

    # Read the layout
    view = f"{level}.gds"
    layout = check(view, read_gds, level)
    if layout:
        banks = f", {layout['banks']} btb_bank instances with the bank's layout" if layout["banks"] else ""
        clear = f", {CLEAR_METALS[level][0]} to {CLEAR_METALS[level][-1]} clear" if CLEAR_METALS[level] else ""
        say(f"{view}: top cell {level}, {layout['cells']} cells, outline, "
            f"{LEVEL_METALS[level][0]} to {LEVEL_METALS[level][-1]} used{clear}{banks}")

    # Read the parasitics
    parasitics = {}
    for corner in CORNERS:
        view = f"{level}_{corner}.spef"
        parasitics[corner] = check(view, read_spef, level)
        if parasitics[corner]:
            say(f"{view}: design {level}, {parasitics[corner]['nets']} nets")
    if parasitics["slow"] and parasitics["fast"]:
        same = filecmp.cmp(folder / f"{level}_slow.spef", folder / f"{level}_fast.spef", shallow=False)
        if one_rc_set:
            if same:
                say(f"{level}_fast.spef: the same extraction as {level}_slow.spef (one RC set)")
            else:
                fail(f"{level}_fast.spef", f"differs from {level}_slow.spef, though the kit has one RC set")
        elif same:
            fail(f"{level}_fast.spef", f"identical to {level}_slow.spef")
        elif parasitics["slow"]["body"] == parasitics["fast"]["body"]:
            say(f"note: {level}_slow.spef and {level}_fast.spef differ only ahead of the first *D_NET")

    # Read the constraints
    for mode in CLOCK_PERIODS:
        view = f"{level}_{mode}.sdc"
        constraints = check(view, read_sdc, mode)
        if constraints:
            say(f"{view}: clk at {constraints['period']:g} ps, scan_en held at {SCAN_ENABLE[mode]}")

if failures:
    say(f"FAIL, {len(set(failures))} of {len(VIEWS)} views in {folder} failed")
    sys.exit(1)
say(f"PASS, {len(VIEWS)} views in {folder}")
