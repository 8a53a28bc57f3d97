#!/usr/bin/env python3
"""Planted faults: draw them into the table, or run each in a copy of the tree and expect a check to fail."""

import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.path.join(ROOT, "tests", "mutation", "faults.tsv")
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check"]
EQUIVALENT = os.path.join(ROOT, "tests", "mutation", "equivalent.tsv")
MISSED = os.path.join(ROOT, "tests", "mutation", "missed.tsv")

# operator name, pattern, replacement; the first match in the line is replaced
OPERATORS = [
    ("equal-to-unequal", r"==", "!="),
    ("unequal-to-equal", r"!=", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("less-to-less-equal", r"(?<![<=])<(?![<=])", "<="),
    ("greater-equal-to-greater", r">=", ">"),
    ("drop-negation", r"!(?!=)", ""),
    ("constant-plus-one", r"(?<![\w'.])(\d+)(?![\w'.])", None),
    ("io-standard", r"LVCMOS18", "LVCMOS33"),
    ("bank-voltage", r'"1\.8"', '"2.5"'),
]

# Where faults may be drawn, and the check that must catch them. A pool with
# commits draws only from the lines that those commits last changed.
POOLS = {
    "engine": {"files": ["rtl/engine/engine_pointwise.sv", "rtl/engine/engine_depthwise.sv",
                         "rtl/engine/engine_writer.sv", "rtl/engine/engine_reader.sv",
                         "rtl/engine/engine_copy.sv"],
               "check": "make sim-engine"},
    "clocks": {"files": ["rtl/ctl/clocks.sv"],
               "check": "make synth-clocks"},
    "pins": {"files": ["flow/pinplan.py"],
             "check": "make test-flow"},
    "memory-drain": {"files": ["rtl/mem/hram_ctrl.sv", "rtl/ctl/reset_ctl.sv"],
                     "commits": ["6e4ad77"],
                     "check": "tb/run_top.sh -v F -n c3"},
    "memory-config": {"files": ["rtl/mem/hram_ctrl.sv"],
                      "commits": ["0ab81e5"],
                      "check": "tb/mem/run_mem.sh"},
    "lost-counter": {"files": ["rtl/sched/scheduler.sv", "rtl/ctl/regbank.sv"],
                     "commits": ["47d38b2"],
                     "check": "tb/run_top.sh -v F -n c3"},
    "camera-multiplier": {"files": ["rtl/cam/cam_multiplier.sv", "rtl/cam/cam_scaler.sv"],
                          "commits": ["883cd72"],
                          "check": "tb/run_top.sh -v F -n c3"},
    "camera-abandon": {"files": ["rtl/cam/cam_writer.sv"],
                       "commits": ["63a509c"],
                       "check": "tb/run_top.sh -v F -n reset_cap"},
    "engine-crossing": {"files": ["rtl/common/cdc_fifo.sv", "rtl/mem/mem_port_cdc.sv"],
                        "commits": ["4bcd02f"],
                        "check": "tb/run_top.sh -v F -n c3"},
    "word-fetch": {"files": ["rtl/engine/engine_reader.sv"],
                   "commits": ["c4317c7"],
                   "check": "make sim-engine"},
    "word-writer": {"files": ["rtl/engine/engine_writer.sv"],
                    "commits": ["2201591"],
                    "check": "make sim-engine"},
    "memory-pull": {"files": ["rtl/mem/hram_ctrl.sv"],
                    "commits": ["c80b440"],
                    "check": "tb/run_top.sh -v F -n c3"},
    "crossing-command": {"files": ["rtl/mem/mem_port_cdc.sv"],
                         "commits": ["6eb1774"],
                         "check": "tb/run_top.sh -v F -n c3"},
    "crossing-response": {"files": ["rtl/mem/mem_port_cdc.sv"],
                          "commits": ["00d1f3c"],
                          "check": "tb/run_top.sh -v F -n reset_cap +reset_land=read_latency"},
    "camera-release": {"files": ["rtl/cam/cam_capture.sv", "rtl/cam/cam_port.sv"],
                       "commits": ["7200340"],
                       "check": "tb/run_top.sh -v F -n edge_mem"},
    "camera-restart": {"files": ["rtl/cam/cam_capture.sv"],
                       "commits": ["7200340"],
                       "check": "tb/run_top.sh -v F -n edge_cam"},
    "read-capture": {"files": ["rtl/mem/hram_io.sv", "rtl/mem/hram_ctrl.sv"],
                     "commits": ["4ed2cb0"],
                     "check": "tb/mem/run_mem.sh"},
    "dense-engine": {"files": ["rtl/engine/engine_copy.sv", "rtl/engine/engine_pointwise.sv"],
                     "commits": ["f79dcef"],
                     "check": "make sim-engine"},
    "memory-down": {"files": ["rtl/mem/hram_ctrl.sv", "rtl/eth/out_reader.sv", "rtl/cam/cam_port.sv"],
                    "commits": ["66d769d", "0a6696b"],
                    "check": "tb/run_top.sh -v F -n memdown +memdown_rejoin=reset"},
    "capture-hold": {"files": ["rtl/mem/hram_ctrl.sv"],
                     "commits": ["00c7b6b"],
                     "check": "tb/mem/run_mem.sh"},
    "capture-pacer": {"files": ["rtl/mem/capture_pacer.sv"],
                      "commits": ["95c05c9", "e13e3cf"],
                      "check": "tb/mem/run_mem.sh"},
    "crossing-check": {"files": ["flow/crossings.py"],
                       "commits": ["ab4ab1d", "2f156d2", "01ab802"],
                       "check": "make test-flow"},
}

COPY = ["rtl", "sim", "tb", "model", "flow", "constraints", "tests", "doc", "Makefile"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def read_listed(path):
    """Faults listed by id in a table beside the faults: shown equivalent, or missed."""
    if not os.path.exists(path):
        return {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return {row["id"]: row for row in csv.DictReader(lines, delimiter="\t")}


def prove_equivalent(module, baseline, tree):
    """Prove a faulted module equal to the unchanged one, register for register."""
    script = []
    for name, folder in (("gold", baseline), ("gate", tree)):
        files = [os.path.join(folder, line.split("#")[0].strip())
                 for line in open(os.path.join(folder, "rtl", "files.f")) if line.split("#")[0].strip()]
        script += [f"read_slang {' '.join(files)} --top {module} --best-effort-hierarchy",
                   f"hierarchy -top {module}", "proc", "flatten", "opt_clean",
                   f"rename {module} {name}", f"design -stash {name}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate", "async2sync",
               "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_simple -seq 2", "equiv_induct",
               "equiv_status -assert"]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    return result.returncode == 0, (result.stdout + result.stderr).strip().splitlines()[-1:] or [""]


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Generated by flow/mutate.py --draw; rows are only ever added.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def blamed_commits(path):
    result = subprocess.run(["git", "blame", "--porcelain", path], cwd=ROOT, capture_output=True,
                            text=True, check=True)
    commits = []
    for entry in result.stdout.splitlines():
        fields = entry.split()
        if len(fields) >= 3 and re.fullmatch(r"[0-9a-f]{40}", fields[0]):
            commits.append(fields[0])
    return commits


def candidates(path, commits=None):
    lines = open(os.path.join(ROOT, path)).read().splitlines()
    owners = blamed_commits(path) if commits else []
    if commits and len(owners) != len(lines):
        sys.exit(f"mutate: git blame gave {len(owners)} lines for the {len(lines)} of {path}")
    found = []
    simulation_only = False
    for number, line in enumerate(lines, 1):
        # leave out the testbench checks inside the RTL
        if path.endswith(".sv") and line.strip().startswith("`ifndef SYNTHESIS"):
            simulation_only = True
        if simulation_only:
            if line.strip().startswith("`endif"):
                simulation_only = False
            continue
        if commits and not any(owners[number - 1].startswith(commit) for commit in commits):
            continue
        code = line.split("//")[0].split("#")[0] if path.endswith((".sv", ".py")) else line
        if not code.strip() or code.strip().startswith(("import", "localparam", "parameter")):
            continue
        for name, pattern, replacement in OPERATORS:
            match = re.search(pattern, code)
            if not match:
                continue
            if replacement is None:
                value = int(match.group(1))
                mutated_code = code[:match.start()] + str(value + 1) + code[match.end():]
            else:
                mutated_code = code[:match.start()] + replacement + code[match.end():]
            found.append((number, name, line, line.replace(code, mutated_code, 1)))
    return found


def draw(pool, count, seed):
    rows = read_table()
    rng = random.Random(seed)
    taken = {(row["file"], row["original"]) for row in rows}
    # every candidate of the pool is equally likely, whichever file it is in
    pool_candidates = [(path, option) for path in POOLS[pool]["files"]
                       for option in candidates(path, POOLS[pool].get("commits"))]
    added = 0
    while added < count:
        options = [(path, option) for path, option in pool_candidates if (path, option[2]) not in taken]
        if not options:
            sys.exit(f"mutate: pool {pool} has no line left to draw")
        path, (number, name, original, mutated) = rng.choice(options)
        rows.append({"id": f"F{len(rows) + 1:02d}", "file": path, "line": str(number), "operator": name,
                     "original": original, "mutated": mutated, "check": POOLS[pool]["check"]})
        taken.add((path, original))
        added += 1
        print(f"mutate: drew {rows[-1]['id']} {path}:{number} {name}")
    write_table(rows)


def apply(row, tree):
    path = os.path.join(tree, row["file"])
    lines = open(path).read().split("\n")
    # follow the line by its text, wherever it has moved
    hits = [index for index, line in enumerate(lines) if line == row["original"]]
    if not hits:
        return "original line not found"
    # a line that stands more than once is taken where it stood when drawn
    nearest = min(hits, key=lambda index: abs(index + 1 - int(row["line"])))
    lines[nearest] = row["mutated"]
    open(path, "w").write("\n".join(lines))
    return ""


def make_tree(name):
    tree = os.path.join(ROOT, "build", "mutants", name)
    shutil.rmtree(tree, ignore_errors=True)
    os.makedirs(tree)
    for item in COPY:
        source = os.path.join(ROOT, item)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(tree, item), ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy(source, tree)
    os.makedirs(os.path.join(tree, "_build"))
    os.symlink(os.path.join(tree, "_build"), os.path.join(tree, "build"))
    return tree


class Slots:
    """Job slots: make's jobserver when the runner is started from make -j, else a fixed count."""

    def __init__(self, jobs):
        self.free = jobs
        self.jobserver = None
        self.changed = threading.Condition()

        # Only the named pipe of GNU make 4.4 is used, because a client that
        # made make's own pipe non-blocking would change it for make as well.
        auth = re.search(r"--jobserver-auth=fifo:(\S+)", os.environ.get("MAKEFLAGS", ""))
        if auth and os.path.exists(auth.group(1)):
            self.jobserver = os.open(auth.group(1), os.O_RDWR | os.O_NONBLOCK)
            self.free = 1

    def take(self):
        with self.changed:
            while True:
                if self.free > 0:
                    self.free -= 1
                    return None
                if self.jobserver is not None:
                    try:
                        token = os.read(self.jobserver, 1)
                        if token:
                            return token
                    except BlockingIOError:
                        pass
                self.changed.wait(0.2 if self.jobserver is not None else None)

    def give(self, token):
        with self.changed:
            if token is None:
                self.free += 1
            else:
                os.write(self.jobserver, token)
            self.changed.notify()


RUNNING = set()


def run_check(check, tree, timeout):
    """Run a check in its tree; return its exit status (None at the time limit) and its output lines."""
    # a top-level run stops at its first failed check, and the baseline runs so too
    environment = dict(os.environ, TB_FAIL_FAST="1")
    process = subprocess.Popen(check, shell=True, cwd=tree, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, env=environment, start_new_session=True)
    RUNNING.add(process)
    try:
        output, errors = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        # stop the simulator as well as the shell, so that it holds no core after its time
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, ["time-out"]
    finally:
        RUNNING.discard(process)
    return process.returncode, (output + errors).strip().splitlines() or [""]


def stop_all(*_):
    # each check runs in a session of its own, so an interrupt must be passed on
    for process in list(RUNNING):
        try:
            os.killpg(process.pid, signal.SIGKILL)
        except ProcessLookupError:
            pass
    sys.exit("mutate: FAIL: stopped")


def weight(check):
    # the benches that build a simulator go first, the top level ahead of the engine
    return 2 if "run_top.sh" in check else 1 if "sim-engine" in check else 0


def run(selected, timeout, jobs):
    rows = [row for row in read_table() if not selected or row["id"] in selected]
    if not rows:
        sys.exit("mutate: no fault to run")
    equivalent = read_listed(EQUIVALENT)
    missed = read_listed(MISSED)

    # every check must pass on an unchanged copy, or a failure proves nothing
    baseline = make_tree("baseline")
    checks = sorted({row["check"] for row in rows if row["id"] not in equivalent}, key=lambda check: -weight(check))
    faults = sorted(rows, key=lambda row: -weight(row["check"]) if row["id"] not in equivalent else 0)
    tasks = [("baseline", check) for check in checks] + [("fault", row) for row in faults]
    slots = Slots(jobs)
    broken = threading.Event()
    survivors = []
    caught_missed = []

    def baseline_check(check):
        started = time.time()
        status, tail = run_check(check, baseline, timeout)
        if status != 0:
            print("\n".join(tail[-40:]))
            print(f"mutate: FAIL: '{check}' fails on the unchanged tree", flush=True)
            broken.set()
            return
        print(f"mutate: '{check}' passes on the unchanged tree in {time.time() - started:.0f} s", flush=True)

    def fault(row):
        tree = make_tree(row["id"])
        problem = apply(row, tree)
        if problem:
            print(f"mutate: {row['id']} FAIL: {problem}", flush=True)
            survivors.append(row["id"])
            return
        started = time.time()

        # a fault shown equivalent is proved so again instead of run
        if row["id"] in equivalent:
            proved, tail = prove_equivalent(equivalent[row["id"]]["module"], baseline, tree)
            state = "equivalent, proved" if proved else "NOT PROVED EQUIVALENT"
            print(f"mutate: {row['id']} {row['file']}:{row['line']} {row['operator']}: {state} "
                  f"in module {equivalent[row['id']]['module']} in {time.time() - started:.0f} s ({tail[0][:100]})",
                  flush=True)
            if not proved:
                survivors.append(row["id"])
            return

        status, tail = run_check(row["check"], tree, timeout)
        caught = status not in (0, None)
        # a listed miss must still survive, so that the list stays true
        if row["id"] in missed:
            state = "CAUGHT, though listed as missed" if caught else "survived, a listed miss"
            if caught:
                caught_missed.append(row["id"])
        else:
            state = "caught" if caught else "SURVIVED"
            if not caught:
                survivors.append(row["id"])
        print(f"mutate: {row['id']} {row['file']}:{row['line']} {row['operator']}: {state} "
              f"by '{row['check']}' in {time.time() - started:.0f} s ({tail[-1][:100]})", flush=True)

    def work(kind, item, token):
        try:
            if kind == "baseline":
                baseline_check(item)
            else:
                fault(item)
        except Exception as error:
            print(f"mutate: FAIL: {kind} {item if kind == 'baseline' else item['id']} stopped: {error}", flush=True)
            broken.set()
        finally:
            slots.give(token)

    # Run the baseline and the faults side by side, the longest first. A
    # baseline that fails stops the faults not yet started.
    share = "in make's job slots" if slots.jobserver is not None else f"{jobs} at a time"
    print(f"mutate: {len(checks)} checks on the unchanged tree and {len(rows)} faults, {share}", flush=True)
    signal.signal(signal.SIGTERM, stop_all)
    signal.signal(signal.SIGINT, stop_all)
    threads = []
    for kind, item in tasks:
        token = slots.take()
        if broken.is_set():
            slots.give(token)
            break
        thread = threading.Thread(target=work, args=(kind, item, token), daemon=True)
        thread.start()
        threads.append(thread)
    for thread in threads:
        thread.join()

    if broken.is_set():
        sys.exit("mutate: FAIL: a check fails on the unchanged tree or a run stopped, so no fault is judged")
    if survivors:
        sys.exit(f"mutate: FAIL: not caught: {', '.join(sorted(survivors))}")
    if caught_missed:
        sys.exit(f"mutate: FAIL: listed as missed but caught: {', '.join(sorted(caught_missed))}")
    proved = sum(1 for row in rows if row["id"] in equivalent)
    listed = sorted(row["id"] for row in rows if row["id"] in missed)
    print(f"mutate: {len(rows) - proved - len(listed)} faults caught, {proved} proved equivalent, "
          f"{len(listed)} listed misses{' (' + ', '.join(listed) + ')' if listed else ''}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", choices=sorted(POOLS))
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--run", nargs="*", metavar="ID")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time outside make -j")
    args = parser.parse_args()
    if args.draw:
        draw(args.draw, args.count, args.seed)
    elif args.run is not None:
        run(args.run, args.timeout, args.jobs)
    else:
        parser.error("give --draw or --run")


if __name__ == "__main__":
    main()
