#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan shift simulation through every chain
# ===========================================================================
import argparse
import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_sim
import netlist

# Thasos-SEG design specification, section 10
CORE_CHAINS = 8
AUX_CHAINS = 1
PARTITIONS = [f"u_port_{index}" for index in range(6)]
SHIFT_PERIOD_NS = 10.0
TAIL_CYCLES = 256

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan_shift: {message}")


# ---------------------------------------------------------------------------
# chains in the netlist
# ---------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.partitions = []
        self.clocks = set()


class Tracer:
    """Walks each chain back from scan_out, through the partitions."""

    def __init__(self, top, port):
        self.top = top
        self.port = port
        self.placements = {item.name: item for item in top.module.instances}
        self.pin_roots = {}

    def segment(self, connectivity, bit, chain, prefix):
        net = connectivity.find(bit)
        while True:
            entry = connectivity.driver(net)
            if entry is None:
                name = net.split("[")[0]
                if connectivity.module.directions.get(name) == "input":
                    return net
                raise netlist.NetlistError(f"chain {chain.index} has no driver on {prefix}{net}")
            instance, pin, position = entry
            family = netlist.cell_family(instance.cell)
            if family in netlist.BUFFERS:
                net = connectivity.find(instance.pins["A"][0])
            elif family in netlist.INVERTERS:
                chain.inversions += 1
                net = connectivity.find(instance.pins["A"][0])
            elif family == "SDFH":
                chain.flops.append(prefix + instance.name)
                chain.inversions += 1
                chain.clocks.add(self.clock(connectivity, instance, prefix))
                net = connectivity.find(instance.pins["SI"][0])
            elif instance.cell == "seg_port" and pin == "scan_out" and connectivity is self.top:
                chain.partitions.append(instance.name)
                inner = self.port.module.bits("scan_out")[position]
                start = self.segment(self.port, inner, chain, f"{instance.name}/")
                if not start.startswith("scan_in["):
                    raise netlist.NetlistError(f"chain {chain.index} enters {instance.name} at {start}")
                net = connectivity.find(instance.pins["scan_in"][self.port.module.bits("scan_in").index(start)])
            else:
                raise netlist.NetlistError(
                    f"chain {chain.index} passes {instance.cell} {prefix}{instance.name} pin {pin}")

    # A partition's clock pin is followed on to the top's port.
    def clock(self, connectivity, instance, prefix):
        root, _ = netlist.clock_root(connectivity, instance.pins["CLK"][0])
        if root is None or not prefix:
            return root or f"unknown ({prefix}{instance.name})"
        placement = prefix.rstrip("/")
        if (placement, root) not in self.pin_roots:
            bits = self.placements[placement].pins[root.split("[")[0]]
            position = self.port.module.bits(root.split("[")[0]).index(root)
            top_root, _ = netlist.clock_root(self.top, bits[position])
            self.pin_roots[(placement, root)] = top_root or f"unknown ({placement}/{root})"
        return self.pin_roots[(placement, root)]


def trace_chains(top_path, port_path, masters):
    modules = netlist.read([port_path, top_path])
    if "seg_cluster" not in modules or "seg_port" not in modules:
        raise netlist.NetlistError("the netlists must hold seg_cluster and seg_port")
    port = netlist.Connectivity(modules["seg_port"], masters)
    top = netlist.Connectivity(modules["seg_cluster"], masters, modules)
    tracer = Tracer(top, port)

    chains = []
    for index in range(CORE_CHAINS + AUX_CHAINS):
        chain = Chain(index)
        start = tracer.segment(top, f"scan_out[{index}]", chain, "")
        if start != f"scan_in[{index}]":
            raise netlist.NetlistError(f"chain {index} starts at {start}")
        chain.flops.reverse()
        chain.partitions.reverse()
        chains.append(chain)

    scan_flops = {item.name for item in modules["seg_cluster"].instances if item.cell.startswith("SDFH")}
    partition_flops = [item.name for item in modules["seg_port"].instances if item.cell.startswith("SDFH")]
    placements = [item.name for item in modules["seg_cluster"].instances if item.cell == "seg_port"]
    for placement in placements:
        scan_flops.update(f"{placement}/{name}" for name in partition_flops)
    return chains, scan_flops, placements, modules


# ---------------------------------------------------------------------------
# shift bench
# ---------------------------------------------------------------------------
BENCH = """`timescale 1ns / 1ps
module scan_shift_tb;
    logic       clock;
    logic [8:0] scan_in;
    logic [8:0] scan_out;
    int         cycles;

    seg_cluster dut (
{connections}
    );

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) begin
            $display("FAIL no cycle count");
            $finish;
        end
        clock = 1'b0;
        scan_in = '0;
        #{half};
        for (int cycle = 0; cycle < cycles; cycle++) begin
            scan_in = 9'($urandom);
            $display("SHIFT %03x %03x", scan_in, scan_out);
            #{half} clock = 1'b1;
            #{half} clock = 1'b0;
        end
        $display("SHIFT DONE");
        $finish;
    end
endmodule
"""


def write_bench(module, folder):
    held = {"core_clk": "clock", "aux_clk": "clock", "core_rst_n": "1'b1", "aux_rst_n": "1'b1",
            "scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    lines = []
    for port in module.ports:
        if port in held:
            value = held[port]
        elif module.directions.get(port) == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"        .{port:<20} ({value})")
    path = os.path.join(folder, "scan_shift_tb.sv")
    with open(path, "w") as file:
        file.write(BENCH.format(connections=",\n".join(lines), half=SHIFT_PERIOD_NS / 2))
    return path


