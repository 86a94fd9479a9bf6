import argparse
import collections
import os
import statistics
import sys

# Flow stages in order, with the mode, corner and steps of each session
STAGES = [
    ("4_1_tree", "-", "-", "clock tree"),
    ("4_2_func_slow", "func", "SS", "design setup hold"),
    ("4_3_func_fast", "func", "FF", "hold"),
    ("4_4_shift_fast", "shift", "FF", "hold"),
    ("4_5_shift_slow", "shift", "SS", "hold"),
    ("4_cts", "func", "SS", "setup"),
    ("5_1_1_grt", "-", "-", "global route"),
    ("5_1_2_func_slow", "func", "SS", "setup hold"),
    ("5_1_3_func_fast", "func", "FF", "hold"),
    ("5_1_4_shift_fast", "shift", "FF", "hold"),
    ("5_1_grt", "func", "SS", "setup"),
    ("5_2_route", "-", "-", "detailed route"),
    ("5_3_1_func_fast", "func", "FF", "hold"),
    ("5_3_2_shift_fast", "shift", "FF", "hold"),
    ("5_3_3_shift_slow", "shift", "SS", "hold"),
    ("5_3_eco", "-", "-", "detailed route"),
    ("5_4_1_slew", "func", "SS", "slew setup"),
    ("5_4_2_hold", "func", "FF", "hold"),
    ("5_4_fix", "-", "-", "detailed route"),
]
FINAL = ("6_final", "-", "-", "fill")
MODES = ("func", "shift")
FIELDS = 21
MARGIN = 5.0


def fail(message):
    print(f"CHECK hold-classes FAIL {message}")
    sys.exit(1)


def flow_stages(flow_dir):
    # The trim stage's sessions vary from run to run, so it lists the ones
    # whose databases lead to its result.
    stages = list(STAGES)
    listing = os.path.join(flow_dir, "reports", "trim_stages.txt")
    if os.path.isfile(os.path.join(flow_dir, "5_5_trim.odb")):
        if not os.path.isfile(listing):
            fail(f"no stage list {listing}")
        with open(listing) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if len(words) < 4:
                    fail(f"{listing} line {number} unparsed: {line.strip()}")
                stages.append((words[0], words[1], words[2], " ".join(words[3:])))
    stages.append(FINAL)
    return stages


def label(stage):
    words = stage.split("_")
    if stage.startswith("5_5_") and len(words) == 5:
        return f"T{words[2]}{words[3][0]}{words[4][0]}"
    if stage.startswith("5_5_"):
        return f"T{words[2]}"
    return "_".join(part for part in words if part.isdigit())


def read_names(path):
    if not os.path.isfile(path):
        fail(f"no instance list {path}")
    masters = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 2:
                fail(f"{path} line {number} unparsed: {line.strip()}")
            masters[words[0]] = words[1]
    if not masters:
        fail(f"{path} lists no instance")
    return masters


def is_hold(name, master):
    return master.startswith("HB")


def tcl_words(line):
    # Tcl list of plain words and braced words, as the report writes it
    words = []
    index = 0
    while index < len(line):
        if line[index] == " ":
            index += 1
        elif line[index] == "{":
            end = line.index("}", index)
            words.append(line[index + 1:end])
            index = end + 1
        else:
            end = line.find(" ", index)
            end = len(line) if end < 0 else end
            words.append(line[index:end])
            index = end
    return words


def relation(launch, capture):
    # launch, capture: domain, tap cell, column, leaf
    if launch[0] != capture[0]:
        return f"{launch[0]}->{capture[0]}"
    if launch[0] == "aclk":
        return "aclk, same leaf" if launch[3] == capture[3] else "aclk, other leaf"
    if launch[1] == capture[1]:
        return f"{launch[0]}, same leaf" if launch[3] == capture[3] else f"{launch[0]}, same tap cell"
    if launch[2] == capture[2]:
        return f"{launch[0]}, same column"
    return f"{launch[0]}, other column"


def port_group(name):
    for prefix, group in (("scan_in", "scan_in"), ("phy", "PHY"), ("dfi", "DFI"), ("axi", "AXI"), ("rst", "reset")):
        if name.startswith(prefix):
            return group
    return "other"


