import re

MACRO_STATEMENTS = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                  "ANTENNAMODEL", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.use_line = None
        self.shapes = []


class Macro:
    def __init__(self):
        self.name = ""
        self.size = None
        self.statements = {}
        self.pins = {}
        self.obstructions = []
        self.obstruction_lines = None
        self.lines = []


def statements(lines):
    """(line index, words) for each statement; a statement ends at ';' or, for block words, at the line's end."""
    pending = []
    start = 0
    for index, line in enumerate(lines):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        if not pending:
            start = index
        pending.extend(text.replace(";", " ; ").split())
        if pending[-1] == ";":
            yield start, pending[:-1]
            pending = []
        elif pending[0] in ("MACRO", "PIN", "PORT", "OBS", "END", "UNITS") and ";" not in pending:
            yield start, pending
            pending = []
    if pending:
        raise ValueError(f"LEF ends inside a statement: {' '.join(pending[:6])}")


def geometry(words):
    """A RECT or POLYGON statement as a list of corner points in microns."""
    kind, values = words[0], words[1:]
    if values and values[0] == "MASK":
        values = values[2:]
    numbers = [float(value) for value in values]
    if kind == "RECT" and len(numbers) == 4:
        x1, y1, x2, y2 = numbers
        return [(min(x1, x2), min(y1, y2)), (max(x1, x2), min(y1, y2)), (max(x1, x2), max(y1, y2)),
                (min(x1, x2), max(y1, y2))]
    if kind == "POLYGON" and len(numbers) >= 6 and len(numbers) % 2 == 0:
        return list(zip(numbers[0::2], numbers[1::2]))
    raise ValueError(f"unreadable {kind} statement: {' '.join(words)}")


def read(path):
    with open(path) as text:
        lines = text.read().split("\n")
    macro = None
    pin = None
    layer = None
    block = []
    for index, words in statements(lines):
        keyword = words[0]
        if keyword == "END":
            if not block:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise ValueError(f"{path}:{index + 1}: END without a block")
            opened = block.pop()
            if opened == "PIN":
                pin = None
            elif opened == "OBS":
                macro.obstruction_lines = (macro.obstruction_lines, index)
            layer = None
            continue
        if keyword in ("PORT", "OBS") and block and block[-1] in ("PIN", "MACRO"):
            block.append(keyword)
            if keyword == "OBS":
                macro.obstruction_lines = index
            continue
        if keyword == "LAYER" and block and block[-1] in ("PORT", "OBS"):
            layer = words[1]
            continue
        if keyword in ("RECT", "POLYGON") and block and block[-1] in ("PORT", "OBS"):
            if layer is None:
                raise ValueError(f"{path}:{index + 1}: {keyword} before any LAYER")
            shape = (layer, geometry(words))
            (pin.shapes if block[-1] == "PORT" else macro.obstructions).append(shape)
            continue
        if block and block[-1] in ("PORT", "OBS"):
            raise ValueError(f"{path}:{index + 1}: {keyword} in a {block[-1]} block is not read here")
        if keyword == "UNITS" and not block:
            block.append("UNITS")
            continue
        if block == ["UNITS"]:
            continue
        if keyword == "MACRO" and not block:
            if macro is not None:
                raise ValueError(f"{path}: more than one MACRO")
            macro = Macro()
            macro.name = words[1]
            block.append("MACRO")
            continue
        if keyword == "PIN" and block == ["MACRO"]:
            pin = Pin(words[1])
            if pin.name in macro.pins:
                raise ValueError(f"{path}:{index + 1}: pin {pin.name} given twice")
            macro.pins[pin.name] = pin
            block.append("PIN")
            continue
        if block == ["MACRO"] and keyword in MACRO_STATEMENTS:
            macro.statements[keyword] = (index, words[1:])
            if keyword == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            continue
        if block == ["MACRO", "PIN"]:
            if keyword not in PIN_STATEMENTS:
                raise ValueError(f"{path}:{index + 1}: pin statement {keyword} is not read here")
            if keyword == "DIRECTION":
                pin.direction = words[1]
            elif keyword == "USE":
                pin.use = words[1]
                pin.use_line = index
            continue
        if not block and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            continue
        raise ValueError(f"{path}:{index + 1}: statement {keyword} is not read here")
    if block:
        raise ValueError(f"{path}: LEF ends inside {block[-1]}")
    if macro is None or macro.size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    macro.lines = lines
    return macro


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def layer_rules(path):
    """{layer: {type, width, spacing}} from a technology LEF, in the order the layers are defined."""
    rules = {}
    with open(path) as text:
        lines = text.read().split("\n")
    name = None
    skip = None
    table = False
    for line in lines:
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if skip is not None:
            if words[:2] == ["END", skip]:
                skip = None
            continue
        if name is None:
            if words[0] == "LAYER" and len(words) >= 2:
                name = words[1]
                rules[name] = {"type": "", "width": None, "spacing": None}
                table = False
            elif words[0] in ("VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and len(words) >= 2:
                skip = words[1]
            elif words[0] in ("PROPERTYDEFINITIONS", "UNITS"):
                skip = words[0]
            continue
        if words[:2] == ["END", name]:
            name = None
            continue
        entry = rules[name]
        if words[0] == "TYPE":
            entry["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) >= 2 and entry["width"] is None and not table:
            entry["width"] = float(words[1])
        elif words[0] == "SPACING" and len(words) >= 2 and entry["spacing"] is None:
            entry["spacing"] = float(words[1])
        elif words[0] == "SPACINGTABLE":
            table = True
        elif table and words[0] == "WIDTH" and len(words) >= 3:
            if entry["spacing"] is None:
                entry["spacing"] = float(words[2])
            table = False
    return rules


BIT = re.compile(r"^(.*?)\[(\d+)\]$")


def base_name(pin):
    found = BIT.match(pin)
    return found.group(1) if found else pin


def def_outline(path):
    """The die box and the hard placement blockages of a DEF, in microns."""
    units = None
    die = None
    blockages = []
    in_blockages = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                if len(numbers) != 4:
                    raise ValueError(f"{path}: the die is not a rectangle: {line.strip()}")
                die = tuple(number / units for number in numbers)
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[0] == "END" and words[1:] == ["BLOCKAGES"]:
                break
            elif words[0] in ("SPECIALNETS", "NETS"):
                break
            elif in_blockages and words[:3] == ["-", "PLACEMENT", "RECT"]:
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                blockages.append(tuple(number / units for number in numbers))
    if die is None or units is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return die, blockages
