#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_sim import KIT_MODELS, module_ports  # noqa: E402

SRAM_MODELS = ["rtl/macros/fakeram7_64x256.sv", "rtl/macros/fakeram7_128x64.sv"]
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+_ASAP7_75t_(?:R|L|SL))\s+(\\\S+|\w+)\s*\(", re.M)
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", re.M)

# Icarus cannot read the kit's timing paths on edge-sensitive arcs; only
# delays are lost, and this simulation gives the flops a delay of its own.
ACCEPTED_KIT_SORRY = "sorry: ifnone with an edge-sensitive path is not supported"

# A flop's QN changes this long after its clock edge. Without it the kit's
# zero-delay models race a bit through a flop whose clock arrives a few
# buffers later than its neighbour's.
CLOCK_TO_Q_NS = 0.05
PERIOD_NS = 10.0
PATTERN_BITS = 256


def fail(message):
    print(f"scan_shift: {message}", flush=True)
    print("scan_shift: FAIL", flush=True)
    sys.exit(1)


def read(path):
    with open(path) as handle:
        return handle.read()


# Rename the kit's scan flops so that a wrapper of each netlist name can
# delay QN; other cells keep their kit names
def kit_models(model_dir, out):
    paths = []
    for model in KIT_MODELS:
        path = os.path.join(model_dir, model)
        if not os.path.isfile(path):
            fail(f"missing cell model {path}")
        if "_SEQ_" in model:
            text = re.sub(r"^(module\s+SDFH\w+_ASAP7_75t_R)\b", r"\1_kit", read(path), flags=re.M)
            path = os.path.join(out, "seq_scan_renamed.v")
            with open(path, "w") as handle:
                handle.write(text)
        paths.append(path)
    return paths


# Wrap each LVT and SLVT cell around its RVT twin, and each scan flop
# around the renamed kit flop with a delay on QN
def wrappers(netlist_text, model_dir, out):
    rvt_ports = {}
    for model in KIT_MODELS:
        rvt_ports.update(module_ports(os.path.join(model_dir, model)))
    used = sorted(set(CELL.findall(netlist_text)))
    lines = ["`timescale 1ns/1ps", ""]
    missing = []
    for cell in used:
        twin = re.sub(r"_(L|SL|R)$", "_R", cell)
        if twin not in rvt_ports:
            missing.append(cell)
            continue
        ports = rvt_ports[twin]
        names = [port for _, port in ports]
        if cell.startswith("SDFH"):
            lines.append(f"module {cell} ({', '.join(names)});")
            for direction, port in ports:
                lines.append(f"  {direction} {port};")
            lines.append("  wire qn_now;")
            lines.append(f"  {twin}_kit u_cell ({', '.join(f'.{p}({p})' if p != 'QN' else '.QN(qn_now)' for p in names)});")
            lines.append(f"  assign #{CLOCK_TO_Q_NS} QN = qn_now;")
            lines.append("endmodule")
            lines.append("")
        elif not cell.endswith("_R"):
            lines.append(f"module {cell} ({', '.join(names)});")
            for direction, port in ports:
                lines.append(f"  {direction} {port};")
            lines.append(f"  {twin} u_cell ({', '.join(f'.{p}({p})' for p in names)});")
            lines.append("endmodule")
            lines.append("")
    if missing:
        fail(f"no RVT model for {len(missing)} cells: {' '.join(missing[:10])}")
    path = os.path.join(out, "cell_wrappers.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


# Ports of the netlist's top module, with their widths
def top_ports(netlist_text, top):
    match = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", netlist_text, re.M | re.S)
    if not match:
        fail(f"module {top} not found in the netlist")
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def testbench(ports, top, pattern, cycles, out):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    inputs = {"core_clk", "scan_en", "scan_mode", "scan_in", "core_rst_n"}
    for direction, width, name in ports:
        if direction == "input" and name not in inputs:
            lines.append(f"  logic {width} {name} = '0;")
        else:
            lines.append(f"  logic {width} {name};")
    lines.append(f"  logic [{len(pattern) - 1}:0] pattern = {len(pattern)}'b{''.join(str(bit) for bit in reversed(pattern))};")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    half = PERIOD_NS / 2
    lines += [
        "  initial begin",
        "    core_clk = 1'b0;",
        "    core_rst_n = 1'b1;",
        "    scan_en = 1'b1;",
        "    scan_mode = 1'b1;",
        "    scan_in = 1'b0;",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"      scan_in = cycle <= {len(pattern)} ? pattern[cycle - 1] : 1'b0;",
        f"      #{half} core_clk = 1'b1;",
        f"      #{half} core_clk = 1'b0;",
        '      $display("scan_out %0d %b", cycle, scan_out);',
        "    end",
        '    $display("scan_shift_tb done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path = os.path.join(out, "scan_shift_tb.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Find the latency and polarity at which the pattern leaves scan_out
def observed_shift(samples, pattern):
    for latency in range(1, len(samples) - len(pattern) + 2):
        window = [samples.get(latency + index) for index in range(len(pattern))]
        if any(value not in ("0", "1") for value in window):
            continue
        bits = [int(value) for value in window]
        if bits == pattern:
            return latency, 0
        if bits == [1 - bit for bit in pattern]:
            return latency, 1
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through the slice's scan chain in Icarus Verilog")
    parser.add_argument("--netlist", default="build/opa_slice/final.v")
    parser.add_argument("--top", default="opa_slice")
    parser.add_argument("--out", default="build/own_checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Count the chain from the netlist
    if not os.path.isfile(args.netlist):
        fail(f"missing netlist {args.netlist}")
    text = read(args.netlist)
    flops = SCAN_FLOP.findall(text)
    if not flops:
        fail("no scan flop in the netlist")
    length = len(flops)
    inverted = length % 2
    print(f"scan_shift: {args.netlist}, {length} scan flops, so a bit should leave scan_out {length} edges after it "
          f"enters, {'inverted' if inverted else 'not inverted'}", flush=True)

    # Write models and bench
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    sources = [args.netlist] + SRAM_MODELS + kit_models(model_dir, args.out) + [wrappers(text, model_dir, args.out)]
    for path in SRAM_MODELS:
        if not os.path.isfile(path):
            fail(f"missing SRAM model {path}")
    generator = random.Random(args.seed)
    pattern = [generator.randint(0, 1) for _ in range(PATTERN_BITS)]
    cycles = length + PATTERN_BITS + 16
    sources.append(testbench(top_ports(text, args.top), args.top, pattern, cycles, args.out))

    # Compile
    image = os.path.join(args.out, "scan_shift.vvp")
    print(f"scan_shift: compiling {len(sources)} files", flush=True)
    try:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources,
                                capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        fail(f"iverilog took more than {args.timeout} s")
    messages = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    other = [line for line in messages if ACCEPTED_KIT_SORRY not in line]
    if result.returncode != 0 or other:
        for line in other[:20]:
            print(f"  {line}", flush=True)
        fail(f"iverilog exit {result.returncode} with {len(other)} messages")

    # Shift
    print(f"scan_shift: shifting {PATTERN_BITS} random bits through {cycles} cycles with scan_en and scan_mode at 1", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        fail(f"vvp took more than {args.timeout} s")
    lines = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(args.out, "run.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if result.returncode != 0 or "scan_shift_tb done" not in lines:
        fail(f"vvp exit {result.returncode} without finishing, see {args.out}/run.log")
    samples = {}
    for line in lines:
        match = re.match(r"scan_out (\d+) (\S)", line)
        if match:
            samples[int(match.group(1))] = match.group(2)

    # Judge
    found = observed_shift(samples, pattern)
    if found is None:
        unknown = sum(1 for value in samples.values() if value not in ("0", "1"))
        fail(f"broken chain: the pattern never left scan_out ({unknown} of {len(samples)} samples unknown)")
    latency, polarity = found
    print(f"scan_shift: the pattern left scan_out after {latency} edges, {'inverted' if polarity else 'not inverted'}", flush=True)
    if latency != length:
        fail(f"chain length {latency} against {length} scan flops")
    if polarity != inverted:
        fail(f"the chain {'inverts' if polarity else 'does not invert'} where {length} flops with QN should "
             f"{'invert' if inverted else 'not invert'}")
    print("scan_shift: PASS", flush=True)


if __name__ == "__main__":
    main()
