#!/usr/bin/env python3
"""Switch alignments of the bench runs."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

# Alignments of a switch request with the marked block that takes it. The
# arming edge is the clk edge at which the synchronized request rises, or at
# which a sample clock reset ends with it high; the switch edge is the one at
# which the first valid marked word after arming enters pre.
ALIGNMENTS = [
    ("at_arming", "at arming", "a valid marked word enters pre on the arming edge and keeps the old response"),
    ("next_edge", "next edge", "the switch edge is the edge after the arming edge"),
    ("second_edge", "second edge", "the switch edge is two edges after the arming edge"),
    ("later", "later", "the switch edge is three or more edges after the arming edge"),
    ("invalid_marker", "invalid marker", "a marker on a word with valid low is passed over while armed"),
    ("during_ack", "during ack", "a valid marked word enters pre while the acknowledge is high"),
    ("ack_last_edge", "ack last edge", "the switch edge is the last clk edge before a rising hclk edge"),
    ("after_reset", "after reset", "the switch is armed by the end of a sample clock reset"),
    ("withdrawn", "withdrawn", "an armed request ends before any marked word, cut by a sample clock reset"),
]

SWITCH_LINE = re.compile(r"^switch_alignment: switch edge=(\d+) armed=(\d+) by=(request|reset) at_arming=([01]) "
                         r"invalid_marked=(\d+) held=(\d+) ack_to_hclk_ps=(-?[0-9.]+) closed=(release|reset|end)$")
WITHDRAWN_LINE = re.compile(r"^switch_alignment: withdrawn edge=(\d+) armed=(\d+) by=(request|reset) "
                            r"cause=(request|reset)$")
HCLK_LINE = re.compile(r"^switch_alignment: hclk rises=(\d+) phase_min_ps=(-?[0-9.]+) phase_max_ps=(-?[0-9.]+)$")
END_LINE = re.compile(r"^switch_alignment: end edges=(\d+) arms=(\d+) switches=(\d+) withdrawn=(\d+)$")
BENCH_SUMMARY = re.compile(r" (\d+) words out, (\d+) switches, ")
MONITOR_PREFIX = "switch_alignment:"

# Phases closer than this are one phase, in ps
PHASE_RESOLUTION_PS = 0.05


def fail(message):
    print(f"switch_alignment: FAIL: {message}")
    sys.exit(1)


def read_design(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    try:
        clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
        period = clocks["clk"]
        bench = design["bench"]
        files = list(design["files"]), list(bench["files"])
        runs = list(bench["plusargs"])
        seconds = float(bench["seconds"])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"{path} lacks the clk period or the bench files and runs ({error})")
    if not runs:
        fail(f"{path} lists no bench runs")
    return period, files, runs, seconds


def run_seed(plusargs):
    match = re.search(r"\+seed=(\d+)", plusargs)
    return match.group(1) if match else ""


def run_name(index, plusargs):
    words = re.sub(r"[^a-z0-9]+", "_", plusargs.replace("+test=", "").replace("+", "").lower()).strip("_")
    return f"{index:02d}_{words}"


def simulate(index, plusargs, command, period, log_path, seconds):
    words = command + plusargs.split() + [f"+period_ns={period:g}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            return index, f"could not start ({error})", time.monotonic() - start
        try:
            status = process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = f"did not end within {seconds:g} s"
    return index, status, time.monotonic() - start


def parse_log(path):
    """Monitor records and the testbench's verdict of one run, and the problems found in them."""
    problems = []
    result = {"switches": [], "withdrawn": [], "phase": None, "end": None, "bench_pass": False,
              "bench_switches": None}
    try:
        lines = path.read_text(errors="replace").splitlines()
    except OSError as error:
        return result, [f"cannot read {path}: {error}"]
    for number, line in enumerate(lines, start=1):
        if line.startswith("BENCH PASS"):
            result["bench_pass"] = True
        summary = BENCH_SUMMARY.search(line)
        if summary:
            result["bench_switches"] = int(summary.group(2))
        if not line.startswith(MONITOR_PREFIX):
            continue
        switch = SWITCH_LINE.match(line)
        withdrawn = WITHDRAWN_LINE.match(line)
        hclk = HCLK_LINE.match(line)
        end = END_LINE.match(line)
        if switch:
            result["switches"].append({"edge": int(switch.group(1)), "armed": int(switch.group(2)),
                                       "by": switch.group(3), "at_arming": switch.group(4) == "1",
                                       "invalid": int(switch.group(5)), "held": int(switch.group(6)),
                                       "ack_to_hclk_ps": float(switch.group(7))})
        elif withdrawn:
            result["withdrawn"].append(withdrawn.group(4))
        elif hclk:
            result["phase"] = (int(hclk.group(1)), float(hclk.group(2)), float(hclk.group(3)))
        elif end:
            result["end"] = tuple(int(field) for field in end.groups())
        else:
            problems.append(f"{path} line {number} is not understood: {line}")
    return result, problems


