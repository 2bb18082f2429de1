"""LEF and DEF readers and a KLayout view, shared by the layout pictures."""

import dataclasses

import klayout.db as kdb
import klayout.lay as klay


@dataclasses.dataclass
class Macro:
    width: float
    height: float
    directions: dict = dataclasses.field(default_factory=dict)
    # pin name to a list of (layer, x0, y0, x1, y1) in um
    shapes: dict = dataclasses.field(default_factory=dict)


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = macros.setdefault(words[1], Macro(0.0, 0.0))
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None:
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    macro.shapes[pin] = []
                elif key == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif key == "LAYER" and pin is not None:
                    layer = words[1]
                elif key == "RECT" and pin is not None:
                    macro.shapes[pin].append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif key == "OBS":
                    pin = None
    return macros


def read_layer_directions(paths):
    """Preferred direction of every routing layer of the technology LEF."""
    directions = {}
    for path in paths:
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    break
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["DIRECTION"] and layer:
                    directions[layer] = words[1]
    return directions


@dataclasses.dataclass
class Component:
    name: str
    master: str
    x: float
    y: float
    orient: str


@dataclasses.dataclass
class Via:
    # (layer, x0, y0, x1, y1) about the via's origin, in um
    shapes: list

    def boxes(self, x, y):
        return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in self.shapes]


@dataclasses.dataclass
class Design:
    dbu: int = 1000
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    components: list = dataclasses.field(default_factory=list)
    # net name to a list of (instance, pin); a port is ("PIN", name)
    nets: dict = dataclasses.field(default_factory=dict)
    vias: dict = dataclasses.field(default_factory=dict)
    # (net, layer, shape, x0, y0, x1, y1) for wires, (net, via, shape, x, y) for vias, in um
    special_wires: list = dataclasses.field(default_factory=list)
    special_vias: list = dataclasses.field(default_factory=list)


def _statements(lines, end):
    """DEF statements of one section, each as its list of words."""
    words = []
    for line in lines:
        if line.startswith(end):
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []


def _read_components(design, lines):
    for words in _statements(lines, "END COMPONENTS"):
        if words[0] != "-":
            continue
        for place in ("PLACED", "FIXED"):
            if place in words:
                at = words.index(place)
                design.components.append(Component(
                    words[1], words[2], int(words[at + 2]) / design.dbu, int(words[at + 3]) / design.dbu,
                    words[at + 5]))
                break


def _read_nets(design, lines):
    for words in _statements(lines, "END NETS"):
        if words[0] != "-":
            continue
        pins = []
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            pins.append((words[position + 1], words[position + 2]))
            position += 4
        design.nets[words[1]] = pins


def _read_vias(design, lines):
    """Vias given by a via rule (cut array and enclosures, centred) or by rectangles."""
    for words in _statements(lines, "END VIAS"):
        if words[0] != "-":
            continue
        shapes = []
        position = {words[i]: i + 1 for i in range(1, len(words)) if words[i - 1] == "+"}

        def numbers(key, count):
            return [int(words[position[key] + i]) / design.dbu for i in range(count)]

        if "VIARULE" in position:
            cut, spacing, enclosure = numbers("CUTSIZE", 2), numbers("CUTSPACING", 2), numbers("ENCLOSURE", 4)
            rows, columns = (int(words[position["ROWCOL"] + i]) for i in range(2)) if "ROWCOL" in position else (1, 1)
            width = columns * cut[0] + (columns - 1) * spacing[0]
            height = rows * cut[1] + (rows - 1) * spacing[1]
            bottom, metal_cut, top = words[position["LAYERS"]:position["LAYERS"] + 3]
            for layer, (dx, dy) in ((bottom, (width / 2 + enclosure[0], height / 2 + enclosure[1])),
                                    (metal_cut, (width / 2, height / 2)),
                                    (top, (width / 2 + enclosure[2], height / 2 + enclosure[3]))):
                shapes.append((layer, -dx, -dy, dx, dy))
        for index, word in enumerate(words):
            if word == "RECT" and words[index - 1] == "+":
                x0, y0, x1, y1 = (int(words[index + i]) / design.dbu for i in (3, 4, 7, 8))
                shapes.append((words[index + 1], x0, y0, x1, y1))
        design.vias[words[1]] = Via(shapes)


