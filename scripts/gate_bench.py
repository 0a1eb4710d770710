#!/usr/bin/env python3

import argparse
import csv
import glob
import os
import random
import re
import sys

CONTROL_OUTPUTS_CORE = ["desc_in_ready", "rel_out_valid", "through_out_valid"]
CONTROL_OUTPUTS_APB = ["apb_pready", "apb_pslverr"]


def read_chains(path):
    lengths = {}
    clocks = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            chain = int(row["chain"])
            lengths[chain] = max(lengths.get(chain, 0), int(row["position"]) + 1)
            clocks[chain] = row["clock"]
    if not lengths:
        sys.exit(f"gate_bench: no chains in {path}")
    missing = [chain for chain in range(max(lengths) + 1) if chain not in lengths]
    if missing:
        sys.exit(f"gate_bench: chains {missing} missing from {path}")
    return lengths, clocks


def trace_chains(netlist_text):
    # walk each chain from its scan input through buffers (BUF, and the HB delay cells that
    # slew and hold repair also use) and inverters (INV, and the CKINV cells that repair
    # also uses) of every threshold flavour to the next SI pin; repair strings up to a dozen
    # of them ahead of a scan output, and 64 bounds the walk
    instance_pattern = re.compile(r"(\w+_ASAP7_75t_(?:R|L|SL))\s+(\S+)\s*\((.*?)\);", re.S)
    loads = {}
    instances = {}
    for match in instance_pattern.finditer(netlist_text):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[name] = (cell, pins)
        for pin in ("A", "SI"):
            if pin in pins:
                loads.setdefault(pins[pin], []).append((name, pin))
    outputs = {net.strip(): port.strip() for port, net in re.findall(r"assign\s+(\S+)\s*=\s*(\S+?);", netlist_text)}

    def next_stage(net, depth):
        found = []
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if pin == "SI":
                found.append(("flop", name, 0))
            elif cell.startswith(("BUF", "HB", "INV", "CKINV")) and depth < 64:
                inverted = 1 if cell.startswith(("INV", "CKINV")) else 0
                for kind, target, inversions in next_stage(instances[name][1]["Y"], depth + 1):
                    found.append((kind, target, inversions + inverted))
        if outputs.get(net, "").startswith("scan_out"):
            found.append(("out", outputs[net], 0))
        return found

    lengths = {}
    inversions = {}
    chain = 0
    while f"scan_in[{chain}]" in netlist_text:
        net = f"scan_in[{chain}]"
        flops = 0
        inverted = 0
        while True:
            stages = next_stage(net, 0)
            if len(stages) != 1:
                sys.exit(f"gate_bench: chain {chain} has {len(stages)} successors after {flops} flops")
            kind, target, extra = stages[0]
            inverted += extra
            if kind == "out":
                if target != f"scan_out[{chain}]":
                    sys.exit(f"gate_bench: chain {chain} ends on {target}")
                break
            flops += 1
            net = instances[target][1]["QN"]
        lengths[chain] = flops
        inversions[chain] = (flops + inverted) % 2
        chain += 1
    if not lengths or min(lengths.values()) == 0:
        sys.exit("gate_bench: no stitched scan chain in the netlist")
    return lengths, inversions


def prepare_netlist(source, target, damage):
    # every threshold flavour simulates with the regular cells' models
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(SL|L)\b", "_ASAP7_75t_R", text)

    # a damaged copy shows that the bench fails on a bad netlist
    if damage:
        with open(damage) as handle:
            for line in handle:
                if not line.strip() or line.startswith("#"):
                    continue
                pattern, replacement, count = line.rstrip("\n").split("\t")
                text, made = re.subn(pattern, replacement, text, count=int(count))
                if made == 0:
                    sys.exit(f"gate_bench: damage pattern {pattern} matched nothing")
    with open(target, "w") as handle:
        handle.write(text)


SEQUENTIAL_MODELS = """module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic open;
  always_latch if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""


def file_list(out, netlist, bench, models):
    # The kit's flip-flops are primitives whose outputs change in the same step as the
    # clock, so a flop behind a clock gate races its ungated neighbour in a simulation
    # without delays. Register models with non-blocking updates stand in for them.
    cells = sorted(glob.glob(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    cells = [cell for cell in cells if "_SEQ_" not in cell]
    if not cells:
        sys.exit("gate_bench: no cell models found under FLOW_HOME")
    sequential = os.path.join(out, "sequential_cells.v")
    with open(sequential, "w") as handle:
        handle.write(SEQUENTIAL_MODELS)
    empty = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell/empty.v")
    lines = cells + [empty, os.path.abspath(sequential)] + models + [netlist, bench]
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def ports_block():
    return """
  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;
  logic desc_in_valid = 0;
  logic [95:0] desc_in_data = '0;
  logic desc_in_ready;
  logic rel_out_valid;
  logic [103:0] rel_out_data;
  logic rel_out_ready = 1;
  logic through_in_valid = 0;
  logic [575:0] through_in_data = '0;
  logic through_out_valid;
  logic [575:0] through_out_data;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  DESIGN_TOP dut (.*);
