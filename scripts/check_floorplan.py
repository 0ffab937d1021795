#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Exit status 0 when every target holds, 1 when one fails.
"""

import argparse
import glob
import math
import os
import re
import sys

from spare_reach import KINDS, LayoutError, judge_spares, read_changes, spare_use

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

UTILIZATION = 0.54
UTILIZATION_GROWTH = 0.04
HALO_UM = 2.0
PLAIN_CHANNEL_MAX_UM = 12.0
ROW_MIN_UM = 14.0
TRACK_SHARE = 0.6
LAYER_ADJUSTMENT = 0.25
BAND_LAYERS = ("M2", "M4", "M6")
SUPPLY_PERIOD_UM = 12.0
TOP_LAYER = {"ilm_engine": "M6", "ilm_top": "M7"}
SUPPLY_LAYER = {"ilm_engine": "M6", "ilm_top": "M9"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDFL)")
SCAN_FLOP = re.compile(r"^SDFH")
SPARE = re.compile(r"^spare_")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.split() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    for words in statements(text, "COMPONENTS"):
        item = {"master": words[2], "placed": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                item["placed"] = (int(words[index + 2]) / units, int(words[index + 3]) / units)
                item["orient"] = words[index + 5]
                item["status"] = word
            if word == "HALO":
                item["halo"] = [int(v) / units for v in words[index + 1:index + 5]]
        components[words[1]] = item
    pins = {}
    for words in statements(text, "PINS"):
        item = {"net": None, "direction": None, "use": "SIGNAL", "shapes": []}
        shape = None
        for index, word in enumerate(words):
            if word == "NET":
                item["net"] = words[index + 1]
            elif word == "DIRECTION":
                item["direction"] = words[index + 1]
            elif word == "USE":
                item["use"] = words[index + 1]
            elif word == "LAYER":
                values = [int(words[index + k]) / units for k in (3, 4, 7, 8)]
                shape = [words[index + 1], values]
            elif word in ("PLACED", "FIXED", "FIRM") and shape:
                x, y = int(words[index + 2]) / units, int(words[index + 3]) / units
                box = shape[1]
                item["shapes"].append((shape[0], (x + box[0], y + box[1], x + box[2], y + box[3])))
                shape = None
        pins[words[1]] = item
    nets = {}
    for words in statements(text, "NETS"):
        # connections come before the first option, routed points after it
        if "+" in words:
            words = words[:words.index("+")]
        pairs = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[1]] = pairs
    rows = []
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets, "rows": rows,
            "design": design.group(1) if design else None}


def read_lefs(paths):
    macros = {}
    layers = {}
    grid = 0.001
    for path in paths:
        text = open(path).read()
        found = re.search(r"MANUFACTURINGGRID\s+(\S+)\s*;", text)
        if found:
            grid = float(found.group(1))
        for layer in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            # a horizontal layer's tracks step by the second of two pitches
            pitch = re.search(r"^\s*PITCH\s+([0-9.]+)(?:\s+([0-9.]+))?", layer.group(2), re.M)
            if pitch and "TYPE ROUTING" in layer.group(2):
                layers[layer.group(1)] = float(pitch.group(2) or pitch.group(1))
        for macro in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            body = macro.group(2)
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\S+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            macros[macro.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": re.search(r"CLASS\s+(\S+)", body).group(1),
                "pins": pins,
            }
    return macros, layers, grid


def footprint(component, macros):
    master = macros[component["master"]]
    x, y = component["placed"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return (x, y, x + master["height"], y + master["width"])
    return (x, y, x + master["width"], y + master["height"])


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def bus_base(name):
    return re.sub(r"\\?\[\d+\\?\]$", "", name)


def read_setting(path, name):
    match = re.search(r"^set %s (\S+)" % name, open(path).read(), re.M)
    return float(match.group(1)) if match else None


def check_spares(design, macros, listed, failures):
    masters = {name: component["master"] for name, component in design["components"].items()
               if SPARE.match(name) and component["master"] in macros}
    try:
        spares = spare_use(masters, lambda master: macros[master]["pins"], design["nets"])
    except LayoutError as error:
        failures.items.append(str(error))
        return
    # spare flops are judged with the chains below; a used one would be a
    # functional flop outside every chain, since the stitch takes no spare
    failures.items.extend(judge_spares(spares, listed, [kind for kind in KINDS if kind != "dff"]))
    for name in sorted(listed):
        if name in spares and spares[name]["kind"] == "dff":
            failures.items.append("spare flop %s is listed as used, but the chains take no spare flop" % name)
    if listed:
        used = sorted(name for name, spare in spares.items() if spare["used"])
        print("spares used %d, as the change list names: %s" % (len(used), " ".join(used)))


def check_common(design, macros, grid, level, failures, flow_dir, signoff_toml, engine_table, listed):
    die = design["die"]
    core = (die[2] - die[0]) * (die[3] - die[1])
    cell_area = 0.0
    spare_area = 0.0
    macro_area = 0.0
    plain = []
    scan = []
    spares = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        failures.check(master is not None, "no LEF for %s (%s)" % (name, component["master"]))
        if master is None:
            continue
        failures.check(component["placed"] is not None, "%s is not placed" % name)
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif not PHYSICAL.match(component["master"]):
            cell_area += area
            if SPARE.match(name):
                spare_area += area
        if PLAIN_FLOP.match(component["master"]):
            plain.append(name)
        elif SCAN_FLOP.match(component["master"]) and SPARE.match(name):
            spares.append(name)
        elif SCAN_FLOP.match(component["master"]):
            scan.append(name)

    # utilization, spares counted since they take rows
    utilization = (cell_area + macro_area) / core
    print("utilization %.1f%% with spares, %.1f%% without (cells %.0f um2 of which spares %.0f um2, "
          "macros %.0f um2, core %.0f um2, no taps, filler or decap)" % (
              100 * utilization, 100 * (cell_area - spare_area + macro_area) / core,
              cell_area, spare_area, macro_area, core))
    if level == "ilm_engine":
        failures.check(UTILIZATION - 0.01 <= utilization <= UTILIZATION + UTILIZATION_GROWTH,
                       "utilization %.1f%% with spares outside %.0f%% to %.0f%%" % (
                           100 * utilization, 100 * (UTILIZATION - 0.01),
                           100 * (UTILIZATION + UTILIZATION_GROWTH)))
        setting = read_setting(os.path.join(flow_dir, "2_floorplan.ilm_engine.tcl"), "utilization")
        failures.check(setting == UTILIZATION, "floorplan utilization setting %s, not %s" % (setting, UTILIZATION))

    # keep-outs and macro legality
    blocks = {n: c for n, c in design["components"].items()
              if c["master"] in macros and macros[c["master"]]["class"].startswith("BLOCK")}
    halo_setting = read_setting(os.path.join(flow_dir, "2_floorplan.%s.tcl" % level), "halo")
    failures.check(halo_setting is not None and halo_setting >= HALO_UM,
                   "floorplan halo setting %s under %.1f um" % (halo_setting, HALO_UM))
    keepouts = {}
    for name, block in blocks.items():
        box = footprint(block, macros)
        failures.check(block.get("status") in ("FIXED", "FIRM"), "macro %s is not fixed" % name)
        failures.check(all(abs(v / grid - round(v / grid)) < 1e-6 for v in block["placed"]),
                       "macro %s is off the manufacturing grid" % name)
        failures.check(box[0] >= die[0] - 1e-6 and box[1] >= die[1] - 1e-6 and
                       box[2] <= die[2] + 1e-6 and box[3] <= die[3] + 1e-6, "macro %s leaves the die" % name)
        halo = block["halo"]
        if failures.check(halo is not None and min(halo) >= HALO_UM - 1e-6,
                          "macro %s has no keep-out of %.1f um (%s)" % (name, HALO_UM, halo)):
            keepouts[name] = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
        for other, other_block in blocks.items():
            if other > name and overlap(box, footprint(other_block, macros)):
                failures.items.append("macros %s and %s overlap" % (name, other))
    intruders = 0
    for name, component in design["components"].items():
        if name in blocks or component["placed"] is None or component["master"] not in macros:
            continue
        if PHYSICAL.match(component["master"]):
            continue
        box = footprint(component, macros)
        for keepout in keepouts.values():
            if overlap(box, keepout):
                intruders += 1
                break
    failures.check(intruders == 0, "%d standard cells inside macro keep-outs" % intruders)
    taps = {}
    for component in design["components"].values():
        if component["master"].startswith("TAPCELL") and component["placed"]:
            taps.setdefault(round(component["placed"][1], 3), []).append(component["placed"][0])
    bare = [row for row in design["rows"]
            if not any(row[0] - 1e-6 <= x < row[0] + row[2] for x in taps.get(round(row[1], 3), []))]
    failures.check(not bare, "%d rows have no tap, such as the one at %s" % (len(bare), bare[:1]))

    # scan flop swap and chains
    print("scan flops %d in chains, spare flops %d apart from them, plain flops %d" % (
        len(scan), len(spares), len(plain)))
    failures.check(not plain, "%d flops have no scan twin, such as %s" % (len(plain), plain[:3]))
    failures.check(scan, "no scan flops")
    stitched = check_chains(design, scan, spares, failures, engine_table)
    check_spares(design, macros, listed, failures)

    # routing layers
    top_layer = TOP_LAYER[level]
    toml = open(signoff_toml).read()
    for include in re.findall(r'^include\s*=\s*"([^"]+)"', toml, re.M):
        toml += open(include).read()
    failures.check(re.search(r'^top_layer\s*=\s*"%s"' % top_layer, toml, re.M),
                   "%s does not set top_layer %s" % (signoff_toml, top_layer))
    supply = re.search(r'^top_supply_layer\s*=\s*"(\S+)"', toml, re.M)
    failures.check(not supply or supply.group(1) == SUPPLY_LAYER[level],
                   "%s sets top_supply_layer %s, not %s" % (signoff_toml, supply and supply.group(1), SUPPLY_LAYER[level]))
    settings = re.search(r"set top_layer \[dict get \{([^}]*)\}", open(os.path.join(flow_dir, "common.tcl")).read())
    flow_layers = dict(zip(*[iter(settings.group(1).split())] * 2)) if settings else {}
    failures.check(flow_layers.get(level) == top_layer,
                   "the flow routes %s up to %s, not %s" % (level, flow_layers.get(level), top_layer))
    for name, pin in design["pins"].items():
        for layer, box in pin["shapes"]:
            limit = SUPPLY_LAYER[level] if pin["use"] in ("POWER", "GROUND") else top_layer
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit):
                failures.items.append("pin %s on %s, above %s" % (name, layer, limit))
    return stitched


def read_chain_table(path):
    if not os.path.exists(path):
        return None
    lengths = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3:
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def port_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def check_chains(design, scan, spares, failures, engine_table):
    components = design["components"]
    scan_set = set(scan)
    spare_set = set(spares)
    spare_pins = {}
    tied = set()
    engines = {n for n, c in components.items() if c["master"] == "ilm_engine"}
    driver = {}
    inputs = {}
    clock_input = {}
    port_of_net = {}
    sinks = []
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN":
                port_of_net[net] = pin
                if bus_base(pin) == "scan_in":
                    driver[net] = ("PIN", pin)
            elif inst in engines:
                # an engine chain is one node from its scan input to its scan output
                chain = re.match(r"^scan_(in|out)\[(\d+)\]$", pin)
                if chain and chain.group(1) == "out":
                    driver[net] = (inst, pin)
                elif chain:
                    sinks.append((net, (inst, int(chain.group(2)))))
                elif pin == "core_clk":
                    clock_input[inst] = net
            elif pin in ("Y", "QN", "GCLK"):
                driver[net] = (inst, pin)
            elif pin == "A":
                inputs[inst] = net
            elif pin == "CLK":
                clock_input[inst] = net
            if inst in scan_set and pin == "SI":
                sinks.append((net, inst))
            if inst in spare_set:
                spare_pins.setdefault(inst, {})[pin] = net
            if pin == "L" and inst in components and components[inst]["master"].startswith("TIELO"):
                tied.add(net)

    # an SI is traced back through buffers and inverters to its source.
    # a spare flop in the way is passed over and noted, so that a spare
    # stitched in fails as such and leaves the chain checks as they were
    def source(net, passed=None):
        for _ in range(64):
            inst, pin = driver.get(net, (None, None))
            if inst in spare_set:
                if passed is not None:
                    passed.append(inst)
                net = spare_pins[inst].get("SI")
                continue
            if inst is None or inst == "PIN" or pin == "QN" or inst in engines:
                return inst, pin
            if not re.match(r"^(BUF|INV|HB)", components[inst]["master"]):
                return inst, pin
            net = inputs.get(inst)
        return None, None

    def node_of(inst, pin):
        return (inst, port_index(pin)) if inst in engines else inst

    def describe(node):
        return "%s chain %d" % node if isinstance(node, tuple) else node

    successor = {}
    shifts_into = {}
    unstitched = 0
    forks = 0
    for net, node in sinks:
        passed = []
        origin, origin_pin = source(net, passed)
        for spare in passed:
            shifts_into.setdefault(spare, describe(node))
        if origin == "PIN":
            key = "PIN " + origin_pin
        elif (origin in scan_set or origin in engines) and node_of(origin, origin_pin) != node:
            key = node_of(origin, origin_pin)
        else:
            unstitched += 1
            continue
        forks += key in successor
        successor[key] = node

    # what each scan port is wired to, for the port checks of the top
    port_end = {}
    for key, node in successor.items():
        if isinstance(key, str) and key.startswith("PIN "):
            port_end[key[4:]] = node
    for net, pairs in design["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN" and bus_base(pin) == "scan_out":
                passed = []
                origin, origin_pin = source(net, passed)
                for spare in passed:
                    shifts_into.setdefault(spare, pin)
                if origin in scan_set or origin in engines:
                    port_end[pin] = node_of(origin, origin_pin)
    design["port_end"] = port_end

    # a register's clock port, through buffers, inverters and clock gates
    def clock_trace(node):
        net = clock_input.get(node[0] if isinstance(node, tuple) else node)
        gated = False
        for _ in range(64):
            if net in port_of_net:
                return port_of_net[net], gated
            gate, pin = driver.get(net, (None, None))
            if gate is None or gate == "PIN" or gate in engines:
                return None, gated
            gated = gated or pin == "GCLK"
            net = clock_input.get(gate) if pin == "GCLK" else inputs.get(gate)
        return None, gated

    def clock_root(node):
        return clock_trace(node)[0]

    # spare flops: tied low, in no chain, on the ungated core_clk
    for spare in sorted(spare_set):
        pins = spare_pins.get(spare, {})
        loose = ["%s %s" % (pin, "on " + pins[pin] if pins.get(pin) else "unconnected")
                 for pin in ("D", "SI", "SE") if pins.get(pin) not in tied]
        failures.check(not loose, "spare flop %s has %s, which no TIELO cell drives" % (spare, ", ".join(loose)))
        origin, origin_pin = source(pins.get("SI"))
        if origin == "PIN" or origin in scan_set or origin in engines:
            failures.items.append("spare flop %s takes SI from the chain at %s" % (
                spare, origin_pin if origin == "PIN" else describe(node_of(origin, origin_pin))))
        loads = [pair for pair in design["nets"].get(pins.get("QN"), []) if pair != (spare, "QN")]
        if spare in shifts_into:
            failures.items.append("spare flop %s shifts into the chain at %s" % (spare, shifts_into[spare]))
        else:
            failures.check(not loads, "spare flop %s drives %s from QN" % (
                spare, ", ".join(" ".join(pair) for pair in loads[:3])))
        root, gated = clock_trace(spare)
        failures.check(root == "core_clk" and not gated, "spare flop %s is clocked from %s%s, not the ungated core_clk" % (
            spare, root, " through a clock gate" if gated else ""))

    heads = [s for s in successor if isinstance(s, str) and s.startswith("PIN ")]
    if not any(isinstance(node, str) for node in successor.values()):
        print("scan chains not stitched yet: no scan input reaches a flop")
        return False
    failures.check(unstitched == 0, "%d scan inputs take SI from no chain" % unstitched)
    failures.check(forks == 0, "%d scan flops or engine chains shift into more than one scan input" % forks)

    # chains are balanced within each clock domain, which has chains of its
    # own; a chain through an engine counts the engine chain's flops too
    lengths = {}
    chains = {}
    mixed = 0
    top_flops = 0
    missing_table = False
    for head in sorted(heads, key=port_index):
        index = port_index(head)
        nodes = []
        node = successor.get(head)
        clock = clock_root(node)
        while node is not None and len(nodes) <= len(successor):
            nodes.append(node)
            mixed += clock_root(node) != clock
            node = successor.get(node)
        chains[index] = nodes
        length = 0
        for node in nodes:
            if isinstance(node, str):
                length += 1
                top_flops += 1
            elif engine_table is None:
                missing_table = True
            else:
                failures.check(node[1] in engine_table,
                               "the engine chain table lists no chain %d for %s" % (node[1], node[0]))
                length += engine_table.get(node[1], 0)
        lengths.setdefault(clock, []).append(length)
        failures.check(nodes and port_end.get("scan_out[%d]" % index) == nodes[-1],
                       "chain %d from %s ends at %s, not at scan_out[%d]" % (
                           index, head[4:], nodes[-1] if nodes else None, index))
    failures.check(not missing_table, "chains pass through an engine, but there is no engine chain table")
    failures.check(mixed == 0, "%d scan flops on another clock than the head of their chain" % mixed)
    design["chains"] = chains

    # the sign-off crossing check holds scan_en low, so it does not see a
    # first synchronizer stage that shifts into anything but its second
    for flop in scan_set:
        first = re.match(r"^(.*)\.stage1(\$.*)?$", flop)
        if first:
            second = "%s.stage2%s" % (first.group(1), first.group(2) or "")
            failures.check(successor.get(flop) == second,
                           "synchronizer stage %s shifts into %s, not its second stage" % (flop, successor.get(flop)))
    failures.check(top_flops == len(scan_set), "chains hold %d of %d scan flops" % (top_flops, len(scan_set)))
    for clock, domain in sorted(lengths.items(), key=lambda item: str(item[0])):
        failures.check(max(domain) - min(domain) <= max(1, 0.1 * max(domain)),
                       "chain lengths on %s unbalanced: %s" % (clock, domain))
        print("scan chains on %s: %d, lengths %s" % (clock, len(domain), domain))
    return True


def pins_on_edge(design, names, edge):
    die = design["die"]
    index, value = {"left": (0, die[0]), "bottom": (1, die[1]), "right": (2, die[2]), "top": (3, die[3])}[edge]
    wrong = []
    for name in names:
        shapes = design["pins"][name]["shapes"]
        if not shapes or not any(abs(box[index] - value) < 1e-6 for layer, box in shapes):
            wrong.append(name)
    return wrong


def check_engine(design, macros, failures, flow_dir):
    die = design["die"]
    width = die[2] - die[0]
    centre = (die[0] + die[2]) / 2
    srams = {n: c for n, c in design["components"].items() if c["master"] == "fakeram_256x128"}
    failures.check(len(srams) == 8, "%d bucket SRAMs, not 8" % len(srams))
    failures.check(abs(width / SUPPLY_PERIOD_UM - round(width / SUPPLY_PERIOD_UM)) < 1e-6,
                   "engine width %.3f um is not a multiple of %.0f um" % (width, SUPPLY_PERIOD_UM))

    # macro rows and orientation
    ways = {}
    for name, sram in srams.items():
        match = re.search(r"g_way\W*([0-3])\W.*u_(lower|upper)", name)
        if not failures.check(match, "SRAM %s names no way" % name):
            continue
        box = footprint(sram, macros)
        ways.setdefault(int(match.group(1)), {})[match.group(2)] = (sram, box)
        failures.check(abs(box[3] - die[3]) < 0.05, "SRAM %s is not on the north edge" % name)
        wanted = "S" if match.group(2) == "lower" else "FS"
        failures.check(sram["orient"] == wanted, "SRAM %s is %s, not %s" % (name, sram["orient"], wanted))
    for way, pair in sorted(ways.items()):
        if len(pair) != 2:
            failures.items.append("way %d lacks an SRAM" % way)
            continue
        channel = pair["upper"][1][0] - pair["lower"][1][2]
        failures.check(channel >= ROW_MIN_UM + 2 * HALO_UM - 1e-6,
                       "way %d compare channel %.2f um is under %.0f um" % (way, channel, ROW_MIN_UM + 2 * HALO_UM))

    # pins
    signal = [n for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")]
    wrong = pins_on_edge(design, signal, "bottom")
    failures.check(not wrong, "%d engine pins off the south edge, such as %s" % (len(wrong), wrong[:3]))
    for name in signal:
        shapes = design["pins"][name]["shapes"]
        if not shapes:
            continue
        x = (shapes[0][1][0] + shapes[0][1][2]) / 2
        base = bus_base(name)
        if base.startswith(("req_", "tbl_")) and base != "tbl_done":
            failures.check(x < centre, "input %s lies east of the centre" % name)
        if base.startswith("res_"):
            failures.check(x > centre, "output %s lies west of the centre" % name)
        if base == "core_clk":
            failures.check(abs(x - centre) <= 6.0, "core_clk is %.1f um from the centre" % (x - centre))

    # supply pins only under the top's M7 straps
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        if not failures.check(pin and pin["shapes"], "no %s pin" % net):
            continue
        wide = [box for layer, box in pin["shapes"] if box[2] - box[0] > 1.0]
        failures.check(not wide, "%d %s pin shapes wider than the top's M7 straps" % (len(wide), net))


def check_top(design, macros, layers, failures):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    failures.check(abs(width - 2 * height) < 0.01, "outline %.2f x %.2f um is not 2:1" % (width, height))
    engines = {n: c for n, c in design["components"].items() if c["master"] == "ilm_engine"}
    if not failures.check(sorted(engines) == ["u_engine0", "u_engine1", "u_engine2", "u_engine3"],
                          "engines found: %s" % sorted(engines)):
        return
    boxes = {n: footprint(c, macros) for n, c in engines.items()}

    # engine array
    for name, row, orient in (("u_engine0", "north", "N"), ("u_engine2", "north", "N"),
                              ("u_engine1", "south", "FS"), ("u_engine3", "south", "FS")):
        failures.check(engines[name]["orient"] == orient, "%s is %s, not %s" % (name, engines[name]["orient"], orient))
        edge = die[3] - boxes[name][3] if row == "north" else boxes[name][1] - die[1]
        failures.check(abs(edge) < 0.05, "%s is not on the %s edge" % (name, row))
    for west, east in (("u_engine0", "u_engine2"), ("u_engine1", "u_engine3")):
        channel = boxes[east][0] - boxes[west][2]
        print("channel between %s and %s: %.2f um" % (west, east, channel))
        failures.check(0 <= channel <= PLAIN_CHANNEL_MAX_UM + 1e-6,
                       "channel %.2f um between %s and %s exceeds %.0f um" % (channel, west, east, PLAIN_CHANNEL_MAX_UM))
        pitch = boxes[east][0] - boxes[west][0]
        failures.check(abs(pitch / SUPPLY_PERIOD_UM - round(pitch / SUPPLY_PERIOD_UM)) < 1e-6,
                       "engine pitch %.3f um is not a multiple of %.0f um" % (pitch, SUPPLY_PERIOD_UM))

    # band height against its wires
    band = boxes["u_engine0"][1] - boxes["u_engine1"][3]
    engine_pins = macros["ilm_engine"]["pins"]
    wires = sum(1 for n in design["pins"] if re.match(r"desc[23]_", n))
    wires += sum(2 for n, d in engine_pins.items() if d == "OUTPUT" and not re.match(r"(req_ready|scan_out)", n))
    wires += sum(1 for n in engine_pins if n.startswith("tbl_"))
    wires = round(wires * 1.1)
    tracks = sum(1 / layers[layer] for layer in BAND_LAYERS)
    band_min = wires / (TRACK_SHARE * (1 - LAYER_ADJUSTMENT) * tracks) + 2 * HALO_UM
    print("band %.2f um for %d wires (at least %.2f um)" % (band, wires, band_min))
    failures.check(band >= band_min - 1e-6, "band %.2f um is under %.2f um for %d wires" % (band, band_min, wires))

    # next-hop SRAMs in the east column
    east_edge = max(boxes["u_engine2"][2], boxes["u_engine3"][2])
    srams = {n: c for n, c in design["components"].items() if c["master"] == "fakeram_256x64"}
    failures.check(len(srams) == 8, "%d next-hop SRAMs, not 8" % len(srams))
    for name, sram in srams.items():
        failures.check(footprint(sram, macros)[0] >= east_edge, "SRAM %s is not in the east column" % name)

    # pins by edge
    groups = {"left": r"desc\d_", "right": r"res\d_", "bottom": r"(reg_|scan_en|test_mode|core_clk|core_rst_n)"}
    for edge, pattern in groups.items():
        names = [n for n in design["pins"] if re.match(pattern, n)]
        failures.check(names, "no pins match %s" % pattern)
        wrong = pins_on_edge(design, names, edge)
        failures.check(not wrong, "%d pins off the %s edge, such as %s" % (len(wrong), edge, wrong[:3]))

    # each chain's scan ports on the north or south edge. a port wired
    # straight to an engine stands within 40 um of that engine's scan pins,
    # and a port wired to the top's segment of an engine chain within 40 um
    # of the segment's end flop, on the edge nearer that flop
    names = [n for n in design["pins"] if re.match(r"scan_(in|out)\[", n)]
    failures.check(names, "no scan chain ports")
    wrong = set(pins_on_edge(design, names, "bottom")) & set(pins_on_edge(design, names, "top"))
    failures.check(not wrong, "%d scan ports off the north and south edges, such as %s" % (len(wrong), sorted(wrong)[:3]))
    port_end = design.get("port_end", {})
    chains = design.get("chains")
    engine_chains = sorted(port_index(n) for n in engine_pins if n.startswith("scan_in["))
    middle = (die[1] + die[3]) / 2
    for name, engine in engines.items():
        box = boxes[name]
        centre = (box[0] + box[2]) / 2
        for chain in engine_chains:
            node = (name, chain)
            index = 2 * int(name[-1]) + chain
            if chains is not None:
                failures.check(node in chains.get(index, []), "chain %d of %s is not on top chain %d" % (chain, name, index))
            for port in ("scan_in[%d]" % index, "scan_out[%d]" % index):
                shapes = design["pins"].get(port, {}).get("shapes")
                if not failures.check(shapes, "no port %s" % port):
                    continue
                x = (shapes[0][1][0] + shapes[0][1][2]) / 2
                y = (shapes[0][1][1] + shapes[0][1][3]) / 2
                end = port_end.get(port)
                if end == node:
                    failures.check(abs(x - centre) < 40.0 and box[0] <= x <= box[2],
                                   "%s at x %.1f um is not beside %s's scan pins" % (port, x, name))
                elif chains is not None and end in design["components"] and end in chains.get(index, []):
                    flop = footprint(design["components"][end], macros)
                    flop_x = (flop[0] + flop[2]) / 2
                    flop_y = (flop[1] + flop[3]) / 2
                    edges = {"bottom", "top"} if abs(flop_y - middle) < 5.0 else {"bottom" if flop_y < middle else "top"}
                    failures.check(abs(x - flop_x) < 40.0 and ("bottom" if y < middle else "top") in edges,
                                   "%s at (%.1f, %.1f) um is not on the edge beside its end flop %s at (%.1f, %.1f) um" % (
                                       port, x, y, end, flop_x, flop_y))
                else:
                    failures.items.append("%s is wired to %s, neither %s nor a flop of chain %d" % (port, end, name, index))
    clock = design["pins"].get("core_clk")
    if failures.check(clock and clock["shapes"], "no core_clk pin"):
        box = clock["shapes"][0][1]
        failures.check(box[0] - die[0] < 5.0 and box[1] - die[1] < 5.0, "core_clk is not at the southwest corner")
    reg = [n for n in design["pins"] if n.startswith("reg_")]
    west_of_column = [n for n in reg if design["pins"][n]["shapes"] and design["pins"][n]["shapes"][0][1][0] < east_edge]
    failures.check(not west_of_column, "%d register pins west of the east column" % len(west_of_column))
    for net in ("VDD", "VSS"):
        pin = design["pins"].get(net)
        failures.check(pin and all(layer == "M9" for layer, box in pin["shapes"]) and pin["shapes"],
                       "%s has no bump pins on M9" % net)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["ilm_engine", "ilm_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--engine-lef", default="build/ilm_engine/ilm_engine.lef")
    parser.add_argument("--engine-chains", default="build/ilm_engine/5_stitch.chains",
                        help="chain table of the engine, for the top's chains through the engines")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--signoff", default=None)
    parser.add_argument("--chains", action="store_true", help="require stitched scan chains")
    parser.add_argument("--changes", help="the change list of an ECO, whose used spares the DEF may hold")
    args = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, "lef", m + ".lef") for m in ("fakeram_256x128", "fakeram_256x64")]
    if args.level == "ilm_top":
        lefs.append(args.engine_lef)
    macros, layers, grid = read_lefs(lefs)
    design = read_def(args.def_file)
    failures = Failures()
    try:
        listed = read_changes(args.changes, design["design"]) if args.changes else {}
    except LayoutError as error:
        print("FAIL %s" % error)
        print("floorplan check %s: FAIL" % args.level)
        return 1

    signoff_toml = args.signoff or os.path.join("signoff", args.level + ".toml")
    engine_table = read_chain_table(args.engine_chains) if args.level == "ilm_top" else None
    stitched = check_common(design, macros, grid, args.level, failures, args.flow, signoff_toml, engine_table, listed)
    failures.check(stitched or not args.chains, "scan chains are not stitched")
    if args.level == "ilm_engine":
        check_engine(design, macros, failures, args.flow)
    else:
        check_top(design, macros, layers, failures)

    for item in failures.items:
        print("FAIL " + item)
    print("floorplan check %s: %s" % (args.level, "FAIL" if failures.items else "PASS"))
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
