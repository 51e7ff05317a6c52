"""Write the equivalence job for the stitched netlist against the RTL reference."""
import sys

job_path = sys.argv[1]
liberty = sys.argv[2:]


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    "verilog_design1_top: 'bsync'",
    "verilog_design2_top: 'bsync'",
    f"liberty_files: {quoted(liberty)}",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: ['clk_core', 'hclk', 'scan_clk']",
    # several clocks: pulses and crossings are left to the timing and crossing checks
    "control_rule: off",
    "constants: {scan_en: 0}",
    "reset: {core_rst_n: 0, hresetn: 0}",
    "reset_cycles: 4",
    "hints: ['in/stages']",
    "threads: 8",
    "budget_wall_s: 1800",
    "report_json: 'report.json'",
]
with open(job_path, "w") as job:
    job.write("\n".join(lines) + "\n")
