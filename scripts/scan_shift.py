#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\d+)_ASAP7_75t_(R|L|SL)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
LINK_LIMIT = 64


def log(text):
    print(f"scan_shift: {text}", flush=True)


def net_name(text):
    return text.strip()


def read_order(path):
    chains = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        index, clock, name = line.split(None, 2)
        # Drop the database's escapes, which the netlist writes as one escaped name
        name = re.sub(r"\\(.)", r"\1", name.strip())
        chain = chains.setdefault(int(index), {"clock": clock, "flops": []})
        if chain["clock"] != clock:
            raise ValueError(f"chain {index} has flops of {chain['clock']} and {clock}")
        chain["flops"].append(name)
    if sorted(chains) != list(range(len(chains))):
        raise ValueError(f"chain indices are not 0 to {len(chains) - 1}")
    return chains


def read_listing(path):
    inverters = {}
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        inverters[int(words[0])] = words[4] == "yes"
    return inverters


def read_model_outputs(paths):
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;,)]*(?:,\s*(?!input|output|inout)\w+)*)", match.group(2)):
                words = re.findall(r"\b(\w+)\b", re.sub(r"\[[^\]]*\]", "", declaration.group(1)))
                names.update(word for word in words if word not in ("logic", "wire", "reg", "signed"))
            outputs[match.group(1)] = names
    return outputs


def read_netlist(path, top):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule", text, re.S)
    if not body:
        raise ValueError(f"module {top} not found")
    ports = {}
    instances = {}
    aliases = {}
    for statement in body.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            ports[match.group(4)] = (match.group(1), int(match.group(2) or 0) - int(match.group(3) or 0) + 1)
            continue
        if head == "wire" or head.startswith("("):
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                pins[pin] = [net_name(part) for part in net[1:-1].split(",")]
            elif net:
                pins[pin] = net_name(net)
        instances[name.lstrip("\\")] = (cell, pins)
    return ports, instances, aliases


class Tracer:
    def __init__(self, instances, aliases, outputs):
        self.instances = instances
        self.aliases = aliases
        self.drivers = {}
        missing = set()
        for name, (cell, pins) in instances.items():
            base = FLAVOUR.sub("_ASAP7_75t_R", cell)
            if base not in outputs:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                if pin in outputs[base]:
                    for single in net if isinstance(net, list) else [net]:
                        self.drivers[single] = (name, pin)
        self.missing = sorted(missing)

    # Walk back from a net through buffers and inverters to its first other driver or a port
    def back(self, net):
        inversions = 0
        cells = []
        for _ in range(LINK_LIMIT):
            net = self.aliases.get(net, net)
            driver = self.drivers.get(net)
            if driver is None:
                return net, None, inversions, cells
            name, pin = driver
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                cells.append(cell)
                net = pins.get("A")
                continue
            return net, name, inversions, cells
        raise ValueError(f"more than {LINK_LIMIT} cells behind {net}")


def clock_of(tracer, flop, cache):
    clock_net = tracer.instances[flop][1].get("CLK")
    if clock_net in cache:
        return cache[clock_net]
    # Follow the tree to the root mux, then its functional input to a port
    _, driver, _, _ = tracer.back(clock_net)
    result = "none"
    if driver and driver.endswith("_clock_mux.u_select"):
        select_pins = tracer.instances[driver][1]
        port, port_driver, _, _ = tracer.back(select_pins.get("A1"))
        test_port, _, _, _ = tracer.back(select_pins.get("B1"))
        result = port if port_driver is None else f"{port_driver} (not a port)"
        if test_port != "scan_clk":
            result += f" (test input {test_port})"
    elif driver:
        result = f"{driver} ({tracer.instances[driver][0]})"
    cache[clock_net] = result
    return result


def enable_of(tracer, flop, cache):
    enable_net = tracer.instances[flop][1].get("SE")
    if enable_net not in cache:
        source, driver, inversions, _ = tracer.back(enable_net)
        if driver is not None:
            cache[enable_net] = f"{driver} ({tracer.instances[driver][0]})"
        else:
            cache[enable_net] = f"{'inverted ' if inversions % 2 else ''}{source}"
    return cache[enable_net]