def classify(result, period_ps):
    counts = {key: 0 for key, _, _ in ALIGNMENTS}
    for switch in result["switches"]:
        wait = switch["edge"] - switch["armed"]
        if switch["by"] == "reset":
            counts["after_reset"] += 1
        else:
            if switch["at_arming"]:
                counts["at_arming"] += 1
            if wait == 1:
                counts["next_edge"] += 1
            elif wait == 2:
                counts["second_edge"] += 1
            else:
                counts["later"] += 1
        if switch["invalid"] > 0:
            counts["invalid_marker"] += 1
        if switch["held"] > 0:
            counts["during_ack"] += 1
        if 0.0 <= switch["ack_to_hclk_ps"] < period_ps:
            counts["ack_last_edge"] += 1
    counts["withdrawn"] = len(result["withdrawn"])
    return counts


def check_run(run, result, problems):
    label = f"run {run['index']} ({run['plusargs']})"
    if isinstance(run["status"], str):
        problems.append(f"{label}: the simulator {run['status']} (see {run['log']})")
    elif run["status"] != 0:
        problems.append(f"{label}: the simulator ended with exit code {run['status']} (see {run['log']})")
    if not result["bench_pass"]:
        problems.append(f"{label}: the testbench did not report BENCH PASS (see {run['log']})")
    if result["end"] is None or result["phase"] is None:
        problems.append(f"{label}: the monitor's closing lines are missing (see {run['log']})")
        return
    edges, arms, switches, withdrawn = result["end"]
    rises, phase_min, phase_max = result["phase"]
    if switches != len(result["switches"]) or withdrawn != len(result["withdrawn"]):
        problems.append(f"{label}: the monitor counts {switches} switches and {withdrawn} withdrawn requests, "
                        f"but lists {len(result['switches'])} and {len(result['withdrawn'])}")
    if result["bench_switches"] is None:
        problems.append(f"{label}: the testbench's count of switches is missing (see {run['log']})")
    # The model leaves out the switches that restore a response after a sample clock reset, so the monitor
    # may count more than the model but never fewer
    elif result["bench_switches"] > switches:
        problems.append(f"{label}: the monitor saw {switches} switches, fewer than the {result['bench_switches']} "
                        f"of the testbench's model")
    if rises == 0:
        problems.append(f"{label}: no hclk edge was timed against clk")
    elif phase_max - phase_min > PHASE_RESOLUTION_PS:
        problems.append(f"{label}: hclk moves from {phase_min:.1f} to {phase_max:.1f} ps after clk within the run, "
                        f"so the clocks are not 5:1")


def check_spread(runs, period_ps):
    """Phases of the runs that switch: three or more, one in each third of the clk cycle."""
    phases = sorted({round(run["phase_ps"], 1) for run in runs if run["phase_ps"] is not None and run["switches"]})
    thirds = {min(2, int(3 * phase / period_ps)) for phase in phases}
    if len(phases) >= 3 and len(thirds) == 3:
        return []
    listed = ", ".join(f"{phase:.1f}" for phase in phases) or "none"
    count = "only 1 phase" if len(phases) == 1 else f"{len(phases)} phases"
    return [f"the runs that switch put hclk at {count} of the {period_ps:.0f} ps cycle ({listed} ps), where at "
            f"least three, one in each third of the cycle, are needed"]


