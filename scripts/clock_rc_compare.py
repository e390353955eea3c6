#!/usr/bin/env python3
"""Clock nets on the global-route estimate against the final extraction.

Reads the two reports of scripts/clock_rc_probe.tcl (one line per pin of a
clock net: net, D or L, pin, arrival, slew, master) and prints

* the arrival error (estimate minus extraction) at every register and
  SRAM clock pin, with its spread, which is the skew that the estimate gets
  wrong, and at the earliest pin and the loads of the first branch;
* the wire delay (driver output to load input) error of the clock nets,
  with the nets that the estimate makes fastest against the extraction;
* the clock nets with the highest extracted slew at a load.

A probe, not a check: it judges nothing. It stops on a report that is
missing, empty, unparsed, or whose nets and pins differ from the other's.
"""
import statistics
import sys
from collections import defaultdict


def load(path):
    pins = {}
    drivers = {}
    loads = defaultdict(list)
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ('D', 'L'):
                sys.exit(f'{path}:{number}: unparsed line: {line.rstrip()}')
            net, kind, pin, arrival, slew, master = fields
            try:
                pins[pin] = (net, kind, float(arrival), float(slew), master)
            except ValueError:
                sys.exit(f'{path}:{number}: unparsed number: {line.rstrip()}')
            if kind == 'D':
                drivers[net] = pin
            else:
                loads[net].append(pin)
    if not pins:
        sys.exit(f'{path}: no pins')
    return pins, drivers, loads


def spread(values):
    return (f'median {statistics.median(values):+.1f}, '
            f'{min(values):+.1f} to {max(values):+.1f} ps')


def main(grt_path, final_path, count=10):
    grt, grt_drivers, _ = load(grt_path)
    final, drivers, loads = load(final_path)
    if set(grt) != set(final) or grt_drivers != drivers:
        sys.exit('clock_rc_compare: the two reports hold different clock pins')

    sinks = [pin for pin, (_, kind, _, _, master) in final.items()
             if kind == 'L' and pin.rsplit('/', 1)[1] in ('CLK', 'clk')
             and not master.startswith('ICG')]
    if not sinks:
        sys.exit('clock_rc_compare: no register or SRAM clock pin')
    error = [grt[pin][2] - final[pin][2] for pin in sinks]
    print(f'{len(drivers)} clock nets, {len(final)} pins, {len(sinks)} '
          f'register and SRAM clock pins')
    print(f'arrival, estimate minus extraction: {spread(error)}; '
          f'range {max(error) - min(error):.1f} ps')
    first = min(final, key=lambda pin: final[pin][2])
    print(f'earliest pin {first}: {grt[first][2] - final[first][2]:+.1f} ps')
    # the first branch: the earliest driven net with more than one load
    branch = min((net for net in drivers if len(loads[net]) > 1),
                 key=lambda net: final[drivers[net]][2])
    print(f'first branch {branch}: loads '
          f'{spread([grt[pin][2] - final[pin][2] for pin in loads[branch]])}')

    wires = []
    for net, driver in drivers.items():
        for pin in loads[net]:
            estimate = grt[pin][2] - grt[driver][2]
            extracted = final[pin][2] - final[driver][2]
            wires.append((estimate - extracted, net, pin, estimate, extracted,
                          grt[pin][3], final[pin][3], len(loads[net])))
    print(f'wire delay, estimate minus extraction: '
          f'{spread([wire[0] for wire in wires])} over {len(wires)} loads')
    print(f'{count} loads that the estimate makes fastest:')
    print('  error  estimate  extracted  slew est/ext  fanout  net  load')
    for wire in sorted(wires)[:count]:
        print(f'  {wire[0]:+6.1f}  {wire[3]:7.1f}  {wire[4]:9.1f}  '
              f'{wire[5]:5.1f}/{wire[6]:5.1f}  {wire[7]:6d}  {wire[1]}  {wire[2]}')

    slews = defaultdict(float)
    for net in drivers:
        for pin in loads[net]:
            slews[net] = max(slews[net], final[pin][3])
    print(f'{count} clock nets with the highest extracted load slew:')
    print('  slew  estimate  fanout  driver  net')
    for net in sorted(slews, key=lambda net: -slews[net])[:count]:
        estimate = max(grt[pin][3] for pin in loads[net])
        print(f'  {slews[net]:5.1f}  {estimate:8.1f}  {len(loads[net]):6d}  '
              f'{final[drivers[net]][4]}  {net}')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit('usage: clock_rc_compare.py GRT_REPORT FINAL_REPORT')
    main(sys.argv[1], sys.argv[2])
