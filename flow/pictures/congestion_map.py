import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

# SCALE
# Usage over capacity of a gcell on one layer, as the global router counts
# them: tracks held back by the capacity cuts, the channel waists and the
# RAMs count as used, so 100 % leaves no free track.
STEPS = [
    (0.1, "0-10", "#141450"),
    (0.2, "10-20", "#1c2c90"),
    (0.3, "20-30", "#2050c8"),
    (0.4, "30-40", "#2090d8"),
    (0.5, "40-50", "#20b0a0"),
    (0.6, "50-60", "#40c040"),
    (0.7, "60-70", "#a0d020"),
    (0.8, "70-80", "#f0d020"),
    (0.9, "80-90", "#f09010"),
    (1.0, "90-100", "#e03010"),
    (1.15, "100-115", "#ff40c0"),
    (float("inf"), "> 115", "#ffffff"),
]
RAM = ("RAM", "#505050")


def read_table(path):
    with open(path, newline="") as file:
        return list(csv.DictReader(file, delimiter="\t"))


def box_of(row):
    return db.DBox(*(float(row[key]) for key in ("x1", "y1", "x2", "y2")))


def label(text, x, y):
    text = db.DText(text, db.DTrans(db.DVector(x, y)))
    text.valign = db.VAlign.VAlignCenter
    return text


def step_of(usage, capacity):
    share = usage / capacity if capacity > 0 else float("inf")
    for index, (upper, _, _) in enumerate(STEPS):
        if share <= upper:
            return index
    return len(STEPS) - 1


def main():
    parser = argparse.ArgumentParser(description="Draw the use of each gcell against its capacity, one panel a layer.")
    parser.add_argument("--gcells", required=True, help="table of gcells with usage and capacity per layer")
    parser.add_argument("--floorplan", required=True, help="table of the die and the RAMs")
    parser.add_argument("--title", default="global route")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    gcells = read_table(arguments.gcells)
    floorplan = read_table(arguments.floorplan)
    layers = [name[:-len("_usage")] for name in gcells[0] if name.endswith("_usage")] if gcells else []
    dies = [box_of(row) for row in floorplan if row["kind"] == "die"]
    if not layers or len(dies) != 1:
        sys.exit("expected gcells with usage per layer and one die")
    die = dies[0]
    rams = [box_of(row) for row in floorplan if row["kind"] == "ram"]

    # GCELLS
    # A gcell whose centre lies in a RAM and that has no free track is the
    # RAM's blockage, not congestion.
    rows = {}
    for gcell in gcells:
        box = box_of(gcell)
        in_ram = any(ram.contains(box.center()) for ram in rams)
        rows.setdefault(box.bottom, []).append((box, in_ram, gcell))
    for cells in rows.values():
        cells.sort(key=lambda cell: cell[0].left)

    # LAYOUT
    # Panels in two columns with a band below each for its layer name, and
    # the scale and title at the foot. Sizes follow the picture's pixels.
    columns = 2
    panel_rows = (len(layers) + columns - 1) // columns
    pixel = (columns * die.width()) / (arguments.width - 8 * (columns - 1))
    gap = 8 * pixel
    band = 16 * pixel
    foot = 4 * band
    total = db.DBox(0, 0, columns * die.width() + (columns - 1) * gap,
                    panel_rows * (die.height() + band) + (panel_rows - 1) * gap + foot)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    fill_layers = [layout.layer(index, 0) for index in range(len(STEPS) + 1)]
    ram_fill = fill_layers[-1]
    outline_layer = layout.layer(100, 0)
    ram_layer = layout.layer(101, 0)
    text_layer = layout.layer(102, 0)

    for index, layer_name in enumerate(layers):
        column = index % columns
        row = index // columns
        left = column * (die.width() + gap)
        bottom = total.top - (row + 1) * (die.height() + band) - row * gap + band
        offset = db.DTrans(db.DVector(left - die.left, bottom - die.bottom))
        top.shapes(outline_layer).insert(offset * die)
        for ram in rams:
            top.shapes(ram_layer).insert(offset * ram)
        top.shapes(text_layer).insert(label(layer_name, left, bottom - band / 2))

        # Runs of one step along a row of gcells make one box.
        for cells in rows.values():
            run = None
            for box, in_ram, gcell in cells:
                usage = float(gcell[layer_name + "_usage"])
                capacity = float(gcell[layer_name + "_capacity"])
                target = ram_fill if in_ram and usage >= capacity else fill_layers[step_of(usage, capacity)]
                if run and run[0] == target:
                    run[1] += box
                else:
                    if run:
                        top.shapes(run[0]).insert(offset * run[1])
                    run = [target, box]
            top.shapes(run[0]).insert(offset * run[1])

    # KEY
    entries = [(fill_layers[index], text) for index, (_, text, _) in enumerate(STEPS)] + [(ram_fill, RAM[0])]
    swatch_width = (total.width() - (len(entries) - 1) * 3 * pixel) / len(entries)
    y = foot - 0.7 * band
    for index, (layer, text) in enumerate(entries):
        x = index * (swatch_width + 3 * pixel)
        top.shapes(layer).insert(db.DBox(x, y - 0.3 * band, x + swatch_width, y + 0.3 * band))
        top.shapes(text_layer).insert(label(text, x, y - 0.8 * band))
    top.shapes(text_layer).insert(label(
        "% of the tracks of a gcell in use, counting those held back by the capacity cuts, waists and RAMs", 0, y - 1.7 * band))
    top.shapes(text_layer).insert(label(arguments.title, 0, y - 2.7 * band))

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#ffffff")
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [(fill_layers[index], colour, 0) for index, (_, _, colour) in enumerate(STEPS)]
    styles += [(ram_fill, RAM[1], 0), (outline_layer, "#808080", 1), (ram_layer, "#ffffff", 1), (text_layer, "#000000", 1)]
    for layer, colour, pattern in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        view.insert_layer(view.end_layers(), properties)
    height = round(arguments.width * total.height() / total.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 1, 1, 1, total, False)
    print(f"wrote {arguments.out}: {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()
