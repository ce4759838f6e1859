#!/usr/bin/env python3
"""Mask layers that differ between two GDS files of the block.

  mask_diff.py OLD.gds NEW.gds --layer-map PLATFORM.lyp --report FILE
               [--top dibber_udc] [--mode instances|full] [--only metal] [--threads 4]
"""
import argparse
import collections
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r'(M|V)\d\b')


class MaskError(Exception):
    pass


def layer_names(path):
    """Layer name of each GDS layer/datatype in the platform's layer properties."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter('properties'):
        source = (properties.findtext('source') or '').strip()
        name = (properties.findtext('name') or '').strip()
        match = re.fullmatch(r'(\d+)/(\d+)(@\d+)?', source)
        if not match:
            raise MaskError(f'{path}: layer source {source!r} is not LAYER/DATATYPE')
        label = re.sub(r'^\d+\s*/\s*\d+\s*', '', name)
        if label:
            names[(int(match.group(1)), int(match.group(2)))] = label
    if not names:
        raise MaskError(f'{path}: no named layers')
    return names


def read(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f'{path}: no cell {top_name}')
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def flat_region(layout, cell, index, store=None, window=None):
    if index is None:
        return db.Region()
    if window is None:
        shapes = cell.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, cell, index, window, False)
    shapes.shape_flags = db.Shapes.SRegions
    region = db.Region(shapes, store) if store is not None else db.Region(shapes)
    return region if window is None else region & window


def flat_texts(layout, cell, index, window=None):
    texts = collections.Counter()
    if index is None:
        return texts
    if window is None:
        shapes = cell.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, cell, index, window, False)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


def xor_figures(old_region, new_region, threads):
    old_region.threads = threads
    new_region.threads = threads
    difference = (old_region ^ new_region).flatten().merged()
    return difference.area(), difference.count()


# Full comparison
def compare_full(old, new, keys, threads):
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    old_store = db.DeepShapeStore()
    old_store.threads = threads
    new_store = db.DeepShapeStore()
    new_store.threads = threads
    results = {}
    for key in keys:
        started = time.time()
        area, polygons = xor_figures(flat_region(old_layout, old_top, old_layers.get(key), old_store),
                                     flat_region(new_layout, new_top, new_layers.get(key), new_store), threads)
        texts = flat_texts(old_layout, old_top, old_layers.get(key)) != flat_texts(new_layout, new_top, new_layers.get(key))
        results[key] = (area, polygons, texts, 'whole layer', time.time() - started)
    return results, []


# Comparison by instances
def cell_content(layout, cell, layers):
    """Each layer's flattened shapes and texts of a cell, for comparing cells by name."""
    content = {}
    for key, index in layers.items():
        region = flat_region(layout, cell, index)
        texts = flat_texts(layout, cell, index)
        if not region.is_empty() or texts:
            region.merge()
            content[key] = (region, texts)
    return content


def compare_instances(old, new, keys, threads):
    """Per layer, the XOR within windows around all that differs.

    Outside the windows both flattened layers are built of the same parts: the
    top cell's own shapes that both files share, and instances of the same cell
    at the same place. So the XOR and the texts inside the windows are those of
    the whole layer. A layer on which a cell of the same name has other content
    in the two files is compared whole.
    """
    old_layout, old_top, old_layers = old
    new_layout, new_top, new_layers = new
    if abs(old_layout.dbu - new_layout.dbu) > 1e-12:
        raise MaskError(f'database units differ: {old_layout.dbu} and {new_layout.dbu}')

    # Cells by name
    old_cells = {cell.name: cell for cell in old_layout.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new_layout.each_cell() if cell.cell_index() != new_top.cell_index()}
    changed_cells = collections.defaultdict(set)
    for name in sorted(set(old_cells) & set(new_cells)):
        old_content = cell_content(old_layout, old_cells[name], old_layers)
        new_content = cell_content(new_layout, new_cells[name], new_layers)
        for key in set(old_content) | set(new_content):
            if key not in old_content or key not in new_content:
                changed_cells[key].add(name)
                continue
            (old_region, old_texts), (new_region, new_texts) = old_content[key], new_content[key]
            if not (old_region ^ new_region).is_empty() or old_texts != new_texts:
                changed_cells[key].add(name)
    changed_names = set().union(*changed_cells.values())
    notes = [f'cells only in the old file: {len(set(old_cells) - set(new_cells))}, only in the new file: '
             f'{len(set(new_cells) - set(old_cells))}, in both with other content: {len(changed_names)}'
             + (f' ({" ".join(sorted(changed_names))})' if changed_names else '')]

    # Instances of the top cell
    old_instances = instances_by_place(old_layout, old_top)
    new_instances = instances_by_place(new_layout, new_top)
    old_only, new_only, shared = [], [], 0
    for key in set(old_instances) | set(new_instances):
        old_list, new_list = old_instances.get(key, []), new_instances.get(key, [])
        shared += min(len(old_list), len(new_list))
        old_only.extend(old_list[len(new_list):])
        new_only.extend(new_list[len(old_list):])
    notes.append(f'top cell instances: {sum(map(len, old_instances.values()))} old, '
                 f'{sum(map(len, new_instances.values()))} new, {shared} of the same cell at the same place, '
                 f'{len(old_only)} only in the old file, {len(new_only)} only in the new file')

    results = {}
    for key in keys:
        if changed_cells.get(key):
            results.update(compare_full(old, new, [key], threads)[0])
            continue
        started = time.time()
        old_index, new_index = old_layers.get(key), new_layers.get(key)
        window = db.Region()

        # Own shapes and texts of the top cell
        old_own = db.Region(old_top.shapes(old_index)) if old_index is not None else db.Region()
        new_own = db.Region(new_top.shapes(new_index)) if new_index is not None else db.Region()
        for polygon in (old_own ^ new_own).each():
            window.insert(polygon.bbox())
        old_texts, new_texts = own_texts(old_top, old_index), own_texts(new_top, new_index)
        for text in (old_texts - new_texts) + (new_texts - old_texts):
            window.insert(db.Box(text[1] - 1, text[2] - 1, text[1] + 1, text[2] + 1))

        # Instances at a place of their own
        for index, instances in ((old_index, old_only), (new_index, new_only)):
            if index is None:
                continue
            for instance in instances:
                box = instance.bbox(index)
                if not box.empty():
                    window.insert(box.enlarged(1, 1))

        window.merge()
        if window.is_empty():
            results[key] = (0, 0, False, 'no window', time.time() - started)
            continue
        area, polygons = xor_figures(flat_region(old_layout, old_top, old_index, window=window),
                                     flat_region(new_layout, new_top, new_index, window=window), threads)
        texts = (flat_texts(old_layout, old_top, old_index, window) !=
                 flat_texts(new_layout, new_top, new_index, window))
        results[key] = (area, polygons, texts, f'{window.count()} windows', time.time() - started)
    return results, notes


