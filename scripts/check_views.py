#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_views.py  Hand-off views of two implementations are interchangeable
# ----------------------------------------------------------------
# Usage: check_views.py REFERENCE_DIR CANDIDATE_DIR

import collections
import decimal
import glob
import os
import re
import sys


class ParseError(Exception):
    pass


def canonical(token):
    try:
        return format(decimal.Decimal(token).normalize(), 'f')
    except decimal.InvalidOperation:
        return token


def is_number(token):
    try:
        return decimal.Decimal(token).is_finite()
    except decimal.InvalidOperation:
        return False


# ================================================================
# Abstract LEF
# ================================================================
def statement(tokens):
    words = []
    for token in tokens:
        if token == ';':
            return words
        words.append(token)
    raise ParseError('file ends inside a statement')


def read_shapes(tokens):
    shapes, layer = [], None
    for word in tokens:
        if word == 'END':
            return shapes
        words = statement(tokens)
        if word == 'LAYER':
            layer = words[0] if words else None
            continue
        if word in ('RECT', 'POLYGON'):
            numbers = words[2:] if words[:1] == ['MASK'] else words
            if layer is None or len(numbers) < 4 or len(numbers) % 2 \
                    or not all(is_number(n) for n in numbers):
                raise ParseError(f'bad {word} {" ".join(words)}')
        shapes.append(f'{layer} {word} {" ".join(canonical(w) for w in words)}')
    raise ParseError('file ends inside a PORT or OBS')


def read_pin(tokens, name):
    pin = {'DIRECTION': '', 'USE': '', 'ports': 0, 'shapes': collections.Counter()}
    for word in tokens:
        if word == 'END':
            end = next(tokens, None)
            if end != name:
                raise ParseError(f'PIN {name} closed by END {end}')
            return pin
        if word == 'PORT':
            pin['ports'] += 1
            pin['shapes'].update(read_shapes(tokens))
        else:
            pin[word] = ' '.join(statement(tokens))
    raise ParseError(f'file ends inside PIN {name}')


def read_macro(tokens, name):
    macro = {'FOREIGN': '', 'CLASS': '', 'SIZE': '', 'ORIGIN': '0 0', 'SYMMETRY': '',
             'pins': {}, 'obs': collections.Counter()}
    for word in tokens:
        if word == 'END':
            end = next(tokens, None)
            if end != name:
                raise ParseError(f'MACRO {name} closed by END {end}')
            return macro
        if word == 'PIN':
            pin = next(tokens, None)
            macro['pins'][pin] = read_pin(tokens, pin)
        elif word == 'OBS':
            macro['obs'].update(read_shapes(tokens))
        else:
            words = statement(tokens)
            if word == 'SYMMETRY':
                words.sort()
            macro[word] = ' '.join(canonical(w) for w in words)
    raise ParseError(f'file ends inside MACRO {name}')


def read_lef(path):
    with open(path) as handle:
        text = re.sub(r'#[^\n]*', '', handle.read())
    tokens = iter(re.findall(r'"[^"]*"|;|[^\s;]+', text))
    macros = {}
    for word in tokens:
        # PROPERTYDEFINITIONS may itself hold the word MACRO
        if word == 'PROPERTYDEFINITIONS':
            while next(tokens, 'PROPERTYDEFINITIONS') != 'PROPERTYDEFINITIONS':
                pass
        elif word == 'MACRO':
            name = next(tokens, None)
            macros[name] = read_macro(tokens, name)
    if not macros:
        raise ParseError('no MACRO')
    return macros


def compare_shapes(where, reference, candidate):
    lines = [f'{where}: shape only in reference: {s}' for s in sorted(reference - candidate)]
    return lines + [f'{where}: shape only in candidate: {s}' for s in sorted(candidate - reference)]


def compare_lef(file, reference, candidate, info):
    differences = []
    for name in sorted(reference.keys() - candidate.keys()):
        differences.append(f'{file}: MACRO {name} only in reference')
    for name in sorted(candidate.keys() - reference.keys()):
        differences.append(f'{file}: MACRO {name} only in candidate')

    for name in sorted(reference.keys() & candidate.keys()):
        old, new = reference[name], candidate[name]
        for key in ('FOREIGN', 'CLASS', 'SIZE', 'ORIGIN', 'SYMMETRY'):
            if old[key] != new[key]:
                differences.append(f'{file}: MACRO {name} {key} "{old[key]}" in reference, "{new[key]}" in candidate')

        # pins
        for pin in sorted(old['pins'].keys() - new['pins'].keys()):
            differences.append(f'{file}: pin {pin} only in reference')
        for pin in sorted(new['pins'].keys() - old['pins'].keys()):
            differences.append(f'{file}: pin {pin} only in candidate')
        for pin in sorted(old['pins'].keys() & new['pins'].keys()):
            before, after = old['pins'][pin], new['pins'][pin]
            for key in ('DIRECTION', 'USE', 'ports'):
                if before[key] != after[key]:
                    differences.append(f'{file}: pin {pin} {key} "{before[key]}" in reference, "{after[key]}" in candidate')
            differences += compare_shapes(f'{file}: pin {pin}', before['shapes'], after['shapes'])

        # blockages, information only
        removed, added = old['obs'] - new['obs'], new['obs'] - old['obs']
        if removed or added:
            info.append(f'info: {file}: MACRO {name} OBS differs, {sum(removed.values())} shapes '
                        f'only in reference, {sum(added.values())} only in candidate')
    return differences


