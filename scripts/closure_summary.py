"""Summary of a closure run: the verdict of each level and the figures of the targets table.

Every figure is read from a report of the run. A report or line that is missing or does
not parse stops the summary with an error, so no figure is left blank in silence.
"""

import json
import re
import sys
import tomllib
from pathlib import Path


class Missing(Exception):
    pass


def read(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    return path.read_text(errors="replace")


def find(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise Missing(f"no line matching '{pattern}' in {source}")
    return match


def signoff_report(build, level):
    path = build / "signoff" / level / "report.json"
    report = json.loads(read(path))
    checks = report["checks"]
    passed = sum(1 for check in checks.values() if check["status"] == "pass")
    failed = [name for name, check in checks.items() if check["status"] not in ("pass", "n/a")]
    figures = {}
    for check in checks.values():
        for name, figure in check["figures"].items():
            figures[name] = figure["value"]
    return report, passed, failed, figures


def goal(level, name):
    """The max of the goal on figure name in the sign-off configuration of level or its include."""
    config = Path("signoff") / f"{level}.toml"
    sources = [tomllib.loads(read(config))]
    if "include" in sources[0]:
        sources.append(tomllib.loads(read(Path(sources[0]["include"]))))
    for source in sources:
        for entry in source.get("goal", []):
            if entry["figure"] == name:
                return entry["max"]
    raise Missing(f"no goal on {name} in {config} or its include")


def figure(figures, name, level):
    if name not in figures:
        raise Missing(f"figure {name} is missing from the sign-off report of {level}")
    return figures[name]


def flat_figures(folder, name):
    """Setup, hold and clock figures of one top layout from its flat reports."""
    func_slow = read(folder / "func_slow.rpt")
    func_fast = read(folder / "func_fast.rpt")
    shift_fast = read(folder / "shift_fast.rpt")
    result = {
        "setup": find(r"^\w+ setup func\s+slow WNS (\S+) ns", func_slow, f"{name} func_slow.rpt").group(1),
        "hold": find(r"^\w+ hold\s+func\s+fast WNS (\S+) ns", func_fast, f"{name} func_fast.rpt").group(1),
        "shift_hold": find(r"^\w+ hold\s+shift fast WNS (\S+) ns", shift_fast, f"{name} shift_fast.rpt").group(1),
    }
    clock = read(folder / "clock_slow.rpt")
    insertion = {}
    for clock_name in ("clk_dsp", "clk_sym", "clk_upd"):
        match = find(rf"^INFO insertion {clock_name} slow\s+\d+ pins\s+min (\S+)\s+mean \S+\s+max (\S+)\s+spread (\S+) ns",
                     clock, f"{name} clock_slow.rpt")
        insertion[clock_name] = tuple(float(value) for value in match.groups())
    result["low"] = min(value[0] for value in insertion.values())
    result["high"] = max(value[1] for value in insertion.values())
    result["spread"] = max(value[2] for value in insertion.values())
    crossing = 0.0
    for corner in ("slow", "fast"):
        text = read(folder / f"clock_{corner}.rpt")
        skews = re.findall(rf"^\w+ skew \S+ to \S+ at {corner}: \d+ paths, worst (\S+) ns", text, re.MULTILINE)
        if len(skews) != 4:
            raise Missing(f"{name} clock_{corner}.rpt gives {len(skews)} crossing skews, not 4")
        crossing = max(crossing, *(abs(float(value)) for value in skews))
    result["crossing"] = crossing
    return result


def main():
    build = Path(sys.argv[1])
    output = Path(sys.argv[2])
    with_eco = "--eco" in sys.argv[3:]
    suffix = "_200" if "--grade=200" in sys.argv[3:] else ""
    lane_name, top_name = f"prc_lane{suffix}", f"prc_top{suffix}"
    closure = build / "closure"
    # After an ECO the released top is the ECO'd one, and its checks' steps carry the
    # prefix eco-. The top before the change is judged by its record.
    top_checks = "eco-" if with_eco else ""
    if with_eco:
        top_name = "prc_top_eco"
    rows = []
    problems = []

    # sign-off
    levels = {}
    for level, name in (("prc_lane", lane_name), ("prc_top", top_name)):
        report, passed, failed, figures = signoff_report(build, name)
        levels[level] = (report, passed, failed, figures)
        if report["verdict"] != "PASS":
            problems.append(f"{name}: sign-off verdict {report['verdict']}, failed: {', '.join(failed)}")
    lane_figures = levels["prc_lane"][3]
    top_figures = levels["prc_top"][3]

    def both(name, form):
        return (form.format(figure(lane_figures, name, "prc_lane")),
                form.format(figure(top_figures, name, "prc_top")))

    # project checks
    steps = {}
    for line in read(closure / "steps.txt").splitlines():
        name, status, seconds = line.split()
        steps[name] = (status, int(seconds))
    for name, (status, _) in steps.items():
        if status != "pass":
            problems.append(f"step {name}: {status}")

    flat = build / ("eco" if with_eco else "prc_top") / "reports" / "flat"
    func_slow = read(flat / "func_slow.rpt")
    func_fast = read(flat / "func_fast.rpt")
    shift_fast = read(flat / "shift_fast.rpt")
    flat_setup = find(r"^\w+ setup func\s+slow WNS (\S+) ns", func_slow, "func_slow.rpt").group(1)
    flat_hold = find(r"^\w+ hold\s+func\s+fast WNS (\S+) ns", func_fast, "func_fast.rpt").group(1)
    shift_hold = find(r"^\w+ hold\s+shift fast WNS (\S+) ns", shift_fast, "shift_fast.rpt").group(1)

    clock = read(flat / "clock_slow.rpt")
    insertion = {}
    for name in ("clk_dsp", "clk_sym", "clk_upd"):
        match = find(rf"^INFO insertion {name} slow\s+\d+ pins\s+min (\S+)\s+mean \S+\s+max (\S+)\s+spread (\S+) ns",
                     clock, "clock_slow.rpt")
        insertion[name] = tuple(float(value) for value in match.groups())
    low = min(value[0] for value in insertion.values())
    high = max(value[1] for value in insertion.values())
    spread = max(value[2] for value in insertion.values())
    crossing = 0.0
    for corner in ("slow", "fast"):
        text = read(flat / f"clock_{corner}.rpt")
        skews = re.findall(rf"^\w+ skew \S+ to \S+ at {corner}: \d+ paths, worst (\S+) ns", text, re.MULTILINE)
        if len(skews) != 4:
            raise Missing(f"clock_{corner}.rpt gives {len(skews)} crossing skews, not 4")
        crossing = max(crossing, *(abs(float(value)) for value in skews))

    lane_plan = read(closure / "floorplan-lane.log")
    top_plan = read(closure / f"{top_checks}floorplan{'' if with_eco else '-top'}.log")
    lane_util = find(r"^\w+\s+utilization: (\S+)%", lane_plan, "floorplan-lane.log").group(1)
    top_util = find(r"^INFO\s+utilization: (\S+)%", top_plan, "the top's floorplan log").group(1)
    lane_aspect = find(r"^\w+\s+aspect: (\S+)", lane_plan, "floorplan-lane.log").group(1)
    top_aspect = float(find(r"^\w+\s+aspect: (\S+)", top_plan, "the top's floorplan log").group(1))
    channels = find(r"^\w+\s+lane channels: channels (.+?) um,", top_plan, "the top's floorplan log").group(1).split()
    channels = [float(value) for value in channels]

    lane_scan = find(r"^scan: (\d+) chains, (\d+) flops.*?(\d+) chains failed", read(closure / "scan-shift-lane.log"),
                     "scan-shift-lane.log")
    top_scan_log = "eco-scan-shift.log" if with_eco else "scan-shift-top.log"
    top_scan = find(r"^scan: (\d+) chains, (\d+) flops.*?(\d+) chains failed", read(closure / top_scan_log),
                    top_scan_log)
    latency = find(r"^latency: port to port (\d+ \d+ \d+ \d+), phase to output (\d+ \d+ \d+ \d+)",
                   read(closure / f"{top_checks}latency.log"), f"{top_checks}latency.log")
    find(r"^xcheck PASS", read(closure / f"{top_checks}xcheck.log"), f"{top_checks}xcheck.log")

    # targets table
    setup = both("setup_slack_ns", "{:+.3f} ns")
    hold = both("hold_slack_ns", "{:+.3f} ns")
    ir = both("ir_drop_pct", "{:.3f}%")
    area = both("die_area_um2", "{:,.0f} um2")
    rows.append(("Throughput, clk_dsp cycles per output sample", "at most 4.0", "",
                 f"{figure(top_figures, 'bench_dsp_cycles_per_sample', 'prc_top'):.3f}"))
    rows.append(("Latency port to port, clk_sym cycles", "at most 8, equal on all streams", "",
                 latency.group(1).replace(" ", ", ")))
    rows.append(("Latency phase word to output, clk_sym cycles", "at most 7", "",
                 latency.group(2).replace(" ", ", ")))
    rows.append(("Setup slack, slow corner, 5% OCV", "not negative", f"{setup[0]} (sign-off)",
                 f"{setup[1]} (sign-off); flat {float(flat_setup):+.3f} ns"))
    rows.append(("Hold slack, fast corner", "not negative", f"{hold[0]} (sign-off)",
                 f"{hold[1]} (sign-off); flat {float(flat_hold):+.3f} ns, shift mode {float(shift_hold):+.3f} ns"))
    rows.append(("Clock insertion, slow corner", "4.4 to 5.1 ns", "",
                 f"{low:.3f} to {high:.3f} ns, every sink, flat"))
    rows.append(("Skew within a domain, slow corner", "at most 0.7 ns", "", f"{spread:.3f} ns"))
    rows.append(("Skew on crossings, launch minus capture", "at most 0.7 ns", "",
                 f"{crossing:.3f} ns, both corners"))
    rows.append(("Utilization", "lane 52%", f"{float(lane_util):.1f}% routed",
                 f"{float(top_util):.1f}% with the lanes as macros"))
    rows.append(("Aspect", "lane 1.6:1, block 1.5:1", lane_aspect, f"{1 / top_aspect:.3f}"))
    rows.append(("Channels", "at most 25 um", "", f"{min(channels):.2f} to {max(channels):.2f} um"))
    rows.append(("Die area, the grade's outline", f"lane {goal(lane_name, 'die_area_um2'):,} um2, "
                 f"top {goal(top_name, 'die_area_um2'):,} um2", area[0], area[1]))
    rows.append(("Static IR drop per level", "1.5%", ir[0], ir[1]))
    rows.append(("Placed cells", "estimates: 84,500 in all, lane 18,000",
                 f"{figure(lane_figures, 'placed_cells', 'prc_lane'):,}",
                 f"{figure(top_figures, 'placed_cells', 'prc_top'):,} own; "
                 f"{figure(top_figures, 'all_levels_cells', 'prc_top'):,} over both levels"))
    rows.append(("Power, workload, typical corner", f"lane {goal(lane_name, 'power_mw')} mW, "
                 f"top {goal(top_name, 'power_mw')} mW",
                 f"{figure(lane_figures, 'power_mw', 'prc_lane'):.1f} mW",
                 f"{figure(top_figures, 'power_mw', 'prc_top'):.1f} mW"))
    rows.append(("Scan shift", "every chain", f"{lane_scan.group(1)} chains, {lane_scan.group(3)} failed",
                 f"{top_scan.group(1)} chains, {top_scan.group(3)} failed"))
    rows.append(("Coverage of lines, branches", "90%", "",
                 f"{figure(top_figures, 'lines_percent', 'prc_top'):.1f}%, "
                 f"{figure(top_figures, 'branches_percent', 'prc_top'):.1f}%"))
    rows.append(("Mutants caught", "26 of 30, 14 of 20",
                 f"{figure(lane_figures, 'mutants_percent', 'prc_lane'):.1f}%, "
                 f"{figure(lane_figures, 'control_mutants_percent', 'prc_lane'):.1f}%",
                 f"{figure(top_figures, 'mutants_percent', 'prc_top'):.1f}%, "
                 f"{figure(top_figures, 'control_mutants_percent', 'prc_top'):.1f}%"))
    rows.append(("Sign-off", "SIGNOFF PASS",
                 f"SIGNOFF {levels['prc_lane'][0]['verdict']} ({levels['prc_lane'][1]} checks"
                 f"{', release' if levels['prc_lane'][0]['release'] else ''})",
                 f"SIGNOFF {levels['prc_top'][0]['verdict']} ({levels['prc_top'][1]} checks"
                 f"{', release' if levels['prc_top'][0]['release'] else ''})"))

    # the top before and after the ECO
    # Before the change, the sign-off figures are the record's of the released top, whose
    # GDS this run rebuilt byte for byte, and the flat figures this run's on it.
    eco_rows = []
    if with_eco:
        record = {}
        for line in read(Path("runs") / "signoff.csv").splitlines()[1:]:
            name, key, value = line.split(",")
            if name == "prc_top":
                record[key] = float(value)
        before = flat_figures(build / "prc_top" / "reports" / "flat", "prc_top")
        after = flat_figures(flat, "eco")
        eco = top_figures
        base_scan = find(r"^scan: (\d+) chains, (\d+) flops.*?(\d+) chains failed",
                         read(closure / "scan-shift-top.log"), "scan-shift-top.log")
        eco_rows = [
            ("Setup slack, slow corner (sign-off)", f"{figure(record, 'setup_slack_ns', 'the record'):+.3f} ns",
             f"{figure(eco, 'setup_slack_ns', 'prc_top_eco'):+.3f} ns"),
            ("Hold slack, fast corner (sign-off)", f"{figure(record, 'hold_slack_ns', 'the record'):+.3f} ns",
             f"{figure(eco, 'hold_slack_ns', 'prc_top_eco'):+.3f} ns"),
            ("Setup slack, flat", f"{float(before['setup']):+.3f} ns", f"{float(after['setup']):+.3f} ns"),
            ("Hold slack, flat, functional and shift mode", f"{float(before['hold']):+.3f}, {float(before['shift_hold']):+.3f} ns",
             f"{float(after['hold']):+.3f}, {float(after['shift_hold']):+.3f} ns"),
            ("Clock insertion, every sink, flat", f"{before['low']:.3f} to {before['high']:.3f} ns",
             f"{after['low']:.3f} to {after['high']:.3f} ns"),
            ("Skew within a domain", f"{before['spread']:.3f} ns", f"{after['spread']:.3f} ns"),
            ("Skew on crossings", f"{before['crossing']:.3f} ns", f"{after['crossing']:.3f} ns"),
            ("Power, workload", f"{figure(record, 'power_mw', 'the record'):.1f} mW",
             f"{figure(eco, 'power_mw', 'prc_top_eco'):.1f} mW"),
            ("Scan shift", f"{base_scan.group(1)} chains, {base_scan.group(3)} failed",
             f"{top_scan.group(1)} chains, {top_scan.group(3)} failed"),
            ("Cells added, removed, moved, resized", "",
             f"{figure(eco, 'cells_added', 'prc_top_eco'):,}, {figure(eco, 'cells_removed', 'prc_top_eco'):,}, "
             f"{figure(eco, 'cells_moved', 'prc_top_eco'):,}, {figure(eco, 'cells_resized', 'prc_top_eco'):,}"),
            ("Nets rerouted", "", f"{figure(eco, 'nets_rerouted', 'prc_top_eco'):,}"),
        ]

    lines = ["# Closure run summary", ""]
    lines.append("| Target | Limit | Lane | Top |")
    lines.append("|---|---|---|---|")
    for row in rows:
        lines.append("| " + " | ".join(row) + " |")
    if eco_rows:
        lines += ["", "| 170 MHz top, before and after the ECO | Before | After |", "|---|---|---|"]
        for row in eco_rows:
            lines.append("| " + " | ".join(row) + " |")
    lines += ["", "| Step | Status | Wall time (s) |", "|---|---|---|"]
    for name, (status, seconds) in steps.items():
        lines.append(f"| {name} | {status} | {seconds} |")
    lines.append("")
    if problems:
        lines.append("Misses:")
        lines += [f"- {problem}" for problem in problems]
    else:
        lines.append(("The lane and the ECO'd top SIGNOFF PASS" if with_eco else "Both levels SIGNOFF PASS")
                     + " and every step passed.")
    output.write_text("\n".join(lines) + "\n")
    if problems:
        for problem in problems:
            print(f"closure summary: {problem}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Missing, KeyError, ValueError) as error:
        print(f"closure summary: {error}", file=sys.stderr)
        sys.exit(1)
