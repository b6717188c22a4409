#!/usr/bin/env python3
# ==============================================================================
# net_function.py    nets of a netlist found by their logic function
# ==============================================================================
#
# Run as: net_function.py NETLIST.v LIBERTY_DIR
#
# Every combinational net is evaluated bit-parallel from the kit's Liberty
# functions, with the register outputs random and the register file's access
# address enumerated over all 256 values. Prints the nets that equal the
# address decodes a metal fix can tap, and the single-load nets in the cone
# of read_data[9] at which OR-ing in (address 0x03 and a free bit) gives the
# new STATUS bit 9.

import glob
import gzip
import random
import re
import sys
from collections import defaultdict

VECTORS = 256 * 64
MASK = (1 << VECTORS) - 1


def liberty_functions(directory):
    functions = {}
    for path in glob.glob(directory + '/*_TT_*.lib*'):
        opener = gzip.open if path.endswith('.gz') else open
        text = opener(path, 'rt').read()
        for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)', body, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin.group(2))
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                if direction and direction.group(1) == 'output' and function:
                    outputs[pin.group(1)] = function.group(1)
            sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            functions[cell.group(1)] = (outputs, sequential)
    return functions


def python_expression(function):
    function = function.replace('!', '~').replace('*', '&').replace('+', '|')
    return re.sub(r'\b([A-Za-z_]\w*)\b', lambda m: 'pins["%s"]' % m.group(1), function)


def instances(path):
    text = re.sub(r'//.*', '', open(path).read())
    found = []
    for statement in text.split(';'):
        match = re.match(r'\s*([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match or match.group(1) in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = {p.group(1): p.group(2).strip()
                for p in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', match.group(3))}
        found.append((match.group(1), match.group(2), pins))
    return found


def evaluate(cells, functions, values, override=None):
    gates = []
    users = defaultdict(list)
    for cell, name, pins in cells:
        outputs, sequential = functions.get(cell, ({}, True))
        if sequential or not outputs:
            continue
        gates.append((cell, pins, outputs))
    for index, (cell, pins, outputs) in enumerate(gates):
        for pin, net in pins.items():
            if pin not in outputs:
                users[net].append(index)
    waiting = [sum(1 for p, n in pins.items() if p not in outputs and n not in values)
               for cell, pins, outputs in gates]
    ready = [i for i, count in enumerate(waiting) if count == 0]
    compiled = {}
    while ready:
        cell, pins, outputs = gates[ready.pop()]
        inputs = {pin: values.get(net, 0) for pin, net in pins.items()}
        for pin, function in outputs.items():
            if pin not in pins or pins[pin] in values:
                continue
            key = (cell, pin)
            if key not in compiled:
                compiled[key] = compile(python_expression(function), cell, 'eval')
            result = eval(compiled[key], {'pins': inputs}) & MASK
            net = pins[pin]
            if override and net in override:
                result = override[net](result)
            values[net] = result
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    return values


def address_vector(predicate):
    return sum(1 << i for i in range(VECTORS) if predicate(i % 256))


def main():
    netlist, liberty = sys.argv[1:3]
    functions = liberty_functions(liberty)
    cells = instances(netlist)
    generator = random.Random(1)

    # Register and macro outputs are free; the address registers count
    start = {"1'b0": 0, "1'b1": MASK}
    driven = set()
    for cell, name, pins in cells:
        outputs, sequential = functions.get(cell, ({}, True))
        for pin, net in pins.items():
            if sequential or cell.startswith('fakeram'):
                if pin in ('QN', 'Q', 'GCLK') or pin.startswith('rd_out'):
                    start[net] = generator.getrandbits(VECTORS)
            elif pin in outputs:
                driven.add(net)
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if net not in driven and net not in start:
                start[net] = generator.getrandbits(VECTORS)
        match = re.match(r'\\u_ring\.access_address\[(\d)\]', name)
        if match:
            bit = int(match.group(1))
            start[pins['QN']] = ~address_vector(lambda a: a >> bit & 1) & MASK
    values = evaluate(cells, functions, dict(start))

    decodes = {
        'address == 0x03': address_vector(lambda a: a == 3),
        'address != 0x03': ~address_vector(lambda a: a == 3) & MASK,
    }
    for label, vector in decodes.items():
        print('net_function: %-16s %s' % (label, ' '.join(n for n, v in values.items() if v == vector) or '-'))

    # Single-load nets in the cone of read_data[9] where the new term fits
    load_count = defaultdict(int)
    driver_of = {}
    for cell, name, pins in cells:
        outputs, sequential = functions.get(cell, ({}, True))
        for pin, net in pins.items():
            if pin in outputs:
                if not sequential:
                    driver_of[net] = (pins, outputs)
            else:
                load_count[net] += 1
    register = [pins for cell, name, pins in cells if name.startswith('\\u_ring.read_data[9]')][0]
    cone = []
    stack = [register['D']]
    while stack:
        net = stack.pop()
        if net in cone or net not in driver_of or len(cone) > 200:
            continue
        cone.append(net)
        pins, outputs = driver_of[net]
        stack.extend(n for p, n in pins.items() if p not in outputs)
    free_bit = generator.getrandbits(VECTORS)
    term = decodes['address == 0x03'] & free_bit
    target = register['D']
    select = [pins for cell, name, pins in cells if pins.get('Y') == target][0]
    read_enable = values[select['A2']]
    wanted = values[target] | (read_enable & term)
    if wanted == values[target]:
        sys.exit('net_function: no vector reads address 0x03 with the term set')
    for net in cone:
        if load_count[net] != 1 or net == target:
            continue
        trial = evaluate(cells, functions, dict(start), {net: lambda v: v | term})
        if trial[target] == wanted:
            print('net_function: OR the term into %s' % net)


if __name__ == '__main__':
    main()
