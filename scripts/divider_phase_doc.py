#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

LABEL = r"[A-Za-z][A-Za-z0-9 ,()/-]*?"

# Lines of the log, each read once into the table of figures
SUMMARY = [
    ("verdict", r"DIVIDER_PHASE (PASS|FAIL) (.*)"),
    ("corner", r"DIVIDER_PHASE corner of the delays +(\S+)"),
    ("assertions", r"DIVIDER_PHASE rst_phy_n assertions +(\d+)"),
    ("power_ups", r"DIVIDER_PHASE   from a power-up state with clk_phy stopped +(\d+)"),
    ("unknown", r"DIVIDER_PHASE   from power-up with every flop unknown +(\d+)"),
    ("shifts", r"DIVIDER_PHASE   after a return from shift +(\d+)"),
    ("interrupted", r"DIVIDER_PHASE   reasserted before the dividers restarted +(\d+)"),
    ("lengths", r"DIVIDER_PHASE reset length with clk_phy running \(ns\) +([\d.]+) to ([\d.]+)"),
    ("minimum", r"DIVIDER_PHASE   exactly 16 clk_phy cycles +(\d+)"),
    ("bins", r"DIVIDER_PHASE assertions by clk_d4 phase and clk_phy half +(.*), not running (\d+)"),
    ("restarts", r"DIVIDER_PHASE restarts +(\d+)"),
    ("aligned", r"DIVIDER_PHASE   clk_d2, clk_d4 and dfi_clk first rise on one clk_phy edge +(\d+) of (\d+)"),
    ("offsets", r"DIVIDER_PHASE   first rise, clk_phy edges after the release \(count\) +(.*)"),
    ("pattern", r"DIVIDER_PHASE clk_phy edges checked against the restart pattern +(\d+)"),
    ("edges", r"DIVIDER_PHASE divided clock edges on a clk_phy rising edge +(\d+) of (\d+)"),
    ("window", r"DIVIDER_PHASE   latest edge allowed after its clk_phy edge \(ns\) +([\d.]+)"),
    ("stop", r"DIVIDER_PHASE most clk_phy edges from assertion to the last divided edge +(\d+) \(limit (\d+)\)"),
    ("shift_step", r"DIVIDER_PHASE returns from shift, phase flop in step before the reset +(\d+) of (\d+)"),
    ("shift_running", r"DIVIDER_PHASE returns from shift, dividers running before the reset +(\d+) of (\d+)"),
    ("short_states", r"DIVIDER_PHASE power-up states \(div4 div2 run_meta run_q\) with a short pulse +(.*)"),
    ("run_time", r"DIVIDER_PHASE run time (\d+) s"),
]
RESTART = re.compile(r"DIVIDER_PHASE RESTART (\S+) restarts (\d+) clk_d2 (.*?) clk_d4 (.*)")
PULSE = re.compile(r"DIVIDER_PHASE PULSE (\S+) (\S+) high (\S+) low (\S+) pulses (\d+)")
DELAY = re.compile(r"DIVIDER_PHASE DELAY (\S+) rise (\S+) to (\S+) fall (\S+) to (\S+) edges (\d+)")
WAVE_HEAD = re.compile(r"DIVIDER_PHASE WAVE release at ([\d.]+) ns, ([\d.]+) ns after clk_phy edge 0")
WAVE = re.compile(r"DIVIDER_PHASE WAVE (-?\d+) ([\d.]+) rst_phy_n (\S) clk_d2 (\S) clk_d4 (\S) dfi_clk (\S) phase (\S+)")
ERROR = re.compile(r"DIVIDER_PHASE ERROR (.*)")

ROWS = ["0H", "0L", "1H", "1L", "2H", "2L", "3H", "3L", "not_running", "power_up", "shift"]
CLOCKS = ["clk_d2", "clk_d4", "dfi_clk"]
KINDS = {
    "stop": "while rst_phy_n is low",
    "reset": "after the release of a reset from running clocks",
    "power_up": "after the release of a reset from power-up",
    "shift": "after the release of a reset that followed a shift",
}


def fail(message):
    sys.exit("divider_phase_doc: " + message)


