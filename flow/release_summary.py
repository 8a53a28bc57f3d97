#!/usr/bin/env python3
"""Release summary"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import timing_report

COVERAGE_BAR = 90.0
CAMERAS = {"S": 4, "F": 2}
FULL_RUNS = ("full-S-spread", "full-S-aligned", "full-F-spread", "full-F-aligned")
DENSE_RUNS = ("full-S-dense", "full-F-dense")
SHELL_BOXES = ("control", "hub", "network", "camera0", "camera1", "camera2", "camera3")
CROSSING_KINDS = ("sync", "gray", "bus", "storage", "reset", "synchronous", "hold")

JOB_STATUS = re.compile(r"^exit (\d+) seconds (\d+) limit (\d+)$")
INNER_LIMIT = re.compile(r"^(run_top|run_netlist): FAILED, time limit of (\d+) s reached$")

CLOCK = re.compile(r"^timing_report: (\S+)\s+([\d.]+) MHz against\s+([\d.]+) MHz\s+(met|FAILED)$")
HOLD = re.compile(r"^timing_report: hold violations (\d+)$")
OUTPUT_CLOCK = re.compile(r"^timing_report: (\S+)\s+routed, no timed path \(output cells only\)$")
TIMING_NOTES = ("timing_report: clock crossings are judged by flow/crossings.py",
                "timing_report: hold not checked",
                "timing_report: the run did not finish routing",
                "timing_report: no report, reading the log's last timing summary")
BOX = re.compile(r"^(\w+) (\d+) of (\d+) cells inside")
ENGINE_HARD = re.compile(r"^engine hard blocks inside the boxes: (\d+)$")
ENGINE_LOGIC = re.compile(r"^engine cells inside the boxes: (\d+) \((kept out|allowed)\)$")
MOVED = re.compile(r"^shell cells off their locked site: (\d+)$")
WORST_SLACK = re.compile(r"^worst slack, (\w+)\s+(-?[\d.]+) ns\s+(\S+)$")
ROUTER_TIME = re.compile(r"^Info: Router1 time ([\d.]+)s$")
LEGALISE_COUNT = re.compile(r"^Info: Strict legalising (\d+) cells")
LEGALISE = re.compile(r"^Info: HPWL after legalise: ([\d.]+) \(delta: (-?[\d.]+)\)$")
UTILISATION = re.compile(r"^Info:\s+(DP16KD|MULT18X18D|TRELLIS_IO|TRELLIS_COMB|TRELLIS_FF):\s+(\d+)/\s*(\d+)\s")
IO_DONE = "io_budget: done: every pad, net and cell that the budgets need was found"
IO_CAMERA = re.compile(r"^io_budget:\s+pad to register: ([\d.]+) to ([\d.]+) over \d+ registers$")
IO_SPI = re.compile(r"^io_budget:\s+pad to first register: SCLK ([\d.]+) to ([\d.]+), MOSI ([\d.]+) to ([\d.]+),")
IO_MISO = re.compile(r"^io_budget:\s+MISO: register clock to Q [\d.]+ to [\d.]+, register to pad ([\d.]+) to ([\d.]+),")
SHELL_PACK = re.compile(r"^shell_pack: (\w+)\s+(\d+) cells,\s+(\d+) outside its box")

CASE = re.compile(r"\] variant (S|F), case (\S+), scenario normal$")
SUMMARY = re.compile(r"^summary: (\d+) passed, (\d+) failed$")
WRAPPER_PASS = re.compile(r"^(run_top|run_netlist): passed, summary: ")
COPY_FRAME = re.compile(r"engine copy (\d+): frame done after (\d+) cycles \(([\d.]+) ms\)")
LATENCY = re.compile(r"\] (\d+) datagrams in (\d+) Ethernet frames, largest latency ([\d.]+) us$")
CAMERA_REPORT = re.compile(r"^report: camera (\d+): (\d+) frames sent, (\d+) processed, (\d+) dropped, "
                           r"(\d+) aborted, (\d+) skipped, largest latency ([\d.]+) ms$")
STEADY_LOAD = re.compile(r"^report: hyperram (\d+) steady window of [\d.]+ ms: .* total ([\d.]+) MB/s")
FRAME_LIMIT = re.compile(r"\] longest engine frame allowed ([\d.]+) ms$")
UNKNOWN_CHECK = re.compile(r"\] unknown-value check: (\d+) output changes checked, (\d+) unknown$")
COVERAGE = re.compile(r"^coverage: RTL (\d+) of (\d+) lines, ([\d.]+) % against (\d+) %$")


def read_text(path):
    try:
        return path.read_text(errors="replace")
    except OSError:
        return None


def span(values, digits=2):
    low, high = min(values), max(values)
    return f"{low:.{digits}f}" if low == high else f"{low:.{digits}f} to {high:.{digits}f}"


def read_job(release, name):
    # The job record of flow/release_job.sh and its log. A missing record,
    # a missing log, a time-out (the job's or the simulator's own) and a
    # failed exit status are each a problem.
    job = {"log": None, "status": None, "seconds": None, "problems": []}
    record = read_text(release / f"{name}.status")
    job["log"] = read_text(release / f"{name}.log")
    if record is None:
        job["problems"].append("not run (no job record)")
    else:
        match = JOB_STATUS.match(record.strip())
        if not match:
            job["problems"].append(f"job record not understood: {record.strip()!r}")
        else:
            job["status"], job["seconds"] = int(match.group(1)), int(match.group(2))
            if job["status"] in (124, 137):
                job["problems"].append(f"time-out: stopped at the job limit of {match.group(3)} s")
            elif job["status"] != 0:
                job["problems"].append(f"exit status {job['status']}")
    if job["log"] is None:
        job["problems"].append("log not found")
        return job
    for line in job["log"].splitlines():
        match = INNER_LIMIT.match(line.strip())
        if match:
            job["problems"].append(f"time-out: {match.group(1)} stopped the simulation at {match.group(2)} s")
    return job


def item(name, figure, problems):
    return {"name": name, "figure": figure, "problems": problems}


# synthesis and shell placement

def full_size_cases(release):
    job = read_job(release, "cases")
    figure = f"{job['seconds']} s" if job["seconds"] is not None else "–"
    return [item("Full-size cases", figure, job["problems"])]


def synthesis(release, build):
    job = read_job(release, "synth")
    problems = list(job["problems"])
    for variant in ("S", "F"):
        if not (build / "synth" / variant / "hcnn.json").is_file():
            problems.append(f"no netlist of variant {variant}")
    figure = f"{job['seconds']} s" if job["seconds"] is not None else "–"
    return [item("Synthesis of S and F", figure, problems)]


def shell_placement(release, build):
    job = read_job(release, "shell-place")
    problems = list(job["problems"])
    text = read_text(build / "pnr" / "shell" / "pack.txt")
    boxes = {}
    if text is None:
        problems.append("no shell_pack report")
    else:
        for line in text.splitlines():
            match = SHELL_PACK.match(line)
            if match:
                boxes[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    missing = [name for name in SHELL_BOXES if name not in boxes]
    if text is not None and missing:
        problems.append("no shell_pack line for " + ", ".join(missing))
    outside = sum(out for _, out in boxes.values())
    if outside:
        problems.append(f"{outside} shell cells outside their boxes")
    cells = sum(count for count, _ in boxes.values())
    figure = f"{cells} cells in {len(boxes)} boxes, {outside} outside" if boxes else "–"
    return [item("Shell placement", figure, problems)]


# netlist pass proofs

def equivalence(release, build):
    job = read_job(release, "equiv")
    problems = list(job["problems"])
    text = read_text(build / "equiv" / "release" / "summary.tsv")
    rows = []
    if text is None:
        problems.append("no proof summary (equiv/release/summary.tsv)")
        return [item("Netlist pass proofs", "–", problems)]
    lines = [line for line in text.splitlines() if line.strip()]
    if not lines:
        problems.append("proof summary is empty")
    if lines == ["none"]:
        return [item("Netlist pass proofs", "no netlist pass stays", problems)]
    for line in lines:
        fields = line.split("\t")
        if len(fields) != 5 or not re.fullmatch(r"[\d.]+", fields[4]):
            problems.append(f"proof line not understood: {line!r}")
            continue
        name, variant, module, verdict, seconds = fields
        rows.append(f"{name} ({variant}, {module}) {verdict} in {float(seconds):.0f} s")
        if verdict != "proved":
            problems.append(f"{name} on {variant} {module}: {verdict}")
    return [item("Netlist pass proofs", "; ".join(rows) or "–", problems)]


# place and route

def read_run(folder):
    # one routed run: every clock, hold, the crossing verdict and the boxes
    result = {"clocks": {}, "hold": None, "crossings": None, "boxes": None, "engines_inside": None, "moved": None,
              "problems": [], "route": None, "bitstream": (folder / "hcnn.bit").is_file(), "estimates": False,
              "slacks": {}, "router": None, "legalisation": None, "utilisation": {}, "io": {},
              "io_complete": False}
    status = folder / "route_status.txt"
    if status.is_file() and status.read_text().strip():
        result["route"] = status.read_text().strip()
        if result["route"].startswith("not routed"):
            result["problems"].append(f"time-out or failed route: {result['route']}")
        elif not re.fullmatch(r"routed in \d+ s", result["route"]):
            result["problems"].append(f"route: {result['route']}")
    else:
        result["problems"].append("no route status")
    if not result["bitstream"]:
        result["problems"].append("no bitstream")
    read_nextpnr_log(folder, result)
    read_io_budget(folder, result)
    timing = folder / "timing.txt"
    if not timing.is_file():
        result["problems"].append("no timing.txt")
        return result
    read_timing(timing.read_text(), result)
    crossings = folder / "crossings.txt"
    if crossings.is_file():
        lines = crossings.read_text().splitlines()
        verdict = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
        result["crossings"] = verdict[-1] if verdict else None
        for line in lines:
            match = WORST_SLACK.match(line)
            if match:
                result["slacks"][match.group(1)] = float(match.group(2))
        missing = [kind for kind in CROSSING_KINDS if kind not in result["slacks"]]
        if result["crossings"] and missing:
            result["problems"].append("no worst crossing slack for " + ", ".join(missing))
    if not result["crossings"]:
        result["problems"].append("no crossing verdict")
    elif not result["crossings"].startswith("PASS"):
        result["problems"].append(f"crossings: {result['crossings']}")
    regions = folder / "regions.txt"
    if regions.is_file():
        shares = [BOX.match(line) for line in regions.read_text().splitlines()]
        shares = [(m.group(1), int(m.group(2)), int(m.group(3))) for m in shares if m]
        result["boxes"] = shares or None
        hard = logic = None
        for line in regions.read_text().splitlines():
            if ENGINE_HARD.match(line):
                hard = int(ENGINE_HARD.match(line).group(1))
            if MOVED.match(line):
                result["moved"] = int(MOVED.match(line).group(1))
            if ENGINE_LOGIC.match(line):
                match = ENGINE_LOGIC.match(line)
                logic = int(match.group(1)) if match.group(2) == "kept out" else 0
        if hard is not None and logic is not None:
            result["engines_inside"] = hard + logic
    if not result["boxes"]:
        result["problems"].append("no box report")
    elif any(inside != total for _, inside, total in result["boxes"]):
        result["problems"].append("shell cells outside their boxes")
    if result["engines_inside"] is None:
        result["problems"].append("no count of engine cells in the boxes")
    elif result["engines_inside"]:
        result["problems"].append(f"{result['engines_inside']} engine cells in the boxes where not allowed")
    if result["moved"] is None:
        result["problems"].append("no count of shell cells off their locked site")
    elif result["moved"]:
        result["problems"].append(f"{result['moved']} shell cells off their locked site")
    return result


def read_timing(text, result):
    # Every clock of the design with its required frequency, hold and the
    # judge's own failures. A line of timing_report that is not understood
    # fails, so that a changed format cannot pass unread.
    output_only = set()
    for line in text.splitlines():
        if not line.startswith("timing_report:"):
            continue
        if "placer's estimates" in line:
            result["estimates"] = True
        match = CLOCK.match(line)
        if match:
            result["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
            continue
        match = HOLD.match(line)
        if match:
            result["hold"] = int(match.group(1))
            continue
        match = OUTPUT_CLOCK.match(line)
        if match:
            output_only.add(match.group(1))
            continue
        if line.startswith("timing_report: FAIL: "):
            result["problems"].append(line[len("timing_report: "):])
        elif not any(line.startswith(known) for known in TIMING_NOTES):
            result["problems"].append(f"timing line not understood: {line!r}")
    if result["estimates"]:
        result["problems"].append("not routed: the clocks are the placer's estimates and hold was not checked")
    elif not result["clocks"] or result["hold"] is None:
        result["problems"].append("timing.txt lacks clocks or hold")
    for clock, required in timing_report.CLOCKS.items():
        if clock in timing_report.OUTPUT_ONLY and clock in output_only:
            continue
        if clock not in result["clocks"]:
            result["problems"].append(f"no figure for {clock}")
        elif result["clocks"][clock][1] != required:
            result["problems"].append(f"{clock} judged against {result['clocks'][clock][1]} MHz, not {required} MHz")
    for clock, (_, _, state) in sorted(result["clocks"].items()):
        if state != "met":
            result["problems"].append(f"{clock} missed")
    if result["hold"]:
        result["problems"].append(f"{result['hold']} hold violations")


def read_nextpnr_log(folder, result):
    # router time, the static placer's last legalisation and the utilisation
    text = read_text(folder / "nextpnr.log")
    if text is None:
        result["problems"].append("no nextpnr.log")
        return
    cells = None
    for line in text.splitlines():
        match = ROUTER_TIME.match(line)
        if match:
            result["router"] = float(match.group(1))
        match = LEGALISE_COUNT.match(line)
        if match:
            cells = int(match.group(1))
        match = LEGALISE.match(line)
        if match:
            after, delta = float(match.group(1)), float(match.group(2))
            result["legalisation"] = (100.0 * delta / (after - delta) if after > delta else None, cells)
        match = UTILISATION.match(line)
        if match:
            result["utilisation"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if result["router"] is None:
        result["problems"].append("no router time in nextpnr.log")
    if result["legalisation"] is None or result["legalisation"][0] is None:
        result["problems"].append("no legalisation figure in nextpnr.log")
    if len(result["utilisation"]) < 5:
        result["problems"].append("no device utilisation in nextpnr.log")


def read_io_budget(folder, result):
    # routed pad, net and cell delays that the interface budgets take
    text = read_text(folder / "io_budget.txt")
    if text is None:
        result["problems"].append("no io_budget.txt")
        return
    lines = text.splitlines()
    found = {"camera": [], "sclk": [], "mosi": [], "miso": []}
    for line in lines:
        match = IO_CAMERA.match(line)
        if match:
            found["camera"] += [float(match.group(1)), float(match.group(2))]
        match = IO_SPI.match(line)
        if match:
            found["sclk"] += [float(match.group(1)), float(match.group(2))]
            found["mosi"] += [float(match.group(3)), float(match.group(4))]
        match = IO_MISO.match(line)
        if match:
            found["miso"] += [float(match.group(1)), float(match.group(2))]
    if IO_DONE not in lines:
        result["problems"].append("interface delays incomplete (no io_budget done line)")
    elif len(found["camera"]) != 8 or not all(found[key] for key in ("sclk", "mosi", "miso")):
        result["problems"].append("io_budget.txt lacks camera or SPI delays")
    else:
        result["io_complete"] = True
    result["io"] = found


def interface_delays(runs, where):
    lines = []
    for key, title in (("camera", "camera pad to register"), ("sclk", "SCLK pad to first flop"),
                       ("mosi", "MOSI pad to first flop"), ("miso", "MISO register to pad")):
        values = [value for r in runs for value in r["io"].get(key, [])]
        if values:
            lines.append(f"- {title}: {span(values, 3)} ns over {where}")
    return lines


def passed(result):
    return not result["problems"]


def place_and_route(release, build, variant, seeds, committed):
    lines = []
    runs = {}
    for seed in seeds:
        result = read_run(build / "pnr" / variant / f"seed{seed}")
        job = read_job(release, f"pnr-{variant}-{seed}")
        result["problems"] = job["problems"] + result["problems"]
        runs[seed] = result
    clocks = sorted({clock for result in runs.values() for clock in result["clocks"]})
    lines += [f"## Place and route, variant {variant}", "",
              "| Clock (required MHz) | " + " | ".join(f"seed {seed}" for seed in runs) + " |",
              "|---|" + "---|" * len(runs)]
    for clock in clocks:
        needed = next(r["clocks"][clock][1] for r in runs.values() if clock in r["clocks"])
        cells = []
        for result in runs.values():
            figure = result["clocks"].get(clock)
            text = f"{figure[0]:.2f}" + (" estimate" if result["estimates"] else "") if figure else "–"
            cells.append(text + (" missed" if figure and figure[2] != "met" else ""))
        lines.append(f"| {clock} ({needed:.2f}) | " + " | ".join(cells) + " |")

    def row(title, show):
        lines.append(f"| {title} | " + " | ".join(show(r) for r in runs.values()) + " |")

    row("hold violations", lambda r: "not checked" if r["hold"] is None else str(r["hold"]))
    row("route", lambda r: str(r["route"]))
    row("router1", lambda r: "–" if r["router"] is None else f"{r['router']:.0f} s")
    row("legalisation growth", lambda r: "–" if not r["legalisation"] or r["legalisation"][0] is None
        else f"{r['legalisation'][0]:.1f} %")
    row("bitstream", lambda r: "packed" if r["bitstream"] else "none")
    row("crossings", lambda r: r["crossings"] or "no verdict")
    for kind in CROSSING_KINDS:
        row(f"worst {kind} slack (ns)", lambda r, kind=kind: f"{r['slacks'][kind]:.3f}" if kind in r["slacks"] else "–")
    row("shell cells outside their boxes", lambda r: str(sum(t - i for _, i, t in r["boxes"])) if r["boxes"] else "–")
    row("shell cells off their locked site", lambda r: "–" if r["moved"] is None else str(r["moved"]))
    row("engine cells in the boxes where not allowed",
        lambda r: "–" if r["engines_inside"] is None else str(r["engines_inside"]))
    row("interface delays", lambda r: "all found" if r["io_complete"] else "incomplete")
    row("run passes", lambda r: "yes" if passed(r) else "no")
    lines.append("")
    for seed, result in runs.items():
        for problem in result["problems"]:
            lines.append(f"- seed {seed}: {problem}")

    # ranges over the seeds
    good = [r for r in runs.values() if r["clocks"]]
    if good:
        lines.append("")
        for clock in clocks:
            values = [r["clocks"][clock][0] for r in good if clock in r["clocks"]]
            lines.append(f"- {clock}: {span(values)} MHz over the seeds")
        kinds = [(kind, [r["slacks"][kind] for r in good if kind in r["slacks"]]) for kind in CROSSING_KINDS]
        lines.append("- worst crossing slack: " + ", ".join(f"{kind} {min(values):.3f} ns"
                                                            for kind, values in kinds if values))
    lines += interface_delays(runs.values(), "the seeds")
    usage = runs.get(committed, {}).get("utilisation") if committed in runs else None
    if usage:
        lines.append(f"- utilisation on seed {committed}: " + ", ".join(
            f"{kind} {used} of {total}" for kind, (used, total) in sorted(usage.items())))

    committed_run = runs.get(committed)
    others = [seed for seed in runs if seed != committed]
    closes = committed_run is not None and passed(committed_run) and any(passed(runs[s]) for s in others)
    every = all(passed(r) for r in runs.values())
    if closes and every:
        verdict = "every seed passes"
    elif closes:
        verdict = "closes on the committed seed and at least one other, but not on every seed"
    else:
        verdict = "does not close"
    lines += ["", f"Variant {variant}: {verdict}", ""]
    return lines, every, list(runs.values())


# simulations

def simulation_checks(job, problems, wrapper):
    # the testbench's summary line and the runner's own verdict
    lines = [line.strip() for line in job["log"].splitlines()]
    summaries = [line for line in lines if line.startswith("summary:")]
    if not summaries:
        problems.append("no summary line")
        return None
    match = SUMMARY.match(summaries[-1])
    if not match:
        problems.append(f"summary line not understood: {summaries[-1]!r}")
        return None
    good, bad = int(match.group(1)), int(match.group(2))
    if bad:
        problems.append(f"{bad} checks failed")
    if not good:
        problems.append("no check passed")
    if not any(WRAPPER_PASS.match(line) and line.startswith(wrapper) for line in lines):
        problems.append(f"no pass line of {wrapper}")
    return f"{good} passed, {bad} failed"


def full_size_run(release, name, frames, dense):
    variant = name.split("-")[1]
    job = read_job(release, name)
    problems = list(job["problems"])
    if job["log"] is None:
        return item(name, "–", problems)
    text = job["log"]
    checks = simulation_checks(job, problems, "run_top")
    figures = [checks or "no checks"]

    case = [match for line in text.splitlines() for match in [CASE.search(line)] if match]
    expected = "full_" + variant.lower() + ("_dense" if dense else "")
    if not case:
        problems.append("no case line")
    elif case[0].group(1) != variant or Path(case[0].group(2)).name != expected:
        problems.append(f"ran variant {case[0].group(1)} on case {Path(case[0].group(2)).name}, not {expected}")

    copies = [float(match.group(3)) for match in COPY_FRAME.finditer(text)]
    if copies:
        figures.append(f"copy frame {span(copies, 3)} ms")
    else:
        problems.append("no copy frame reported")
    if dense:
        limit = [float(match.group(1)) for line in text.splitlines() for match in [FRAME_LIMIT.search(line)] if match]
        if not limit:
            problems.append("no frame limit line")
        else:
            figures.append(f"limit {limit[-1]:.3f} ms")
            if copies and max(copies) > limit[-1]:
                problems.append(f"copy frame {max(copies):.3f} ms over the limit of {limit[-1]:.3f} ms")

    latency = [float(match.group(3)) for line in text.splitlines() for match in [LATENCY.search(line)] if match]
    if latency:
        figures.append(f"largest latency {latency[-1] / 1000:.3f} ms")
    else:
        problems.append("no latency line")

    cameras = {}
    for line in text.splitlines():
        match = CAMERA_REPORT.match(line)
        if match:
            cameras[int(match.group(1))] = [int(match.group(n)) for n in (3, 4, 5)]
    if len(cameras) != CAMERAS[variant]:
        problems.append(f"per-camera report gives {len(cameras)} cameras, not {CAMERAS[variant]}")
    if cameras:
        processed = [values[0] for values in cameras.values()]
        dropped = sum(values[1] for values in cameras.values())
        aborted = sum(values[2] for values in cameras.values())
        figures.append(f"{min(processed)} processed per camera, {dropped} dropped, {aborted} aborted")
        if min(processed) < frames:
            problems.append(f"a camera has {min(processed)} processed frames, not {frames}")
        if dropped or aborted:
            problems.append(f"{dropped} frames dropped and {aborted} aborted")

    loads = {}
    for line in text.splitlines():
        match = STEADY_LOAD.match(line)
        if match:
            loads[int(match.group(1))] = float(match.group(2))
    if len(loads) != 4:
        problems.append(f"steady HyperRAM load of {len(loads)} devices, not 4")
    if loads:
        figures.append(f"HyperRAM {span(list(loads.values()), 1)} MB/s")
    return item(name, ", ".join(figures), problems)


def netlist_run(release, variant):
    name = f"netlist-{variant}"
    job = read_job(release, name)
    problems = list(job["problems"])
    if job["log"] is None:
        return item(name, "–", problems)
    checks = simulation_checks(job, problems, "run_netlist")
    return item(name, checks or "–", problems)


def icarus_run(release, variant):
    name = f"icarus-{variant}"
    job = read_job(release, name)
    problems = list(job["problems"])
    if job["log"] is None:
        return item(name, "–", problems)
    checks = simulation_checks(job, problems, "run_top")
    figures = [checks or "no checks"]
    unknown = [match for line in job["log"].splitlines() for match in [UNKNOWN_CHECK.search(line)] if match]
    if "unknown-value check of the outputs not run" in job["log"]:
        problems.append("two-state run, outputs not checked for unknown values")
    elif not unknown:
        problems.append("no unknown-value line")
    else:
        changes, count = int(unknown[-1].group(1)), int(unknown[-1].group(2))
        figures.append(f"{changes} output changes checked, {count} unknown")
        if count:
            problems.append(f"{count} unknown output values")
        if not changes:
            problems.append("no output change checked")
    return item(name, ", ".join(figures), problems)


def coverage(release):
    job = read_job(release, "coverage")
    problems = list(job["problems"])
    if job["log"] is None:
        return item("coverage", "–", problems)
    runs = sum(1 for line in job["log"].splitlines() if line.startswith("run_top: passed, summary: "))
    found = [COVERAGE.match(line) for line in job["log"].splitlines()]
    found = [match for match in found if match]
    if not found:
        problems.append("no coverage line")
        return item("coverage", f"{runs} scenario runs passed", problems)
    hit, total, share = int(found[-1].group(1)), int(found[-1].group(2)), float(found[-1].group(3))
    if share < COVERAGE_BAR:
        problems.append(f"{share:.1f} % below {COVERAGE_BAR:.0f} %")
    return item("coverage", f"{share:.1f} % ({hit} of {total} lines) over {runs} scenario runs", problems)


def source_state():
    # the commit, and whether the checkout held changes that it does not record
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if commit.returncode or changes.returncode:
        return "unknown", ["not a git checkout"]
    problems = ["the checkout holds uncommitted changes"] if changes.stdout.strip() else []
    return commit.stdout.strip(), problems


def table(title, items):
    lines = [f"## {title}", "", "| Item | Figure | Verdict |", "|---|---|---|"]
    for entry in items:
        verdict = "passes" if not entry["problems"] else "fails: " + "; ".join(entry["problems"])
        lines.append(f"| {entry['name']} | {entry['figure']} | {verdict} |")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--release", help="job records and logs, BUILD/release unless given")
    parser.add_argument("--seeds", default="1,2,3,4")
    parser.add_argument("--committed-seed", default="1")
    parser.add_argument("--frames", type=int, default=4, help="processed frames each full-size camera must reach")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = Path(args.build)
    release = Path(args.release) if args.release else build / "release"
    seeds = args.seeds.split(",")
    print(f"release_summary: reading {release} and {build}", flush=True)

    commit, source_problems = source_state()
    lines = [f"# Release summary, commit {commit}", ""]
    failures = [f"sources: {problem}" for problem in source_problems]

    steps = full_size_cases(release) + synthesis(release, build) + equivalence(release, build)
    steps += shell_placement(release, build)
    lines += table("Cases, synthesis, proofs and shell placement", steps)
    routed = []
    for variant in ("S", "F"):
        print(f"release_summary: place and route of {variant}", flush=True)
        section, every, runs = place_and_route(release, build, variant, seeds, args.committed_seed)
        lines += section
        routed += runs
        if not every:
            failures.append(f"place and route of {variant}")
    lines += ["## Interface delays of every routed run", ""] + interface_delays(routed, "both variants") + [""]

    print("release_summary: simulations and coverage", flush=True)
    simulations = [full_size_run(release, name, args.frames, False) for name in FULL_RUNS]
    simulations += [full_size_run(release, name, args.frames, True) for name in DENSE_RUNS]
    lines += table("Full-size runs", simulations)
    checks = [netlist_run(release, variant) for variant in ("S", "F")]
    checks += [icarus_run(release, variant) for variant in ("S", "F")]
    checks.append(coverage(release))
    lines += table("Netlist smoke test, four-state runs and coverage", checks)
    for entry in steps + simulations + checks:
        if entry["problems"]:
            failures.append(entry["name"])

    if failures:
        lines += ["Release fails: " + ", ".join(failures)]
    else:
        lines += ["Release passes"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
