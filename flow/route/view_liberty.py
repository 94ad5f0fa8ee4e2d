#!/usr/bin/env python3
# Setup checks and slew limits of a partition view

import argparse
import os
import re
import sys
from pathlib import Path

GROUP = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
NUMBER = re.compile(r'^[-+]?(\d+\.?\d*|\.\d+)([eE][-+]?\d+)?$')
TIME_UNITS = {'1ps': 1.0, '10ps': 10.0, '100ps': 100.0, '1ns': 1000.0}
SCRIPT = Path(__file__).resolve().relative_to(Path(__file__).resolve().parents[2])


class Failure(Exception):
    pass


def unquote(text):
    return text.strip().strip('"')


def number(text, where):
    text = unquote(text)
    if not NUMBER.match(text):
        raise Failure(f'{where}: cannot read the value "{text}"')
    return float(text)


# Read the table that the view session wrote
def read_checks(path):
    inputs = {}
    checks = {}
    with open(path) as table:
        for count, line in enumerate(table, 1):
            words = line.split()
            where = f'{path}:{count}'
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'input' and len(words) == 3 and words[2] in ('signal', 'clock', 'supply'):
                inputs[words[1]] = words[2]
            elif words[0] == 'setup' and len(words) == 5 and words[2] in ('rise', 'fall'):
                checks[(words[1], words[2])] = (number(words[3], where), number(words[4], where))
            else:
                raise Failure(f'{where}: cannot read the line "{line.rstrip()}"')
    if not inputs or not checks:
        raise Failure(f'{path}: {len(inputs)} inputs and {len(checks)} setup checks')
    for name, _ in checks:
        if inputs.get(name) != 'signal':
            raise Failure(f'{path}: setup check on {name}, which is not a signal input')
    return inputs, checks


# Parse the view into pins, their attributes and their setup values
# Every line must be a group, an attribute or a closing brace, so that nothing in
# the file goes unread.
def read_view(lines):
    stack = []
    pins = {}
    time_unit = None
    library = pin = timing = None
    for index, raw in enumerate(lines):
        line = raw.strip()
        where = f'line {index + 1}'
        if not line or (line.startswith('/*') and line.endswith('*/')):
            continue
        if line == '}':
            if not stack:
                raise Failure(f'{where}: unbalanced brace')
            closed = stack.pop()
            if closed == 'pin':
                pin = None
            elif closed == 'timing':
                timing = None
            continue
        group = GROUP.match(line)
        if group:
            kind, argument = group.group(1), unquote(group.group(2))
            stack.append(kind)
            if kind == 'library':
                library = argument
            elif kind == 'pin':
                if argument in pins:
                    raise Failure(f'{where}: pin {argument} appears twice')
                pin = pins[argument] = {'line': index, 'timings': []}
            elif kind == 'timing' and pin is not None:
                timing = {'constraints': {}}
                pin['timings'].append(timing)
            elif kind in ('rise_constraint', 'fall_constraint') and timing is not None:
                if argument != 'scalar':
                    raise Failure(f'{where}: {kind} of pin {name_of(pins, pin)} is a table, not a scalar')
                timing['constraints'][kind[:4]] = None
            continue
        simple = SIMPLE.match(line)
        if simple:
            name, value = simple.group(1), simple.group(2)
            if name == 'time_unit' and stack == ['library']:
                time_unit = unquote(value)
            elif timing is not None and stack[-1] == 'timing':
                timing[name] = unquote(value)
            elif pin is not None and stack[-1] == 'pin':
                pin[name] = unquote(value)
                pin[f'{name}_line'] = index
            continue
        complex_ = COMPLEX.match(line)
        if complex_:
            if complex_.group(1) == 'values' and stack[-1] in ('rise_constraint', 'fall_constraint') and timing is not None:
                timing['constraints'][stack[-1][:4]] = (index, complex_.group(2))
            continue
        raise Failure(f'{where}: cannot parse "{line}"')
    if stack:
        raise Failure(f'the file ends inside {stack[-1]}')
    if time_unit not in TIME_UNITS:
        raise Failure(f'time unit {time_unit} is not one of {", ".join(TIME_UNITS)}')
    return library, pins, TIME_UNITS[time_unit]


