import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The clk_d4 generated-clock cell takes the divide-by-4 output one clk_phy
# cycle late, from div4_before_q, the flop that samples it on every edge.
before = re.search(r"\\u_clock_gen\.div4_before_q_reg\s+\(.*?\.QN\(([^)]+?)\s*\)", text, re.S)
buffer = re.search(r"(\\u_clock_gen\.u_buf_d4\.u_cell\s+\(\.A\()\\u_clock_gen\.div4_q \)", text)
if not before or not buffer:
    sys.exit("divider_phase_netlist_bad: div4_before_q_reg or the clk_d4 buffer not found in " + source)

late = before.group(1).strip()
text = text[:buffer.start()] + buffer.group(1) + "div4_late)" + text[buffer.end():]
module_end = text.index("endmodule")
text = text[:module_end] + " INVx1_ASAP7_75t_R div4_late_inv (.A(" + late + " ),\n    .Y(div4_late));\n" + text[module_end:]
first_wire = text.index("\n wire ")
text = text[:first_wire] + "\n wire div4_late;" + text[first_wire:]
open(target, "w").write(text)
print("divider_phase_netlist_bad: u_buf_d4 now on the inverse of " + late)
