#!/usr/bin/env python3
"""Project procedures that a Tcl script of the flow calls must be defined where it runs.

Usage: tcl_procs.py [ROOT] [--script FILE...]

The scripts are the Tcl files that OpenROAD runs in a session of their own:
those named on a line that calls openroad in the Makefile or a shell script
under flow/ or tests/, and the ORFS hooks that flow/config.mk sets. For each,
the check collects the procedures defined in the file and in every project
file that it sources, directly or through another, and lists each call of a
project procedure (a name that starts with rdc_ or rdc::, in command
position) anywhere in those files that is defined nowhere among them. Such a
call fails only when the session reaches it, which for the ECO and sign-off
scripts is hours into a build. The check reads no call graph: a library's
procedure that a script never calls still needs its own definitions sourced.
The hooks of one ORFS step share a session; SESSIONS below gives those pairs.

With --script, only the FILEs given are checked, as scripts of ROOT.

A script named in the build that does not exist, a source line that the check
cannot resolve, or no script or call found at all, is an error, not a skip.
Prints one line per miss and TCL PROCS PASS or TCL PROCS FAIL; exits 1 on any
miss or error.
"""
import re
import sys
from pathlib import Path

# ORFS steps that run two project hooks in one OpenROAD session, the first
# ahead of the second (flow/config.mk): the second sees the first's procedures.
SESSIONS = {
    "flow/placement.tcl": ["flow/registers.tcl"],
    "flow/clock_repair.tcl": ["flow/clock.tcl"],
    "flow/antenna.tcl": ["flow/route.tcl"],
    "flow/pdn_check.tcl": ["flow/pdn.tcl"],
}

SOURCE = re.compile(r"^\s*(?:uplevel\s+#0\s+\[list\s+source\s+(.+?)\]|source\s+(.+?))\s*$")
HERE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w./-]+)\]$")
ROOTED = re.compile(r"^\$root/([\w./-]+)$")
PROC = re.compile(r"^\s*(?:proc\s+|rename\s+\S+\s+)(\S+)")
# a name in command position: at the start of a command (line, after ; or {)
# or of a command substitution
CALL = re.compile(r"(?:^\s*|[\[;{]\s*)(rdc(?:::|_)\w+)")


def strip_comment(line):
    return "" if line.lstrip().startswith("#") else line


def read(path):
    return [strip_comment(l) for l in path.read_text().splitlines()]


def sources(root, path, errors):
    """Project files that path sources; unresolvable project-looking ones are errors."""
    found = []
    for number, line in enumerate(read(path), 1):
        m = SOURCE.match(line)
        if not m:
            continue
        arg = (m.group(1) or m.group(2)).strip()
        here = HERE.match(arg)
        rooted = ROOTED.match(arg)
        if here:
            target = path.parent / here.group(1)
        elif rooted:
            target = root / rooted.group(1)
        elif "$::env(" in arg or arg.startswith("$path") or arg.startswith("$sdc") or arg.startswith("$results/"):
            # a constraint file, the kit's setRC or a database's own script: not a project procedure library
            continue
        else:
            errors.append(f"{path.relative_to(root)}:{number}: source not understood: {line.strip()}")
            continue
        if not target.is_file():
            errors.append(f"{path.relative_to(root)}:{number}: sourced file missing: {target}")
            continue
        found.append(target.resolve())
    return found


def closure(root, start, errors):
    seen = []
    todo = [start.resolve()]
    while todo:
        path = todo.pop()
        if path in seen:
            continue
        seen.append(path)
        todo.extend(sources(root, path, errors))
    return seen


def defined(paths):
    names = set()
    for path in paths:
        for line in read(path):
            m = PROC.match(line)
            if m:
                names.add(m.group(1).lstrip(":"))
    return names


HOOK = re.compile(r"^\s*export\s+\w+_TCL\s*\??=\s*\$\(RDC_FLOW\)/([\w.-]+\.tcl)\s*$")
NAMED = re.compile(r"([\w.-]+\.tcl)\b")


def entry_scripts(root, errors):
    """Tcl files that a build or check starts openroad on, and the ORFS hooks."""
    names = set()
    callers = [root / "Makefile"] + sorted(root.glob("flow/*.sh")) + sorted(root.glob("tests/*.sh")) + \
        sorted(root.glob("tests/*/*.sh"))
    for path in callers:
        # a command continued over several lines with a backslash is one line
        for line in path.read_text().replace("\\\n", " ").splitlines():
            if "openroad" in line and not line.lstrip().startswith("#"):
                names.update(NAMED.findall(line))
    config = root / "flow/config.mk"
    for line in config.read_text().splitlines():
        m = HOOK.match(line)
        if m:
            names.add(m.group(1))
    scripts = []
    for name in sorted(names):
        found = [p for p in (root / "flow" / name, root / "tests/physical" / name) if p.is_file()]
        if len(found) == 1:
            scripts.append(found[0])
        elif name in GENERATED:
            continue
        else:
            errors.append(f"script {name}: {len(found)} files of that name under flow/ and tests/physical/")
    return scripts


# scripts that a shell script writes into its work folder before it runs them
GENERATED = {"write_netlist.tcl"}


def main():
    args = sys.argv[1:]
    given = []
    if "--script" in args:
        given = args[args.index("--script") + 1:]
        args = args[:args.index("--script")]
        if not given:
            print("tcl_procs.py: --script needs a file")
            print("TCL PROCS FAIL")
            return 1
    root = Path(args[0] if args else Path(__file__).resolve().parents[2]).resolve()
    errors = []
    misses = []
    if given:
        scripts = [Path(name).resolve() for name in given]
        errors += [f"script {name} does not exist" for name, path in zip(given, scripts) if not path.is_file()]
        scripts = [path for path in scripts if path.is_file()]
    else:
        scripts = entry_scripts(root, errors)
    if not scripts:
        errors.append(f"no Tcl script found that {root} runs")
    calls_seen = 0
    for script in scripts:
        rel = str(script.relative_to(root))
        lines = read(script)
        if not any(l.strip() for l in lines):
            errors.append(f"{rel}: no Tcl")
            continue
        paths = closure(root, script, errors)
        for earlier in SESSIONS.get(rel, []):
            paths += closure(root, root / earlier, errors)
        names = defined(paths)
        for path in paths:
            for number, line in enumerate(read(path), 1):
                for name in CALL.findall(line):
                    calls_seen += 1
                    if name not in names:
                        misses.append(f"{rel}: calls {name} at {path.relative_to(root)}:{number}, defined nowhere it sources")
    for line in errors + sorted(set(misses)):
        print(line)
    print(f"{len(scripts)} scripts, {calls_seen} calls of project procedures read")
    if calls_seen == 0:
        errors.append("no call of a project procedure found: the pattern reads nothing")
    if errors or misses:
        print("TCL PROCS FAIL")
        return 1
    print("TCL PROCS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
