#!/usr/bin/env python3
# ----------------------------------------------------------------
# antenna_report.py  Markers and ratios of the antenna report
# ----------------------------------------------------------------

import math
import re
import sys
import xml.etree.ElementTree as ElementTree

PROJECT_LIMIT = 220.0

# KLayout writes the evaluate_nets properties of a marker into the report
# as tagged values. The figure of a marker is the property that the deck's
# selected_if compared for its category.
METALS = [
    ('Metal1', 'm1_ratio'),
    ('Metal2', 'sum_m1_m2'),
    ('Metal3', 'sum_m1_m3'),
    ('Metal4', 'sum_m1_m4'),
    ('Metal5', 'sum_m1_m5'),
    ('TopMetal1', 'sum_m1_tm1'),
    ('TopMetal2', 'sum_m1_tm2'),
]
VIAS = [
    ('Via1', 'sum_v1'),
    ('Via2', 'sum_v1_v2'),
    ('Via3', 'sum_v1_v3'),
    ('Via4', 'sum_v1_v4'),
    ('TopVia1', 'sum_v1_tv1'),
    ('TopVia2', 'sum_v1_tv2'),
]

# Category name to (layer, property, order), in the deck's order
RATIO_RULES = {}
for rule in ('Ant.b', 'Ant.e', 'Ant.d', 'Ant.f'):
    for order, (layer, tag) in enumerate(METALS if rule in ('Ant.b', 'Ant.e') else VIAS):
        RATIO_RULES['%s_%s' % (rule, layer)] = (layer, tag, order)
METAL_RATIO_RULES = {name for name in RATIO_RULES if name[:5] in ('Ant.b', 'Ant.e')}
SHAPE_RULES = {'Ant.a', 'Ant.c', 'Ant.g', 'Ant.h', 'Ant.i'}
EXPECTED = set(RATIO_RULES) | SHAPE_RULES

NUMBER = r'[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?'
PROPERTY = re.compile(r'^\[#([^\]]+)\]\s+[\w-]+:\s*(.*?)\s*$')
GEOMETRY = re.compile(r'^(polygon|box|edge|edge-pair|path|text):\s*(.*)$')
POINT = re.compile(r'(%s),(%s)' % (NUMBER, NUMBER))
TRANS = re.compile(r'^([rm])(%s)\s+\*(%s)\s+(%s),(%s)$' % ((NUMBER,) * 4))


class ReportError(Exception):
    pass


def strip_quotes(name):
    name = (name or '').strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        return name[1:-1]
    return name


# ================================================================
# Cell placement
# ================================================================
def parse_trans(text):
    match = TRANS.match(text.strip())
    if not match:
        raise ReportError('unreadable cell transformation %r' % text)
    kind, angle, magnification, dx, dy = match.groups()
    angle = float(angle)
    mirror = kind == 'm'
    # A mirror at an axis of angle a equals a flip in y and a rotation by 2a
    rotation = math.radians(2 * angle if mirror else angle)
    cosine, sine = math.cos(rotation), math.sin(rotation)
    scale = float(magnification)

    def apply(point):
        x, y = point
        if mirror:
            y = -y
        return (scale * (cosine * x - sine * y) + float(dx),
                scale * (sine * x + cosine * y) + float(dy))
    return apply


def cell_placements(root):
    parents = {}
    for cell in root.iter('cell'):
        name = cell.findtext('name')
        if name is None:
            continue
        reference = cell.find('references/ref')
        if reference is not None:
            parents[name] = (reference.findtext('parent'), parse_trans(reference.findtext('trans') or ''))
    return parents


def to_top(points, cell, top, parents):
    # The report keeps one example instance per cell, so only that one is placed
    seen = set()
    while cell != top:
        if cell not in parents or cell in seen:
            return None
        seen.add(cell)
        parent, apply = parents[cell]
        points = [apply(point) for point in points]
        cell = parent
    return points