def classify(words):
    start, start_pin, end, end_pin = words[1:5]
    launch = words[11:15]
    launch_kind = words[15]
    capture = words[16:20]
    capture_kind = words[20]
    if start == "port":
        return f"input port, {port_group(start_pin)}" + (" to SI" if end_pin == "SI" else "")
    if end == "port":
        return "output port"
    if "macro" in (launch_kind, capture_kind):
        return "macro " + ("output" if launch_kind == "macro" else "input")
    if launch[0] == "-" or capture[0] == "-":
        return f"unmapped register {start if launch[0] == '-' else end}"
    kind = "scan hop" if end_pin == "SI" else "data"
    return f"{kind} {relation(launch, capture)}"


def read_paths(path, cells):
    if not os.path.isfile(path):
        fail(f"no path report {path}")
    records = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = tcl_words(line.strip())
            if len(words) == 2 and words[1] == "none":
                records[words[0]] = None
                continue
            if len(words) != FIELDS:
                fail(f"{path} line {number} unparsed: {line.strip()}")
            try:
                float(words[7])
                int(words[9])
                for index in (8, 10):
                    if words[index] != "-":
                        float(words[index])
            except ValueError:
                fail(f"{path} line {number} unparsed: {line.strip()}")
            records[words[0]] = words
    missing = sorted(set(cells) - set(records))
    if missing:
        fail(f"{path} has no path for {len(missing)} hold cells, first {missing[0]}")
    return records


def spare(record):
    # the path keeps the margin without this cell
    return record is None or (record[10] != "-" and float(record[7]) - float(record[10]) >= MARGIN)


def summary(records):
    skews = [float(r[8]) for r in records if r[8] != "-"]
    holds = [int(r[9]) for r in records]
    slacks = [float(r[7]) for r in records]
    if skews:
        skew = f"{statistics.mean(skews):7.1f} {min(skews):7.1f} {max(skews):7.1f}"
    else:
        skew = f"{'-':>7} {'-':>7} {'-':>7}"
    spares = sum(1 for r in records if spare(r))
    return f"{len(records):6d} {skew} {statistics.mean(holds):6.1f} {min(slacks):7.1f} {spares:6d}"


