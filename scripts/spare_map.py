#!/usr/bin/env python3
"""SVG map of the die with the spare-cell clusters, their reach, the SRAM macros and the standard-cell density.

Usage: spare_map.py DEF STDCELL_LEF MACRO_LEF... --out SVG [--radius UM] [--bin UM]
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path
from xml.sax.saxutils import escape

from check_spares import FILL_PREFIXES, ROTATED, SPARE_CELL, Layout, ParseError, add_component, display

NUMBER = re.compile(r"-?\d+")
MARGIN_UM = 40.0
TITLE_UM = 70.0
FOOT_UM = 150.0
FONT_UM = 18.0
LEVELS = 10
SHADE = "#2c6fbb"
SPARE = "#d62020"
MACRO = "#9a9a9a"


class Cell:
    def __init__(self, name, size, block):
        self.name = name
        self.size = size
        self.block = block


# inputs
def read_lefs(paths):
    """Sizes in um of every macro and site of the LEFs, and whether a macro is a block."""
    cells, sites = {}, {}
    for path in paths:
        name = kind = size = block_class = None
        with open(path) as file:
            for number, line in enumerate(file, 1):
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if name is None:
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        name, kind, size, block_class = words[1], words[0], None, None
                    continue
                if words[0] == "SIZE" and size is None:
                    try:
                        size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise ParseError(f"{path} line {number}: unparsed size '{line.strip()}'") from None
                elif words[0] == "CLASS" and block_class is None and len(words) > 1:
                    block_class = words[1]
                elif words == ["END", name]:
                    if size is None:
                        raise ParseError(f"{path}: {kind.lower()} {name} has no size")
                    if kind == "SITE":
                        sites[name] = size
                    else:
                        cells[name] = Cell(name, size, block_class == "BLOCK")
                    name = None
        if name is not None:
            raise ParseError(f"{path}: {kind.lower()} {name} has no END")
    return cells, sites


def read_def(path):
    """Units, die, rows and placed components; the nets and wiring after the components are not read."""
    layout = Layout()
    layout.die = None
    layout.rows = []
    declared = None
    statement = ""
    start = 0
    inside = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if inside:
                if line.startswith("END COMPONENTS"):
                    if statement.strip():
                        raise ParseError(f"DEF line {start}: component statement without its ';'")
                    inside = False
                    break
                if not statement:
                    start = number
                statement += line
                if ";" in line:
                    add_component(layout, statement.split(";")[0], start)
                    statement = ""
                continue

            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif words[0] == "UNITS":
                if len(words) < 4 or not words[3].isdigit():
                    raise ParseError(f"DEF line {number}: unparsed units '{line.strip()}'")
                layout.dbu = int(words[3])
            elif words[0] == "DIEAREA":
                values = [int(value) for value in NUMBER.findall(line)]
                if len(values) < 4 or len(values) % 2:
                    raise ParseError(f"DEF line {number}: unparsed die area '{line.strip()}'")
                xs, ys = values[0::2], values[1::2]
                layout.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                if len(words) < 12 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
                    raise ParseError(f"DEF line {number}: unparsed row '{line.strip()}'")
                try:
                    x, y, across, up, step_x, step_y = (int(words[index]) for index in (3, 4, 7, 9, 11, 12))
                except (IndexError, ValueError):
                    raise ParseError(f"DEF line {number}: unparsed row '{line.strip()}'") from None
                layout.rows.append((words[2], x, y, across, up, step_x, step_y))
            elif words[0] == "COMPONENTS":
                if len(words) < 2 or not words[1].isdigit():
                    raise ParseError(f"DEF line {number}: unparsed section head '{line.strip()}'")
                declared = int(words[1])
                inside = True

    if inside:
        raise ParseError(f"{path} ends inside COMPONENTS")
    if layout.dbu is None:
        raise ParseError(f"{path} has no UNITS")
    if layout.die is None:
        raise ParseError(f"{path} has no DIEAREA")
    if not layout.rows:
        raise ParseError(f"{path} has no ROW")
    if declared is None:
        raise ParseError(f"{path} has no COMPONENTS section")
    if declared != len(layout.components):
        raise ParseError(f"{path} declares {declared} COMPONENTS and lists {len(layout.components)}")

    # A DEF cut short after its components would still give a map, so the end is looked for.
    with open(path, "rb") as file:
        file.seek(0, 2)
        file.seek(max(0, file.tell() - 4096))
        if b"END DESIGN" not in file.read():
            raise ParseError(f"{path} does not end with END DESIGN")
    return layout


# geometry
def core_box(layout, sites):
    boxes = []
    for site, x, y, across, up, step_x, step_y in layout.rows:
        if site not in sites:
            raise ParseError(f"row site {site} is in no LEF")
        width, height = (round(size * layout.dbu) for size in sites[site])
        boxes.append((x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def place_boxes(layout, cells):
    unknown = defaultdict(int)
    unplaced = []
    for component in layout.components.values():
        cell = cells.get(component.master)
        if cell is None:
            unknown[component.master] += 1
            continue
        if component.place is None:
            unplaced.append(component.name)
            continue
        width, height = (round(size * layout.dbu) for size in cell.size)
        if component.orient in ROTATED:
            width, height = height, width
        x, y = component.place
        component.box = (x, y, x + width, y + height)
    if unknown:
        listed = ", ".join(f"{count} {master}" for master, count in sorted(unknown.items()))
        raise ParseError(f"components of masters in no LEF: {listed}")
    if unplaced:
        raise ParseError(f"{len(unplaced)} components are not placed, first {display(unplaced[0])}")


def spare_clusters(layout):
    """{number: (centre, cell count)} with the centre of the bounding box of each cluster's cells."""
    boxes = defaultdict(list)
    for component in layout.components.values():
        match = SPARE_CELL.match(component.name)
        if match:
            boxes[match.group(1)].append(component.box)
    clusters = {}
    for number, group in sorted(boxes.items()):
        centre = ((min(box[0] for box in group) + max(box[2] for box in group)) / 2,
                  (min(box[1] for box in group) + max(box[3] for box in group)) / 2)
        clusters[number] = (centre, len(group))
    return clusters


