#!/usr/bin/env python3

import argparse
import json
import os
import random
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="database of the level, scan stitched")
parser.add_argument("--partition-odb", help="the partition's database, for a top")
parser.add_argument("--build", required=True)
parser.add_argument("--break-chain", type=int, help="first break this chain of the level, in a copy")
parser.add_argument("--jobs", type=int, default=3)
arguments = parser.parse_args()

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBRARY = f"{FLOW_HOME}/platforms/asap7/lib/NLDM"
EXTRA_CYCLES = 256
WINDOW = 128

os.makedirs(arguments.build, exist_ok=True)


def fail(message):
    print(f"scan_shift: FAIL, {message}")
    sys.exit(1)


def run(command, log, **options):
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    if result.returncode != 0:
        with open(log) as text:
            tail = text.read().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


def netlist(odb, name, break_chain=None):
    folder = f"{arguments.build}/{name}"
    os.makedirs(folder, exist_ok=True)
    if not os.path.exists(odb):
        fail(f"no database {odb}")
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "-python", "checks/scan_netlist.py", "--odb", odb,
               "--netlist", f"{folder}/netlist.v", "--chains", f"{folder}/chains.json"]
    if break_chain is not None:
        command += ["--break-chain", str(break_chain), "--broken-odb", f"{folder}/broken.odb"]
    run(command, f"{folder}/netlist.log")
    with open(f"{folder}/netlist.log") as log:
        for line in log:
            if line.startswith("scan_netlist:"):
                print(line.rstrip())
    with open(f"{folder}/chains.json") as facts:
        return json.load(facts), f"{folder}/netlist.v"


# cells from the typical Liberty of every flavour; the clock gate, which read_liberty leaves out, from
# its own model
def cell_models():
    target = f"{arguments.build}/cells.v"
    if not os.path.exists(target):
        commands = []
        for flavour in ("RVT", "LVT", "SLVT"):
            for family, stamp in (("SEQ", "220123.lib"), ("INVBUF", "220122.lib.gz"), ("SIMPLE", "211120.lib.gz"),
                                  ("AO", "211120.lib.gz"), ("OA", "211120.lib.gz")):
                commands.append(f"read_liberty -ignore_miss_func -ignore_miss_dir "
                                f"{LIBRARY}/asap7sc7p5t_{family}_{flavour}_TT_nldm_{stamp}")
        commands.append(f"write_verilog -noattr {target}.part")
        run(["yosys", "-q", "-p", "; ".join(commands)], f"{arguments.build}/cells.log")
        os.replace(f"{target}.part", target)
    return [target, "checks/scan_icg.v"]


level, level_netlist = netlist(arguments.odb, "level", arguments.break_chain)
files = [level_netlist]
partition = None
if level["blocks"] and "checker_partition" in level["blocks"]:
    if not arguments.partition_odb:
        fail("the top instantiates checker_partition, and no --partition-odb was given")
    partition, partition_netlist = netlist(arguments.partition_odb, "partition")
    files.append(partition_netlist)

top = level["design"]
chain_count = len(level["chains"])
misses = []

# expected length and polarity of each chain from the netlist
expected = []
for index, chain in enumerate(level["chains"]):
    if "error" in chain:
        misses.append(f"netlist: {chain['error']}")
        expected.append(None)
        continue
    length = len(chain["flops"])
    inversions = chain["inversions"]
    through = []
    for segment in chain["segments"]:
        inner = partition["chains"][segment["chain"]]
        if "error" in inner:
            misses.append(f"netlist: {segment['instance']}: {inner['error']}")
            length = None
            break
        length += len(inner["flops"])
        inversions += inner["inversions"]
        through.append(f"{segment['instance']} chain {segment['chain']}")
    if length is None:
        expected.append(None)
        continue
    expected.append((length, inversions % 2))
    print(f"scan_shift: chain {index} from the netlist: {length} flops, "
          f"{'inverting' if inversions % 2 else 'not inverting'}"
          + (f", through {', '.join(through)}" if through else ""))

for facts in [level] + ([partition] if partition else []):
    if facts["off_chain_count"]:
        misses.append(f"netlist: {facts['off_chain_count']} scan flops of {facts['design']} are on no chain, "
                      f"for example {facts['off_chain'][0]}")
    if facts["repeated"]:
        misses.append(f"netlist: {facts['design']} has flops on two chains, for example {facts['repeated'][0]}")

# every chain of every partition copy passed through exactly once
if partition:
    used = [(segment["instance"], segment["chain"]) for chain in level["chains"] for segment in chain.get("segments", [])]
    copies = sorted({segment[0] for segment in used})
    wanted = {(copy, index) for copy in copies for index in range(len(partition["chains"]))}
    if len(used) != len(set(used)) or set(used) != wanted or len(copies) != level["blocks_placed"]:
        misses.append(f"netlist: the top's chains pass {len(set(used))} partition chains of {len(copies)} copies, "
                      f"not each of {len(partition['chains'])} chains of the {level['blocks_placed']} copies once")

