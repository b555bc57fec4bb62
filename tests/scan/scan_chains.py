#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py : scan chain trace and rules from a netlist
# ------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "gate"))
import cell_models  # noqa: E402
import netlist  # noqa: E402

PASS_THROUGH = re.compile(r"^(BUF|HB\d)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(SDF|DFF)")
CLOCK_GATE = re.compile(r"^ICG")


class Trace:
    def __init__(self, modules, directions, top):
        self.modules = modules
        self.top = top
        self.directions = dict(directions)
        for module in modules.values():
            self.directions[module.name] = module.direction
        self.connectivity = {}
        self.chains = {}
        self.roots = {}

    def view(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(self.modules[name], self.directions)
        return self.connectivity[name]

    def next_sink(self, name, net, where):
        """The one scan sink reached from net through buffers and inverters."""
        view = self.view(name)
        module = self.modules[name]
        sinks = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in view.ports_on.get(net, []):
                if module.direction[bit.split("[")[0]] == "output" and bit.startswith("scan_out["):
                    sinks.append(("out", int(bit[9:-1]), inverted))
            for instance, pin in view.loads.get(net, []):
                master = module.instances[instance][0]
                if PASS_THROUGH.match(master) and pin == "A":
                    pending.append((view.pin_net(instance, "Y"), inverted))
                elif INVERTING.match(master) and pin == "A":
                    pending.append((view.pin_net(instance, "Y"), inverted ^ 1))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    sinks.append(("flop", instance, inverted))
                elif master in self.modules and pin.startswith("scan_in["):
                    sinks.append(("block", (instance, int(pin[8:-1])), inverted))
        if len(sinks) != 1:
            found = ", ".join(f"{kind} {detail}" for kind, detail, _ in sinks) or "nothing"
            raise netlist.NetlistError(f"{name}: after {where} the scan path reaches {found}")
        return sinks[0]

    def chain(self, name, index):
        """Flops, inversion, scan_out bit and blocks of the chain from scan_in[index]."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        view = self.view(name)
        module = self.modules[name]
        net = view.canonical(f"scan_in[{index}]")
        where = f"scan_in[{index}]"
        members = []
        visited = set()
        blocks = []
        inverted = 0
        while True:
            kind, detail, flips = self.next_sink(name, net, where)
            inverted ^= flips
            if kind == "out":
                self.chains[key] = (members, inverted, detail, blocks)
                return self.chains[key]
            if kind == "flop":
                if detail in visited:
                    raise netlist.NetlistError(f"{name}: chain from scan_in[{index}] returns to {detail}")
                visited.add(detail)
                members.append(detail)
                inverted ^= 1
                net = view.pin_net(detail, "QN")
                where = detail
            else:
                instance, sub_index = detail
                master = module.instances[instance][0]
                inner, inner_inverted, out_index, _ = self.chain(master, sub_index)
                blocks.append((instance, sub_index))
                members += [f"{instance}/{path}" for path in inner]
                inverted ^= inner_inverted
                net = view.pin_net(instance, f"scan_out[{out_index}]")
                where = f"{instance} scan_out[{out_index}]"
            if net is None:
                raise netlist.NetlistError(f"{name}: {where} drives no net")

    def source(self, name, net):
        """Input port behind a net through buffers, inverters and clock gates, and its inversion."""
        key = (name, net)
        if key in self.roots:
            return self.roots[key]
        view = self.view(name)
        module = self.modules[name]
        root = (None, 0)
        inverted = 0
        for _ in range(64):
            driver = view.driver.get(net)
            if driver is None:
                break
            instance, pin = driver
            if instance == "port":
                root = (pin, inverted)
                break
            master = module.instances[instance][0]
            if PASS_THROUGH.match(master):
                net = view.pin_net(instance, "A")
            elif INVERTING.match(master):
                net = view.pin_net(instance, "A")
                inverted ^= 1
            elif CLOCK_GATE.match(master):
                net = view.pin_net(instance, "CLK")
            else:
                break
        self.roots[key] = root
        return root

    def cell_source(self, path, pin):
        """Top input behind a pin of the cell at path, and its inversion."""
        parts = path.split("/")
        name = self.top
        instances = []
        for part in parts[:-1]:
            instances.append((name, part))
            name = self.modules[name].instances[part][0]
        root, inverted = self.source(name, self.view(name).pin_net(parts[-1], pin))
        for parent, instance in reversed(instances):
            if root is None:
                break
            root, flips = self.source(parent, self.view(parent).pin_net(instance, root))
            inverted ^= flips
        return root, inverted

    def cells(self, name, pattern, prefix=""):
        """Paths of the leaf cells below module name whose master matches pattern."""
        found = []
        for instance, (master, _) in self.modules[name].instances.items():
            if master in self.modules:
                found += self.cells(master, pattern, f"{prefix}{instance}/")
            elif pattern.match(master):
                found.append(prefix + instance)
        return found


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeated for blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--macro-model", action="append", default=[], help="model file of a macro")
    parser.add_argument("--chains", type=int, required=True, help="width of scan_in and scan_out")
    parser.add_argument("--limit", type=int, default=2000, help="most flops on one chain")
    parser.add_argument("--chain-clock", action="append", default=[], help="CHAIN=CLOCK, else the default clock")
    parser.add_argument("--default-clock", default="clk")
    parser.add_argument("--block-chains", type=int, default=0,
                        help="scan_in[N*k+c] must pass chain c of the block instance numbered k alone")
    parser.add_argument("--unscanned", action="append", default=[], help="glob of flops allowed off the chains")
    parser.add_argument("--synchronizer-first", default=r"_sync\.stage1\b",
                        help="regular expression of a synchronizer's first stage")
    parser.add_argument("--table", required=True, help="chain table written for the shift simulation")
    args = parser.parse_args()

    try:
        modules = netlist.read_netlists(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"module {args.top} not found")
        directions = cell_models.flavored(
            netlist.read_models(cell_models.model_sources(args.flow_home) + args.macro_model))
        trace = Trace(modules, directions, args.top)
        top = modules[args.top]
        for port in ("scan_in", "scan_out"):
            if top.width.get(port) != (args.chains - 1, 0):
                raise netlist.NetlistError(f"{args.top}.{port} is {top.width.get(port)}, not [{args.chains - 1}:0]")
        for port in ("scan_en", "test_mode"):
            if top.direction.get(port) != "input":
                raise netlist.NetlistError(f"{args.top} has no input {port}")
        chains = [trace.chain(args.top, index) for index in range(args.chains)]
    except (netlist.NetlistError, OSError) as error:
        print(f"FAIL scan-check: {error}")
        return 1

    clocks = {int(item.split("=")[0]): item.split("=")[1] for item in args.chain_clock}
    misses = []
    owner = {}
    lines = []
    blocks = sorted((int(re.sub(r"\D", "", name) or -1), name)
                    for name, (master, _) in top.instances.items() if master in modules)
    for index, (members, inverted, out_index, passed) in enumerate(chains):
        if out_index != index:
            misses.append(f"chain {index} leaves at scan_out[{out_index}]")
        if not members:
            misses.append(f"chain {index} holds no flop")
            continue
        if len(members) > args.limit:
            misses.append(f"chain {index} holds {len(members)} flops, above {args.limit}")
        for path in members:
            if path in owner:
                misses.append(f"{path} is on chains {owner[path]} and {index}")
            owner[path] = index
        last = members[-1]
        if re.search(args.synchronizer_first, last.replace("\\", "")):
            misses.append(f"chain {index} ends on the synchronizer stage {last}")
        if args.block_chains:
            number, chain = divmod(index, args.block_chains)
            expected = [(name, chain) for block, name in blocks if block == number]
            own = [path for path in members if "/" not in path]
            if index < args.block_chains * len(blocks) and (passed != expected or own):
                misses.append(f"chain {index} passes {passed} and {len(own)} own flops, not {expected} alone")
            elif index >= args.block_chains * len(blocks) and passed:
                misses.append(f"chain {index} passes the blocks {passed}")
        roots = {trace.cell_source(path, "CLK") for path in members}
        expected = clocks.get(index, args.default_clock)
        if roots != {(expected, 0)}:
            found = sorted(f"{'inverted ' if inverted else ''}{root}" for root, inverted in roots)
            misses.append(f"chain {index} is clocked from {found}, not {expected} alone")
        lines.append((index, len(members), inverted, expected, last))

    # Shift enable of every scan flop and clock gate
    enables = [path for path in trace.cells(args.top, SCAN_FLOP) + trace.cells(args.top, CLOCK_GATE)
               if trace.cell_source(path, "SE") != ("scan_en", 0)]
    for path in enables[:10]:
        misses.append(f"{path} takes its SE from {trace.cell_source(path, 'SE')}, not scan_en")
    if len(enables) > 10:
        misses.append(f"{len(enables) - 10} more cells take their SE from elsewhere")

    # Flops off the chains
    everything = trace.cells(args.top, FLOP)
    allowed = [path for path in everything if path not in owner
               and any(fnmatch.fnmatchcase(path.replace("\\", ""), glob) for glob in args.unscanned)]
    off_chain = [path for path in everything if path not in owner and path not in allowed]
    for path in off_chain[:10]:
        misses.append(f"flop {path} is on no chain")
    if len(off_chain) > 10:
        misses.append(f"{len(off_chain) - 10} more flops are on no chain")

    with open(args.table, "w") as table:
        table.write(f"// scan chains of {args.top}\n")
        table.write(f"localparam int CHAINS = {args.chains};\n")
        table.write("localparam int CHAIN_LENGTH [CHAINS] = '{"
                    + ", ".join(str(len(chain[0])) for chain in chains) + "};\n")
        table.write("localparam bit CHAIN_INVERTS [CHAINS] = '{"
                    + ", ".join(str(chain[1]) for chain in chains) + "};\n")

    print(f"{'Chain':>5}  {'Flops':>6}  {'Inverts':>7}  {'Clock':<6}  Last flop")
    for index, length, inverted, clock, last in lines:
        print(f"{index:>5}  {length:>6}  {'yes' if inverted else 'no':>7}  {clock:<6}  {last}")
    print(f"flops {len(everything)}, on chains {len(owner)}, allowed off chains {len(allowed)}")
    for path in allowed:
        print(f"  off chain by rule: {path}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"FAIL scan-check: {len(misses)} misses in {args.top}")
        return 1
    print(f"PASS scan-check trace: {args.top}, {args.chains} chains, longest {max(len(chain[0]) for chain in chains)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