def write_tables(runs, totals, out):
    columns = ["run", "plusargs", "seed", "hclk_phase_ps", "switches"] + [key for key, _, _ in ALIGNMENTS]
    with open(out / "alignments.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(columns)
        for run in runs:
            phase = f"{run['phase_ps']:.1f}" if run["phase_ps"] is not None else ""
            writer.writerow([run["index"], run["plusargs"], run["seed"] or "", phase, run["switches"]]
                            + [run["counts"][key] for key, _, _ in ALIGNMENTS])

    header = ["Run", "Plusargs", "Seed", "hclk phase (ps)", "Switches"] + [title.capitalize()
                                                                        for _, title, _ in ALIGNMENTS]
    rows = []
    for run in runs:
        phase = f"{run['phase_ps']:.1f}" if run["phase_ps"] is not None else "none"
        rows.append([str(run["index"]), f"``{run['plusargs']}``", run["seed"] or "none (1)", phase,
                     str(run["switches"])] + [str(run["counts"][key]) for key, _, _ in ALIGNMENTS])
    rows.append(["All", "", "", "", str(sum(run["switches"] for run in runs))]
                + [str(totals[key]) for key, _, _ in ALIGNMENTS])
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]

    reach = [["Alignment", "Runs that reach it"]]
    for key, title, _ in ALIGNMENTS:
        reached = [str(run["index"]) for run in runs if run["counts"][key]]
        reach.append([title.capitalize(), ", ".join(reached) or "none"])
    reach_widths = [max(len(cell) for cell in column) for column in zip(*reach)]
    reach_rule = "  ".join("=" * width for width in reach_widths)
    text += [reach_rule,
             "  ".join(cell.ljust(width) for cell, width in zip(reach[0], reach_widths)).rstrip(),
             reach_rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, reach_widths)).rstrip() for row in reach[1:]]
    text += [reach_rule, ""]
    (out / "alignments.rst").write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design file whose bench runs are simulated")
    parser.add_argument("--cells", nargs="+", default=[], help="cell and SRAM models")
    parser.add_argument("--monitor", required=True, help="monitor module bound to the testbench")
    parser.add_argument("--simulate", required=True, help="simulator command that reads OUT/files.f")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    period, (design_files, bench_files), plusargs, seconds = read_design(args.design)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "runs").mkdir(exist_ok=True)
    for table in ("alignments.csv", "alignments.rst"):
        (args.out / table).unlink(missing_ok=True)

    # List the sources, which must all be present
    files_list = args.out / "files.f"
    sources = design_files + args.cells + bench_files + [args.monitor]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    files_list.write_text("\n".join(sources) + "\n")
    command = shlex.split(args.simulate)
    if not command:
        fail("no simulator command is given")
    if os.path.normpath(files_list) not in [os.path.normpath(word) for word in command]:
        fail(f"the simulator command does not read {files_list}: {args.simulate}")

    # Run every bench run at the design's clk period
    runs = []
    for index, text in enumerate(plusargs, start=1):
        name = run_name(index, text)
        runs.append({"index": index, "plusargs": text, "seed": run_seed(text), "name": name,
                     "log": args.out / "runs" / f"{name}.log", "status": None})
    for run in runs:
        run["log"].unlink(missing_ok=True)
    print(f"switch_alignment: {len(runs)} runs of {args.design} at +period_ns={period:g}, {args.jobs} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(simulate, run["index"], run["plusargs"], command, period, run["log"], seconds)
                   for run in runs]
        for future in concurrent.futures.as_completed(futures):
            index, status, elapsed = future.result()
            run = runs[index - 1]
            run["status"] = status
            if isinstance(status, str):
                print(f"switch_alignment: run {index} ({run['plusargs']}): the simulator {status}")
            else:
                print(f"switch_alignment: run {index} ({run['plusargs']}) ended in {elapsed:.1f} s, exit code {status}")

    # Read the logs and count the alignments of each run
    problems = []
    totals = {key: 0 for key, _, _ in ALIGNMENTS}
    for run in runs:
        if not run["log"].is_file():
            problems.append(f"run {run['index']} ({run['plusargs']}) left no log at {run['log']}")
            result = {"switches": [], "withdrawn": [], "phase": None}
        else:
            result, found = parse_log(run["log"])
            problems += found
            check_run(run, result, problems)
        run["counts"] = classify(result, period * 1000.0)
        run["switches"] = len(result["switches"])
        run["phase_ps"] = result["phase"][1] if result["phase"] else None
        for key in totals:
            totals[key] += run["counts"][key]
        phase = f"{run['phase_ps']:.1f} ps" if run["phase_ps"] is not None else "no phase"
        reached = ", ".join(title for key, title, _ in ALIGNMENTS if run["counts"][key]) or "none"
        print(f"switch_alignment: run {run['index']} seed {run['seed'] or 'none'}, hclk at {phase}, "
              f"{run['switches']} switches, reaches: {reached}")

    write_tables(runs, totals, args.out)
    print(f"switch_alignment: wrote {args.out / 'alignments.csv'} and {args.out / 'alignments.rst'}")

    # Every alignment must be reached by some run, over a spread of phases
    problems += check_spread(runs, period * 1000.0)
    for key, title, meaning in ALIGNMENTS:
        if not totals[key]:
            problems.append(f"no run reaches the alignment '{title}' ({meaning})")

    for problem in problems:
        print(f"switch_alignment: FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"switch_alignment: PASS: {len(runs)} runs reach every alignment, at "
          f"{len({round(run['phase_ps'], 1) for run in runs if run['phase_ps'] is not None})} hclk phases")


if __name__ == "__main__":
    main()
