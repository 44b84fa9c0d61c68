#!/usr/bin/env python3
"""Wires and vias that differ between two DEFs of one design, by net and by layer.

A via counts on its cut layer and on the metal layers of its enclosures, since each of
them is drawn on those masks. Supply nets are compared as one piece each."""

import argparse
import re
import sys
from collections import Counter


def via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            match = re.match(r'\s*VIA\s+(\S+)', line)
            if match:
                name = match.group(1)
                layers[name] = []
                continue
            match = re.match(r'\s*LAYER\s+(\S+)\s*;', line)
            if name and match:
                layers[name].append(match.group(1))
            if name and re.match(r'\s*END\s+' + re.escape(name) + r'\s*$', line):
                name = None
    section = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS', def_text, re.S | re.M)
    if section:
        for entry in section.group(1).split(';'):
            name = re.search(r'-\s+(\S+)', entry)
            if not name:
                continue
            match = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', entry)
            if match:
                layers[name.group(1)] = [match.group(1), match.group(2), match.group(3)]
            else:
                layers[name.group(1)] = sorted(set(re.findall(r'\+\s*RECT\s+(\S+)', entry)))
            if not layers[name.group(1)]:
                sys.exit(f'via {name.group(1)} has no layers in the DEF')
    return layers


def nets(def_text, section):
    block = re.search(r'^%s \d+ ;\n(.*?)^END %s' % (section, section), def_text, re.S | re.M)
    if not block:
        sys.exit(f'no {section} section')
    result = {}
    for statement in block.group(1).split(';'):
        statement = ' '.join(statement.split())
        if not statement:
            continue
        match = re.match(r'- (\S+)', statement)
        if not match:
            sys.exit(f'unparsed statement in {section}: {statement[:120]}')
        name = match.group(1)
        elements = re.split(r'\+ (?:ROUTED|FIXED|COVER|SHIELD \S+) | NEW ', statement)[1:]
        result[name] = Counter(element.strip() for element in elements)
    return result


def element_layers(element, vias):
    tokens = element.split()
    layers = {tokens[0]}
    last = tokens[-1]
    if not last.endswith(')'):
        if last not in vias:
            sys.exit(f'unknown via {last} in: {element}')
        layers.update(vias[last])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--nets', help='file for the changed nets, each with its changed layers')
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    vias = via_layers(args.lef, start_text)
    vias.update(via_layers([], final_text))

    def order(layer):
        return (int(layer[1:]) if layer[1:].isdigit() else 99, layer[0] == 'V')

    changed_layers = Counter()
    changed_nets = []
    all_layers = set()
    for section in ('NETS', 'SPECIALNETS'):
        start = nets(start_text, section)
        final = nets(final_text, section)
        for element_set in list(start.values()) + list(final.values()):
            for element in element_set:
                all_layers.update(element_layers(element, vias))
        for name in sorted(set(start) | set(final)):
            before = start.get(name, Counter())
            after = final.get(name, Counter())
            if before == after:
                continue
            layers = set()
            for element in (before - after) + (after - before):
                layers.update(element_layers(element, vias))
            changed_nets.append(f'{name}\t{" ".join(sorted(layers, key=order))}')
            for layer in layers:
                changed_layers[layer] += 1

    print(f'{len(changed_nets)} nets with changed wires or vias')
    for layer in sorted(all_layers | set(changed_layers), key=order):
        state = f'{changed_layers[layer]} nets changed' if changed_layers[layer] else 'unchanged'
        print(f'  {layer:4s} {state}')
    if args.nets:
        with open(args.nets, 'w') as out:
            out.write('\n'.join(changed_nets) + '\n')


if __name__ == '__main__':
    main()
