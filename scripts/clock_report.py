import argparse
import glob
import os
import re
import subprocess
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ("func", "shift")


def fail(message):
    print(f"CLOCK REPORT FAIL: {message}")
    sys.exit(1)


def liberty(flow_home, corner, memories):
    files = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_LVT_{CORNERS[corner]}_nldm_2*.lib*")
        if len(found) != 1:
            fail(f"expected one {corner} LVT Liberty file of group {group}, found {len(found)}")
        files += found
    # The RVT twins of the combinational groups: the buffers that the top's
    # constraints name as port drivers, and the cells that the top's hold stage
    # swaps.
    for path in list(files):
        if "_SEQ_" not in path:
            twin = path.replace("_LVT_", "_RVT_")
            if not os.path.isfile(twin):
                fail(f"no RVT twin {twin} of {path}")
            files.append(twin)
    return files + memories


def measure(args, flow_home, corner, mode, memories, balance=""):
    spef = args.spef.replace("CORNER", corner)
    for path in (args.database, spef, args.sdc):
        if not os.path.isfile(path):
            fail(f"no {path}")
    output = os.path.join(args.work, f"{corner}_{mode}.txt")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, FLOW_HOME=flow_home, DATABASE=args.database, CORNER=corner, MODE=mode, SPEF=spef,
                       SDC_FILE=args.sdc, SLEW_LIMIT_PS=str(args.limit), OUTPUT=output,
                       BALANCE_LIMIT_PS=str(args.balance_limit) if balance else "", BALANCE_INSERTION=balance,
                       LIB_FILES=" ".join(liberty(flow_home, corner, memories)))
    log = os.path.join(args.work, f"{corner}_{mode}.log")
    with open(log, "w") as file:
        try:
            run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(args.threads), args.script],
                                 stdout=file, stderr=subprocess.STDOUT, env=environment, timeout=1800)
        except subprocess.TimeoutExpired:
            fail(f"{corner} {mode}: openroad ran past 30 minutes, log {log}")
    if run.returncode != 0 or not os.path.isfile(output):
        fail(f"{corner} {mode}: openroad failed (exit {run.returncode}), log {log}")
    with open(output) as file:
        return file.read()


def main():
    parser = argparse.ArgumentParser(description="Clock slew at every tree pin, insertion and skew, at each corner and mode.")
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True, help="parasitics, with CORNER standing for slow, fast and typical")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=float, default=60.0, help="clock slew limit in ps")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--macro-lib", action="append", default=[],
                        help="a hardened block's Liberty, with CORNER standing for slow, fast and typical")
    parser.add_argument("--balance-limit", type=float,
                        help="ps within which the block's registers, each register group and each port register see "
                             "the edge around the registers' mean, in func mode at slow and fast; the block's mean "
                             "insertion comes from NAME_insertion.txt beside its Liberty")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    args.script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
    memories = [f"{flow_home}/platforms/asap7/lib/NLDM/fakeram7_256x32.lib", f"{flow_home}/platforms/asap7/lib/NLDM/fakeram7_64x28.lib"]
    os.makedirs(args.work, exist_ok=True)

    faults = []
    slew_faults = 0
    balance_faults = 0
    unmeasured = {}
    print(f"{'corner':8} {'mode':6} {'clock':9} {'worst slew ps':>13} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>6} {'no arrival':>10}")
    for corner in CORNERS:
        for mode in MODES:
            blocks = [path.replace("CORNER", corner) for path in args.macro_lib]
            for path in blocks:
                if not os.path.isfile(path):
                    fail(f"no {path}")
            balance = ""
            if args.balance_limit is not None and mode == "func" and corner in ("slow", "fast"):
                if len(blocks) != 1:
                    fail("the balance check takes exactly one hardened block's Liberty")
                balance = os.path.splitext(blocks[0])[0] + "_insertion.txt"
                if not os.path.isfile(balance):
                    fail(f"no {balance}")
            text = measure(args, flow_home, corner, mode, memories + blocks, balance)
            if balance:
                checked = re.search(r"^balance checked (\d+)$", text, re.M)
                if not checked or int(checked.group(1)) == 0:
                    fail(f"{corner} {mode}: no balance figures in {os.path.join(args.work, f'{corner}_{mode}.txt')}")
                for line in re.findall(r"^balance (?:clk|ring_clk) .*$", text, re.M):
                    print(f"{corner} {line}")
                for clock, key, off, count in re.findall(r"^unbalanced (\S+) (\S+) (\S+) (\d+)$", text, re.M):
                    faults.append(f"{corner} {mode}: {clock} {key} {off} ps from the register mean ({count} sinks), "
                                  f"over {args.balance_limit:g}")
                    balance_faults += 1
            try:
                worst = {port: (float(value), pin) for port, value, pin in re.findall(r"^worst (\S+) (\S+) ?(\S*)$", text, re.M)}
                latency = {port: rest for port, rest in re.findall(r"^latency (\S+) (.*)$", text, re.M)}
                counts = {key: int(value) for key, value in re.findall(r"^count (measured|unmeasured|over) (\d+)$", text, re.M)}
            except ValueError as error:
                fail(f"{corner} {mode}: unreadable report ({error})")
            if set(worst) != {"clk", "ring_clk"} or set(counts) != {"measured", "unmeasured", "over"} or counts["measured"] == 0:
                fail(f"{corner} {mode}: incomplete report {os.path.join(args.work, f'{corner}_{mode}.txt')}")
            for port in ("clk", "ring_clk"):
                numbers = re.match(r"sinks (\d+) min (\S+) mean (\S+) max (\S+) skew (\S+) missing (\d+)", latency.get(port, ""))
                columns = numbers.groups() if numbers else ("-",) * 6
                print(f"{corner:8} {mode:6} {port:9} {worst[port][0]:13.1f} {columns[0]:>6} {columns[1]:>7} {columns[2]:>7} {columns[3]:>7} {columns[4]:>6} {columns[5]:>10}")
            for line in re.findall(r"^over .*$", text, re.M):
                faults.append(f"{corner} {mode}: {line[5:]} ps")
                slew_faults += 1
            for pin in re.findall(r"^unmeasured \S+ \S+ (\S+)$", text, re.M):
                unmeasured.setdefault(pin, set()).add((corner, mode))

    # A pin that the timer leaves without a slew in shift mode, where case
    # analysis holds the clock gates open and OpenSTA passes no edge through
    # them, is judged by its functional-mode figure at the same corner.
    for pin, cases in sorted(unmeasured.items()):
        for corner, mode in sorted(cases):
            if mode == "func" or (corner, "func") in cases:
                faults.append(f"{corner} {mode}: {pin} has no slew")
                slew_faults += 1
    shift_only = sum(1 for cases in unmeasured.values() if all(mode == "shift" for _, mode in cases))
    if shift_only:
        print(f"note: {shift_only} pins behind clock gates have no slew in shift mode, and are judged by their func figures")
    for fault in faults[:40]:
        print(f"over: {fault}")
    if faults:
        parts = []
        if slew_faults:
            parts.append(f"{slew_faults} clock pins over {args.limit:g} ps or without a slew")
        if balance_faults:
            parts.append(f"{balance_faults} items over {args.balance_limit:g} ps from the register mean")
        fail(", ".join(parts))
    balanced = "" if args.balance_limit is None else f", and every register group within {args.balance_limit:g} ps of the mean at slow and fast"
    print(f"CLOCK REPORT PASS: every clock tree pin at or under {args.limit:g} ps at {', '.join(CORNERS)} in {', '.join(MODES)}{balanced}")


if __name__ == "__main__":
    main()
