#!/usr/bin/env python3
# usage: check_views.py VIEWS_DIR DESIGN

import re
import sys
from pathlib import Path

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
GDS_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# inputs without a setup or hold arc in the functional view
NO_SETUP = {"scan_en": "held at 0 in mission mode"}
NO_HOLD = {"scan_en": "held at 0 in mission mode",
           "rst_n": "asynchronous, synchronized inside, no hold requirement"}

# the fast view's delays must lie below this share of the slow view's
FAST_RATIO = 0.9


class ViewError(Exception):
    pass


def netlist_ports(path, design):
    text = path.read_text()
    module = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(design), text, re.S | re.M)
    if not module:
        raise ViewError(f"{path.name}: no module {design}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ViewError(f"{path.name}: module {design} has no ports")
    return ports


def parse_lef(path, design):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro or macro.group(1) != design:
        raise ViewError(f"{path.name}: no MACRO {design}")
    body = macro.group(2)
    if not re.search(r"CLASS\s+BLOCK\s*;", body):
        raise ViewError(f"{path.name}: {design} is not CLASS BLOCK")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body)
    if not size:
        raise ViewError(f"{path.name}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"USE\s+(\w+)", pin)
        rects = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "rects": rects}

    obstructions = {}
    obs = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return width, height, pins, obstructions


def check_lef(path, design, ports):
    width, height, pins, obstructions = parse_lef(path, design)
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    extra = sorted(signals - set(ports))
    if missing or extra:
        raise ViewError(f"{path.name}: pins differ from the netlist's ports: missing {missing[:5]}, extra {extra[:5]}")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            raise ViewError(f"{path.name}: no {use} pin {name}")
        if not pins[name]["rects"] or any(rect[0] != "M9" for rect in pins[name]["rects"]):
            raise ViewError(f"{path.name}: supply pin {name} is not on M9 alone")
    for name in ports:
        rects = pins[name]["rects"]
        if not rects:
            raise ViewError(f"{path.name}: pin {name} has no shape")
        on_edge = any(x0 <= 0 or y0 <= 0 or x1 >= width or y1 >= height for _, x0, y0, x1, y1 in rects)
        if not on_edge:
            raise ViewError(f"{path.name}: pin {name} does not reach the edge")
    for layer in METALS[:7]:
        if not obstructions.get(layer):
            raise ViewError(f"{path.name}: no obstruction on {layer}")
    print(f"lef: {design} {width} x {height} um, {len(ports)} signal pins, supplies on M9, "
          f"obstructions on {len(obstructions)} layers")
    return width, height, pins, obstructions


def child_groups(body, kind):
    found = []
    at = 0
    while True:
        match = re.compile(r'\b%s\s*\(\s*"?([^")]*)"?\s*\)\s*\{' % kind).search(body, at)
        if not match:
            return found
        depth = 1
        end = match.end()
        while depth:
            if end >= len(body):
                raise ViewError(f"unbalanced group {kind}({match.group(1)})")
            if body[end] == "{":
                depth += 1
            elif body[end] == "}":
                depth -= 1
            end += 1
        found.append((match.group(1), body[match.end():end - 1]))
        at = end


def table_values(timing, table):
    found = child_groups(timing, table)
    if not found:
        return []
    values = re.search(r'values\s*\(([^)]*)\)', found[0][1])
    if not values:
        raise ViewError(f"table {table} without values")
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values.group(1))]


def parse_liberty(path, design):
    text = path.read_text()
    library = re.search(r'^library\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not library:
        raise ViewError(f"{path.name}: no library group")
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)", text)
    cells = child_groups(text, "cell")
    cell = [body for name, body in cells if name == design]
    if not cell:
        raise ViewError(f"{path.name}: no cell {design}")
    pins = {}
    for name, body in child_groups(cell[0], "pin"):
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = {}
        for timing in child_groups(body, "timing"):
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", timing[1])
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing[1])
            kind = timing_type.group(1) if timing_type else "combinational"
            tables = {table: table_values(timing[1], table)
                      for table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")}
            arcs[(kind, related.group(1) if related else None)] = tables
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs,
                      "clock": bool(re.search(r"clock\s*:\s*true", body))}
    return {"library": library.group(1),
            "voltage": float(voltage.group(1)) if voltage else None,
            "temperature": float(temperature.group(1)) if temperature else None,
            "pins": pins}


