#!/usr/bin/env python3
"""btb_top pin map"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

# The outline, macros, bank port windows and pins are read from a placed or later database of the top
# through openroad, which only reads it. The bump pads come from the sign-off feed points.

QUERY = r"""
read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box {shape} { return "[um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]" }
puts "pin_map: die [box [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  puts "pin_map: macro [$inst getName] [$master getName] [$inst getOrient] [box [$inst getBBox]]"
  if {[$master getName] ne "btb_bank"} continue
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    lappend x0 [$pin xMin]; lappend y0 [$pin yMin]; lappend x1 [$pin xMax]; lappend y1 [$pin yMax]
  }
  puts "pin_map: window [$inst getName] [um [tcl::mathfunc::min {*}$x0]] [um [tcl::mathfunc::min {*}$y0]]\
    [um [tcl::mathfunc::max {*}$x1]] [um [tcl::mathfunc::max {*}$y1]]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts "pin_map: pin [$bterm getName] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
"""

# Port groups in the order they are labelled on each edge
GROUPS = [
    ("lookup", re.compile(r"fetch_lookup")),
    ("result", re.compile(r"fetch_result")),
    ("retire", re.compile(r"retire_")),
    ("clocks, resets", re.compile(r"(clk|pclk|rst_n)$")),
    ("scan", re.compile(r"scan_")),
    ("APB", re.compile(r"(apb_|presetn)")),
    ("fill in", re.compile(r"fill_in_")),
    ("fill out", re.compile(r"fill_out_")),
]

COLOURS = {
    "lookup": "#1f77b4", "result": "#17becf", "retire": "#2ca02c", "clocks, resets": "#d62728",
    "scan": "#9467bd", "APB": "#ff7f0e", "fill in": "#8c564b", "fill out": "#8c564b",
}

SCALE = 2.0
MARGIN_X = 120.0
MARGIN_TOP = 50.0
MARGIN_BOTTOM = 340.0
LEFT = 20.0


def query(database):
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "pin_map.tcl")
        with open(script, "w") as handle:
            handle.write(QUERY)
        print(f"pin_map: reading {database} through openroad")
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                env=dict(os.environ, PIN_MAP_DB=database), capture_output=True, text=True)
    lines = [line[len("pin_map: "):].split() for line in result.stdout.splitlines() if line.startswith("pin_map: ")]
    if result.returncode != 0 or not lines:
        sys.exit(f"pin_map: FAIL openroad could not read {database}\n{(result.stderr or result.stdout)[-2000:]}")
    return lines


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for line in handle:
            found = re.search(r"# (\w+) pad at \(([\d.]+), ([\d.]+)\)", line)
            if found:
                bumps.append((found.group(1), float(found.group(2)), float(found.group(3))))
    if not bumps:
        sys.exit(f"pin_map: FAIL no bump pads in {path}")
    return bumps


def group_of(name):
    base = name.split("[")[0]
    for label, pattern in GROUPS:
        if pattern.match(base):
            return label
    sys.exit(f"pin_map: FAIL port {name} belongs to no group")


def edge_of(box, die):
    x0, y0, x1, y1 = box
    tolerance = 0.5
    if y1 >= die[3] - tolerance:
        return "north"
    if y0 <= die[1] + tolerance:
        return "south"
    if x0 <= die[0] + tolerance:
        return "west"
    if x1 >= die[2] - tolerance:
        return "east"
    sys.exit(f"pin_map: FAIL pin at {box} is on no edge")


def main():
    parser = argparse.ArgumentParser(description="Draw the pin map of the placed btb_top as SVG")
    parser.add_argument("database", help="placed or later btb_top database (.odb)")
    parser.add_argument("output", help="SVG file to write")
    parser.add_argument("--bumps", default="signoff/btb_top.sources.toml", help="feed points with the bump pads")
    arguments = parser.parse_args()

    # Read the database and the bumps
    die = None
    macros, windows, pins = [], {}, []
    for fields in query(arguments.database):
        if fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], fields[3], tuple(map(float, fields[4:8]))))
        elif fields[0] == "window":
            windows[fields[1]] = tuple(map(float, fields[2:6]))
        elif fields[0] == "pin":
            pins.append((fields[1], fields[2], tuple(map(float, fields[3:7]))))
    bumps = read_bumps(arguments.bumps)
    banks = sorted(macro for macro in macros if macro[1] == "btb_bank")
    files = [macro for macro in macros if macro[1] != "btb_bank"]
    if die is None or len(banks) != 4 or not pins:
        sys.exit(f"pin_map: FAIL expected a die, four banks and pins, found {die}, {len(banks)}, {len(pins)}")
    print(f"pin_map: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {len(banks)} banks, "
          f"{len(files)} other macros, {len(pins)} pins, {len(bumps)} bump pads")

    # Gather each edge's pin groups by layer
    spans = {}
    for name, layer, box in pins:
        key = (edge_of(box, die), group_of(name), layer)
        low, high, count = spans.get(key, (None, None, 0))
        along = (box[0], box[2]) if key[0] in ("north", "south") else (box[1], box[3])
        low = along[0] if low is None else min(low, along[0])
        high = along[1] if high is None else max(high, along[1])
        spans[key] = (low, high, count + 1)
    for (edge, group, layer), (low, high, count) in sorted(spans.items()):
        print(f"pin_map: {edge:5s} {group:15s} {layer} {count:4d} pins from {low:.2f} to {high:.2f} um")

    width = (die[2] - die[0]) * SCALE + 2 * MARGIN_X
    height = (die[3] - die[1]) * SCALE + MARGIN_TOP + MARGIN_BOTTOM

    def sx(x):
        return MARGIN_X + (x - die[0]) * SCALE

    def sy(y):
        return MARGIN_TOP + (die[3] - y) * SCALE

    def rect(box, style):
        x0, y0, x1, y1 = box
        return (f'<rect x="{sx(x0):.2f}" y="{sy(y1):.2f}" width="{(x1 - x0) * SCALE:.2f}" '
                f'height="{(y1 - y0) * SCALE:.2f}" {style}/>')

    def text(x, y, content, extra=""):
        return f'<text x="{x:.2f}" y="{y:.2f}" {extra}>{content}</text>'

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}" '
           f'font-family="DejaVu Sans, sans-serif" font-size="12">',
           f"<!-- Generated by scripts/pin_map.py from {arguments.database} and {arguments.bumps}. "
           "Do not edit. -->",
           f'<rect width="{width:.0f}" height="{height:.0f}" fill="white"/>']

    # Draw the top's region, then the banks and their port windows
    svg.append(rect(die, 'fill="#f3efe0" stroke="black" stroke-width="1.5"'))
    for name, master, orient, box in banks:
        svg.append(rect(box, 'fill="#dde6f0" stroke="#34506b" stroke-width="1"'))
        centre_x = sx((box[0] + box[2]) / 2)
        centre_y = sy((box[1] + box[3]) / 2)
        svg.append(text(centre_x, centre_y - 8, name, 'text-anchor="middle" font-size="14"'))
        svg.append(text(centre_x, centre_y + 10, f"{orient}, {box[2] - box[0]:.3f} x {box[3] - box[1]:.2f} um",
                        'text-anchor="middle"'))
        window = windows[name]
        svg.append(rect((window[0], window[1] - 1.0, window[2], window[3] + 1.0), 'fill="#34506b"'))

    svg.append(rect(die, 'fill="none" stroke="black" stroke-width="1.5"'))

    # Draw the register files
    for name, master, orient, box in files:
        svg.append(rect(box, 'fill="#c9b27c" stroke="#6b5a2e" stroke-width="0.8"'))

    # Label the column and the spine
    column_x0 = max(box[2] for _, _, _, box in banks if box[0] <= die[0] + 0.5)
    column_x1 = min(box[0] for _, _, _, box in banks if box[0] > die[0] + 0.5)
    spine_y0 = max(box[3] for _, _, _, box in banks if box[1] <= die[1] + 0.5)
    spine_y1 = min(box[1] for _, _, _, box in banks if box[1] > die[1] + 0.5)
    svg.append(text(sx((column_x0 + column_x1) / 2), sy(die[3]) + 30,
                    f"column {column_x1 - column_x0:.2f} um", 'text-anchor="middle"'))
    svg.append(text(sx(die[0]) + 60, sy((spine_y0 + spine_y1) / 2) + 4,
                    f"spine {spine_y1 - spine_y0:.2f} um", 'text-anchor="start"'))
    svg.append(text(sx((column_x0 + column_x1) / 2), sy(spine_y1) - 75, "lookup copy",
                    'text-anchor="middle" font-size="10"'))
    svg.append(text(sx((column_x0 + column_x1) / 2), sy(spine_y0) + 80, "victim copy",
                    'text-anchor="middle" font-size="10"'))

    # Mark the bump pads
    for rail, x, y in bumps:
        colour = "#b22222" if rail == "VDD" else "#333333"
        svg.append(rect((x - 8, y - 8, x + 8, y + 8),
                        f'fill="none" stroke="{colour}" stroke-width="0.8" stroke-opacity="0.5"'))

    # Draw each pin group as a bar outside its edge, with its label
    offsets = {"M4": 10, "M5": 10, "M6": 22}
    for (edge, group, layer), (low, high, count) in sorted(spans.items()):
        colour = COLOURS[group]
        offset = offsets.get(layer, 10)
        if edge in ("north", "south"):
            y = sy(die[3]) - offset if edge == "north" else sy(die[1]) + offset - 6
            svg.append(f'<rect x="{sx(low):.2f}" y="{y:.2f}" width="{max((high - low) * SCALE, 1.5):.2f}" '
                       f'height="6" fill="{colour}"/>')
        else:
            x = sx(die[0]) - offset if edge == "west" else sx(die[2]) + offset - 6
            svg.append(f'<rect x="{x:.2f}" y="{sy(high):.2f}" width="6" '
                       f'height="{max((high - low) * SCALE, 1.5):.2f}" fill="{colour}"/>')

    # List each edge's groups under the die
    line_y = sy(die[1]) + 40
    for edge, axis in (("north", "x"), ("south", "x"), ("west", "y"), ("east", "y")):
        entries = sorted((value[0], group, layer, value[2], value[1])
                         for (side, group, layer), value in spans.items() if side == edge)
        svg.append(text(LEFT, line_y, f"{edge.capitalize()} edge ({axis} in um)", 'font-weight="bold"'))
        for low, group, layer, count, high in entries:
            line_y += 15
            svg.append(text(LEFT + 12, line_y, f"{group}: {count} pins on {layer}, {low:.1f} to {high:.1f}",
                            f'fill="{COLOURS[group]}"'))
        line_y += 20

    # Add the legend and the generator's note
    notes = [f"btb_top, {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, origin at the south-west corner.",
             "Blue: banks, with their port windows as dark bars. Gold: register files.",
             "Squares: 16 um bump pads, red VDD and grey VSS.",
             f"Generated by scripts/pin_map.py from {os.path.basename(arguments.database)} "
             f"and {arguments.bumps}."]
    for note in notes:
        svg.append(text(LEFT, line_y, note, 'font-style="italic"' if note.startswith("Generated") else ""))
        line_y += 15
    svg.append("</svg>")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(svg) + "\n")
    print(f"pin_map: wrote {arguments.output}")


if __name__ == "__main__":
    main()
