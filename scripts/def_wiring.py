#!/usr/bin/env python3
"""Hold, splice and compare net wiring in DEF files, for routing a metal-only ECO beside frozen wiring."""
import argparse
import re
import sys
from collections import Counter

SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS"}
NET_WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SPECIAL_WIRING = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA"}
SPECIAL_STATEMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}
# Attributes that a net keeps when it moves to SPECIALNETS. NONDEFAULTRULE goes into the wire widths.
HELD_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
METAL_LAYER = re.compile(r"^(M\d+|Pad)$")
NOT_A_NAME = re.compile(r"^([();*]|-?\d+)$")
# Names of the pins where a touched net's kept vias land, and of its held wiring above them
LANDING = "metal_landing_"


class WiringError(Exception):
    pass


# DEF reading

class Net:
    def __init__(self, design, first, last, special):
        self.design = design
        self.special = special
        self.first = first
        self.last = last
        self.text = "".join(design.lines[first:last])
        self.tokens = self.text.split()
        if len(self.tokens) < 3 or self.tokens[0] != "-" or self.tokens[-1] != ";":
            raise WiringError(f"{design.path}:{first + 1}: cannot parse the statement of a net")
        self.name = self.tokens[1]
        self._parts = None

    def where(self):
        return f"{self.design.path}:{self.first + 1} ({self.name})"

    def parts(self):
        """Connection groups, attribute token lists and wiring token spans of the net."""
        if self._parts is not None:
            return self._parts
        special = self.special
        tokens = self.tokens
        connections = []
        attributes = []
        wiring = []
        index = 2
        while tokens[index] == "(":
            close = tokens.index(")", index)
            connections.append(tuple(tokens[index + 1:close]))
            index = close + 1
        wiring_words = SPECIAL_WIRING if special else NET_WIRING
        end = len(tokens) - 1
        while index < end:
            if tokens[index] != "+" or index + 1 >= end:
                raise WiringError(f"{self.where()}: unexpected '{tokens[index]}'")
            word = tokens[index + 1]
            stop = index + 2
            if word in wiring_words:
                while stop < end:
                    if tokens[stop] == "+" and tokens[stop + 1] not in wiring_words and not (
                            special and tokens[stop + 1] in SPECIAL_STATEMENT_OPTIONS):
                        break
                    stop += 1
                wiring.append((index, stop))
            else:
                while stop < end and tokens[stop] != "+":
                    stop += 1
                attributes.append(tokens[index + 1:stop])
            index = stop
        self._parts = (connections, attributes, wiring)
        return self._parts

    def wiring_tokens(self):
        _, _, wiring = self.parts()
        return [token for first, last in wiring for token in self.tokens[first:last]]

    def attribute(self, word):
        for attribute in self.parts()[1]:
            if attribute[0] == word:
                return attribute[1:]
        return None


class Design:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="latin-1", newline="") as source:
            self.lines = source.readlines()
        self.sections = {}
        section = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in SECTIONS:
                    section = words[0]
                    start = index
            elif words[0] == "END" and words[1:2] == [section]:
                if section in self.sections:
                    raise WiringError(f"{path}:{index + 1}: a second {section} section")
                self.sections[section] = (start, index)
                section = None
        if section is not None:
            raise WiringError(f"{path}: section {section} has no END")
        self._nets = {}

    def section(self, name):
        if name not in self.sections:
            raise WiringError(f"{self.path}: no {name} section")
        return self.sections[name]

    def units(self):
        for line in self.lines[:self.first_section()]:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
        raise WiringError(f"{self.path}: no UNITS DISTANCE MICRONS")

    def first_section(self):
        return min((start for start, _ in self.sections.values()), default=len(self.lines))

    def declared_count(self, name):
        start, _ = self.section(name)
        words = self.lines[start].split()
        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
            raise WiringError(f"{self.path}:{start + 1}: cannot parse the {name} header")
        return int(words[1])

    def nets(self, name):
        """Every net statement of section NETS or SPECIALNETS, in file order, checked against its header."""
        if name in self._nets:
            return self._nets[name]
        start, end = self.section(name)
        nets = []
        first = None
        for index in range(start + 1, end):
            words = self.lines[index].split()
            if first is None:
                if not words or words[0].startswith("#"):
                    continue
                if words[0] != "-":
                    raise WiringError(f"{self.path}:{index + 1}: cannot parse '{self.lines[index].strip()[:60]}'")
                first = index
            if words and words[-1] == ";":
                nets.append(Net(self, first, index + 1, name == "SPECIALNETS"))
                first = None
        if first is not None:
            raise WiringError(f"{self.path}:{first + 1}: net statement without ';'")
        if len(nets) != self.declared_count(name):
            raise WiringError(f"{self.path}: {name} declares {self.declared_count(name)} nets and holds {len(nets)}")
        self._nets[name] = nets
        return nets

    def vias(self):
        """Routing layers of each via that the VIAS section defines."""
        vias = {}
        if "VIAS" not in self.sections:
            return vias
        start, end = self.sections["VIAS"]
        text = " ".join(self.lines[start + 1:end]).split(";")
        for statement in text:
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise WiringError(f"{self.path}: cannot parse the via '{statement.strip()[:60]}'")
            layers = set()
            for index, word in enumerate(words):
                if word == "LAYERS":
                    layers.update((words[index + 1], words[index + 3]))
                elif word == "RECT" or word == "POLYGON":
                    layers.add(words[index + 1])
            vias[words[1]] = layers
        return vias

    def rules(self):
        """Width and wire extension of each layer of each non-default rule."""
        rules = {}
        if "NONDEFAULTRULES" not in self.sections:
            return rules
        start, end = self.sections["NONDEFAULTRULES"]
        for statement in " ".join(self.lines[start + 1:end]).split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] != "-":
                raise WiringError(f"{self.path}: cannot parse the rule '{statement.strip()[:60]}'")
            layers = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index - 1] == "+":
                    layer = words[index + 1]
                    width = extension = None
                    cursor = index + 2
                    while cursor < len(words) and words[cursor] != "+":
                        if words[cursor] == "WIDTH":
                            width = int(words[cursor + 1])
                        elif words[cursor] == "WIREEXT":
                            extension = int(words[cursor + 1])
                        cursor += 1
                    layers[layer] = (width, extension)
            rules[words[1]] = layers
        return rules


