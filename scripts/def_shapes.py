# ============================================================================
# def_shapes.py  Mask shapes of a DEF, layer by layer
# ============================================================================

import re
from collections import Counter

from def_compare import DefError, components

BASE = "base layers"

# Shapes are kept in half database units, so that half widths and centred
# cut arrays stay integers.
SCALE = 2

ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NET_ROUTES     = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_OPTIONS    = {"USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
                  "FREQUENCY", "XTALK", "SHIELDNET", "PROPERTY", "NONDEFAULTRULE"}
SPECIAL_ROUTES  = {"ROUTED", "FIXED", "COVER"}
SPECIAL_OPTIONS = {"USE", "SOURCE", "WEIGHT", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP",
                   "FIXEDBUMP", "PROPERTY"}
PIN_OPTIONS    = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "USE"}

# Via signatures are shared by every DEF that one run reads, so that equal
# geometry under different via names compares equal.
signatures = {}
signature_names = {}


def rectangle(x1, y1, x2, y2):
    return ("rect", min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def turned(shape, orient):
    """Shape about its own origin in another orientation"""
    transform = ORIENTATIONS[orient]
    if shape[0] == "rect":
        x1, y1 = transform(shape[1], shape[2])
        x2, y2 = transform(shape[3], shape[4])
        return rectangle(x1, y1, x2, y2)
    if shape[0] == "polygon":
        return ("polygon",) + tuple(transform(x, y) for x, y in shape[1:])
    return shape


def shifted(shape, dx, dy):
    if shape[0] == "rect":
        return ("rect", shape[1] + dx, shape[2] + dy, shape[3] + dx, shape[4] + dy)
    if shape[0] == "polygon":
        return ("polygon",) + tuple((x + dx, y + dy) for x, y in shape[1:])
    return shape


def generated_via(layers, cut_size, spacing, enclosure, rows_columns=(1, 1), origin=(0, 0),
                  offset=(0, 0, 0, 0), pattern=None):
    """Layer to shapes of a via made from rule parameters, in half units"""
    bottom, cut, top = layers
    rows, columns = rows_columns
    width = columns * cut_size[0] + (columns - 1) * spacing[0]
    height = rows * cut_size[1] + (rows - 1) * spacing[1]
    origin_x, origin_y = SCALE * origin[0], SCALE * origin[1]

    cuts = []
    for row in range(rows):
        for column in range(columns):
            x = -width + SCALE * column * (cut_size[0] + spacing[0]) + origin_x
            y = -height + SCALE * row * (cut_size[1] + spacing[1]) + origin_y
            cuts.append(("rect", x, y, x + SCALE * cut_size[0], y + SCALE * cut_size[1]))
    if pattern:
        cuts.append(("pattern", pattern))

    shapes = {cut: cuts}
    for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
            (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
        dx = origin_x + SCALE * offset_x
        dy = origin_y + SCALE * offset_y
        shapes.setdefault(layer, []).append(
            ("rect", -width - SCALE * enclose_x + dx, -height - SCALE * enclose_y + dy,
             width + SCALE * enclose_x + dx, height + SCALE * enclose_y + dy))
    return shapes


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------

class Technology:
    """Layers, default widths and vias of the LEF files, in microns"""

    def __init__(self, paths):
        self.layers = []
        self.types = {}
        self.widths = {}
        self.vias = {}
        for path in paths:
            self.read(path)
        routing = [name for name in self.layers if self.types[name] == "ROUTING"]
        if not routing:
            raise DefError(f"{' '.join(paths)}: no routing layer")

        # Layers under the first metal (contact, poly) belong to the cells.
        first = self.layers.index(routing[0])
        self.mask_layers = [name for name in self.layers[first:] if self.types[name] in ("ROUTING", "CUT")]
        self.base_layers = set(self.layers[:first])

    def read(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        block, name, via_layer, via_rule = None, None, None, {}
        for number, line in enumerate(lines, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()

            if block is None:
                if keyword == "LAYER" and len(words) == 2:
                    block, name = "layer", words[1]
                    if name not in self.types:
                        self.layers.append(name)
                        self.types[name] = None
                elif keyword == "VIA" and len(words) >= 2:
                    block, name, via_layer, via_rule = "via", words[1], None, {}
                    self.vias[name] = {}
                elif keyword in ("MACRO", "VIARULE", "NONDEFAULTRULE", "SITE") and len(words) >= 2:
                    block, name = "skip", words[1]
                continue

            if keyword == "END" and words[1:2] == [name]:
                if block == "via" and via_rule:
                    self.vias[name] = {"rule": via_rule}
                block = None
            elif block == "layer" and keyword == "TYPE":
                self.types[name] = words[1]
            elif block == "layer" and keyword == "WIDTH" and len(words) == 3:
                self.widths[name] = float(words[1])
            elif block == "via" and keyword == "LAYER":
                via_layer = words[1]
                self.vias[name].setdefault(via_layer, [])
            elif block == "via" and keyword in ("RECT", "POLYGON"):
                arguments = words[3:-1] if words[1:2] == ["MASK"] else words[1:-1]
                try:
                    values = [float(word) for word in arguments]
                except ValueError:
                    values = []
                if via_layer is None or words[-1] != ";" or len(values) < 4 or len(values) % 2:
                    raise DefError(f"{path}:{number}: unparsed via shape '{line.strip()}'")
                self.vias[name][via_layer].append((keyword.lower(), values))
            elif block == "via" and keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING",
                                                "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET", "PATTERN"):
                via_rule[keyword] = words[1:-1]
        if block is not None:
            raise DefError(f"{path}: {block} {name} has no END")

    def via_shapes(self, name, scale):
        """Layer to shapes of a LEF via in half units: scale is database units per micron"""
        definition = self.vias[name]
        if "rule" in definition:
            rule = definition["rule"]
            units = lambda key, default: tuple(round(float(v) * scale) for v in rule[key]) if key in rule else default
            try:
                return generated_via(rule["LAYERS"], units("CUTSIZE", None), units("CUTSPACING", None),
                                     units("ENCLOSURE", None), tuple(int(v) for v in rule.get("ROWCOL", (1, 1))),
                                     units("ORIGIN", (0, 0)), units("OFFSET", (0, 0, 0, 0)),
                                     " ".join(rule.get("PATTERN", [])) or None)
            except (KeyError, TypeError, ValueError):
                raise DefError(f"LEF via {name}: incomplete via rule")
        shapes = {}
        for layer, items in definition.items():
            for kind, values in items:
                points = [round(SCALE * scale * value) for value in values]
                if kind == "rect":
                    shapes.setdefault(layer, []).append(rectangle(*points))
                else:
                    shapes.setdefault(layer, []).append(("polygon",) + tuple(zip(points[0::2], points[1::2])))
        return shapes


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

class DefShapes:
    """Counter of shapes for every mask layer of one DEF"""

    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        try:
            self.text = open(path).read()
        except OSError as error:
            raise DefError(f"{path}: {error.strerror}")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise DefError(f"{path}: no UNITS DISTANCE MICRONS")
        self.scale = int(units.group(1))
        self.layers = {BASE: Counter()}
        self.layers.update((name, Counter()) for name in technology.mask_layers)
        self.via_cache = {}

        self.rules = self.nondefault_rules()
        self.def_vias = {}
        self.read("VIAS", self.def_via, required=False)

        for name, (master, _, x, y, orient) in components(path).items():
            self.layers[BASE][("cell", master, x, y, orient)] += 1
        self.read("PINS", self.pin, required=False)
        self.read("SPECIALNETS", lambda words: self.net(words, special=True))
        self.read("NETS", lambda words: self.net(words, special=False))
        self.read("FILLS", self.fill, required=False)
        del self.text

    def read(self, name, reader, required=True):
        for statement in self.statements(name, required):
            words = statement.split()
            try:
                reader(words)
            except (IndexError, ValueError):
                self.fail(f"{name} statement '{' '.join(words[:6])} ...' ends early or holds a bad number")

    def fail(self, message):
        raise DefError(f"{self.path}: {message}")

    def statements(self, name, required=True):
        start = re.search(rf"^{name} (\d+) ;\n", self.text, re.M)
        if not start:
            if required:
                self.fail(f"no {name} section")
            return []
        end = self.text.find(f"\nEND {name}", start.end() - 1)
        if end < 0:
            self.fail(f"{name} section has no END")
        statements = [part for part in self.text[start.end():end].split(";") if part.strip()]
        if len(statements) != int(start.group(1)):
            self.fail(f"{len(statements)} {name} statements read of {start.group(1)}")
        return statements

    def nondefault_rules(self):
        """Rule name to layer widths in database units"""
        rules = {}
        for statement in self.statements("NONDEFAULTRULES", required=False):
            words = statement.split()
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            rules[words[1]] = widths
        return rules

    # ------------------------------------------------------------------------
    # Vias
    # ------------------------------------------------------------------------

    def def_via(self, words):
        if words[:1] != ["-"] or len(words) < 2:
            self.fail(f"unparsed via '{' '.join(words)}'")
        name, index, values, shapes = words[1], 2, {}, {}
        while index < len(words):
            if words[index] != "+":
                self.fail(f"unparsed token '{words[index]}' in via {name}")
            keyword = words[index + 1]
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            arguments = words[index + 2:end]
            if keyword in ("RECT", "POLYGON"):
                layer = arguments[0]
                numbers = [int(word) for word in arguments[1:] if word not in ("(", ")")]
                if arguments[1:2] == ["+"] or len(numbers) < 4:
                    self.fail(f"unparsed {keyword} in via {name}")
                points = [SCALE * number for number in numbers]
                if keyword == "RECT":
                    shapes.setdefault(layer, []).append(rectangle(*points))
                else:
                    shapes.setdefault(layer, []).append(("polygon",) + tuple(zip(points[0::2], points[1::2])))
            elif keyword in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                             "ORIGIN", "OFFSET", "PATTERN"):
                values[keyword] = arguments
            elif keyword != "MASK":
                self.fail(f"unparsed via option '+ {keyword}' in via {name}")
            index = end
        if values:
            try:
                number = lambda key, default: tuple(int(v) for v in values[key]) if key in values else default
                shapes = generated_via(values["LAYERS"], number("CUTSIZE", None), number("CUTSPACING", None),
                                       number("ENCLOSURE", None), number("ROWCOL", (1, 1)),
                                       number("ORIGIN", (0, 0)), number("OFFSET", (0, 0, 0, 0)),
                                       " ".join(values.get("PATTERN", [])) or None)
            except (KeyError, TypeError, ValueError):
                self.fail(f"incomplete rule parameters of via {name}")
        if not shapes:
            self.fail(f"via {name} has no shapes")
        self.def_vias[name] = shapes

    def via(self, name, orient="N"):
        """Layer to signature of a via, bottom and top metal first"""
        key = (name, orient)
        if key in self.via_cache:
            return self.via_cache[key]
        if name in self.def_vias:
            shapes = self.def_vias[name]
        elif name in self.technology.vias:
            shapes = self.technology.via_shapes(name, self.scale)
        else:
            self.fail(f"via {name} is defined neither in the DEF nor in the LEF")

        layers = {}
        for layer, items in shapes.items():
            self.check_layer(layer, f"via {name}")
            content = (layer, tuple(sorted(turned(shape, orient) for shape in items)))
            signature = signatures.setdefault(content, len(signatures))
            signature_names.setdefault(signature, name if orient == "N" else f"{name} {orient}")
            layers[layer] = signature
        metals = [layer for layer in layers if self.technology.types.get(layer) == "ROUTING"]
        if len(metals) != 2:
            self.fail(f"via {name} does not join two metal layers")
        self.via_cache[key] = (layers, metals)
        return layers, metals

    def place_via(self, name, orient, x, y):
        layers, metals = self.via(name, orient)
        for layer, signature in layers.items():
            self.add(layer, ("via", signature, x, y))
        return metals

    # ------------------------------------------------------------------------
    # Shapes
    # ------------------------------------------------------------------------

    def check_layer(self, layer, where):
        if layer not in self.technology.types:
            self.fail(f"layer {layer} of {where} is not in the LEF")

    def add(self, layer, shape):
        if layer in self.technology.base_layers:
            self.layers[BASE][(layer,) + shape] += 1
        elif layer in self.layers:
            self.layers[layer][shape] += 1
        else:
            self.fail(f"layer {layer} is neither a routing nor a cut layer")

    def wire(self, layer, width, start, end, default_extension, where):
        """Rectangle of one centre-line segment, in half units"""
        (x1, y1, extension1), (x2, y2, extension2) = start, end
        extension1 = default_extension if extension1 is None else SCALE * extension1
        extension2 = default_extension if extension2 is None else SCALE * extension2
        x1, y1, x2, y2 = SCALE * x1, SCALE * y1, SCALE * x2, SCALE * y2
        if (x1, y1) > (x2, y2):
            x1, y1, x2, y2 = x2, y2, x1, y1
            extension1, extension2 = extension2, extension1
        if y1 == y2:
            self.add(layer, ("rect", x1 - extension1, y1 - width, x2 + extension2, y2 + width))
        elif x1 == x2:
            self.add(layer, ("rect", x1 - width, y1 - extension1, x2 + width, y2 + extension2))
        else:
            self.fail(f"diagonal wire on {layer} in {where}")

    def point(self, words, index, previous, where):
        """Routing point ( x y [extension] ) with * for a repeated coordinate"""
        end = index + 1
        while end < len(words) and words[end] != ")":
            end += 1
        values = words[index + 1:end]
        if end == len(words) or len(values) not in (2, 3):
            self.fail(f"unparsed point '{' '.join(words[index:end + 1])}' in {where}")
        try:
            coordinates = []
            for axis, value in enumerate(values[:2]):
                if value == "*":
                    if previous is None:
                        self.fail(f"'*' without a previous point in {where}")
                    coordinates.append(previous[axis])
                else:
                    coordinates.append(int(value))
            extension = int(values[2]) if len(values) == 3 else None
        except ValueError:
            self.fail(f"unparsed point '{' '.join(words[index:end + 1])}' in {where}")
        return (coordinates[0], coordinates[1], extension), end + 1

    def route(self, words, index, special, rule, where):
        """Shapes of one wiring statement, up to the next net option"""
        layer, width, previous, default_extension = None, 0, None, 0

        def begin(at):
            nonlocal layer, width, previous, default_extension
            if at >= len(words):
                self.fail(f"wiring ends without a layer in {where}")
            layer, previous = words[at], None
            self.check_layer(layer, where)
            if special:
                try:
                    width = SCALE * int(words[at + 1]) // 2
                except (IndexError, ValueError):
                    self.fail(f"no width after {layer} in {where}")
                default_extension = 0
                return at + 2
            width = self.width(layer, rule, where)
            default_extension = width
            return at + 1

        index = begin(index)
        while index < len(words):
            word = words[index]
            if word == "NEW":
                index = begin(index + 1)
            elif word == "(":
                current, index = self.point(words, index, previous, where)
                if previous is not None:
                    self.wire(layer, width, previous, current, default_extension, where)
                previous = current
            elif word == "+":
                if special and words[index + 1:index + 2] in (["SHAPE"], ["MASK"]):
                    index += 3
                    continue
                if words[index + 1:index + 2] == ["STYLE"]:
                    self.fail(f"wire STYLE is not supported, in {where}")
                break
            elif word == "MASK" and not special:
                index += 2
            elif word == "TAPER" and not special:
                width = self.width(layer, None, where)
                default_extension = width
                index += 1
            elif word == "TAPERRULE" and not special:
                width = self.width(layer, words[index + 1], where)
                default_extension = width
                index += 2
            elif word == "RECT" and not special and previous is not None:
                try:
                    dx1, dy1, dx2, dy2 = (int(value) for value in words[index + 2:index + 6])
                except ValueError:
                    self.fail(f"unparsed RECT in {where}")
                if words[index + 1] != "(" or words[index + 6] != ")":
                    self.fail(f"unparsed RECT in {where}")
                x, y = previous[0], previous[1]
                self.add(layer, rectangle(SCALE * (x + dx1), SCALE * (y + dy1), SCALE * (x + dx2), SCALE * (y + dy2)))
                index += 7
            elif word == "VIRTUAL" and not special:
                previous, index = self.point(words, index + 1, previous, where)
            elif previous is not None and layer is not None and word not in ("TAPER", "TAPERRULE", "RECT", "VIRTUAL", "STYLE"):
                index, metals = self.route_via(words, index, previous, layer, where)
                layer = metals[1] if layer == metals[0] else metals[0]
                if not special:
                    width = self.width(layer, rule, where)
                    default_extension = width
            else:
                self.fail(f"unparsed token '{word}' in a wiring statement of {where}")
        return index

    def route_via(self, words, index, previous, layer, where):
        name = words[index]
        orient = "N"
        index += 1
        if index < len(words) and words[index] in ORIENTATIONS:
            orient = words[index]
            index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if words[index:index + 1] == ["DO"]:
            try:
                columns, rows = int(words[index + 1]), int(words[index + 3])
                step_x, step_y = int(words[index + 5]), int(words[index + 6])
            except (IndexError, ValueError):
                self.fail(f"unparsed via array of {name} in {where}")
            if words[index + 2] != "BY" or words[index + 4] != "STEP":
                self.fail(f"unparsed via array of {name} in {where}")
            index += 7
        if columns < 1 or rows < 1:
            self.fail(f"empty via array of {name} in {where}")
        for column in range(columns):
            for row in range(rows):
                x = SCALE * (previous[0] + column * step_x)
                y = SCALE * (previous[1] + row * step_y)
                metals = self.place_via(name, orient, x, y)
        if layer not in metals:
            self.fail(f"via {name} does not touch {layer} in {where}")
        return index, metals

    def width(self, layer, rule, where):
        """Half width of a wire in half units"""
        if rule is not None:
            if rule not in self.rules:
                self.fail(f"nondefault rule {rule} of {where} is not in the DEF")
            if layer in self.rules[rule]:
                return SCALE * self.rules[rule][layer] // 2
        if layer not in self.technology.widths:
            self.fail(f"layer {layer} has no default width in the LEF")
        return round(SCALE * self.scale * self.technology.widths[layer]) // 2

    # ------------------------------------------------------------------------
    # Sections
    # ------------------------------------------------------------------------

    def header(self, words, kind):
        """Index of the first net option after the name and connections"""
        if words[:1] != ["-"] or len(words) < 2:
            self.fail(f"unparsed {kind} '{' '.join(words[:8])}'")
        index = 2
        while index < len(words) and words[index] != "+":
            if words[index] == "(":
                while index < len(words) and words[index] != ")":
                    index += 1
                index += 1
            elif words[index] == "MUSTJOIN":
                index += 1
            else:
                self.fail(f"unparsed token '{words[index]}' in the connections of {kind} {words[1]}")
        return index

    def net(self, words, special):
        kind = "special net" if special else "net"
        index = self.header(words, kind)
        where = f"{kind} {words[1]}"
        rule = None
        if not special and "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
        routes = SPECIAL_ROUTES if special else NET_ROUTES
        options = SPECIAL_OPTIONS if special else NET_OPTIONS

        while index < len(words):
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if words[index] != "+":
                self.fail(f"unparsed token '{words[index]}' in {where}")
            elif keyword in routes:
                index = self.route(words, index + 2, special, rule, where)
            elif special and keyword == "SHIELD":
                index = self.route(words, index + 3, special, rule, where)
            elif special and keyword in ("RECT", "POLYGON", "VIA"):
                index = self.special_shape(words, index + 1, where)
            elif keyword in options:
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.fail(f"unparsed option '+ {keyword}' in {where}")

    def numbers_to_option(self, words, index, where):
        """Integers up to the next option, with the index after them"""
        values = []
        while index < len(words) and words[index] != "+":
            if words[index] not in ("(", ")"):
                try:
                    values.append(int(words[index]))
                except ValueError:
                    self.fail(f"unparsed token '{words[index]}' in {where}")
            index += 1
        return values, index

    def special_shape(self, words, index, where):
        keyword = words[index]
        if keyword == "VIA":
            name, index = words[index + 1], index + 2
            if words[index:index + 1] == ["+"] and words[index + 1:index + 2] == ["MASK"]:
                index += 3
            orient = "N"
            if index < len(words) and words[index] in ORIENTATIONS:
                orient, index = words[index], index + 1
            values, index = self.numbers_to_option(words, index, where)
            if not values or len(values) % 2:
                self.fail(f"unparsed VIA {name} in {where}")
            for x, y in zip(values[0::2], values[1::2]):
                self.place_via(name, orient, SCALE * x, SCALE * y)
            return index
        layer, index = words[index + 1], index + 2
        self.check_layer(layer, where)
        if words[index:index + 2] == ["+", "MASK"]:
            index += 3
        values, index = self.numbers_to_option(words, index, where)
        points = [SCALE * value for value in values]
        if keyword == "RECT" and len(points) == 4:
            self.add(layer, rectangle(*points))
        elif keyword == "POLYGON" and len(points) >= 6 and not len(points) % 2:
            self.add(layer, ("polygon",) + tuple(zip(points[0::2], points[1::2])))
        else:
            self.fail(f"unparsed {keyword} on {layer} in {where}")
        return index

    def pin(self, words):
        index = self.header(words, "pin")
        where = f"pin {words[1]}"
        pending = []
        while index < len(words):
            keyword = words[index + 1] if index + 1 < len(words) else ""
            if words[index] != "+":
                self.fail(f"unparsed token '{words[index]}' in {where}")
            elif keyword in ("LAYER", "POLYGON"):
                layer, index = words[index + 2], index + 3
                self.check_layer(layer, where)
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                values, index = self.numbers_to_option(words, index, where)
                points = [SCALE * value for value in values]
                if keyword == "LAYER" and len(points) == 4:
                    pending.append(("shape", layer, rectangle(*points)))
                elif keyword == "POLYGON" and len(points) >= 6 and not len(points) % 2:
                    pending.append(("shape", layer, ("polygon",) + tuple(zip(points[0::2], points[1::2]))))
                else:
                    self.fail(f"unparsed {keyword} in {where}")
            elif keyword == "VIA":
                name, index = words[index + 2], index + 3
                if words[index] == "MASK":
                    index += 2
                values, index = self.numbers_to_option(words, index, where)
                if len(values) != 2:
                    self.fail(f"unparsed VIA in {where}")
                pending.append(("via", name, (values[0], values[1])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                except (IndexError, ValueError):
                    self.fail(f"unparsed placement in {where}")
                if orient not in ORIENTATIONS:
                    self.fail(f"unparsed orientation '{orient}' in {where}")
                for kind, name, shape in pending:
                    if kind == "shape":
                        self.add(name, shifted(turned(shape, orient), SCALE * x, SCALE * y))
                    else:
                        dx, dy = ORIENTATIONS[orient](*shape)
                        self.place_via(name, orient, SCALE * (x + dx), SCALE * (y + dy))
                pending = []
                index += 7
            elif keyword == "PORT":
                pending = []
                index += 2
            elif keyword in PIN_OPTIONS or keyword.startswith("ANTENNA"):
                index += 2
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                self.fail(f"unparsed option '+ {keyword}' in {where}")

    def fill(self, words):
        if words[:2] == ["-", "VIA"]:
            name, index = words[2], 3
            while words[index] == "+":
                index += 3 if words[index + 1] == "MASK" else 2
            values, index = self.numbers_to_option(words, index, "fill via")
            if not values or len(values) % 2 or index != len(words):
                self.fail(f"unparsed fill via '{' '.join(words[:8])}'")
            for x, y in zip(values[0::2], values[1::2]):
                self.place_via(name, "N", SCALE * x, SCALE * y)
            return
        if words[:2] != ["-", "LAYER"]:
            self.fail(f"unparsed fill '{' '.join(words[:8])}'")
        layer, index = words[2], 3
        self.check_layer(layer, "fill")
        while index < len(words) and words[index] == "+":
            index += 3 if words[index + 1] == "MASK" else 2
        while index < len(words):
            keyword = words[index]
            end = index + 1
            while end < len(words) and words[end] not in ("RECT", "POLYGON"):
                end += 1
            values, _ = self.numbers_to_option(words[:end], index + 1, "fill")
            points = [SCALE * value for value in values]
            if keyword == "RECT" and len(points) == 4:
                self.add(layer, rectangle(*points))
            elif keyword == "POLYGON" and len(points) >= 6 and not len(points) % 2:
                self.add(layer, ("polygon",) + tuple(zip(points[0::2], points[1::2])))
            else:
                self.fail(f"unparsed fill shape '{keyword}' on {layer}")
            index = end


def describe(shape, scale):
    """Readable form of a shape key, in microns"""
    unit = lambda value: f"{value / (SCALE * scale):.3f}"
    if shape[0] == "cell":
        _, master, x, y, orient = shape
        if x is None:
            return f"{master} unplaced"
        return f"{master} at ( {x / scale:.3f} {y / scale:.3f} ) {orient}"
    prefix = ""
    if shape[0] not in ("rect", "polygon", "via"):
        prefix, shape = f"{shape[0]} ", shape[1:]
    if shape[0] == "rect":
        return f"{prefix}rect ( {unit(shape[1])} {unit(shape[2])} ) ( {unit(shape[3])} {unit(shape[4])} )"
    if shape[0] == "via":
        return f"{prefix}via {signature_names[shape[1]]} at ( {unit(shape[2])} {unit(shape[3])} )"
    return f"{prefix}polygon " + " ".join(f"( {unit(x)} {unit(y)} )" for x, y in shape[1:])