def instances_by_place(layout, top):
    instances = collections.defaultdict(list)
    for instance in top.each_inst():
        array = (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb) if instance.is_regular_array() else None
        instances[(layout.cell(instance.cell_index).name, instance.cplx_trans.to_s(), array)].append(instance)
    return instances


def own_texts(cell, index):
    if index is None:
        return collections.Counter()
    return collections.Counter((shape.text.string, shape.text.x, shape.text.y)
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


def listed(layers):
    return ' '.join(f'{key[0]}/{key[1]}({name})' for key, name in layers) or 'none'


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('old')
    parser.add_argument('new')
    parser.add_argument('--layer-map', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--top', default='dibber_udc')
    parser.add_argument('--mode', choices=('instances', 'full'), default='instances')
    parser.add_argument('--only', choices=('metal',), help='fail where any other layer changed')
    parser.add_argument('--threads', type=int, default=4)
    arguments = parser.parse_args()

    started = time.time()
    try:
        names = layer_names(arguments.layer_map)
        old = read(arguments.old, arguments.top)
        new = read(arguments.new, arguments.top)
        read_seconds = time.time() - started
        keys = sorted(set(old[2]) | set(new[2]))
        compare = compare_full if arguments.mode == 'full' else compare_instances
        results, notes = compare(old, new, keys, arguments.threads)
    except (MaskError, RuntimeError, OSError) as error:
        print(f'ERROR: {error}')
        return 2

    # Table
    square_um = old[0].dbu ** 2
    lines = [f'# old {arguments.old}', f'# new {arguments.new}',
             f'# top {arguments.top}, mode {arguments.mode}, {arguments.threads} threads', *(f'# {note}' for note in notes),
             f'{"layer":>8} {"name":<14} {"changed":<8} {"xor_um2":>12} {"xor_polygons":>12} {"texts":<6} {"compared":<14} {"seconds":>7}']
    changed, relabelled = [], []
    for key in keys:
        area, polygons, texts, compared, seconds = results[key]
        name = names.get(key, '-')
        differs = area > 0
        if differs:
            changed.append((key, name))
        if texts:
            relabelled.append((key, name))
        lines.append(f'{key[0]:>5}/{key[1]:<2} {name:<14} {"yes" if differs else "no":<8} {area * square_um:>12.4f} '
                     f'{polygons:>12} {"differ" if texts else "same":<6} {compared:<14} {seconds:>7.1f}')
    lines.append(f'changed layers: {listed(changed)}')
    lines.append(f'layers with other texts: {listed(relabelled)}')
    status = 0
    if arguments.only == 'metal':
        others = [(key, name) for key, name in changed if not METAL.match(name)]
        if others:
            lines.append(f'FAIL: layers other than metal and via changed: {listed(others)}')
            status = 1
        else:
            lines.append('PASS: only metal and via layers changed')
    lines.append(f'# {time.time() - started:.0f} s in all, {read_seconds:.0f} s of it reading')
    with open(arguments.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(line for line in lines if not line.startswith(' ') and not re.match(r'\s*\d+/', line)))
    return status


if __name__ == '__main__':
    sys.exit(main())