# Technology

class Technology:
    def __init__(self, lef_paths, design):
        self.units = design.units()
        self.widths = {}
        self.extensions = {}
        self.areas = {}
        self.routing = set()
        self.order = []
        self.vias = {}
        self.via_rects = {}
        for path in lef_paths:
            self._read_lef(path)
        if not self.widths:
            raise WiringError("no routing layer with a WIDTH in " + " ".join(lef_paths))
        for name, layers in design.vias().items():
            self.vias[name] = {layer for layer in layers if layer in self.routing}
        self.rules = design.rules()

    def _read_lef(self, path):
        with open(path, encoding="latin-1") as source:
            text = source.read()
        text = re.sub(r'"[^"]*"|#[^\n]*', " ", text)
        tokens = text.replace(";", " ; ").split()
        block = None
        layers = []
        statement = []
        for token in tokens:
            if statement == ["END"]:
                if block and token == block[1]:
                    if block[0] == "VIA":
                        self.vias[block[1]] = {layer for layer in layers if layer in self.routing}
                    block = None
                statement = []
                continue
            if token != ";":
                statement.append(token)
                if block is None and statement[0] in ("UNITS", "PROPERTYDEFINITIONS"):
                    block = (statement[0], statement[0])
                    statement = []
                elif block is None and len(statement) == 2 and statement[0] in ("LAYER", "VIA", "VIARULE",
                                                                                  "SITE", "MACRO",
                                                                                  "NONDEFAULTRULE"):
                    block = (statement[0], statement[1])
                    layers = []
                    statement = []
                elif block and block[0] in ("VIA", "VIARULE") and statement[0].upper() in ("DEFAULT",
                                                                                             "GENERATE"):
                    statement = []
                continue
            if block and block[0] == "LAYER":
                if statement == ["TYPE", "ROUTING"]:
                    self.routing.add(block[1])
                    self.order.append(block[1])
                elif len(statement) == 2 and statement[0] == "WIDTH":
                    self.widths[block[1]] = round(float(statement[1]) * self.units)
                elif len(statement) == 2 and statement[0] == "WIREEXTENSION":
                    self.extensions[block[1]] = round(float(statement[1]) * self.units)
                elif len(statement) == 2 and statement[0] == "AREA":
                    self.areas[block[1]] = round(float(statement[1]) * self.units * self.units)
            elif block and block[0] == "VIA" and len(statement) == 2 and statement[0] == "LAYER":
                layers.append(statement[1])
            elif block and block[0] == "VIA" and len(statement) == 5 and statement[0] == "RECT" and layers:
                x1, y1, x2, y2 = (round(float(value) * self.units) for value in statement[1:])
                self.via_rects.setdefault(block[1], {})[layers[-1]] = (x1, y1, x2, y2)
            statement = []

    def level(self, layer):
        if layer not in self.order:
            raise WiringError(f"{layer} is not a routing layer of the technology LEF")
        return self.order.index(layer)

    def width(self, layer, rule, taper):
        """Half width and default end extension of a regular wire, rounded up."""
        if layer not in self.widths:
            raise WiringError(f"layer {layer} has no WIDTH in the technology LEF")
        width = self.widths[layer]
        extension = self.extensions.get(layer, 0)
        if taper != "TAPER" and (taper or rule):
            name = taper[1] if taper else rule
            if name not in self.rules:
                raise WiringError(f"non-default rule {name} is not defined in the DEF")
            rule_width, rule_extension = self.rules[name].get(layer, (None, None))
            width = rule_width or width
            extension = rule_extension or extension
        half = (width + 1) // 2
        return half, max(half, extension)


# Wiring statements

def point(tokens, index, previous, where):
    """A point '( x y [ext] )' at tokens[index], with '*' taken from the previous point."""
    if tokens[index] != "(":
        raise WiringError(f"{where}: expected '(' and found '{tokens[index]}'")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise WiringError(f"{where}: cannot parse the point {' '.join(tokens[index:close + 1])}")
    try:
        x = previous[0] if values[0] == "*" else int(values[0])
        y = previous[1] if values[1] == "*" else int(values[1])
        extension = int(values[2]) if len(values) == 3 else None
    except (TypeError, ValueError):
        raise WiringError(f"{where}: cannot parse the point {' '.join(tokens[index:close + 1])}") from None
    return (x, y, extension), close + 1


