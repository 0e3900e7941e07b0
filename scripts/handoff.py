import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")
REPORTS = (".rpt", ".txt")

# One session a mode, with every corner loaded, so that the register each port
# budget refers to is the one nearest the mean clock arrival at all corners.
SESSION = """
read_db $::env(DATABASE)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(LIBRARIES_$corner) {
    read_liberty -corner $corner $library
  }
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SPEF)]
}
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(MODE)
puts "CONSTRAINTS"
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $::env(OUTPUT)
"""


def fail(message):
    print(f"HANDOFF FAIL: {message}")
    sys.exit(1)


def views(args):
    """Each copied view's name in the hand-off and its path. The functional
    netlist is the synthesized one, before scan, from the folder where the
    level was synthesized; the scan netlist is the final one, whose chains the
    chain file lists."""
    level = args.level
    names = {f"{level}.gds": "6_final.gds", f"{level}.lef": f"{level}.lef", f"{level}_scan.v": "6_final.v",
             f"{level}_scan_chains.txt": f"{level}_scan_chains.txt"}
    for corner in CORNERS:
        names[f"{level}_{corner}.lib"] = f"{level}_{corner}.lib"
        names[f"{level}_{corner}.spef"] = f"{level}_{corner}.spef"
    paths = {name: os.path.join(args.build, source) for name, source in names.items()}
    paths[f"{level}_functional.v"] = os.path.join(args.synth_build, "1_synth.v")
    return paths


def origins(args):
    """Where each file of the hand-off folder comes from, sign-off reports aside."""
    found = dict(views(args))
    database = os.path.join(args.build, "6_final.odb")
    for mode in MODES:
        found[f"{args.level}_{mode}.sdc"] = f"{args.sdc} in mode {mode}, written out on {database}"
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def signoff_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    verdict = report.get("verdict")
    if verdict not in ("PASS", "OPEN", "FAIL"):
        fail(f"{path} gives the verdict {verdict}, which no whole sign-off run gives")
    if not report.get("inputs"):
        fail(f"{path} records no inputs")
    return report


def check_run(report, folder):
    """Every input of the sign-off run must be the file that the run judged."""
    changed = []
    for path, recorded in sorted(report["inputs"].items()):
        if not os.path.isfile(path):
            changed.append(f"{path} is gone")
        elif digest(path) != recorded:
            changed.append(f"{path} has changed")
    for line in changed:
        print(f"HANDOFF FAIL: {line} since the sign-off run in {folder}")
    if changed:
        fail(f"the report in {folder} no longer describes these files; run sign-off again")


def git(*command):
    result = subprocess.run(["git", *command], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout


# COLLECT

def collect(args):
    sources = views(args)
    required = list(sources.values()) + [args.sdc, os.path.join(args.signoff, "report.json")] + args.needs
    missing = [path for path in required if not os.path.isfile(path)]
    for path in missing:
        print(f"HANDOFF FAIL: {args.level} needs {path}, which is missing")
    if missing:
        fail(f"{args.folder} not collected")
    report = signoff_report(args.signoff)
    check_run(report, args.signoff)

    # A folder that holds anything else is left alone, to avoid removing files
    # that no hand-off wrote.
    if os.path.isdir(args.folder):
        known = set(origins(args)) | {"MANIFEST"}
        for name in os.listdir(args.folder):
            if name not in known and name != "signoff":
                fail(f"{args.folder} holds {name}, which is no hand-off file; remove the folder first")
        shutil.rmtree(args.folder)
    os.makedirs(args.folder)
    for name, source in sources.items():
        shutil.copyfile(source, os.path.join(args.folder, name))

    copied = 0
    for root, folders, files in os.walk(args.signoff):
        folders.sort()
        for name in sorted(files):
            if name == "report.json" or name.endswith(REPORTS):
                relative = os.path.relpath(os.path.join(root, name), args.signoff)
                target = os.path.join(args.folder, "signoff", relative)
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copyfile(os.path.join(root, name), target)
                copied += 1
    print(f"{args.folder}: {len(sources)} views and {copied} sign-off reports, sign-off verdict {report['verdict']}")


# CONSTRAINTS

def constraints(args):
    environment = dict(os.environ, DATABASE=args.database, SPEF=args.spef, SDC_FILE=args.sdc, MODE=args.mode,
                       OUTPUT=args.output, CORNERS=" ".join(corner[0] for corner in args.corner))
    required = [args.database, args.sdc]
    for name, *libraries in args.corner:
        environment[f"LIBRARIES_{name}"] = " ".join(libraries)
        required += libraries + [args.spef.replace("CORNER", name)]
    missing = [path for path in required if not os.path.isfile(path)]
    for path in missing:
        print(f"HANDOFF FAIL: the {args.mode} constraints need {path}, which is missing")
    if missing:
        fail(f"{args.output} not written")
    if os.path.exists(args.output):
        os.remove(args.output)

    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(args.threads), "/dev/stdin"]
    print(f"openroad write_sdc {args.mode} > {args.log}")
    with open(args.log, "w") as log:
        try:
            result = subprocess.run(command, input=SESSION, text=True, stdout=log, stderr=subprocess.STDOUT,
                                    env=environment, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"the {args.mode} session ran past an hour, log {args.log}")
    if result.returncode != 0 or not os.path.isfile(args.output):
        with open(args.log) as log:
            print("".join(log.readlines()[-20:]), end="")
        fail(f"the {args.mode} session failed (exit {result.returncode}), log {args.log}")

    # A constraint that matches nothing is only a warning in OpenSTA, and would
    # be left out of the written file.
    with open(args.log) as log:
        session = log.read().split("\nCONSTRAINTS\n", 1)
    warnings = [line for line in session[-1].splitlines() if "WARNING" in line or "ERROR" in line]
    if len(session) < 2 or warnings:
        fail(f"the {args.mode} constraints were not read cleanly: {warnings[:3]}, log {args.log}")

    with open(args.output) as file:
        lines = file.read().splitlines()
    sourced = [line for line in lines if line.split()[:1] in (["source"], ["read_sdc"])]
    if sourced:
        fail(f"{args.output} reads another file: {sourced[0]}")
    if not any(line.startswith("create_clock") for line in lines):
        fail(f"{args.output} creates no clock")
    print(f"{args.output}: {len(lines)} lines")


