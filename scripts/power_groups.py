import argparse
import json
import os
import sys
import tomllib

GROUPS = ["macro", "clock", "register", "hold", "other"]
SIGNOFF_FIGURES = {"macro": "macro_power_mw", "clock": "clock_power_mw", "register": "sequential_power_mw",
                   "combinational": "combinational_power_mw", "total": "power_mw", "internal": "internal_power_mw",
                   "switching": "switching_power_mw", "leakage": "leakage_power_mw"}


def fail(message):
    print(f"CHECK power-groups FAIL {message}")
    sys.exit(1)


def read_results(path):
    if not os.path.isfile(path):
        fail(f"no result {path}")
    groups = {}
    macros = {}
    notes = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            try:
                if words[0] == "group" and len(words) == 7 and words[1] in GROUPS:
                    groups[words[1]] = [int(words[2])] + [float(word) * 1e3 for word in words[3:]]
                elif words[0] == "macro" and len(words) == 3:
                    macros[words[1]] = int(words[2])
                elif words[0] == "pins" and len(words) == 3:
                    notes["pins"] = (int(words[1]), int(words[2]))
                elif words[0] == "overlap" and len(words) == 3:
                    notes["overlap"] = int(words[2])
                elif words[0] == "hold" and len(words) == 5:
                    notes["hold"] = (int(words[2]), int(words[4]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{os.path.basename(path)} line {number} unparsed: {line.strip()}")
    for group in GROUPS:
        if group not in groups:
            fail(f"{os.path.basename(path)} has no {group} group")
    for key in ("pins", "overlap", "hold"):
        if key not in notes:
            fail(f"{os.path.basename(path)} has no {key} line")
    return groups, macros, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--tolerance-mw", type=float, required=True)
    parser.add_argument("--source", default="")
    arguments = parser.parse_args()

    groups, macros, notes = read_results(arguments.results)

    if not os.path.isfile(arguments.report):
        fail(f"no sign-off report {arguments.report}")
    with open(arguments.report) as report:
        figures = json.load(report).get("figures", {})
    signoff = {}
    for group, key in SIGNOFF_FIGURES.items():
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{arguments.report} has no figure {key}")
        signoff[group] = figures[key]

    # Sign-off adds the limits' fixed power of each macro to its total only.
    if not os.path.isfile(arguments.limits):
        fail(f"no limits {arguments.limits}")
    with open(arguments.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    fixed = sum(macro_mw.get(cell, 0.0) * count for cell, count in macros.items())
    for group in GROUPS:
        count, internal, switching, leakage, power = groups[group]
        added = fixed if group == "macro" else 0.0
        groups[group] = [count, internal, switching, leakage, added, power + added]

    combinational = [groups["hold"][index] + groups["other"][index] for index in range(6)]
    total = [sum(groups[group][index] for group in GROUPS) for index in range(6)]

    names = {"macro": "macros", "clock": "clock network", "register": "registers", "hold": "hold cells",
             "other": "other logic"}
    sources = {"macro": "sign-off's macro", "clock": "sign-off's clock", "register": "sign-off's sequential",
               "hold": "this session only", "other": "this session only",
               "combinational": "sign-off's combinational", "total": "sign-off's total"}
    rows = [(names[group], groups[group], group) for group in GROUPS]
    rows.append(("combinational", combinational, "combinational"))
    rows.append(("total", total, "total"))

    out = []
    out.append("Power by group on the bench workload at TT (mW)")
    if arguments.source:
        out.append(arguments.source)
    out.append("")
    out.append(f"{'group':15} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'fixed':>7} {'total':>8} "
               f"{'sign-off':>8}  figure")
    for name, values, key in rows:
        count, internal, switching, leakage, added, power = values
        reference = f"{signoff[key]:8.3f}" if key in signoff else f"{'-':>8}"
        out.append(f"{name:15} {count:7d} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {added:7.3f} {power:8.3f} "
                   f"{reference}  {sources[key]}")
    out.append(f"{'sign-off':15} {'':7} {signoff['internal']:9.3f} {signoff['switching']:9.3f} "
               f"{signoff['leakage']:8.3f}")
    out.append("")
    fixed_text = ", ".join(f"{count} x {macro_mw.get(cell, 0.0)} mW for {cell}" for cell, count in sorted(macros.items()))
    out.append(f"Fixed is the macro power that sign-off adds from the limits ({fixed_text}).")
    out.append("Combinational is hold cells plus other logic. The hold cell and other logic figures come from this "
               "session alone; sign-off reports only their sum.")
    named, master = notes["hold"]
    out.append(f"Hold cells are the instances named hold* ({named}) or on an HB* master ({master}).")
    out.append(f"Instances that are both a register and on the clock network: {notes['overlap']}, "
               "counted with the clock network.")
    pins, left = notes["pins"]
    out.append(f"Pins with activity from the workload: {pins - left} of {pins}.")

    difference = total[5] - signoff["total"]
    out.append(f"Total differs from sign-off's {signoff['total']:.3f} mW by {difference:+.4f} mW "
               f"({100 * difference / signoff['total']:+.3f}%), tolerance {arguments.tolerance_mw} mW per figure.")
    text = "\n".join(out)
    with open(os.path.join(os.path.dirname(arguments.results), "power_groups.txt"), "w") as report:
        report.write(text + "\n")
    print(text)

    misses = []
    for name, values, key in rows:
        if key in signoff and abs(values[5] - signoff[key]) > arguments.tolerance_mw:
            misses.append(f"{name} {values[5]:.3f} mW against sign-off's {signoff[key]:.3f} mW")
    for index, key in ((1, "internal"), (2, "switching"), (3, "leakage")):
        if abs(total[index] - signoff[key]) > arguments.tolerance_mw:
            misses.append(f"{key} {total[index]:.3f} mW against sign-off's {signoff[key]:.3f} mW")
    if misses:
        fail("; ".join(misses) + f", tolerance {arguments.tolerance_mw} mW")
    print(f"CHECK power-groups PASS (total {total[5]:.3f} mW, sign-off {signoff['total']:.3f} mW)")


if __name__ == "__main__":
    main()