def name_of(pins, pin):
    return next(name for name, entry in pins.items() if entry is pin)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--model', required=True)
    parser.add_argument('--checks', required=True)
    parser.add_argument('--slew', type=float, required=True)
    parser.add_argument('--output', required=True)
    parser.add_argument('--tolerance', type=float, default=0.5)
    options = parser.parse_args()

    inputs, checks = read_checks(options.checks)
    with open(options.model) as model:
        lines = model.read().split('\n')
    library, pins, unit = read_view(lines)
    print(f'abstract: {library} from {options.model}, {len(pins)} pins, {len(inputs)} inputs, {len(checks)} setup checks measured')

    # Match the inputs of the view with those of the session
    view_inputs = {name for name, pin in pins.items() if pin.get('direction') == 'input'}
    missing = sorted(set(inputs) - view_inputs)
    if missing:
        raise Failure(f'{len(missing)} inputs missing from the view: {" ".join(missing[:5])}')
    unknown = sorted(view_inputs - set(inputs))
    if unknown:
        raise Failure(f'{len(unknown)} inputs of the view that the session did not list: {" ".join(unknown[:5])}')
    for name, role in inputs.items():
        if (pins[name].get('clock') == 'true') != (role == 'clock'):
            raise Failure(f'{name} is a {role} input, but its clock attribute is {pins[name].get("clock", "absent")}')

    # Replace each setup value, once the written one is confirmed
    replaced = {}
    worst_mismatch = 0.0
    for name, role in inputs.items():
        for timing in pins[name]['timings']:
            kind = timing.get('timing_type')
            if role == 'signal' and kind not in ('setup_rising', 'hold_rising'):
                raise Failure(f'{name} has a {kind} check, which the view session does not measure')
            if kind != 'setup_rising':
                continue
            for edge in ('rise', 'fall'):
                if edge not in timing['constraints']:
                    continue
                entry = timing['constraints'][edge]
                if entry is None:
                    raise Failure(f'{name} {edge} setup check has no values')
                index, text = entry
                written = number(text, f'line {index + 1}') * unit
                if (name, edge) not in checks:
                    raise Failure(f'{name} {edge} setup check of {written:.1f} ps was not measured')
                plain, derated = checks[(name, edge)]
                mismatch = abs(written - plain)
                worst_mismatch = max(worst_mismatch, mismatch)
                if mismatch > options.tolerance:
                    raise Failure(f'{name} {edge} setup check reads {written:.2f} ps in the view and {plain:.2f} ps '
                                  f'from the session, {mismatch:.2f} ps apart')
                indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
                lines[index] = f'{indent}values("{derated / unit:.5f}");'
                replaced[(name, edge)] = (written, derated)
    unmatched = sorted(set(checks) - set(replaced))
    if unmatched:
        raise Failure(f'{len(unmatched)} measured setup checks missing from the view: '
                      f'{" ".join(f"{name} {edge}" for name, edge in unmatched[:5])}')

    # Limit the slew of every signal input to the one the checks were taken at
    limit = options.slew / unit
    after = {}
    for name, role in inputs.items():
        if role != 'signal':
            continue
        pin = pins[name]
        if 'max_transition' in pin:
            raise Failure(f'{name} already has a max_transition of {pin["max_transition"]}')
        if 'capacitance_line' not in pin:
            raise Failure(f'{name} has no capacitance line to place the limit after')
        index = pin['capacitance_line']
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        after[index] = f'{indent}max_transition : {limit:.4f};'

    # Write the view with a note of what rewrote it
    head = (f'/* Rewritten by {SCRIPT} from the view of write_timing_model: setup checks of the '
            f'inputs with the derates of flat timing at {options.slew:g} ps of input slew, and '
            f'max_transition {options.slew:g} ps on every input but the clock and the supplies. */')
    if not lines[0].startswith('library'):
        raise Failure(f'the view does not begin with its library group: "{lines[0]}"')
    result = [head]
    for index, line in enumerate(lines):
        result.append(line)
        if index in after:
            result.append(after[index])
    temporary = f'{options.output}.{os.getpid()}'
    with open(temporary, 'w') as output:
        output.write('\n'.join(result))
    os.replace(temporary, options.output)

    largest = max(replaced.items(), key=lambda item: item[1][1] - item[1][0])
    (name, edge), (written, derated) = largest
    print(f'abstract: {library} {len(replaced)} setup checks rewritten, written and measured within {worst_mismatch:.2f} ps; '
          f'largest change {derated - written:+.1f} ps on {name} {edge} ({written:.1f} to {derated:.1f} ps)')
    print(f'abstract: {library} {len(after)} inputs limited to max_transition {options.slew:g} ps, '
          f'none on {" ".join(name for name, role in inputs.items() if role == "clock")}')
    print(f'abstract: wrote {options.output}')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError) as error:
        print(f'abstract: FAIL {error}', file=sys.stderr)
        sys.exit(1)
