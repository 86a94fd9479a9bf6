import argparse
import os
import sys

# Lists that every run must give: check, mode, corner
LISTS = [("setup", "func", "slow"), ("hold", "func", "slow"), ("hold", "shift", "slow"),
         ("hold", "func", "fast"), ("hold", "shift", "fast")]
CORNER = {"slow": "SS", "fast": "FF"}
COUNT = 10


def fail(message):
    print(f"CHECK worst-paths FAIL {message}")
    sys.exit(1)


def tcl_words(line):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--source", default="")
    arguments = parser.parse_args()

    rows = {key: [] for key in LISTS}
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            path = os.path.join(arguments.directory, f"{mode}_{corner}.txt")
            if not os.path.isfile(path):
                fail(f"no result {path}")
            with open(path) as lines:
                for number, line in enumerate(lines, 1):
                    words = tcl_words(line.strip())
                    try:
                        check, line_mode, line_corner, slack, skew, launch, capture, start, end = words
                        float(slack)
                        if skew != "-":
                            float(skew)
                    except ValueError:
                        fail(f"{path} line {number} unparsed: {line.strip()}")
                    key = (check, line_mode, line_corner)
                    if key not in rows or line_mode != mode or line_corner != corner:
                        fail(f"{path} line {number} belongs to no list: {line.strip()}")
                    rows[key].append(words)

    out = []
    out.append("Worst endpoints of the final database, one path per endpoint (ps; skew is capture clock arrival")
    out.append("minus launch clock arrival at the registers' clock pins, midway between early and late)")
    if arguments.source:
        out.append(f"Source: {arguments.source}")
    for key in LISTS:
        check, mode, corner = key
        if len(rows[key]) != COUNT:
            fail(f"{check} {mode} {CORNER[corner]}: {len(rows[key])} endpoints, expected {COUNT}")
        out.append("")
        out.append(f"{check} {mode} {CORNER[corner]}")
        out.append(f"{'slack':>7} {'skew':>7} {'launch':8} {'capture':8} startpoint -> endpoint")
        for words in rows[key]:
            _, _, _, slack, skew, launch, capture, start, end = words
            out.append(f"{float(slack):7.1f} {skew:>7} {launch:8} {capture:8} {start} -> {end}")
    text = "\n".join(out)
    with open(os.path.join(arguments.directory, "worst_paths.txt"), "w") as report:
        report.write(text + "\n")
    print(text)
    print(f"CHECK worst-paths PASS {len(LISTS)} lists of {COUNT} endpoints")


if __name__ == "__main__":
    main()
