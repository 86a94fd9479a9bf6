#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
MODE_NAMES = {"func": "functional mode", "shift": "scan shift mode"}
DOMAINS = ["clk_phy", "clk_d2", "clk_d4"]
CROSSINGS = [(source, target) for source in DOMAINS for target in DOMAINS if source != target]
ACLK_CROSSINGS = [pair for domain in DOMAINS for pair in [("aclk", domain), (domain, "aclk")]]
TAPS = list(range(8))

SESSION_FILES = [f"{mode}_{corner}.txt" for mode in MODES for corner in CORNERS]
PAIRS_FILES = {corner: f"pairs_{corner}.txt" for corner in CORNERS}
FANIN_FILES = {corner: f"fanin_{corner}.txt" for corner in CORNERS}
ACLK_PAIRS_FILES = {corner: f"aclk_pairs_{corner}.txt" for corner in CORNERS}
ACLK_FANIN_FILES = {corner: f"aclk_fanin_{corner}.txt" for corner in CORNERS}
RECORD_KINDS = {"domain", "taps", "tap_cells", "macro", "port", "crossing", "search", "asynchronous"}

NUMBER = r"-?\d+(?:\.\d+)?"
KEY = r"(func|shift) (slow|fast)"
DOMAIN = r"(clk_phy|clk_d2|clk_d4)"
TREE = r"(clk_phy|clk_d2|clk_d4|aclk)"
DOMAIN_ROW = re.compile(rf"^{KEY} {DOMAIN} (\d+) ({NUMBER}) (\d+) ({NUMBER}) ({NUMBER}) (\d+) ({NUMBER}) ({NUMBER})$")
ACLK_ROW = re.compile(rf"^{KEY} aclk (\d+) ({NUMBER}) - ({NUMBER}) ({NUMBER}) (\d+) - ({NUMBER})$")
PORT_ROW = re.compile(rf"^{KEY} dfi_clk - - - ({NUMBER}) \(arrival at the pin's driver\)$")
TAP_ROW = re.compile(rf"^{KEY} {DOMAIN} ([0-7]) (\d+) ({NUMBER}) ({NUMBER})$")
CROSSING_ROW = re.compile(rf"^{KEY} {TREE}->{TREE} (\d+) ({NUMBER}) ({NUMBER}) ({NUMBER}) (\d+) ({NUMBER})$")
NO_PAIR_ROW = re.compile(rf"^shift (slow|fast) {TREE}->{TREE} 0 no path joins the two trees$")
ASYNCHRONOUS_ROW = re.compile(r"^func (slow|fast) aclk asynchronous to clk_phy, clk_d2 and clk_d4, "
                              r"crossings through synchronizers, no skew$")
SEARCH_ROW = re.compile(rf"^{KEY} {TREE}->{TREE} (\d+) (\d+) (\d+) (\d+) (\d+)$")
BOUND_ROW = re.compile(rf"^{KEY} {TREE}->{TREE} ({NUMBER}) ({NUMBER}) (\d+) ({NUMBER})$")
PAIR_LINE = re.compile(rf"^{TREE} {TREE} (\{{[^{{}}]*\}}|\S+) (\{{[^{{}}]*\}}|\S+)$")
FIGURE_LINE = re.compile(rf"^FIGURE \w+ {NUMBER}$")
MISS_LINE = re.compile(r"^MISS (.+)$")
CHECK_LINE = re.compile(r"^CHECK clock-skew (PASS|FAIL) (.+)$")

# Titles and column heads of the report, compared with single spaces
FIXED_LINES = {
    "Clock insertion delay and skew at the registers, ps (arrival midway between early and late;",
    "insertion is the latest late arrival)",
    "mode corner domain registers insertion limit mean skew limit tap_spread pin_slew",
    "Mean clock arrival at the clock gates and branch buffers of each trunk tap, and its",
    "offset from the mean over the domain's taps, ps (tap 0 at the west end of the core)",
    "mode corner domain tap cells arrival offset",
    "Skew at the registers of each crossing: capture arrival minus launch arrival, ps",
    "mode corner crossing pairs lowest highest mean limit margin",
    "Setup paths searched for the register pairs, endpoints whose search stopped",
    "at the path cap, and pairs added from the fan-in of those endpoints",
    "mode corner crossing paths endpoints capped cap added",
    "Skew over the pairs found and the pairs added from the fan-in, an outer bound, ps",
    "mode corner crossing lowest highest limit margin",
}


