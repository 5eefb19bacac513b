# Mask change list
# Run as: klayout -b -r scripts/mask_changes.py -rd old=GDS -rd new=GDS -rd table=CSV -rd platform=DIR
#         [-rd threads=4] [-rd tile=25]
import collections
import csv
import os
import re
import sys
import time

import pya

start = time.time()


def fail(message):
    print("mask_changes: FAIL %s" % message)
    sys.stdout.flush()
    sys.exit(1)


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None or value == "":
        fail("no -rd %s given" % name)
    return value


def read_layout(path):
    if not os.path.isfile(path):
        fail("cannot read %s: no such file" % path)
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail("cannot read %s: %s" % (path, error))
    tops = layout.top_cells()
    if not tops:
        fail("%s has no top cell" % path)
    if len(tops) > 1:
        fail("%s has %d top cells (%s), not one" % (path, len(tops), " ".join(cell.name for cell in tops)))
    print("mask_changes: read %s, top cell %s, %d cells" % (path, tops[0].name, layout.cells()))
    return layout, tops[0]


# Flat shape count of every layer, from each cell's own shapes times its placements under the top cell
def shape_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                child = instance.cell_index
                placements[child] = placements.get(child, 0) + count * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts["%d/%d" % (info.layer, info.datatype)] = sum(count * layout.cell(index).shapes(layer).size()
                                                             for index, count in placements.items())
    return counts


# Texts of a layer in flat form, as string and place, for the layers that hold any
def flat_texts(layout, top, info):
    layer = layout.find_layer(info)
    if layer is None or not any(next(iter(cell.shapes(layer).each(pya.Shapes.STexts)), None)
                                for cell in layout.each_cell()):
        return collections.Counter()
    texts = pya.Texts(top.begin_shapes_rec(layer))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    old_path = setting("old")
    new_path = setting("new")
    table_path = setting("table")
    platform = setting("platform", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    threads = int(setting("threads", "4"))
    tile = float(setting("tile", "25"))

    # Name the layers from the kit's layer properties
    # A properties name reads "19   / 0     M1 drawing", so the numbers are dropped and a drawing layer keeps its
    # name alone (M1) while other purposes join it with a dot (M1.pin).
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    if not os.path.isfile(properties):
        fail("no layer properties at %s" % properties)
    view = pya.LayoutView()
    view.load_layer_props(properties)
    names = {}
    node = view.begin_layers()
    while not node.at_end():
        current = node.current()
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", current.name).split()
        if words and not current.has_children() and current.source_layer >= 0:
            key = "%d/%d" % (current.source_layer, current.source_datatype)
            if words[-1] == "drawing":
                words = words[:-1]
            names.setdefault(key, ".".join(words))
        node.next()
    if not names:
        fail("no layer named in %s" % properties)
    print("mask_changes: %d layer names from %s" % (len(names), properties))

    # Read both files
    old_layout, old_top = read_layout(old_path)
    new_layout, new_top = read_layout(new_path)
    if old_top.name != new_top.name:
        fail("top cells differ: %s in %s, %s in %s" % (old_top.name, old_path, new_top.name, new_path))
    if old_layout.dbu != new_layout.dbu:
        print("mask_changes: database units differ (%g and %g um), compared in um" % (old_layout.dbu, new_layout.dbu))
    old_counts = shape_counts(old_layout, old_top)
    new_counts = shape_counts(new_layout, new_top)

    # List every layer of either file, in layer and datatype order
    infos = {}
    for layout in (old_layout, new_layout):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            infos[(info.layer, info.datatype)] = pya.LayerInfo(info.layer, info.datatype)
    keys = sorted(infos)
    print("mask_changes: %d layers in either file" % len(keys))

    # XOR the flat layouts layer by layer, tile by tile
    # Each tile's XOR is clipped to the tile, and merging the collected pieces joins a polygon cut by a tile
    # border again, so the count is the flat merged count.
    processor = pya.TilingProcessor()
    processor.dbu = min(old_layout.dbu, new_layout.dbu)
    processor.threads = threads
    processor.tile_size(tile, tile)
    results = {}
    for number, key in enumerate(keys):
        old_layer = old_layout.layer(infos[key])
        new_layer = new_layout.layer(infos[key])
        processor.input("old%d" % number, old_top.begin_shapes_rec(old_layer))
        processor.input("new%d" % number, new_top.begin_shapes_rec(new_layer))
        results[key] = pya.Region()
        processor.output("xor%d" % number, results[key])
        processor.queue("_output(xor%d, old%d ^ new%d)" % (number, number, number))
    print("mask_changes: XOR of %d layers in %g um tiles on %d threads" % (len(keys), tile, threads))
    sys.stdout.flush()
    xor_start = time.time()
    processor.execute("mask changes")
    xor_seconds = time.time() - xor_start
    print("mask_changes: XOR took %.0f s" % xor_seconds)

    # Count the merged XOR polygons and the texts found in one file alone
    rows = []
    for key in keys:
        label = "%d/%d" % key
        xor_shapes = results[key].merged().count()
        old_texts = flat_texts(old_layout, old_top, infos[key])
        new_texts = flat_texts(new_layout, new_top, infos[key])
        text_changes = sum((old_texts - new_texts).values()) + sum((new_texts - old_texts).values())
        rows.append({
            "layer": key[0],
            "datatype": key[1],
            "name": names.get(label, ""),
            "differs": "yes" if xor_shapes or text_changes else "no",
            "xor_shapes": xor_shapes,
            "text_changes": text_changes,
            "shapes_old": old_counts.get(label, 0),
            "shapes_new": new_counts.get(label, 0),
        })

    # Write the table
    os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
    with open(table_path + ".new", "w", newline="") as output:
        output.write("# Written by scripts/mask_changes.py: old %s, new %s, top cell %s\n"
                     % (old_path, new_path, old_top.name))
        writer = csv.DictWriter(output, fieldnames=["layer", "datatype", "name", "differs", "xor_shapes",
                                                    "text_changes", "shapes_old", "shapes_new"])
        writer.writeheader()
        writer.writerows(rows)
    os.replace(table_path + ".new", table_path)
    print("mask_changes: wrote %s" % table_path)

    # Summarise the changed layers
    changed = []
    for row in rows:
        if row["differs"] == "yes":
            numbers = "%d/%d" % (row["layer"], row["datatype"])
            changed.append(row["name"] or numbers)
            print("mask_changes: %s differs, XOR shapes %d, text changes %d, shapes %d old and %d new"
                  % ("%s (%s)" % (row["name"], numbers) if row["name"] else numbers, row["xor_shapes"],
                     row["text_changes"], row["shapes_old"], row["shapes_new"]))
    print("mask_changes: run time %.0f s (XOR %.0f s)" % (time.time() - start, xor_seconds))
    if changed:
        print("mask_changes: %d %s: %s" % (len(changed), "layer differs" if len(changed) == 1 else "layers differ",
                                           " ".join(changed)))
    else:
        print("mask_changes: no layer differs")


try:
    main()
except SystemExit:
    raise
except BaseException as error:
    fail("%s: %s" % (type(error).__name__, error))
sys.stdout.flush()
sys.exit(0)
