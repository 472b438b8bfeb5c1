#!/usr/bin/env python3
# ==============================================================================
# compare_figures.py    sign-off figures of several builds side by side
# ==============================================================================
"""Usage: compare_figures.py LABEL=REPORT.json [LABEL=REPORT.json ...]

Prints an RST table of the main figures of each sign-off report. A figure
that a report lacks fails the script, so that no column is left blank
unnoticed.
"""

import json
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")

ROWS = [("ch_clk period", "period_ch_clk_ns", "{:.3f} ns")]
ROWS += [(f"Setup func {corner}", f"setup_slack_func_{corner}_ns", "{:+.3f} ns") for corner in CORNERS]
ROWS += [(f"Hold func {corner}", f"hold_slack_func_{corner}_ns", "{:+.3f} ns") for corner in CORNERS]
ROWS += [
    ("Setup shift ss_100C_1v60", "setup_slack_shift_ss_100C_1v60_ns", "{:+.3f} ns"),
    ("Hold shift ff_n40C_1v95", "hold_slack_shift_ff_n40C_1v95_ns", "{:+.3f} ns"),
    ("Utilization", "utilisation_pct", "{:.2f}%"),
    ("Cell area", "cell_area_um2", "{:,.0f} um2"),
    ("Cells synthesized", "synth_cells", "{:,.0f}"),
    ("Cells placed", "placed_cells", "{:,.0f}"),
    ("Wire length", "wire_length_um", "{:,.0f} um"),
    ("Clock latency", "clock_latency_ns", "{:.3f} ns"),
    ("Clock skew", "clock_skew_ns", "{:.3f} ns"),
    ("Clock slew", "clock_slew_ps", "{:.0f} ps"),
    ("Power on the workload", "power_mw", "{:.1f} mW"),
    ("SRAMs' power", "macro_power_mw", "{:.1f} mW"),
    ("Clock power", "clock_power_mw", "{:.1f} mW"),
    ("Static IR drop", "ir_drop_mv", "{:.3f} mV"),
    ("Throughput", "bench_channel_mbps", "{:.2f} Mb/s"),
]


def main():
    if len(sys.argv) < 2 or any("=" not in arg for arg in sys.argv[1:]):
        sys.exit("compare_figures: FAIL usage: compare_figures.py LABEL=REPORT.json ...")
    columns = []
    for arg in sys.argv[1:]:
        label, path = arg.split("=", 1)
        try:
            figures = json.load(open(path))["figures"]
        except (OSError, ValueError, KeyError) as error:
            sys.exit(f"compare_figures: FAIL cannot read {path}: {error}")
        missing = [key for _, key, _ in ROWS if key not in figures]
        if missing:
            sys.exit(f"compare_figures: FAIL {path} lacks {', '.join(missing)}")
        columns.append((label, figures))

    table = [["Figure"] + [label for label, _ in columns]]
    for name, key, form in ROWS:
        table.append([name] + [form.format(figures[key]) for _, figures in columns])
    widths = [max(len(row[i]) for row in table) for i in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
