#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import glob
import json
import os
import re
import subprocess
import sys

BENCH = "tests/cases/reset_sim/opa_reset_tb.sv"
ICG_MODEL = "tests/cases/reset_sim/icg_model.sv"
SRAM_MODELS = "rtl/macros/*.sv"
BENCH_TOP = "opa_reset_tb"

# Kit cell models, read where the platform keeps them. dff.v repeats the
# flops of the SEQ file for Verilator and is left out.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Icarus elaborates the lane operand select of opa_mac.sv with a warning that
# the process wakes on every bit of the selected arrays. That only adds
# evaluations of combinational logic, so this one message is accepted.
ACCEPTED_SORRY = "sorry: constant selects in always_* processes are not fully supported"
# The kit's flop models carry timing paths that Icarus cannot read. Only
# delays are lost, and this simulation runs without them.
ACCEPTED_KIT_SORRY = "sorry: ifnone with an edge-sensitive path is not supported"


def fail(message):
    print(f"reset_sim: {message}", flush=True)
    print("reset_sim: FAIL", flush=True)
    sys.exit(1)


def rtl_files(root):
    with open("design.json") as handle:
        design = json.load(handle)
    files = [os.path.join(root, path) for path in design["files"]]
    files += sorted(glob.glob(os.path.join(root, SRAM_MODELS)))
    files.append(ICG_MODEL)
    return files


def module_ports(path):
    ports = {}
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.M | re.S):
        directions = []
        for direction, names in re.findall(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
            directions += [(direction, port.strip()) for port in names.split(",")]
        ports[name] = directions
    return ports


# The kit ships models of its RVT cells only. Each LVT and SLVT cell that a
# netlist uses gets a wrapper around its RVT twin, since the flavours share
# their function and pins.
def flavour_wrappers(netlists, model_dir, out):
    rvt_ports = {}
    for model in KIT_MODELS:
        rvt_ports.update(module_ports(os.path.join(model_dir, model)))
    used = set()
    for netlist in netlists:
        with open(netlist) as handle:
            used.update(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", handle.read(), re.M))
    lines = ["// Flavour wrappers around the kit's RVT models", ""]
    missing = []
    for cell in sorted(used):
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in rvt_ports:
            missing.append(cell)
            continue
        ports = rvt_ports[twin]
        names = [port for _, port in ports]
        lines.append(f"module {cell} ({', '.join(names)});")
        for direction, port in ports:
            lines.append(f"  {direction} {port};")
        lines.append(f"  {twin} u_cell ({', '.join(f'.{port}({port})' for port in names)});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no RVT model for {len(missing)} cells: {' '.join(missing[:10])}")
    path = os.path.join(out, "flavour_wrappers.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"reset_sim: {len(used)} LVT and SLVT cells wrapped around their RVT models", flush=True)
    return path


def gate_files(netlists, out):
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail(f"missing netlist {netlist}")
    models = [os.path.join(model_dir, model) for model in KIT_MODELS]
    for model in models:
        if not os.path.isfile(model):
            fail(f"missing cell model {model}")
    wrappers = flavour_wrappers(netlists, model_dir, out)
    return list(netlists) + sorted(glob.glob(SRAM_MODELS)) + models + [wrappers]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of opa_top in Icarus Verilog")
    parser.add_argument("--root", default=".", help="tree that holds the RTL of design.json (a patched copy for a fault)")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist in place of the RTL, repeated per level")
    parser.add_argument("--out", default="build/own_checks/reset_sim")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)

    # Collect the sources
    if args.netlist:
        print(f"reset_sim: gate level, netlists {' '.join(args.netlist)}", flush=True)
        sources = gate_files(args.netlist, args.out)
    else:
        print(f"reset_sim: RTL of design.json under {args.root}", flush=True)
        sources = rtl_files(args.root)
    sources.append(BENCH)
    for path in sources:
        if not os.path.isfile(path):
            fail(f"missing source {path}")

    # Compile
    image = os.path.join(args.out, "reset_tb.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", BENCH_TOP] + sources
    print(f"reset_sim: compiling {len(sources)} files", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        fail(f"iverilog took more than {args.timeout} s")
    messages = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write("\n".join(messages) + "\n")
    accepted = [line for line in messages if ACCEPTED_SORRY in line and "opa_mac.sv" in line]
    accepted += [line for line in messages if ACCEPTED_KIT_SORRY in line and "/platforms/asap7/verilog/" in line]
    other = [line for line in messages if line not in accepted and line.strip()]
    if accepted:
        sites = sorted({line.split(": ")[0] for line in accepted})
        print(f"reset_sim: {len(accepted)} accepted Icarus notes at {' '.join(sites)}", flush=True)
    if result.returncode != 0 or other:
        for line in other[:20]:
            print(f"  {line}", flush=True)
        fail(f"iverilog exit {result.returncode} with {len(other)} other messages")

    # Run
    log_path = os.path.join(args.out, "run.log")
    print(f"reset_sim: running {image}", flush=True)
    try:
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        fail(f"vvp took more than {args.timeout} s")
    lines = (result.stdout + result.stderr).splitlines()
    with open(log_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("reset_sim:"):
            print(line, flush=True)

    # Judge
    verdicts = [line for line in lines if line.startswith("reset_sim: RESULT ")]
    if result.returncode != 0:
        fail(f"vvp exit {result.returncode}, see {log_path}")
    if len(verdicts) != 1:
        fail(f"the testbench gave no verdict, see {log_path}")
    if verdicts[0] != "reset_sim: RESULT PASS":
        fail("a control output was unknown after reset")
    print("reset_sim: PASS", flush=True)


if __name__ == "__main__":
    main()
