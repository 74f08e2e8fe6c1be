"""Abstract and macro placement as sorted lists, compared with a release.

usage: abstract_list.py lef LEF ORIGIN > LIST
       abstract_list.py placement DEF MACRO_LEF_LIST ORIGIN > LIST
       abstract_list.py compare LEF DEF MACRO_LEF_LIST ABSTRACT_LIST PLACEMENT_LIST OUT_DIR
"""
import os
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class ParseError(Exception):
    pass


# The parent may route over the block only on M8 and M9 (doc/integration.rst),
# so obstructions there are compared shape by shape. Below, the block's own
# wires change with every layout, and they are only held to the outline and
# kept out of the keep-out.
PARENT_LAYERS = ("M8", "M9")


def number(word, where):
    try:
        value = Decimal(word)
    except InvalidOperation:
        raise ParseError(f"{where}: {word!r} is not a number") from None
    if not value.is_finite():
        raise ParseError(f"{where}: {word!r} is not a number")
    return value


def text(value):
    value = value.normalize()
    return format(value, "f") if value != 0 else "0"


def numbers(words, where):
    return " ".join(text(number(word, where)) for word in words)


# Abstract
# PORT, OBS, UNITS and every END close without a semicolon, so the statement
# is cut after their last word.
def lef_statements(path):
    with open(path) as lef:
        lines = lef.readlines()
    if not lines:
        raise ParseError(f"{path} is empty")
    words = []
    start = None
    for index, line in enumerate(lines, 1):
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            if not words:
                start = index
            if token == ";":
                yield start, words
                words = []
                continue
            words.append(token)
            if words[0] in ("UNITS", "PORT", "OBS") and len(words) == 1:
                yield start, words
                words = []
            elif words[0] in ("END", "MACRO", "PIN") and len(words) == 2:
                yield start, words
                words = []
        if words and words[0] == "END" and len(words) == 1:
            yield start, words
            words = []
    if words:
        raise ParseError(f"line {start}: statement not closed: {' '.join(words)}")


def shape(words, where):
    kind = words[0]
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if kind == "RECT" and len(values) == 4:
        return f"RECT {numbers(values, where)}"
    if kind == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        return f"POLYGON {numbers(values, where)}"
    raise ParseError(f"{where}: shape not parsed: {' '.join(words)}")


def read_lef(path):
    lines = []
    context = ["top"]
    macro = None
    pin = None
    port = 0
    layer = None
    origin = "ORIGIN 0 0"
    for index, words in lef_statements(path):
        where = f"line {index}"
        keyword = words[0]
        state = context[-1]
        statement = " ".join(words)
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if keyword == "UNITS" and len(words) == 1:
                context.append("units")
                continue
            if keyword == "MACRO" and len(words) == 2 and macro is None:
                macro = words[1]
                context.append("macro")
                continue
            if statement == "END LIBRARY":
                context.append("done")
                continue
        elif state == "units":
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                number(words[2], where)
                continue
            if statement == "END UNITS":
                context.pop()
                continue
        elif state == "macro":
            if keyword == "CLASS":
                lines.append(statement)
                continue
            if keyword == "FOREIGN" and len(words) in (2, 4, 5):
                lines.append(f"FOREIGN {words[1]} {numbers(words[2:4], where)} {' '.join(words[4:])}".rstrip())
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                origin = f"ORIGIN {numbers(words[1:], where)}"
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                lines.append(f"SIZE {numbers([words[1], words[3]], where)}")
                continue
            if keyword in ("SYMMETRY", "SITE"):
                lines.append(statement)
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = {"name": words[1], "DIRECTION": "-", "USE": "SIGNAL", "SHAPE": ""}
                port = 0
                context.append("pin")
                continue
            if keyword == "OBS" and len(words) == 1:
                layer = None
                context.append("obs")
                continue
            if statement == f"END {macro}":
                context.pop()
                continue
        elif state == "pin":
            if keyword in ("DIRECTION", "USE", "SHAPE") and len(words) == 2:
                pin[keyword] = words[1]
                continue
            if keyword == "PORT" and len(words) == 1:
                port += 1
                layer = None
                context.append("port")
                continue
            if statement == f"END {pin['name']}":
                lines.append(f"PIN {pin['name']} {pin['DIRECTION']} {pin['USE']} {pin['SHAPE']}".rstrip())
                context.pop()
                continue
        elif state in ("port", "obs"):
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if keyword in ("RECT", "POLYGON") and layer is not None:
                if state == "port":
                    lines.append(f"PORT {pin['name']} {port} {layer} {shape(words, where)}")
                else:
                    lines.append(f"OBS {layer} {shape(words, where)}")
                continue
            if statement == "END":
                context.pop()
                continue
        raise ParseError(f"{where}: not parsed in {state}: {statement}")
    if context != ["top", "done"]:
        raise ParseError(f"the abstract ends inside {context[-1]}")
    if not any(line.startswith("SIZE ") for line in lines):
        raise ParseError("the abstract has no SIZE")
    if not any(line.startswith("PIN ") for line in lines):
        raise ParseError("the abstract has no pin")
    lines.append(origin)
    return sort_lines(lines)