def walk_net_wiring(tokens, where):
    """Elements of regular wiring: wires, patches and vias, with the layer each lies on."""
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] == "+" and tokens[index + 1] in NET_WIRING:
            index += 2
        elif tokens[index] == "NEW":
            index += 1
        else:
            raise WiringError(f"{where}: unexpected '{tokens[index]}' in the wiring")
        layer = tokens[index]
        index += 1
        taper = None
        if index < count and tokens[index] == "TAPER":
            taper = "TAPER"
            index += 1
        elif index < count and tokens[index] == "TAPERRULE":
            taper = ("TAPERRULE", tokens[index + 1])
            index += 2
        if index < count and tokens[index] in ("STYLE", "MASK"):
            raise WiringError(f"{where}: {tokens[index]} in the wiring is not supported")
        current, index = point(tokens, index, None, where)
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                following, index = point(tokens, index, current, where)
                if following[0] != current[0] and following[1] != current[1]:
                    raise WiringError(f"{where}: diagonal wire {current[:2]} to {following[:2]}")
                yield ("wire", layer, taper, current, following)
                current = following
            elif word == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise WiringError(f"{where}: cannot parse a RECT patch")
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                except ValueError:
                    raise WiringError(f"{where}: cannot parse a RECT patch") from None
                x, y = current[0], current[1]
                yield ("patch", layer, (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                index += 7
            elif word == "VIRTUAL":
                virtual, index = point(tokens, index + 1, current, where)
                current = (virtual[0], virtual[1], None)
            elif word == "MASK":
                raise WiringError(f"{where}: MASK in the wiring is not supported")
            else:
                if NOT_A_NAME.match(word):
                    raise WiringError(f"{where}: unexpected '{word}' in the wiring")
                orientation = "N"
                index += 1
                if index < count and tokens[index] in ORIENTATIONS:
                    orientation = tokens[index]
                    index += 1
                yield ("via", word, orientation, layer, current[:2])
                layer = ("via", word, layer)
                current = (current[0], current[1], None)


def walk_special_wiring(tokens, where):
    """Elements of special wiring: wires, rectangles, polygons and vias."""
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            kind = tokens[index + 1]
            layer = tokens[index + 2]
            index += 3
            mask = None
            if tokens[index:index + 2] == ["+", "MASK"]:
                mask = tokens[index + 2]
                index += 3
            points = []
            while index < count and tokens[index] == "(":
                corner, index = point(tokens, index, points[-1] if points else None, where)
                points.append(corner[:2])
            if kind == "RECT":
                if len(points) != 2:
                    raise WiringError(f"{where}: a RECT without two corners")
                (x1, y1), (x2, y2) = points
                yield ("rect", layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)), mask)
            else:
                yield ("polygon", layer, tuple(points), mask)
            continue
        if word == "+" and tokens[index + 1] == "VIA":
            name = tokens[index + 2]
            index += 3
            mask = None
            orientation = "N"
            if tokens[index:index + 2] == ["+", "MASK"]:
                mask = tokens[index + 2]
                index += 3
            if index < count and tokens[index] in ORIENTATIONS:
                orientation = tokens[index]
                index += 1
            while index < count and tokens[index] == "(":
                location, index = point(tokens, index, None, where)
                yield ("via", name, orientation, location[:2], None, mask)
            continue
        if word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER"):
            index += 2
        elif word == "+" and tokens[index + 1] == "SHIELD":
            index += 3
        elif word == "NEW":
            index += 1
        else:
            raise WiringError(f"{where}: unexpected '{word}' in the special wiring")
        layer = tokens[index]
        try:
            width = int(tokens[index + 1])
        except (IndexError, ValueError):
            raise WiringError(f"{where}: special wire on {layer} without a width") from None
        index += 2
        mask = None
        while index < count and tokens[index] == "+" and tokens[index + 1] in SPECIAL_STATEMENT_OPTIONS:
            if tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
            elif tokens[index + 1] == "STYLE":
                raise WiringError(f"{where}: STYLE in the special wiring is not supported")
            index += 3
        current, index = point(tokens, index, None, where)
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                following, index = point(tokens, index, current, where)
                if following[0] != current[0] and following[1] != current[1]:
                    raise WiringError(f"{where}: diagonal special wire {current[:2]} to {following[:2]}")
                yield ("wire", layer, width, current, following, mask)
                current = following
            elif word == "MASK":
                mask = tokens[index + 1]
                index += 2
            else:
                if NOT_A_NAME.match(word):
                    raise WiringError(f"{where}: unexpected '{word}' in the special wiring")
                array = None
                index += 1
                if tokens[index:index + 1] == ["DO"]:
                    array = (tokens[index + 1], tokens[index + 3], tokens[index + 5], tokens[index + 6])
                    if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                        raise WiringError(f"{where}: cannot parse the via array of {word}")
                    index += 7
                yield ("via", word, "N", current[:2], array, mask)


def special_rect(width, start, end):
    """Rectangle that a special wire path covers, with OpenDB's flush ends unless an extension is given."""
    half = width // 2
    (x1, y1, e1), (x2, y2, e2) = start, end
    e1 = e1 or 0
    e2 = e2 or 0
    if y1 == y2:
        if x1 > x2:
            x1, e1, x2, e2 = x2, e2, x1, e1
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if y1 > y2:
        y1, e1, y2, e2 = y2, e2, y1, e1
    return (x1 - half, y1 - e1, x1 + half, y2 + e2)


def normal_wiring(net):
    """Order-free form of a net's wiring: what two DEF writers must agree on for the same metal."""
    shapes = Counter()
    tokens = net.wiring_tokens()
    where = net.where()
    if net.special:
        for element in walk_special_wiring(tokens, where):
            if element[0] == "wire":
                _, layer, width, start, end, mask = element
                if start[:2] == end[:2] and not start[2] and not end[2]:
                    continue
                shapes[("rect", layer, special_rect(width, start, end), mask)] += 1
            else:
                shapes[element] += 1
    else:
        rule = net.attribute("NONDEFAULTRULE")
        if rule:
            shapes[("rule", rule[0])] += 1
        for element in walk_net_wiring(tokens, where):
            if element[0] == "wire":
                _, layer, taper, start, end = element
                start, end = sorted((start, end), key=lambda corner: corner[:2])
                shapes[("wire", layer, taper, start, end)] += 1
            elif element[0] == "via":
                _, name, orientation, _, location = element
                shapes[("via", name, orientation, location)] += 1
            else:
                shapes[element] += 1
    return shapes


def read_touched(path):
    with open(path, encoding="latin-1") as source:
        names = [line.strip() for line in source if line.strip() and not line.startswith("#")]
    if not names:
        raise WiringError(f"{path} lists no net")
    return names


def write_lines(path, chunks):
    with open(path, "w", encoding="latin-1", newline="") as out:
        out.writelines(chunks)


# Wiring text inside a net statement

def wiring_spans(net):
    """Character spans of the net's wiring, each from the end of the word before it to its last word, and the
    end of the word before the closing ';'."""
    positions = [match.span() for match in re.finditer(r"\S+", net.text)]
    if len(positions) != len(net.tokens):
        raise WiringError(f"{net.where()}: cannot split the statement")
    spans = []
    for first, last in net.parts()[2]:
        spans.append((positions[first - 1][1], positions[last - 1][1]))
    return spans, positions[-2][1]


def without_wiring(net):
    """Net text with its wiring removed, and the offset where new wiring goes."""
    spans, before_closing = wiring_spans(net)
    text = net.text
    if not spans:
        return text, before_closing
    insert = spans[0][0]
    for start, end in reversed(spans):
        text = text[:start] + text[end:]
    return text, insert


