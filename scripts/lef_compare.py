# ---------------------------------------------------------------------------
# lef_compare.py: differences between two LEF abstracts of a block
# ---------------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/lef_compare.py [--allow KIND]... LEF_A LEF_B
#
# Reads the macros of two abstracts and prints each difference: a macro or
# pin in one file only, a macro statement (CLASS, FOREIGN, ORIGIN, SIZE,
# SYMMETRY, SITE), a pin statement (DIRECTION, USE, SHAPE, antenna figures),
# the number of ports of a pin, and the geometry of each pin and of the
# obstructions, layer by layer. Geometry is compared as merged area, so the
# same area cut into other rectangles is no difference; a difference gives
# its polygons and area in A only and in B only, and the first corner of
# each. Vias placed in a port or an obstruction are compared by name and
# place.
#
# --allow KIND names a kind of difference that is printed but does not fail
# the comparison: OBS (obstruction geometry and vias) or a macro statement
# keyword (SIZE, FOREIGN and the others above). A pin, or a macro in one
# file only, is never allowed. Each allowed difference is printed with its
# kind.
#
# Exit status: 0 when the abstracts are the same but for allowed kinds, 1
# when they differ otherwise, 2 on a bad input (missing file, a statement
# that the script does not read, a block without its END, no macro, an
# unknown kind).

import argparse
import collections
import os
import re
import sys

import klayout.db as db

# Coordinates in units of 0.1 nm, finer than any LEF database unit in use
GRID = 10000

# Macro statements that the reader keeps, and the kinds that --allow takes
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
                    "FIXEDMASK")
ALLOWABLE = ("OBS",) + MACRO_STATEMENTS


class BadInput(Exception):
    pass


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------
class Words:
    """The words of a LEF file, comments left out, read by the parser. Block
    openings (MACRO name, PIN name, PORT, OBS) and ends carry no semicolon,
    so the parser takes them word by word and other statements up to ';'."""

    def __init__(self, path, text):
        self.path = path
        self.words = []
        for line in text.splitlines():
            self.words += re.findall(r'"[^"]*"|;|[^\s;]+', line.split("#", 1)[0])
        self.index = 0

    def peek(self):
        return self.words[self.index] if self.index < len(self.words) else None

    def take(self, where):
        if self.index >= len(self.words):
            raise BadInput(f"{where}: the file ends inside it")
        self.index += 1
        return self.words[self.index - 1]

    def statement(self, where):
        found = []
        while True:
            word = self.take(where)
            if word == ";":
                return found
            found.append(word)

    def end_of(self, name, where):
        """END name, as a named block closes."""
        self.take(where)
        closing = self.take(where)
        if closing != name:
            raise BadInput(f"{where}: END {closing} where END {name} was due")


def number(word, where):
    try:
        return round(float(word) * GRID)
    except ValueError:
        raise BadInput(f"{where}: '{word}' is not a number")


def read_geometry(words, where):
    """LAYER, RECT, POLYGON and VIA statements up to a lone END.
    Returns ({layer: [Polygon]}, Counter of via placements)."""
    shapes, vias, layer = collections.defaultdict(list), collections.Counter(), None
    while words.peek() != "END":
        statement = words.statement(where)
        if not statement:
            raise BadInput(f"{where}: empty statement")
        keyword, values = statement[0], statement[1:]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "LAYER":
            if not values:
                raise BadInput(f"{where}: LAYER without a name")
            layer = values[0]
            shapes.setdefault(layer, [])
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise BadInput(f"{where}: {keyword} before any LAYER")
            points = [number(value, where) for value in values]
            if keyword == "RECT":
                if len(points) != 4:
                    raise BadInput(f"{where}: RECT with {len(points)} numbers")
                shapes[layer].append(db.Polygon(db.Box(min(points[0], points[2]), min(points[1], points[3]),
                                                       max(points[0], points[2]), max(points[1], points[3]))))
            else:
                if len(points) < 6 or len(points) % 2:
                    raise BadInput(f"{where}: POLYGON with {len(points)} numbers")
                shapes[layer].append(db.Polygon([db.Point(points[i], points[i + 1]) for i in range(0, len(points), 2)]))
        elif keyword == "VIA":
            if len(values) != 3:
                raise BadInput(f"{where}: VIA statement {' '.join(statement)}")
            vias[(values[2], number(values[0], where), number(values[1], where))] += 1
        elif keyword in ("WIDTH", "CLASS"):
            continue
        else:
            raise BadInput(f"{where}: unread statement: {' '.join(statement[:8])}")
    words.take(where)
    return shapes, vias


