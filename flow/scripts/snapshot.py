# Layout pictures of a level

import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile

# Hold numpy's BLAS pool to one thread, since the flow's jobs share the
# machine and the raster work gains nothing from more
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

try:
    import pya as db
    lay = db
except ImportError:
    import klayout.db as db
    import klayout.lay as lay

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

# Advance of the stroke font per character, in text heights
GLYPH_WIDTHS = {
    "i": 0.47, "j": 0.47, "l": 0.47, "I": 0.47, "t": 0.56, ".": 0.56, ",": 0.56,
    "f": 0.7, "r": 0.7, "(": 0.7, ")": 0.7, "[": 0.7, "]": 0.7, "v": 0.8, "y": 0.8,
    "*": 0.8, " ": 0.8, "s": 0.85, "J": 0.85, "L": 0.85, "T": 0.85, "c": 0.89, "e": 0.89,
    "x": 0.89, "z": 0.89, "F": 0.89, "k": 0.94, "o": 0.94, "E": 0.94, "Y": 0.94,
    "w": 1.18, "M": 1.18, "W": 1.28, "m": 1.51, "-": 1.28, "/": 1.13,
}

# Colours on a white ground
INK = "#1e1e1e"
DIE_EDGE = "#303030"
CELL_TINT = (0x47, 0x5d, 0x75)
SRAM_FILL = (0xe8, 0xd5, 0x9e)
SRAM_EDGE = "#8a6a1c"
PARTITION_FILL = (0xdc, 0xe6, 0xf0)
PARTITION_EDGE = "#2c4a6e"
NOTCH_FILL = (0xf2, 0xf2, 0xf2)
NOTCH_HATCH = (0xb8, 0xb8, 0xb8)
PIN_IN = "#1f6fb2"
PIN_OUT = "#d2591a"
PIN_OTHER = "#555555"
SIGNAL_COLOURS = {
    "M1": (0xa0, 0xa0, 0xa0),
    "M2": (0x6f, 0xb5, 0xb5),
    "M3": (0xa8, 0xb8, 0x50),
    "M4": (0x36, 0x72, 0xc0),
    "M5": (0x3f, 0x96, 0x4c),
    "M6": (0x98, 0x5a, 0xb8),
    "M7": (0xd0, 0x80, 0x30),
}
POWER_COLOURS = {
    "M4": (0x80, 0x80, 0x80),
    "M5": (0x80, 0x80, 0x80),
    "M6": (0x60, 0x60, 0x60),
    "M7": (0x8c, 0x78, 0x5a),
    "M8": (0xb0, 0x60, 0x50),
    "M9": (0x50, 0x68, 0x98),
}
POWER_ALPHA = {"M4": 0.3, "M5": 0.3, "M6": 0.3, "M7": 0.25, "M8": 0.22, "M9": 0.22}


def hex_colour(rgb):
    return "#%02x%02x%02x" % tuple(rgb)


def colour_int(text):
    return int(text.lstrip("#"), 16)


# Source formats

def export_odb(odb_path, directory, openroad):
    script = os.path.join(directory, "export.py")
    with open(script, "w") as handle:
        handle.write(
            "import sys, odb\n"
            "database = odb.dbDatabase.create()\n"
            "odb.read_db(database, sys.argv[1])\n"
            "odb.write_tech_lef(database.getTech(), sys.argv[2] + '/tech.lef')\n"
            "for index, library in enumerate(database.getLibs()):\n"
            "    odb.write_lef(library, sys.argv[2] + '/lib%d.lef' % index)\n"
            "odb.write_def(database.getChip().getBlock(), sys.argv[2] + '/layout.def')\n")
    print(f"snapshot: exporting {odb_path} with {openroad}", flush=True)
    result = subprocess.run([openroad, "-python", "-exit", script, odb_path, directory],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    def_path = os.path.join(directory, "layout.def")
    if result.returncode != 0 or not os.path.exists(def_path):
        sys.stdout.write(result.stdout)
        raise SystemExit(f"snapshot: export of {odb_path} failed")
    lefs = [os.path.join(directory, "tech.lef")] + sorted(glob.glob(os.path.join(directory, "lib*.lef")))
    return def_path, lefs


def default_lefs(def_path):
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "fakeram_*.lef")))

    # Add the abstracts of the other levels, found beside their own results
    with open(def_path) as handle:
        design = next((line.split()[1] for line in handle if line.startswith("DESIGN ")), "")
    results = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(def_path))))
    for level_lef in sorted(glob.glob(os.path.join(results, "*", "base", "*.lef"))):
        level = os.path.basename(os.path.dirname(os.path.dirname(level_lef)))
        if os.path.basename(level_lef) == level + ".lef" and level != design:
            lefs.append(level_lef)
    return lefs