lengths = [entry[0] for entry in expected if entry]
cycles = (max(lengths) if lengths else sum(len(chain.get("flops", [])) for chain in level["chains"])) + EXTRA_CYCLES

# testbench: scan_enable and test_mode high, every clock at the 10 ns shift period, one random bit per
# chain and cycle applied at the falling edge, scan_out sampled just before the next rising edge
clocks = ["clk"] + (["apb_clk"] if top == "fingerprint_checker" else [])
resets = ["rst_n"] + (["apb_rst_n"] if top == "fingerprint_checker" else [])
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  logic shift_clock = 1'b0;
  logic [{chain_count - 1}:0] scan_in = '0;
  logic [{chain_count - 1}:0] scan_out;
  logic [{chain_count - 1}:0] sample;
  logic [{chain_count - 1}:0] pattern [{cycles}];
  always #5 shift_clock = ~shift_clock;

  {top} dut (
{''.join(f'    .{clock}(shift_clock),{chr(10)}' for clock in clocks)}\
{''.join(f"    .{reset}(1'b1),{chr(10)}" for reset in resets)}\
    .scan_enable(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh("{arguments.build}/pattern.hex", pattern);
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge shift_clock);
      #4;
      sample = scan_out;
      scan_in = pattern[cycle];
      $display("S %0d %h %h", cycle, scan_in, sample);
    end
    $display("scan_shift_tb: done");
    $finish;
  end
endmodule
"""
with open(f"{arguments.build}/scan_shift_tb.sv", "w") as out:
    out.write(bench)
generator = random.Random(7)
pattern = [generator.getrandbits(chain_count) for _ in range(cycles)]
with open(f"{arguments.build}/pattern.hex", "w") as out:
    out.write("".join(f"{value:x}\n" for value in pattern))

# verilator build and run
objects = f"{arguments.build}/obj"
command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
           "-Wno-TIMESCALEMOD", "--top-module", "scan_shift_tb", "-Mdir", objects,
           f"{arguments.build}/scan_shift_tb.sv"] + files + cell_models() + \
          ["macros/fakeregfile_64x64.v", "macros/fakeregfile_128x64.v"]
run(command, f"{arguments.build}/verilator.log")
run([f"{objects}/Vscan_shift_tb"], f"{arguments.build}/simulation.log")

applied = {}
observed = {}
with open(f"{arguments.build}/simulation.log") as log:
    for line in log:
        words = line.split()
        if len(words) == 4 and words[0] == "S":
            cycle = int(words[1])
            applied[cycle] = int(words[2], 16)
            observed[cycle] = int(words[3], 16)
if len(observed) != cycles:
    fail(f"the simulation printed {len(observed)} of {cycles} cycles, see {arguments.build}/simulation.log")


# the sample of cycle t holds what was applied in cycle t - delay, inverted or not
def measure(index):
    sent = [(applied[t] >> index) & 1 for t in range(cycles)]
    seen = [(observed[t] >> index) & 1 for t in range(cycles)]
    for delay in range(1, cycles - WINDOW + 1):
        for polarity in (0, 1):
            if all(seen[t] == sent[t - delay] ^ polarity for t in range(delay, cycles)):
                return delay, polarity
    return None


for index in range(chain_count):
    result = measure(index)
    want = expected[index]
    if result is None:
        misses.append(f"simulation: scan_out[{index}] shows no delayed copy of scan_in[{index}] in {cycles} "
                      f"shift cycles")
        continue
    delay, polarity = result
    print(f"scan_shift: chain {index} in simulation: scan_in[{index}] reaches scan_out[{index}] after {delay} "
          f"shift cycles, {'inverted' if polarity else 'not inverted'}")
    if want and (delay, polarity) != want:
        misses.append(f"simulation: chain {index} shifts through {delay} flops "
                      f"({'inverted' if polarity else 'not inverted'}), the netlist has {want[0]} "
                      f"({'inverted' if want[1] else 'not inverted'})")

total = sum(len(chain.get("flops", [])) for chain in level["chains"])
inner = sum(len(chain.get("flops", [])) for chain in partition["chains"]) if partition else 0
print(f"scan_shift: {top} from {arguments.odb}: {level['scan_flops']} own scan flops, {total} on its chains"
      + (f", and {inner} in each of the partition copies" if partition else ""))
print("scan_shift: checked every chain's shift in simulation (scan_enable 1, test_mode 1, 10 ns clock, zero-delay "
      "cells from the typical Liberty) against the chain traced in the netlist; not checked are capture, shift timing "
      "(signoff times the shift mode) and the clock gates' functional enables")
for miss in misses:
    print(f"scan_shift: {miss}")
if misses:
    fail(f"{len(misses)} misses on {top}")
print(f"scan_shift: PASS, {chain_count} chains of {top} shift as stitched")
