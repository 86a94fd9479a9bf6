#!/usr/bin/env python3
"""Late and early Liberty views of the block at one corner.

Reads the timing model that write_timing_model wrote (for its header, bus
types, pin directions and pin capacitances) and the port tables that
flow/handoff_model.tcl measured on the final netlist and SPEF in func and
in shift, and writes

  NAME_max.lib  setup and hold constraints, late clock-to-output delays
  NAME_min.lib  the same constraints, early clock-to-output delays

to be read with read_liberty -max and -min. Every timing group of the
model is replaced by the measured ones; the model's own arcs carry one
delay per arc and none for the DFI ports.

Arcs, all measured against the clock at its port, derated and with the
block's clock tree inside:
  PHY ports             clk_phy
  AXI4-Lite ports       aclk
  DFI ports             dfi_clk, an output of the block, whose clk_phy to
                        dfi_clk arc is a rising_edge arc
  rst_phy_n             a setup arc on clk_phy from its 2 ns bound, no hold
  scan_in, scan_out     scan_clk, measured in shift (no functional budget;
                        see flow/handoff_model.tcl)
Each constraint and delay is the worse of rise and fall, for both. Delays
are tables over the clock's input transition and the output load,
constraints over the input transition, measured with the same transition at
every input.
"""
import argparse
import collections
import re
import sys


def fail(message):
    print(f"ERROR: handoff liberty: {message}")
    sys.exit(1)


def read_table(path, shift=False):
    """{port: {direction, clock, period, rows {(slew, load): (setup, hold, slew_max, slew_min)}}},
    {(slew, load): [late rise, late fall, early rise, early fall]}, slews, loads

    The shift table has no dfi_clk rows, and its grid is that of its ports."""
    ports = collections.OrderedDict()
    clock = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith('#') or not line.strip():
                continue
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'port' and len(fields) == 11:
                _, name, direction, related, slew, load, period, setup, hold, slew_max, slew_min = fields
                entry = ports.setdefault(name, {'direction': direction, 'clock': related, 'period': float(period),
                                                'rows': {}})
                entry['rows'][(float(slew), float(load))] = (setup, hold, slew_max, slew_min)
            elif fields[0] == 'clock' and len(fields) == 11:
                clock[(float(fields[4]), float(fields[5]))] = [float(value) for value in fields[7:11]]
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    if not ports or bool(clock) == shift:
        fail(f"{path} has no ports, or dfi_clk rows where they do not belong")
    points = clock if clock else {key for port in ports.values() for key in port['rows']}
    slews = sorted({key[0] for key in points})
    loads = sorted({key[1] for key in points})
    grid = {(slew, load) for slew in slews for load in loads}
    if clock and set(clock) != grid:
        fail(f"{path}: dfi_clk was not measured at every transition and load")
    for name, port in ports.items():
        if set(port['rows']) != grid:
            fail(f"{path}: {name} was not measured at every transition and load")
    return ports, clock, slews, loads


def number(text):
    return None if text == 'none' else float(text)


def values(numbers):
    return ', '.join(f'{value:.3f}' for value in numbers)


def table_group(name, grid, indent):
    """A table over transition (rows) and load (columns)."""
    pad = ' ' * indent
    rows = ', \\\n'.join(f'{pad}         "{values(row)}"' for row in grid)
    return [f'{pad}{name}(gbx_slew_load) {{', f'{pad}  values( \\', rows + ');', f'{pad}}}']


def constraint_group(name, numbers, indent):
    pad = ' ' * indent
    return [f'{pad}{name}(gbx_slew) {{', f'{pad}  values("{values(numbers)}");', f'{pad}}}']


def arcs(name, port, early, clock_rows, slews, loads):
    """Timing groups of one pin, as lines at the pin's indent plus two."""
    lines = []
    pad = ' ' * 6
    if name == 'dfi_clk':
        rise = [[clock_rows[(slew, load)][2 if early else 0] for load in loads] for slew in slews]
        fall = [[clock_rows[(slew, load)][3 if early else 1] for load in loads] for slew in slews]
        lines += [f'{pad}timing() {{', f'{pad}  related_pin : "clk_phy";', f'{pad}  timing_type : rising_edge;']
        lines += table_group('cell_rise', rise, 8) + table_group('cell_fall', fall, 8)
        lines.append(f'{pad}}}')
        return lines
    if port is None:
        return lines
    clock = 'clk_phy' if port['clock'] == 'reset' else port['clock']
    rows = port['rows']
    if port['direction'] == 'input':
        setups, holds = [], []
        for slew in slews:
            # An input's constraint does not depend on the output loads.
            found = {rows[(slew, load)][:2] for load in loads}
            if len(found) > 1:
                fail(f"{name}: an input's slack moved with the output load at {slew} ps: {sorted(found)}")
            setup, hold = found.pop()
            setups.append(number(setup))
            holds.append(number(hold))
        for kind, found, value in (('hold_rising', holds, lambda slack: -slack),
                                   ('setup_rising', setups, lambda slack: port['period'] - slack)):
            if set(found) == {None}:
                continue
            if None in found:
                fail(f"{name}: {kind} is timed at some transitions only")
            lines += [f'{pad}timing() {{', f'{pad}  related_pin : "{clock}";', f'{pad}  timing_type : {kind};']
            numbers = [value(slack) for slack in found]
            lines += constraint_group('rise_constraint', numbers, 8) + constraint_group('fall_constraint', numbers, 8)
            lines.append(f'{pad}}}')
        return lines
    setups = [[number(rows[(slew, load)][0]) for load in loads] for slew in slews]
    holds = [[number(rows[(slew, load)][1]) for load in loads] for slew in slews]
    flat = [value for row in setups + holds for value in row]
    if set(flat) == {None}:
        return lines
    if None in flat:
        fail(f"{name}: an output is timed at some transitions or loads only")
    delays = holds if early else [[port['period'] - slack for slack in row] for row in setups]
    edges = [[float(rows[(slew, load)][3 if early else 2]) for load in loads] for slew in slews]
    lines += [f'{pad}timing() {{', f'{pad}  related_pin : "{clock}";', f'{pad}  timing_type : rising_edge;']
    lines += table_group('cell_rise', delays, 8) + table_group('rise_transition', edges, 8)
    lines += table_group('cell_fall', delays, 8) + table_group('fall_transition', edges, 8)
    lines.append(f'{pad}}}')
    return lines


