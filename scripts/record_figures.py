#!/usr/bin/env python3
"""Writes runs/signoff.csv from the sign-off reports of both levels of both products."""
import csv
import json
import sys
from pathlib import Path

LEVELS = ["cle_slice", "cle_top", "cle_slice_m3", "cle_top_m3"]
FIGURES = [
    "bench_cycles_per_chip", "bench_load_latency_cycles", "cell_area_um2", "core_area_um2",
    "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns",
    "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    build = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build")
    rows = []
    for level in LEVELS:
        report = build / "signoff" / level / "report.json"
        if not report.exists():
            sys.exit(f"record_figures: missing {report}")
        figures = json.loads(report.read_text())["figures"]
        for name in FIGURES:
            if name in figures:
                rows.append([level, name, f"{figures[name]:.6g}"])
    with open("runs/signoff.csv", "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        writer.writerows(rows)
    print(f"record_figures: {len(rows)} figures in runs/signoff.csv")


if __name__ == "__main__":
    main()
