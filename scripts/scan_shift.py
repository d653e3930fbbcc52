#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL)\s+\S+\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)
NETLIST_MODULE = re.compile(r"^module\s+(\w+)\b(.*?)^endmodule", re.M | re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive", re.M | re.S)
SCAN_FLOP = re.compile(r"^SDF")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL)")
MARGIN = 64


def kit_models(folder):
    modules = {}
    primitives = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
    return modules, primitives


def cell_models(used, modules, primitives):
    # register outputs change a little after the edge: the clock tree has no
    # delay in this simulation, so a register behind more buffers would
    # otherwise take its neighbour's new value in the same edge
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    for base, flavour in sorted(used):
        if base not in modules:
            raise KeyError(f"no kit model for {base}_ASAP7_75t_{flavour}")
        text = modules[base].replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavour}", 1)
        if SEQUENTIAL.match(base):
            text = re.sub(r"\bbuf\s*\((QN?),", r"buf #(0.02) (\1,", text)
        lines += ["`celldefine", text, "`endcelldefine", ""]
    return "\n".join(lines)


def bench(top, ports, flops, chains, clocks, ties, longest):
    connections = []
    scan_width = 1
    for direction, width, name in ports:
        if name == "scan_in" and width:
            scan_width = int(re.match(r"\[(\d+):", width).group(1)) + 1
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif name in ties:
            connections.append(f".{name}({ties[name]})")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        elif name == "scan_out":
            connections.append(f".{name}(scan_out)")
        elif direction == "input":
            connections.append(f".{name}('0)")
    pins = ", ".join(str(chain) for chain in chains)
    return f"""`timescale 1ns/1ps
module scan_tb;
  localparam int FLOPS = {flops};
  localparam int CHAINS = {len(chains)};
  localparam int LONGEST = {longest};
  localparam int CYCLES = LONGEST + {MARGIN};
  localparam int PIN [CHAINS] = '{{{pins}}};

  logic clock = 1'b0;
  logic [{scan_width - 1}:0] scan_in = '0;
  wire [{scan_width - 1}:0] scan_out;
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  {top} dut ({", ".join(connections)});

  // a bit in at each falling edge, scan_out read just before each rising edge
  // every clock port named takes the shift clock, as the test muxes give it
  initial begin
    int lag [CHAINS];
    int total;
    bit found;
    bit complete;
    void'($urandom(7));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = $urandom_range(0, 1);
        scan_in[PIN[chain]] = sent[chain][cycle];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[PIN[chain]];
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    // each chain: the one length at which every bit arrives, inverted once per flop
    total = 0;
    complete = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lag[chain] = 0;
      for (int length = 1; length <= LONGEST && lag[chain] == 0; length++) begin
        found = 1'b1;
        for (int cycle = length; cycle < CYCLES; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ length[0])) begin
            found = 1'b0;
            break;
          end
        end
        if (found) begin
          lag[chain] = length;
        end
      end
      if (lag[chain] == 0) begin
        $display("scan: chain %0d: no pattern at scan_out[%0d] after up to %0d edges", PIN[chain], PIN[chain], LONGEST);
        complete = 1'b0;
      end else begin
        $display("scan: chain %0d: %0d flops, pattern at scan_out[%0d] %s", PIN[chain], lag[chain], PIN[chain],
                 lag[chain] % 2 ? "inverted" : "upright");
      end
      total += lag[chain];
    end

    if (complete && total == FLOPS) begin
      $display("scan: PASS, %0d scan flops in %0d chains", FLOPS, CHAINS);
    end else begin
      $display("scan: FAIL, %0d of %0d scan flops shifted", total, FLOPS);
      $error("scan chains broken");
    end
    $finish;
  end
endmodule
"""


def scan_flops(texts, top):
    # scan flops of the top module and of every module it instantiates, each
    # counted once for each instance
    modules = {}
    for text in texts:
        for match in NETLIST_MODULE.finditer(text):
            modules[match.group(1)] = match.group(2)

    def count(name):
        body = modules[name]
        total = sum(1 for match in CELL.finditer(body) if SCAN_FLOP.match(match.group(1)))
        for match in INSTANCE.finditer(body):
            if match.group(1) in modules and match.group(1) != name:
                total += count(match.group(1))
        return total

    return count(top) if top in modules else 0


def main():
    parser = argparse.ArgumentParser(description="testbench and cell models for a scan shift of a netlist")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist, then those of its hardened blocks")
    parser.add_argument("--top", default="fau_lane")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--model", nargs="*", default=[], help="simulation models of macros")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--first-chain", type=int, default=0, help="scan port bit of the first chain")
    parser.add_argument("--clock", nargs="+", default=["clk_core", "clk_half"], help="ports that take the shift clock")
    parser.add_argument("--tie", nargs="+", default=["scan_en=1"], help="inputs held at a value, as PORT=VALUE")
    parser.add_argument("--longest", type=int, default=0, help="longest chain looked for; default all scan flops")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    texts = [pathlib.Path(netlist).read_text() for netlist in arguments.netlist]
    header = re.search(r"^module\s+%s\b.*?;(.*?)(?=^\s*wire|^\s*\w+_ASAP7)" % arguments.top, texts[0], re.M | re.S)
    if not header:
        print(f"scan: no module {arguments.top} in {arguments.netlist[0]}")
        return 1
    ports = [(direction, width, name) for direction, width, name in PORT.findall(header.group(1))]
    used = set()
    for text in texts:
        used |= set(CELL.findall(text))
    flops = scan_flops(texts, arguments.top)
    if not flops or not any(name == "scan_out" for _, _, name in ports):
        print("scan: no scan flops or no scan_out port")
        return 1
    ties = dict(item.split("=", 1) for item in arguments.tie)
    names = {name for _, _, name in ports}
    unknown = sorted((set(ties) | set(arguments.clock)) - names)
    if unknown:
        print(f"scan: no port {', '.join(unknown)} on {arguments.top}")
        return 1
    ties = {name: f"1'b{value}" for name, value in ties.items()}
    chains = list(range(arguments.first_chain, arguments.first_chain + arguments.chains))

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    modules, primitives = kit_models(arguments.models)
    (out / "cells.v").write_text(cell_models(used, modules, primitives))
    (out / "scan_tb.sv").write_text(bench(arguments.top, ports, flops, chains, arguments.clock, ties,
                                          arguments.longest or flops))
    files = [out / "cells.v"] + [pathlib.Path(path).resolve() for path in arguments.model + arguments.netlist]
    (out / "files.f").write_text("".join(f"{path}\n" for path in files + [out / "scan_tb.sv"]))
    print(f"scan: {flops} scan flops, {len(used)} cell types, bench in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