def check_liberty(path, design, ports, suffix):
    view = parse_liberty(path, design)
    if view["library"] != f"{design}_{suffix}":
        raise ViewError(f"{path.name}: library {view['library']}, expected {design}_{suffix}")
    pins = view["pins"]
    missing = sorted(set(ports) - set(pins))
    if missing:
        raise ViewError(f"{path.name}: no pin for ports {missing[:5]}")
    clock = pins.get("clk")
    if not clock or not clock["clock"]:
        raise ViewError(f"{path.name}: clk is not a clock pin")
    for kind in ("max_clock_tree_path", "min_clock_tree_path"):
        if (kind, None) not in clock["arcs"]:
            raise ViewError(f"{path.name}: clk has no {kind}")
    for name, direction in ports.items():
        if name == "clk":
            continue
        arcs = pins[name]["arcs"]
        if direction == "output":
            if ("rising_edge", "clk") not in arcs:
                raise ViewError(f"{path.name}: output {name} has no clock-to-output arc")
            continue
        if ("setup_rising", "clk") not in arcs and name not in NO_SETUP:
            raise ViewError(f"{path.name}: input {name} has no setup arc")
        if ("hold_rising", "clk") not in arcs and name not in NO_HOLD:
            raise ViewError(f"{path.name}: input {name} has no hold arc")
    print(f"liberty {suffix}: library {view['library']}, {view['voltage']} V, {view['temperature']} C, "
          f"{len(ports)} ports timed against clk")
    return view


def arc_delay(view, pin, key):
    tables = view["pins"][pin]["arcs"][key]
    values = tables["cell_rise"] + tables["cell_fall"]
    return max(values) if values else None


def check_corners(slow, fast, ports):
    if slow["voltage"] is None or fast["voltage"] is None or not fast["voltage"] > slow["voltage"]:
        raise ViewError(f"fast view at {fast['voltage']} V is not above the slow view's {slow['voltage']} V")
    ratios = []
    checks = [("clk", ("max_clock_tree_path", None)), ("clk", ("min_clock_tree_path", None))]
    checks += [(name, ("rising_edge", "clk")) for name, direction in ports.items() if direction == "output"]
    for pin, key in checks:
        slow_delay = arc_delay(slow, pin, key)
        fast_delay = arc_delay(fast, pin, key)
        if slow_delay is None or fast_delay is None:
            raise ViewError(f"{pin} {key[0]}: no delay table")
        ratio = fast_delay / slow_delay
        if ratio > FAST_RATIO:
            raise ViewError(f"{pin} {key[0]}: fast {fast_delay:.1f} ps against slow {slow_delay:.1f} ps "
                            f"(ratio {ratio:.2f}, limit {FAST_RATIO}); was the fast view written with the slow corner loaded?")
        ratios.append(ratio)
    print(f"corners: {len(ratios)} arcs, fast/slow delay ratio {min(ratios):.2f} to {max(ratios):.2f}")


def check_early(late, early):
    """the early view has the late view's checks and no clock-to-output above the late one's"""
    outputs = 0
    for name, pin in late["pins"].items():
        other = early["pins"].get(name)
        if other is None or set(other["arcs"]) != set(pin["arcs"]):
            raise ViewError(f"{early['library']}: pin {name} has other arcs than in {late['library']}")
        for key, tables in pin["arcs"].items():
            for table, values in tables.items():
                low = other["arcs"][key][table]
                if len(low) != len(values):
                    raise ViewError(f"{early['library']}: {name} {key[0]} {table} has {len(low)} values")
                if key[0] in ("setup_rising", "hold_rising") and any(abs(a - b) > 1e-3 for a, b in zip(low, values)):
                    raise ViewError(f"{early['library']}: {name} {key[0]} differs from {late['library']}")
                if key[0] == "rising_edge":
                    above = [(a, b) for a, b in zip(low, values) if a > b + 1e-3]
                    if above:
                        raise ViewError(f"{early['library']}: {name} clock-to-output {above[0][0]:.1f} ps "
                                        f"above the late view's {above[0][1]:.1f} ps")
        outputs += any(key[0] == "rising_edge" for key in pin["arcs"])
    print(f"early view {early['library']}: same checks, clock-to-output of {outputs} outputs at or below the late view's")