def read_lef(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise BadInput(f"{path} is not a readable file")
    words = Words(path, open(path, encoding="utf-8", errors="replace").read())
    macros = {}
    header = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID",
              "CLEARANCEMEASURE", "USEMINSPACING"}
    while words.peek() is not None:
        keyword = words.peek()
        if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
            words.take(path)
            while words.peek() != "END":
                words.statement(f"{path}: {keyword}")
            words.end_of(keyword, f"{path}: {keyword}")
        elif keyword == "MACRO":
            words.take(path)
            name = words.take(path)
            macros[name] = read_macro(words, name, f"{path}: MACRO {name}")
        elif keyword == "END":
            words.end_of("LIBRARY", path)
            break
        else:
            statement = words.statement(path)
            if statement[0] not in header:
                raise BadInput(f"{path}: unread statement: {' '.join(statement[:8])}")
    if not macros:
        raise BadInput(f"{path} holds no MACRO")
    return macros


def read_macro(words, name, where):
    macro = {"statements": {}, "pins": {}, "obs": ({}, collections.Counter())}
    while words.peek() != "END":
        keyword = words.peek()
        if keyword == "PIN":
            words.take(where)
            pin = words.take(where)
            macro["pins"][pin] = read_pin(words, pin, f"{where} PIN {pin}")
        elif keyword == "OBS":
            words.take(where)
            macro["obs"] = read_geometry(words, f"{where} OBS")
        else:
            statement = words.statement(where)
            if statement[0] not in MACRO_STATEMENTS:
                raise BadInput(f"{where}: unread statement: {' '.join(statement[:8])}")
            macro["statements"].setdefault(statement[0], []).append(" ".join(statement[1:]))
    words.end_of(name, where)
    return macro