# ================================================================
# Liberty
# ================================================================
GROUP = re.compile(r'(\w+)\s*\((.*)\)\s*\{$')
COMPLEX = re.compile(r'\w+\s*\(.*\)\s*;$')
ATTRIBUTE = re.compile(r'(\w+)\s*:\s*(.*?)\s*;?$')


def read_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match[0].count('\n'), text, flags=re.S)
    root = {'kind': '', 'name': '', 'attributes': {}, 'groups': []}
    stack = [root]
    for number, line in enumerate(text.replace('\\\n', ' ').split('\n'), 1):
        line = line.strip()
        group = GROUP.match(line)
        attribute = ATTRIBUTE.match(line)
        if not line or COMPLEX.match(line):
            continue
        if group:
            child = {'kind': group[1], 'name': group[2].strip().strip('"'), 'attributes': {}, 'groups': []}
            stack[-1]['groups'].append(child)
            stack.append(child)
        elif line == '}' and len(stack) > 1:
            stack.pop()
        elif attribute:
            stack[-1]['attributes'][attribute[1]] = attribute[2].strip('"')
        else:
            raise ParseError(f'line {number}: {line[:60]}')
    if len(stack) > 1:
        raise ParseError(f'file ends inside {stack[-1]["kind"]} {stack[-1]["name"]}')
    if [group['kind'] for group in root['groups']] != ['library']:
        raise ParseError('one library group expected')
    return liberty_facts(root['groups'][0])


def liberty_facts(library):
    facts = {'types': {}, 'cells': {}}
    for group in library['groups']:
        if group['kind'] == 'type':
            facts['types'][group['name']] = group['attributes']
        elif group['kind'] == 'cell':
            pins, buses = {}, {}
            stack = list(group['groups'])
            while stack:
                member = stack.pop()
                attributes = member['attributes']
                if member['kind'] in ('pin', 'pg_pin'):
                    pins[member['name']] = attributes.get('direction', attributes.get('pg_type', ''))
                elif member['kind'] in ('bus', 'bundle'):
                    buses[member['name']] = f"bus_type {attributes.get('bus_type')}, direction {attributes.get('direction')}"
                    stack += member['groups']
            facts['cells'][group['name']] = {'pins': pins, 'buses': buses}
    if not facts['cells']:
        raise ParseError('no cell')
    return facts


def compare_table(where, reference, candidate):
    lines = [f'{where} {key} only in reference' for key in sorted(reference.keys() - candidate.keys())]
    lines += [f'{where} {key} only in candidate' for key in sorted(candidate.keys() - reference.keys())]
    for key in sorted(reference.keys() & candidate.keys()):
        if reference[key] != candidate[key]:
            lines.append(f'{where} {key}: {reference[key]} in reference, {candidate[key]} in candidate')
    return lines


def compare_liberty(file, reference, candidate, info):
    old_types, new_types = reference['types'], candidate['types']
    differences = [f'{file}: type {name} only in reference' for name in sorted(old_types.keys() - new_types.keys())]
    differences += [f'{file}: type {name} only in candidate' for name in sorted(new_types.keys() - old_types.keys())]
    for name in sorted(old_types.keys() & new_types.keys()):
        differences += compare_table(f'{file}: type {name}', old_types[name], new_types[name])

    old_cells, new_cells = reference['cells'], candidate['cells']
    differences += [f'{file}: cell {cell} only in reference' for cell in sorted(old_cells.keys() - new_cells.keys())]
    differences += [f'{file}: cell {cell} only in candidate' for cell in sorted(new_cells.keys() - old_cells.keys())]
    for cell in sorted(old_cells.keys() & new_cells.keys()):
        for kind, label in (('pins', 'pin'), ('buses', 'bus')):
            differences += compare_table(f'{file}: cell {cell} {label}', old_cells[cell][kind], new_cells[cell][kind])
    return differences


# ================================================================
# Views
# ================================================================
def load(reader, path, side):
    try:
        return reader(path), None
    except (OSError, UnicodeDecodeError, ParseError) as error:
        return None, f'{os.path.basename(path)}: cannot read the {side} file: {error}'


def main():
    if len(sys.argv) != 3:
        print('usage: check_views.py REFERENCE_DIR CANDIDATE_DIR')
        print('FAIL views: bad arguments')
        return 1
    reference_dir, candidate_dir = sys.argv[1:]
    differences, info, summary = [], [], []
    pins = 0
    differences += [f'{folder}: no such folder' for folder in (reference_dir, candidate_dir) if not os.path.isdir(folder)]

    for suffix, reader, compare in (('.lef', read_lef, compare_lef), ('.lib', read_liberty, compare_liberty)):
        files = sorted(os.path.basename(path) for path in glob.glob(os.path.join(reference_dir, '*' + suffix)))
        if not files:
            differences.append(f'{reference_dir}: no {suffix} file in the reference')
        for path in sorted(glob.glob(os.path.join(candidate_dir, '*' + suffix))):
            if os.path.basename(path) not in files:
                info.append(f'info: {os.path.basename(path)} only in candidate')

        for file in files:
            reference, error = load(reader, os.path.join(reference_dir, file), 'reference')
            candidate, other = load(reader, os.path.join(candidate_dir, file), 'candidate')
            differences += [text for text in (error, other) if text]
            if reference and candidate:
                differences += compare(file, reference, candidate, info)
                if suffix == '.lef':
                    pins += sum(len(macro['pins']) for macro in reference.values())
        summary.append(f'{len(files)} {suffix} files')
    summary.insert(1, f'{pins} LEF pins')

    for line in differences + info:
        print(line)
    if differences:
        print(f'FAIL views: {len(differences)} differences')
        return 1
    print(f'PASS views: {", ".join(summary)} match between {reference_dir} and {candidate_dir}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