# Placement
# A macro is any CLASS BLOCK master of the kit's macro LEFs.
def macro_masters(list_path):
    with open(list_path) as handle:
        paths = handle.read().split()
    if not paths:
        raise ParseError(f"{list_path} names no macro LEF")
    masters = set()
    for path in paths:
        with open(path) as lef:
            content = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", content, re.S | re.M):
            if re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                masters.add(name)
    if not masters:
        raise ParseError(f"no CLASS BLOCK macro in the LEF files of {list_path}")
    return masters


def def_statements(path, section):
    inside = False
    statement = []
    with open(path) as handle:
        for index, line in enumerate(handle, 1):
            if not inside:
                if line.startswith(f"{section} "):
                    inside = True
                    count = int(line.split()[1])
                continue
            if line.startswith(f"END {section}"):
                if statement:
                    raise ParseError(f"line {index}: {section} ends inside a statement")
                return
            statement.extend(line.split())
            if statement and statement[-1] == ";":
                yield index, statement[:-1], count
                statement = []
    if inside:
        raise ParseError(f"{section} of {path} has no END")


def read_def(path, masters):
    lines = []
    dbu = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = Decimal(words[3])
            elif words[:1] == ["DIEAREA"] and dbu is not None:
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if len(points) < 2:
                    raise ParseError(f"DIEAREA not parsed: {line.strip()}")
                lines.append("DIEAREA " + " ".join(text(Decimal(value) / dbu) for point in points
                                                   for value in point))
            elif words[:1] == ["COMPONENTS"]:
                break
    if dbu is None or not lines:
        raise ParseError(f"{path} has no UNITS or no DIEAREA ahead of its components")

    def microns(value, where):
        if not re.fullmatch(r"-?\d+", value):
            raise ParseError(f"{where}: {value!r} is not a DEF coordinate")
        return text(Decimal(value) / dbu)

    # Macros
    components = 0
    for index, words, count in def_statements(path, "COMPONENTS"):
        components += 1
        where = f"line {index}"
        if len(words) < 3 or words[0] != "-":
            raise ParseError(f"{where}: component not parsed: {' '.join(words)}")
        name, master = words[1], words[2]
        if master not in masters:
            continue
        placement = None
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position - 1] == "+":
                point = words[position + 1:position + 6]
                if len(point) < 5 or point[0] != "(" or point[3] != ")":
                    raise ParseError(f"{where}: placement of {name} not parsed")
                placement = f"{word} {microns(point[1], where)} {microns(point[2], where)} {point[4]}"
            elif word == "HALO" and words[position - 1] == "+":
                halo = words[position + 1:position + 5]
                lines.append(f"HALO {name} " + " ".join(microns(value, where) for value in halo))
        if placement is None:
            raise ParseError(f"{where}: macro {name} is not placed")
        lines.append(f"MACRO {name} {master} {placement}")
    if components == 0 or components != count:
        raise ParseError(f"{path}: {components} components read, {'no' if components == 0 else count} declared")
    if not any(line.startswith("MACRO ") for line in lines):
        raise ParseError(f"{path} places no macro of {sorted(masters)}")

    # Keep-out blockages
    for index, words, count in def_statements(path, "BLOCKAGES"):
        where = f"line {index}"
        joined = " ".join(words)
        found = re.fullmatch(r"- (LAYER \S+|PLACEMENT)((?: \+ \S+(?: [\d.]+)?)*) (RECT|POLYGON)((?: \( -?\d+ -?\d+ \))+)", joined)
        if found is None:
            raise ParseError(f"{where}: blockage not parsed: {joined}")
        kind, options, form, points = found.groups()
        values = " ".join(microns(value, where) for value in re.findall(r"-?\d+", points))
        lines.append(f"BLOCKAGE {kind}{options} {form} {values}")
    return sort_lines(lines)