def read_def(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_labels = False
    config.produce_pins = False
    config.produce_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.routing_datatype = 0
    config.special_routing_datatype = 1
    config.special_routing_suffix = ".POWER"
    config.instance_property_name = "name"
    layout = db.Layout()
    print(f"snapshot: reading {def_path}", flush=True)
    layout.read(def_path, options)
    return layout


def read_def_pins(def_path):
    pins = []
    units = 1000.0
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("PINS"):
                break
        text = []
        for line in handle:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for statement in "".join(text).split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not name or not place:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        pins.append({
            "name": name.group(1),
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)) / units,
            "y": int(place.group(2)) / units,
        })
    return pins


def gds_layer_map():
    # Take the stream layer numbers from the platform's technology file
    technology = os.path.join(PLATFORM, "KLayout", "asap7.lyt")
    with open(technology) as handle:
        text = handle.read()
    mapping = {}
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", text):
        mapping[name] = (int(layer), int(datatype))
    if "M9" not in mapping:
        raise SystemExit(f"snapshot: no metal layer map in {technology}")
    return mapping


def lef_size(macro):
    # Stream data may carry an SRAM as an empty cell, so take its size from the LEF
    for path in sorted(glob.glob(os.path.join(PLATFORM, "lef", "*.lef"))):
        with open(path) as handle:
            text = handle.read()
        found = re.search(r"MACRO\s+%s\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(macro), text, re.S)
        if found:
            return db.DBox(0, 0, float(found.group(1)), float(found.group(2)))
    raise SystemExit(f"snapshot: no size for the empty cell {macro}")


def read_gds(gds_path):
    layout = db.Layout()
    print(f"snapshot: reading {gds_path}", flush=True)
    layout.read(gds_path)
    return layout


def read_gds_pins(layout):
    # Stream data names its pins by labels and gives no direction
    mapping = gds_layer_map()
    top = layout.top_cell()
    pins = {}
    for name, (layer, datatype) in mapping.items():
        if not name.endswith((".PIN", ".LABEL")):
            continue
        index = layout.find_layer(layer, datatype)
        if index is None or index < 0:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            power = shape.text_string in ("VDD", "VSS")
            pins[shape.text_string] = {
                "name": shape.text_string,
                "direction": "UNKNOWN",
                "use": "POWER" if power else "SIGNAL",
                "x": shape.text_pos.x * layout.dbu,
                "y": shape.text_pos.y * layout.dbu,
            }
    return list(pins.values())


# Design contents

class Design:
    pass


def classify(cell_name):
    if cell_name.startswith("fakeram"):
        return "sram"
    if "_ASAP7_" in cell_name:
        if cell_name.startswith(PHYSICAL_ONLY):
            return "physical"
        return "cell"
    if cell_name.startswith(("VIA", "via", "$$")) or "VIA" in cell_name.upper():
        return "via"
    return "block"


def gather(layout, source_kind, pins):
    design = Design()
    top = layout.top_cell()
    dbu = layout.dbu
    design.dbu = dbu
    design.name = top.name
    design.pins = pins

    # Find the outline
    outline = db.Region()
    outline_index = None
    for index in layout.layer_indexes():
        if layout.get_info(index).name == "OUTLINE":
            outline_index = index
    if outline_index is not None:
        outline = db.Region(top.shapes(outline_index))
    else:
        mapping = gds_layer_map()
        for key in ("DIEAREA", "BOUNDARY"):
            layer, datatype = mapping.get(key, (-1, -1))
            index = layout.find_layer(layer, datatype)
            if index is not None and index >= 0 and not top.shapes(index).is_empty():
                outline = db.Region(top.shapes(index))
                break
    if outline.is_empty():
        outline = db.Region(top.bbox())
    design.outline = outline.merged()
    design.box = design.outline.bbox()

    # Sort instances by their masters
    design.cells = db.Region()
    design.srams = []
    design.blocks = []
    for cell in layout.each_cell():
        kind = classify(cell.name)
        if cell.cell_index() == top.cell_index() or kind in ("via", "physical", "cell"):
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() != top.cell_index():
                continue
            instance = parent.child_inst()
            name = instance.property("name") if source_kind == "def" else None
            bbox = instance.bbox()
            if bbox.empty():
                bbox = (instance.dcplx_trans * lef_size(cell.name)).to_itype(dbu)
            entry = (bbox, name or cell.name, cell.name)
            if kind == "sram":
                design.srams.append(entry)
            else:
                design.blocks.append(entry)

    # Collect standard cell areas
    if outline_index is not None:
        iterator = top.begin_shapes_rec(outline_index)
        iterator.min_depth = 1
        iterator.max_depth = 1
        iterator.unselect_all_cells()
        iterator.select_cells("*_ASAP7_*")
        for prefix in PHYSICAL_ONLY:
            iterator.unselect_cells(prefix + "*")
        design.cells = db.Region(iterator)
    else:
        boxes = db.Region()
        for cell in layout.each_cell():
            if classify(cell.name) != "cell":
                continue
            for parent in cell.each_parent_inst():
                if parent.parent_cell_index() == top.cell_index():
                    boxes.insert(parent.child_inst().bbox())
        design.cells = boxes

    # Collect routing by layer
    design.signal = {}
    design.power = {}
    if source_kind == "def":
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            base = info.name.split(".")[0]
            if base not in METALS:
                continue
            region = db.Region(top.shapes(index))
            if region.is_empty():
                continue
            if info.datatype == 1:
                design.power[base] = region
            else:
                design.signal[base] = region
    else:
        # Stream data has no net types. Shapes at least 0.1 um wide count as
        # power, and so do rails on M1 and M2 that span much of the die.
        mapping = gds_layer_map()
        for metal in METALS:
            layer, datatype = mapping[metal]
            index = layout.find_layer(layer, datatype)
            if index is None or index < 0:
                continue
            region = db.Region(top.shapes(index))
            region.merged_semantics = False
            if region.is_empty():
                continue
            if metal in ("M1", "M2"):
                power = region.with_bbox_width(int(0.4 * design.box.width()), None, False)
            else:
                power = region.with_bbox_min(int(0.1 / dbu), None, False)
            design.power[metal] = power
            design.signal[metal] = region - power
    return design


# Raster work

class Raster:
    def __init__(self, box, pitch):
        self.pitch = pitch
        self.origin = box.p1
        self.nx = int((box.width() + pitch - 1) // pitch)
        self.ny = int((box.height() + pitch - 1) // pitch)
        self.rgb = numpy.ones((self.ny, self.nx, 3))

    def coverage(self, region):
        if region.is_empty():
            return numpy.zeros((self.ny, self.nx))
        step = db.Vector(self.pitch, self.pitch)
        areas = region.rasterize(self.origin, step, step, self.nx, self.ny)
        return numpy.array(areas, dtype=float) / float(self.pitch * self.pitch)

    def paint(self, alpha, rgb):
        alpha = numpy.clip(alpha, 0.0, 1.0)[:, :, None]
        colour = numpy.array(rgb, dtype=float)[None, None, :] / 255.0
        self.rgb = self.rgb * (1.0 - alpha) + colour * alpha

    def image(self, dbu):
        red, green, blue = (self.rgb[:, :, channel].ravel() * 255.0 for channel in range(3))
        size = self.pitch * dbu
        trans = db.DCplxTrans(size, 0, False, db.DVector(self.origin.x * dbu, self.origin.y * dbu))
        picture = lay.Image(self.nx, self.ny, trans, list(red), list(green), list(blue))
        picture.min_value = 0.0
        picture.max_value = 255.0
        return picture


def smooth(values, radius):
    if radius < 1:
        return values
    padded = numpy.pad(values, radius, mode="edge")
    total = padded.cumsum(axis=0).cumsum(axis=1)
    total = numpy.pad(total, ((1, 0), (1, 0)))
    size = 2 * radius + 1
    window = (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size])
    return window / float(size * size)


def hatch(raster, spacing, width):
    rows, columns = numpy.indices((raster.ny, raster.nx))
    return ((rows + columns) % spacing) < width


# Overlay drawing

class Overlay:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.half_pixel = 1
        self.anchors = []

    def layer(self, name, fill=None, frame=None, width=1, pattern=0):
        index = self.layout.layer(db.LayerInfo(len(self.styles) + 1, 0, name))
        self.styles.append((index, name, fill, frame, width, pattern))
        return self.top.shapes(index)

    def measure(self, string, position, height, align="centre", upright=True):
        size = height / self.layout.dbu
        width = sum(GLYPH_WIDTHS.get(character, 0.99) for character in string) * size
        x = position[0] / self.layout.dbu
        y = position[1] / self.layout.dbu
        if not upright:
            return db.Box(int(x - 0.7 * size), int(y - width / 2), int(x + 0.7 * size), int(y + width / 2))
        left = {"centre": x - width / 2, "left": x, "right": x - width}[align]
        return db.Box(int(left), int(y - 0.7 * size), int(left + width), int(y + 0.7 * size))

    def text(self, shapes, plate, string, position, height, align="centre", upright=True):
        # Lead with a space, so that the dot at the text's origin sits clear
        # of the glyphs, where the mask layer hides it
        size = int(height / self.layout.dbu)
        width = int(sum(GLYPH_WIDTHS.get(character, 0.99) for character in string) * size)
        lead = int(GLYPH_WIDTHS[" "] * size)
        x = int(position[0] / self.layout.dbu)
        y = int(position[1] / self.layout.dbu)
        centre_x = {"centre": x, "left": x + width // 2, "right": x - width // 2}[align]
        place = db.Trans(0 if upright else 1, False, db.Vector(centre_x, y))
        # Glyphs reach from 0.92 of the size below the origin to 0.41 above,
        # so the origin is raised to centre them
        raise_by = int(0.25 * size)
        anchor = place * db.Point(-width // 2 - lead, raise_by)

        # Strike each string four times half a pixel apart to thicken the
        # stroke font, which is otherwise one pixel wide
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            shift = db.Trans(db.Vector(dx * self.half_pixel, dy * self.half_pixel))
            text = db.Text(" " + string, shift * place * db.Trans(db.Vector(-width // 2 - lead, raise_by)))
            text.size = size
            text.font = 2
            text.halign = db.HAlign.HAlignLeft
            text.valign = db.VAlign.VAlignCenter
            shapes.insert(text)
        self.anchors.append(anchor)
        if plate is not None:
            pad = lead + 3 * self.half_pixel
            plate.insert(place * db.Box(-width // 2 - pad, -int(0.85 * size), width // 2 + pad, int(0.85 * size)))
        return self.measure(string, position, height, align, upright)


def pin_side(pin, outline):
    best = None
    for polygon in outline.each():
        for edge in polygon.each_edge():
            x1, y1, x2, y2 = edge.p1.x, edge.p1.y, edge.p2.x, edge.p2.y
            length = float(max(abs(x2 - x1), abs(y2 - y1)))
            t = ((pin["x"] - x1) * (x2 - x1) + (pin["y"] - y1) * (y2 - y1)) / (length * length)
            t = min(1.0, max(0.0, t))
            distance = abs(pin["x"] - (x1 + t * (x2 - x1))) + abs(pin["y"] - (y1 + t * (y2 - y1)))
            if best is None or distance < best[0]:
                best = (distance, (x2 - x1) / length, (y2 - y1) / length)
    # Polygon hulls run clockwise, so the outward normal is to the left
    return db.DVector(-best[2], best[1])


def bus_group(name):
    return name.split("_")[0] if "_" in name else re.sub(r"\[.*", "", name)


def nice_length(span):
    for length in (1, 2, 5, 10, 20, 25, 50, 100, 200, 500, 1000):
        if length >= span:
            return length
    return 1000


def overlaps(bounds, placed):
    return any(bounds.overlaps(other) for other in placed)


def draw(design, view_kind, out_path, width, caption, layers):
    # Refuse a picture that would show nothing of its kind
    if view_kind == "place" and design.cells.is_empty():
        raise SystemExit(f"snapshot: no placed standard cells in {design.name}, so no placement picture")
    if view_kind == "route" and not any(metal in design.signal for metal in layers):
        raise SystemExit(f"snapshot: no signal routing on {' '.join(layers)} in {design.name}, "
                         "so no routing picture")

    dbu = design.dbu
    box = design.box
    die_width = box.width() * dbu
    die_height = box.height() * dbu

    # Find the edge of each signal pin
    outline = design.outline
    pins = []
    for pin in design.pins:
        if pin["use"] not in ("POWER", "GROUND"):
            pins.append((pin, pin_side({"x": pin["x"] / dbu, "y": pin["y"] / dbu}, outline)))

    # Leave room for ticks and names on the outer edges that carry pins
    margins = {}
    for side, normal, edge, position in (("west", (-1, 0), box.left, "x"), ("east", (1, 0), box.right, "x"),
                                         ("south", (0, -1), box.bottom, "y"), ("north", (0, 1), box.top, "y")):
        used = any((round(normal_vector.x), round(normal_vector.y)) == normal
                   and abs(pin[position] / dbu - edge) < 1.0 / dbu for pin, normal_vector in pins)
        margins[side] = 84 if used else 28

    # Scale the die to the picture, holding a tall one to 1.4 times the width given
    scale = min((width - margins["west"] - margins["east"]) / die_width,
                (1.4 * width - margins["south"] - margins["north"]) / die_height)
    width = int(die_width * scale + margins["west"] + margins["east"])
    um = 1.0 / scale
    text_px = max(12.0, min(17.0, width / 70.0))
    pitch = max(1, int(round(um / dbu)))
    raster = Raster(box, pitch)
    notch = db.Region(box) - outline
    blocks = db.Region([entry[0] for entry in design.blocks])
    srams = db.Region([entry[0] for entry in design.srams])
    density = smooth(raster.coverage(design.cells), max(2, int(round(1.5 / um))))
    density = numpy.clip(density / 0.9, 0, 1) ** 0.6
    legend = []

    # Paint the fills
    notch_cover = raster.coverage(notch)
    raster.paint(notch_cover, NOTCH_FILL)
    raster.paint(notch_cover * hatch(raster, 10, 2), NOTCH_HATCH)
    if view_kind == "place":
        raster.paint(raster.coverage(blocks), PARTITION_FILL)
        raster.paint(raster.coverage(srams), SRAM_FILL)
        raster.paint(density * 0.85, CELL_TINT)
        legend.append(("fill", CELL_TINT, None, "standard cells (density)"))
    else:
        raster.paint(raster.coverage(blocks) * 0.6, PARTITION_FILL)
        raster.paint(raster.coverage(srams) * 0.7, SRAM_FILL)
        raster.paint(density * 0.1, CELL_TINT)

        # Lay the power grid under the signal routing
        # The grid is drawn below the signal layers, whatever its own layer,
        # so that a light mesh stays behind the buses. Rails below M4 follow
        # the rows and are left out.
        shown = [metal for metal in METALS if metal in layers]
        for metal in shown:
            if metal in design.power and metal in POWER_COLOURS:
                cover = raster.coverage(design.power[metal])
                raster.paint(numpy.clip(cover / 0.7, 0, 1) * POWER_ALPHA[metal], POWER_COLOURS[metal])
                legend.append(("fill", POWER_COLOURS[metal], None, metal + " power"))
        for metal in shown:
            if metal in design.signal and metal in SIGNAL_COLOURS:
                cover = raster.coverage(design.signal[metal])
                raster.paint(numpy.clip(cover / 0.45, 0, 1) * 0.6, SIGNAL_COLOURS[metal])
                legend.append(("fill", SIGNAL_COLOURS[metal], None, metal))
    if design.srams:
        legend.append(("box", SRAM_FILL, SRAM_EDGE, "SRAM (%s)" % design.srams[0][2]))
    if design.blocks:
        legend.append(("box", PARTITION_FILL, PARTITION_EDGE, "partition"))

    # Wrap the legend at the die's right edge
    overlay = Overlay(dbu)
    overlay.half_pixel = max(1, int(0.5 * um / dbu))
    directions = set(pin["direction"] for pin in design.pins if pin["use"] not in ("POWER", "GROUND"))
    entries = [("fill", PIN_IN, None, "input pin")] if directions - {"OUTPUT", "UNKNOWN"} else []
    if "OUTPUT" in directions:
        entries.append(("fill", PIN_OUT, None, "output pin"))
    if "UNKNOWN" in directions:
        entries.append(("fill", PIN_OTHER, None, "pin"))
    entries += legend
    swatch = 13 * um
    legend_text = text_px * 0.8 * um
    line_pitch = 1.7 * text_px * um
    rows = [[]]
    x = box.left * dbu
    for entry in entries:
        needed = swatch + legend_text + overlay.measure(entry[3], (0, 0), legend_text, "left").width() * dbu
        if rows[-1] and x + needed > box.right * dbu:
            rows.append([])
            x = box.left * dbu
        rows[-1].append((x, entry))
        x += needed + 1.6 * text_px * um

    # Put the caption beside the scale bar, or under it where it doesn't fit
    length = nice_length(die_width * 0.12)
    scale_end = box.left * dbu + length + 0.6 * text_px * um + \
        overlay.measure("%d um" % length, (0, 0), legend_text, "left").width() * dbu
    caption_width = overlay.measure(caption, (0, 0), legend_text, "left").width() * dbu
    caption_below = scale_end + 2 * text_px * um + caption_width > box.right * dbu
    legend_px = 36 + (len(rows) + 1 + caption_below) * 1.7 * text_px

    height = int(die_height * scale + margins["south"] + margins["north"] + legend_px)
    frame = db.DBox(box.left * dbu - margins["west"] * um,
                    box.bottom * dbu - (margins["south"] + legend_px) * um,
                    box.right * dbu + margins["east"] * um,
                    box.top * dbu + margins["north"] * um)

    # Stack the overlay layers, lowest first
    overlay.layer("notch", None, "#8c8c8c", 1, 1).insert(notch)
    overlay.layer("sram", None, SRAM_EDGE, 2, 1).insert(srams)
    overlay.layer("partition", None, PARTITION_EDGE, 3, 1).insert(blocks)
    overlay.layer("die", None, DIE_EDGE, 2, 1).insert(outline)
    pin_in = overlay.layer("pin in", PIN_IN, PIN_IN, 1, 0)
    pin_out = overlay.layer("pin out", PIN_OUT, PIN_OUT, 1, 0)
    pin_other = overlay.layer("pin", PIN_OTHER, PIN_OTHER, 1, 0)
    plates = overlay.layer("plate", "#ffffff", "#a0a0a0", 1, 0)
    labels = overlay.layer("label", None, INK, 1, 1)

    # Name the partitions and the notch
    for bbox, name, master in design.blocks:
        centre = bbox.center()
        # Shrink the names to fit a narrow partition, plate margins included
        glyphs = max(1.2 * overlay.measure(name, (0, 0), 1.0).width(),
                     0.85 * overlay.measure(master, (0, 0), 1.0).width()) * dbu
        size = min(text_px * um, 0.9 * bbox.width() * dbu / (glyphs + 2.0 * GLYPH_WIDTHS[" "]))
        overlay.text(labels, plates, name, (centre.x * dbu, centre.y * dbu + 0.95 * size), 1.2 * size)
        overlay.text(labels, plates, master, (centre.x * dbu, centre.y * dbu - 0.95 * size), 0.85 * size)
    for polygon in notch.each():
        centre = polygon.bbox().center()
        overlay.text(labels, plates, "notch", (centre.x * dbu, centre.y * dbu), text_px * um)

    # Mark the pins, one tick outward from the edge each
    tick = 10 * um
    half = 0.45 * um
    runs = {}
    for pin, normal in pins:
        x, y = pin["x"], pin["y"]
        end_x, end_y = x + normal.x * tick, y + normal.y * tick
        mark = db.DBox(min(x, end_x) - half * abs(normal.y), min(y, end_y) - half * abs(normal.x),
                       max(x, end_x) + half * abs(normal.y), max(y, end_y) + half * abs(normal.x))
        marks = {"OUTPUT": pin_out, "UNKNOWN": pin_other}.get(pin["direction"], pin_in)
        marks.insert(mark.to_itype(dbu))
        key = (bus_group(pin["name"]), round(normal.x), round(normal.y))
        runs.setdefault(key, []).append((x, y))

    # Name each run of twelve or more pins of one interface
    placed = []
    for (group, nx, ny), points in sorted(runs.items()):
        along = sorted(points, key=lambda point: point[0] if ny else point[1])
        run = [along[0]]
        for point in along[1:] + [None]:
            if point is not None:
                gap = abs(point[0] - run[-1][0]) + abs(point[1] - run[-1][1])
                if gap < 25 * um:
                    run.append(point)
                    continue
            if len(run) >= 12:
                x = (run[0][0] + run[-1][0]) / 2
                y = (run[0][1] + run[-1][1]) / 2
                # Name a run on a west or east edge along the edge
                label_px = text_px * 0.85
                for level in range(4):
                    offset = tick + (0.9 + 1.6 * level) * label_px * um
                    position = (x + nx * offset, y + ny * offset)
                    bounds = overlay.measure(group + "_*", position, label_px * um, "centre", not nx)
                    if not overlaps(bounds, placed):
                        break
                placed.append(bounds)
                overlay.text(labels, plates, group + "_*", position, label_px * um, "centre", not nx)
            run = [point]

    # Write the legend
    line_y = box.bottom * dbu - margins["south"] * um - 0.4 * line_pitch
    for row in rows:
        for x, (kind, colour, edge, text) in row:
            fill = colour if isinstance(colour, str) else hex_colour(colour)
            swatch_shapes = overlay.layer("swatch " + text, fill, edge or fill, 1, 0)
            swatch_shapes.insert(db.DBox(x, line_y - swatch / 2, x + swatch, line_y + swatch / 2).to_itype(dbu))
            overlay.text(labels, None, text, (x + swatch + legend_text, line_y), legend_text, "left")
        line_y -= line_pitch

    # Add a scale bar and the caption
    left = box.left * dbu
    bar = overlay.layer("scale", INK, INK, 1, 0)
    bar.insert(db.DBox(left, line_y - 2 * um, left + length, line_y + 2 * um).to_itype(dbu))
    overlay.text(labels, None, "%d um" % length, (left + length + 0.6 * text_px * um, line_y), legend_text, "left")
    if caption_below:
        line_y -= line_pitch
        overlay.text(labels, None, caption, (left, line_y), legend_text, "left")
    else:
        overlay.text(labels, None, caption, (box.right * dbu, line_y), legend_text, "right")

    # Hide the dot that marks each text's origin
    # Every text starts with a space, so the dot sits on white, clear of the glyphs.
    mask = overlay.layer("mask", "#ffffff", "#ffffff", 0, 0)
    reach = int(1.0 * um / dbu)
    for point in overlay.anchors:
        mask.insert(db.Box(point.x - reach, point.y - reach, point.x + reach + 2 * overlay.half_pixel,
                           point.y + reach + 2 * overlay.half_pixel))

    # Render the raster under the overlay
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("drawing-workers", "1")
    index = view.show_layout(overlay.layout, False)
    view.clear_layers()
    for layer_index, name, fill, frame_colour, line, pattern in overlay.styles:
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (overlay.layout.get_info(layer_index).layer, index + 1)
        properties.name = name
        properties.dither_pattern = pattern if fill else 1
        if fill:
            properties.fill_color = colour_int(fill)
        properties.frame_color = colour_int(frame_colour or fill)
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
    view.insert_image(raster.image(dbu))
    view.max_hier()
    view.zoom_box(frame)
    view.save_image_with_options(out_path, width, height, 0, 2, 0, frame, False)
    print(f"snapshot: wrote {out_path} ({width} x {height})", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Draw the placement and routing pictures of a level.")
    parser.add_argument("level")
    parser.add_argument("layout", help="database (.odb), DEF or GDS")
    parser.add_argument("--place", help="placement picture to write")
    parser.add_argument("--route", help="routing picture to write")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF input")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", default=" ".join(METALS[1:]),
                        help="routing layers to draw; power below M4 is never drawn")
    parser.add_argument("--caption", default="")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    arguments = parser.parse_args()
    if not arguments.place and not arguments.route:
        parser.error("give --place, --route or both")
    if not os.path.exists(arguments.layout):
        raise SystemExit(f"snapshot: {arguments.layout} not found")

    with tempfile.TemporaryDirectory(prefix="snapshot_") as directory:
        suffix = arguments.layout.rsplit(".", 1)[-1].lower()
        if suffix == "odb":
            def_path, lefs = export_odb(arguments.layout, directory, arguments.openroad)
            kind = "def"
        elif suffix == "def":
            def_path, lefs = arguments.layout, arguments.lef or default_lefs(arguments.layout)
            kind = "def"
        elif suffix in ("gds", "gds2", "gdsii"):
            kind = "gds"
        else:
            raise SystemExit(f"snapshot: unknown layout format {arguments.layout}")
        if kind == "def":
            layout = read_def(def_path, lefs)
            pins = read_def_pins(def_path)
        else:
            layout = read_gds(arguments.layout)
            pins = read_gds_pins(layout)
        design = gather(layout, kind, pins)

    source = os.path.basename(arguments.layout)
    for view_kind, out_path in (("place", arguments.place), ("route", arguments.route)):
        if not out_path:
            continue
        caption = arguments.caption or "%s, %s, from %s" % (
            arguments.level, "placement" if view_kind == "place" else "routing", source)
        draw(design, view_kind, out_path, arguments.width, caption, arguments.layers.split())


def main_from_klayout(settings):
    # Serve the older call, klayout -zz -r snapshot.py -rd layout_def=FILE.def
    # -rd lefs="A.lef B.lef" -rd out=FILE.png [-rd width=PIXELS] [-rd layers="M4 M5"]
    def_path = settings["layout_def"]
    layout = read_def(def_path, settings["lefs"].split())
    design = gather(layout, "def", read_def_pins(def_path))
    layers = [name for name in settings.get("layers", "M4 M5 M6 M7 M8 M9").split() if name in METALS]
    caption = "%s, routing, from %s" % (design.name, os.path.basename(def_path))
    draw(design, "route", settings["out"], int(settings.get("width", "800")), caption, layers)


if "layout_def" in globals():
    main_from_klayout(globals())
elif __name__ == "__main__":
    main()
