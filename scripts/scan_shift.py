import argparse
import collections
import glob
import os
import random
import re
import subprocess
import sys

# The clock gates in every drive strength that the flow may use
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @* if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""
CLOCK_GATES = ("ICGx1_ASAP7_75t_L", "ICGx2_ASAP7_75t_L", "ICGx3_ASAP7_75t_L", "ICGx4_ASAP7_75t_L", "ICGx5_ASAP7_75t_L")

HELD_HIGH = {"rst_n", "ring_rst_n", "scan_en", "test_mode"}
CLOCKS = {"clk", "ring_clk"}


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    """Chain number to its length, from the stitching stage's list of flops."""
    if not os.path.isfile(path):
        fail(f"no chain list at {path}")
    lengths = collections.Counter()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit():
                fail(f"{path} line {number} is not 'CHAIN INDEX FLOP'")
            lengths[int(fields[0])] += 1
    if not lengths:
        fail(f"{path} lists no flop")
    return dict(sorted(lengths.items()))


def read_ports(netlist, top):
    """The top module's ports as (direction, width, name)."""
    if not os.path.isfile(netlist):
        fail(f"no netlist at {netlist}")
    with open(netlist) as file:
        text = file.read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{netlist} has no module {top}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    names = {name for _, _, name in ports}
    for needed in CLOCKS | HELD_HIGH | {"scan_in", "scan_out"}:
        if needed not in names:
            fail(f"module {top} has no port {needed}")
    return ports


def cell_models(work, flow_home):
    """Cell modules from the kit's typical LVT Liberty and the RVT twins of its combinational
    groups, which the top's hold stage swaps in, and the clock gates that read_liberty leaves out."""
    libraries = []
    for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
        found = sorted(glob.glob(f"{flow_home}/platforms/asap7/lib/NLDM/asap7sc7p5t_{group}_LVT_TT_nldm_2*.lib*"))
        if len(found) != 1:
            fail(f"expected one typical LVT Liberty file of group {group}, found {len(found)}")
        libraries += found
        if group != "SEQ":
            twin = found[0].replace("_LVT_", "_RVT_")
            if not os.path.isfile(twin):
                fail(f"no RVT twin {twin} of {found[0]}")
            libraries.append(twin)
    models = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    result = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not os.path.isfile(models):
        fail(f"yosys could not turn the Liberty files into models: {result.stderr.strip()[-400:]}")
    gate = os.path.join(work, "clock_gate.v")
    with open(gate, "w") as file:
        file.write("".join(CLOCK_GATE.format(name=name) for name in CLOCK_GATES))
    return [models, gate]


