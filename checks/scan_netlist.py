import argparse
import json
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--break-chain", type=int, help="reconnect one SI pin of this chain into another chain")
parser.add_argument("--broken-odb")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# each chain is walked backward from scan_out, where every net has exactly one driver
def trace(index):
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None:
        return {"error": f"no port scan_out[{index}]"}
    net = port.getNet()
    flops = []
    segments = []
    inversions = 0
    seen = set()
    while True:
        if net is None:
            return {"error": f"chain {index} ends on an unconnected pin after {len(flops)} flops"}
        if net.getId() in seen:
            return {"error": f"chain {index} loops at net {net.getName()}"}
        seen.add(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            if ports[0] != f"scan_in[{index}]":
                return {"error": f"scan_out[{index}] traces back to {ports[0]}, not scan_in[{index}]",
                        "flops": flops}
            break
        pin = driver_of(net)
        if pin is None:
            return {"error": f"chain {index} has an undriven net {net.getName()} after {len(flops)} flops"}
        inst = pin.getInst()
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            output = pin.getMTerm().getName()
            if not output.startswith("scan_out["):
                return {"error": f"chain {index} enters {inst.getName()} at {output}"}
            segments.append({"instance": inst.getName(), "chain": int(output[9:-1]), "after": len(flops)})
            net = inst.findITerm("scan_in" + output[8:]).getNet()
        elif is_scan_flop(inst) and pin.getMTerm().getName() == "QN":
            flops.append(inst.getName())
            inversions += 1
            net = inst.findITerm("SI").getNet()
        elif name.startswith(("BUF", "HB")):
            net = inst.findITerm("A").getNet()
        elif name.startswith("INV"):
            inversions += 1
            net = inst.findITerm("A").getNet()
        else:
            return {"error": f"chain {index} passes through {name} {inst.getName()}"}
    flops.reverse()
    segments.reverse()
    return {"flops": flops, "segments": segments, "inversions": inversions}


chain_count = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("scan_out["))
chains = [trace(index) for index in range(chain_count)]

# the bad input: one SI pin in the middle of a chain taken from the flop before it and given a
# flop of the next chain
if arguments.break_chain is not None:
    victim_chain = chains[arguments.break_chain]
    other_chain = chains[(arguments.break_chain + 1) % chain_count]
    victim = block.findInst(victim_chain["flops"][len(victim_chain["flops"]) // 2])
    donor = block.findInst(other_chain["flops"][len(other_chain["flops"]) // 3])
    pin = victim.findITerm("SI")
    old_net = pin.getNet().getName()
    pin.disconnect()
    pin.connect(donor.findITerm("QN").getNet())
    print(f"scan_netlist: {victim.getName()}/SI moved from {old_net} to the output of {donor.getName()}")
    design.writeDb(arguments.broken_odb)
    chains = [trace(index) for index in range(chain_count)]

scan_flops = [inst.getName() for inst in block.getInsts() if is_scan_flop(inst)]
blocks = sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()})
facts = {
    "design": block.getName(),
    "odb": arguments.odb,
    "scan_flops": len(scan_flops),
    "on_chains": sum(len(chain.get("flops", [])) for chain in chains if "error" not in chain),
    "chains": chains,
    "blocks": blocks,
    "blocks_placed": sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "checker_partition"),
}
counted = {}
for chain in chains:
    for name in chain.get("flops", []):
        counted[name] = counted.get(name, 0) + 1
facts["off_chain"] = [name for name in scan_flops if name not in counted][:20]
facts["off_chain_count"] = sum(1 for name in scan_flops if name not in counted)
facts["repeated"] = [name for name, count in counted.items() if count > 1][:20]

with open(arguments.chains, "w") as out:
    json.dump(facts, out, indent=1)

# Verilog keeps nets and instances in one name space, so a net named like a cell (the flow's clock
# pad buffers) is renamed in this session, never in the database
instances = {inst.getName() for inst in block.getInsts()}
for net in block.getNets():
    if net.getName() in instances:
        net.rename(net.getName() + "_net")

# physical cells have no logic view
design.evalTclString(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP* FILLERxp5*}} {arguments.netlist}")
print(f"scan_netlist: {block.getName()} from {arguments.odb}, {len(scan_flops)} scan flops, {chain_count} chains")
sys.exit(0)
