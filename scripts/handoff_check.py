import argparse
import re
import sys
from pathlib import Path

DESIGN = "shannon_gbx"
SUPPLIES = {"VDD", "VSS"}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS {text}")


def bits(declarations):
    names = set()
    for msb, lsb, name in declarations:
        if msb is None:
            names.add(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            names.update(f"{name}[{index}]" for index in range(low, high + 1))
    return names


def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(rf"^module {DESIGN} \(.*?^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"MISS netlist: no module {DESIGN} in {path}")
    found = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", module.group(0), re.M):
        found[name] = (direction, msb or None, lsb or None)
    return found


def lef_macro(path):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {DESIGN}\b(.*?)^END {DESIGN}\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"MISS lef: no MACRO {DESIGN} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, use in re.findall(r"^\s*PIN (\S+)(?:(?!^\s*END ).)*?USE (\w+)", body, re.S | re.M):
        pins[name] = use
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def liberty_pins(path):
    text = Path(path).read_text()
    cell = re.search(rf'cell \("?{DESIGN}"?\)', text)
    if not cell:
        sys.exit(f"MISS liberty: no cell {DESIGN} in {path}")
    return set(re.findall(r'^\s*pin\("([^"]+)"\)', text[cell.end():], re.M)) - SUPPLIES


def pin_groups(text, names):
    """The body of each named pin group, found by brace depth."""
    bodies = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        if match.group(1) not in names:
            continue
        depth = 1
        end = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, end)
            if brace is None:
                break
            depth += 1 if brace.group(0) == "{" else -1
            end = brace.end()
        bodies[match.group(1)] = text[match.end():end]
    return bodies


def timing_types(body):
    return {(related, kind) for related, kind in re.findall(
        r'timing\(\)\s*\{\s*related_pin\s*:\s*"([^"]+)";\s*timing_type\s*:\s*(\w+);', body)}


# The arcs that a chip-level shift analysis needs, on every scan data bit
SCAN_ARCS = {"in": ("setup_rising", "hold_rising"), "out": ("rising_edge",)}


def check_scan_arcs(views, signals):
    scan_bits = sorted(name for name in signals if re.match(r"scan_(in|out)\[", name))
    if not scan_bits:
        miss("scan arcs: the netlist has no scan_in or scan_out bits")
        return
    for corner in ("slow", "fast"):
        for side in ("max", "min"):
            view = f"the {corner} {side} Liberty"
            text = Path(views, f"{DESIGN}_{corner}_{side}.lib").read_text()
            bodies = pin_groups(text, set(scan_bits) | {"scan_clk"})
            if "clock : true;" not in bodies.get("scan_clk", ""):
                miss(f"scan arcs: scan_clk is not a clock pin in {view}")
            found = 0
            for name in scan_bits:
                arcs = timing_types(bodies.get(name, ""))
                for kind in SCAN_ARCS[name[5:].split("[")[0]]:
                    if ("scan_clk", kind) in arcs:
                        found += 1
                    else:
                        miss(f"scan arcs: {name} has no {kind} arc on scan_clk in {view}")
            print(f"CHECK scan arcs: {found} arcs on scan_clk over {len(scan_bits)} scan bits in {view}")


# VIEWS
def check_views(options):
    views = Path(options.views)
    ports = netlist_ports(views / "6_final.v")
    signals = bits([(msb, lsb, name) for name, (direction, msb, lsb) in ports.items()])
    print(f"CHECK netlist 6_final.v: module {DESIGN}, {len(ports)} port names, {len(signals)} port bits")

    pg_ports = netlist_ports(views / f"{DESIGN}_pg.v")
    signal_ports = {name: value for name, value in pg_ports.items() if name not in SUPPLIES}
    if not SUPPLIES <= set(pg_ports) or signal_ports != ports:
        miss(f"netlist with supplies: its ports are not those of 6_final.v with {' and '.join(sorted(SUPPLIES))}")
    else:
        print(f"CHECK netlist {DESIGN}_pg.v: the same ports and VDD, VSS")

    size, lef_pins = lef_macro(views / f"{DESIGN}.lef")
    lef_signals = {name for name, use in lef_pins.items() if use == "SIGNAL"}
    lef_supplies = {name for name, use in lef_pins.items() if use in ("POWER", "GROUND")}
    die = tuple(options.die)
    print(f"CHECK lef {DESIGN}.lef: SIZE {size[0]} BY {size[1]} um, {len(lef_signals)} signal pins, "
          f"supplies {' '.join(sorted(lef_supplies))}")
    if size is None or abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        miss(f"lef: SIZE {size} is not the die of {die[0]} x {die[1]} um")
    if lef_supplies != SUPPLIES:
        miss(f"lef: supply pins {sorted(lef_supplies)}, expected {sorted(SUPPLIES)}")

    views_by_name = {"the LEF": lef_signals, "the netlist": signals}
    for corner in ("slow", "fast"):
        for side in ("max", "min"):
            views_by_name[f"the {corner} {side} Liberty"] = liberty_pins(views / f"{DESIGN}_{corner}_{side}.lib")
    every = set().union(*views_by_name.values())
    for name in sorted(every):
        holders = [view for view, names in views_by_name.items() if name in names]
        if len(holders) != len(views_by_name):
            lacking = [view for view in views_by_name if view not in holders]
            miss(f"ports: {name} is in {', '.join(holders)} but not in {', '.join(lacking)}")
    print(f"CHECK ports: {len(every)} names over {', '.join(views_by_name)}")
    check_scan_arcs(views, signals)

    built = (views / "pin_order.txt").read_text().splitlines()
    committed = [line for line in Path(options.pin_order).read_text().splitlines() if not line.startswith("#")]
    if built != committed:
        differing = sum(1 for left, right in zip(built, committed) if left != right) + abs(len(built) - len(committed))
        miss(f"pin order: {differing} lines of the database's list differ from {options.pin_order}")
    else:
        print(f"CHECK pin order: {len(built)} pins, the committed list matches the database")

    # Wrapper for the abstract: the block's ports wired straight to its own
    wrapper = [f"module handoff_top ("]
    wrapper.append("  " + ",\n  ".join(sorted(ports)) + ");")
    for name in sorted(ports):
        direction, msb, lsb = ports[name]
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        wrapper.append(f"  {direction}{width} {name};")
    wrapper.append(f"  {DESIGN} u_gbx (")
    wrapper.append(",\n".join(f"    .{name}({name})" for name in sorted(ports)) + ");")
    wrapper.append("endmodule")
    Path(options.out, "handoff_top.v").write_text("\n".join(wrapper) + "\n")


# GDS
def check_gds(options):
    import klayout.db as db
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"CHECK gds: top cells {' '.join(tops)}, dbu {layout.dbu} um")
    if tops != [DESIGN]:
        miss(f"gds: top cells {tops}, expected exactly {DESIGN}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
    print(f"CHECK gds: {len(layers)} layers: {' '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")
    print(f"CHECK gds: bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
          f"{box.width():.3f} x {box.height():.3f} um")
    die = tuple(options.die)
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - die[0]) > 0.001 \
            or abs(box.height() - die[1]) > 0.001:
        miss(f"gds: bounding box {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f}) "
             f"is not the die of {die[0]} x {die[1]} um at the origin")