# ================================================================
# Markers
# ================================================================
def read_markers(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError('cannot read %s: %s' % (path, error))
    if root.tag != 'report-database':
        raise ReportError('%s is not a report database' % path)

    categories = {strip_quotes(category.findtext('name')) for category in root.iter('category')}
    missing = sorted(EXPECTED - categories)
    if missing:
        raise ReportError('report lacks the categories %s' % ', '.join(missing))

    top = root.findtext('top-cell')
    parents = cell_placements(root)
    items = root.find('items')
    if items is None:
        raise ReportError('report has no item list')

    markers = []
    for number, item in enumerate(items.findall('item'), 1):
        category = strip_quotes(item.findtext('category'))
        cell = strip_quotes(item.findtext('cell'))
        if category not in EXPECTED:
            raise ReportError('item %d has the unknown category %r' % (number, category))

        properties = {}
        points = []
        for value in item.iter('value'):
            text = (value.text or '').strip()
            found = PROPERTY.match(text)
            if found:
                properties[found.group(1)] = found.group(2)
                continue
            found = GEOMETRY.match(text)
            if not found:
                raise ReportError('item %d (%s) has the unread value %r' % (number, category, text))
            points += [(float(x), float(y)) for x, y in POINT.findall(found.group(2))]
        if not points:
            raise ReportError('item %d (%s) carries no shape' % (number, category))

        figure = None
        if category in RATIO_RULES:
            tag = RATIO_RULES[category][1]
            if tag not in properties:
                raise ReportError('item %d (%s) lacks the ratio %s' % (number, category, tag))
            figure = properties[tag]
            try:
                readable = math.isfinite(float(figure))
            except ValueError:
                readable = False
            if not readable:
                raise ReportError('item %d (%s) has the unreadable ratio %s = %r' % (number, category, tag, figure))

        placed = to_top(points, cell, top, parents)
        markers.append({
            'category': category,
            'cell': cell,
            'figure': figure,
            'local': bounding_box(points),
            'top': bounding_box(placed) if placed else None,
        })
    return markers


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def box_text(box):
    return '(%.3f, %.3f) (%.3f, %.3f)' % box


def classify(marker):
    if marker['category'] in METAL_RATIO_RULES and float(marker['figure']) <= PROJECT_LIMIT:
        return 'note'
    return 'FAULT'


# ================================================================
# Listing and verdict
# ================================================================
def main():
    if len(sys.argv) != 2:
        print('usage: antenna_report.py ANTENNA.lyrdb', file=sys.stderr)
        return 2
    try:
        markers = read_markers(sys.argv[1])
    except ReportError as error:
        print('FAIL antenna-gds: %s' % error)
        return 1

    for marker in markers:
        where = box_text(marker['top']) + ' um' if marker['top'] else 'unplaced'
        line = '%-5s  %-16s  %12s  %s' % (classify(marker), marker['category'], marker['figure'] or '-', where)
        if marker['top'] is None or marker['local'] != marker['top']:
            line += '  in %s at %s' % (marker['cell'], box_text(marker['local']))
        print(line)

    metal = [marker for marker in markers if marker['category'] in METAL_RATIO_RULES]
    above = [marker for marker in metal if float(marker['figure']) > PROJECT_LIMIT]
    others = [marker for marker in markers if marker['category'] not in METAL_RATIO_RULES]
    largest = None
    for marker in sorted(metal, key=lambda marker: RATIO_RULES[marker['category']][2]):
        if largest is None or float(marker['figure']) > float(largest['figure']):
            largest = marker
    if largest:
        largest_text = 'largest %s on %s' % (largest['figure'], RATIO_RULES[largest['category']][0])
    else:
        largest_text = 'no metal ratio marker'

    if above or others:
        reasons = []
        if above:
            reasons.append('%d of %d markers above %g (%s)' % (len(above), len(markers), PROJECT_LIMIT, largest_text))
        if others:
            rules = sorted({marker['category'] for marker in others})
            reasons.append('%d marker%s of %s' % (len(others), '' if len(others) == 1 else 's', ', '.join(rules)))
        print('FAIL antenna-gds: %s' % ', '.join(reasons))
        return 1
    print('PASS antenna-gds: %d markers, none above %g (%s)' % (len(markers), PROJECT_LIMIT, largest_text))
    return 0


if __name__ == '__main__':
    sys.exit(main())
