#!/usr/bin/env python3
"""Hold a floorplan and a placed or routed DEF of gwd to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

MACRO_PATTERNS = {
    "tag": ("fakeregfile_128x64", r"u_tag_([0-3])_([01])[./]u_mem$"),
    "stage": ("fakeram7_256x32", r"u_stage_([01])[./]u_mem$"),
    "pos": ("fakeram_256x64", r"g_bank\[([0-7])\][./]u_bank[./]u_pos_(lo|hi)[./]u_mem$"),
    "attr": ("fakeram7_256x32", r"g_bank\[([0-7])\][./]u_bank[./]u_attr[./]u_mem$"),
    "primq": ("fakeram7_256x34", r"u_queue_([0-7])[./]u_mem$"),
}
MACRO_COUNT = 42
M4_TRACK = 0.048
SUPPLY_LAYER = "M9"
SYNC_FIRST_STAGE = r"u_sync[./]stage1"

# Timing repair leaves hold buffers and inverter pairs on the scan hops of a routed layout, so
# a chain is traced through every one-input buffer, hold buffer and inverter, whatever its polarity.
CHAIN_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")


class Report:
    def __init__(self):
        self.failed = False
        self.items = []
        self.layout = ""

    def rule(self, name, ok, detail, value="-", limit="-"):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed |= not ok
        self.items.append((name, value, limit, "pass" if ok else "fail", f"{self.layout}{detail}"))

    def write(self, path, check):
        lines = []
        for name, value, limit, status, detail in self.items:
            fields = (f"{check}/{name}", value, limit, status, detail)
            lines.append("\t".join(" ".join(str(field).split()) for field in fields))
        with open(path, "w") as handle:
            handle.write("\n".join(lines + [f"end\t{len(lines)}"]) + "\n")


def read_config(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def read_lefs(paths):
    sizes, pins, layers = {}, defaultdict(dict), []
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and macro is None and len(words) == 2:
                    current_layer = words[1]
                elif words[0] == "TYPE" and words[1] == "ROUTING" and macro is None:
                    layers.append(current_layer)
                elif words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins, layers


def unescape(name):
    return name.replace("\\", "")


def sections(text):
    """DEF statements of each section, split at ';'."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip()]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / design["dbu"] for v in die.groups()) if die else None
    design["rows"] = [(int(x) / design["dbu"], int(y) / design["dbu"])
                      for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
    parts = sections(text)
    design["sections"] = set(parts)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        location = None
        if place:
            location = (int(place.group(2)) / design["dbu"], int(place.group(3)) / design["dbu"], place.group(4))
        components[unescape(words[1])] = (words[2], location)
    design["components"] = components

    pins = {}
    for statement in parts.get("PINS", []):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name] = {
            "supply": bool(use and use.group(1) in ("POWER", "GROUND")),
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / design["dbu"], int(place.group(3)) / design["dbu"]) if place else None,
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    nets = {}
    for statement in parts.get("NETS", []):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        nets[name] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed = re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement)
        if routed:
            nets[name].append(("ROUTES", sorted(set(routed))))
    design["nets"] = nets
    return design


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, location) in design["components"].items():
        if master in sizes and location and sizes[master][1] > 5.0 and master.startswith("fake"):
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, location[0], location[1], location[0] + width, location[1] + height, location[2])
    return boxes


def classify_macros(boxes):
    groups = defaultdict(dict)
    unknown = []
    for name, box in boxes.items():
        for kind, (master, pattern) in MACRO_PATTERNS.items():
            match = re.search(pattern, name)
            if match and box[0] == master:
                groups[kind][match.groups()] = (name, box)
                break
        else:
            unknown.append(name)
    return groups, unknown