# TIMING AT THE PORTS
def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"MISS timing: unparsed line in {path}: {line}")
        port, direction, setup, hold = fields
        slacks[port] = (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return slacks


def group(port):
    name = port.split("[")[0]
    for prefix, label in (("phy", "PHY"), ("dfi", "DFI"), ("axi_", "AXI4-Lite"), ("scan_", "scan")):
        if name.startswith(prefix):
            return label
    return name


def row_name(port):
    return group(port).split()[0].lower()


def check_timing(options):
    tolerance = options.tolerance
    for corner in ("slow", "fast"):
        flat = read_slacks(Path(options.out, f"flat_{corner}.tsv"))
        top = read_slacks(Path(options.out, f"top_{corner}.tsv"))
        if set(flat) != set(top):
            miss(f"timing {corner}: the flat and abstract sessions report different ports")
        table = {}
        for port in sorted(flat):
            direction, flat_setup, flat_hold = flat[port]
            _, top_setup, top_hold = top.get(port, (direction, None, None))
            row = table.setdefault((group(port), direction), {
                "ports": 0, "flat": [None, None], "top": [None, None], "worst": 0.0, "unmodelled": 0, "over": 0})
            row["ports"] += 1
            unmodelled = False
            over = False
            for index, (flat_value, top_value) in enumerate(((flat_setup, top_setup), (flat_hold, top_hold))):
                if flat_value is not None:
                    row["flat"][index] = flat_value if row["flat"][index] is None else min(row["flat"][index], flat_value)
                if top_value is not None:
                    row["top"][index] = top_value if row["top"][index] is None else min(row["top"][index], top_value)
                if flat_value is not None and top_value is None:
                    unmodelled = True
                    if row_name(port) == "scan":
                        row["scan"] = row.get("scan", 0) + 1
                        unmodelled = False
                elif flat_value is None and top_value is not None:
                    miss(f"timing {corner}: {port} is timed through the Liberty but not in the flat design")
                elif flat_value is not None:
                    difference = abs(flat_value - top_value)
                    row["worst"] = max(row["worst"], difference)
                    over = over or difference > tolerance
            row["unmodelled"] += unmodelled
            row["over"] += over
        print(f"CHECK timing {corner}: worst slack at the ports (setup, hold, ps), flat on the SPEF and "
              f"through the Liberty, and the largest difference, tolerance {tolerance} ps")
        for (name, direction), row in sorted(table.items()):
            def pair(values):
                return ", ".join("none" if value is None else f"{value:+.1f}" for value in values)
            print(f"CHECK   {name:10s} {direction:6s} {row['ports']:5d} ports  flat {pair(row['flat']):16s} "
                  f"Liberty {pair(row['top']):16s} difference {row['worst']:.1f}")
            if row["over"]:
                miss(f"timing {corner}: {row['over']} {name} {direction} ports differ by more than {tolerance} ps "
                     f"(up to {row['worst']:.1f} ps)")
            if row.get("scan"):
                print(f"CHECK   {name:10s} {direction:6s} not compared: {row['scan']} arcs timed flat have no "
                      f"functional arc in the Liberty by design (scan_in and scan_out are compared in shift)")
            if row["unmodelled"]:
                miss(f"timing {corner}: {row['unmodelled']} {name} {direction} ports are timed flat but have "
                     f"no timing arc in the Liberty")
        for port, (direction, setup, hold) in sorted(top.items()):
            for check, value in (("setup", setup), ("hold", hold)):
                if value is not None and value < 0:
                    miss(f"timing {corner}: {check} slack {value:+.1f} ps at {port} through the Liberty")


def is_scan_data(port):
    return re.match(r"scan_(in|out)\[", port) is not None


def check_shift(options):
    tolerance = options.tolerance
    for corner in ("slow", "fast"):
        flat = read_slacks(Path(options.out, f"flat_shift_{corner}.tsv"))
        top = read_slacks(Path(options.out, f"top_shift_{corner}.tsv"))
        if set(flat) != set(top):
            miss(f"timing shift {corner}: the flat and abstract sessions report different ports")
        print(f"CHECK timing shift {corner}: worst slack at the scan ports (setup, hold, ps), flat on the SPEF and "
              f"through the Liberty, and the largest difference, tolerance {tolerance} ps")
        for direction in ("input", "output"):
            ports = [port for port in sorted(flat) if is_scan_data(port) and flat[port][0] == direction]
            if not ports:
                miss(f"timing shift {corner}: no scan {direction} in the flat session")
                continue
            worst = {"flat": [None, None], "top": [None, None]}
            largest = 0.0
            over = []
            for port in ports:
                _, flat_setup, flat_hold = flat[port]
                _, top_setup, top_hold = top.get(port, (direction, None, None))
                for index, (flat_value, top_value) in enumerate(((flat_setup, top_setup), (flat_hold, top_hold))):
                    check = ("setup", "hold")[index]
                    if flat_value is None or top_value is None:
                        miss(f"timing shift {corner}: {port} {check} is "
                             f"{'untimed flat' if flat_value is None else 'timed flat'} and "
                             f"{'untimed' if top_value is None else 'timed'} through the Liberty")
                        continue
                    for key, value in (("flat", flat_value), ("top", top_value)):
                        current = worst[key][index]
                        worst[key][index] = value if current is None else min(current, value)
                    difference = abs(flat_value - top_value)
                    largest = max(largest, difference)
                    if difference > tolerance:
                        over.append(f"{port} {check} {difference:.1f} ps")
                    if top_value < 0:
                        miss(f"timing shift {corner}: {check} slack {top_value:+.1f} ps at {port} through the Liberty")

            def pair(values):
                return ", ".join("none" if value is None else f"{value:+.1f}" for value in values)
            label = "scan_in" if direction == "input" else "scan_out"
            print(f"CHECK   {label:10s} {direction:6s} {len(ports):5d} ports  "
                  f"flat {pair(worst['flat']):18s} Liberty {pair(worst['top']):18s} difference {largest:.1f}")
            if over:
                miss(f"timing shift {corner}: {len(over)} scan {direction} checks differ by more than {tolerance} ps "
                     f"({', '.join(over[:4])})")
        print(f"CHECK   not compared in shift: every other port, which has no shift arc and is not read "
              f"in the flat shift session")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["views", "gds", "timing"])
    parser.add_argument("--views")
    parser.add_argument("--out")
    parser.add_argument("--gds")
    parser.add_argument("--pin-order")
    parser.add_argument("--die", type=float, nargs=2)
    parser.add_argument("--tolerance", type=float)
    options = parser.parse_args()
    if options.step == "timing":
        check_timing(options)
        check_shift(options)
    else:
        {"views": check_views, "gds": check_gds}[options.step](options)
    sys.exit(1 if misses else 0)


main()