def testbench(path, top, ports, patterns, cycles):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]

    # DRIVERS
    for width, name in inputs:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        value = "1'b1" if name in HELD_HIGH else "'0"
        lines.append(f"  reg {vector}{name} = {value};")
    for width, name in outputs:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  wire {vector}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += ["", f"  {top} dut (", f"    {connections}", "  );", ""]

    # SHIFT
    # Both clocks share one 100 MHz waveform. Scan inputs change 2 ns after a
    # rising edge, and scan outputs are sampled 1 ns before the next one, after
    # the lockup latch has opened.
    lines.append("  always #5 clk = ~clk;")
    lines.append("  always @(clk) ring_clk = clk;")
    lines.append(f"  reg [{cycles - 1}:0] pattern [0:7];")
    lines.append(f"  reg [{cycles - 1}:0] seen [0:7];")
    lines.append("  integer cycle;")
    lines.append("  integer chain;")
    lines.append("  initial begin")
    for chain in range(8):
        bits = "".join(str(bit) for bit in reversed(patterns.get(chain, [0] * cycles)))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      @(posedge clk);",
        "      #2;",
        "      for (chain = 0; chain < 8; chain = chain + 1) scan_in[chain] = pattern[chain][cycle];",
        "      #7;",
        "      for (chain = 0; chain < 8; chain = chain + 1) seen[chain][cycle] = scan_out[chain];",
        "    end",
        "    for (chain = 0; chain < 8; chain = chain + 1) $display(\"CHAIN %0d %b\", chain, seen[chain]);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def judge(chain, length, pattern, seen):
    """None if the chain returns its pattern after LENGTH cycles, else the fault."""
    flipped = length % 2
    expected = [bit ^ flipped for bit in pattern[:len(pattern) - length]]
    returned = seen[length:]
    if "x" in returned or "z" in returned:
        return f"scan_out[{chain}] is unknown after {length} cycles"
    if [int(bit) for bit in returned] == expected:
        return None
    # Where the pattern does come back, for the message.
    for delay in range(len(pattern) - 32):
        tail = seen[delay:]
        if any(bit not in "01" for bit in tail):
            continue
        for polarity in (0, 1):
            if [int(bit) for bit in tail] == [bit ^ polarity for bit in pattern[:len(tail)]]:
                sense = "inverted" if polarity else "true"
                return f"returns its pattern {sense} after {delay} cycles, expected {'inverted' if flipped else 'true'} after {length}"
    first = next(index for index, (bit, want) in enumerate(zip(returned, expected)) if int(bit) != want)
    return f"differs from its pattern from cycle {length + first} on"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist in Icarus.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching stage's list of flops: CHAIN INDEX FLOP")
    parser.add_argument("--work", required=True, help="folder for the models, testbench and log")
    parser.add_argument("--top", default="oct_engine")
    parser.add_argument("--memories", nargs="*", default=None, help="Verilog of the SRAMs; default: the kit's")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    os.makedirs(args.work, exist_ok=True)
    lengths = read_chains(args.chains)
    if sorted(lengths) != list(range(8)):
        fail(f"chain list has chains {sorted(lengths)}, expected 0 to 7")
    ports = read_ports(args.netlist, args.top)
    memories = args.memories
    if memories is None:
        memories = [f"{flow_home}/platforms/asap7/verilog/fakeram7_256x32.sv",
                    f"{flow_home}/platforms/asap7/verilog/fakeram7_64x28.sv"]
    for path in memories:
        if not os.path.isfile(path):
            fail(f"no SRAM model at {path}")

    # PATTERNS
    cycles = max(lengths.values()) + 64
    draw = random.Random(args.seed)
    patterns = {chain: [draw.randint(0, 1) for _ in range(cycles)] for chain in lengths}

    # SIMULATION
    models = cell_models(args.work, flow_home)
    bench = os.path.join(args.work, "scan_shift_tb.v")
    testbench(bench, args.top, ports, patterns, cycles)
    program = os.path.join(args.work, "scan_shift.vvp")
    compiled = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb", *models, *memories, args.netlist, bench],
                              capture_output=True, text=True, timeout=900)
    if compiled.returncode != 0:
        fail(f"iverilog: {compiled.stderr.strip()[-800:]}")
    try:
        run = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        fail("the simulation ran past 30 minutes")
    with open(os.path.join(args.work, "scan_shift.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    seen = {}
    for chain, bits in re.findall(r"^CHAIN (\d+) ([01xzXZ]+)$", run.stdout, re.M):
        seen[int(chain)] = bits.lower()[::-1]
    if run.returncode != 0 or sorted(seen) != list(range(8)) or any(len(bits) != cycles for bits in seen.values()):
        fail(f"the simulation gave no complete result (exit {run.returncode}): {(run.stdout + run.stderr).strip()[-400:]}")

    # VERDICT
    faults = 0
    for chain, length in lengths.items():
        fault = judge(chain, length, patterns[chain], seen[chain])
        if fault:
            faults += 1
            print(f"FAIL chain {chain} ({length} flops): {fault}")
        else:
            print(f"PASS chain {chain} ({length} flops): {cycles - length} bits returned after {length} cycles")
    if faults:
        fail(f"{faults} of {len(lengths)} chains do not return their pattern")
    print(f"SCAN SHIFT PASS: {len(lengths)} chains of {args.netlist}")


if __name__ == "__main__":
    main()