# Lists
def sort_key(line):
    return [(0, Decimal(word), "") if re.fullmatch(r"-?\d+(\.\d+)?", word) else (1, 0, word)
            for word in line.split()]


def sort_lines(lines):
    return sorted(lines, key=sort_key)


def write_list(lines, handle, origin, script, source):
    handle.write(f"# Generated by {script} from {source} of {origin}. Do not edit.\n")
    for line in lines:
        handle.write(line + "\n")


def read_list(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not lines[0].startswith("# Generated by"):
        raise ParseError(f"{path} is no generated list")
    return [line for line in lines if not line.startswith("#")]


def parent_view(lines):
    return [line for line in lines if not line.startswith("OBS ") or line.split()[1] in PARENT_LAYERS]


def box(line):
    words = line.split()
    values = [Decimal(word) for word in words[words.index("RECT") + 1:]] if "RECT" in words else \
        [Decimal(word) for word in words[words.index("POLYGON") + 1:]]
    xs = values[0::2]
    ys = values[1::2]
    return min(xs), min(ys), max(xs), max(ys)


def check_inner(current, placement_reference):
    """Obstructions below the parent's layers: inside the outline, out of the keep-out."""
    size = [line for line in current if line.startswith("SIZE ")]
    width, height = (Decimal(word) for word in size[0].split()[1:3])
    keep_out = [line for line in placement_reference if line.startswith("BLOCKAGE PLACEMENT ")]
    if len(keep_out) != 1:
        raise ParseError(f"the placement list holds {len(keep_out)} placement blockages, expected the keep-out alone")
    kx0, ky0, kx1, ky1 = box(keep_out[0])
    differences = []
    for line in current:
        if not line.startswith("OBS ") or line.split()[1] in PARENT_LAYERS:
            continue
        x0, y0, x1, y1 = box(line)
        if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
            differences.append(f"obstruction outside the outline: {line[4:]}")
        if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
            differences.append(f"obstruction in the keep-out: {line[4:]}")
    return differences


# Compare
def describe(lines):
    return "; ".join(lines)


def compare_abstract(reference, current):
    known = ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE", "PIN", "PORT", "OBS")
    for line in reference + current:
        if line.split()[0] not in known:
            raise ParseError(f"abstract list line not understood: {line}")
    differences = []

    def single(kind):
        old = sorted(line for line in reference if line.split()[0] == kind)
        new = sorted(line for line in current if line.split()[0] == kind)
        if old != new:
            differences.append(f"{kind.lower()} changed: {describe(old) or 'none'} -> {describe(new) or 'none'}")

    # Outline
    for kind in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY", "SITE"):
        single(kind)

    def pins(lines):
        found = {}
        for line in lines:
            words = line.split()
            if words[0] == "PIN":
                found.setdefault(words[1], {"pin": "", "shapes": []})["pin"] = " ".join(words[2:])
            elif words[0] == "PORT":
                found.setdefault(words[1], {"pin": "", "shapes": []})["shapes"].append("port " + " ".join(words[2:]))
        return found

    # Pins
    old_pins = pins(reference)
    new_pins = pins(current)
    for name in sorted(old_pins.keys() - new_pins.keys(), key=sort_key):
        differences.append(f"pin {name} removed: {old_pins[name]['pin']}, {describe(old_pins[name]['shapes'])}")
    for name in sorted(new_pins.keys() - old_pins.keys(), key=sort_key):
        differences.append(f"pin {name} added: {new_pins[name]['pin']}, {describe(new_pins[name]['shapes'])}")
    for name in sorted(old_pins.keys() & new_pins.keys(), key=sort_key):
        old = old_pins[name]
        new = new_pins[name]
        if old["pin"] != new["pin"]:
            differences.append(f"pin {name} changed: {old['pin']} -> {new['pin']}")
        if sorted(old["shapes"]) != sorted(new["shapes"]):
            gone = Counter(old["shapes"]) - Counter(new["shapes"])
            come = Counter(new["shapes"]) - Counter(old["shapes"])
            differences.append(f"pin {name} moved: {describe(sorted(gone.elements())) or 'none'} -> "
                               f"{describe(sorted(come.elements())) or 'none'}")

    # Obstructions
    old_obstructions = Counter(line for line in reference if line.startswith("OBS "))
    new_obstructions = Counter(line for line in current if line.startswith("OBS "))
    for line in sorted((old_obstructions - new_obstructions).elements(), key=sort_key):
        differences.append(f"obstruction removed: {line[4:]}")
    for line in sorted((new_obstructions - old_obstructions).elements(), key=sort_key):
        differences.append(f"obstruction added: {line[4:]}")
    return differences


def compare_placement(reference, current):
    for line in reference + current:
        if line.split()[0] not in ("DIEAREA", "BLOCKAGE", "MACRO", "HALO"):
            raise ParseError(f"placement list line not understood: {line}")
    differences = []

    def records(lines, kind):
        found = {}
        for line in lines:
            words = line.split()
            if words[0] == kind:
                found[words[1]] = " ".join(words[2:])
        return found

    for kind in ("DIEAREA", "BLOCKAGE"):
        old = Counter(line for line in reference if line.split()[0] == kind)
        new = Counter(line for line in current if line.split()[0] == kind)
        for line in sorted((old - new).elements(), key=sort_key):
            differences.append(f"{kind.lower()} removed: {line.split(' ', 1)[1]}")
        for line in sorted((new - old).elements(), key=sort_key):
            differences.append(f"{kind.lower()} added: {line.split(' ', 1)[1]}")

    for kind in ("MACRO", "HALO"):
        old = records(reference, kind)
        new = records(current, kind)
        label = kind.lower()
        for name in sorted(old.keys() - new.keys(), key=sort_key):
            differences.append(f"{label} {name} removed: {old[name]}")
        for name in sorted(new.keys() - old.keys(), key=sort_key):
            differences.append(f"{label} {name} added: {new[name]}")
        for name in sorted(old.keys() & new.keys(), key=sort_key):
            if old[name] != new[name]:
                differences.append(f"{label} {name} moved: {old[name]} -> {new[name]}")
    return differences


def main(arguments):
    script = "checks/abstract_list.py"
    mode = arguments[0] if arguments else None
    if mode == "lef" and len(arguments) == 3:
        write_list(parent_view(read_lef(arguments[1])), sys.stdout, arguments[2], script, "the abstract")
        return 0
    if mode == "placement" and len(arguments) == 4:
        masters = macro_masters(arguments[2])
        write_list(read_def(arguments[1], masters), sys.stdout, arguments[3], script, "the final DEF")
        return 0
    if mode != "compare" or len(arguments) != 7:
        sys.exit(__doc__)

    # Lists of this build
    lef, final_def, macro_list, abstract_reference, placement_reference, out_dir = arguments[1:]
    os.makedirs(out_dir, exist_ok=True)
    abstract = read_lef(lef)
    with open(f"{out_dir}/abstract.txt", "w") as handle:
        write_list(abstract, handle, lef, script, "the abstract")
    placement = read_def(final_def, macro_masters(macro_list))
    with open(f"{out_dir}/placement.txt", "w") as handle:
        write_list(placement, handle, final_def, script, "the final DEF")

    # Differences from the release
    reference = read_list(abstract_reference)
    if reference != parent_view(reference):
        raise ParseError(f"{abstract_reference} holds obstructions below {' and '.join(PARENT_LAYERS)}")
    placement_lines = read_list(placement_reference)
    differences = compare_abstract(reference, parent_view(abstract))
    differences += check_inner(abstract, placement_lines)
    differences += compare_placement(placement_lines, placement)
    for line in differences:
        print(line)
    layers = Counter(line.split()[2] for line in differences if line.startswith("obstruction "))
    if layers:
        print("obstruction differences by layer: " +
              ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    pins = sum(line.startswith("PIN ") for line in abstract)
    compared = sum(line.startswith("OBS ") for line in parent_view(abstract))
    inner = sum(line.startswith("OBS ") for line in abstract) - compared
    macros = sum(line.startswith("MACRO ") for line in placement)
    print(f"abstract: {pins} pins, {compared} obstructions on {' and '.join(PARENT_LAYERS)} compared, "
          f"{inner} below held to the outline and out of the keep-out; placement: {macros} macros")
    if differences:
        print(f"ABSTRACT FAIL: {len(differences)} difference{'s' if len(differences) > 1 else ''}")
        return 1
    print("ABSTRACT PASS")
    return 0


# A crash must still end in a failure line, never in a silent exit.
if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        print("ABSTRACT FAIL: input not read")
        sys.exit(2)