def write_view(model_lines, ports, clock_rows, slews, loads, early, library, path, source):
    out = []
    seen = set()
    pin = None
    depth = 0
    skip = 0
    header_done = False
    for line in model_lines:
        stripped = line.strip()
        if not header_done and re.match(r'library\s*\(', stripped):
            out.append(f'/* Generated by flow/handoff_liberty.py from {source}; do not edit. */')
            out.append(f'library ({library}) {{')
            continue
        if not header_done and stripped.startswith('lu_table_template'):
            header_done = True
            out += ['  lu_table_template(gbx_slew_load) {', '    variable_1 : input_net_transition;',
                    '    variable_2 : total_output_net_capacitance;', f'    index_1("{values(slews)}");',
                    f'    index_2("{values(loads)}");', '  }',
                    '  lu_table_template(gbx_slew) {', '    variable_1 : constrained_pin_transition;',
                    f'    index_1("{values(slews)}");', '  }']
        if skip:
            skip += stripped.count('{') - stripped.count('}')
            continue
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            depth = 1
            out.append(line)
            # The model takes scan_clk for data, as it is no clock in func.
            if pin == 'scan_clk':
                out.append(line[:len(line) - len(line.lstrip())] + '  clock : true;')
            continue
        if pin is not None:
            if stripped.startswith('timing()') or stripped.startswith('timing ()'):
                skip = stripped.count('{') - stripped.count('}')
                continue
            depth += stripped.count('{') - stripped.count('}')
            if depth == 0:
                out += arcs(pin, ports.get(pin), early, clock_rows, slews, loads)
                seen.add(pin)
                pin = None
            out.append(line)
            continue
        out.append(line)
    missing = set(ports) - seen
    if missing:
        fail(f"ports measured but not in the model: {sorted(missing)[:5]}")
    if 'dfi_clk' not in seen or 'scan_clk' not in seen:
        fail("the model has no dfi_clk or no scan_clk pin")
    unmeasured = sorted(name for name in seen if re.match(r'scan_(in|out)\[', name) and name not in ports)
    if unmeasured:
        fail(f"scan ports of the model without shift arcs: {unmeasured[:5]}")
    with open(path, 'w') as view:
        view.write('\n'.join(out) + '\n')


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--model', required=True, help='library written by write_timing_model')
    parser.add_argument('--ports', required=True, help='table written by flow/handoff_model.tcl in func')
    parser.add_argument('--shift-ports', required=True, help='table written by flow/handoff_model.tcl in shift')
    parser.add_argument('--name', required=True, help='library name, for instance shannon_gbx_slow')
    parser.add_argument('--out', required=True, help='folder of the views')
    parser.add_argument('--source', required=True, help='run and commit named in the header')
    args = parser.parse_args()
    ports, clock_rows, slews, loads = read_table(args.ports)
    shift_ports, _, shift_slews, shift_loads = read_table(args.shift_ports, shift=True)
    if (shift_slews, shift_loads) != (slews, loads):
        fail(f"{args.shift_ports} was measured at {shift_slews} ps and {shift_loads} fF, "
             f"the functional table at {slews} ps and {loads} fF")
    if set(shift_ports) & set(ports):
        fail(f"ports in both tables: {sorted(set(shift_ports) & set(ports))[:5]}")
    if any(port['clock'] != 'scan_clk' for port in shift_ports.values()):
        fail(f"{args.shift_ports} has a port on a clock other than scan_clk")
    ports.update(shift_ports)
    with open(args.model) as model:
        model_lines = model.read().split('\n')
    for early, suffix in ((False, 'max'), (True, 'min')):
        write_view(model_lines, ports, clock_rows, slews, loads, early, f'{args.name}_{suffix}',
                   f'{args.out}/{args.name}_{suffix}.lib', args.source)
    timed = sum(1 for port in ports.values() if any(row[0] != 'none' or row[1] != 'none'
                                                     for row in port['rows'].values()))
    print(f"handoff: {args.name}_max.lib and {args.name}_min.lib written, {timed} of {len(ports)} ports timed, "
          f"{len(shift_ports)} of them in shift on scan_clk, input transitions {slews} ps, loads {loads} fF")


if __name__ == '__main__':
    main()
