# Mask change list

import argparse
import collections
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    print("mask changes: ERROR the klayout module is missing, run with the Python that has it")
    sys.exit(2)

# Only M1 to M9 and V1 to V9 count as metal. Every other layer, the unnamed ones
# included, counts as front-end, so a metal-only check also fails on a marker layer change.
METAL = re.compile(r"^[MV][1-9]\b")
PROPERTY_NAME = re.compile(r"^\s*\d+\s*/\s*\d+\s+(.*\S)\s*$")
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
MAP_ENTRY = re.compile(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'")

started = time.time()


class CompareError(Exception):
    pass


def progress(message):
    print(f"mask changes: [{time.time() - started:6.1f} s] {message}", flush=True)


def read_layer_names(tech_path):
    """Name every layer/datatype from the layer properties, then from the LEF/DEF layer map."""
    tech_path = pathlib.Path(tech_path)
    if not tech_path.is_file():
        raise CompareError(f"technology file {tech_path} is missing")
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"cannot parse {tech_path}: {error}")
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        raise CompareError(f"{tech_path} names no layer properties file")
    properties_path = tech_path.parent / properties_name.strip()
    if not properties_path.is_file():
        raise CompareError(f"layer properties file {properties_path} is missing")
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except ElementTree.ParseError as error:
        raise CompareError(f"cannot parse {properties_path}: {error}")

    # read names from the layer properties
    names = {}
    for entry in properties.iter("properties"):
        source = SOURCE.match(entry.findtext("source") or "")
        name = (entry.findtext("name") or "").strip()
        if not source or not name:
            continue
        match = PROPERTY_NAME.match(name)
        names.setdefault((int(source.group(1)), int(source.group(2))), match.group(1) if match else name)
    if not names:
        raise CompareError(f"{properties_path} names no layers")

    # fill the gaps from the LEF/DEF layer map
    mapped = 0
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in MAP_ENTRY.findall(layer_map.text or ""):
            mapped += 1
            names.setdefault((int(layer), int(datatype)), name)
    progress(f"{len(names)} layer names from {properties_path} and {mapped} entries of the layer map in {tech_path}")
    return names


