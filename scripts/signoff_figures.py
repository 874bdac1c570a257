#!/usr/bin/env python3
# ----------------------------------------------------------------------
# signoff_figures.py: verdict and main figures of a sign-off run
# ----------------------------------------------------------------------
import json
import sys

FIGURES = [
    "bench_frame_cycles",
    "bench_latency_cycles",
    "period_ns",
    "setup_slack_ns",
    "hold_slack_ns",
    "clock_latency_ns",
    "clock_skew_ns",
    "port_skew_ns",
    "ir_drop_pct",
    "core_area_um2",
    "logic_cells",
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: signoff_figures.py REPORT_JSON")
    with open(sys.argv[1]) as handle:
        report = json.load(handle)

    print(f"verdict {report['verdict']}")
    for name, check in sorted(report["checks"].items()):
        print(f"check {name:12s} {check['status']}")
    for name in report["not_run"]:
        print(f"check {name:12s} not run")

    # Figures that a run left out are shown as such, never as zero.
    figures = report["figures"]
    for name in FIGURES:
        value = figures.get(name, "not measured")
        print(f"figure {name:22s} {value}")


if __name__ == "__main__":
    main()