def density(layout, cells, bin_size):
    """{(column, row): share of the bin covered by standard cells}, a cell split among the bins it overlaps."""
    area = defaultdict(float)
    x0, y0 = layout.die[:2]
    for component in layout.components.values():
        if cells[component.master].block or component.master.startswith(FILL_PREFIXES):
            continue
        left, bottom, right, top = component.box
        for column in range((left - x0) // bin_size, (right - 1 - x0) // bin_size + 1):
            span_x = min(right, x0 + (column + 1) * bin_size) - max(left, x0 + column * bin_size)
            for row in range((bottom - y0) // bin_size, (top - 1 - y0) // bin_size + 1):
                span_y = min(top, y0 + (row + 1) * bin_size) - max(bottom, y0 + row * bin_size)
                area[column, row] += span_x * span_y
    return {key: value / bin_size ** 2 for key, value in area.items()}


def clip(polygon, box):
    """Polygon cut at a box, edge by edge."""
    x0, y0, x1, y1 = box
    edges = ((0, x0, 1), (0, x1, -1), (1, y0, 1), (1, y1, -1))
    for axis, limit, side in edges:
        points, polygon = polygon, []
        for index, point in enumerate(points):
            before = points[index - 1]
            inside = (point[axis] - limit) * side >= 0
            if inside != ((before[axis] - limit) * side >= 0):
                share = (limit - before[axis]) / (point[axis] - before[axis])
                polygon.append(tuple(before[k] + share * (point[k] - before[k]) for k in (0, 1)))
            if inside:
                polygon.append(point)
        if not polygon:
            break
    return polygon


# drawing
def number(value):
    return f"{value:.1f}".rstrip("0").rstrip(".")


class Canvas:
    """SVG items in um, y turned up, with the die's lower left corner inside the margins."""

    def __init__(self, layout):
        self.dbu = layout.dbu
        self.die = [value / layout.dbu for value in layout.die]
        self.width = self.die[2] - self.die[0] + 2 * MARGIN_UM
        self.height = self.die[3] - self.die[1] + TITLE_UM + FOOT_UM
        self.bottom = self.die[3] - self.die[1] + TITLE_UM
        self.items = []

    def x(self, dbu):
        return number(dbu / self.dbu - self.die[0] + MARGIN_UM)

    def y(self, dbu):
        return number(self.die[3] - dbu / self.dbu + TITLE_UM)

    def add(self, item):
        self.items.append(item)

    def rect(self, box, style):
        x0, y0, x1, y1 = box
        self.add(f'<rect x="{self.x(x0)}" y="{self.y(y1)}" width="{number((x1 - x0) / self.dbu)}" '
                 f'height="{number((y1 - y0) / self.dbu)}" {style}/>')

    def text(self, x, y, words, size=0.8, style=""):
        self.add(f'<text x="{number(x)}" y="{number(y)}" font-size="{number(FONT_UM * size)}"{style}>'
                 f'{escape(words)}</text>')


# ImageMagick's own SVG renderer draws no stroke without an explicit stroke-opacity, so every stroke has one.
def stroke(colour, width=1.0, opacity=1.0):
    return f'stroke="{colour}" stroke-opacity="{opacity:g}" stroke-width="{width:g}"'


def draw_density(canvas, layout, shares, bin_size):
    """One path per shade level, with the bins of a level side by side in a row drawn as one rectangle."""
    runs = defaultdict(list)
    rows = defaultdict(dict)
    for (column, row), share in shares.items():
        rows[row][column] = min(LEVELS, max(1, round(share * LEVELS)))
    for row, levels in rows.items():
        columns = sorted(levels)
        start = columns[0]
        for index, column in enumerate(columns):
            following = columns[index + 1] if index + 1 < len(columns) else None
            if following != column + 1 or levels[following] != levels[column]:
                runs[levels[column]].append((start, column + 1, row))
                start = following

    for level in sorted(runs):
        steps = []
        for first, last, row in sorted(runs[level], key=lambda run: (run[2], run[0])):
            left = layout.die[0] + first * bin_size
            right = min(layout.die[0] + last * bin_size, layout.die[2])
            bottom = layout.die[1] + row * bin_size
            top = min(bottom + bin_size, layout.die[3])
            width, height = number((right - left) / canvas.dbu), number((top - bottom) / canvas.dbu)
            steps.append(f"M{canvas.x(left)} {canvas.y(top)}h{width}v{height}h-{width}z")
        canvas.add(f'<path fill="{SHADE}" fill-opacity="{level * 0.05:.2f}" d="{"".join(steps)}"/>')


def draw_legend(canvas, radius, bin_um):
    # scale bar
    bar = 200.0
    left = MARGIN_UM
    base = canvas.bottom + 45
    canvas.add(f'<path fill="none" {stroke("black", 2)} d="M{number(left)} {number(base - 8)}v8h{number(bar)}v-8'
               f'M{number(left + bar / 2)} {number(base)}v-5"/>')
    for step in (0, 1, 2):
        label = f"{step * bar / 2:g}" + (" um" if step == 2 else "")
        canvas.text(left + step * bar / 2, base + FONT_UM + 4, label, style=' text-anchor="middle"')

    # symbols
    column = left + bar + 120
    row = canvas.bottom + 30
    canvas.add(f'<rect x="{number(column)}" y="{number(row)}" width="36" height="20" fill="{MACRO}" '
               f'fill-opacity="0.55" {stroke("#505050", 1.5)}/>')
    canvas.text(column + 46, row + 16, "SRAM macro, instance and master")
    canvas.add(f'<circle cx="{number(column + 18)}" cy="{number(row + 50)}" r="5" fill="{SPARE}"/>')
    canvas.text(column + 46, row + 56, "spare cluster: centre of its cells' bounding box, and its number")
    canvas.add(f'<path fill="none" {stroke(SPARE, 1.2, 0.6)} '
               f'd="M{number(column)} {number(row + 90)}l18 -14l18 14l-18 14z"/>')
    canvas.text(column + 46, row + 96, f"reach of a cluster, {radius:g} um in x plus y, cut at the die")

    column += 780
    canvas.add(f'<path fill="none" {stroke("black", 2)} d="M{number(column)} {number(row + 10)}h36"/>')
    canvas.add(f'<path fill="none" {stroke("#555555")} stroke-dasharray="8 6" '
               f'd="M{number(column)} {number(row + 50)}h36"/>')
    canvas.text(column + 46, row + 16, "die")
    canvas.text(column + 46, row + 56, "core (rows)")
    for level in range(1, LEVELS + 1):
        canvas.add(f'<rect x="{number(column + (level - 1) * 18)}" y="{number(row + 80)}" width="18" height="20" '
                   f'fill="{SHADE}" fill-opacity="{level * 0.05:.2f}"/>')
    canvas.text(column + LEVELS * 18 + 10, row + 96,
                f"standard-cell area per {bin_um:g} um bin in steps of 10%, fillers and decaps left out")


def draw(layout, core, cells, clusters, shares, bin_size, radius, source):
    canvas = Canvas(layout)
    dbu = layout.dbu

    # title
    sizes = sorted({count for _, count in clusters.values()})
    size_text = f"{sizes[0]}" if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}"
    spare_count = sum(count for _, count in clusters.values())
    canvas.text(MARGIN_UM, TITLE_UM / 2 + FONT_UM / 2,
                f"{layout.design}: {len(clusters)} spare clusters of {size_text} cells "
                f"({spare_count} cells), reach {radius:g} um in x plus y", 1.4, ' font-weight="bold"')

    draw_density(canvas, layout, shares, bin_size)

    # macros
    for component in sorted(layout.components.values(), key=lambda item: item.name):
        if not cells[component.master].block:
            continue
        canvas.rect(component.box, f'fill="{MACRO}" fill-opacity="0.55" {stroke("#505050", 1.5)}')
        x = float(canvas.x((component.box[0] + component.box[2]) / 2))
        y = float(canvas.y((component.box[1] + component.box[3]) / 2))
        canvas.text(x, y, display(component.name), 1.0, ' text-anchor="middle"')
        canvas.text(x, y + FONT_UM * 1.2, component.master, 0.7, ' text-anchor="middle" fill="#303030"')

    # reach of each cluster
    reach = radius * dbu
    diamonds = []
    for (cx, cy), _ in clusters.values():
        corners = clip([(cx - reach, cy), (cx, cy + reach), (cx + reach, cy), (cx, cy - reach)], layout.die)
        if corners:
            diamonds.append("M" + "L".join(f"{canvas.x(x)} {canvas.y(y)}" for x, y in corners) + "z")
    canvas.add(f'<path fill="none" {stroke(SPARE, 1.2, 0.35)} d="{"".join(diamonds)}"/>')

    # die and core
    canvas.rect(layout.die, f'fill="none" {stroke("black", 2)}')
    canvas.rect(core, f'fill="none" {stroke("#555555")} stroke-dasharray="8 6"')

    # cluster centres and numbers
    for cluster, ((cx, cy), _) in clusters.items():
        x, y = float(canvas.x(cx)), float(canvas.y(cy))
        canvas.add(f'<circle cx="{number(x)}" cy="{number(y)}" r="5" fill="{SPARE}"/>')
        canvas.text(x + 7, y - 5, cluster, 0.85, ' fill="#8a0000"')

    draw_legend(canvas, radius, bin_size / dbu)

    head = [
        '<?xml version="1.0" encoding="UTF-8"?>',
        f"<!-- Generated by scripts/spare_map.py from {escape(source)}, not to be edited by hand. -->",
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{round(canvas.width * 0.7)}" '
        f'height="{round(canvas.height * 0.7)}" viewBox="0 0 {number(canvas.width)} {number(canvas.height)}" '
        f'font-family="sans-serif">',
        f'<rect width="{number(canvas.width)}" height="{number(canvas.height)}" fill="white"/>',
    ]
    return "\n".join(head + canvas.items + ["</svg>"]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("lef_paths", metavar="LEF", nargs="+", help="standard-cell LEF, then the macros' LEFs")
    parser.add_argument("--out", required=True, metavar="SVG")
    parser.add_argument("--radius", type=float, default=200.0, help="reach of a cluster in um (x plus y)")
    parser.add_argument("--bin", type=float, default=20.0, help="side of a density bin in um")
    options = parser.parse_args()

    try:
        cells, sites = read_lefs(options.lef_paths)
        layout = read_def(options.def_path)
        core = core_box(layout, sites)
        place_boxes(layout, cells)
    except (OSError, ValueError, IndexError, ParseError) as error:
        print(f"spare_map: FAIL, can't read the layout: {error}")
        return 1

    clusters = spare_clusters(layout)
    if not clusters:
        print(f"spare_map: FAIL, no spare cells (spare_CC_K) in {options.def_path}")
        return 1
    bin_size = round(options.bin * layout.dbu)
    shares = density(layout, cells, bin_size)
    macros = sum(cells[component.master].block for component in layout.components.values())
    source = Path(options.def_path).name
    text = draw(layout, core, cells, clusters, shares, bin_size, options.radius, source)

    try:
        Path(options.out).write_text(text)
    except OSError as error:
        print(f"spare_map: FAIL, no map written: {error}")
        return 1
    print(f"spare_map: {len(clusters)} clusters, {macros} macros, {len(shares)} bins of {options.bin:g} um with "
          f"standard cells, {len(text) / 1000:.0f} kB in {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
