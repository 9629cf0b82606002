#!/usr/bin/env python3
"""Scan shift simulation of a gate-level netlist against its chain list.

    scripts/scan_shift_sim.py NETLIST CHAINS [--work DIR]

scan_en is held at 1 and clk_core runs at the shift period. Every chain gets its
own stream at scan_in: a pseudo-random part one chain long plus SNAPSHOTS bits,
alternating bits, a walking one, then zeros to flush. Each scan_out must give
the stream back exactly the chain's length later, with the inversion of its last
flop. Once a chain is full, the QN of every listed flop is compared with the
stream bit of its position on SNAPSHOTS edges in a row. These windows differ for
every flop, so a swapped or misplaced instance in the list is caught too.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
CHAIN_COUNT = 8
SHIFT_PERIOD_NS = 10
CLOCK_TO_Q_NS = 0.02
SIM_TIMEOUT_S = 1800
SNAPSHOTS = 20
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"FAIL scan_shift_sim: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "inverted"]:
            fail(f"{path}: header is {header}, not chain, position, instance, inverted")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
                fail(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain, position, instance, inverted = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
            chains.setdefault(chain, []).append((position, instance, inverted))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    for chain, flops in chains.items():
        flops.sort()
        if [position for position, _, _ in flops] != list(range(len(flops))):
            fail(f"{path}: positions of chain {chain} are not 0 to {len(flops) - 1}")
    return {chain: [(instance, inverted) for _, instance, inverted in flops] for chain, flops in chains.items()}


def read_netlist(path):
    text = Path(path).read_text()
    top = re.search(r"^\s*module\s+kittiwake_trq\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not top:
        fail(f"{path}: no module kittiwake_trq")
    body = top.group(1)
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M):
        ports.append((direction, width.strip(), name))
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if master not in KEYWORDS:
            instances.append((master, name[1:] if name.startswith("\\") else name))
    if not ports or not instances:
        fail(f"{path}: no ports or no instances read in kittiwake_trq")
    return ports, instances


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def make_cell_models(masters, work):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    flavours = sorted({match.group(1) for match in (re.search(r"_ASAP7_75t_(\w+)$", master) for master in masters) if match})
    liberty = []
    for flavour in flavours:
        if flavour not in FLAVOURS:
            fail(f"no Liberty flavour for cells ending in _{flavour}")
        for group in LIBERTY_GROUPS:
            found = sorted(platform.glob(f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_*.lib*"))
            if not found:
                fail(f"no {group} {FLAVOURS[flavour]} TT Liberty in {platform}")
            liberty.append(str(found[0]))

    # functional models from the kit's Liberty; yosys leaves out cells without a function
    raw = work / "liberty_cells.v"
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty)}; write_verilog -noattr {raw}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not raw.exists():
        fail(f"yosys could not read the Liberty: {result.stderr.strip()[-400:]}")
    text = raw.read_text()

    # Flop outputs get a small clock-to-output delay. The cells have none, so a flop behind
    # a deeper clock branch would otherwise take its neighbour's new value in the same step.
    text, flops = re.subn(r"(always @\((?:pos|neg)edge \w+\)\s*\n\s*\w+ <=) ", rf"\1 #{CLOCK_TO_Q_NS} ", text)
    if flops == 0:
        fail("no flop found in the models written from the Liberty")
    modelled = set(re.findall(r"^module (\w+)", text, re.M))

    extra = []
    for master in sorted(set(masters) - modelled):
        if master.startswith("ICGx"):
            extra.append(
                f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
                "  reg enable_latch;\n"
                "  always @(CLK or ENA or SE)\n"
                "    if (!CLK) enable_latch = ENA | SE;\n"
                "  assign GCLK = CLK & enable_latch;\n"
                "endmodule\n")
        elif PHYSICAL_ONLY.match(master):
            extra.append(f"module {master}();\nendmodule\n")
    models = work / "cells.v"
    models.write_text(text + "\n" + "\n".join(extra))
    return modelled | {re.match(r"module (\w+)", block).group(1) for block in extra}


def pseudo_random(count):
    # maximal-length sequence of x^15 + x^14 + 1, period 32767
    state = 1
    bits = []
    for _ in range(count):
        bit = state & 1
        bits.append(bit)
        state >>= 1
        if bit:
            state ^= 0x6000
    return bits


def streams(chains):
    """Bit at each shift edge for every chain, and the edge of its first snapshot."""
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    longest = max(lengths)
    source = pseudo_random(CHAIN_COUNT * (longest + SNAPSHOTS))
    columns = []
    first_snapshots = []
    for chain, length in enumerate(lengths):
        offset = chain * (longest + SNAPSHOTS)
        bits = source[offset:offset + length + SNAPSHOTS - 1]
        first_snapshots.append(length - 1)
        bits += [index % 2 for index in range(32)]
        walking = [0] * 64
        walking[8 + chain] = 1
        bits += walking
        columns.append(bits)
    total = max(len(bits) for bits in columns) + longest
    for bits in columns:
        bits += [0] * (total - len(bits))

    # the snapshots must tell every listed flop from every other, inversion included
    seen = {}
    for chain, length in enumerate(lengths):
        for position, (instance, inverted) in enumerate(chains[chain]):
            edge = first_snapshots[chain]
            key = tuple(columns[chain][edge + step - position] ^ inverted for step in range(SNAPSHOTS))
            if key in seen:
                fail(f"the shift pattern cannot tell {instance} from {seen[key]}")
            seen[key] = instance
    return total, columns, first_snapshots


def write_bench(work, ports, chains, total, snapshots):
    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines.append(f"  reg [{CHAIN_COUNT - 1}:0] pattern [0:{total - 1}];")
    lines.append("  reg clk_core = 0;")
    lines.append("  reg scan_en = 1;")
    lines.append(f"  reg [{CHAIN_COUNT - 1}:0] scan_in = 0;")
    lines.append(f"  wire [{CHAIN_COUNT - 1}:0] scan_out;")
    lines.append("  integer edge_count;")
    lines.append("  integer errors = 0;")
    connections = []
    for direction, width, name in ports:
        if name in ("clk_core", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            lines.append(f"  wire {width} {name} = 0;")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire {width} {name};")
            connections.append(f".{name}({name})")
    lines.append("")
    lines.append("  kittiwake_trq dut (" + ", ".join(connections) + ");")
    lines.append("")
    lines.append("  task report(input integer chain, input integer position, input integer expected, input integer seen);")
    lines.append("    begin")
    lines.append("      errors = errors + 1;")
    lines.append("      if (errors <= 20)")
    lines.append('        $display("mismatch: chain %0d position %0d after edge %0d: expected %0d, seen %b", chain, position, edge_count, expected, seen[0]);')
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # every listed flop against the stream bit of its position
    for chain in range(CHAIN_COUNT):
        lines.append(f"  task snapshot_{chain};")
        lines.append("    begin")
        for position, (instance, inverted) in enumerate(chains[chain]):
            pin = f"dut.{reference(instance)}.QN"
            expected = f"pattern[edge_count - {position}][{chain}]"
            lines.append(f"      if (({pin} ^ 1'b{inverted}) !== {expected}) report({chain}, {position}, {expected}, {pin} ^ 1'b{inverted});")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    lines.append(f"  always #{SHIFT_PERIOD_NS / 2} clk_core = ~clk_core;")
    lines.append("")
    lines.append("  initial begin")
    lines.append('    $readmemb("pattern.mem", pattern);')
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    for (edge_count = 0; edge_count < {total}; edge_count = edge_count + 1) begin")
    lines.append("      @(posedge clk_core);")
    lines.append("      @(negedge clk_core);")
    for chain in range(CHAIN_COUNT):
        length = lengths[chain]
        out_inverted = chains[chain][-1][1]
        lines.append(f"      if (edge_count >= {length - 1} && (scan_out[{chain}] ^ 1'b{out_inverted}) !== pattern[edge_count - {length - 1}][{chain}])")
        lines.append(f"        report({chain}, -1, pattern[edge_count - {length - 1}][{chain}], scan_out[{chain}] ^ 1'b{out_inverted});")
        first = snapshots[chain]
        lines.append(f"      if (edge_count >= {first} && edge_count < {first + SNAPSHOTS}) snapshot_{chain};")
    lines.append(f"      if (edge_count + 1 < {total}) scan_in = pattern[edge_count + 1];")
    lines.append("    end")
    lines.append('    if (errors == 0) $display("SCAN SHIFT PASS");')
    lines.append('    else $display("SCAN SHIFT FAIL %0d mismatches", errors);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    (work / "scan_shift_tb.v").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default=str(PROJECT / "build/checks/scan_shift"))
    arguments = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    for path in (arguments.netlist, arguments.chains):
        if not Path(path).is_file():
            fail(f"no file {path}")
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    chains = read_chains(arguments.chains)
    ports, instances = read_netlist(arguments.netlist)

    # every scan flop of the netlist in exactly one chain
    listed = [instance for chain in range(CHAIN_COUNT) for instance, _ in chains[chain]]
    if len(set(listed)) != len(listed):
        fail(f"{arguments.chains}: an instance is listed twice")
    scan_flops = {name for master, name in instances if master.startswith("SDF")}
    missing = sorted(scan_flops - set(listed))
    unknown = sorted(set(listed) - scan_flops)
    if missing or unknown:
        fail(f"{len(missing)} scan flops in no chain (first {missing[:1]}), "
             f"{len(unknown)} listed instances not scan flops of the netlist (first {unknown[:1]})")

    masters = {master for master, _ in instances}
    macros = {master for master in masters if master.startswith("fake")}
    modelled = make_cell_models(masters - macros, work)
    unmodelled = sorted(masters - macros - modelled)
    if unmodelled:
        fail(f"no model for {', '.join(unmodelled)}")
    macro_files = []
    for macro in sorted(macros):
        model = PROJECT / "rtl/macros" / f"{macro}.sv"
        if not model.is_file():
            fail(f"no model {model} for macro {macro}")
        macro_files.append(str(model))

    lengths = [len(chains[chain]) for chain in range(CHAIN_COUNT)]
    total, columns, snapshots = streams(chains)
    with open(work / "pattern.mem", "w") as stream:
        for edge in range(total):
            stream.write("".join(str(columns[chain][edge]) for chain in reversed(range(CHAIN_COUNT))) + "\n")
    write_bench(work, ports, chains, total, snapshots)

    compile_command = ["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), str(work / "scan_shift_tb.v"),
                       str(work / "cells.v"), str(Path(arguments.netlist).resolve())] + macro_files
    result = subprocess.run(compile_command, capture_output=True, text=True, cwd=work)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"iverilog could not compile the netlist, see {work / 'compile.log'}: {result.stderr.strip()[:400]}")
    try:
        result = subprocess.run(["vvp", "-n", "scan_shift.vvp"], capture_output=True, text=True, cwd=work,
                                timeout=SIM_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {SIM_TIMEOUT_S} s")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    output = result.stdout.strip().splitlines()
    for line in output:
        if line.startswith("mismatch"):
            print(line)
    verdicts = [line for line in output if line.startswith("SCAN SHIFT")]
    if result.returncode != 0 or verdicts != ["SCAN SHIFT PASS"]:
        fail(f"{verdicts[-1] if verdicts else 'no verdict from the simulation'}, see {work / 'sim.log'}")
    print(f"scan_shift_sim: {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)} flops shifted {total} edges "
          f"and {SNAPSHOTS} snapshots, every scan_out and every flop as listed")
    print("PASS scan_shift_sim")


if __name__ == "__main__":
    main()