def trace_chains(chains, inverters, ports, instances, tracer, report):
    errors = []
    known = {flop for chain in chains.values() for flop in chain["flops"]}
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}

    # Match the scan flops of the netlist to the order
    for flop in sorted(known - scan_flops):
        errors.append(f"{flop} is in the order but is not a scan flop of the netlist")
    for flop in sorted(scan_flops - known):
        errors.append(f"{flop} is a scan flop of the netlist but in no chain")
    for name in ("scan_in", "scan_out"):
        width = ports.get(name, ("", 0))[1]
        if width != len(chains):
            errors.append(f"port {name} is {width} bits wide for {len(chains)} chains")
    log(f"trace {len(scan_flops)} scan flops in the netlist, {len(known)} in the order, {len(errors)} differences")
    for error in errors[:10]:
        log(f"trace   {error}")
        report.write(f"{error}\n")

    # Walk each chain backwards from scan_out
    clock_cache = {}
    enable_cache = {}
    polarity = {}
    for index, chain in chains.items():
        flops = chain["flops"]
        link_inversions = 0
        link_cells = 0
        chain_errors = []
        source, driver, inversions, cells = tracer.back(f"scan_out[{index}]")
        expected = flops[-1]
        if driver != expected:
            chain_errors.append(f"scan_out[{index}] is driven by {driver or source}, not by {expected}")
        link_inversions += inversions
        link_cells += len(cells)
        for position in range(len(flops) - 1, -1, -1):
            flop = flops[position]
            if flop not in instances:
                continue
            cell, pins = instances[flop]
            if pins.get("QN") is None:
                chain_errors.append(f"{flop} has no QN connection")
            if pins.get("SI") is None:
                chain_errors.append(f"{flop} SI is unconnected")
                continue
            source, driver, inversions, cells = tracer.back(pins["SI"])
            link_inversions += inversions
            link_cells += len(cells)
            if position == 0:
                if driver is not None or source != f"scan_in[{index}]":
                    chain_errors.append(f"{flop} SI comes from {driver or source}, not from scan_in[{index}]")
            elif driver != flops[position - 1]:
                chain_errors.append(f"{flop} SI comes from {driver or source}, not from {flops[position - 1]}")
            elif instances[driver][1].get("QN") != source:
                chain_errors.append(f"{flop} SI is not fed from the QN of {driver}")
            enable = enable_of(tracer, flop, enable_cache)
            if enable != "scan_en":
                chain_errors.append(f"{flop} SE comes from {enable}, not from scan_en")
            clock = clock_of(tracer, flop, clock_cache)
            if clock != chain["clock"]:
                chain_errors.append(f"{flop} is clocked by {clock} in shift, not by {chain['clock']}")

        # Expect the polarity that the stitcher wrote, and compare the netlist with it
        inverted = (len(flops) + link_inversions) % 2 == 1
        polarity[index] = inverted
        if index in inverters:
            polarity[index] = (len(flops) + inverters[index]) % 2 == 1
            if inverted != polarity[index]:
                chain_errors.append(f"reads out {'inverted' if inverted else 'true'}, unlike the listing")
        verdict = "ok" if not chain_errors else "FAIL"
        line = (f"chain {index} {chain['clock']} {len(flops)} flops, {link_cells} link cells "
                f"({link_inversions} inverting), reads out {'inverted' if inverted else 'true'}: {verdict}")
        log(f"trace {line}")
        report.write(line + "\n")
        for error in chain_errors[:10]:
            log(f"trace   {error}")
            report.write(f"  {error}\n")
        if len(chain_errors) > 10:
            log(f"trace   and {len(chain_errors) - 10} more")
        errors.extend(chain_errors)
    return errors, polarity


def write_chain_table(path, chains, polarity, source):
    indices = sorted(chains)
    lengths = ", ".join(str(len(chains[index]["flops"])) for index in indices)
    inverted = ", ".join("1'b1" if polarity[index] else "1'b0" for index in indices)
    clocks = ", ".join(f'"{chains[index]["clock"]}"' for index in indices)
    with open(path, "w") as table:
        table.write(f"// Generated by scripts/scan_shift.py from {source}\n")
        table.write(f"localparam int CHAIN_COUNT = {len(indices)};\n")
        table.write(f"localparam int LONGEST_CHAIN = {max(len(chains[index]['flops']) for index in indices)};\n")
        table.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        table.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        table.write(f"localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{{{clocks}}};\n")