def simulate(binary, cycles, seed, folder):
    log = os.path.join(folder, "shift.log")
    gate_sim.run([binary, f"+cycles={cycles}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"], log,
                 timeout=3600)
    sent = [[] for _ in range(CORE_CHAINS + AUX_CHAINS)]
    seen = [[] for _ in range(CORE_CHAINS + AUX_CHAINS)]
    done = False
    with open(log) as file:
        for line in file:
            words = line.split()
            if words[:2] == ["SHIFT", "DONE"]:
                done = True
            elif words[:1] == ["SHIFT"]:
                if len(words) != 3:
                    raise gate_sim.SimError(f"cannot read '{line.strip()}' in {log}")
                applied, observed = int(words[1], 16), int(words[2], 16)
                for index in range(CORE_CHAINS + AUX_CHAINS):
                    sent[index].append("1" if applied >> index & 1 else "0")
                    seen[index].append("1" if observed >> index & 1 else "0")
    if not done or len(sent[0]) != cycles:
        raise gate_sim.SimError(f"the simulation stopped after {len(sent[0])} of {cycles} cycles, see {log}")
    return ["".join(bits) for bits in sent], ["".join(bits) for bits in seen]


# The bit applied in cycle t leaves a chain of n flops in cycle t + n,
# inverted once for each SDFH (only QN) and inverter on the way.
def delay_of(sent, seen, overlap):
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(1, len(sent) - overlap):
        if seen[delay:] == sent[:len(sent) - delay]:
            return delay, False
        if seen[delay:] == flipped[:len(sent) - delay]:
            return delay, True
    return None, None


# ---------------------------------------------------------------------------
# main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of the cluster.")
    parser.add_argument("--top", default="build/seg_cluster/5_place.v", help="top netlist")
    parser.add_argument("--port", default="build/seg_port/5_place.v", help="partition netlist")
    parser.add_argument("--build", default="build/scripts/scan_shift")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.build, exist_ok=True)

    try:
        masters = netlist.read_lef(gate_sim.lef_paths())
        chains, scan_flops, placements, modules = trace_chains(args.top, args.port, masters)
    except (netlist.NetlistError, gate_sim.SimError) as error:
        fail(str(error))
        print("SCAN_SHIFT FAIL")
        return 1

    # chain structure
    if sorted(placements) != PARTITIONS:
        fail(f"partitions {placements}, expected {PARTITIONS}")
    on_chains = [flop for chain in chains for flop in chain.flops]
    if len(on_chains) != len(set(on_chains)):
        fail(f"{len(on_chains) - len(set(on_chains))} flops stand on more than one chain")
    left_out = scan_flops - set(on_chains)
    if left_out:
        fail(f"{len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
    for chain in chains:
        clock = "core_clk" if chain.index < CORE_CHAINS else "aux_clk"
        if chain.partitions != PARTITIONS:
            fail(f"chain {chain.index} passes {' '.join(chain.partitions)}, expected u_port_0 to u_port_5 in order")
        if chain.clocks != {clock}:
            fail(f"chain {chain.index} holds flops of {' '.join(sorted(chain.clocks))}, expected {clock} alone")

    # simulation
    try:
        models = gate_sim.write_cell_models({item.cell for module in modules.values() for item in module.instances},
                                            masters, args.build)
        bench = write_bench(modules["seg_cluster"], args.build)
        sources = [models] + gate_sim.macro_models() + [args.port, args.top, bench]
        binary = gate_sim.verilate(sources, "scan_shift_tb", args.build, args.threads)
        built = time.time()
        longest = max(len(chain.flops) for chain in chains)
        sent, seen = simulate(binary, longest + TAIL_CYCLES, args.seed, args.build)
    except gate_sim.SimError as error:
        fail(str(error))
        print("SCAN_SHIFT FAIL")
        return 1

    for chain in chains:
        expected = len(chain.flops)
        inverted = chain.inversions % 2 == 1
        delay, flipped = delay_of(sent[chain.index], seen[chain.index], TAIL_CYCLES // 2)
        state = "inverted" if flipped else "true"
        shifted = f"shifted through {delay} cycles, {state}" if delay else "no shifted pattern found"
        print(f"scan_shift: chain {chain.index} {'core_clk' if chain.index < CORE_CHAINS else 'aux_clk'} "
              f"{expected} flops in the netlist, {shifted}")
        if delay is None:
            fail(f"chain {chain.index}: the pattern never came out")
        elif delay != expected:
            fail(f"chain {chain.index}: {delay} cycles from scan_in to scan_out, the netlist holds {expected} flops")
        elif flipped != inverted:
            fail(f"chain {chain.index}: came out {state}, expected {'inverted' if inverted else 'true'} "
                 f"after {chain.inversions} inversions")

    lengths = [len(chain.flops) for chain in chains]
    print(f"scan_shift: build {built - started:.0f} s, simulation {time.time() - built:.0f} s")
    figure = (f"{len(chains)} chains, {sum(lengths)} of {len(scan_flops)} scan flops, "
              f"longest {max(lengths)}, {longest + TAIL_CYCLES} cycles at {SHIFT_PERIOD_NS:.0f} ns")
    if failures:
        print(f"SCAN_SHIFT FAIL {figure}")
        return 1
    print(f"SCAN_SHIFT PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