"""


def shift_bench(lengths, inversions, cycles, seed):
    chains = len(lengths)
    longest = max(lengths.values())
    rng = random.Random(seed)
    pattern_words = [rng.getrandbits(chains) for _ in range(cycles)]
    length_list = ", ".join(str(lengths[chain]) for chain in range(chains))
    inversion_bits = "".join(str(inversions[chain]) for chain in reversed(range(chains)))
    pattern_list = ",\n    ".join(f"{chains}'h{word:x}" for word in pattern_words)
    return f"""module scan_shift_tb;
{ports_block()}
  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam logic [CHAINS-1:0] INVERTS = {chains}'b{inversion_bits};
  localparam logic [CHAINS-1:0] PATTERN [CYCLES] = '{{
    {pattern_list}
  }};

  // both clocks at 10 ns and in phase, as the tester drives them
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  int errors = 0;
  int checked = 0;

  initial begin
    rst_n = 1;
    presetn = 1;
    test_mode = 1;
    scan_en = 1;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      scan_in = PATTERN[cycle];
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          automatic logic expected = PATTERN[cycle - LENGTH[chain]][chain] ^ INVERTS[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20)
              $display("scan chain %0d: cycle %0d out %b expected %b", chain, cycle, scan_out[chain], expected);
            errors++;
          end
        end
      end
    end

    $display("scan shift: %0d chains, longest %0d flops, %0d bits checked, %0d errors", CHAINS, {longest}, checked, errors);
    if (errors != 0 || checked == 0)
      $error("SCAN SHIFT FAIL");
    else
      $display("SCAN SHIFT PASS");
    $finish;
  end
endmodule
"""


def reset_bench(cycles):
    core = " ".join(f"check(\"{name}\", {name});" for name in CONTROL_OUTPUTS_CORE)
    apb = " ".join(f"check(\"{name}\", {name});" for name in CONTROL_OUTPUTS_APB)
    return f"""module reset_x_tb;
{ports_block()}
  // core clock at 1.204 ns, apb clock at 10 ns with an offset
  always #0.602 clk = ~clk;
  initial begin
    #1.3;
    forever #5 pclk = ~pclk;
  end

  int errors = 0;
  int checked = 0;
  bit core_owned = 0;
  bit apb_owned = 0;

  task automatic check(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      if (errors < 20)
        $display("unknown control output %s at %0t", name, $time);
      errors++;
    end
  endtask

  always @(posedge clk)
    if (core_owned) begin
      {core}
    end

  always @(posedge pclk)
    if (apb_owned) begin
      {apb}
    end

  initial begin
    test_mode = 0;
    scan_en = 0;
    rst_n = 1'bx;
    presetn = 1'bx;
    #3;
    rst_n = 0;
    presetn = 0;
    #0.1;
    core_owned = 1;
    repeat (3) @(posedge pclk);
    apb_owned = 1;
    repeat (2) @(posedge pclk);
    #0.3;
    rst_n = 1;
    presetn = 1;
    repeat ({cycles}) @(posedge clk);

    $display("reset: %0d control samples, %0d unknown", checked, errors);
    if (errors != 0 || checked == 0)
      $error("RESET X FAIL");
    else
      $display("RESET X PASS");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["shift", "reset"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="*", default=["sim/fakeram7_256x256.sv", "sim/fakeregfile_64x64.sv"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--damage")
    parser.add_argument("--top", default="funchal_tre")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlist = os.path.join(arguments.out, "netlist.v")
    prepare_netlist(arguments.netlist, netlist, arguments.damage)
    models = [os.path.abspath(model) for model in arguments.models]

    if arguments.mode == "shift":
        with open(netlist) as handle:
            lengths, inversions = trace_chains(handle.read())
        if arguments.chains:
            reported, _ = read_chains(arguments.chains)
            if reported != lengths:
                sys.exit(f"gate_bench: chain lengths {lengths} differ from the report {reported}")
        text = shift_bench(lengths, inversions, max(lengths.values()) + 256, arguments.seed)
        bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    else:
        text = reset_bench(200)
        bench = os.path.join(arguments.out, "reset_x_tb.sv")

    with open(bench, "w") as handle:
        handle.write(text.replace("DESIGN_TOP dut", f"{arguments.top} dut"))
    file_list(arguments.out, os.path.abspath(netlist), os.path.abspath(bench), models)


if __name__ == "__main__":
    main()
