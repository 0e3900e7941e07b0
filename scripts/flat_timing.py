import argparse
import glob
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps", "unannotated_loaded", "unannotated_unloaded",
           "checked_endpoints", "unclocked_pins", "unconstrained_endpoints")
UNTIMED = {"unclocked": "unclocked register pins", "unconstrained": "unconstrained endpoints"}


def fail(message):
    print(f"FLAT TIMING FAIL: {message}")
    sys.exit(1)


def liberty(flow_home, corner):
    """The LVT cells, the RVT twins of the combinational groups (the port drivers that the
    constraints name, and the cells that the top's hold stage swaps), and the SRAMs."""
    kit = f"{flow_home}/platforms/asap7/lib/NLDM"
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = glob.glob(f"{kit}/asap7sc7p5t_{group}_LVT_{CORNERS[corner]}_nldm_2*.lib*")
        if len(found) != 1:
            fail(f"expected one {corner} LVT Liberty file of group {group}, found {len(found)}")
        files += found
    for path in list(files):
        if "_SEQ_" not in path:
            twin = path.replace("_LVT_", "_RVT_")
            if not os.path.isfile(twin):
                fail(f"no RVT twin {twin} of {path}")
            files.append(twin)
    return files + [f"{kit}/fakeram7_256x32.lib", f"{kit}/fakeram7_64x28.lib"]


def unannotated(path):
    """Drivers left without parasitics, wholly or partly, from report_parasitic_annotation."""
    with open(path) as file:
        text = file.read()
    counts = re.findall(r"Found (\d+) (?:partially )?unannotated drivers", text)
    if not counts:
        fail(f"{path} has no annotation summary")
    return sum(int(count) for count in counts)


def untimed(path):
    """Unclocked register pins and unconstrained endpoints by name, one "kind name" a line, and the
    ports that case analysis holds, as "case port=value"."""
    if not os.path.isfile(path):
        fail(f"no list of untimed pins at {path}")
    names = {kind: [] for kind in UNTIMED}
    cases = []
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) == 2 and fields[0] in names:
                names[fields[0]].append(fields[1])
            elif len(fields) == 2 and fields[0] == "case" and re.fullmatch(r"\S+=[01]", fields[1]):
                cases.append(fields[1])
            else:
                fail(f"{path}: unread line {line.rstrip()!r}")
    return names, cases