class ReportError(Exception):
    pass


def put(table, key, value, line_number):
    if key in table:
        raise ReportError(f"line {line_number}: a second row for {' '.join(map(str, key))}")
    table[key] = value


def read_report(path):
    domains = {}
    ports = {}
    taps = {}
    crossings = {}
    searches = {}
    bounds = {}
    asynchronous = set()
    misses = []
    verdict = None

    for line_number, raw in enumerate(path.read_text().splitlines(), 1):
        line = " ".join(raw.split())
        if verdict is not None and line:
            raise ReportError(f"line {line_number}: text after the verdict: {raw}")
        if not line or line in FIXED_LINES or FIGURE_LINE.match(line):
            continue

        match = DOMAIN_ROW.match(line)
        if match:
            mode, corner, domain = match.group(1, 2, 3)
            registers, insertion, limit, mean, skew, skew_limit, spread, slew = match.groups()[3:]
            put(domains, (mode, corner, domain), {
                "registers": int(registers), "insertion": float(insertion), "limit": int(limit),
                "mean": float(mean), "skew": float(skew), "skew_limit": int(skew_limit),
                "spread": float(spread), "slew": float(slew)}, line_number)
            continue

        match = ACLK_ROW.match(line)
        if match:
            mode, corner = match.group(1, 2)
            registers, insertion, mean, skew, skew_limit, slew = match.groups()[2:]
            put(domains, (mode, corner, "aclk"), {
                "registers": int(registers), "insertion": float(insertion), "limit": None,
                "mean": float(mean), "skew": float(skew), "skew_limit": int(skew_limit),
                "spread": None, "slew": float(slew)}, line_number)
            continue

        match = NO_PAIR_ROW.match(line)
        if match:
            corner, source, target = match.group(1, 2, 3)
            put(crossings, ("shift", corner, source, target), {"pairs": 0}, line_number)
            continue

        match = ASYNCHRONOUS_ROW.match(line)
        if match:
            if match.group(1) in asynchronous:
                raise ReportError(f"line {line_number}: a second aclk row for func {match.group(1)}")
            asynchronous.add(match.group(1))
            continue

        match = PORT_ROW.match(line)
        if match:
            put(ports, match.group(1, 2), float(match.group(3)), line_number)
            continue

        match = TAP_ROW.match(line)
        if match:
            mode, corner, domain, tap = match.group(1, 2, 3, 4)
            cells, arrival, offset = match.groups()[4:]
            put(taps, (mode, corner, domain, int(tap)),
                {"cells": int(cells), "arrival": float(arrival), "offset": float(offset)}, line_number)
            continue

        match = CROSSING_ROW.match(line)
        if match:
            mode, corner, source, target = match.group(1, 2, 3, 4)
            pairs, low, high, mean, limit, margin = match.groups()[4:]
            put(crossings, (mode, corner, source, target), {
                "pairs": int(pairs), "low": float(low), "high": float(high), "mean": float(mean),
                "limit": int(limit), "margin": float(margin)}, line_number)
            continue

        match = SEARCH_ROW.match(line)
        if match:
            mode, corner, source, target = match.group(1, 2, 3, 4)
            paths, endpoints, capped, cap, added = (int(value) for value in match.groups()[4:])
            put(searches, (mode, corner, source, target),
                {"paths": paths, "endpoints": endpoints, "capped": capped, "cap": cap, "added": added}, line_number)
            continue

        match = BOUND_ROW.match(line)
        if match:
            mode, corner, source, target = match.group(1, 2, 3, 4)
            low, high, limit, margin = match.groups()[4:]
            put(bounds, (mode, corner, source, target),
                {"low": float(low), "high": float(high), "limit": int(limit), "margin": float(margin)}, line_number)
            continue

        match = MISS_LINE.match(line)
        if match:
            misses.append(match.group(1))
            continue

        match = CHECK_LINE.match(line)
        if match:
            verdict = line
            continue

        raise ReportError(f"line {line_number}: not understood: {raw}")

    if verdict is None:
        raise ReportError("no CHECK clock-skew line at the end")

    # every row that the document shows
    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS + ["aclk"]:
                if (mode, corner, domain) not in domains:
                    raise ReportError(f"no {domain} row for {mode} at {corner}")
            for domain in DOMAINS:
                for tap in TAPS:
                    if (mode, corner, domain, tap) not in taps:
                        raise ReportError(f"no row for {domain} tap {tap} in {mode} at {corner}")
            for source, target in CROSSINGS + (ACLK_CROSSINGS if mode == "shift" else []):
                if (mode, corner, source, target) not in crossings:
                    raise ReportError(f"no {source}->{target} crossing row for {mode} at {corner}")
                if crossings[(mode, corner, source, target)]["pairs"] and (mode, corner, source, target) not in bounds:
                    raise ReportError(f"no {source}->{target} fan-in bound row for {mode} at {corner}")
            searched = CROSSINGS if mode == "func" else ACLK_CROSSINGS
            for source, target in searched:
                if (mode, corner, source, target) not in searches:
                    raise ReportError(f"no {source}->{target} path search row for {mode} at {corner}")
    for corner in CORNERS:
        if ("func", corner) not in ports:
            raise ReportError(f"no dfi_clk row for func at {corner}")
        if corner not in asynchronous:
            raise ReportError(f"no aclk crossing row for func at {corner}")

    # one table of tap cells serves all four sessions
    for domain in DOMAINS:
        for tap in TAPS:
            counts = {taps[(mode, corner, domain, tap)]["cells"] for mode in MODES for corner in CORNERS}
            if len(counts) != 1:
                raise ReportError(f"{domain} tap {tap} has different cell counts in the sessions: {sorted(counts)}")

    return domains, ports, taps, crossings, searches, bounds, misses, verdict