def connections_of(net):
    return sorted(net.parts()[0])


# Commands

def command_drop(args):
    """Copy of a DEF with the wiring of the listed nets removed."""
    design = Design(args.source)
    touched = set(read_touched(args.touched))
    replacements = {}
    for net in design.nets("NETS"):
        if net.name in touched:
            text, _ = without_wiring(net)
            replacements[net.first] = (net.last, text)
    missing = touched - {net.name for net in design.nets("NETS")}
    if missing:
        raise WiringError(f"not in NETS of {args.source}: {' '.join(sorted(missing))}")
    write_lines(args.output, replaced(design.lines, replacements))
    print(f"Wiring dropped from {len(replacements)} nets")
    return 0


def replaced(lines, replacements):
    index = 0
    while index < len(lines):
        if index in replacements:
            last, text = replacements[index]
            yield text
            index = last
        else:
            yield lines[index]
            index += 1


def held_statement(net, technology):
    """The net as a SPECIALNETS statement whose wiring covers every shape of its regular wiring."""
    connections, attributes, _ = net.parts()
    rule = net.attribute("NONDEFAULTRULE")
    rule = rule[0] if rule else None
    header = ["-", net.name]
    for group in connections:
        header.append("( " + " ".join(group) + " )")
    for attribute in attributes:
        if attribute[0] == "NONDEFAULTRULE":
            continue
        if attribute[0] not in HELD_ATTRIBUTES:
            raise WiringError(f"{net.where()}: + {attribute[0]} has no SPECIALNETS form")
        header.append("+ " + " ".join(attribute))
    paths = []
    rects = []
    where = net.where()
    for element in walk_net_wiring(net.wiring_tokens(), where):
        kind = element[0]
        if kind == "via":
            _, name, orientation, layer, (x, y) = element
            if orientation != "N":
                raise WiringError(f"{where}: via {name} turned {orientation} has no special wiring form")
            if isinstance(layer, tuple):
                layer = other_layer(layer, technology, where)
            if name not in technology.vias:
                raise WiringError(f"{where}: via {name} is defined neither in the LEF nor in the DEF")
            if layer not in technology.vias[name]:
                raise WiringError(f"{where}: via {name} does not reach {layer}")
            paths.append(f"{layer} 0 ( {x} {y} ) {name}")
        elif kind == "patch":
            _, layer, (x1, y1, x2, y2) = element
            rects.append(f"+ RECT {on_layer(layer, technology, where)} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            _, layer, taper, start, end = element
            layer = on_layer(layer, technology, where)
            half, extension = technology.width(layer, rule, taper)
            (x1, y1, e1), (x2, y2, e2) = start, end
            e1 = extension if e1 is None else e1
            e2 = extension if e2 is None else e2
            if (x1, y1) == (x2, y2):
                reach = max(half, e1, e2)
                rects.append(f"+ RECT {layer} ( {x1 - reach} {y1 - reach} ) ( {x1 + reach} {y1 + reach} )")
            elif y1 == y2:
                if x1 > x2:
                    x1, e1, x2, e2 = x2, e2, x1, e1
                paths.append(f"{layer} {2 * half} ( {x1 - e1} {y1} ) ( {x2 + e2} {y1} )")
            else:
                if y1 > y2:
                    y1, e1, y2, e2 = y2, e2, y1, e1
                paths.append(f"{layer} {2 * half} ( {x1} {y1 - e1} ) ( {x1} {y2 + e2} )")
    # Held wiring is written as ROUTED, because FIXED wires stall the router.
    lines = ["    " + " ".join(header)]
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines.extend("      " + rect for rect in rects)
    return "\n".join(lines) + " ;\n"


def on_layer(layer, technology, where):
    if isinstance(layer, tuple):
        return other_layer(layer, technology, where)
    return layer


def other_layer(after_via, technology, where):
    """Layer on which wiring goes on after a via in the middle of a path."""
    _, name, layer = after_via
    layer = on_layer(layer, technology, where)
    layers = technology.vias.get(name, set()) - {layer}
    if len(layers) != 1:
        raise WiringError(f"{where}: cannot tell the layer after via {name}")
    return layers.pop()


# Wiring kept above a layer
# A touched net keeps its wires above the split layer and the vias that reach them, so that the masks up there
# stay as they were. Its wiring on the split layer and below is routed again, to the kept vias' landings.

def split_wiring(net, technology, split, bridge_ends=None):
    """Runs of a net's regular wiring above the split layer, as path texts, with each kept element, the places
    where a kept via lands on the split layer, the wires on the split layer between two such places, and the
    patches on the split layer that widen the via at such a place, with their path texts. bridge_ends maps each
    landing place to its via."""
    where = net.where()
    tokens = net.wiring_tokens()
    limit = technology.level(split)
    bridge_ends = bridge_ends or {}
    runs = []
    elements = []
    landings = []
    bridges = []
    patches = []
    index = 0
    count = len(tokens)

    def upper_layer(layer):
        return technology.level(on_layer(layer, technology, where)) > limit

    def text(point):
        return "( " + " ".join(str(value) for value in (point if point[2] is not None else point[:2])) + " )"

    while index < count:
        if tokens[index] == "+" and tokens[index + 1] in NET_WIRING:
            index += 2
        elif tokens[index] == "NEW":
            index += 1
        else:
            raise WiringError(f"{where}: unexpected '{tokens[index]}' in the wiring")
        layer = tokens[index]
        index += 1
        taper = []
        if index < count and tokens[index] == "TAPER":
            taper = ["TAPER"]
            index += 1
        elif index < count and tokens[index] == "TAPERRULE":
            taper = tokens[index:index + 2]
            index += 2
        current, index = point(tokens, index, None, where)
        run = None
        while index < count and tokens[index] not in ("NEW", "+"):
            word = tokens[index]
            if word == "(":
                following, end = point(tokens, index, current, where)
                bridge = (not upper_layer(layer) and current[:2] in bridge_ends and following[:2] in bridge_ends
                          and current[:2] != following[:2])
                if upper_layer(layer) or bridge:
                    if run is None:
                        run = [on_layer(layer, technology, where), *taper, text(current)]
                    run.extend(tokens[index:end])
                    if bridge:
                        bridges.append((on_layer(layer, technology, where), current, following))
                    else:
                        elements.append(("wire", on_layer(layer, technology, where), tuple(taper) or None,
                                         current, following))
                elif run is not None:
                    runs.append(run)
                    run = None
                current = following
                index = end
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                x, y = current[0], current[1]
                box = (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2))
                landing = bridge_ends.get(current[:2])
                if upper_layer(layer):
                    if run is None:
                        run = [on_layer(layer, technology, where), *taper, text(current)]
                    run.extend(tokens[index:index + 7])
                    elements.append(("patch", on_layer(layer, technology, where), box))
                elif (landing and on_layer(layer, technology, where) == split
                      and joins_landing(box, technology, landing, current[:2], split)):
                    patches.append((current[:2], box, " ".join([split, text(current), *tokens[index:index + 7]])))
                index += 7
            elif word in ("VIRTUAL", "MASK"):
                raise WiringError(f"{where}: {word} in the wiring of a touched net is not supported")
            else:
                end = index + 1
                orientation = "N"
                if end < count and tokens[end] in ORIENTATIONS:
                    orientation = tokens[end]
                    end += 1
                reached = technology.vias.get(word)
                if not reached:
                    raise WiringError(f"{where}: via {word} is defined neither in the LEF nor in the DEF")
                before = on_layer(layer, technology, where)
                if max(technology.level(name) for name in reached) > limit:
                    if run is None:
                        run = [before, text(current)]
                    run.extend(tokens[index:end])
                    bottom = min(reached, key=technology.level)
                    if technology.level(bottom) == limit:
                        landings.append((word, current[:2]))
                    else:
                        elements.append(("via", word, orientation, before, current[:2]))
                elif run is not None:
                    runs.append(run)
                    run = None
                layer = ("via", word, layer)
                current = (current[0], current[1], None)
                if run is not None and not upper_layer(layer):
                    runs.append(run)
                    run = None
                index = end
        if run is not None:
            runs.append(run)
    return [" ".join(run) for run in runs], elements, landings, bridges, patches