def run(args, flow_home, mode, corner):
    files = {"top netlist": args.top_netlist, "block netlist": args.block_netlist, "constraints": args.sdc,
             "top parasitics": args.top_spef.replace("CORNER", corner),
             "block parasitics": args.block_spef.replace("CORNER", corner)}
    libraries = liberty(flow_home, corner)
    for label, path in list(files.items()) + [("Liberty", path) for path in libraries]:
        if not os.path.isfile(path):
            fail(f"{mode} {corner}: no {label} at {path}")
    stem = os.path.join(args.work, f"{mode}_{corner}")
    output = f"{stem}.txt"
    for old in (output, f"{stem}_check_setup.rpt", f"{stem}_untimed.rpt"):
        if os.path.exists(old):
            os.remove(old)
    environment = dict(os.environ, FLOW_HOME=flow_home, TOP=args.top, MODE=mode, SDC_FILE=args.sdc,
                       TOP_NETLIST=args.top_netlist, BLOCK_NETLIST=args.block_netlist,
                       TOP_SPEF=files["top parasitics"], BLOCK_SPEF=files["block parasitics"],
                       INSTANCES=" ".join(args.instances), LIB_FILES=" ".join(libraries),
                       OUTPUT=output, PATHS=f"{stem}_paths.rpt", ANNOTATION=f"{stem}_annotation.rpt",
                       CHECK_SETUP=f"{stem}_check_setup.rpt", UNTIMED=f"{stem}_untimed.rpt")
    log = f"{stem}.log"
    with open(log, "w") as file:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), args.script],
                                    stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=3600)
        except subprocess.TimeoutExpired:
            fail(f"{mode} {corner}: sta ran past an hour, log {log}")
    with open(log) as file:
        errors = [line.strip() for line in file if line.startswith("Error")]
    if result.returncode != 0 or errors or not os.path.isfile(output):
        fail(f"{mode} {corner}: sta failed (exit {result.returncode}) {errors[:3]}, log {log}")
    figures = {}
    with open(output) as file:
        for line in file:
            name, value = line.split()
            figures[name] = float(value)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{mode} {corner}: {output} lacks {', '.join(missing)}")
    figures["unannotated"] = unannotated(f"{stem}_annotation.rpt")
    if figures["unannotated_loaded"] + figures["unannotated_unloaded"] != figures["unannotated"]:
        fail(f"{mode} {corner}: {figures['unannotated']} unannotated drivers, of which only "
             f"{figures['unannotated_loaded'] + figures['unannotated_unloaded']:.0f} were sorted by their loads")
    figures["untimed"], figures["cases"] = untimed(f"{stem}_untimed.rpt")
    for kind, count in (("unclocked", "unclocked_pins"), ("unconstrained", "unconstrained_endpoints")):
        if len(figures["untimed"][kind]) != figures[count]:
            fail(f"{mode} {corner}: {figures[count]:.0f} {kind} pins counted, {len(figures['untimed'][kind])} named")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold across a hierarchy, from each level's final netlist and SPEF.")
    parser.add_argument("--top", default="oland_oct")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="CORNER stands for slow or fast")
    parser.add_argument("--block", required=True, help="the hardened block's module")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block-spef", required=True, help="CORNER stands for slow or fast")
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--work", required=True, help="folder for the logs, paths and report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(args.work, exist_ok=True)
    for corner in args.corners:
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
    if not os.path.isfile(args.block_netlist):
        fail(f"no block netlist at {args.block_netlist}")
    with open(args.block_netlist) as file:
        if not re.search(rf"^module {re.escape(args.block)}\b", file.read(), re.M):
            fail(f"{args.block_netlist} has no module {args.block}")

    # RUNS
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            rows.append((mode, corner, run(args, flow_home, mode, corner)))

    # REPORT
    lines = [f"Flat timing of {args.top} with {len(args.instances)} copies of {args.block}",
             f"top {args.top_netlist}, block {args.block_netlist}", "",
             f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10} "
             f"{'unannotated':>11} {'of them loaded':>14} {'endpoints':>9} {'unclocked':>9} {'unconstrained':>13}"]
    faults = []
    for mode, corner, figures in rows:
        lines.append(f"{mode:6} {corner:6} {figures['setup_wns_ps']:10.1f} {figures['setup_tns_ps']:10.1f} "
                     f"{figures['hold_wns_ps']:10.1f} {figures['hold_tns_ps']:10.1f} {figures['unannotated']:11d} "
                     f"{figures['unannotated_loaded']:14.0f} {figures['checked_endpoints']:9.0f} "
                     f"{figures['unclocked_pins']:9.0f} {figures['unconstrained_endpoints']:13.0f}")
        for check in ("setup", "hold"):
            if figures[f"{check}_wns_ps"] < 0:
                faults.append(f"{check} {figures[f'{check}_wns_ps']:.1f} ps in {mode} at {corner}")
        if figures["unannotated_loaded"]:
            faults.append(f"{figures['unannotated_loaded']:.0f} loaded drivers without parasitics in {mode} at {corner}")
        if not figures["checked_endpoints"]:
            faults.append(f"no endpoint timed in {mode} at {corner}")
        for kind, label in UNTIMED.items():
            names = figures["untimed"][kind]
            if names:
                more = f" and {len(names) - 3} more" if len(names) > 3 else ""
                faults.append(f"{label} in {mode} at {corner}: {len(names)} ({', '.join(names[:3])}{more})")
    lines.append("")
    lines.append("Endpoints are the outputs and the pins whose setup checks case analysis leaves enabled.")
    lines.append("Ports held by case analysis:")
    for mode, corner, figures in rows:
        lines.append(f"{mode:6} {corner:6} {' '.join(figures['cases']) or 'none'}")
    lines.append("")
    lines.append("verdict: " + ("; ".join(faults) if faults else "no negative slack, every endpoint clocked and constrained"))
    report = os.path.join(args.work, "flat_timing.rpt")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        fail(f"{len(faults)} faults, report {report}")
    print(f"FLAT TIMING PASS: report {report}")


if __name__ == "__main__":
    main()