def count_pairs(path, crossings):
    counts = {crossing: 0 for crossing in crossings}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        match = PAIR_LINE.match(line)
        if not match or match.group(1, 2) not in counts:
            raise ReportError(f"{path.name} line {line_number}: not understood: {line}")
        counts[match.group(1, 2)] += 1
    return counts


def check_sessions(skew_dir, crossings, searches):
    for name in SESSION_FILES:
        for line_number, line in enumerate((skew_dir / name).read_text().splitlines(), 1):
            if not line.split() or line.split()[0] not in RECORD_KINDS:
                raise ReportError(f"{name} line {line_number}: not understood: {line}")

    # the report's pair counts must be those of the pair lists beside it
    for corner in CORNERS:
        for search_mode, searched, modes, pairs_name, fanin_name in [
                ("func", CROSSINGS, MODES, PAIRS_FILES[corner], FANIN_FILES[corner]),
                ("shift", ACLK_CROSSINGS, ["shift"], ACLK_PAIRS_FILES[corner], ACLK_FANIN_FILES[corner])]:
            added = count_pairs(skew_dir / fanin_name, searched)
            for source, target in searched:
                reported = searches[(search_mode, corner, source, target)]["added"]
                if reported != added[(source, target)]:
                    raise ReportError(f"at {corner}: the report adds {reported} {source}->{target} pairs from the "
                                      f"fan-in, {fanin_name} holds {added[(source, target)]}")
            counts = count_pairs(skew_dir / pairs_name, searched)
            for mode in modes:
                for source, target in searched:
                    reported = crossings[(mode, corner, source, target)]["pairs"]
                    if reported != counts[(source, target)]:
                        raise ReportError(f"{mode} at {corner}: the report gives {reported} {source}->{target} pairs, "
                                          f"{pairs_name} holds {counts[(source, target)]}")


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def signed(value):
    return f"{value:+.1f}"


