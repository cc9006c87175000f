#!/usr/bin/env python3
"""Scan shift flush of a stitched netlist in Icarus."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SHIFT_PERIOD_NS = 10
KIT_FLAVORS = ("L", "SL")
TIED_HIGH = {"rst_n": 1, "host_rst_n": 1, "test_mode": 1, "scan_en": 1}
CLOCKS = ("clk", "host_clk")


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    sys.exit(1)


def read_order(path):
    """Chains from the order file, as {chain: [(instance, master), ...]} in shift order."""
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("chain\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}:{number} can't be read: {line!r}")
        chain, clock, position, instance, master = fields
        rows.setdefault(int(chain), []).append((int(position), instance, master, clock))
    chains = {}
    for chain, members in sorted(rows.items()):
        members.sort()
        positions = [member[0] for member in members]
        if positions != list(range(len(members))):
            fail(f"chain {chain} in {path} skips or repeats positions")
        # The stitch stage writes database names, which escape brackets
        chains[chain] = [(instance.replace("\\", ""), master) for _, instance, master, _ in members]
    return chains


def read_netlist(path, top):
    """Ports {name: (direction, width)} and instances {name: master} of the top module."""
    text = path.read_text()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{path} has no module {top}")
    body = match.group(1)
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        instances[name.replace("\\", "")] = master
    if not ports or not instances:
        fail(f"read {len(ports)} ports and {len(instances)} instances from {path}")
    return ports, instances


def kit_models(kit, out):
    """Run-time copies of the kit's cell models for each flavor, with a flop delay."""
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    if len(sources) < 6 or not all(source.is_file() for source in sources):
        fail(f"the kit's cell models are not all in {kit}")
    # Give flop and latch outputs 10 ps, so that a zero-delay clock tree
    # can't let a bit race through two flops on one edge.
    delayed = re.compile(r"^(\s*)buf \((QN?), (int_fwire_\w+)\);", re.M)
    copies = []
    modules = set()
    for source in sources:
        text = delayed.sub(r"\1buf #0.01 (\2, \3);", source.read_text())
        for flavor in KIT_FLAVORS:
            copy = out / f"{source.stem}_{flavor}.v"
            renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            copy.write_text(renamed)
            copies.append(copy)
            modules.update(re.findall(r"^module\s+(\w+)", renamed, re.M))
    return copies, modules


