#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

TARGET_UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 4.0
ASPECT = 5.0
ASPECT_TOLERANCE = 0.05
CHANNEL_RANGE = (8.0, 10.0)
KEEPOUT = 1.0
SCAN_CHAINS = 16
PIN_LAYERS = {"M5", "M6", "M7"}
ALLOWED_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
MACRO_ORIENTATIONS = {"N", "FN"}
ROW_MACROS = ("fakeram_256x128", "fakeram_256x64")
PIN_SIDES = [
    (r"^tcp_(valid|first|last|data|session|bytes|ready)(\[|$)", "north"),
    (r"^desc_", "north"),
    (r"^rec_", "south"),
    (r"^ring_out_", "east"),
    (r"^(core_clk|tcp_clk|ring_clk|scan_clk|core_rst_n|tcp_rst_n|ring_rst_n|test_mode|scan_en|scan_in|scan_out|ring_in_)", "west"),
]
SYNC_FIRST_STAGE = re.compile(r"(^|[./])(rst_)?meta(\\?\[\d+\\?\])?(\$\w*)?$")
NON_SCAN = re.compile(r"(^|[./])(meta|sync)(\\?\[\d+\\?\])?(\$\w*)?$|(reset_sync|rst_sync)[^./]*[./]")
CLOCK_PASS = {"BUF": "A", "INV": "A", "CKINV": "A", "ICG": "CLK", "HB": "A"}


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def read_settings(path):
    script = (
        f"source {{{path}}}\n"
        "foreach name {max_routing_layer min_routing_layer min_clock_layer cell_lefs macro_lefs tech_lef core_margin target_utilization aspect_ratio scan_chain_count} {\n"
        "  puts \"$name=[set $name]\"\n"
        "}\n"
    )
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    settings = {}
    for line in output.splitlines():
        key, _, value = line.partition("=")
        settings[key] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "net_layers": set()}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    section = text.split("\nCOMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / units, y=int(place.group(3)) / units, orient=place.group(4))
        design["components"][name] = entry

    section = text.split("\nPINS", 1)[1].split("END PINS", 1)[0]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        special = "+ SPECIAL" in block
        design["pins"][name] = {
            "layers": [layer[0] for layer in layers],
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "special": special,
        }

    special = text.split("\nSPECIALNETS", 1)
    if len(special) > 1:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (\w+)", special[1].split("END SPECIALNETS", 1)[0]))
    section = text.split("\nNETS", 1)[1].split("END NETS", 1)[0]
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0]
        terms = re.findall(r"\( (\S+) (\S+) \)", block.split("+", 1)[0])
        design["nets"][name] = terms
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed DEF")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()
    check = Check()

    # Read the inputs
    for path in (args.design, args.settings):
        if not os.path.isfile(path):
            print(f"check_floorplan: FAIL input {path} is missing")
            return 1
    print(f"check_floorplan: reading {args.settings}")
    settings = read_settings(args.settings)
    print(f"check_floorplan: reading {args.design}")
    design = read_def(args.design)
    sizes = read_lef_sizes(settings["cell_lefs"].split() + settings["macro_lefs"].split())
    components = design["components"]
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)

    # Check the outline and the utilization
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.result("outline", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"die {width:.2f} x {height:.2f} um, {aspect:.3f}:1 (want {ASPECT}:1)")
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    check.result("masters", not unknown, f"{len(unknown)} masters without a LEF size {unknown[:3]}")
    unplaced = [n for n, c in components.items() if c["status"] is None]
    check.result("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
               if c["master"] in sizes and not re.match(r"(FILLER|DECAP)", c["master"]))
    utilization = 100.0 * area / ((core[2] - core[0]) * (core[3] - core[1]))
    check.result("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of the core (target {TARGET_UTILIZATION}% within {UTILIZATION_TOLERANCE})")

    # Check the macros: orientation, row, keep-outs and channels
    def box(entry):
        w, h = sizes[entry["master"]]
        if entry["orient"] in ("W", "E", "FW", "FE"):
            w, h = h, w
        return (entry["x"], entry["y"], entry["x"] + w, entry["y"] + h)

    macros = {n: c for n, c in components.items() if c["master"] in sizes and sizes[c["master"]][1] > 10 and c["status"]}
    check.result("macro count", len(macros) == 35, f"{len(macros)} macros (want 35)")
    turned = [f"{n} {c['orient']}" for n, c in macros.items() if c["orient"] not in MACRO_ORIENTATIONS]
    check.result("macro orientation", not turned, f"{len(turned)} macros not R0 or MY {turned[:3]}")
    boxes = {n: box(c) for n, c in macros.items()}
    outside = [n for n, b in boxes.items() if b[0] < core[0] - 1e-6 or b[2] > core[2] + 1e-6 or b[1] < core[1] - 1e-6 or b[3] > core[3] + 1e-6]
    row = [n for n, c in macros.items() if c["master"] in ROW_MACROS]
    row_west = min(boxes[n][0] for n in row)
    row_east = max(boxes[n][2] for n in row)
    check.result("macro row", not outside, f"row {row_west:.2f} to {row_east:.2f} um in core {core[0]:.2f} to {core[2]:.2f} um, {len(outside)} macros outside")
    clash = [(a, b) for i, a in enumerate(sorted(boxes)) for b in sorted(boxes)[i + 1:] if overlaps(boxes[a], boxes[b])]
    check.result("macro overlap", not clash, f"{len(clash)} overlapping pairs")

    # Find each channel: an MY macro's east edge facing an R0 macro's west edge
    channels = []
    bad_channels = []
    for name, entry in macros.items():
        if entry["orient"] != "FN":
            continue
        mine = boxes[name]
        facing = [boxes[n] for n, e in macros.items() if e["orient"] == "N" and boxes[n][0] >= mine[2] - 1e-6
                  and overlaps((mine[2], mine[1], boxes[n][0] + 1, mine[3]), boxes[n])]
        if not facing:
            continue
        east = min(facing, key=lambda b: b[0])
        gap = east[0] - mine[2]
        if gap > CHANNEL_RANGE[1] + 5:
            continue
        channels.append((mine[2], max(mine[1], east[1]), east[0], min(mine[3], east[3])))
        if not CHANNEL_RANGE[0] <= gap <= CHANNEL_RANGE[1] + 0.1:
            bad_channels.append(f"{name} {gap:.2f} um")
    check.result("channels", len(channels) >= 13 and not bad_channels,
                 f"{len(channels)} channels, {len(bad_channels)} outside {CHANNEL_RANGE[0]} to {CHANNEL_RANGE[1]} um {bad_channels[:3]}")
    keepouts = [(b[0] - KEEPOUT, b[1] - KEEPOUT, b[2] + KEEPOUT, b[3] + KEEPOUT) for b in boxes.values()]
    in_channel = []
    in_keepout = []
    for name, entry in components.items():
        if name in macros or entry["status"] is None or entry["master"] not in sizes:
            continue
        cell = box(entry)
        if any(overlaps(cell, c) for c in channels):
            in_channel.append(name)
        elif any(overlaps(cell, k) for k in keepouts):
            in_keepout.append(name)
    check.result("channels free", not in_channel, f"{len(in_channel)} cells in channels {in_channel[:3]}")
    check.result("keep-outs", not in_keepout, f"{len(in_keepout)} cells within {KEEPOUT} um of a macro {in_keepout[:3]}")

    # Check pin sides and layers
    holds = [boxes[n] for n in macros if re.search(r"hold_row\d+_col\d+", n)]
    contexts = [boxes[n] for n in macros if re.search(r"ctx_bank\d+_", n)]
    hold_span = (min(b[0] for b in holds), max(b[2] for b in holds)) if holds else (0, 0)
    datapath_east = min(b[0] for b in contexts) if contexts else 0
    wrong_side = []
    wrong_layer = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = None
        for pattern, edge in PIN_SIDES:
            if re.match(pattern, name):
                side = edge
                break
        x, y = pin["x"], pin["y"]
        if x is None:
            wrong_side.append(f"{name} unplaced")
            continue
        actual = {abs(x - die[0]) < 0.5: "west", abs(x - die[2]) < 0.5: "east", abs(y - die[1]) < 0.5: "south", abs(y - die[3]) < 0.5: "north"}.get(True)
        if side is None or actual != side:
            wrong_side.append(f"{name} on {actual}")
        elif name.startswith("tcp_") and side == "north" and x > datapath_east:
            wrong_side.append(f"{name} east of the datapath")
        elif name.startswith("desc_") and not datapath_east <= x <= hold_span[0]:
            wrong_side.append(f"{name} outside the session band")
        elif name.startswith("rec_") and not hold_span[0] <= x <= hold_span[1]:
            wrong_side.append(f"{name} not below the held records")
        if not set(pin["layers"]) <= PIN_LAYERS:
            wrong_layer.append(f"{name} {pin['layers']}")
    check.result("pin sides", not wrong_side, f"{len(wrong_side)} pins off their edge {wrong_side[:3]}")
    check.result("pin layers", not wrong_layer, f"{len(wrong_layer)} pins off M5 to M7 {wrong_layer[:3]}")

    # Check the routing layers
    top = settings["max_routing_layer"]
    supply_pins = {layer for pin in design["pins"].values() if pin["special"] for layer in pin["layers"]}
    used = design["special_layers"] | design["net_layers"] | supply_pins | {l for p in design["pins"].values() for l in p["layers"]}
    stray = sorted(l for l in used if l.startswith("M") or l == "Pad")
    stray = [l for l in stray if l not in ALLOWED_LAYERS]
    check.result("routing layers", top in ALLOWED_LAYERS and settings["min_routing_layer"] in ALLOWED_LAYERS and not stray,
                 f"settings {settings['min_routing_layer']} to {top}, shapes above M7: {stray}")
    check.result("supply pins", supply_pins == {"M7"}, f"block supply pins on {sorted(supply_pins)} (want M7)")

    # Trace the scan chains through the netlist
    pin_net = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            if inst == "PIN" or (inst in components and pin in ("Y", "QN", "GCLK", "Q", "H", "L")):
                drivers[net] = (inst, pin)

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            master = components[source]["master"]
            passes = [p for prefix, p in CLOCK_PASS.items() if master.startswith(prefix)]
            if not passes:
                return source
            net = pin_net.get((source, passes[0]))
        return None

    scan_flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}

    def next_stage(net, index):
        # Follow buffers and inverters that repair or the odd-length fix put in
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                terms = design["nets"].get(current, [])
                if ("PIN", f"scan_out[{index}]") in terms:
                    return "end", None
                loads = [i for i, p in terms if p == "SI" and i in scan_flops]
                if loads:
                    return "flop", loads
                for inst, pin in terms:
                    if inst in components and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components[inst]["master"]):
                        following.append(pin_net.get((inst, "Y")))
            frontier = [n for n in following if n]
            if not frontier:
                break
        return "open", None

    chained = set()
    chains = []
    for index in range(int(settings["scan_chain_count"])):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        members = []
        ended = False
        for _ in range(len(scan_flops) + 1):
            kind, loads = next_stage(net, index)
            if kind == "end":
                ended = True
                break
            if kind == "open" or len(loads) > 1:
                break
            members.append(loads[0])
            net = pin_net.get((loads[0], "QN"))
        chains.append((index, members, ended))
        chained.update(members)
    broken = [i for i, members, ended in chains if not ended or not members]
    check.result("scan chains", len(chains) == SCAN_CHAINS and not broken,
                 f"{len(chains)} chains (want {SCAN_CHAINS}), {len(broken)} not running from scan_in to scan_out {broken[:4]}")
    loose = scan_flops - chained
    check.result("scan coverage", not loose, f"{len(chained)} of {len(scan_flops)} scan flops on a chain, {len(loose)} left {sorted(loose)[:3]}")
    mixed = []
    roots = defaultdict(int)
    for index, members, ended in chains:
        domains = {clock_root(m) for m in members if m}
        if len(domains) != 1 or None in domains:
            mixed.append(f"{index}: {sorted(map(str, domains))[:3]}")
        else:
            roots[domains.pop()] += 1
    all_roots = {clock_root(f) for f in scan_flops}
    check.result("chain domains", not mixed and set(roots) == all_roots,
                 f"{len(mixed)} chains span clock domains {mixed[:2]}; chains by clock root {dict(roots)}; roots {len(all_roots)}")
    sync_ends = [f"{i}: {m[-1]}" for i, m, _ in chains if m and m[-1] and SYNC_FIRST_STAGE.search(m[-1])]
    sync_members = [f for f in chained if SYNC_FIRST_STAGE.search(f)]
    check.result("chain ends", not sync_ends and not sync_members,
                 f"{len(sync_ends)} chains end on a synchronizer first stage, {len(sync_members)} such stages on chains")

    plain = [n for n, c in components.items() if re.match(r"DFF", c["master"]) and not NON_SCAN.search(n)]
    check.result("scan swap", not plain, f"{len(plain)} plain flops outside the synchronizers {plain[:3]}")

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
