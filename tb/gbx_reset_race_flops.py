#!/usr/bin/env python3
import argparse
import json
import sys

FLOP_TYPES = {
    "$dff", "$dffe", "$sdff", "$sdffe", "$sdffce",
    "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
}
ASYNC_PORTS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
CLOCK_PORTS = {"CLK"}
NAME_PREFIX = "$driver$"
MASK_BITS = 64


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def signal_bits(bits):
    return [bit for bit in bits if isinstance(bit, int)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--asserting", required=True, nargs="+",
                        help="inputs that assert without a clock, where the block has them")
    parser.add_argument("--required", nargs="+", default=[], help="those of them that the block must have")
    parser.add_argument("--clock", required=True, help="clock of the flops under test")
    parser.add_argument("--old", required=True, help="path of the copy whose flops missed the reset")
    parser.add_argument("--new", required=True, help="path of the copy under test")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as file:
        design = json.load(file)
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"module {args.top} not in {args.netlist}")
    for port in args.required:
        if port not in args.asserting:
            fail(f"required input {port} is not among the asserting inputs")
    for port in [args.clock] + args.required:
        if port not in module["ports"]:
            fail(f"{args.top} has no port {port}")
    inputs = [port for port in args.asserting if port in module["ports"]]
    if not inputs:
        fail(f"{args.top} has none of the inputs {' '.join(args.asserting)}")
    for port in inputs:
        if module["ports"][port]["direction"] != "input":
            fail(f"{args.top} port {port} is not an input")
    reset_bits = [bit for port in inputs for bit in signal_bits(module["ports"][port]["bits"])]
    clock_bits = signal_bits(module["ports"][args.clock]["bits"])
    reset_text = " ".join(inputs)

    # CELLS BY INPUT BIT
    flops = {}
    readers = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        directions = cell.get("port_directions")
        if directions is None or not kind.startswith("$"):
            fail(f"cell {name} of type {kind} has no known ports")
        if kind in FLOP_TYPES:
            if not name.startswith(NAME_PREFIX):
                fail(f"flop {name} ({cell['attributes'].get('src', 'no source')}) has no variable name")
            flops[name] = cell
        elif any(word in kind.lower() for word in ("dff", "latch", "mem")):
            fail(f"cell {name} of type {kind} is a storage cell that the search does not know")
        for port, bits in cell["connections"].items():
            if directions.get(port) == "input":
                for bit in signal_bits(bits):
                    readers.setdefault(bit, []).append((name, port))

    def fan_out(start_bits):
        """Bits reached through logic, and the flop ports that they reach"""
        seen = set(start_bits)
        pending = list(start_bits)
        flop_ports = set()
        while pending:
            bit = pending.pop()
            for name, port in readers.get(bit, []):
                if name in flops:
                    flop_ports.add((name, port))
                    continue
                cell = module["cells"][name]
                for output, bits in cell["connections"].items():
                    if cell["port_directions"].get(output) != "output":
                        continue
                    for next_bit in signal_bits(bits):
                        if next_bit not in seen:
                            seen.add(next_bit)
                            pending.append(next_bit)
        return flop_ports

    # CLEARED FLOPS AND SOURCES
    cleared = {name for name, port in fan_out(reset_bits) if port in ASYNC_PORTS}
    sources = list(reset_bits)
    for name in cleared:
        sources += signal_bits(flops[name]["connections"]["Q"])

    # RACE SET
    # Flops of the other clocks take these inputs as synchronous resets and
    # are left to the reset controller's own rules.
    taking = {name for name, port in fan_out(sources)
              if port not in ASYNC_PORTS | CLOCK_PORTS and name not in cleared}
    race = []
    for name in sorted(taking):
        cell = flops[name]
        variable = name[len(NAME_PREFIX):]
        if signal_bits(cell["connections"]["CLK"]) != clock_bits:
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"{variable} takes {reset_text} as data on the falling edge of {args.clock}")
        if len(cell["connections"]["Q"]) > MASK_BITS:
            fail(f"{variable} is wider than {MASK_BITS} bits")
        race.append(name)
    if not race:
        fail(f"no {args.clock} flop takes {reset_text} or a flop cleared by them as data")

    # INCLUDE FILE
    names = [name[len(NAME_PREFIX):] for name in race]
    widths = [len(flops[name]["connections"]["Q"]) for name in race]
    lines = [f"// {args.clock} flops of {args.top} that take {reset_text} as data: {len(race)}"]
    lines += [f"`define RACE_INPUT_{port.upper()}" for port in inputs]
    lines += [
        "",
        f"localparam int RACE_FLOPS = {len(race)};",
        "",
        "function automatic string race_name(int index);",
        "  case (index)",
    ]
    lines += [f'    {index}: return "{name}";' for index, name in enumerate(names)]
    lines += [
        '    default: return "";',
        "  endcase",
        "endfunction",
        "",
        "function automatic int race_width(int index);",
        "  case (index)",
    ]
    lines += [f"    {index}: return {width};" for index, width in enumerate(widths)]
    lines += [
        "    default: return 0;",
        "  endcase",
        "endfunction",
        "",
        "// The bits set in mask take the value of the old copy",
        f"task automatic take_old(int index, logic [{MASK_BITS - 1}:0] mask);",
        "  case (index)",
    ]
    for index, (name, width) in enumerate(zip(names, widths)):
        new = f"{args.new}.{name}"
        old = f"{args.old}.{name}"
        lines.append(f"    {index}: {new} = ({new} & ~{width}'(mask)) | ({old} & {width}'(mask));")
    lines += [
        "    default: ;",
        "  endcase",
        "endtask",
        "",
        "task automatic copy_state();",
    ]
    for name in sorted(flops):
        variable = name[len(NAME_PREFIX):]
        lines.append(f"  {args.new}.{variable} = {args.old}.{variable};")
    lines.append("endtask")

    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{len(race)} of {len(flops)} flops of {args.top} take {reset_text} as data on {args.clock}: {' '.join(names)}")


if __name__ == "__main__":
    main()
