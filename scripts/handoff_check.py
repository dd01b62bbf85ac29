#!/usr/bin/env python3
"""Hand-off constraints check (make views).

Each stand-alone mode SDC of build/views, orcas_epc_<mode>_<corner>.sdc, is
read in two ways:

1. As text: only SDC commands and object queries, no variable, no nested
   command other than an object query, no `source`, no environment variable
   and no absolute path, and a comment above every timing exception.
2. In a fresh OpenSTA session (`sta`, started by scripts/handoff_sta.tcl)
   with the view netlist, the view SPEF of the corner and the kit's Liberty
   alone, with every PATH entry of the sign-off installation taken away: any
   warning or error while the SDC is read (an unknown command, an unmatched
   object) fails, and so does any finding of check_setup (a port without a
   delay, an unconstrained endpoint, an unclocked register, a loop).

Then the worst setup slack at the slow corner and the worst hold slack at the
fast corner of each path group (each port group, by the port that starts or
ends the path, and the register-to-register paths) must agree with the
sign-off's timing facts of the same database (timing/<mode>/<SS|FF>/sta.tsv)
within 1 ps, in both modes. Every endpoint's worst path counts, enumerated the
same way on both sides. A session that does not finish, a missing file or an
unparsed line fails the check.

  handoff_check.py --views build/views --signoff build/signoff/orcas_epc/timing --report FILE
  handoff_check.py --lint FILE ...      the text check alone
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tempfile

DESIGN = "orcas_epc"
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
COMPARED = (("slow", "max", "setup"), ("fast", "min", "hold"))
TOLERANCE_NS = 0.001
HERE = os.path.dirname(os.path.abspath(__file__))

COMMANDS = {
    "current_design", "set_operating_conditions", "set_units", "create_clock", "create_generated_clock",
    "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_case_analysis", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "group_path",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}
EXCEPTIONS = {"set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups"}

HANDSHAKES = {"gray_tready", "background_tready", "edge_tready", "result_tready"}
GROUPS = (("handshakes", lambda n: n in HANDSHAKES), ("resets", lambda n: n in ("rst_n", "ring_rst_n")),
          ("gray", lambda n: n.startswith("gray_")), ("background", lambda n: n.startswith("background_")),
          ("edge", lambda n: n.startswith("edge_")), ("result", lambda n: n.startswith("result_")),
          ("ring", lambda n: n.startswith("ring_")), ("scan", lambda n: n.startswith("scan_")),
          ("clock ports", lambda n: n in ("clk", "ring_clk")))
ORDER = [name for name, _ in GROUPS] + ["registers"]


def commands(text):
    """(line number, command text, comment lines just above) for each command."""
    found = []
    comments = []
    pending = None
    for number, line in enumerate(text.split("\n"), 1):
        if pending is not None:
            pending[1] += " " + line.strip().rstrip("\\")
            if not line.rstrip().endswith("\\"):
                found.append(tuple(pending))
                pending = None
            continue
        stripped = line.strip()
        if not stripped:
            comments = []
            continue
        if stripped.startswith("#"):
            comments.append(stripped)
            continue
        entry = [number, stripped.rstrip("\\"), list(comments)]
        comments = []
        if stripped.endswith("\\"):
            pending = entry
        else:
            found.append(tuple(entry))
    if pending is not None:
        found.append(tuple(pending))
    return found


def outside_braces(text):
    """The characters of text outside braces, with their offsets."""
    depth = 0
    for offset, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            yield offset, char


def lint(path):
    problems = []
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        return [f"{path}: missing or empty"]
    with open(path) as handle:
        text = handle.read()
    name = os.path.basename(path)
    found = commands(text)
    if not found:
        problems.append(f"{name}: no command")
    said = False
    for number, command, comments in found:
        word = command.split()[0]
        if word not in COMMANDS:
            problems.append(f"{name}:{number}: {word} is not an SDC command")
        plain = "".join(char for _, char in outside_braces(command))
        if "$" in plain:
            problems.append(f"{name}:{number}: a variable ($) outside braces")
        for nested in re.findall(r"\[\s*([^\s\]]+)", plain):
            if nested not in QUERIES:
                problems.append(f"{name}:{number}: nested command {nested} is not an object query")
        if re.search(r"(^|[\s{\"])/[A-Za-z]", command) or "::env" in command or re.search(r"\bsource\b", plain):
            problems.append(f"{name}:{number}: a path of the build machine, an environment variable or a source")
        if word in EXCEPTIONS:
            said = said or bool(comments)
            if not said:
                problems.append(f"{name}:{number}: {word} without a reason above it")
        else:
            said = False
    return problems


def group_of(end, start):
    for name in (end, start):
        if "/" in name:
            continue
        for label, test in GROUPS:
            if test(name):
                return label
        return f"port {name}"
    return "registers"


def worst(path, side):
    """{group: (worst slack in ns, endpoint count)} from slack lines of one side."""
    groups = {}
    if not os.path.isfile(path):
        raise ValueError(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            # sign-off: slack SIDE ROLE PORT SLACK END START; the check: slack SIDE SLACK END START
            if len(fields) == 7:
                _, this, _, _, slack, end, start = fields
            elif len(fields) == 5:
                _, this, slack, end, start = fields
            else:
                raise ValueError(f"{path}:{number}: unparsed slack line")
            if this != side:
                continue
            label = group_of(end, start)
            value = float(slack)
            best, count = groups.get(label, (value, 0))
            groups[label] = (min(best, value), count + 1)
    if not groups:
        raise ValueError(f"{path}: no {side} slack line")
    return groups


def session(views, settings, mode, corner, work):
    sdc = os.path.join(views, f"{DESIGN}_{mode}_{corner}.sdc")
    out = os.path.join(work, f"{mode}_{corner}.tsv")
    env = {key: value for key, value in os.environ.items() if not key.startswith("SIGNOFF")}
    env["PATH"] = os.pathsep.join(entry for entry in env.get("PATH", "").split(os.pathsep) if "signoff" not in entry)
    env.update(CHECK_SETTINGS=settings, CHECK_CORNER=corner, CHECK_NETLIST=os.path.join(views, f"{DESIGN}.v"),
               CHECK_SPEF=os.path.join(views, f"{DESIGN}_{corner}.spef"), CHECK_SDC=sdc, CHECK_OUT=out)
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", "2", os.path.join(HERE, "handoff_sta.tcl")]
    try:
        result = subprocess.run(command, env=env, cwd=work, capture_output=True, text=True, timeout=1800)
        log = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        return mode, corner, None, ["the session timed out"], ""
    with open(os.path.join(work, f"{mode}_{corner}.log"), "w") as handle:
        handle.write(log)
    problems = []
    lines = log.split("\n")
    marks = {}
    for index, line in enumerate(lines):
        for mark in ("reading", "SDC read", "check_setup", "check_setup done", "done"):
            if line.startswith(f"handoff_sta: {mark}") and mark not in marks:
                if mark == "done" and line.strip() != "handoff_sta: done":
                    continue
                marks[mark] = index
        if line.startswith("handoff_sta: ERROR"):
            problems.append(line[len("handoff_sta: "):])
    if status != 0:
        problems.append(f"sta exited with {status}")
    tied = {line[len("handoff_sta: tied clock pin "):].strip() for line in lines
            if line.startswith("handoff_sta: tied clock pin ")}
    if len(marks) != 5:
        problems.append("the session did not reach its end (markers: " + ", ".join(sorted(marks)) + ")")
    else:
        # Unclocked registers are findings, except the spare flops whose
        # clock pin the session found on a tie cell, and only when the
        # count that check_setup gives is exactly theirs.
        for first, last, what in (("reading", "SDC read", "reading the SDC"), ("check_setup", "check_setup done", "check_setup")):
            block = lines[marks[first] + 1:marks[last]]
            unclocked = None
            tied_seen = 0
            for line in block:
                header = re.match(r"\s*Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.", line)
                if what == "check_setup" and header and tied:
                    unclocked = int(header.group(1))
                    continue
                if what == "check_setup" and unclocked is not None and line.strip() in tied:
                    tied_seen += 1
                    continue
                if re.match(r"\s*(Warning|Error)", line) or (what == "check_setup" and line.strip()):
                    problems.append(f"{what}: {line.strip()}")
            if unclocked is not None and unclocked != tied_seen:
                problems.append(f"{what}: {unclocked} unclocked register pins, {tied_seen} of them tied spare clock pins")
    settings_line = next((line for line in lines if line.startswith("handoff_sta: analysis")), "")
    settings_line += f"; {len(tied)} tied spare clock pins left out of check_setup"
    return mode, corner, out, problems, settings_line


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views")
    parser.add_argument("--signoff", help="the sign-off's timing folder of the same database")
    parser.add_argument("--report")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--lint", nargs="+", metavar="SDC")
    args = parser.parse_args()

    if args.lint:
        problems = [problem for path in args.lint for problem in lint(path)]
        for problem in problems:
            print(f"FAIL handoff_check: {problem}")
        print(f"handoff_check: {len(args.lint)} file(s), {len(problems)} problem(s)")
        return 1 if problems else 0
    if not args.views or not args.signoff:
        parser.error("--views and --signoff are needed, or --lint")

    failures = []
    files = [os.path.join(args.views, f"{DESIGN}_{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS]
    for path in files:
        failures += lint(path)
    settings = os.path.join(args.views, "settings.txt")
    if not os.path.isfile(settings):
        failures.append(f"{settings} is missing")
    if failures:
        for line in failures:
            print(f"FAIL handoff_check: {line}")
        print(f"FAIL handoff_check: {len(failures)} problem(s); no timing session run")
        return 1

    rows = []
    with tempfile.TemporaryDirectory(prefix="handoff_check_") as work:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            runs = list(pool.map(lambda key: session(os.path.abspath(args.views), os.path.abspath(settings),
                                                     key[0], key[1], work),
                                 [(mode, corner) for mode in MODES for corner in CORNERS]))
        results = {}
        for mode, corner, out, problems, settings_line in runs:
            failures += [f"{mode} {corner}: {problem}" for problem in problems]
            if not problems:
                results[(mode, corner)] = out
                print(f"handoff_check: {mode} {corner}: read with no warning; check_setup clean; {settings_line[len('handoff_sta: '):]}")
        for mode in MODES:
            for corner, side, check in COMPARED:
                if (mode, corner) not in results:
                    continue
                reference = os.path.join(args.signoff, mode, CORNERS[corner], "sta.tsv")
                try:
                    ours = worst(results[(mode, corner)], side)
                    theirs = worst(reference, side)
                except ValueError as error:
                    failures.append(str(error))
                    continue
                for label in sorted(set(ours) | set(theirs), key=lambda g: (ORDER.index(g) if g in ORDER else 99, g)):
                    if label not in ours or label not in theirs:
                        failures.append(f"{mode} {check} {CORNERS[corner]} {label}: paths on one side only")
                        rows.append((mode, check, CORNERS[corner], label, ours.get(label), theirs.get(label), "MISSING"))
                        continue
                    delta = ours[label][0] - theirs[label][0]
                    verdict = "ok" if abs(delta) <= TOLERANCE_NS else "OFF"
                    if verdict != "ok":
                        failures.append(f"{mode} {check} {CORNERS[corner]} {label}: {ours[label][0]:.4f} ns against "
                                        f"sign-off's {theirs[label][0]:.4f} ns")
                    rows.append((mode, check, CORNERS[corner], label, ours[label], theirs[label], verdict))

    lines = ["mode   check  corner  group        hand-off ns  endpoints   sign-off ns  endpoints   diff ps"]
    for mode, check, corner, label, ours, theirs, verdict in rows:
        def cell(value):
            return f"{value[0]:11.4f}  {value[1]:9d}" if value else f"{'-':>11}  {'-':>9}"
        diff = f"{(ours[0] - theirs[0]) * 1000:8.2f}" if ours and theirs else "       -"
        lines.append(f"{mode:6} {check:6} {corner:7} {label:12} {cell(ours)}   {cell(theirs)}  {diff}  {verdict}")
    for line in lines:
        print(f"handoff_check: {line}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if failures:
        for line in failures:
            print(f"FAIL handoff_check: {line}")
        print(f"FAIL handoff_check: {len(failures)} problem(s)")
        return 1
    print(f"handoff_check: {len(files)} hand-off SDCs read stand-alone; every group's worst setup (SS) and hold (FF) "
          f"slack within {TOLERANCE_NS * 1000:g} ps of the sign-off's, in both modes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
