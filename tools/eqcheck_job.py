#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py: eqcheck job of the stitched netlist against the RTL
# ============================================================================
"""Usage: eqcheck_job.py WORK_DIR LIBERTY... > WORK_DIR/job.yaml

Paths in the job count from WORK_DIR, where eqcheck runs: the reference in
ref/, the candidate in net/ and synthesis's stages in stages/. Where the
reference's findings name values that the RTL leaves open, an x of the
reference may stand for any value."""

import os
import sys

OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def main():
    work_dir, libraries = sys.argv[1], sys.argv[2:]
    kinds = set()
    findings = os.path.join(work_dir, "ref", "findings.txt")
    if os.path.exists(findings):
        for line in open(findings):
            if line.strip():
                kinds.add(line.split()[0])
    golden_x = "dont_care" if kinds & OPEN_KINDS else "free"
    quoted = ", ".join(f"'{path}'" for path in libraries)
    print(f"""input_paths:
  - ['ref/rooibos_bdp.v', 'ref/rooibos_bdp.v.boxes']
  - ['net/rooibos_bdp.v', 'ref/rooibos_bdp.v.boxes']
verilog_design1_top: 'rooibos_bdp'
verilog_design2_top: 'rooibos_bdp'
liberty_files: [{quoted}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: ['core_clk', 'cfg_clk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['stages']
report_json: 'report.json'
threads: 8
budget_wall_s: 2400""")


if __name__ == "__main__":
    main()
