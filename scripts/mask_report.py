#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import pya

# Only these layers may change in a metal-only revision. V0 lies below M1 and V7 joins M7 to the
# frozen M8, so both stay with the base layers.
METAL_LAYERS = {f"M{index}" for index in range(1, 8)} | {f"V{index}" for index in range(1, 7)}


class ReportFailure(Exception):
    pass


# KIT LAYER MAP
def read_layer_names(kit_dir):
    properties_file = kit_dir / "asap7.lyp"
    technology_file = kit_dir / "asap7.lyt"
    for path in (properties_file, technology_file):
        if not path.is_file():
            raise ReportFailure(f"the kit's layer map {path} is missing")

    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        title = re.match(r"\s*\d+\s*/\s*\d+\s+(\S.*)", entry.findtext("name") or "")
        if source and title:
            names[(int(source.group(1)), int(source.group(2)))] = title.group(1).strip()

    # The DEF reader's map names a few layers that the display list leaves out, such as the die area.
    lefdef_map = ElementTree.parse(technology_file).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef_map):
        names.setdefault((int(layer), int(datatype)), name)

    if not any(re.split(r"[ .]", name)[0] == "M1" for name in names.values()):
        raise ReportFailure(f"no M1 layer in the kit's layer map {properties_file}")
    return names


def layer_kind(name):
    if name is None:
        return "frozen"
    return "metal" if re.split(r"[ .]", name)[0] in METAL_LAYERS else "frozen"


# LAYOUTS
def read_layout(path):
    if not path.is_file():
        raise ReportFailure(f"{path} is missing")
    layout = pya.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise ReportFailure(f"{path} cannot be read: {error}") from error
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ReportFailure(f"{path} has {len(tops)} top cells, where a block has one")
    return layout


def flat_counts(layout):
    top = layout.top_cell()
    placements = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = placements.get(cell_index, 0)
        if count == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_index
            placements[child] = placements.get(child, 0) + count * instance.cell_inst.size()

    shapes = {}
    texts = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        key = (info.layer, info.datatype)
        for cell_index, count in placements.items():
            cell_shapes = layout.cell(cell_index).shapes(layer_index)
            if cell_shapes.is_empty():
                continue
            text_count = sum(1 for _ in cell_shapes.each(pya.Shapes.STexts))
            shapes[key] = shapes.get(key, 0) + count * (cell_shapes.size() - text_count)
            texts[key] = texts.get(key, 0) + count * text_count
    return {key: (shapes.get(key, 0), texts.get(key, 0)) for key in shapes
            if shapes.get(key, 0) + texts.get(key, 0) > 0}


def flat_texts(layout, key):
    texts = pya.Texts(layout.top_cell().begin_shapes_rec(layout.find_layer(*key)))
    return Counter((text.string, text.x, text.y) for text in texts.each())


# GEOMETRY BY TILE
# Each tile gives the XOR of the merged layers, clipped to the tile, and the shapes of each side
# that have no shape of exactly the same outline on the other. The second catches a shape that
# moves inside an area that other shapes of its layer already cover, which a merged XOR misses.
def compare_geometry(base, revision, keys, threads, tile_um):
    processor = pya.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    outputs = {}
    script = []
    for number, key in enumerate(keys):
        base_name, revision_name = f"base{number}", f"revision{number}"
        processor.input(base_name, base, base.top_cell().cell_index(), base.find_layer(*key))
        processor.input(revision_name, revision, revision.top_cell().cell_index(), revision.find_layer(*key))
        regions = (pya.Region(), pya.Region(), pya.Region())
        outputs[key] = regions
        processor.output(f"xor{number}", regions[0])
        processor.output(f"base_only{number}", regions[1])
        processor.output(f"revision_only{number}", regions[2])
        script.append(
            f"{base_name}.merged_semantics = false; {revision_name}.merged_semantics = false; "
            f"_output(base_only{number}, {base_name}.not_in({revision_name}), false); "
            f"_output(revision_only{number}, {revision_name}.not_in({base_name}), false); "
            f"{base_name}.merged_semantics = true; {revision_name}.merged_semantics = true; "
            f"_output(xor{number}, {base_name} ^ {revision_name}, true)")
    processor.queue("; ".join(script))
    processor.execute("mask report")

    # A shape that spans several tiles is found once in each, so unmatched shapes are counted by outline.
    results = {}
    for key, (xor, base_only, revision_only) in outputs.items():
        results[key] = (xor.area() * base.dbu * base.dbu,
                        len({str(polygon) for polygon in base_only.each()}),
                        len({str(polygon) for polygon in revision_only.each()}))
    return results


