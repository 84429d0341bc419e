#!/usr/bin/env python3
# Top scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys

# Kit models of the combinational cells, RVT only; the flops and the clock
# gate get the models below instead.
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

# Sequential models with a unit clock-to-output delay. Without it, a flop one
# buffer deeper in the clock tree would take its neighbour's new bit in the
# same time step, and a zero-delay shift would drop bits.
SEQUENTIAL = {
    r"SDFHx\d": ("(QN, D, SE, SI, CLK)", "output reg QN; input D, SE, SI, CLK;",
                 "always @(posedge CLK) QN <= #1 ~(SE ? SI : D);"),
    r"DFFHQNx\d": ("(QN, D, CLK)", "output reg QN; input D, CLK;",
                   "always @(posedge CLK) QN <= #1 ~D;"),
    r"DFFASRHQNx\d": ("(QN, D, RESETN, SETN, CLK)", "output reg QN; input D, RESETN, SETN, CLK;",
                      "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                      "    if (!RESETN) QN <= #1 1'b1; else if (!SETN) QN <= #1 1'b0; else QN <= #1 ~D;"),
    r"ICGx\d": ("(GCLK, ENA, SE, CLK)", "output GCLK; input ENA, SE, CLK; reg enable;",
                "always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;"),
}

# Cells without signal pins
PHYSICAL = r"(TAPCELL|FILLER|DECAP)\w*"

BENCH = """
module scan_shift_tb;
  reg core_clk = 0;
  reg hclk = 0;
  reg [9:0] scan_in = 0;
  wire [9:0] scan_out;
  integer errors = 0;
  integer checked = 0;
  integer cycle;
  integer chain;
  reg [0:{total}-1] pattern [8:9];
  integer length [8:9];

  opa_top dut (
    .core_clk(core_clk), .hclk(hclk), .core_rst_n(1'b1), .hresetn(1'b1),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .cmd_valid(1'b0), .cmd_data(32'b0), .rx_in_valid(1'b0), .rx_in_data(256'b0),
    .ahb_hsel(1'b0), .ahb_haddr(32'b0), .ahb_htrans(2'b0), .ahb_hwrite(1'b0),
    .ahb_hsize(3'b0), .ahb_hwdata(32'b0), .ahb_hready(1'b1)
  );

  initial begin
    length[8] = {length_8};
    length[9] = {length_9};
    pattern[8] = {total}'b{pattern_8};
    pattern[9] = {total}'b{pattern_9};
    $display("scan_shift: shifting %0d bits through chain 8 (%0d flops) and chain 9 (%0d flops)", {total}, length[8], length[9]);
    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin
      scan_in[8] = pattern[8][cycle];
      scan_in[9] = pattern[9][cycle];
      #5 core_clk = 1; hclk = 1;
      #5 core_clk = 0; hclk = 0;
      for (chain = 8; chain <= 9; chain = chain + 1) begin
        if (cycle >= length[chain] - 1) begin
          checked = checked + 1;
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain] + 1] ^ length[chain][0])) begin
            errors = errors + 1;
            if (errors <= 10)
              $display("scan_shift: chain %0d, cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                pattern[chain][cycle - length[chain] + 1] ^ length[chain][0]);
          end
        end
      end
      if (cycle % 256 == 255)
        $display("scan_shift: %0d cycles shifted, %0d bits compared, %0d wrong", cycle + 1, checked, errors);
    end
    $display("scan_shift: %0d bits compared, %0d wrong", checked, errors);
    if (errors == 0 && checked > 0)
      $display("scan_shift: RESULT PASS");
    else
      $display("scan_shift: RESULT FAIL");
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"scan_shift: {message}", flush=True)
    print("scan_shift: FAIL", flush=True)
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            elif line.strip() and current is not None:
                chains[current]["flops"].append(line.strip())
    for index in (8, 9):
        if index not in chains:
            fail(f"{path} lists no chain {index}")
        if len(chains[index]["flops"]) != chains[index]["length"]:
            fail(f"chain {index} lists {len(chains[index]['flops'])} flops for a length of {chains[index]['length']}")
    return chains


# The slices' own chains are simulated at the slice; here they are empty shells.
def slice_stub(liberty, out):
    with open(liberty) as handle:
        text = handle.read()
    ports = {}
    for name, direction in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)', text):
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        width = ports.get(base, (direction, -1))[1]
        ports[base] = (direction, max(width, bit if bit is not None else -1))
    if not ports:
        fail(f"no pins in {liberty}")
    lines = [f"module opa_slice ({', '.join(sorted(ports))});"]
    for base, (direction, high) in sorted(ports.items()):
        size = f" [{high}:0]" if high >= 0 else ""
        lines.append(f"  {direction}{size} {base};")
    lines.append("endmodule")
    path = os.path.join(out, "opa_slice_stub.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# Read the ports and their directions from the kit's models
def kit_ports(model_dir):
    ports = {}
    for model in KIT_MODELS:
        path = os.path.join(model_dir, model)
        if not os.path.isfile(path):
            fail(f"missing cell model {path}")
        with open(path) as handle:
            text = handle.read()
        for name, names, body in re.findall(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            directions = {}
            for direction, group in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for port in group.split(","):
                    directions[port.strip()] = direction
            ports[name] = [(directions[port.strip()], port.strip()) for port in names.split(",")]
    return ports


# Model each cell that the netlist uses: LVT and SLVT cells wrap their RVT
# twin, which shares function and pins
def cell_models(netlist_text, model_dir, out):
    kit = kit_ports(model_dir)
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist_text, re.M)))
    lines = []
    missing = []
    sequential = 0
    for cell in used:
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
        if re.fullmatch(PHYSICAL, base):
            lines += [f"module {cell} ();", "endmodule", ""]
            continue
        model = next((SEQUENTIAL[key] for key in SEQUENTIAL if re.fullmatch(key, base)), None)
        if model is not None:
            ports, declarations, body = model
            lines += [f"module {cell} {ports};", f"  {declarations}", f"  {body}", "endmodule", ""]
            sequential += 1
            continue
        twin = re.sub(r"_(L|SL)$", "_R", cell)
        if twin not in kit:
            missing.append(cell)
            continue
        if twin == cell:
            continue
        names = [name for _, name in kit[twin]]
        lines.append(f"module {cell} ({', '.join(names)});")
        lines += [f"  {direction} {name};" for direction, name in kit[twin]]
        lines.append(f"  {twin} u_cell ({', '.join(f'.{name}({name})' for name in names)});")
        lines += ["endmodule", ""]
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    path = os.path.join(out, "cell_models.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_shift: {len(used)} cell types, {sequential} of them sequential", flush=True)
    return path


# Tie one flop's scan input low, which cuts its chain there
def break_chain(text, instance):
    escaped = re.escape(instance.replace("\\", ""))
    pattern = re.compile(r"(\\?" + escaped + r"\s*\((?:(?!\);).)*?\.SI\()([^)]*)(\))", re.S)
    result, count = pattern.subn(lambda m: m.group(1) + "1'b0" + m.group(3), text, count=1)
    if count != 1:
        fail(f"found no scan input of {instance} to break")
    return result


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the top's own scan chains in Icarus")
    parser.add_argument("--netlist", default="build/opa_top/final.v")
    parser.add_argument("--chains", default="build/opa_top/reports/scan_chains.txt")
    parser.add_argument("--slice-lib", default="build/opa_slice/views/opa_slice_typical.lib")
    parser.add_argument("--break-chain", type=int, choices=[8, 9], help="tie a scan input low in the middle of this chain")
    parser.add_argument("--out", default="build/own_checks/scan_shift_top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (args.netlist, args.chains, args.slice_lib):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    print(f"scan_shift: netlist {args.netlist}, chains {args.chains}", flush=True)

    # Read the chains and check them against the netlist's scan flops
    chains = read_chains(args.chains)
    with open(args.netlist) as handle:
        netlist_text = handle.read()
    scan_flops = len(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s", netlist_text, re.M))
    listed = chains[8]["length"] + chains[9]["length"]
    for index in (8, 9):
        print(f"scan_shift: chain {index} on {chains[index]['clock']}, {chains[index]['length']} flops", flush=True)
    if scan_flops != listed:
        fail(f"the netlist holds {scan_flops} scan flops, the chains {listed}")

    # Plant the fault
    if args.break_chain is not None:
        flops = chains[args.break_chain]["flops"]
        victim = flops[len(flops) // 2]
        netlist_text = break_chain(netlist_text, victim)
        print(f"scan_shift: chain {args.break_chain} broken at {victim}", flush=True)
    netlist = os.path.join(args.out, "opa_top.v")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)

    # Write the models and the bench
    model_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    models = cell_models(netlist_text, model_dir, args.out)
    stub = slice_stub(args.slice_lib, args.out)
    generator = random.Random(args.seed)
    total = max(chains[8]["length"], chains[9]["length"]) + 256
    values = {
        "total": total,
        "length_8": chains[8]["length"],
        "length_9": chains[9]["length"],
        "pattern_8": "".join(generator.choice("01") for _ in range(total)),
        "pattern_9": "".join(generator.choice("01") for _ in range(total)),
    }
    bench = os.path.join(args.out, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(**values))

    # Compile and run
    image = os.path.join(args.out, "scan_shift.vvp")
    sources = [netlist, models, stub, bench] + [os.path.join(model_dir, model) for model in KIT_MODELS]
    print(f"scan_shift: compiling {len(sources)} files", flush=True)
    try:
        result = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb"] + sources,
                                capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("iverilog is not installed")
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[:3000], flush=True)
        fail(f"iverilog exit {result.returncode}")
    print(f"scan_shift: running {total} shift cycles", flush=True)
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    lines = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(args.out, "run.log"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    if result.returncode != 0 or "scan_shift: RESULT PASS" not in lines:
        fail("a chain did not shift its pattern through")
    print("scan_shift: PASS", flush=True)


if __name__ == "__main__":
    main()
