#!/usr/bin/env python3
"""Equivalence job writer."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the RTL reference and the eqcheck job for a netlist.")
parser.add_argument("--netlist", required=True, help="synthesized or routed netlist")
parser.add_argument("--synth-dir", required=True, help="synthesis folder with stages/ and libraries.txt")
parser.add_argument("--out", required=True, help="job folder; eqcheck runs there")
parser.add_argument("--taps", required=True, type=int)
parser.add_argument("--threads", required=True, type=int)
parser.add_argument("--wall", default=1800, type=int, help="time budget in seconds")
parser.add_argument("sources", nargs="+", help="RTL files")
args = parser.parse_args()

# Work in the real folder, because eqcheck refuses paths through a link
out = Path(args.out).resolve()
inputs = out / "in"
if inputs.exists():
    shutil.rmtree(inputs)
inputs.mkdir(parents=True)
synth_dir = Path(args.synth_dir)
libraries = [line for line in (synth_dir / "libraries.txt").read_text().split("\n") if line]
print(f"eqcheck job: {len(libraries)} libraries, netlist {args.netlist}", flush=True)

# Write the reference without the scan outputs, which only the stitched layout drives
reference = [
    "gatesyn", "ref", "--top", "bwl_fir", "-G", f"TAPS={args.taps}",
    "--remove-port", "scan_out",
    "--findings", str(inputs / "ref.findings"),
    "-o", str(inputs / "ref.v"),
]
for library in libraries:
    reference += ["--lib", library]
reference += args.sources
print("eqcheck job: writing the reference", flush=True)
result = subprocess.run(reference)
if result.returncode != 0:
    sys.exit(f"eqcheck job: the reference was not written (exit {result.returncode})")

# Turn the scan outputs of a netlist copy into an inner wire
netlist = Path(args.netlist).read_text()
netlist, header_edits = re.subn(r",\s*scan_out\s*\)", ")", netlist, count=1)
netlist, declaration_edits = re.subn(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", netlist, count=1)
if header_edits != 1 or declaration_edits != 1:
    sys.exit("eqcheck job: scan_out is not the last port of the netlist, or its declaration was not found")
(inputs / "bwl_fir.v").write_text(netlist)

# Copy the stages that guide the proof
shutil.copytree(synth_dir / "stages", inputs / "stages")

# The layout swaps cells to RVT, so the netlist side also reads the RVT twin
# of each LVT library
netlist_libraries = list(libraries)
for library in libraries:
    twin = library.replace("_LVT_", "_RVT_")
    if twin != library:
        if not Path(twin).exists():
            sys.exit(f"eqcheck job: no RVT library {twin}")
        netlist_libraries.append(twin)

# Write the job
job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/bwl_fir.v', 'in/ref.v.boxes']
verilog_design1_top: 'bwl_fir'
verilog_design2_top: 'bwl_fir'
liberty_files: [{", ".join(f"'{library}'" for library in netlist_libraries)}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: {args.wall}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
(out / "job.yaml").write_text(job)
print(f"eqcheck job: written to {out / 'job.yaml'}", flush=True)