def read_layout(path, label):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CompareError(f"{label} GDS {path} is missing")
    progress(f"reading {label} GDS {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"cannot read {label} GDS {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{label} GDS {path} has {len(tops)} top cells, exactly one expected")
    progress(f"{label}: top cell {tops[0].name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout


def instance_key(names, instance):
    array = instance.cell_inst
    trans = array.cplx_trans if array.is_complex() else array.trans
    if array.is_regular_array():
        return (names[instance.cell_index], trans, array.a, array.b, array.na, array.nb)
    return (names[instance.cell_index], trans, None, None, 1, 1)


def key_array(layout, key):
    name, trans, a, b, na, nb = key
    index = layout.cell_by_name(name)
    if a is None:
        return db.CellInstArray(index, trans)
    return db.CellInstArray(index, trans, a, b, na, nb)


def collect_instances(layout):
    """Count every cell's instances by child name, transformation and array."""
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    instances = {}
    for cell in layout.each_cell():
        if cell.child_instances():
            instances[cell.cell_index()] = collections.Counter(instance_key(names, inst) for inst in cell.each_inst())
    return instances


def flat_shape_counts(layout, instances, layers):
    """Count the shapes of every layer as the flattened top cell holds them."""
    multiplicity = collections.Counter({layout.top_cell().cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = multiplicity.get(index, 0)
        if not count:
            continue
        for (name, _, _, _, na, nb), number in instances.get(index, {}).items():
            multiplicity[layout.cell_by_name(name)] += count * number * na * nb
    counts = {}
    for key, index in layers.items():
        counts[key] = sum(count * layout.cell(cell).shapes(index).size() for cell, count in multiplicity.items())
    return counts


def text_set(shapes):
    return collections.Counter((shape.text_string, shape.text_trans) for shape in shapes.each(db.Shapes.STexts))


def text_markers(texts):
    markers = db.Region()
    for (_, trans), _ in texts.items():
        markers.insert(db.Box(trans.disp.x - 1, trans.disp.y - 1, trans.disp.x + 1, trans.disp.y + 1))
    return markers


def local_window(cell_base, cell_eco, keys, base_layers, eco_layers, window):
    """Add the differences of the cells' own shapes, layer by layer."""
    for key in keys:
        shapes_base = cell_base.shapes(base_layers[key]) if key in base_layers else None
        shapes_eco = cell_eco.shapes(eco_layers[key]) if key in eco_layers else None
        empty_base = shapes_base is None or shapes_base.is_empty()
        empty_eco = shapes_eco is None or shapes_eco.is_empty()
        if empty_base and empty_eco:
            continue
        region_base = db.Region()
        region_eco = db.Region()
        texts_base = collections.Counter()
        texts_eco = collections.Counter()
        if not empty_base:
            region_base.insert(shapes_base)
            texts_base = text_set(shapes_base)
        if not empty_eco:
            region_eco.insert(shapes_eco)
            texts_eco = text_set(shapes_eco)
        difference = region_base ^ region_eco
        difference += text_markers((texts_base - texts_eco) + (texts_eco - texts_base))
        if not difference.is_empty():
            window[key] += difference


def instance_window(layout, key_instance, keys, layers, window):
    """Add the area of an instance without a partner in the other layout."""
    array = key_array(layout, key_instance)
    for key in keys:
        if key in layers:
            box = array.bbox(layout, layers[key])
            if not box.empty():
                window[key].insert(box)


def cell_windows(base, eco, keys, base_layers, eco_layers, base_instances, eco_instances):
    """Bound the flat differences of every cell in both layouts, from the leaves up.

    A cell's window on a layer holds the differences of its own shapes, the area of every
    instance found in one layout only, and the windows of changed cells that are placed alike
    in both. The flat difference of the cell lies inside it.
    """
    top_base = base.top_cell()
    top_eco = eco.top_cell()
    windows = {}
    compared = 0
    for index in base.each_cell_bottom_up():
        cell_base = base.cell(index)
        if index == top_base.cell_index():
            cell_eco = top_eco
        else:
            cell_eco = eco.cell(cell_base.name)
            if cell_eco is None or cell_eco.cell_index() == top_eco.cell_index():
                continue
        compared += 1
        window = collections.defaultdict(db.Region)
        local_window(cell_base, cell_eco, keys, base_layers, eco_layers, window)

        # match instances by child name, transformation and array
        placed_base = base_instances.get(index, collections.Counter())
        placed_eco = eco_instances.get(cell_eco.cell_index(), collections.Counter())
        only_base = placed_base - placed_eco
        only_eco = placed_eco - placed_base
        for key_instance in only_base:
            instance_window(base, key_instance, keys, base_layers, window)
        for key_instance in only_eco:
            instance_window(eco, key_instance, keys, eco_layers, window)
        for key_instance in placed_base.keys() & placed_eco.keys():
            child = windows.get(key_instance[0])
            if not child:
                continue
            for trans in key_array(base, key_instance).each_cplx_trans():
                for key, region in child.items():
                    window[key] += region.transformed(trans)

        if window:
            for region in window.values():
                region.merge()
            windows[cell_base.name] = dict(window)
            progress(f"cell {cell_base.name} differs in {len(window)} layers, instances without a partner: "
                     f"{sum(only_base.values())} in the base, {sum(only_eco.values())} in the ECO")
    progress(f"compared {compared} cells present in both layouts, {len(windows)} differ")
    return windows.get(top_base.name, {})


def flat_texts(layout, index, window):
    found = collections.Counter()
    iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), index, window, False)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.trans)] += 1
        iterator.next()
    return found


def flat_difference(base, eco, base_layers, eco_layers, key, window):
    """XOR the flattened layer inside the window, polygons and texts."""
    regions = []
    texts = []
    for layout, layers in ((base, base_layers), (eco, eco_layers)):
        if key not in layers:
            regions.append(db.Region())
            texts.append(collections.Counter())
            continue
        iterator = db.RecursiveShapeIterator(layout, layout.top_cell(), layers[key], window, False)
        regions.append(db.Region(iterator) & window)
        texts.append(flat_texts(layout, layers[key], window))
    difference = regions[0] ^ regions[1]
    changed_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return difference.count(), difference.area(), changed_texts


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def write_table(path, rows, base_path, eco_path, tech_path, verdict):
    lines = [
        "# Mask change list, generated by scripts/mask_changes.py",
        f"# base {base_path}",
        f"# ECO  {eco_path}",
        f"# layer names from the layer properties and layer map of {tech_path}",
        "",
    ]
    header = ("Layer", "GDS", "Class", "Shapes base", "Shapes ECO", "XOR polygons", "XOR area (um2)",
              "Changed texts", "Result")
    table = [header] + [
        (row["name"], row["gds"], row["class"], str(row["base"]), str(row["eco"]), str(row["polygons"]),
         f"{row['area']:.4f}", str(row["texts"]), "differs" if row["differs"] else "same")
        for row in rows]
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    for number, line in enumerate(table):
        lines.append("  ".join(cell.ljust(width) if column < 3 else cell.rjust(width)
                               for column, (cell, width) in enumerate(zip(line, widths))).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines += ["", verdict]
    text = "\n".join(lines) + "\n"
    out = pathlib.Path(path)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="base GDS")
    parser.add_argument("--eco", required=True, help="ECO GDS")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--out", required=True, help="table to write")
    parser.add_argument("--metal-only", action="store_true", help="fail when a front-end layer differs")
    args = parser.parse_args()

    try:
        names = read_layer_names(args.tech)
        base = read_layout(args.base, "base")
        eco = read_layout(args.eco, "ECO")
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise CompareError(f"database units differ: base {base.dbu} um, ECO {eco.dbu} um")

        # list the layers of either file
        base_layers = layer_map(base)
        eco_layers = layer_map(eco)
        keys = sorted(base_layers.keys() | eco_layers.keys())

        # count instances and flat shapes
        progress("collecting instances")
        base_instances = collect_instances(base)
        eco_instances = collect_instances(eco)
        progress("counting flat shapes")
        base_counts = flat_shape_counts(base, base_instances, base_layers)
        eco_counts = flat_shape_counts(eco, eco_instances, eco_layers)

        # bound the changes cell by cell
        progress("comparing cells")
        windows = cell_windows(base, eco, keys, base_layers, eco_layers, base_instances, eco_instances)

        # compare exactly inside the windows
        rows = []
        for key in keys:
            name = names.get(key, "unnamed")
            row = {"name": name, "gds": f"{key[0]}/{key[1]}", "class": "metal" if METAL.match(name) else "front-end",
                   "base": base_counts.get(key, 0), "eco": eco_counts.get(key, 0),
                   "polygons": 0, "area": 0.0, "texts": 0}
            window = windows.get(key)
            if window is not None and not window.is_empty():
                polygons, area, texts = flat_difference(base, eco, base_layers, eco_layers, key, window)
                row.update(polygons=polygons, area=area * base.dbu * base.dbu, texts=texts)
                progress(f"{name} ({row['gds']}): window of {window.count()} areas, {polygons} XOR polygons, "
                         f"{row['area']:.4f} um2, {texts} changed texts")
            row["differs"] = row["polygons"] > 0 or row["texts"] > 0
            rows.append(row)
    except CompareError as error:
        print(f"mask changes: ERROR {error}")
        return 2

    # judge the change
    differing = [row for row in rows if row["differs"]]
    front_end = [row for row in differing if row["class"] == "front-end"]
    listed = ", ".join(f"{row['name']} ({row['gds']})" for row in differing) or "none"
    if front_end:
        front_end_text = "front-end layers differ: " + ", ".join(f"{row['name']} ({row['gds']})" for row in front_end)
    else:
        front_end_text = "no front-end layer differs"
    verdict = f"Verdict: {len(differing)} of {len(rows)} layers differ: {listed}. {front_end_text[0].upper()}{front_end_text[1:]}."
    print(write_table(args.out, rows, args.base, args.eco, args.tech, verdict), end="")
    progress(f"wrote {args.out}")

    if args.metal_only:
        if front_end:
            print(f"mask changes: FAIL, the change is not metal-only, {front_end_text}")
            return 1
        print("mask changes: PASS, the change is metal-only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