def check_spef(path, design, ports):
    nets = 0
    header_design = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*DESIGN "):
                header_design = line.split()[1].strip('"')
            elif line.startswith("*D_NET"):
                nets += 1
    if header_design != design:
        raise ViewError(f"{path.name}: design {header_design}, expected {design}")
    if nets < len(ports):
        raise ViewError(f"{path.name}: {nets} nets with parasitics")
    print(f"spef: {nets} nets with parasitics")


def check_sdc(path, period):
    text = path.read_text()
    clock = re.search(r"create_clock\s.*-period\s+([\d.]+)", text)
    if not clock or abs(float(clock.group(1)) - period) > 1e-3:
        raise ViewError(f"{path.name}: no clock with period {period} ps")
    if re.search(r"^\s*source\b", text, re.M):
        raise ViewError(f"{path.name}: sources another file")
    print(f"sdc {path.name}: clock period {period:g} ps, self-contained")


def check_gds(path, design, width, height, pins, obstructions):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        raise ViewError(f"{path.name}: top cells {tops}, expected {design}")
    top = layout.top_cell()
    box = top.dbbox()
    if box.left < -1e-3 or box.bottom < -1e-3 or box.right > width + 1e-3 or box.top > height + 1e-3:
        raise ViewError(f"{path.name}: extent {box} outside the LEF's {width} x {height}")
    for metal, number in GDS_LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            raise ViewError(f"{path.name}: no {metal} ({number}/0)")
        drawn = top.dbbox_per_layer(index)
        if drawn.empty():
            continue
        cover = [db.DBox(*rect) for rect in obstructions.get(metal, [])]
        cover += [db.DBox(*rect[1:]) for pin in pins.values() for rect in pin["rects"] if rect[0] == metal]
        if not cover:
            raise ViewError(f"{path.name}: {metal} is drawn but the LEF has no shape on it")
        covered = cover[0]
        for other in cover[1:]:
            covered = covered + other
        if not covered.contains(drawn.p1) or not covered.contains(drawn.p2):
            raise ViewError(f"{path.name}: {metal} drawn over {drawn}, beyond the LEF's shapes {covered}")
    print(f"gds: top cell {design}, extent {box.width():.2f} x {box.height():.2f} um, metal within the LEF's shapes")


def main(argv):
    if len(argv) != 2:
        print("usage: check_views.py VIEWS_DIR DESIGN")
        return 2
    views, design = Path(argv[0]), argv[1]
    try:
        files = {kind: views / name for kind, name in {
            "netlist": f"{design}.v", "lef": f"{design}.lef", "gds": f"{design}.gds", "spef": f"{design}.spef",
            "ss": f"{design}_ss.lib", "ff": f"{design}_ff.lib",
            "ss_early": f"{design}_ss_early.lib", "ff_early": f"{design}_ff_early.lib",
            "func": f"{design}_func.sdc", "shift": f"{design}_shift.sdc"}.items()}
        for kind, path in files.items():
            if not path.is_file() or path.stat().st_size == 0:
                raise ViewError(f"missing or empty view {path}")
        ports = netlist_ports(files["netlist"], design)
        print(f"netlist: {len(ports)} port bits")
        width, height, pins, obstructions = check_lef(files["lef"], design, ports)
        slow = check_liberty(files["ss"], design, ports, "ss")
        fast = check_liberty(files["ff"], design, ports, "ff")
        check_corners(slow, fast, ports)
        check_early(slow, check_liberty(files["ss_early"], design, ports, "ss_early"))
        check_early(fast, check_liberty(files["ff_early"], design, ports, "ff_early"))
        check_spef(files["spef"], design, ports)
        check_sdc(files["func"], 1000)
        check_sdc(files["shift"], 10000)
        check_gds(files["gds"], design, width, height, pins, obstructions)
    except ViewError as error:
        print(f"views: FAIL: {error}")
        return 1
    print("views: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
