#!/usr/bin/env python3
"""Load range of each output pin's delay tables in a Liberty view.

Usage: lib_load_ranges.py VIEW.lib

Prints one line per output pin: the smallest and largest load index of its
cell_rise and cell_fall tables, in the library's capacitance unit. The
index comes from the table itself where it gives one, otherwise from its
template. Exits with status 1 if the file has no output pin, or an output
pin has no table whose template names total_output_net_capacitance.
"""
import re
import sys


def blocks(text, start, name):
    """Yield (header argument, body) of each 'name (arg) { ... }' at top level of text[start:]."""
    pattern = re.compile(r'\b' + name + r'\s*\(([^)]*)\)\s*\{')
    pos = start
    while True:
        m = pattern.search(text, pos)
        if not m:
            return
        depth, i = 1, m.end()
        while depth:
            c = text[i]
            if c == '{':
                depth += 1
            elif c == '}':
                depth -= 1
            i += 1
        yield m.group(1).strip().strip('"'), text[m.end():i - 1]
        pos = i


def numbers(s):
    return [float(x) for x in re.findall(r'[-+0-9.eE]+', s)]


def main(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    unit = re.search(r'capacitive_load_unit\s*\(([^)]*)\)', text)
    templates = {}
    for name, body in blocks(text, 0, 'lu_table_template'):
        variables = {}
        for key, value in re.findall(r'(variable_\d)\s*:\s*(\w+)', body):
            variables[key] = value
        indices = {}
        for key, value in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body):
            indices[key] = numbers(value)
        templates[name] = (variables, indices)
    found = 0
    failed = 0
    groups = []
    rest = text
    for bus, body in blocks(text, 0, 'bus'):
        rest = rest.replace(body, '')
        output = re.search(r'direction\s*:\s*output', body)
        children = list(blocks(body, 0, 'pin'))
        if children:
            groups.extend((name, pbody, output) for name, pbody in children)
        else:
            groups.append((bus, body, output))
    groups.extend((name, body, None) for name, body in blocks(rest, 0, 'pin'))
    for pin, body, inherited in groups:
        if not (re.search(r'direction\s*:\s*output', body) or
                (inherited and not re.search(r'direction\s*:', body))):
            continue
        found += 1
        loads = []
        for _, timing in blocks(body, 0, 'timing'):
            for kind in ('cell_rise', 'cell_fall'):
                for template, table in blocks(timing, 0, kind):
                    variables, indices = templates.get(template, ({}, {}))
                    own = {k: numbers(v) for k, v in
                           re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', table)}
                    for var, meaning in variables.items():
                        if meaning != 'total_output_net_capacitance':
                            continue
                        key = 'index_' + var[-1]
                        values = own.get(key, indices.get(key))
                        if values:
                            loads.extend(values)
        if not loads:
            print(f'{pin}: no load-indexed delay table', file=sys.stderr)
            failed += 1
            continue
        print(f'{pin}  {min(loads):g}  {max(loads):g}')
    if unit:
        print(f'# capacitive_load_unit ({unit.group(1).strip()})')
    if found == 0:
        print('no output pin in ' + path, file=sys.stderr)
        return 1
    return 1 if failed else 0


if __name__ == '__main__':
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
