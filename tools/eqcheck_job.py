import argparse
import os
import re
import shutil

from flow_libs import slow_libraries

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--synth", required=True, help="the folder of synthesis, with its hints")
parser.add_argument("--golden", help="a netlist to compare register by register, in place of the RTL reference")
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=6)
parser.add_argument("--wall", type=int, default=3600)
arguments = parser.parse_args()
inputs = os.path.join(arguments.out, "in")
os.makedirs(inputs, exist_ok=True)


# The reference has no scan outputs, so a netlist's copy loses them as ports and keeps them as wires.
def without_scan_out(source, target):
    text = open(source).read()
    head, body = text.split(";", 1)
    head = re.sub(r",\s*scan_out\b", "", head)
    body, count = re.subn(r"^\s*output \[7:0\] scan_out;$", " wire [7:0] scan_out;", body, count=1, flags=re.M)
    if count != 1:
        raise SystemExit("scan_out is not an output of " + source)
    open(target, "w").write(head + ";" + body)


without_scan_out(arguments.netlist, os.path.join(inputs, "net.v"))
libraries = ", ".join(f"'{path}'" for path in slow_libraries())
common = f"""verilog_design1_top: 'retry_decoder'
verilog_design2_top: 'retry_decoder'
liberty_files: [{libraries}]
clock: ['clk', 'axi_clk']
control_rule: off
constants: {{scan_en: 0}}
threads: {arguments.threads}
budget_wall_s: {arguments.wall}
report_json: 'report.json'
"""

if arguments.golden:
    without_scan_out(arguments.golden, os.path.join(inputs, "golden.v"))
    job = f"""input_paths:
  - ['in/golden.v']
  - ['in/net.v']
{common}"""
else:
    # eqcheck takes no hint from outside its working folder.
    shutil.copytree(os.path.join(arguments.synth, "hints"), os.path.join(inputs, "hints"), dirs_exist_ok=True)

    # An x of the reference may take any value in the netlist only where the findings name one.
    kinds = {line.split()[0] for line in open(os.path.join(inputs, "ref.found")) if line.strip()}
    golden_x = "dont_care" if {"x", "undriven", "full_case", "parallel_case"} & kinds else "free"
    # the first comment lines of the hints name the keys that the job needs
    needed = ""
    for line in open(os.path.join(inputs, "hints", "hints.lec")):
        match = re.match(r"# the job needs (\w+): (\w+)", line)
        if match:
            needed += f"{match.group(1)}: {match.group(2)}\n"
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
{common}mode: replace
golden_x: {golden_x}
coarse_cells: true
reset: {{rst_n: 0, axi_rst_n: 0}}
reset_cycles: 4
hints: ['in/hints']
{needed}"""
open(os.path.join(arguments.out, "job.yaml"), "w").write(job)
