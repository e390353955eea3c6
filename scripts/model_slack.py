#!/usr/bin/env python3
# usage: model_slack.py calibrate RAW_LIB FLAT_REPORT CHIP_REPORT LATE_LIB EARLY_LIB
#        model_slack.py check REPORT_DIR
#
# Reports come from model_timing.tcl. The difference between a port's slack
# through the model and its flat slack is the model's error, positive where
# the model is optimistic.

import re
import sys
from pathlib import Path

# after calibration the chip-level slack must equal the flat slack within this
TOLERANCE = 1.0

CORNERS = {"slow": "ss", "fast": "ff"}


class ModelError(Exception):
    pass


def load_report(path):
    path = Path(path)
    if not path.is_file():
        raise ModelError(f"{path}: missing")
    reference = None
    ports = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "side" and len(words) == 4:
            continue
        if words[0] == "reference" and len(words) == 6:
            reference = {"late": float(words[3]), "early": float(words[5])}
        elif words[0] == "port" and len(words) == 11:
            slack = {}
            for key, value in zip(words[3::2], words[4::2]):
                slack[key] = None if value == "none" else float(value)
            if set(slack) != {"setup_rise", "setup_fall", "hold_rise", "hold_fall"}:
                raise ModelError(f"{path}:{number}: unexpected checks {sorted(slack)}")
            ports[words[1]] = (words[2], slack)
        elif words[0] == "end" and len(words) == 1:
            ended = True
        else:
            raise ModelError(f"{path}:{number}: unparsed line: {line}")
    if reference is None or not ports or not ended:
        raise ModelError(f"{path}: incomplete report")
    return reference, ports


def errors(flat_path, chip_path):
    """{(port, check_edge): chip slack minus flat slack, both from the same budgets}"""
    reference, flat = load_report(flat_path)
    _, chip = load_report(chip_path)
    if set(flat) != set(chip):
        raise ModelError(f"ports differ: {sorted(set(flat) ^ set(chip))}")

    # The flat budgets start at the reference register's clock, late for
    # setup and early for hold; through the model they start at the clock port.
    shift = {("input", "setup"): -reference["late"], ("input", "hold"): reference["early"],
             ("output", "setup"): reference["late"], ("output", "hold"): -reference["early"]}
    found = {}
    for port, (direction, flat_slack) in flat.items():
        chip_direction, chip_slack = chip[port]
        if chip_direction != direction:
            raise ModelError(f"{port}: {direction} flat, {chip_direction} through the model")
        for key, value in flat_slack.items():
            if (value is None) != (chip_slack[key] is None):
                raise ModelError(f"{port} {key}: a path on one side only "
                                 f"(flat {value}, model {chip_slack[key]})")
            if value is None:
                continue
            check = key.split("_")[0]
            found[(port, key)] = chip_slack[key] + shift[(direction, check)] - value
    return found


def shift_values(block, table, amount):
    def shifted(match):
        numbers = [float(value) + amount for value in match.group(2).split(",")]
        return match.group(1) + ", ".join(f"{value:.5f}" for value in numbers) + match.group(3)

    pattern = re.compile(r'(%s\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*")([^"]*)("\s*\))' % table, re.S)
    result, count = pattern.subn(shifted, block)
    if count != 1:
        raise ModelError(f"{count} tables {table} in one timing group")
    return result


def calibrate(raw_path, flat_path, chip_path, late_path, early_path):
    found = errors(flat_path, chip_path)
    text = Path(raw_path).read_text()
    library = re.search(r'^library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not library:
        raise ModelError(f"{raw_path}: no library group")

    # each pin group with its timing groups, in the order of the file
    views = {"late": text, "early": text}
    used = set()
    for name in {port for port, _ in found}:
        pin = re.search(r'pin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(name), text)
        if not pin:
            raise ModelError(f"{raw_path}: no pin {name}")
        for side in views:
            view = views[side]
            start = re.search(r'pin\s*\(\s*"%s"\s*\)\s*\{' % re.escape(name), view).end()
            depth, end = 1, start
            while depth:
                depth += {"{": 1, "}": -1}.get(view[end], 0)
                end += 1
            body = view[start:end]
            groups = []
            for timing in re.finditer(r'timing\s*\(\s*\)\s*\{', body):
                depth, stop = 1, timing.end()
                while depth:
                    depth += {"{": 1, "}": -1}.get(body[stop], 0)
                    stop += 1
                groups.append((timing.start(), stop))
            for first, last in reversed(groups):
                group = body[first:last]
                kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
                kind = kind.group(1) if kind else "combinational"
                for edge in ("rise", "fall"):
                    if kind in ("setup_rising", "hold_rising"):
                        key = (name, f"{kind.split('_')[0]}_{edge}")
                        if key in found:
                            group = shift_values(group, f"{edge}_constraint", found[key])
                            used.add(key)
                    elif kind == "rising_edge":
                        # the late view takes the setup error, the early one the hold error
                        check = "setup" if side == "late" else "hold"
                        key = (name, f"{check}_{edge}")
                        if key in found:
                            amount = found[key] if side == "late" else -found[key]
                            group = shift_values(group, f"cell_{edge}", amount)
                            used.add(key)
                    elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                        raise ModelError(f"{name}: timing type {kind} is not calibrated")
                body = body[:first] + group + body[last:]
            views[side] = view[:start] + body + view[end:]

    missing = sorted(set(found) - used)
    if missing:
        raise ModelError(f"no arc for {len(missing)} port checks, first {missing[0]}")

    name = library.group(1)
    early = re.sub(r'^(library\s*\(\s*"?)%s("?\s*\))' % name, r"\g<1>%s_early\2" % name,
                   views["early"], count=1, flags=re.M)
    Path(late_path).write_text(views["late"])
    Path(early_path).write_text(early)
    worst = max(found.values())
    print(f"{Path(raw_path).name}: {len(used)} port checks calibrated, "
          f"the raw model was optimistic by up to {worst:.1f} ps")


def check(directory):
    directory = Path(directory)
    failed = False
    for corner in CORNERS:
        found = errors(directory / f"flat_{corner}.txt", directory / f"model_{corner}.txt")
        if not found:
            raise ModelError(f"{corner}: no port paths")
        print(f"{corner}: {len(found)} port checks through the model")
        for check_name in ("setup", "hold"):
            values = {key: value for key, value in found.items() if key[1].startswith(check_name)}
            worst = max(values, key=lambda key: abs(values[key]))
            print(f"  {check_name}: model minus flat slack from {min(values.values()):.2f} "
                  f"to {max(values.values()):.2f} ps, largest at {worst[0]} {worst[1]}")
        over = {key: value for key, value in found.items() if abs(value) > TOLERANCE}
        for (port, key), value in sorted(over.items(), key=lambda item: -abs(item[1]))[:10]:
            print(f"  FAIL {port} {key}: {value:+.2f} ps against the flat run (tolerance {TOLERANCE} ps)")
        if over:
            print(f"  FAIL {len(over)} port checks outside {TOLERANCE} ps")
            failed = True
    print("models: " + ("fail" if failed else "pass"))
    return 1 if failed else 0


def main(argv):
    try:
        if len(argv) == 7 and argv[1] == "calibrate":
            calibrate(*argv[2:])
            return 0
        if len(argv) == 3 and argv[1] == "check":
            return check(argv[2])
    except ModelError as error:
        print(f"models: FAIL: {error}")
        return 1
    print("usage: model_slack.py calibrate RAW_LIB FLAT_REPORT CHIP_REPORT LATE_LIB EARLY_LIB\n"
          "       model_slack.py check REPORT_DIR")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