def kept_wiring(net, technology, split):
    """split_wiring with the bridges and patches at the net's own landings kept."""
    _, _, landings, _, _ = split_wiring(net, technology, split)
    return split_wiring(net, technology, split, {place: via for via, place in landings})


def via_box(technology, via, place, layer, name):
    """Shape of a placed via on one layer."""
    rect = technology.via_rects.get(via, {}).get(layer)
    if rect is None:
        raise WiringError(f"{name}: no {layer} shape of via {via} in the technology LEF")
    x, y = place
    return (x + rect[0], y + rect[1], x + rect[2], y + rect[3])


def joins_landing(box, technology, via, place, split):
    """Whether a patch and the via's shape on the split layer together form one rectangle."""
    landing = via_box(technology, via, place, split, via)
    return inside(box, landing) or inside(landing, box) or joins(box, landing)


def inside(box, outer):
    return box[0] >= outer[0] and box[1] >= outer[1] and box[2] <= outer[2] and box[3] <= outer[3]


def joins(box, other):
    """Whether two rectangles of the same width or height touch end to end or overlap, forming one rectangle."""
    same_columns = box[0] == other[0] and box[2] == other[2] and box[1] <= other[3] and box[3] >= other[1]
    same_rows = box[1] == other[1] and box[3] == other[3] and box[0] <= other[2] and box[2] >= other[0]
    return same_columns or same_rows