# MANIFEST

def manifest(args):
    report = signoff_report(args.signoff)
    check_run(report, args.signoff)
    expected = origins(args)
    absent = [name for name in expected if not os.path.isfile(os.path.join(args.folder, name))]
    if not os.path.isfile(os.path.join(args.folder, "signoff", "report.json")):
        absent.append("signoff/report.json")
    for name in absent:
        print(f"HANDOFF FAIL: {args.folder} lacks {name}")
    if absent:
        fail(f"no MANIFEST written for {args.folder}")

    rows = []
    for root, folders, files in os.walk(args.folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, args.folder)
            if relative == "MANIFEST":
                continue
            if relative.startswith("signoff" + os.sep):
                origin = os.path.join(args.signoff, os.path.relpath(path, os.path.join(args.folder, "signoff")))
            elif relative in expected:
                origin = expected[relative]
            else:
                fail(f"{path} is no hand-off file")
            rows.append((os.path.getsize(path), digest(path), relative, origin))

    commit = git("rev-parse", "HEAD").strip()
    changed = len(git("status", "--porcelain", "--untracked-files=no").splitlines())
    checkout = "clean" if changed == 0 else f"{changed} tracked files differ from the commit"
    lines = [f"level {args.level}", f"revision {args.revision.upper()}", f"commit {commit}", f"checkout {checkout}",
             f"build {args.build}", f"signoff {args.signoff}",
             f"signoff verdict {report['verdict']}, signoff version {report.get('version', 'unknown')}",
             "", "Inputs of the sign-off run, each unchanged since the run:", ""]
    lines += [f"{recorded}  {path}" for path, recorded in sorted(report["inputs"].items())]
    lines += ["", "Files:", "", f"{'bytes':>12}  {'sha256':64}  {'file':36}  from"]
    lines += [f"{size:12d}  {sha}  {name:36}  {origin}" for size, sha, name, origin in rows]
    with open(os.path.join(args.folder, "MANIFEST"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"{args.folder}/MANIFEST: {len(rows)} files at commit {commit[:12]}, sign-off verdict {report['verdict']}")
    if report["verdict"] != "PASS":
        fail(f"{args.signoff} is not a passing sign-off run (verdict {report['verdict']}), as the MANIFEST says")


def main():
    parser = argparse.ArgumentParser(description="Collect one level's hand-off views and write their manifest.")
    steps = parser.add_subparsers(dest="step", required=True)

    for step in ("collect", "manifest"):
        command = steps.add_parser(step)
        command.add_argument("--level", required=True)
        command.add_argument("--build", required=True, help="the level's build folder")
        command.add_argument("--synth-build", required=True, help="the folder of the level's synthesis")
        command.add_argument("--signoff", required=True, help="the out folder of the level's whole sign-off run")
        command.add_argument("--sdc", required=True, help="the level's constraints")
        command.add_argument("--folder", required=True, help="the hand-off folder")
        if step == "collect":
            command.add_argument("--needs", nargs="*", default=[], help="further files that the constraints need")
        else:
            command.add_argument("--revision", required=True)

    command = steps.add_parser("sdc")
    command.add_argument("--database", required=True)
    command.add_argument("--spef", required=True, help="CORNER stands for each corner's name")
    command.add_argument("--corner", nargs="+", action="append", required=True, metavar=("NAME", "LIBERTY"))
    command.add_argument("--sdc", required=True)
    command.add_argument("--mode", required=True, choices=MODES)
    command.add_argument("--output", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--threads", type=int, default=2)

    args = parser.parse_args()
    if args.step == "sdc":
        for corner in args.corner:
            if len(corner) < 2:
                fail(f"corner {corner[0]} has no Liberty file")
    {"collect": collect, "sdc": constraints, "manifest": manifest}[args.step](args)


if __name__ == "__main__":
    main()