def class_table(out, cells, records, classes):
    out.append(f"{'class':34} {'cells':>6} {'skew':>7} {'low':>7} {'high':>7} {'/path':>6} {'slack':>7} {'spare':>6}")
    groups = collections.defaultdict(list)
    for name in cells:
        groups[classes[name]].append(name)
    for name, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
        rows = [records[cell] for cell in members if records[cell] is not None]
        if rows:
            out.append(f"{name:34} {summary(rows)}")
        else:
            out.append(f"{name:34} {len(members):6d} {'':>37} {len(members):6d}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?")
    parser.add_argument("--source", default="")
    parser.add_argument("--stages", action="store_true")
    arguments = parser.parse_args()
    if not arguments.source:
        fail("no flow folder (--source)")
    stages = flow_stages(arguments.source)
    if arguments.stages:
        print(" ".join(stage for stage, _, _, _ in stages))
        return
    directory = arguments.directory
    if not directory:
        fail("no result directory")

    # SESSIONS
    inserted = {}
    removed = collections.Counter()
    resized = 0
    previous = None
    for stage, mode, corner, steps in stages:
        masters = read_names(os.path.join(directory, "names", f"{stage}.txt"))
        holds = {name for name, master in masters.items() if is_hold(name, master)}
        if previous is not None:
            before = {name for name, master in previous.items() if is_hold(name, master)}
            for name in holds - before:
                inserted[name] = stage
            removed[stage] = len(before - holds)
            resized += sum(1 for name in holds & before if masters[name] != previous[name])
        else:
            for name in holds:
                inserted[name] = stage
        previous = masters
    final = sorted(name for name, master in previous.items() if is_hold(name, master))
    if not final:
        fail("no hold cell in the final database")
    session_of = {stage: (mode, corner, steps) for stage, mode, corner, steps in stages}

    # PATHS
    records = {mode: read_paths(os.path.join(directory, f"paths_{mode}_fast.txt"), final) for mode in MODES}
    classes = {mode: {} for mode in MODES}
    for mode in MODES:
        for cell in final:
            record = records[mode][cell]
            classes[mode][cell] = "no hold path" if record is None else classify(record)

    out = []
    out.append(f"Hold cells of the final database: {len(final)}, by the session that inserted them and by the")
    out.append("worst hold path through each at FF, in the mode of that session. Times in ps. skew: capture clock")
    out.append("arrival minus launch clock arrival (clock pins midway between early and late; at an input port")
    out.append("the data's arrival there). /path: hold cells on that path. slack: the worst. spare: cells whose")
    out.append(f"path keeps {MARGIN:.0f} ps of slack at FF without them, or that have no hold path in the mode.")
    if arguments.source:
        out.append(f"Stage databases: {arguments.source}")
    out.append("")
    out.append(f"{'stage':18} {'mode':5} {'corner':6} {'steps':18} {'inserted':>8} {'removed':>8}")
    counts = collections.Counter(inserted[name] for name in final)
    for stage, mode, corner, steps in stages:
        if counts[stage] or removed[stage]:
            out.append(f"{stage:18} {mode:5} {corner:6} {steps:18} {counts[stage]:8d} {removed[stage]:8d}")
    out.append(f"hold cells resized between stages: {resized}")

    sessions = [stage for stage, mode, _, _ in stages if counts[stage] and mode in MODES]
    timed = {name: session_of[inserted[name]][0] for name in final}
    unknown = [name for name in final if timed[name] not in MODES]
    if unknown:
        fail(f"{len(unknown)} hold cells inserted by a stage without a mode, first {unknown[0]} in {inserted[unknown[0]]}")
    own = {name: classes[timed[name]][name] for name in final}

    out.append("")
    out.append("Cells by class and session")
    labels = [label(stage) for stage in sessions]
    out.append(f"{'class':34} " + " ".join(f"{label:>6}" for label in labels) + f" {'total':>6}")
    for name in sorted(set(own.values()), key=lambda item: (-sum(1 for c in own.values() if c == item), item)):
        row = [sum(1 for cell in final if own[cell] == name and inserted[cell] == stage) for stage in sessions]
        out.append(f"{name:34} " + " ".join(f"{value:6d}" for value in row) + f" {sum(row):6d}")
    out.append(f"{'total':34} " + " ".join(f"{counts[stage]:6d}" for stage in sessions) + f" {len(final):6d}")
    out.append("sessions: " + ", ".join(f"{label} {' '.join(session_of[stage][:2])}"
                                        for label, stage in zip(labels, sessions)))

    for mode in MODES:
        cells = [name for name in final if timed[name] == mode]
        out.append("")
        out.append(f"Cells of the {mode} sessions ({len(cells)}), timed in {mode} at FF")
        class_table(out, cells, records[mode], classes[mode])

    for mode in MODES:
        out.append("")
        out.append(f"Every cell, timed in {mode} at FF")
        class_table(out, final, records[mode], classes[mode])

    # the modes in which each cell is needed at FF
    out.append("")
    out.append("Cells by the modes that need them at FF (not spare), by the class of their own session's mode")
    columns = ("func only", "shift only", "both", "neither")
    out.append(f"{'class':34} " + " ".join(f"{column:>10}" for column in columns))
    need = {}
    for name in final:
        func = not spare(records["func"][name])
        shift = not spare(records["shift"][name])
        need[name] = columns[0] if func and not shift else columns[1] if shift and not func else \
            columns[2] if func else columns[3]
    for name in sorted(set(own.values()), key=lambda item: (-sum(1 for c in own.values() if c == item), item)):
        row = [sum(1 for cell in final if own[cell] == name and need[cell] == column) for column in columns]
        out.append(f"{name:34} " + " ".join(f"{value:10d}" for value in row))
    row = [sum(1 for cell in final if need[cell] == column) for column in columns]
    out.append(f"{'total':34} " + " ".join(f"{value:10d}" for value in row))
    out.append("SS is not timed here: a cell spare at FF can still be needed at SS.")

    # per-cell listing for later use
    with open(os.path.join(directory, "hold_cells_classed.txt"), "w") as listing:
        for name in final:
            listing.write(f"{name} {inserted[name]} | {classes['func'][name]} | {classes['shift'][name]}\n")

    unmapped = [name for mode in MODES for name in final if classes[mode][name].startswith("unmapped")]
    text = "\n".join(out)
    with open(os.path.join(directory, "hold_classes.txt"), "w") as report:
        report.write(text + "\n")
    print(text)
    if unmapped:
        fail(f"{len(unmapped)} paths end on a register that no clock tree reaches")
    print(f"CHECK hold-classes PASS {len(final)} hold cells classed in func and shift")


if __name__ == "__main__":
    main()