def area_patch(net, technology, split, box, places, rule):
    """The landing's shape on the split layer, lengthened to the layer's minimum area along a wire of the net
    that left the landing in the base, with the landing place it is drawn from. None where the shape is large
    enough."""
    need = technology.areas.get(split, 0)
    if (box[2] - box[0]) * (box[3] - box[1]) >= need:
        return None
    where = net.where()
    for element in walk_net_wiring(net.wiring_tokens(), where):
        if element[0] != "wire" or on_layer(element[1], technology, where) != split:
            continue
        _, _, taper, start, end = element
        half, extension = technology.width(split, rule, taper)
        for near, far in ((start, end), (end, start)):
            if near[:2] not in places or near[:2] == far[:2]:
                continue
            reach = extension if far[2] is None else far[2]
            if near[0] == far[0] and (box[0], box[2]) == (near[0] - half, near[0] + half):
                length = -(-need // (box[2] - box[0]))
                if far[1] < near[1]:
                    patch = (box[0], min(box[1], box[3] - length), box[2], box[3])
                    fits = patch[1] >= far[1] - reach
                else:
                    patch = (box[0], box[1], box[2], max(box[3], box[1] + length))
                    fits = patch[3] <= far[1] + reach
            elif near[1] == far[1] and (box[1], box[3]) == (near[1] - half, near[1] + half):
                length = -(-need // (box[3] - box[1]))
                if far[0] < near[0]:
                    patch = (min(box[0], box[2] - length), box[1], box[2], box[3])
                    fits = patch[0] >= far[0] - reach
                else:
                    patch = (box[0], box[1], max(box[2], box[0] + length), box[3])
                    fits = patch[2] <= far[0] + reach
            else:
                continue
            if fits:
                return patch, near[:2]
    raise WiringError(f"{where}: its landing at {sorted(places)[0]} gets no pin, is smaller than the {split} "
                      f"minimum area and had no wire of its own on {split} long enough to widen it along")


def landing_groups(landings, bridges, technology, split, rule, name):
    """One rectangle on the split layer for each set of landings that kept bridges join."""
    rects = []
    for via, place in landings:
        rects.append([via_box(technology, via, place, split, name), {place}])
    for layer, start, end in bridges:
        half, extension = technology.width(layer, rule, None)
        (x1, y1, e1), (x2, y2, e2) = start, end
        e1 = extension if e1 is None else e1
        e2 = extension if e2 is None else e2
        if y1 == y2:
            if x1 > x2:
                x1, e1, x2, e2 = x2, e2, x1, e1
            box = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        else:
            if y1 > y2:
                y1, e1, y2, e2 = y2, e2, y1, e1
            box = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        joined = [group for group in rects if (start[:2] in group[1] or end[:2] in group[1])]
        merged = [box, {start[:2], end[:2]}]
        for group in joined:
            rects.remove(group)
            merged[1] |= group[1]
            merged[0] = (min(merged[0][0], group[0][0]), min(merged[0][1], group[0][1]),
                         max(merged[0][2], group[0][2]), max(merged[0][3], group[0][3]))
        rects.append(merged)
    for box, _ in rects:
        if box[2] - box[0] > 200 and box[3] - box[1] > 200:
            raise WiringError(f"{name}: kept bridges on {split} form a shape wider than a wire in both directions")
    return rects


def on_segment(place, start, end):
    (x, y), (x1, y1), (x2, y2) = place, start[:2], end[:2]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2)


def kept_components(groups, elements, bridges):
    """The landing groups of each connected piece of kept wiring."""
    pieces = []
    for element in elements:
        if element[0] == "wire":
            pieces.append((element[3][:2], element[4][:2]))
        elif element[0] == "via":
            pieces.append((element[4], element[4]))
    pieces += [(start[:2], end[:2]) for _, start, end in bridges]
    for _, places in groups:
        pieces += [(place, place) for place in places]
    parent = list(range(len(pieces)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for first, (a1, a2) in enumerate(pieces):
        for second in range(first + 1, len(pieces)):
            b1, b2 = pieces[second]
            if (on_segment(a1, b1, b2) or on_segment(a2, b1, b2) or on_segment(b1, a1, a2)
                    or on_segment(b2, a1, a2)):
                parent[find(first)] = find(second)
    offset = len(pieces) - sum(len(places) for _, places in groups)
    components = {}
    index = offset
    for box, places in groups:
        components.setdefault(find(index), []).append(box)
        index += len(places)
    return list(components.values())


def held_elements_statement(name, elements, landings, technology, rule, split, extra=()):
    """A SPECIALNETS statement that covers the given wiring elements, the landing vias above the split layer
    and the extra rectangles on it."""
    paths = []
    rects = [f"+ RECT {split} ( {x1} {y1} ) ( {x2} {y2} )" for x1, y1, x2, y2 in extra]
    # The via's own pad above the split layer often reaches past the wire end that it sits on, and the base's
    # neighbours were routed against that pad, so it is held as a rectangle.
    for via, place in landings:
        layers = [layer for layer in technology.via_rects.get(via, {}) if layer in technology.routing]
        for layer in sorted(layers, key=technology.level):
            if technology.level(layer) > technology.level(split):
                x1, y1, x2, y2 = via_box(technology, via, place, layer, name)
                rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    for element in elements:
        if element[0] == "via":
            _, via, _, layer, (x, y) = element
            paths.append(f"{layer} 0 ( {x} {y} ) {via}")
        elif element[0] == "patch":
            _, layer, (x1, y1, x2, y2) = element
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        else:
            _, layer, taper, start, end = element
            half, extension = technology.width(layer, rule, taper if taper != ("TAPER",) else "TAPER")
            (x1, y1, e1), (x2, y2, e2) = start, end
            e1 = extension if e1 is None else e1
            e2 = extension if e2 is None else e2
            if (x1, y1) == (x2, y2):
                reach = max(half, e1, e2)
                rects.append(f"+ RECT {layer} ( {x1 - reach} {y1 - reach} ) ( {x1 + reach} {y1 + reach} )")
            elif y1 == y2:
                if x1 > x2:
                    x1, e1, x2, e2 = x2, e2, x1, e1
                paths.append(f"{layer} {2 * half} ( {x1 - e1} {y1} ) ( {x2 + e2} {y1} )")
            else:
                if y1 > y2:
                    y1, e1, y2, e2 = y2, e2, y1, e1
                paths.append(f"{layer} {2 * half} ( {x1} {y1 - e1} ) ( {x1} {y2 + e2} )")
    lines = [f"    - {name}"]
    for index, path in enumerate(paths):
        lines.append(("      + ROUTED " if index == 0 else "      NEW ") + path)
    lines.extend("      " + rect for rect in rects)
    lines.append("      + USE SIGNAL")
    return "\n".join(lines) + " ;\n"


def landing_pin(net_name, index, box, split):
    """A block pin on the split layer where kept wiring lands, which the router then reaches."""
    x1, y1, x2, y2 = box
    name = f"{LANDING}{index}"
    return name, (f"    - {name} + NET {net_name} + DIRECTION INPUT + USE SIGNAL\n"
                  f"      + PORT\n        + LAYER {split} ( 0 0 ) ( {x2 - x1} {y2 - y1} )\n"
                  f"        + FIXED ( {x1} {y1} ) N ;\n")


def macro_boxes(design, lef_paths):
    """Footprints of the placed macros that the given LEFs define."""
    sizes = {}
    for path in lef_paths:
        text = open(path, encoding="latin-1").read()
        units = design.units()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
    boxes = []
    start, end = design.section("COMPONENTS")
    for line in design.lines[start + 1:end]:
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[2] in sizes:
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found:
                raise WiringError(f"{design.path}: macro {words[1]} without a place on its line")
            x, y = int(found.group(1)), int(found.group(2))
            width, height = sizes[words[2]]
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
    return boxes


def command_hold(args):
    design = Design(args.patched)
    technology = Technology(args.tech_lef, design)
    touched = set(read_touched(args.touched))
    nets = design.nets("NETS")
    names = {net.name for net in nets}
    missing = touched - names
    if missing:
        raise WiringError(f"not in NETS of {args.patched}: {' '.join(sorted(missing))}")
    if "SPECIALNETS" in design.sections:
        special_start, special_end = design.sections["SPECIALNETS"]
        special_count = design.declared_count("SPECIALNETS")
    else:
        special_start = special_end = None
        special_count = 0
    nets_start, nets_end = design.section("NETS")
    if special_start is not None and special_start > nets_start:
        raise WiringError(f"{args.patched}: SPECIALNETS after NETS is not supported")

    held = []
    kept = []
    pins = []
    macros = macro_boxes(design, args.macro_lef or []) if args.keep_above else []
    for net in nets:
        wiring = net.parts()[2]
        if net.name in touched:
            text = without_wiring(net)[0]
            if args.keep_above and wiring:
                _, elements, landings, bridges, patches = kept_wiring(net, technology, args.keep_above)
                rule = net.attribute("NONDEFAULTRULE")
                rule = rule[0] if rule else None
                names = []
                extra = []
                # Each piece of kept wiring is reached wherever it lands outside a macro, where the split layer's
                # lower neighbour is free. A piece that lands only over macros is joined through its other pieces.
                groups = landing_groups(landings, bridges, technology, args.keep_above, rule, net.name)
                for boxes in kept_components(groups, elements, bridges):
                    free = [box for box in boxes if not any(
                        box[0] < macro[2] and box[2] > macro[0] and box[1] < macro[3] and box[3] > macro[1]
                        for macro in macros)]
                    if not free:
                        raise WiringError(f"{net.where()}: a piece of its kept wiring lands only over macros")
                    for box in free:
                        # The base's patches at a landing join its pin, because the base router put them there to
                        # clear a spacing rule at that corner. A landing over a macro gets no pin and no patch.
                        for _, patch, _ in patches if args.landing_patches else ():
                            if inside(patch, box) or joins(patch, box):
                                box = (min(box[0], patch[0]), min(box[1], patch[1]),
                                       max(box[2], patch[2]), max(box[3], patch[3]))
                        name, statement = landing_pin(net.name, len(pins), box, args.keep_above)
                        names.append(name)
                        pins.append(statement)
                    # A landing without a pin keeps only its via's pad on the split layer. Where that pad is under
                    # the minimum area, it is lengthened along the net's base wire there and held, so that no new
                    # wire comes near it.
                    for box, places in groups if args.landing_patches else ():
                        if box in boxes and box not in free:
                            found = area_patch(net, technology, args.keep_above, box, places, rule)
                            if found:
                                extra.append(found[0])
                if args.landing_patches and (elements or landings):
                    held.append(held_elements_statement(f"{LANDING}held_{len(held)}", elements, landings,
                                                        technology, rule, args.keep_above, extra))
                elif elements:
                    held.append(held_elements_statement(f"{LANDING}held_{len(held)}", elements, [],
                                                        technology, rule, args.keep_above))
                if names:
                    at = text.index(net.name) + len(net.name)
                    text = text[:at] + "".join(f" ( PIN {name} )" for name in names) + text[at:]
            kept.append(text)
        elif wiring:
            held.append(held_statement(net, technology))
        else:
            kept.append(net.text)

    special_header = f"SPECIALNETS {special_count + len(held)} ;\n"
    chunks = []
    if special_start is None:
        chunks.extend(design.lines[:nets_start])
        chunks.append(special_header)
        chunks.extend(held)
        chunks.append("END SPECIALNETS\n")
    else:
        chunks.extend(design.lines[:special_start])
        chunks.append(special_header)
        chunks.extend(design.lines[special_start + 1:special_end])
        chunks.extend(held)
        chunks.extend(design.lines[special_end:nets_start])
    chunks.append(f"NETS {len(kept)} ;\n")
    chunks.extend(kept)
    chunks.extend(design.lines[nets_end:])
    if pins:
        chunks = list(with_pins("".join(chunks), pins, args.output))
    write_lines(args.output, chunks)
    print(f"Held {len(held)} nets as special wiring, {len(touched)} touched nets left to route, "
          f"{len(kept) - len(touched)} nets without wiring, {len(pins)} pieces of kept wiring above "
          f"{args.keep_above or 'the top'} to land on")
    return 0


def with_pins(text, pins, path):
    """DEF text with pin statements added to its PINS section."""
    match = re.search(r"^PINS (\d+) ;\n", text, re.M)
    end = text.find("\nEND PINS", match.end() if match else 0)
    if not match or end < 0:
        raise WiringError(f"{path}: no PINS section for the landings")
    count = int(match.group(1)) + len(pins)
    return [text[:match.start()], f"PINS {count} ;\n", text[match.end():end + 1], *pins, text[end + 1:]]


def command_splice(args):
    patched = Design(args.patched)
    routed = Design(args.routed)
    technology = Technology(args.tech_lef, patched) if args.keep_above else None
    touched = read_touched(args.touched)
    patched_nets = {net.name: net for net in patched.nets("NETS")}
    routed_nets = {net.name: net for net in routed.nets("NETS")}
    landings = landing_pins(routed, args.keep_above) if args.keep_above and args.landing_patches else {}
    replacements = {}
    for name in touched:
        if name not in patched_nets:
            raise WiringError(f"{name} is not in NETS of {args.patched}")
        if name not in routed_nets:
            raise WiringError(f"{name} is not in NETS of {args.routed}")
        target = patched_nets[name]
        source = routed_nets[name]
        routed_connections = [group for group in connections_of(source)
                              if not (group[0] == "PIN" and LANDING in group[1])]
        if connections_of(target) != routed_connections:
            raise WiringError(f"{name} connects other pins in {args.routed} than in {args.patched}")
        spans, _ = wiring_spans(source)
        if not spans and len(connections_of(source)) > 1:
            raise WiringError(f"{name} has no wiring in {args.routed}")
        wiring = "".join(source.text[start:end] for start, end in spans)
        if args.keep_above and target.parts()[2]:
            runs, elements, places, bridges, patches = kept_wiring(target, technology, args.keep_above)
            if args.landing_patches:
                pins = landings.get(name, [])
                runs += [run for _, patch, run in patches if any(inside(patch, pin) for pin in pins)]
                rule = target.attribute("NONDEFAULTRULE")
                rule = rule[0] if rule else None
                for box, group in landing_groups(places, bridges, technology, args.keep_above, rule, name):
                    if any(inside(box, pin) for pin in pins):
                        continue
                    found = area_patch(target, technology, args.keep_above, box, group, rule)
                    if found:
                        (x1, y1, x2, y2), (x, y) = found
                        runs.append(f"{args.keep_above} ( {x} {y} ) RECT ( {x1 - x} {y1 - y} {x2 - x} {y2 - y} )")
            for run in runs:
                wiring += ("\n      NEW " if wiring else " + ROUTED ") + run
        text, insert = without_wiring(target)
        replacements[target.first] = (target.last, text[:insert] + wiring + text[insert:])
    write_lines(args.output, replaced(patched.lines, replacements))
    print(f"Spliced the wiring of {len(replacements)} nets from {args.routed}")
    return 0


def landing_pins(design, split):
    """Boxes of the landing pins of each net in a DEF, on the split layer."""
    start, end = design.section("PINS")
    pins = {}
    for statement in "".join(design.lines[start + 1:end]).split(";"):
        words = statement.split()
        if len(words) < 2 or not words[1].startswith(LANDING):
            continue
        found = re.search(r"\+ NET (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                          r"\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\s*$", " ".join(words))
        if not found:
            raise WiringError(f"{design.path}: cannot parse the landing pin {words[1]}")
        net, layer = found.group(1), found.group(2)
        x1, y1, x2, y2, x, y = (int(value) for value in found.groups()[2:])
        if layer != split:
            raise WiringError(f"{design.path}: landing pin {words[1]} on {layer}, not on {split}")
        pins.setdefault(net, []).append((x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)))
    return pins


def layer_of(shape):
    if shape[0] == "rule":
        return "rule"
    if isinstance(shape[1], tuple):
        return f"after {shape[1][1]}"
    return shape[1]


def command_diff(args):
    touched = set(read_touched(args.touched))
    wirings = []
    for path in (args.start, args.final):
        design = Design(path)
        wiring = {}
        for section in ("SPECIALNETS", "NETS"):
            for net in design.nets(section):
                if net.name in wiring:
                    raise WiringError(f"{net.where()}: net defined twice")
                wiring[net.name] = (net.special, normal_wiring(net))
        wirings.append(wiring)
    start, final = wirings

    changed = []
    layers = Counter()
    empty = (False, Counter())
    for name in sorted(set(start) | set(final)):
        before_special, before = start.get(name, empty)
        after_special, after = final.get(name, empty)
        if before == after and (before_special == after_special or not before):
            continue
        removed = before - after
        added = after - before
        for shape, count in removed.items():
            layers[(layer_of(shape), "-")] += count
        for shape, count in added.items():
            layers[(layer_of(shape), "+")] += count
        kind = "special net" if before_special or after_special else "net"
        changed.append(name)
        print(f"CHANGED {kind} {name}: {sum(removed.values())} shapes removed, {sum(added.values())} added")
    misses = []
    for name in changed:
        if name not in touched:
            misses.append(f"MISS {name}: not touched, but its wiring changed")
    for name in sorted(touched - set(changed)):
        if name not in start and name not in final:
            misses.append(f"MISS {name}: touched, but in neither DEF")
        else:
            misses.append(f"MISS {name}: touched, but its wiring did not change")
    if layers:
        names = sorted({layer for layer, _ in layers}, key=layer_order)
        print("Changed shapes by layer or via: " + ", ".join(
            f"{layer} -{layers[(layer, '-')]} +{layers[(layer, '+')]}" for layer in names))
    for miss in misses:
        print(miss)
    if misses:
        print(f"WIRING FAIL: {len(misses)} misses, {len(changed)} nets with changed wiring, "
              f"{len(touched)} touched")
        return 1
    print(f"WIRING PASS: {len(changed)} nets rerouted, all touched")
    return 0


def layer_order(name):
    match = re.search(r"\d+", name)
    return (0 if METAL_LAYER.match(name) else 1, int(match.group()) if match else 0, name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("hold", help="move every untouched routed net to SPECIALNETS")
    hold.add_argument("patched")
    hold.add_argument("touched")
    hold.add_argument("output")
    hold.add_argument("--tech-lef", action="append", required=True,
                      help="technology LEF with the layer widths and vias (may be given again)")
    hold.add_argument("--keep-above", metavar="LAYER",
                      help="touched nets keep their wiring above LAYER, and land on it through block pins")
    hold.add_argument("--macro-lef", action="append", help="LEF of the macros, over which no landing is taken")
    hold.add_argument("--landing-patches", action="store_true",
                      help="hold the landing vias' upper pads, widen landing pins by the base's patches at them "
                           "and give landings without a pin the minimum area")
    hold.set_defaults(run=command_hold)

    splice = commands.add_parser("splice", help="take the touched nets' wiring from the routed DEF")
    splice.add_argument("patched")
    splice.add_argument("routed")
    splice.add_argument("touched")
    splice.add_argument("output")
    splice.add_argument("--keep-above", metavar="LAYER", help="as for hold: the touched nets' wiring above LAYER stays")
    splice.add_argument("--tech-lef", action="append", help="technology LEF, with --keep-above")
    splice.add_argument("--landing-patches", action="store_true",
                        help="as for hold: keep the base's patches inside landing pins, and the area patches")
    splice.set_defaults(run=command_splice)

    diff = commands.add_parser("diff", help="nets whose wiring differs, against the touched list")
    diff.add_argument("start")
    diff.add_argument("final")
    diff.add_argument("touched")
    diff.set_defaults(run=command_diff)

    drop = commands.add_parser("drop", help="remove the wiring of the listed nets")
    drop.add_argument("source")
    drop.add_argument("touched")
    drop.add_argument("output")
    drop.set_defaults(run=command_drop)

    args = parser.parse_args()
    try:
        return args.run(args)
    except (WiringError, OSError, ValueError, IndexError) as error:
        message = str(error)
    except Exception as error:
        if args.command != "diff":
            raise
        message = f"{type(error).__name__}: {error}"
    if args.command == "diff":
        print(f"WIRING FAIL: {message}")
    else:
        print(f"def_wiring {args.command}: {message}", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