def read_log(path):
    if not path.is_file():
        fail(f"no log {path}")
    figures = {}
    restarts = {}
    pulses = {}
    delays = {}
    wave = []
    wave_head = None
    errors = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith("DIVIDER_PHASE"):
            continue
        for name, pattern in SUMMARY:
            match = re.fullmatch(pattern, line)
            if match:
                figures[name] = match.groups()
                break
        else:
            if match := RESTART.fullmatch(line):
                restarts[match[1]] = (int(match[2]), match[3].strip(), match[4].strip())
            elif match := PULSE.fullmatch(line):
                pulses[(match[1], match[2])] = (match[3], match[4], int(match[5]))
            elif match := DELAY.fullmatch(line):
                delays[match[1]] = match.groups()[1:]
            elif match := WAVE_HEAD.fullmatch(line):
                wave_head = (match[1], match[2])
            elif match := WAVE.fullmatch(line):
                wave.append(match.groups())
            elif match := ERROR.fullmatch(line):
                errors.append(match[1])
            else:
                fail(f"{path}:{number}: line not understood: {line}")

    missing = [name for name, _ in SUMMARY if name not in figures]
    missing += [f"restart row {row}" for row in ROWS if row not in restarts]
    missing += [f"pulses of {clock} {kind}" for clock in CLOCKS for kind in KINDS if (clock, kind) not in pulses]
    if not wave or wave_head is None:
        missing.append("waveform excerpt")
    if missing:
        fail(f"{path} lacks: " + ", ".join(missing))
    return figures, restarts, pulses, delays, wave, wave_head, errors