def write_bench(path, top, ports, chains):
    """A bench that shifts a pseudo-random stream into every chain and checks each scan_out."""
    width = ports["scan_in"][1]
    cycles = max(len(members) for members in chains.values()) + 64
    lines = [
        "// Scan flush bench, written by scripts/scan_flush.py",
        "`timescale 1ns/1ps",
        "module scan_flush_tb;",
        f"    localparam int CHAINS = {width};",
        f"    localparam int CYCLES = {cycles};",
        "    reg shift_clk = 1'b0;",
        f"    reg [{width - 1}:0] scan_in = '0;",
        f"    wire [{width - 1}:0] scan_out;",
        "    int length [CHAINS];",
        "    bit invert [CHAINS];",
        "    bit [CYCLES-1:0] sent [CHAINS];",
        "    bit [15:0] lfsr [CHAINS];",
        "    int compared [CHAINS];",
        "    int wrong [CHAINS];",
        "    int unknown [CHAINS];",
        "    int first_wrong [CHAINS];",
        f"    always #({SHIFT_PERIOD_NS / 2}) shift_clk = ~shift_clk;",
    ]
    connections = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f".{name}(shift_clk)")
        elif name in TIED_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'b0)")
    lines.append(f"    {top} dut (\n        " + ",\n        ".join(connections) + "\n    );")
    lines.append("    initial begin")
    for chain, members in sorted(chains.items()):
        lines.append(f"        length[{chain}] = {len(members)}; invert[{chain}] = {len(members) % 2};")
    lines += [
        "        for (int k = 0; k < CHAINS; k++) begin",
        "            lfsr[k] = 16'hace1 ^ (16'h1d3 * (k + 1));",
        "            compared[k] = 0; wrong[k] = 0; unknown[k] = 0; first_wrong[k] = -1;",
        "        end",
        "        $display(\"scan_flush: shifting %0d cycles at %0d ns\", CYCLES, " + str(SHIFT_PERIOD_NS) + ");",
        "        for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "            // Drive this cycle's bits while the clock is low",
        "            for (int k = 0; k < CHAINS; k++) begin",
        "                sent[k][cycle] = lfsr[k][0];",
        "                scan_in[k] = lfsr[k][0];",
        "                lfsr[k] = {lfsr[k][0] ^ lfsr[k][2] ^ lfsr[k][3] ^ lfsr[k][5], lfsr[k][15:1]};",
        "            end",
        "            @(posedge shift_clk);",
        "            @(negedge shift_clk);",
        "            // After edge cycle + 1, a chain of n flops shows the bit sent n - 1 cycles before",
        "            for (int k = 0; k < CHAINS; k++) begin",
        "                if (length[k] > 0 && cycle + 1 >= length[k]) begin",
        "                    compared[k]++;",
        "                    if ($isunknown(scan_out[k])) begin",
        "                        unknown[k]++;",
        "                    end",
        "                    if (scan_out[k] !== (sent[k][cycle + 1 - length[k]] ^ invert[k])) begin",
        "                        wrong[k]++;",
        "                        if (first_wrong[k] < 0) first_wrong[k] = cycle + 1;",
        "                    end",
        "                end",
        "            end",
        "            if (cycle % 500 == 499) begin",
        "                $display(\"scan_flush: %0d cycles shifted\", cycle + 1);",
        "                $fflush;",
        "            end",
        "        end",
        "        for (int k = 0; k < CHAINS; k++) begin",
        "            $display(\"scan_flush: chain %0d length %0d inverted %0d compared %0d wrong %0d unknown %0d first_wrong %0d\",",
        "                     k, length[k], invert[k], compared[k], wrong[k], unknown[k], first_wrong[k]);",
        "        end",
        "        $display(\"scan_flush: done\");",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="scan-stitched Verilog netlist")
    parser.add_argument("order", type=Path, help="chain order file of the stitch stage")
    parser.add_argument("--out", type=Path, default=Path("build/checks/scan_flush"))
    parser.add_argument("--top", default="symi_de")
    parser.add_argument("--models", type=Path, default=Path("models"), help="macro simulation models")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    # Check tools and inputs
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            fail(f"no {tool} on the path")
    for path in (args.netlist, args.order):
        if not path.is_file():
            fail(f"no file {path}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit's cell models can't be found")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the chains and the netlist
    chains = read_order(args.order)
    ports, instances = read_netlist(args.netlist, args.top)
    print(f"scan_flush: {args.netlist}, {len(instances)} instances; {args.order}, {len(chains)} chains")
    for name in ("scan_in", "scan_out", *TIED_HIGH, *CLOCKS):
        if name not in ports:
            fail(f"{args.netlist} has no port {name}")
    width = ports["scan_in"][1]
    if sorted(chains) != list(range(width)):
        fail(f"the order file gives chains {sorted(chains)}, the netlist has {width} scan inputs")

    # Require every chain element to be a flop with only QN, which inverts the bit
    for chain, members in chains.items():
        for instance, master in members:
            if instance not in instances:
                fail(f"chain {chain}: {instance} is not in {args.netlist}")
            if not re.match(r"SDF[HL]x\d+_ASAP7_75t_S?L$", instances[instance]):
                fail(f"chain {chain}: {instance} is a {instances[instance]}, not a scan flop with QN")
        print(f"  chain {chain:2d}: {len(members):5d} flops, stream {'inverted' if len(members) % 2 else 'upright'}")

    # Find scan flops that no chain or more than one chain holds
    chained = [instance for members in chains.values() for instance, _ in members]
    scan_flops = {name for name, master in instances.items() if re.match(r"SDF[HL]x", master)}
    unchained = sorted(scan_flops - set(chained))
    repeated = len(chained) - len(set(chained))
    print(f"scan_flush: {len(scan_flops)} scan flops in the netlist, {len(unchained)} on no chain, "
          f"{repeated} on a chain twice")

    # Gather the kit's cell models, then the macros'
    kit_dir = args.out / "kit"
    kit_dir.mkdir(exist_ok=True)
    copies, modules = kit_models(kit, kit_dir)
    macro_models = []
    for master in sorted(set(instances.values()) - modules):
        model = args.models / f"{master}.sv"
        if not model.is_file():
            fail(f"no model for {master}, neither in the kit nor at {model}")
        macro_models.append(model)
    print(f"scan_flush: {len(copies)} kit model files, {len(macro_models)} macro models")

    # Build the bench
    bench = args.out / "scan_flush_tb.sv"
    cycles = write_bench(bench, args.top, ports, chains)
    program = args.out / "scan_flush.vvp"
    command = ["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(program),
               str(bench), *map(str, copies), *map(str, macro_models), str(args.netlist)]
    print(f"scan_flush: compiling {len(chains)} chains, {cycles} shift cycles")
    start = time.time()
    compiled = subprocess.run(command, capture_output=True, text=True)
    (args.out / "compile.log").write_text(" ".join(command) + "\n" + compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        errors = [line for line in compiled.stderr.splitlines() if "error" in line]
        fail(f"iverilog stopped with {compiled.returncode}: {errors[:5]}")
    print(f"scan_flush: compiled in {time.time() - start:.0f} s")

    # Shift
    start = time.time()
    log = args.out / "sim.log"
    with log.open("w") as channel:
        try:
            process = subprocess.Popen(["vvp", "-n", str(program)], stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
            lines = []
            for line in process.stdout:
                channel.write(line)
                lines.append(line.rstrip())
                if line.startswith("scan_flush: ") and "chain" not in line:
                    print(line.rstrip(), flush=True)
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"the simulation took over {args.timeout} s")
    print(f"scan_flush: simulated in {time.time() - start:.0f} s")
    if status != 0 or "scan_flush: done" not in lines:
        fail(f"vvp stopped with {status} before the end, log in {log}")

    # Judge every chain
    pattern = re.compile(r"scan_flush: chain (\d+) length (\d+) inverted (\d) compared (\d+) "
                         r"wrong (\d+) unknown (\d+) first_wrong (-?\d+)$")
    results = {}
    for line in lines:
        match = pattern.match(line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if sorted(results) != sorted(chains):
        fail(f"the log reports chains {sorted(results)}, expected {sorted(chains)}")
    broken = 0
    for chain, (length, inverted, compared, wrong, unknown, first_wrong) in sorted(results.items()):
        verdict = "ok" if wrong == 0 and compared >= 64 else "BROKEN"
        if verdict != "ok":
            broken += 1
        detail = f", first at cycle {first_wrong}, {unknown} unknown" if wrong else ""
        print(f"  chain {chain:2d}: {length:5d} flops, {compared} bits compared, {wrong} wrong{detail}  {verdict}")
    flops = sum(len(members) for members in chains.values())
    if broken:
        fail(f"{broken} of {len(chains)} chains do not shift as the order file says ({flops} flops)")
    if unchained or repeated:
        fail(f"{len(unchained)} scan flops are on no chain (for example {unchained[:3]}), {repeated} repeat")
    print(f"scan_flush: PASS {len(chains)} of {len(chains)} chains flushed, {flops} flops")


if __name__ == "__main__":
    main()
