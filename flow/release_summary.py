#!/usr/bin/env python3
"""Summary of a release run: timing, crossings and boxes of every seed, and the full-size runs."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

CLOCK = re.compile(r"^timing_report: (\S+)\s+([\d.]+) MHz against\s+([\d.]+) MHz\s+(met|FAILED)$")
HOLD = re.compile(r"^timing_report: hold violations (\d+)$")
BOX = re.compile(r"^(\w+) (\d+) of (\d+) cells inside")
ENGINE_HARD = re.compile(r"^engine hard blocks inside the boxes: (\d+)$")
ENGINE_LOGIC = re.compile(r"^engine cells inside the boxes: (\d+) \((kept out|allowed)\)$")
MOVED = re.compile(r"^shell cells off their locked site: (\d+)$")


def read_run(folder):
    # one routed run: every clock, hold, the crossing verdict and the boxes
    result = {"clocks": {}, "hold": None, "crossings": None, "boxes": None, "engines_inside": None, "moved": None,
              "problems": [],
              "route": None, "bitstream": (folder / "hcnn.bit").is_file(), "estimates": False}
    status = folder / "route_status.txt"
    if status.is_file() and status.read_text().strip():
        result["route"] = status.read_text().strip()
    else:
        result["problems"].append("no route status")
    if not result["bitstream"]:
        result["problems"].append("no bitstream")
    timing = folder / "timing.txt"
    if not timing.is_file():
        result["problems"].append("no timing.txt")
        return result
    for line in timing.read_text().splitlines():
        if "placer's estimates" in line:
            result["estimates"] = True
        match = CLOCK.match(line)
        if match:
            result["clocks"][match.group(1)] = (float(match.group(2)), float(match.group(3)), match.group(4))
        match = HOLD.match(line)
        if match:
            result["hold"] = int(match.group(1))
    if result["estimates"]:
        result["problems"].append("not routed: the clocks are the placer's estimates and hold was not checked")
    elif not result["clocks"] or result["hold"] is None:
        result["problems"].append("timing.txt lacks clocks or hold")
    crossings = folder / "crossings.txt"
    if crossings.is_file():
        verdict = [line for line in crossings.read_text().splitlines() if line.startswith(("PASS:", "FAIL:"))]
        result["crossings"] = verdict[-1] if verdict else None
    if not result["crossings"]:
        result["problems"].append("no crossing verdict")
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
    if result["engines_inside"] is None:
        result["problems"].append("no count of engine cells in the boxes")
    if result["moved"] is None:
        result["problems"].append("no count of shell cells off their locked site")
    elif result["moved"]:
        result["problems"].append(f"{result['moved']} shell cells off their locked site")
    return result


def passed(result):
    return (not result["problems"] and result["hold"] == 0 and result["route"].startswith("routed in")
            and all(state == "met" for _, _, state in result["clocks"].values())
            and result["crossings"].startswith("PASS")
            and all(inside == total for _, inside, total in result["boxes"])
            and result["engines_inside"] == 0)


# the testbench's last line: "summary: N passed, M failed"
FULL_SUMMARY = re.compile(r"^summary: (\d+) passed, (\d+) failed$")


def full_size_verdict(path):
    # A full-size run passes on its last summary line with checks passed and
    # none failed. A missing log, a missing or unparsed summary line fails.
    if not path.is_file():
        return "log not found", False
    summary = [line.strip() for line in path.read_text(errors="replace").splitlines()
               if line.strip().startswith("summary:")]
    if not summary:
        return "no summary line", False
    match = FULL_SUMMARY.match(summary[-1])
    if not match:
        return summary[-1] + " (not understood)", False
    passed_checks, failed_checks = int(match.group(1)), int(match.group(2))
    return summary[-1], passed_checks > 0 and failed_checks == 0


def equiv_verdict(path):
    # The netlist pass proofs pass when every line is proved, or when the
    # single line "none" says that no pass is shipped. A missing, empty or
    # unparsed summary fails.
    if not path.is_file():
        return "summary not found", False
    lines = [line.split("\t") for line in path.read_text().splitlines() if line.strip()]
    if lines == [["none"]]:
        return "no netlist pass is shipped", True
    if not lines or any(len(line) != 5 for line in lines):
        return "summary not understood", False
    missed = [f"{line[0]} {line[1]} {line[2]} {line[3]}" for line in lines if line[3] != "proved"]
    slowest = max(lines, key=lambda line: float(line[4]))
    text = f"{len(lines) - len(missed)} of {len(lines)} module proofs proved, the longest {slowest[4]} s ({slowest[2]})"
    return text + "".join(f"; not proved: {item}" for item in missed), not missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--seeds", default="1,2,3,4")
    parser.add_argument("--committed-seed", default="1")
    parser.add_argument("--full-size", nargs="*", default=[], help="logs of the full-size runs")
    parser.add_argument("--equiv", help="summary.tsv of make equiv-release")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    lines = [f"# Release summary, commit {commit}", ""]
    verdict = True
    for variant in ("S", "F"):
        runs = {seed: read_run(Path(args.build) / "pnr" / variant / f"seed{seed}") for seed in args.seeds.split(",")}
        clocks = sorted({clock for result in runs.values() for clock in result["clocks"]})
        lines += [f"## Variant {variant}", "",
                  "| Clock (required MHz) | " + " | ".join(f"seed {seed}" for seed in runs) + " |",
                  "|---|" + "---|" * len(runs)]
        for clock in clocks:
            needed = next(r["clocks"][clock][1] for r in runs.values() if clock in r["clocks"])
            cells = []
            for result in runs.values():
                figure = result["clocks"].get(clock)
                text = f"{figure[0]:.1f}" + (" estimate" if result["estimates"] else "") if figure else "–"
                cells.append(text + (" missed" if figure and figure[2] != "met" else ""))
            lines.append(f"| {clock} ({needed:.2f}) | " + " | ".join(cells) + " |")
        lines.append("| route | " + " | ".join(str(r["route"]) for r in runs.values()) + " |")
        lines.append("| bitstream | " + " | ".join("packed" if r["bitstream"] else "none" for r in runs.values()) + " |")
        lines.append("| hold violations | " + " | ".join(
            "not checked" if r["hold"] is None else str(r["hold"]) for r in runs.values()) + " |")
        lines.append("| crossings | " + " | ".join(r["crossings"] or "no verdict" for r in runs.values()) + " |")
        lines.append("| shell cells outside their boxes | " + " | ".join(
            str(sum(t - i for _, i, t in r["boxes"])) if r["boxes"] else "–" for r in runs.values()) + " |")
        lines.append("| shell cells off their locked site | " + " | ".join(
            "–" if r["moved"] is None else str(r["moved"]) for r in runs.values()) + " |")
        lines.append("| engine cells in the boxes where not allowed | " + " | ".join(
            "–" if r["engines_inside"] is None else str(r["engines_inside"]) for r in runs.values()) + " |")
        lines.append("| run passes | " + " | ".join("yes" if passed(r) else "no" for r in runs.values()) + " |")
        for seed, result in runs.items():
            for problem in result["problems"]:
                lines.append(f"- seed {seed}: {problem}")
        committed = runs.get(args.committed_seed)
        others = [seed for seed in runs if seed != args.committed_seed]
        variant_passes = committed is not None and passed(committed) and any(passed(runs[s]) for s in others)
        lines += ["", f"Variant {variant}: " + ("closes on the committed seed and at least one other"
                                                 if variant_passes else "does not close"), ""]
        verdict = verdict and variant_passes
    lines += ["## Full-size runs", ""]
    if not args.full_size:
        lines.append("No full-size run log was given.")
        verdict = False
    for log in args.full_size:
        path = Path(log)
        text, good = full_size_verdict(path)
        lines.append(f"- {path.name}: {text}")
        verdict = verdict and good
    lines += ["", "## Netlist pass proofs", ""]
    if not args.equiv:
        lines.append("No proof summary was given.")
        verdict = False
    else:
        text, good = equiv_verdict(Path(args.equiv))
        lines.append(f"- {text}")
        verdict = verdict and good
    lines += ["", "Release " + ("passes" if verdict else "fails")]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if verdict else 1)


if __name__ == "__main__":
    main()