def write_unknown(path, instances, aliases, tracer, chain_count, outputs, pattern, scan_pin):
    matcher = re.compile(pattern)
    stages = 0
    scan_flops = 0
    shared = 0

    # Leave out a pin whose net also carries a chain link, since forcing the pin forces the whole net
    def resolve(net):
        for _ in range(LINK_LIMIT):
            if net not in aliases:
                return net
            net = aliases[net]
        return net

    link_nets = set()
    starts = [pins["SI"] for cell, pins in instances.values() if SCAN_FLOP.match(cell) and "SI" in pins]
    starts += [f"scan_out[{index}]" for index in range(chain_count)]
    for net in starts:
        for _ in range(LINK_LIMIT):
            net = resolve(net)
            link_nets.add(net)
            driver = tracer.drivers.get(net)
            if driver is None:
                break
            cell, pins = instances[driver[0]]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                break
            net = pins.get("A")

    with open(path, "w") as table:
        table.write("// Generated by scripts/scan_shift.py\n")
        table.write("initial begin\n")
        for name in sorted(instances):
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and scan_pin in pins:
                if scan_pin != "SI" and resolve(pins[scan_pin]) in link_nets:
                    shared += 1
                else:
                    table.write(f"  force dut.\\{name} .{scan_pin} = 1'bx;\n")
                    scan_flops += 1
            if not matcher.search(name):
                continue
            base = FLAVOUR.sub("_ASAP7_75t_R", cell)
            for pin in sorted(pins):
                if pin in outputs.get(base, ()):
                    table.write(f"  force dut.\\{name} .{pin} = 1'bx;\n")
            stages += 1
        table.write("end\n")
        table.write(f"localparam int UNKNOWN_FLOPS = {stages};\n")
        table.write(f"localparam int UNKNOWN_INPUTS = {scan_flops};\n")
        table.write(f"localparam string UNKNOWN_PIN = \"{scan_pin}\";\n")
    return stages, scan_flops, shared


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--order", required=True, help="chain order written by the stitcher")
    parser.add_argument("--listing", help="chain listing written by the stitcher, for the output inverters")
    parser.add_argument("--top", default="fse")
    parser.add_argument("--cells", nargs="+", required=True, help="standard cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="macro models")
    parser.add_argument("--tb", required=True, help="fixed testbench")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--sim", required=True, help="simulator command, which takes the file list last")
    parser.add_argument("--unknown", default=r"u_sync_\w+\.meta",
                        help="instances whose outputs are held unknown for the whole shift")
    parser.add_argument("--unknown-pin", default="D", help="scan flop input held unknown for the whole shift")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()

    # Read the inputs
    for path in [args.netlist, args.order, args.tb] + args.cells + args.macros + ([args.listing] if args.listing else []):
        if not os.path.isfile(path):
            log(f"input {path} is missing")
            print("SCAN SHIFT FAIL: missing input")
            return 1
    try:
        log(f"reading {args.order}")
        chains = read_order(args.order)
        inverters = read_listing(args.listing) if args.listing else {}
        log(f"{len(chains)} chains, {sum(len(chain['flops']) for chain in chains.values())} flops in the order")
        log(f"reading {args.netlist}")
        ports, instances, aliases = read_netlist(args.netlist, args.top)
        outputs = read_model_outputs(args.cells + args.macros)
    except (OSError, ValueError, IndexError) as error:
        log(f"cannot read the inputs: {error}")
        print("SCAN SHIFT FAIL: unreadable input")
        return 1
    tracer = Tracer(instances, aliases, outputs)
    log(f"{len(instances)} instances, {len(tracer.drivers)} driven nets")
    if tracer.missing:
        log(f"no model for {', '.join(tracer.missing)}")
        print("SCAN SHIFT FAIL: cells without a model")
        return 1

    # Trace every chain in the netlist
    with open(os.path.join(args.out, "trace.txt"), "w") as report:
        errors, polarity = trace_chains(chains, inverters, ports, instances, tracer, report)
    log(f"trace: {len(errors)} errors, {time.time() - started:.0f} s")

    # Map the threshold flavours onto the RVT models, which are the only ones the kit ships
    netlist_copy = os.path.join(args.out, "netlist.v")
    with open(args.netlist) as source, open(netlist_copy, "w") as target:
        for line in source:
            target.write(FLAVOUR.sub("_ASAP7_75t_R", line))

    # Write the chain table and file list
    write_chain_table(os.path.join(args.out, "scan_chains.svh"), chains, polarity, os.path.basename(args.order))

    # Hold the first synchronizer stages and the scan flops' functional inputs unknown, so that the shift is
    # seen not to depend on them
    stages, scan_flops, shared = write_unknown(os.path.join(args.out, "unknown.svh"), instances, aliases, tracer,
                                               len(chains), outputs, args.unknown, args.unknown_pin)
    log(f"{stages} instances match {args.unknown} and {scan_flops} scan flop {args.unknown_pin} pins are held unknown; "
        f"{shared} {args.unknown_pin} pins share a net with a chain link and are left out")
    if stages == 0 or scan_flops == 0:
        print("SCAN SHIFT FAIL: nothing to hold unknown")
        return 1
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as files:
        files.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in args.cells + [netlist_copy] + args.macros + [args.tb]:
            files.write(os.path.abspath(path) + "\n")

    # Run the simulation
    command = shlex.split(args.sim) + [file_list]
    log_path = os.path.join(args.out, "sim.log")
    log(f"simulating, log in {log_path}")
    with open(log_path, "w") as sim_log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            log(f"cannot start the simulator: {error}")
            print("SCAN SHIFT FAIL: no simulation")
            return 1
        passed = False
        for line in process.stdout:
            sim_log.write(line)
            if line.startswith(("scan_shift:", "SCAN SHIFT")):
                print(line, end="", flush=True)
            passed = passed or line.startswith("SCAN SHIFT PASS")
        status = process.wait()
    if status != 0:
        with open(log_path) as sim_log:
            for line in sim_log.readlines()[-15:]:
                if not line.startswith(("scan_shift:", "SCAN SHIFT")):
                    print(f"  {line}", end="")
    log(f"simulator exit {status}, {time.time() - started:.0f} s")

    if errors or status != 0 or not passed:
        print(f"SCAN SHIFT FAIL: {len(errors)} trace errors, simulation {'passed' if passed and status == 0 else 'failed'}")
        return 1
    print("SCAN SHIFT PASS: trace and simulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