def check_outline(report, design, config, sizes):
    die = design["die"]
    if not die:
        report.rule("aspect", False, "no DIEAREA")
        return None
    width, height = die[2] - die[0], die[3] - die[1]
    ratio_w, ratio_h = (float(v) for v in config.get("GWD_ASPECT", "4:3").split(":"))
    ratio = width / height
    target = ratio_w / ratio_h
    report.rule("aspect", abs(ratio / target - 1) < 0.005,
                f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f} against {target:.4f}",
                value=f"{ratio:.4f}", limit=f"{target:.4f} +- 0.5 %")

    margin = float(config["GWD_CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    rows_inside = all(core[0] - 1e-6 <= x <= core[2] and core[1] - 1e-6 <= y <= core[3] for x, y in design["rows"])
    report.rule("core", bool(design["rows"]) and rows_inside,
                f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
                f"{len(design['rows'])} row pieces inside it", value=len(design["rows"]))

    area = 0.0
    missing = set()
    for master, location in design["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    target_util = float(config["GWD_UTILIZATION"])
    report.rule("utilization", not missing and abs(utilization - target_util) <= 1.0,
                f"{utilization:.2f} % of the core (cells, taps and macros), target {target_util:.0f} +- 1"
                + (f", no LEF size for {sorted(missing)[:3]}" if missing else ""),
                value=f"{utilization:.2f} %", limit=f"{target_util:g} +- 1 %")
    return core


def check_macros(report, design, config, sizes, core):
    boxes = macro_boxes(design, sizes)
    groups, unknown = classify_macros(boxes)
    report.rule("macro-count", len(boxes) == MACRO_COUNT and not unknown,
                f"{len(boxes)} macros, {MACRO_COUNT} expected" + (f", unplanned {unknown[:3]}" if unknown else ""),
                value=len(boxes), limit=MACRO_COUNT)
    if not boxes or core is None:
        return boxes

    outside = [n for n, b in boxes.items() if b[1] < core[0] - 1e-6 or b[2] < core[1] - 1e-6
               or b[3] > core[2] + 1e-6 or b[4] > core[3] + 1e-6]
    report.rule("macro-inside", not outside, f"{len(outside)} macros outside the core {outside[:3]}",
                value=len(outside), limit=0)

    off_track = [n for n, b in boxes.items() if abs(b[2] / M4_TRACK - round(b[2] / M4_TRACK)) > 1e-3]
    report.rule("macro-grid", not off_track, f"{len(off_track)} macros off the M4 pin tracks {off_track[:3]}",
                value=len(off_track), limit=0)

    names = sorted(boxes)
    overlaps = []
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[1] < q[3] - 1e-6 and q[1] < p[3] - 1e-6 and p[2] < q[4] - 1e-6 and q[2] < p[4] - 1e-6:
                overlaps.append((a, b))
    report.rule("macro-overlap", not overlaps, f"{len(overlaps)} overlapping pairs {overlaps[:2]}",
                value=len(overlaps), limit=0)

    halo = float(config["GWD_MACRO_HALO"])
    pairs = []
    for lane in "0123":
        pairs.append((groups["tag"].get((lane, "0")), groups["tag"].get((lane, "1"))))
    pairs.append((groups["stage"].get(("0",)), groups["stage"].get(("1",))))
    for bank in range(8):
        pairs.append((groups["pos"].get((str(bank), "lo")), groups["pos"].get((str(bank), "hi"))))
    for first in range(0, 8, 2):
        pairs.append((groups["attr"].get((str(first),)), groups["attr"].get((str(first + 1),))))
        pairs.append((groups["primq"].get((str(first),)), groups["primq"].get((str(first + 1),))))
    bad_pairs = []
    missing = 0
    for west, east in pairs:
        if west is None or east is None:
            missing += 1
            continue
        (west_name, w), (east_name, e) = west, east
        channel = e[1] - w[3]
        if w[5] != "FN" or e[5] != "N" or abs(w[2] - e[2]) > 1e-6 or channel < 2 * halo:
            bad_pairs.append(f"{west_name} {w[5]} / {east_name} {e[5]}, channel {channel:.2f} um")
    report.rule("macro-pairs", not bad_pairs and not missing,
                f"{len(pairs) - len(bad_pairs) - missing} of {len(pairs)} facing pairs MY west and R0 east "
                f"across a channel, {missing} incomplete" + (f"; {bad_pairs[:2]}" if bad_pairs else ""),
                value=len(bad_pairs) + missing, limit=0)

    centre = (core[0] + core[2]) / 2
    misplaced = []
    for kind in ("tag", "stage"):
        misplaced += [n for n, b in groups[kind].values() if abs(b[4] - core[3]) > 0.1]
    for kind in ("attr", "primq"):
        misplaced += [n for n, b in groups[kind].values() if abs(b[2] - core[1]) > 0.1]
    for (bank, _half), (name, box) in groups["pos"].items():
        west_field = int(bank) < 4
        if (box[3] <= centre) != west_field:
            misplaced.append(name)
    report.rule("macro-bands", not misplaced,
                "tag and staging pairs on the north edge, attribute and queue pairs on the south edge, "
                f"banks 0 to 3 west and 4 to 7 east; {len(misplaced)} misplaced {misplaced[:3]}",
                value=len(misplaced), limit=0)

    pos_boxes = [b for _n, b in groups["pos"].values()]
    if pos_boxes:
        spine_x0 = max(b[3] for b in pos_boxes if b[3] <= centre) if any(b[3] <= centre for b in pos_boxes) else centre
        spine_x1 = min(b[1] for b in pos_boxes if b[1] >= centre) if any(b[1] >= centre for b in pos_boxes) else centre
        field_y0 = min(b[2] for b in pos_boxes)
        field_y1 = max(b[4] for b in pos_boxes)
        intruders = [n for n, b in boxes.items() if b[1] < spine_x1 and b[3] > spine_x0 and b[2] < field_y1 and b[4] > field_y0]
        report.rule("spine", spine_x1 - spine_x0 > 20.0 and not intruders,
                    f"spine {spine_x0:.1f} to {spine_x1:.1f} um free of macros, {len(intruders)} inside",
                    value=f"{spine_x1 - spine_x0:.1f} um", limit="> 20 um")
    return boxes


def check_keepouts(report, design, config, sizes, boxes):
    halo = float(config["GWD_MACRO_HALO"])
    keepouts = [(b[1] - halo, b[2] - halo, b[3] + halo, b[4] + halo) for b in boxes.values()]
    inside = []
    unplaced = 0
    for name, (master, location) in design["components"].items():
        if name in boxes or master not in sizes:
            continue
        if location is None:
            unplaced += 1
            continue
        x0, y0 = location[0], location[1]
        x1, y1 = x0 + sizes[master][0], y0 + sizes[master][1]
        for k in keepouts:
            if x0 < k[2] - 1e-6 and k[0] < x1 - 1e-6 and y0 < k[3] - 1e-6 and k[1] < y1 - 1e-6:
                inside.append(name)
                break
    report.rule("keepout", not inside and not unplaced,
                f"{len(inside)} cells inside a macro halo of {halo} um {inside[:3]}, {unplaced} unplaced",
                value=len(inside) + unplaced, limit=0)


def check_pins(report, design, config, layers):
    die = design["die"]
    pins = design["pins"]
    if not pins or not die:
        report.rule("pin-sides", False, "no pins in the DEF")
        return
    width = die[2] - die[0]
    eps = 0.5

    def side(pin):
        if pin["at"] is None:
            return "unplaced"
        x, y = pin["at"]
        if x <= die[0] + eps:
            return "west"
        if x >= die[2] - eps:
            return "east"
        if y >= die[3] - eps:
            return "north"
        if y <= die[1] + eps:
            return "south"
        return "inside"

    supplies = {n: p for n, p in pins.items() if p["supply"]}
    pins = {n: p for n, p in pins.items() if not p["supply"]}
    wrong = []
    for name, pin in pins.items():
        where = side(pin)
        core_link = re.match(r"(disp|ret)(\d)_", name)
        if core_link:
            wanted = "west" if int(core_link.group(2)) < 4 else "east"
        elif name.startswith("tile_"):
            wanted = "south"
        elif name.startswith(("idx_", "scan_")) or name in ("gpu_clk", "gpu_rst_n"):
            wanted = "north"
        else:
            wanted = where
        x = pin["at"][0] if pin["at"] else 0.0
        third = (x - die[0]) / width * 3
        if where == wanted and name.startswith(("idx_", "tile_", "gpu_")) and not 1 <= third <= 2:
            where = f"{where}, outside the centre third"
        if where == wanted and name.startswith("scan_") and 1 < third < 2:
            where = f"{where}, in the centre third"
        if where != wanted:
            wrong.append(f"{name} {where}")
    report.rule("pin-sides", not wrong, f"{len(pins) - len(wrong)} of {len(pins)} pins on their edge; {wrong[:4]}",
                value=len(wrong), limit=0)

    misordered = []
    for edge, cores in (("west", range(4)), ("east", range(4, 8))):
        spans = []
        for core in cores:
            ys = [p["at"][1] for n, p in pins.items() if re.match(rf"(disp|ret){core}_", n) and p["at"]]
            if not ys:
                misordered.append(f"core {core} has no pins")
                continue
            spans.append((core, min(ys), max(ys)))
            foreign = [n for n, p in pins.items() if p["at"] and side(p) == edge
                       and min(ys) <= p["at"][1] <= max(ys) and not re.match(rf"(disp|ret){core}_", n)]
            if foreign:
                misordered.append(f"core {core} pins mixed with {foreign[0]}")
        for (upper, _lo, upper_low), (lower, _lo2, lower_high) in zip(spans, spans[1:]):
            if not upper_low > lower_high:
                misordered.append(f"core {upper} is not north of core {lower}")
    report.rule("pin-order", not misordered,
                "cores north to south in core order, each core's return pins beside its dispatch pins"
                + (f"; {misordered[:3]}" if misordered else ""), value=len(misordered), limit=0)

    top = config.get("MAX_ROUTING_LAYER", "M7")
    allowed = layers[: layers.index(top) + 1] if top in layers else []
    high = [n for n, p in pins.items() if p["layer"] not in allowed]
    report.rule("pin-layers", bool(allowed) and not high,
                f"signal pins on {top} or below, {len(high)} above {high[:3]}", value=len(high), limit=0)
    low = [n for n, p in supplies.items() if p["layer"] != SUPPLY_LAYER]
    report.rule("supply-pins", bool(supplies) and not low,
                f"{len(supplies)} supply pins on {SUPPLY_LAYER}" + (f", {low} elsewhere" if low else ""),
                value=len(low), limit=0)


def check_routing_layers(report, design, config, layers):
    top = config.get("MAX_ROUTING_LAYER")
    allowed = layers[: layers.index(top) + 1] if top in layers else []
    high = []
    for name, terms in design["nets"].items():
        for comp, pin in terms:
            if comp == "ROUTES" and any(layer not in allowed for layer in pin):
                high.append(name)
    report.rule("routing-layers", top == "M7" and bool(allowed) and not high,
                f"MAX_ROUTING_LAYER {top}, {len(high)} signal nets routed above it", value=len(high), limit=0)


def chain_cell_output(master, pins_by_master):
    """Output pin of a buffer or inverter with one input, else None."""
    if not CHAIN_CELL.match(master):
        return None
    directions = pins_by_master.get(master, {})
    inputs = [p for p, d in directions.items() if d == "INPUT"]
    outputs = [p for p, d in directions.items() if d == "OUTPUT"]
    return outputs[0] if len(inputs) == 1 and len(outputs) == 1 else None


def check_scan(report, design, config, pins_by_master):
    if "NETS" not in design["sections"]:
        report.rule("scan-chains", False, f"{design['path']} has no NETS section")
        return
    components = design["components"]
    nets = design["nets"]
    chains_wanted = int(config["GWD_SCAN_CHAINS"])

    plain = sorted(n for n, (m, _l) in components.items() if re.match(r"DFF|DHL|DLL", m))
    scan_flops = {n for n, (m, _l) in components.items() if m.startswith("SDF")}
    groups = defaultdict(int)
    for name in plain:
        groups[re.sub(r"\[\d+\]", "[*]", name.split("$")[0])] += 1
    report.rule("scan-full", not plain and bool(scan_flops),
                f"{len(scan_flops)} scan flops, {len(plain)} registers without scan"
                + (f" ({', '.join(f'{n} {g}' for g, n in sorted(groups.items())[:4])})" if plain else ""),
                value=len(plain), limit=0)

    net_of = {}
    loads = defaultdict(list)
    for net, terms in nets.items():
        for comp, pin in terms:
            if comp == "ROUTES":
                continue
            net_of[(comp, pin)] = net
            if comp == "PIN":
                continue
            direction = pins_by_master.get(components.get(comp, ("", None))[0], {}).get(pin)
            if direction == "INPUT":
                loads[net].append((comp, pin))

    def next_stage(net, seen, blocked):
        """Scan inputs and the scan output reached from a net through buffers and inverters."""
        found = []
        for comp, pin in nets.get(net, []):
            if comp == "ROUTES":
                continue
            if comp == "PIN":
                if pin.startswith("scan_out["):
                    found.append(pin)
                continue
            master = components.get(comp, ("", None))[0]
            direction = pins_by_master.get(master, {}).get(pin)
            if direction is None:
                blocked.append(f"{comp}/{pin} ({master or 'no component'}) has no LEF direction")
                continue
            if direction != "INPUT":
                continue
            if comp in scan_flops:
                if pin == "SI":
                    found.append(comp)
                continue
            output = chain_cell_output(master, pins_by_master)
            if output is None:
                blocked.append(f"{comp}/{pin} {master}")
            elif comp not in seen:
                seen.add(comp)
                if (comp, output) in net_of:
                    found += next_stage(net_of[(comp, output)], seen, blocked)
        return found

    lengths = []
    problems = []
    covered = set()
    for k in range(chains_wanted):
        net = net_of.get(("PIN", f"scan_in[{k}]"))
        if net is None:
            problems.append(f"scan_in[{k}] has no net")
            continue
        chain = []
        while True:
            blocked = []
            stages = next_stage(net, set(), blocked)
            unknown = [b for b in blocked if "no LEF direction" in b]
            where = chain[-1] if chain else f"scan_in[{k}]"
            if unknown:
                problems.append(f"chain {k} after {len(chain)} flops at {where}: {unknown[0]}")
                break
            if not stages:
                problems.append(f"chain {k} stops after {len(chain)} flops at {where}, net {net} reaches no scan input"
                                + (f" (other loads {', '.join(blocked[:2])})" if blocked else ""))
                break
            if len(stages) > 1:
                problems.append(f"chain {k} forks after {len(chain)} flops at {where} into {', '.join(stages[:2])}")
                break
            stage = stages[0]
            if stage.startswith("scan_out["):
                if stage != f"scan_out[{k}]":
                    problems.append(f"chain {k} ends on {stage}")
                break
            if stage in covered or stage in chain:
                problems.append(f"chain {k} meets {stage} twice")
                break
            chain.append(stage)
            net = net_of.get((stage, "QN"))
            if net is None:
                problems.append(f"{stage} has no QN net")
                break
        covered.update(chain)
        lengths.append(len(chain))
        if chain and re.search(SYNC_FIRST_STAGE, chain[-1]):
            problems.append(f"chain {k} ends on the synchronizer stage {chain[-1]}")
    left_out = scan_flops - covered
    report.rule("scan-chains", len(lengths) == chains_wanted and not problems and not left_out,
                f"{len(lengths)} chains traced, {len(covered)} flops on them, {len(left_out)} left out"
                + (f"; {problems[:3]}" if problems else ""),
                value=len(covered), limit=len(scan_flops))
    if lengths:
        spread = max(lengths) - min(lengths)
        bound = max(2, int(0.01 * max(lengths)))
        report.rule("scan-balance", min(lengths) > 0 and spread <= bound,
                    f"chain lengths {min(lengths)} to {max(lengths)}", value=spread, limit=f"<= {bound}")
    sync_ends = [p for p in problems if "synchronizer" in p]
    report.rule("scan-sync", bool(lengths) and not sync_ends, "no chain ends on a synchronizer's first stage"
                + (f"; {sync_ends[0]}" if sync_ends else ""), value=len(sync_ends), limit=0)

    enable_net = net_of.get(("PIN", "scan_en"))
    direct = len(loads.get(enable_net, [])) if enable_net else 0
    se_pins = sum(1 for (comp, pin) in net_of if pin == "SE" and comp in scan_flops)
    report.rule("scan-enable", enable_net is not None and 0 < direct <= 64,
                f"scan_en drives {direct} loads directly, {se_pins} SE pins in all", value=direct, limit="1 to 64")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, action="append",
                        help="layout settings; a later file overrides an earlier one")
    parser.add_argument("--lef", required=True, help="LEF files, separated by spaces")
    parser.add_argument("--floorplan", required=True, help="DEF written after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF written after placement or routing")
    parser.add_argument("--results", help="result file of the items, for checks/verdict.py")
    parser.add_argument("--check", help="check name that every item of the result file starts with")
    args = parser.parse_args()
    if bool(args.results) != bool(args.check):
        parser.error("--results and --check go together")

    # An old result file must not stand in for a run that stopped.
    if args.results and os.path.exists(args.results):
        os.remove(args.results)

    report = Report()
    config = {}
    for path in args.config:
        config.update(read_config(path))
    sizes, pins_by_master, layers = read_lefs(args.lef.split())
    missing = [key for key in ("GWD_UTILIZATION", "GWD_CORE_MARGIN", "GWD_MACRO_HALO", "GWD_SCAN_CHAINS",
                               "MAX_ROUTING_LAYER") if key not in config]
    if missing:
        report.rule("config", False, f"{' and '.join(args.config)} do not set {', '.join(missing)}")
    else:
        floorplan = read_def(args.floorplan)
        print(f"floorplan {args.floorplan}")
        report.layout = f"{os.path.basename(args.floorplan)}: "
        core = check_outline(report, floorplan, config, sizes)
        check_macros(report, floorplan, config, sizes, core)
        check_pins(report, floorplan, config, layers)

        placed = read_def(args.placed)
        print(f"placed {args.placed}")
        report.layout = f"{os.path.basename(args.placed)}: "
        boxes = check_macros(report, placed, config, sizes, core)
        check_keepouts(report, placed, config, sizes, boxes)
        check_routing_layers(report, placed, config, layers)
        check_scan(report, placed, config, pins_by_master)

    if args.results:
        report.write(args.results, args.check)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