def table(header, rows, stub=True):
    lines = [".. list-table::", "   :header-rows: 1"]
    if stub:
        lines.append("   :stub-columns: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


def edges(text):
    # "5 (242)" becomes "5", and several edges are listed with their counts
    found = re.findall(r"(\d+(?: or more)?) \((\d+)\)", text)
    if not found:
        return "none"
    if len(found) == 1:
        return found[0][0]
    return ", ".join(f"{edge} ({count} times)" for edge, count in found)


def row_name(row):
    if row in ("not_running", "power_up", "shift"):
        return {
            "not_running": "during the restart, before the first edges",
            "power_up": "from power-up",
            "shift": "after a return from shift",
        }[row]
    return f"phase {row[0]}, clk_phy {'high' if row[1] == 'H' else 'low'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, type=pathlib.Path)
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    figures, restarts, pulses, delays, wave, wave_head, errors = read_log(arguments.log)
    verdict, verdict_text = figures["verdict"]
    if verdict == "FAIL" and not errors:
        fail(f"{arguments.log} fails without an error line")
    if figures["corner"][0] != "none":
        fail(f"{arguments.log} is an SDF run ({figures['corner'][0]}), not the zero-delay run")

    run, commit = arguments.run, arguments.commit
    out = []
    out.append(f""".. Generated by scripts/divider_phase_doc.py from the log of make divider-phase-netlist
   on the netlist of run {run}, built at commit {commit}. Edit the script, not this file.

Divider phase
=============

The clock generator divides clk_phy by two and by four with two registers on
the clk_phy root, ``div2_q`` and ``div4_q``, each followed by the cell on which
its generated clock is defined. ``dfi_clk`` leaves the block from the clk_d4
trunk. rst_phy_n stops the dividers through a two-flop clk_phy synchronizer
without asynchronous clear, and a phase flop on clk_phy follows the same step
signal, so that the datapath knows which quarter of the clk_d4 period is
current. After every reset the dividers must restart in the same phase, with
clk_d2 and clk_d4 rising on one clk_phy edge and no pulse shorter than half
a period on either of them or on ``dfi_clk``.

This note gives that result for the final netlist, one of the two hand-off
results. The same testbench runs on the RTL in CI (``make divider-phase``).


Testbench
---------

``scripts/divider_phase_tb.sv`` drives ``rst_phy_n`` with clk_phy at 1 GHz
and checks the clocks at the roots after the clock muxes and at the
``dfi_clk`` port. On the netlist the cells are the functional models that
Yosys writes from the SS Liberty files, as in the scan flush, and the
simulation has no delays. The resets are:

* asserted in each of the eight clk_phy half cycles of the clk_d4 period in
  turn, at a random moment within the half, counted from a clk_d4 rising edge
* held for the minimum length of the Shannon-GBX interface, section Resets
  (16 clk_phy cycles with clk_phy running) in about a quarter of the resets,
  and for 17 to 80 cycles otherwise
* every tenth one asserted again during the restart, before or just after the
  first divided edges
* from power-up. The first reset starts with every flop of the netlist
  unknown. Every 16th reset then stops clk_phy low and deposits one of the 16
  states of the two divider registers and the two run synchronizer flops, in
  turn, and random values into the phase flop and the release sequence.
* after a return from shift, every 16th reset with an offset of 8. The chains
  are shifted for 16 to 48 scan_clk cycles with random data, ``scan_en``
  falls and then ``test_mode``, with scan_clk low.

The specification defines the two modes and the clock muxes, and the
interface has ``test_mode`` at 0 in functional operation. Neither states a
restart of the dividers when ``test_mode`` falls, and the dividers and the
phase flop are in the chains. So the testbench holds the state that the
chains leave to the rule for power-up. It asserts ``rst_phy_n`` within one
clk_phy cycle after the 13 cycles that it watches, and requires the dividers
to be in phase only after that reset. Before it, the clocks are not checked,
and the testbench only records whether the phase flop agrees with the
dividers.

At every divided edge and every clk_phy edge the testbench checks that:

* each divided edge falls on a clk_phy rising edge
* the divided clocks stop within 8 clk_phy cycles of the assertion, as the
  interface allows, and are low at the release
* clk_d2, clk_d4 and ``dfi_clk`` first rise on one clk_phy edge after the
  release, and on the same edge after every release
* from that edge on, clk_d2, clk_d4 and the phase flop follow the divided
  pattern at every clk_phy edge
* no high or low pulse is shorter than 1 ns on clk_d2 or 2 ns on clk_d4 and
  ``dfi_clk``

The run fails unless every assertion phase was hit, at least 200 restarts
were seen, and a return from shift was simulated.

.. list-table::
   :header-rows: 1

   * - target
     - runs
   * - ``make divider-phase``
     - the RTL, 500 resets
   * - ``make divider-phase-netlist``
     - the final netlist, 250 resets, in ``scripts/own_checks.sh``
   * - ``make divider-phase-netlist-bad``
     - a netlist whose clk_d4 cell takes the divide-by-4 output one clk_phy
       cycle late, which must fail
   * - ``make divider-phase-doc DIVIDER_NETLIST=... DIVIDER_RUN=...``
     - the netlist run, then this file from its log


Results
-------

The figures below are from ``make divider-phase-netlist`` on the netlist of
run {run} (``{pathlib.Path(arguments.netlist).name}``), built at commit {commit}, and this part
was written from its log by ``scripts/divider_phase_doc.py``.
""")

    lengths = figures["lengths"]
    aligned = figures["aligned"]
    divided = figures["edges"]
    stop = figures["stop"]
    out.append(table(["figure", "value"], [
        ["verdict", f"{verdict}: {verdict_text}"],
        ["rst_phy_n assertions", figures["assertions"][0]],
        ["from power-up with every flop unknown", figures["unknown"][0]],
        ["from a deposited power-up state", figures["power_ups"][0]],
        ["after a return from shift", figures["shifts"][0]],
        ["asserted again during the restart", figures["interrupted"][0]],
        ["at exactly 16 clk_phy cycles", figures["minimum"][0]],
        ["length with clk_phy running", f"{lengths[0]} to {lengths[1]} ns"],
        ["restarts, first rises on one clk_phy edge", f"{aligned[0]} of {aligned[1]}"],
        ["first rise, clk_phy edges after the release", edges(figures["offsets"][0])],
        ["clk_phy edges checked against the pattern", figures["pattern"][0]],
        ["divided edges on a clk_phy rising edge", f"{divided[0]} of {divided[1]}"],
        ["most clk_phy edges to the stop", f"{stop[0]} (limit {stop[1]})"],
        ["power-up states with a short pulse", figures["short_states"][0].strip()],
        ["simulation time", f"{figures['run_time'][0]} s"],
    ]))
    if errors:
        out.append("The run reported these errors (the first five)::\n")
        out += [f"    {error}" for error in errors]
        out.append("")

    out.append("""
Restart by the phase of the assertion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase counts clk_phy cycles from the last clk_d4 rising edge before the
assertion, and the half is the level of clk_phy at the assertion. The first
rise is counted in clk_phy rising edges after the release, where edge 1 is
the first edge after it. Resets from power-up and after a shift are counted
in their own rows, whatever their phase.
""")
    out.append(table(["assertion", "restarts", "clk_d2 first rise", "clk_d4 first rise"], [
        [row_name(row), restarts[row][0], edges(restarts[row][1]), edges(restarts[row][2])] for row in ROWS
    ]))

    out.append("""
Shortest pulses
~~~~~~~~~~~~~~~

Pulses are measured between edges of the same clock. A pulse that begins
before a deposit or a shift is not measured.
""")
    pulse_rows = []
    for clock in CLOCKS:
        for kind, text in KINDS.items():
            high, low, count = pulses[(clock, kind)]
            pulse_rows.append([clock, text, high, low, count])
    out.append(table(["clock", "pulses", "shortest high (ns)", "shortest low (ns)", "pulses seen"], pulse_rows))

    shift_step = figures["shift_step"]
    shift_running = figures["shift_running"]
    out.append(f"""
Return from shift
~~~~~~~~~~~~~~~~~

We sampled 12 clk_phy edges after ``test_mode`` fell, before the reset. The
dividers ran in {shift_running[0]} of {shift_running[1]} returns and stood
still in the others. The phase flop agreed with the dividers in
{shift_step[0]} of {shift_step[1]} returns. So the dividers can come out of
shift out of step with the phase flop, and only ``rst_phy_n`` brings them
back in phase.


Waveform at one release
~~~~~~~~~~~~~~~~~~~~~~~

Levels 0.25 ns after each clk_phy rising edge around the release of an
ordinary reset at {wave_head[0]} ns, {wave_head[1]} ns after edge 0.
""")
    out.append(table(["clk_phy edge", "time (ns)", "rst_phy_n", "clk_d2", "clk_d4", "dfi_clk", "phase flop"],
                     [list(sample) for sample in wave]))

    out.append("""
Delays from the SDF
-------------------

We tried to run the same simulation with the routed design's delays at SS
and FF. ``make divider-phase-sdf`` writes the SDF with OpenSTA's
``write_sdf`` from the final database and its SPEF, one corner per session,
and simulates the netlist with the kit's Verilog models, which have specify
blocks, compiled with ``-gspecify -ginterconnect``. The kit has these models
for RVT only, so the LVT and SLVT cells are renamed copies. The installed
Icarus Verilog 13.0 cannot annotate this design, so no delay from the
clk_phy edge to the divided clocks is given here:

* The annotator splits the flattened netlist's instance names at their dots
  (``u_regs\\.datapath_ready_reg`` in the SDF), with either divider, and
  finds no such instance. With the SS file from the r11 database::

      SDF ERROR: slow.sdf:1446: Submodule u_regs in port path not found!
      SDF ERROR: slow.sdf:1446: Could not find handles for both ports!
      SDF ERROR: slow.sdf:1448: Could not find vpiBit iterator for port2!
      ERROR: NULL handle passed to vpi_scan.

  Before we stopped it, the annotator had reported errors on 81,851 lines
  of the SDF, 78,568 of them ``Could not find handles for both ports!`` and
  1,431 ``Could not find intermodpath!``. It had not finished after 20
  minutes, so the simulation itself never started. An earlier run with the
  ``.`` divider had not finished 20 resets after 30 minutes.
* The compiler drops the conditional edge paths of the kit's clock gates
  and flops (``sorry: ifnone with an edge-sensitive path is not
  supported``) and ignores every timing check.

The zero-delay run above is therefore the result. The insertion delays and
the skew between clk_phy and the divided clocks at SS and FF are given by
the clock skew report, in the Crossing skew note.


What is not covered
-------------------

* The simulation has no delays, so a reset edge close to a clock edge and
  the metastability of the run synchronizer are not simulated.
* Power-up states are deposited only into the dividers, the run synchronizer,
  the phase flop and the release sequence. The first reset from an all-unknown
  netlist covers the other flops once per run.
* On the RTL the first reset starts from a deposited state, because the RTL
  resolves an unknown condition to its else branch and would hide an
  unknown divider state.
""")
    arguments.output.write_text("\n".join(out))
    print(f"divider_phase_doc: {arguments.output} written from {arguments.log}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
