#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys

FLAVOURS = ("R", "L", "SL")
LOGIC_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
TAP_CELL = re.compile(r"^TAPCELL")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam",
                "supply0", "supply1", "tri", "defparam", "genvar"}
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s*(#\s*\(.*\))?\s*(\S+)\s*(\[[^\]]*\])?\s*\(", re.DOTALL)

# odb master types left out of the count
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}


class CheckFailure(Exception):
    pass


# NETLIST
def read_netlist(path, top):
    text = open(path, encoding="utf-8", errors="replace").read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.DOTALL)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\\\S+", "ESCAPED_NAME", text)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)

    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = re.match(r"\S+", statement).group(0)
        if word == "module":
            current = re.match(r"module\s+(\w+)", statement).group(1)
            modules[current] = collections.Counter()
            continue
        if word == "endmodule":
            current = None
            continue
        if current is None:
            raise CheckFailure(f"statement outside a module: {statement[:60]!r}")
        if word in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise CheckFailure(f"unparsed statement in module {current}: {statement[:60]!r}")
        modules[current][match.group(1)] += 1

    if not modules:
        raise CheckFailure(f"no module in {path}")
    if top is None:
        children = {child for counts in modules.values() for child in counts if child in modules}
        tops = [name for name in modules if name not in children]
        if len(tops) != 1:
            raise CheckFailure(f"{len(tops)} top modules in {path}: {' '.join(tops)}")
        top = tops[0]
    if top not in modules:
        raise CheckFailure(f"no module {top} in {path}")

    flat = collections.Counter()

    def expand(name, factor, path_seen):
        if name in path_seen:
            raise CheckFailure(f"module {name} instantiates itself")
        for child, count in modules[name].items():
            if child in modules:
                expand(child, factor * count, path_seen | {name})
            else:
                flat[child] += factor * count

    expand(top, 1, frozenset())
    return {master: (count, None) for master, count in flat.items()}


# DATABASE
def read_database(path, script):
    environment = dict(os.environ, SLVT_SHARE_ODB=path)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                capture_output=True, text=True, env=environment, timeout=600)
    except FileNotFoundError:
        raise CheckFailure("openroad not found on PATH")
    except subprocess.TimeoutExpired:
        raise CheckFailure("openroad timed out after 600 s")
    masters = {}
    total = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["MASTER"] and len(fields) == 4:
            masters[fields[1]] = (int(fields[3]), fields[2])
        elif fields[:1] == ["INSTANCES"] and len(fields) == 2:
            total = int(fields[1])
    if result.returncode != 0 or total is None:
        last = (result.stderr.strip().splitlines() or result.stdout.strip().splitlines() or ["no output"])[-1]
        raise CheckFailure(f"openroad could not read {path}: {last}")
    listed = sum(count for count, _ in masters.values())
    if listed != total:
        raise CheckFailure(f"{listed} instances listed by master, {total} in the block")
    return masters


# COUNT
def classify(masters, macros):
    flavours = collections.Counter()
    excluded = collections.Counter()
    unknown = []
    for master, (count, master_type) in sorted(masters.items()):
        if master in macros or master_type == "BLOCK":
            excluded["macros"] += count
        elif PHYSICAL_CELL.match(master) or master_type in PHYSICAL_TYPES:
            excluded["taps" if TAP_CELL.match(master) or master_type == "CORE_WELLTAP" else "fill"] += count
        elif LOGIC_CELL.match(master):
            flavours[LOGIC_CELL.match(master).group(1)] += count
        else:
            unknown.append(f"{master} ({count})")
    if unknown:
        raise CheckFailure(f"cells of no known threshold-voltage flavour: {', '.join(unknown[:5])}")
    return flavours, excluded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="Verilog netlist or OpenROAD database (.odb)")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--macro", action="append", default=["fakeram_256x64"])
    parser.add_argument("--top")
    parser.add_argument("--check", default="slvt-share")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.design):
            raise CheckFailure(f"no file {arguments.design}")
        if arguments.design.endswith(".odb"):
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slvt_share.tcl")
            masters = read_database(arguments.design, script)
        else:
            masters = read_netlist(arguments.design, arguments.top)
        flavours, excluded = classify(masters, set(arguments.macro))
        cells = sum(flavours.values())
        if cells == 0:
            raise CheckFailure(f"no standard cells in {arguments.design}")
    except CheckFailure as failure:
        print(f"CHECK {arguments.check} FAIL {failure}")
        return 1

    share = 100.0 * flavours["SL"] / cells
    print(f"SLVT_SHARE design   {arguments.design}")
    for flavour in FLAVOURS:
        print(f"SLVT_SHARE {flavour:<8} {flavours[flavour]:8d} {100.0 * flavours[flavour] / cells:6.2f}%")
    print(f"SLVT_SHARE cells    {cells:8d}")
    for kind in ("macros", "taps", "fill"):
        print(f"SLVT_SHARE excluded {kind:<6} {excluded[kind]:d}")
    figure = (f"SLVT {share:.2f}% of {cells} cells, limit {arguments.limit:g}% "
              f"(R {flavours['R']}, L {flavours['L']}, SL {flavours['SL']}; "
              f"excluded {excluded['macros']} macros, {excluded['taps']} taps, {excluded['fill']} fill)")
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print(f"CHECK {arguments.check} {verdict} {figure}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
