#!/usr/bin/env python3
"""Fails when a GDS holds any shape on a layer above M7."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]
REQUIRED = ["V7", "M8", "V8", "M9"]
GDS_HEADER = b"\x00\x06\x00\x02"


class CheckError(Exception):
    pass


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# KLayout technology: the LEF/DEF reader's layer map, entries like 'M8.PIN : 80/251'
def lyt_layers(path):
    try:
        root = ElementTree.fromstring(read_text(path))
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} is not readable XML: {error}")
    node = root.find("./reader-options/lefdef/layer-map")
    if node is None or not node.text:
        raise CheckError(f"no LEF/DEF layer map in {path}")
    match = re.fullmatch(r"\s*layer_map\((.*)\)\s*", node.text, re.S)
    if not match:
        raise CheckError(f"layer map in {path} not understood: {node.text[:60]}")
    layers = []
    for entry in match.group(1).split(";"):
        entry = entry.strip().strip("'")
        fields = re.fullmatch(r"([A-Za-z0-9_]+)(?:\.[A-Za-z0-9_]+)?\s*:\s*(\d+)/(\d+)", entry)
        if not fields:
            raise CheckError(f"layer map entry in {path} not understood: {entry}")
        layers.append((fields.group(1), int(fields.group(2))))
    return layers


# DRC deck: lines like 'pad = input(96, 0)'
def deck_layers(path):
    layers = re.findall(r"^\s*([A-Za-z0-9_]+)\s*=\s*input\(\s*(\d+)\s*,\s*\d+\s*\)", read_text(path), re.M)
    if not layers:
        raise CheckError(f"no layer inputs in {path}")
    return [(name, int(number)) for name, number in layers]


def removed_layer_numbers(kit):
    sources = [os.path.join(kit, "KLayout", "asap7.lyt"), os.path.join(kit, "drc", "asap7.lydrc")]
    entries = lyt_layers(sources[0]) + deck_layers(sources[1])
    canonical = {name.lower(): name for name in REMOVED}

    numbers = {}
    kept = {}
    for name, number in entries:
        removed_name = canonical.get(name.lower())
        if removed_name:
            numbers.setdefault(removed_name, set()).add(number)
        else:
            kept.setdefault(number, set()).add(name)

    missing = [name for name in REQUIRED if name not in numbers]
    if missing:
        raise CheckError(f"layers {' '.join(missing)} not found in {' or '.join(sources)}")

    # Shapes are judged by layer number alone, so a number must not also belong to a kept layer.
    for name, layer_numbers in numbers.items():
        for number in layer_numbers:
            if number in kept:
                raise CheckError(f"layer {number} is {name} and also {' '.join(sorted(kept[number]))} in the kit's maps")
    return numbers, sources


def kit_folder(kit):
    if kit is not None:
        return kit
    if not os.environ.get("FLOW_HOME"):
        raise CheckError("neither --kit nor FLOW_HOME is set")
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")


# Runs a check's main(); a CheckError means the check could not reach a verdict, which fails.
def run(main, label):
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL  {error}")
        print(f"{label}: check could not run")
        sys.exit(1)


def read_gds(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such file")
    with open(path, "rb") as handle:
        if handle.read(4) != GDS_HEADER:
            raise CheckError(f"{path} does not start with a GDSII header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        raise CheckError(f"{path} is not readable: {error}")
    if layout.cells() == 0:
        raise CheckError(f"{path} holds no cells")
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--kit", default=None, help="ASAP7 platform folder (default $FLOW_HOME/platforms/asap7)")
    options = parser.parse_args()

    numbers, sources = removed_layer_numbers(kit_folder(options.kit))
    layout = read_gds(options.gds)

    print(f"GDS: {options.gds}, {plural(layout.cells(), 'cell')}")
    print(f"layer numbers from {', '.join(sources)}")

    # Every datatype counts (drawing, pin, label), and every cell in the file, referenced or not.
    counts = {name: 0 for name in numbers}
    holders = {name: set() for name in numbers}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        for name, layer_numbers in numbers.items():
            if info.layer not in layer_numbers:
                continue
            for cell in layout.each_cell():
                shapes = cell.shapes(layer_index).size()
                if shapes:
                    counts[name] += shapes
                    holders[name].add(cell.name)

    failures = 0
    for name in REMOVED:
        if name not in numbers:
            print(f"note  {name}: not in the kit's maps")
            continue
        layers = "/".join(str(number) for number in sorted(numbers[name]))
        if counts[name]:
            cells = sorted(holders[name])
            listed = " ".join(cells[:5]) + (f" and {len(cells) - 5} more" if len(cells) > 5 else "")
            print(f"FAIL  {name}: {plural(counts[name], 'shape')} on layer {layers} in {plural(len(cells), 'cell')} ({listed})")
            failures += 1
        else:
            print(f"PASS  {name}: 0 shapes on layer {layers}")

    if failures:
        print(f"check-gds-layers: {plural(failures, 'layer')} above M7 with shapes")
        return 1
    print("check-gds-layers: no shape above M7")
    return 0


if __name__ == "__main__":
    run(main, "check-gds-layers")