def _read_special_nets(design, lines):
    for words in _statements(lines, "END SPECIALNETS"):
        if words[0] != "-":
            continue
        net = words[1]
        position = 2
        while position < len(words):
            if words[position] not in ("ROUTED", "NEW"):
                position += 1
                continue
            layer, half = words[position + 1], int(words[position + 2]) / design.dbu / 2
            position += 3
            shape = ""
            if words[position:position + 2] == ["+", "SHAPE"]:
                shape = words[position + 2]
                position += 3
            points = []
            while position < len(words) and words[position] == "(":
                x, y = words[position + 1], words[position + 2]
                last = points[-1] if points else (None, None)
                points.append((int(x) / design.dbu if x != "*" else last[0],
                               int(y) / design.dbu if y != "*" else last[1]))
                position += 4
            if position < len(words) and words[position] in design.vias:
                design.special_vias.append((net, words[position], shape, *points[0]))
                position += 1
            elif len(points) == 2:
                (x0, y0), (x1, y1) = sorted(points)
                if y0 == y1:
                    design.special_wires.append((net, layer, shape, x0, y0 - half, x1, y1 + half))
                else:
                    design.special_wires.append((net, layer, shape, x0 - half, y0, x1 + half, y1))


def read_def(path, sections=("COMPONENTS",)):
    """Reads the named sections of a DEF written by OpenROAD."""
    design = Design()
    readers = {"COMPONENTS": _read_components, "NETS": _read_nets, "VIAS": _read_vias,
               "SPECIALNETS": _read_special_nets}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                design.die = tuple(int(words[i]) / design.dbu for i in (2, 3, 6, 7))
            elif words[0] in readers and words[0] in sections:
                readers[words[0]](design, lines)
    return design


def placed_box(component, macro):
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = macro.height, macro.width
    else:
        width, height = macro.width, macro.height
    return component.x, component.y, component.x + width, component.y + height


def placed_shape(component, macro, x0, y0, x1, y1):
    """A rectangle of a master in the die, for the orientations N, S, FN and FS."""
    if component.orient in ("S", "FN"):
        x0, x1 = macro.width - x1, macro.width - x0
    if component.orient in ("S", "FS"):
        y0, y1 = macro.height - y1, macro.height - y0
    return component.x + x0, component.y + y0, component.x + x1, component.y + y1


class Picture:
    """Boxes and labels in um, drawn by a KLayout view into a PNG of a given width in pixels."""

    def __init__(self, window, width, oversampling=1):
        self.oversampling = oversampling
        self.window = window
        self.width = width
        self.pixel = (window[2] - window[0]) / width
        self.layout = kdb.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.label_layer = self.layout.layer(1000, 0)
        self.plate_layer = self.layout.layer(1001, 0)

    def style(self, colour, frame=None, pattern=0, frame_width=1):
        """A drawing layer; later layers are drawn over earlier ones."""
        layer = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((layer, colour, colour if frame is None else frame, pattern, frame_width))
        return layer

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(kdb.DBox(x0, y0, x1, y1))

    def label(self, x, y, text, align="left", plate=False):
        """Text in the view's own font, about 8 by 12 pixels a character; a plate is a white box behind it."""
        horizontal = {"left": kdb.HAlign.HAlignLeft, "centre": kdb.HAlign.HAlignCenter,
                      "right": kdb.HAlign.HAlignRight}[align]
        shape = kdb.DText(text, kdb.DTrans(x, y))
        shape.halign = horizontal
        shape.valign = kdb.VAlign.VAlignCenter
        self.top.shapes(self.label_layer).insert(shape)
        if plate:
            width = (8 * len(text) + 6) * self.pixel
            left = {"left": x - 3 * self.pixel, "centre": x - width / 2, "right": x - width + 3 * self.pixel}[align]
            self.box(self.plate_layer, left, y - 7 * self.pixel, left + width, y + 7 * self.pixel)

    def legend(self, entries, x, y, columns, column_width, row_height=16):
        """Swatches with their text, row by row from (x, y) down, spacing in pixels."""
        swatch = 10 * self.pixel
        for index, (layer, text) in enumerate(entries):
            left = x + (index % columns) * column_width * self.pixel
            middle = y - (index // columns) * row_height * self.pixel
            self.box(layer, left, middle - swatch / 2, left + swatch, middle + swatch / 2)
            self.label(left + swatch + 5 * self.pixel, middle, text)
        return y - ((len(entries) + columns - 1) // columns) * row_height * self.pixel

    def save(self, path):
        view = klay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                            ("text-color", "#000000"), ("default-font-size", "0"), ("apply-text-trans", "false")):
            view.set_config(name, value)
        view.show_layout(self.layout, False)
        view.max_hier()
        # the label layer gets a white frame, so that no origin mark shows
        on_top = [(self.plate_layer, 0xffffff, 0x000000, 0, 1), (self.label_layer, 0xffffff, 0xffffff, 0, 1)]
        for layer, fill, frame, pattern, frame_width in self.styles + on_top:
            properties = klay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            properties.source_layer = info.layer
            properties.source_datatype = info.datatype
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = frame_width
            view.insert_layer(view.end_layers(), properties)
        height = round((self.window[3] - self.window[1]) / self.pixel)
        view.save_image_with_options(path, self.width, height, 0, self.oversampling, 0, kdb.DBox(*self.window), False)
