#!/usr/bin/env python3
# ----------------------------------------------------------------------
# soc_timing.py: SoC-side port timing read from the macro's timing models
# ----------------------------------------------------------------------
"""Print the figures of the Konya-DDCE Integration Notes, section 3.5,
from a slow and a fast timing model of the macro, in ps after the
core_clk edge at the macro's pin:

- latest sample arrival: the period less the largest setup_rising arc of
  the s0_axis_* and s1_axis_* pins;
- sample held until: the largest hold_rising arc of those pins;
- the same two for m_axis_tready;
- earliest and latest record output change: the smallest and largest
  rising_edge arc (cell_rise, cell_fall) of m_axis_tdata, m_axis_tvalid
  and m_axis_tlast, interpolated at a 10-fF load.

Each figure names the pin and edge that set it. Any pin group, arc or
table that cannot be read, or a model without the pins of an interface,
stops the script with FAIL and a non-zero status.

Usage: soc_timing.py PERIOD_PS SLOW.lib FAST.lib
"""

import re
import sys

LOAD_FF = 10.0


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pin_groups(text, path):
    """Map each pin name to the text of its group (nested braces)."""
    groups = {}
    for match in re.finditer(r'\n\s*pin\("([^"]+)"\)\s*\{', text):
        depth = 1
        at = match.end()
        while depth:
            brace = re.compile(r'[{}]').search(text, at)
            if brace is None:
                fail(f"{path}: pin group {match.group(1)} does not close")
            depth += 1 if brace.group() == '{' else -1
            at = brace.end()
        groups[match.group(1)] = text[match.end():at]
    if not groups:
        fail(f"{path}: no pin groups")
    return groups


def arcs(group, pin, path):
    """Each timing() group of a pin as (timing_type, {table: (index, values)})."""
    found = []
    for match in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', group, re.S):
        body = match.group(1)
        kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', body)
        if kind is None:
            fail(f"{path}: an arc of {pin} has no timing_type")
        tables = {}
        for table in re.finditer(r'(\w+)\((\w+)\)\s*\{(.*?)\}', body, re.S):
            name, template, inner = table.groups()
            values = re.search(r'values\("([^"]+)"\)', inner)
            if values is None:
                fail(f"{path}: table {name} of {pin} has no values")
            numbers = [float(v) for v in values.group(1).split(',')]
            index = None
            if template != 'scalar':
                found_index = re.search(r'index_1\("([^"]+)"\)', inner)
                if found_index is None:
                    fail(f"{path}: table {name} of {pin} has no index_1")
                index = [float(v) for v in found_index.group(1).split(',')]
                if len(index) != len(numbers):
                    fail(f"{path}: table {name} of {pin} has {len(index)} indices and {len(numbers)} values")
            elif len(numbers) != 1:
                fail(f"{path}: scalar table {name} of {pin} has {len(numbers)} values")
            tables[name] = (index, numbers)
        found.append((kind.group(1), tables))
    return found


def at_load(index, values, load):
    if index is None:
        return values[0]
    if load <= index[0]:
        lo = 0
    elif load >= index[-1]:
        lo = len(index) - 2
    else:
        lo = max(i for i in range(len(index) - 1) if index[i] <= load)
    x0, x1 = index[lo], index[lo + 1]
    return values[lo] + (load - x0) * (values[lo + 1] - values[lo]) / (x1 - x0)


def figures(period, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error}")
    groups = pin_groups(text, path)

    def pins(pattern):
        chosen = sorted(name for name in groups if re.fullmatch(pattern, name))
        if not chosen:
            fail(f"{path}: no pin matches {pattern}")
        return chosen

    def constraint(names, kind):
        best = None
        for name in names:
            found = [tables for arc_kind, tables in arcs(groups[name], name, path) if arc_kind == kind]
            if len(found) != 1:
                fail(f"{path}: pin {name} has {len(found)} {kind} arcs, not 1")
            for table, edge in (('rise_constraint', 'rising'), ('fall_constraint', 'falling')):
                if table not in found[0]:
                    fail(f"{path}: the {kind} arc of {name} has no {table}")
                value = found[0][table][1][0]
                if best is None or value > best[0]:
                    best = (value, name, edge)
        return best

    def output(names, pick):
        best = None
        for name in names:
            found = [tables for arc_kind, tables in arcs(groups[name], name, path) if arc_kind == 'rising_edge']
            if len(found) != 1:
                fail(f"{path}: pin {name} has {len(found)} rising_edge arcs, not 1")
            for table, edge in (('cell_rise', 'rising'), ('cell_fall', 'falling')):
                if table not in found[0]:
                    fail(f"{path}: the rising_edge arc of {name} has no {table}")
                value = at_load(*found[0][table], LOAD_FF)
                if best is None or pick(value, best[0]):
                    best = (value, name, edge)
        return best

    samples = pins(r's[01]_axis_\w+(\[\d+\])?')
    ready = pins(r'm_axis_tready')
    records = pins(r'm_axis_(tdata\[\d+\]|tvalid|tlast)')
    rows = []
    value, name, edge = constraint(samples, 'setup_rising')
    rows.append(('Latest sample arrival', period - value, name, edge))
    value, name, edge = constraint(samples, 'hold_rising')
    rows.append(('Sample held until', value, name, edge))
    value, name, edge = constraint(ready, 'setup_rising')
    rows.append(('Latest m_axis_tready arrival', period - value, name, edge))
    value, name, edge = constraint(ready, 'hold_rising')
    rows.append(('m_axis_tready held until', value, name, edge))
    rows.append(('Earliest record output change',) + output(records, lambda a, b: a < b))
    rows.append(('Latest record output change',) + output(records, lambda a, b: a > b))
    return rows


def main():
    if len(sys.argv) != 4:
        fail("usage: soc_timing.py PERIOD_PS SLOW.lib FAST.lib")
    period = float(sys.argv[1])
    for corner, path in (('slow', sys.argv[2]), ('fast', sys.argv[3])):
        for figure, value, name, edge in figures(period, path):
            print(f"{figure:32s} {corner:5s} {value:9.1f} ps  {name}, {edge}")


if __name__ == '__main__':
    main()