def write_document(domains, ports, taps, crossings, searches, bounds, misses, verdict, run, commit):
    limit = crossings[("func", "slow", "clk_phy", "clk_d2")]["limit"]
    caps = {search["cap"] for search in searches.values()}
    if len(caps) != 1:
        raise ReportError(f"the path searches used different caps: {sorted(caps)}")
    cap = caps.pop()
    measured = {key: crossing for key, crossing in crossings.items() if crossing["pairs"]}
    closest = min(measured, key=lambda key: measured[key]["margin"])
    close_mode, close_corner, close_source, close_target = closest
    close = crossings[closest]
    extreme = close["low"] if -close["low"] >= close["high"] else close["high"]

    out = [
        f".. Generated by scripts/crossing_skew_doc.py from the clock skew report of run {run},",
        f"   measured with the skew script at commit {commit}. Edit the script, not this file.",
        "",
        "Crossing skew",
        "=============",
        "",
        "Shannon-GBX runs on three synchronous clocks. clk_phy comes from the PHY PLL,",
        "and clk_d2 and clk_d4 are divided from it in the clock generator at the middle",
        "of the south edge, edge-aligned with it. Each clock has its own trunk along the",
        "strip, a balanced H-tree from the middle to eight taps, with the local trees",
        "below the taps. Data crosses between every pair of these clocks in both",
        "directions, and the crossings to clk_phy spread along the whole length of the",
        "strip, so their skew rests on how well the three trunks track from tap to tap.",
        "",
        f"The specification limits the skew at the registers of each crossing to {limit} ps",
        "at SS and FF. This note gives that skew for the routed design, in the",
        "functional mode and in scan shift, where every flop runs on scan_clk with the",
        "dividers bypassed.",
        "",
        "aclk, which runs the register file, has a tree of its own near its pin on",
        "the north edge. It is asynchronous to the other clocks in the functional",
        "mode, where its crossings pass through synchronizers and have no skew. In",
        "shift it runs on scan_clk with the other trees, and its registers meet",
        "theirs on scan links and on the functional paths between them, so the",
        "scan shift tables include those pairs.",
        "",
        "This is the hand-off figure for the crossing skew. It replaces no sign-off",
        "check. Setup and hold on every crossing path are judged by the sign-off timing",
        "checks at both corners and in both modes, on the same extracted parasitics.",
        "",
        f"The figures below were measured on the routed database of run {run} by the skew",
        f"script (``make clock-skew``) at commit {commit}, and this file was written from",
        "its report by ``scripts/crossing_skew_doc.py``. To regenerate it from another",
        "run:",
        "",
        ".. code-block:: sh",
        "",
        "   make crossing-skew-doc SKEW_DIR=build/checks/clock-skew RUN=rNN COMMIT=abcdef0",
        "",
        "Measurement",
        "-----------",
        "",
        "* Each mode and corner is one OpenROAD session with the SS or the FF libraries",
        "  and the mode's SDC, on parasitics extracted from the routed wires.",
        "* The arrival at a clock pin is the rising edge midway between the early and",
        "  the late analysis. Insertion delay is the latest late arrival.",
        "* The skew of a register pair is the capture register's arrival minus the",
        "  launch register's. A positive skew adds to the setup window and takes from",
        "  the hold window.",
        "* The register pairs of a crossing are the start and end points of the setup",
        "  paths that the timer reports from one clock to the other in the functional",
        f"  mode, up to {cap} paths to each endpoint. A pair joined by several paths is",
        "  counted once. The same pairs are measured again in shift. The path search",
        "  runs at each corner, so the pair counts at SS and FF can differ slightly.",
        "  The check's verdict is over these pairs. The section Pairs beyond the",
        "  path cap covers the endpoints where the search stopped early.",
        "* The pairs between aclk and the other trees are found in the same way in",
        "  shift, from the paths between the registers of the two trees.",
        "* The outer bound is the range over the pairs found and the pairs added",
        "  from the fan-in of those endpoints. The crossing tables give it beside the",
        "  register-pair figures.",
        f"* The margin is the limit of {limit} ps less the larger magnitude of the lowest and",
        "  the highest skew.",
        "",
        "Skew across the crossings",
        "-------------------------",
        "",
        "The skew script's check " + ("passed" if " PASS " in verdict else "failed") + " on this run:",
        "",
        f"   ``{verdict}``",
    ]
    if misses:
        out += ["", "It lists these misses:", ""]
        out += [f"* ``{miss}``" for miss in misses]
    widest = min(bounds, key=lambda key: bounds[key]["margin"])
    wide_mode, wide_corner, wide_source, wide_target = widest
    highest = max(bounds, key=lambda key: bounds[key]["high"])
    lowest = min(bounds, key=lambda key: bounds[key]["low"])

    def place(key):
        mode, corner, source, target = key
        return f"{source} to {target} in the {MODE_NAMES[mode]} at {CORNER_NAMES[corner]}"

    out += [
        "",
        f"The smallest margin is {close['margin']:.1f} ps, from {close_source} to {close_target} in the",
        f"{MODE_NAMES[close_mode]} at {CORNER_NAMES[close_corner]}, where the skew reaches {extreme:+.1f} ps.",
        f"The outer bound reaches {signed(bounds[highest]['high'])} ps ({place(highest)})",
        f"and {signed(bounds[lowest]['low'])} ps ({place(lowest)}).",
        f"Its smallest margin is {bounds[widest]['margin']:.1f} ps, from {place(widest)}.",
        "",
        "The divided clocks pass through the dividers in the functional mode and",
        "bypass them in shift, so the two modes place them differently against",
        "clk_phy. The mean arrival of each divided clock at its registers, less that",
        "of clk_phy, is:",
        "",
    ]
    for mode in MODES:
        for corner in CORNERS:
            reference = domains[(mode, corner, "clk_phy")]["mean"]
            offsets = [f"{domain} {signed(domains[(mode, corner, domain)]['mean'] - reference)} ps"
                       for domain in ["clk_d2", "clk_d4"]]
            out.append(f"* {MODE_NAMES[mode].capitalize()} at {CORNER_NAMES[corner]}: {offsets[0]}, {offsets[1]}")
    out += ["", "In shift the mean arrival at the aclk registers, less that of clk_phy, is:", ""]
    for corner in CORNERS:
        offset = domains[("shift", corner, "aclk")]["mean"] - domains[("shift", corner, "clk_phy")]["mean"]
        out.append(f"* Scan shift mode at {CORNER_NAMES[corner]}: aclk {signed(offset)} ps")
    out += [""]
    for mode in MODES:
        title = MODE_NAMES[mode].capitalize()
        out += [title, "~" * len(title), ""]
        out += ["Register pairs, and the outer bound with the pairs added from the fan-in, in ps:", ""]
        rows = []
        for source, target in CROSSINGS + (ACLK_CROSSINGS if mode == "shift" else []):
            for corner in CORNERS:
                crossing = crossings[(mode, corner, source, target)]
                if not crossing["pairs"]:
                    rows.append([source, target, CORNER_NAMES[corner], "0", "no path"] + [""] * 6)
                    continue
                bound = bounds[(mode, corner, source, target)]
                if crossing["limit"] != limit or bound["limit"] != limit:
                    raise ReportError(f"{source}->{target} in {mode} at {corner} has a limit other than {limit} ps")
                rows.append([source, target, CORNER_NAMES[corner], f"{crossing['pairs']:,}",
                             signed(crossing["low"]), signed(crossing["high"]), signed(crossing["mean"]),
                             f"{crossing['margin']:.1f}", signed(bound["low"]), signed(bound["high"]),
                             f"{bound['margin']:.1f}"])
        out += list_table(["launch", "capture", "corner", "pairs", "lowest", "highest", "mean", "margin",
                           "bound lowest", "bound highest", "bound margin"], rows)

    out += [
        "Insertion delay and skew per domain",
        "-----------------------------------",
        "",
        "Skew within a domain is the latest arrival at its registers less the",
        "earliest. dfi_clk is taken at the output of the buffer that drives its pin.",
        "",
    ]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for domain in DOMAINS + ["aclk"]:
                figures = domains[(mode, corner, domain)]
                insertion_limit = "none" if figures["limit"] is None else str(figures["limit"])
                rows.append([mode, CORNER_NAMES[corner], domain, f"{figures['registers']:,}",
                             f"{figures['insertion']:.1f}", insertion_limit, f"{figures['mean']:.1f}",
                             f"{figures['skew']:.1f}", str(figures["skew_limit"])])
            if mode == "func":
                rows.append([mode, CORNER_NAMES[corner], "dfi_clk", "", "", "", f"{ports[(mode, corner)]:.1f}", "", ""])
    out += list_table(["mode", "corner", "clock", "registers", "insertion (ps)", "limit (ps)", "mean arrival (ps)",
                       "skew (ps)", "limit (ps)"], rows)

    out += [
        "Offsets between trunk taps",
        "--------------------------",
        "",
        "A tap's arrival is the mean arrival at the clock gates and branch buffers",
        "that it drives. Taps are counted from the west end of the core, and each cell",
        "is given to a tap by its place along the strip. The offset is taken from the",
        "mean over the domain's eight taps, each tap counted once. Each entry below",
        "gives the arrival and, in parentheses, the offset, in ps. The column cells",
        "counts the clock gates and branch buffers at the tap.",
        "",
    ]
    for domain in DOMAINS:
        out += [domain, "~" * len(domain), ""]
        rows = []
        for tap in TAPS:
            row = [str(tap), str(taps[("func", "slow", domain, tap)]["cells"])]
            for mode in MODES:
                for corner in CORNERS:
                    figures = taps[(mode, corner, domain, tap)]
                    row.append(f"{figures['arrival']:.1f} ({signed(figures['offset'])})")
            rows.append(row)
        out += list_table(["tap", "cells", "func SS", "func FF", "shift SS", "shift FF"], rows)

    out += [
        "Pairs beyond the path cap",
        "-------------------------",
        "",
        f"The path search keeps at most {cap} setup paths to each endpoint, and several",
        "paths often join the same two registers. Where the search stops at the cap,",
        "some launch registers of that endpoint may be missed. For those endpoints the",
        "skew script also takes every register of the launch clock in the endpoint's",
        "fan-in. The fan-in is structural and can hold pairs that case analysis",
        "disables, so the range over it is an outer bound. The check does not judge it.",
        "The crossing tables above give that bound beside the register pairs.",
        "",
    ]
    rows = []
    for mode, searched in [("func", CROSSINGS), ("shift", ACLK_CROSSINGS)]:
        for source, target in searched:
            for corner in CORNERS:
                search = searches[(mode, corner, source, target)]
                rows.append([mode, source, target, CORNER_NAMES[corner], f"{search['paths']:,}",
                             f"{search['endpoints']:,}", f"{search['capped']:,}", f"{search['added']:,}"])
    out += list_table(["mode", "launch", "capture", "corner", "paths", "endpoints", f"endpoints at {cap} paths",
                       "pairs added"], rows)

    out += [
        "What is not covered",
        "-------------------",
        "",
        "* Paths that start or end at a port or at a replay buffer macro are left out.",
        "* The arrival midway between early and late leaves out the on-chip variation",
        "  derate, which the sign-off timing checks apply to each path.",
        "* Whether the pairs added from the fan-in are timed paths is not checked.",
        "",
    ]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the crossing skew document from a skew script folder.")
    parser.add_argument("skew_dir", type=pathlib.Path)
    parser.add_argument("--run", required=True, help="the run whose routed database was measured")
    parser.add_argument("--commit", required=True, help="the commit at which the skew script ran")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        listed = [PAIRS_FILES, FANIN_FILES, ACLK_PAIRS_FILES, ACLK_FANIN_FILES]
        for name in SESSION_FILES + [name for files in listed for name in files.values()] + ["report.txt"]:
            if not (args.skew_dir / name).is_file():
                raise ReportError(f"no {args.skew_dir / name}")
        tables = read_report(args.skew_dir / "report.txt")
        check_sessions(args.skew_dir, tables[3], tables[4])
        text = write_document(*tables, args.run, args.commit)
    except ReportError as error:
        print(f"crossing_skew_doc: FAIL {error}", file=sys.stderr)
        return 1

    args.output.write_text(text)
    print(f"crossing_skew_doc: wrote {args.output} from {args.skew_dir / 'report.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
