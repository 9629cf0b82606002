#!/usr/bin/env python3
"""Reads the hand-off views back in fresh sessions and times them against sign-off.

    scripts/views_check.py --views DIR --reference report.json --work DIR --tolerance PS [--jobs N]
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TOP = "kittiwake_trq"
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
# an SDC a mode and corner: the port budgets count from the corner's own reference register
SDCS = [f"{TOP}_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
VIEWS = [f"{TOP}.gds", f"{TOP}.lef", f"{TOP}.v", f"{TOP}.spef", f"{TOP}_slow.lib", f"{TOP}_fast.lib",
         *SDCS, "scan_chains.tsv", "database.sha256"]
SESSION_TIMEOUT_S = 1800

SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_driving_cell", "set_load",
                "set_case_analysis", "set_timing_derate"}
SDC_FORBIDDEN = ["/opt/signoff", "at_mean_arrival", "clock_arrival", "[source"]

# warnings that a session may print: the kit's Liberty quirks, and cells with no timing view
# (every cell in the abstract session, which reads no cell Liberty)
PHYSICAL_ONLY = re.compile(r"LEF master (DECAP|FILLER|TAPCELL)\w* has no liberty cell")
ALLOWED_WARNINGS = {"abstract": {"ORD-2011"}, "timing": {"STA-1212"}}

failures = []


def fail(message):
    failures.append(message)
    print(f"views-check: FAIL {message}")


def passed(message):
    print(f"views-check: pass {message}")


def reference_figures(report_path, views):
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        inputs = report["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"sign-off report {report_path} unread: {error}")
        return None

    # the views must come from the database that sign-off judged
    record = (views / "database.sha256").read_text().split("\n") if (views / "database.sha256").exists() else []
    match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", record[0]) if record else None
    if match is None or any(line.strip() for line in record[1:]):
        fail("database.sha256 unread")
        return None
    digest, database = match.groups()
    signed = [value for key, value in inputs.items() if Path(key).name == database]
    if len(signed) != 1:
        fail(f"the sign-off report lists {len(signed)} inputs named {database}, not one")
        return None
    if signed[0] != digest:
        fail(f"the views come from {database} {digest[:12]}, sign-off judged {signed[0][:12]}")
        return None
    passed(f"views of {database} {digest[:12]}, the database of the sign-off report")

    reference = {}
    for mode in MODES:
        for corner, code in CORNERS.items():
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{code}_ns"
                value = figures.get(key)
                if not isinstance(value, (int, float)) or isinstance(value, bool):
                    fail(f"the sign-off report has no figure {key}")
                    return None
                reference[(mode, corner, side)] = value * 1000.0
    return reference


def check_sdc(path):
    lines = path.read_text().splitlines()
    commands = 0
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        for word in SDC_FORBIDDEN:
            if word in text:
                fail(f"{path.name}:{number} names '{word}'")
        command = text.split()[0]
        if command == "source":
            fail(f"{path.name}:{number} sources a file")
            continue
        if command not in SDC_COMMANDS:
            fail(f"{path.name}:{number} unread command '{command}'")
            continue
        if command in ("set_input_delay", "set_output_delay"):
            if not re.match(rf"{command} -?\d+\.\d+ -clock \[get_clocks \{{clk_core\}}\] -(min|max) -add_delay "
                            r"-reference_pin \[get_pins \{[^}]+\}\] \[get_ports \{[^}]+\}\]$", text):
                fail(f"{path.name}:{number} port budget without a number and a reference pin")
                continue
        commands += 1
    if commands == 0:
        fail(f"{path.name} holds no command")
    else:
        passed(f"{path.name}: {commands} commands, none sources a file or names /opt/signoff")


def run_session(name, kind, command, environment, log):
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=SESSION_TIMEOUT_S, cwd=log.parent)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = f"not started ({error})"
    return name, kind, status, time.monotonic() - start, log


def read_session(name, kind, status, log):
    """The session's views-check lines, or None after a failure."""
    text = log.read_text(errors="replace") if log.exists() else ""
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    for line in text.splitlines():
        if line.startswith("views-check mismatch"):
            problems.append(line[len("views-check "):])
        if line.startswith("Error:") or "[ERROR" in line:
            problems.append(line.strip())
        warning = re.search(r"\[WARNING (\S+)\]", line)
        if warning and warning.group(1) not in ALLOWED_WARNINGS[kind] and not PHYSICAL_ONLY.search(line):
            problems.append(line.strip())
    if problems:
        fail(f"session {name} ({log}): " + "; ".join(problems[:5])
             + (f"; and {len(problems) - 5} more" if len(problems) > 5 else ""))
        return None
    return [line.split()[1:] for line in text.splitlines() if line.startswith("views-check ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--jobs", type=int, default=1)
    arguments = parser.parse_args()
    views = arguments.views.resolve()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # every view present
    missing = [name for name in VIEWS if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        fail(f"missing or empty in {views}: {' '.join(missing)}")
        print(f"views-check: FAIL, {len(failures)} problems")
        return 1
    passed(f"{len(VIEWS)} files in {views}")

    reference = reference_figures(arguments.reference.resolve(), views)
    for name in SDCS:
        check_sdc(views / name)

    # sessions
    flow_home = os.environ.get("FLOW_HOME", "")
    if not flow_home:
        fail("FLOW_HOME is not set")
        return 1
    environment = dict(os.environ, VIEWS_DIR=str(views), CHECK_WORK=str(work))
    openroad = ["openroad", "-no_init", "-no_splash", "-exit"]
    sessions = [("gds", "abstract", ["klayout", "-b", "-r", str(PROJECT / "scripts/views_gds.py"),
                                     "-rd", f"gds={views / f'{TOP}.gds'}"], environment),
                ("abstract", "abstract", openroad + [str(PROJECT / "scripts/views_abstract.tcl")], environment)]
    for mode in MODES:
        for corner in CORNERS:
            sessions.append((f"{mode}_{corner}", "timing", openroad + [str(PROJECT / "scripts/views_timing.tcl")],
                             dict(environment, CHECK_MODE=mode, CHECK_CORNER=corner)))
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        runs = list(pool.map(lambda session: run_session(*session, work / f"{session[0]}.log"), sessions))

    results = {}
    for name, kind, status, seconds, log in runs:
        print(f"views-check: session {name} took {seconds:.0f} s")
        results[name] = read_session(name, kind, status, log)

    # layout views
    lef_size = None
    for words in results["abstract"] or []:
        if words[0] == "mismatch":
            fail(" ".join(words[1:]))
        elif words[0] == "lef":
            lef_size = (float(words[2]), float(words[3]))
    if results["abstract"] is not None:
        if lef_size is None or ["abstract", "pass"] not in results["abstract"]:
            fail("the abstract session printed no LEF size or no pass line")
        else:
            for words in results["abstract"]:
                if words[0] in ("netlist", "lef", "liberty"):
                    passed(" ".join(words))
    if results["gds"] is not None:
        tops = [words for words in results["gds"] if words[0] == "gds"]
        if len(tops) != 1 or tops[0][1] != TOP:
            fail(f"the GDS has top cells {[words[1] for words in tops]}, not {TOP} alone")
        elif lef_size is not None:
            left, bottom, right, top = map(float, tops[0][2:6])
            if abs(left) > 0.001 or abs(bottom) > 0.001 or abs(right - lef_size[0]) > 0.001 \
                    or abs(top - lef_size[1]) > 0.001:
                fail(f"the GDS spans ({left}, {bottom}) to ({right}, {top}), the LEF {lef_size[0]} x {lef_size[1]}")
            else:
                passed(f"GDS top cell {TOP}, {right:.3f} x {top:.3f} um as the LEF")

    # timing against sign-off
    print(f"views-check: {'mode':6} {'corner':6} {'check':6} {'sign-off':>10} {'readback':>10} {'difference':>10}  result, in ps")
    for mode in MODES:
        for corner in CORNERS:
            lines = results[f"{mode}_{corner}"]
            if lines is None:
                continue
            figures = {}
            for words in lines:
                if words[0] == "annotation" and words[1:3] == [mode, corner] and len(words) == 6:
                    unannotated, driving, partial = map(int, words[3:6])
                    if driving or partial:
                        fail(f"{mode} {corner}: {driving} driven nets without parasitics, {partial} partly annotated")
                elif words[0] in ("setup", "hold") and words[1:3] == [mode, corner] and len(words) == 4:
                    figures[words[0]] = float(words[3])
                elif words[0] not in ("unannotated", "partial"):
                    fail(f"{mode} {corner}: unread line 'views-check {' '.join(words)}'")
            for side in ("setup", "hold"):
                if side not in figures:
                    fail(f"{mode} {corner}: no {side} figure")
                    continue
                if reference is None:
                    print(f"views-check: {mode:6} {corner:6} {side:6} {'none':>10} {figures[side]:+10.3f}")
                    continue
                signed = reference[(mode, corner, side)]
                difference = figures[side] - signed
                result = "pass" if abs(difference) <= arguments.tolerance else "FAIL"
                print(f"views-check: {mode:6} {corner:6} {side:6} {signed:+10.3f} {figures[side]:+10.3f} "
                      f"{difference:+10.3f}  {result}")
                if result != "pass":
                    failures.append(f"{mode} {corner} {side}")

    if failures:
        print(f"views-check: FAIL, {len(failures)} problems (tolerance {arguments.tolerance} ps)")
        return 1
    print(f"views-check: PASS, every view read back and 8 figures within {arguments.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
