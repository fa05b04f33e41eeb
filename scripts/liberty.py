import bisect
import re

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|(\\\n)|([{}();:,])|([^\s{}();:,"]+))', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    end = len(text)
    while position < end:
        found = TOKEN.match(text, position)
        if not found:
            if text[position:].strip():
                raise ValueError(f"unreadable Liberty text at offset {position}: {text[position:position + 40]!r}")
            return
        position = found.end()
        comment, string, continuation, punctuation, word = found.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation:
            yield (punctuation, punctuation)
        elif word:
            yield ("word", word)


def parse(text):
    try:
        return parse_tokens(list(tokens(text)))
    except IndexError:
        raise ValueError("Liberty text ends inside a statement") from None


def parse_tokens(stream):
    index = 0
    top = Group("file", [])
    stack = [top]
    while index < len(stream):
        kind, value = stream[index]
        if kind == "}":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces in Liberty text")
            index += 1
            continue
        if kind not in ("word", "string"):
            raise ValueError(f"unexpected {value!r} in Liberty text")
        name = value
        index += 1
        kind, value = stream[index]
        if kind == ":":
            index += 1
            parts = []
            while stream[index][0] not in (";", "}"):
                parts.append(stream[index][1])
                index += 1
            if stream[index][0] == ";":
                index += 1
            stack[-1].attributes.setdefault(name, []).append(" ".join(parts))
        elif kind == "(":
            index += 1
            args = []
            while stream[index][0] != ")":
                if stream[index][0] != ",":
                    args.append(stream[index][1])
                index += 1
            index += 1
            if index < len(stream) and stream[index][0] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                if index < len(stream) and stream[index][0] == ";":
                    index += 1
                stack[-1].attributes.setdefault(name, []).append(args)
        else:
            raise ValueError(f"attribute {name} without a value in Liberty text")
    if len(stack) != 1:
        raise ValueError("Liberty text ends inside a group")
    return top


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.variables = [template.attributes[f"variable_{position}"][0] for position in (1, 2)
                          if template and f"variable_{position}" in template.attributes]
        self.indices = []
        for position in (1, 2):
            key = f"index_{position}"
            source = group.attributes.get(key) or (template.attributes.get(key) if template else None)
            if source:
                self.indices.append(numbers(" ".join(source[0])))
        rows = [numbers(row) for row in group.attributes["values"][0]]
        if len(self.indices) == 2 and len(rows) == 1 and len(rows[0]) == len(self.indices[0]) * len(self.indices[1]):
            width = len(self.indices[1])
            rows = [rows[0][start:start + width] for start in range(0, len(rows[0]), width)]
        self.rows = rows

    def value(self, **where):
        """The value where each named table variable takes the given figure."""
        if len(self.variables) != len(self.indices):
            raise ValueError(f"table variables {self.variables} do not match its {len(self.indices)} indices")
        return self.at(*[where[variable] for variable in self.variables])

    def values(self):
        return [value for row in self.rows for value in row]

    def at(self, first=None, second=None):
        if not self.indices:
            return self.rows[0][0]
        if len(self.indices) == 1:
            line = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return interpolate(self.indices[0], line, first)
        column = [interpolate(self.indices[1], row, second) for row in self.rows]
        return interpolate(self.indices[0], column, first)


def interpolate(points, values, where):
    if len(points) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(points, where), 1), len(points) - 1)
    left, right = points[upper - 1], points[upper]
    share = (where - left) / (right - left)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


class Arc:
    def __init__(self, pin, group, templates):
        attributes = group.attributes
        self.pin = pin
        self.related = attributes.get("related_pin", [""])[0]
        self.kind = attributes.get("timing_type", ["combinational"])[0]
        self.early = "sdf_cond" in attributes
        self.tables = {group_kind.kind: Table(group_kind, templates) for group_kind in group.groups
                       if group_kind.kind in TABLES}

    @property
    def key(self):
        return (self.pin, self.related, self.kind, self.early)


class Cell:
    def __init__(self, library, group):
        self.library = library
        self.name = group.args[0]
        self.area = float(group.attributes.get("area", ["nan"])[0])
        templates = {template.args[0]: template for template in library.find("lu_table_template")}
        self.pins = {}
        self.arcs = []
        for pin in pins_of(group):
            name = pin.args[0]
            self.pins[name] = pin.attributes.get("direction", [""])[0]
            for timing in pin.find("timing"):
                self.arcs.append(Arc(name, timing, templates))


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def read(path):
    with open(path) as text:
        top = parse(text.read())
    libraries = top.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    return library, {cell.args[0]: Cell(library, cell) for cell in library.find("cell")}