# REPORT
def compare(arguments):
    started = time.time()
    kit_dir = arguments.kit_dir
    if kit_dir is None:
        if not os.environ.get("FLOW_HOME"):
            raise ReportFailure("FLOW_HOME is not set and no --kit-dir is given")
        kit_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/KLayout"
    names = read_layer_names(kit_dir)
    base = read_layout(arguments.base)
    revision = read_layout(arguments.revision)
    if abs(base.dbu - revision.dbu) > 1e-12:
        raise ReportFailure(f"database units differ: {base.dbu} and {revision.dbu} um")
    base_top, revision_top = base.top_cell().name, revision.top_cell().name

    base_counts = flat_counts(base)
    revision_counts = flat_counts(revision)
    if not base_counts:
        raise ReportFailure(f"{arguments.base} holds no shapes")
    keys = sorted(set(base_counts) | set(revision_counts))
    shared_keys = [key for key in keys if key in base_counts and key in revision_counts]
    geometry = compare_geometry(base, revision, shared_keys, arguments.threads, arguments.tile)

    print(f"mask report: base {arguments.base}")
    print(f"mask report: revision {arguments.revision}")
    print(f"{'':6}{'':8}{'layer':<18}{'gds':<8}{'base':>10}{'revision':>10}  result")
    failures = []
    changed_metal = []
    if base_top != revision_top:
        print(f"FAIL  top cell {base_top} in the base and {revision_top} in the revision")
        failures.append("top cell")
    for key in keys:
        name = names.get(key)
        kind = layer_kind(name)
        label = name or "unnamed"
        number = f"{key[0]}/{key[1]}"
        base_shapes, base_texts = base_counts.get(key, (0, 0))
        revision_shapes, revision_texts = revision_counts.get(key, (0, 0))
        differences = []
        if key not in base_counts:
            differences.append("only in the revision")
        elif key not in revision_counts:
            differences.append("only in the base")
        else:
            area, base_only, revision_only = geometry[key]
            if area > 0 or base_only or revision_only or base_shapes != revision_shapes:
                differences.append(f"xor {area:.6f} um2, {base_only} base and {revision_only} revision "
                                   "shapes unmatched")
            if base_texts or revision_texts:
                base_labels, revision_labels = flat_texts(base, key), flat_texts(revision, key)
                if base_labels != revision_labels:
                    differences.append(f"{sum((base_labels - revision_labels).values())} base and "
                                       f"{sum((revision_labels - base_labels).values())} revision texts unmatched")
        result = ", ".join(differences) or "equal"
        if not differences and not base_shapes + revision_shapes:
            result += " (texts)"
        status = "pass"
        if differences and kind == "frozen":
            status = "FAIL"
            failures.append(name or f"unnamed {number}")
        elif differences:
            changed_metal.append(label)
        print(f"{status:<6}{kind:<8}{label:<18}{number:<8}{base_shapes + base_texts:>10}"
              f"{revision_shapes + revision_texts:>10}  {result}")

    elapsed = time.time() - started
    print(f"mask report: {len(keys)} layers of {base_top} compared in {elapsed:.0f} s")
    print(f"mask report: metal and via layers changed: {', '.join(changed_metal) or 'none'}")
    if failures:
        print(f"FAIL mask report: frozen layers differ: {', '.join(failures)}")
        return 1
    print("mask report: PASS, every frozen layer is equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layer by layer comparison of a revision's GDS with its base's.")
    parser.add_argument("base", type=Path)
    parser.add_argument("revision", type=Path)
    parser.add_argument("--kit-dir", type=Path, help="folder of the kit's asap7.lyp and asap7.lyt")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    arguments = parser.parse_args()
    try:
        status = compare(arguments)
    except ReportFailure as failure:
        print(f"FAIL mask report: {failure}")
        status = 1
    except Exception as error:
        print(f"FAIL mask report: {type(error).__name__}: {error}")
        status = 1
    sys.stdout.flush()
    sys.exit(status)


if __name__ == "__main__":
    main()