def read_pin(words, name, where):
    pin = {"statements": {}, "ports": []}
    while words.peek() != "END":
        if words.peek() == "PORT":
            words.take(where)
            pin["ports"].append(read_geometry(words, f"{where} PORT"))
            continue
        statement = words.statement(where)
        keyword = statement[0] if statement else ""
        if keyword not in ("DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                           "GROUNDSENSITIVITY", "PROPERTY") and not keyword.startswith("ANTENNA"):
            raise BadInput(f"{where}: unread statement: {' '.join(statement[:8])}")
        pin["statements"].setdefault(keyword, []).append(" ".join(statement[1:]))
    words.end_of(name, where)
    return pin


# ---------------------------------------------------------------------------
# Comparing
# ---------------------------------------------------------------------------
def microns(value):
    return f"{value / GRID:g}"


def first_corner(region):
    box = min((polygon.bbox() for polygon in region.each()), key=lambda box: (box.left, box.bottom))
    return f"({microns(box.left)}, {microns(box.bottom)})"


def compare_geometry(where, layers_a, layers_b, differences, kind):
    for layer in sorted(set(layers_a) | set(layers_b)):
        region_a, region_b = db.Region(layers_a.get(layer, [])), db.Region(layers_b.get(layer, []))
        region_a.merge()
        region_b.merge()
        only_a, only_b = region_a - region_b, region_b - region_a
        if only_a.is_empty() and only_b.is_empty():
            continue
        parts = []
        for side, region in (("A", only_a), ("B", only_b)):
            if not region.is_empty():
                parts.append(f"{region.count()} polygons, {region.area() / GRID / GRID:.6g} um2 in {side} only from {first_corner(region)}")
        differences.append((kind, f"{where} LAYER {layer}: {'; '.join(parts)}"))


def compare_vias(where, vias_a, vias_b, differences, kind):
    for side, here, there in (("A", vias_a, vias_b), ("B", vias_b, vias_a)):
        extra = here - there
        if extra:
            name, x, y = min(extra)
            differences.append((kind, f"{where}: {sum(extra.values())} vias in {side} only, such as {name} at ({microns(x)}, {microns(y)})"))


def compare_statements(where, statements_a, statements_b, differences, kind=None):
    for keyword in sorted(set(statements_a) | set(statements_b)):
        value_a, value_b = statements_a.get(keyword), statements_b.get(keyword)
        if value_a != value_b:
            shown_a = "; ".join(value_a) if value_a else "none"
            shown_b = "; ".join(value_b) if value_b else "none"
            differences.append((kind or keyword, f"{where} {keyword}: {shown_a} in A, {shown_b} in B"))


def union_of_ports(ports):
    layers, vias = collections.defaultdict(list), collections.Counter()
    for port_layers, port_vias in ports:
        for layer, polygons in port_layers.items():
            layers[layer] += polygons
        vias += port_vias
    return layers, vias


def compare(macros_a, macros_b):
    """Differences as (kind, text): PIN and MACRO are never allowed, OBS
    and the macro statement keywords may be."""
    differences = []
    for name in sorted(set(macros_a) | set(macros_b)):
        if name not in macros_b or name not in macros_a:
            differences.append(("MACRO", f"MACRO {name}: in {'A' if name in macros_a else 'B'} only"))
            continue
        macro_a, macro_b = macros_a[name], macros_b[name]
        compare_statements(f"MACRO {name}", macro_a["statements"], macro_b["statements"], differences)
        for pin in sorted(set(macro_a["pins"]) | set(macro_b["pins"])):
            where = f"MACRO {name} PIN {pin}"
            if pin not in macro_a["pins"] or pin not in macro_b["pins"]:
                differences.append(("PIN", f"{where}: in {'A' if pin in macro_a['pins'] else 'B'} only"))
                continue
            pin_a, pin_b = macro_a["pins"][pin], macro_b["pins"][pin]
            compare_statements(where, pin_a["statements"], pin_b["statements"], differences, "PIN")
            if len(pin_a["ports"]) != len(pin_b["ports"]):
                differences.append(("PIN", f"{where}: {len(pin_a['ports'])} ports in A, {len(pin_b['ports'])} in B"))
            layers_a, vias_a = union_of_ports(pin_a["ports"])
            layers_b, vias_b = union_of_ports(pin_b["ports"])
            compare_geometry(where, layers_a, layers_b, differences, "PIN")
            compare_vias(where, vias_a, vias_b, differences, "PIN")
        compare_geometry(f"MACRO {name} OBS", macro_a["obs"][0], macro_b["obs"][0], differences, "OBS")
        compare_vias(f"MACRO {name} OBS", macro_a["obs"][1], macro_b["obs"][1], differences, "OBS")
    return differences


def summary(macros):
    parts = []
    for name, macro in sorted(macros.items()):
        shapes = sum(len(polygons) for port in (p for pin in macro["pins"].values() for p in pin["ports"]) for polygons in port[0].values())
        obstructions = sum(len(polygons) for polygons in macro["obs"][0].values())
        parts.append(f"{name}: {len(macro['pins'])} pins with {shapes} shapes, OBS on {len(macro['obs'][0])} layers with {obstructions} shapes")
    return "; ".join(parts)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="lef_compare.py", description="Differences between two LEF abstracts.")
    parser.add_argument("--allow", action="append", default=[], choices=ALLOWABLE, metavar="KIND",
                        help=f"a kind of difference that does not fail: {', '.join(ALLOWABLE)}")
    parser.add_argument("lef_a")
    parser.add_argument("lef_b")
    arguments = parser.parse_args()
    path_a, path_b, allowed = arguments.lef_a, arguments.lef_b, sorted(set(arguments.allow))
    try:
        macros_a, macros_b = read_lef(path_a), read_lef(path_b)
    except BadInput as error:
        print(f"lef_compare: FAIL input: {error}")
        sys.exit(2)
    print(f"A: {path_a}: {summary(macros_a)}")
    print(f"B: {path_b}: {summary(macros_b)}")
    if allowed:
        print(f"Allowed kinds of difference: {', '.join(allowed)}")
    differences = compare(macros_a, macros_b)
    failing = [text for kind, text in differences if kind not in allowed]
    passing = [(kind, text) for kind, text in differences if kind in allowed]
    for kind, text in differences:
        print(f"{text} (allowed: {kind})" if kind in allowed else text)
    if allowed:
        counts = collections.Counter(kind for kind, _ in passing)
        named = ", ".join(f"{counts[kind]} {kind}" for kind in allowed)
        print(f"{'FAIL' if failing else 'PASS'}: {len(failing)} differences, {len(passing)} allowed ({named})")
        sys.exit(1 if failing else 0)
    if failing:
        print(f"FAIL: {len(failing)} differences")
        sys.exit(1)
    print("PASS: 0 differences")
    sys.exit(0)


if __name__ == "__main__":
    main()
