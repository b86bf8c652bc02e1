#!/usr/bin/env python3
"""Hand-off views of two releases of the block: abstract and pin list must be equal, model arcs are compared."""

import argparse
import bisect
import difflib
import pathlib
import re
import sys

from handoff_arcs import group_of, signed, table

CLOCK = "gpu_clk"
DELAY_TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")
ARC_NAMES = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "clock to output, late",
    "rising_edge early": "clock to output, early",
    "min_clock_tree_path": "clock tree, early",
    "max_clock_tree_path": "clock tree, late",
    "min_pulse_width": "minimum pulse width",
    "minimum_period": "minimum period",
}
# a change below the models' printed resolution
RESOLUTION = 0.005


def fail(message):
    sys.exit(f"compare_views: {message}")


def body(path, comment):
    """Lines of a view without its leading header comment."""
    lines = pathlib.Path(path).read_text().splitlines()
    start = 0
    while start < len(lines) and lines[start].startswith(comment):
        start += 1
    if start == len(lines):
        fail(f"{path} holds nothing but its header")
    return lines[start:]


def compare_text(name, base_path, other_path, comment, context):
    """Lines after the header, and the differences where they lie, the first few of them printed."""
    base = body(base_path, comment)
    other = body(other_path, comment)
    if base == other:
        return len(base), []
    matcher = difflib.SequenceMatcher(None, base, other, autojunk=False)
    changes = [opcode for opcode in matcher.get_opcodes() if opcode[0] != "equal"]
    for tag, base_start, base_end, other_start, other_end in changes[:5]:
        print(f"{name}: {tag} at line {base_start + 1} of {base_path} ({context(base, base_start)})")
        for line in base[base_start:base_end][:4]:
            print(f"  - {line}")
        for line in other[other_start:other_end][:4]:
            print(f"  + {line}")
    lines = sum(max(base_end - base_start, other_end - other_start) for _, base_start, base_end, other_start, other_end
                in changes)
    return len(base), [f"the {name} differ (changed blocks: {len(changes)}, lines: {lines})"]


def lef_context(lines, index):
    for line in reversed(lines[:index + 1]):
        fields = line.split()
        if fields[:1] in (["PIN"], ["OBS"], ["MACRO"]):
            return " ".join(fields[:2])
    return "before the macro"


def pins_context(lines, index):
    return lines[index].split(",")[2] if index < len(lines) else "end of list"


def lef_sections(path):
    """Macro statements, pins ({name: lines}) and obstructions ({layer: rectangles in nm}) of an abstract."""
    macro = []
    pins = {}
    obstructions = {}
    section = None
    layer = None
    for line in body(path, "#"):
        fields = line.split()
        if fields[:1] == ["PIN"] and section is None:
            section = fields[1]
            pins[section] = []
        elif section not in (None, "OBS") and fields[:2] == ["END", section]:
            section = None
        elif fields == ["OBS"]:
            section = "OBS"
        elif section == "OBS" and fields == ["END"]:
            section = None
        elif section == "OBS" and fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif section == "OBS" and fields[:1] == ["RECT"]:
            box = tuple(round(float(field) * 1000) for field in fields[1:5])
            obstructions.setdefault(layer, []).append(box)
        elif section is not None:
            pins[section].append(line)
        else:
            macro.append(line)
    return macro, pins, obstructions


def lef_differences(base_path, other_path):
    """Where two abstracts differ: macro statements, pins and the obstruction area per layer."""
    import klayout.db as kdb

    base_macro, base_pins, base_obstructions = lef_sections(base_path)
    other_macro, other_pins, other_obstructions = lef_sections(other_path)
    found = []
    if base_macro != other_macro:
        found.append("the macro statements (class, origin, size, symmetry or site) differ")
    moved = sorted(name for name in set(base_pins) & set(other_pins) if base_pins[name] != other_pins[name])
    alone = sorted(set(base_pins) ^ set(other_pins))
    if moved:
        found.append(f"pins that differ: {len(moved)}, the first {', '.join(moved[:5])}")
    if alone:
        found.append(f"pins in one abstract only: {len(alone)}, the first {', '.join(alone[:5])}")
    for layer in sorted(set(base_obstructions) | set(other_obstructions)):
        old = kdb.Region([kdb.Box(*box) for box in base_obstructions.get(layer, [])])
        new = kdb.Region([kdb.Box(*box) for box in other_obstructions.get(layer, [])])
        added = (new - old).area() / 1e6
        removed = (old - new).area() / 1e6
        if added or removed:
            found.append(f"obstruction on {layer}: {added:.3f} um2 added and {removed:.3f} um2 cleared "
                         f"({len(base_obstructions.get(layer, []))} against {len(other_obstructions.get(layer, []))} "
                         "rectangles)")
    return found, len(base_pins)


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    """Arcs of the model's cell: {(pin, related pin, arc): {table: (index_1, index_2, rows)}}."""
    templates = {}
    arcs = {}
    stack = []
    timing = None
    table_group = None
    pending = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if pending is not None:
            pending[1].append(text)
            if text.endswith(");"):
                name, parts = pending
                pending = None
                table_group[name] = " ".join(parts)
            continue
        group = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', text)
        if group:
            kind, argument = group.groups()
            stack.append((kind, argument))
            if kind == "timing":
                timing = {"pin": stack[-2][1], "tables": {}}
            elif kind == "lu_table_template" or (timing is not None and kind in DELAY_TABLES):
                table_group = {"template": argument}
                if kind != "lu_table_template":
                    timing["tables"][kind] = table_group
                else:
                    templates[argument] = table_group
            continue
        if text == "}":
            if not stack:
                fail(f"{path}:{number}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "timing":
                key_type = timing.get("timing_type")
                if key_type is None:
                    fail(f"{path}:{number}: a timing group of {timing['pin']} has no timing_type")
                if "sdf_cond" in timing:
                    key_type += " early"
                key = (timing["pin"], timing.get("related_pin", ""), key_type)
                if key in arcs:
                    fail(f"{path}:{number}: arc {key} is written twice")
                arcs[key] = timing
                timing = None
            elif kind in DELAY_TABLES or kind == "lu_table_template":
                table_group = None
            continue
        complex_attribute = re.match(r"(index_1|index_2|values)\s*\((.*)$", text)
        if complex_attribute and table_group is not None:
            name, rest = complex_attribute.groups()
            if rest.endswith(");"):
                table_group[name] = rest
            else:
                pending = (name, [rest])
            continue
        attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;$", text)
        if attribute and timing is not None and table_group is None:
            timing[attribute.group(1)] = attribute.group(2)
    if stack or pending is not None:
        fail(f"{path} ends inside a group")
    if not arcs:
        fail(f"{path} holds no timing arc")

    result = {}
    for key, timing in arcs.items():
        tables = {}
        for name, group in timing["tables"].items():
            template = templates.get(group["template"], {})
            index_1 = numbers(group.get("index_1", template.get("index_1", "")))
            index_2 = numbers(group.get("index_2", template.get("index_2", "")))
            values = numbers(group.get("values", ""))
            columns = len(index_2) or 1
            if not values or len(values) != (len(index_1) or 1) * columns:
                fail(f"{path}: table {name} of {key} has {len(values)} values for its "
                     f"{len(index_1)} x {len(index_2)} indices")
            rows = [values[start:start + columns] for start in range(0, len(values), columns)]
            tables[name] = (index_1, index_2, rows)
        result[key] = tables
    return result


def figure(arc, tables):
    """One figure of an arc: its tables' first entry (no transition, least load), worst of rise and fall."""
    if not tables:
        return None
    first = [rows[0][0] for _, _, rows in tables.values()]
    return min(first) if arc.endswith("early") or arc.startswith("min_clock") else max(first)


def lookup(index, value):
    """Segment of an index around a value, extrapolating at the ends as a timer does."""
    if len(index) < 2:
        return 0, 0, 0.0
    position = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return position, position + 1, (value - index[position]) / (index[position + 1] - index[position])


def interpolate(table, x, y):
    index_1, index_2, rows = table
    low_1, high_1, weight_1 = lookup(index_1, x)
    low_2, high_2, weight_2 = lookup(index_2, y)

    def along_2(row):
        return row[low_2] + (row[high_2] - row[low_2]) * weight_2

    return along_2(rows[low_1]) + (along_2(rows[high_1]) - along_2(rows[low_1])) * weight_1


def table_difference(base, other):
    """Largest difference over every entry of every table, the other model read at the base's indices."""
    largest = 0.0
    for name, (index_1, index_2, rows) in base.items():
        if name not in other:
            return None
        for row_index, row in enumerate(rows):
            for column, value in enumerate(row):
                x = index_1[row_index] if index_1 else 0.0
                y = index_2[column] if index_2 else 0.0
                difference = interpolate(other[name], x, y) - value
                if abs(difference) > abs(largest):
                    largest = difference
    return largest


def bus_of(pin):
    if pin == CLOCK:
        return f"{CLOCK} (clock)"
    return group_of(pin) or "other"


def compare_liberty(corner, base_path, other_path):
    base = read_liberty(base_path)
    other = read_liberty(other_path)
    rows = []
    for key in sorted(set(base) | set(other)):
        pin, related, arc = key
        old = figure(arc, base[key]) if key in base else None
        new = figure(arc, other[key]) if key in other else None
        entry = {"corner": corner, "pin": pin, "related": related, "arc": ARC_NAMES.get(arc, arc), "bus": bus_of(pin),
                 "old": old, "new": new}
        if old is not None and new is not None:
            entry["difference"] = new - old
            entry["table"] = table_difference(base[key], other[key])
        else:
            entry["difference"] = None
            entry["table"] = None
        rows.append(entry)
    return rows


def value(number):
    return "" if number is None else f"{number:.2f}"


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "move-pin":
        move_pin(sys.argv[2:])
        return

    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("BASE", "OTHER"))
    parser.add_argument("--pins", nargs=2, metavar=("BASE", "OTHER"), help="pin lists of flow/report_pins.py")
    parser.add_argument("--liberty", nargs=3, action="append", default=[], metavar=("CORNER", "BASE", "OTHER"))
    parser.add_argument("--layouts", default="", help="layouts named in the header")
    parser.add_argument("--arc-layouts", help="layouts of the two models, when not those of the header")
    parser.add_argument("--target", default="make rotate-handoff-compare", help="make target named in the header")
    parser.add_argument("--out", required=True, help="generated table, reStructuredText")
    parser.add_argument("--largest", type=int, default=15, help="single arcs listed per corner")
    parser.add_argument("--arcs", help="every arc of both models, tab-separated")
    args = parser.parse_args()

    failures = []
    text = []
    lef_lines, lef_found = compare_text("abstracts", args.lef[0], args.lef[1], "#", lef_context)
    if lef_found:
        details, pins_total = lef_differences(args.lef[0], args.lef[1])
        # Obstructions follow the block's own wiring, over which the chip routes nothing; the macro
        # statements and pins are the interface and must not move.
        failures += [line for line in details if not line.startswith("obstruction")] or ([] if details else lef_found)
        text.append(f"The abstracts differ ({lef_lines} lines after the header, {pins_total} pins):")
        text.append("")
        text += [f"- {line}" for line in lef_found + details]
        if details and all(line.startswith("obstruction") for line in details):
            text += ["", "The macro statements and every pin, supply pins included, are equal. Only the obstructions",
                     "differ, by the block's own wiring, and the chip routes nothing over the block."]
    else:
        text.append(f"The abstracts are equal after their header lines ({lef_lines} lines).")
    text.append("")

    if args.pins:
        pin_lines, pins_found = compare_text("pin lists", args.pins[0], args.pins[1], "#", pins_context)
        failures += pins_found
        if pins_found:
            text += [f"The pin lists differ {pins_found[0].split('differ ', 1)[1]}.", ""]
        else:
            text += [f"The pin lists are equal ({pin_lines - 1} pins with edge, order, layer, place and width).", ""]

    rows = []
    for corner, base_path, other_path in args.liberty:
        rows += compare_liberty(corner, base_path, other_path)
    if args.arcs:
        lines = ["corner\tpin\trelated\tarc\tbase\tother\tdifference\ttable_difference"]
        lines += ["\t".join([row["corner"], row["pin"], row["related"], row["arc"], value(row["old"]), value(row["new"]),
                             value(row["difference"]), value(row["table"])]) for row in rows]
        pathlib.Path(args.arcs).write_text("\n".join(lines) + "\n")

    base_name, _, other_name = (args.arc_layouts or args.layouts).partition(" against ")
    text = [f".. Generated by flow/compare_views.py from {args.layouts or 'the views given'} "
            f"({args.target}); do not edit.", ""] + text
    single = [row for row in rows if row["difference"] is None]
    if args.liberty:
        text += arcs_tables(rows, single, base_name or "base", other_name or "other", args.largest)
    pathlib.Path(args.out).write_text("\n".join(text).rstrip() + "\n")
    print("\n".join(text[2:]))
    for corner, _, _ in args.liberty:
        paired = [row for row in rows if row["corner"] == corner and row["difference"] is not None]
        worst = max(paired, key=lambda row: abs(row["difference"]), default=None)
        if worst:
            print(f"{corner}: largest arc difference {signed(worst['difference'])} ps, {worst['arc']} of {worst['pin']}")
    for failure in failures:
        print(f"compare_views: {failure}")
    if failures:
        sys.exit(f"compare_views: the views differ where they must be equal ({args.lef[0]} against {args.lef[1]})")


def arcs_tables(rows, single, base_name, other_name, largest):
    """Worst difference per corner, bus and arc, then the largest single arcs, largest first."""
    text = [f"Model arcs at no transition and the least load, {other_name} minus {base_name}, in ps. An arc",
            f"counts as changed when it moves by more than {RESOLUTION} ps. The table column gives the largest",
            "difference over every entry of the arc's tables.", ""]
    groups = {}
    for row in rows:
        if row["difference"] is not None:
            groups.setdefault((row["corner"], row["bus"], row["arc"]), []).append(row)
    summary = []
    for (corner, bus, arc), members in groups.items():
        worst = max(members, key=lambda row: abs(row["difference"]))
        widest = max((row for row in members if row["table"] is not None), key=lambda row: abs(row["table"]),
                     default=None)
        changed = sum(1 for row in members if abs(row["difference"]) > RESOLUTION)
        summary.append((abs(worst["difference"]), [corner, bus, arc, len(members), changed, signed(worst["difference"]),
                                                   worst["pin"], signed(widest["table"]) if widest else ""]))
    summary.sort(key=lambda item: (-item[0], item[1][0], item[1][1], item[1][2]))
    text += table(["corner", "bus", "arc", "arcs", "changed", "largest", "at pin", "table"], [row for _, row in summary])
    for corner in sorted({row["corner"] for row in rows}, key=lambda name: [row["corner"] for row in rows].index(name)):
        paired = sorted((row for row in rows if row["corner"] == corner and row["difference"] is not None),
                        key=lambda row: (-abs(row["difference"]), row["pin"], row["arc"]))
        text += ["", f"Largest single arcs at {corner}:", ""]
        text += table(["pin", "arc", base_name, other_name, "difference", "table"],
                      [[row["pin"], row["arc"], value(row["old"]), value(row["new"]), signed(row["difference"]),
                        signed(row["table"]) if row["table"] is not None else ""] for row in paired[:largest]])
    if single:
        text += ["", "Arcs in one model only:", ""]
        text += table(["corner", "pin", "arc", base_name, other_name],
                      [[row["corner"], row["pin"], row["arc"], value(row["old"]), value(row["new"])] for row in single])
    return text


def move_pin(argv):
    parser = argparse.ArgumentParser(prog="compare_views.py move-pin", description="copy of an abstract with one pin moved")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--step", type=float, required=True, help="shift along x in microns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    lines = pathlib.Path(args.lef).read_text().splitlines()
    inside = False
    moved = 0
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["PIN", args.pin]:
            inside = True
        elif fields[:2] == ["END", args.pin]:
            inside = False
        elif inside and fields[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(field) for field in fields[1:5])
            lines[index] = line[:line.index("RECT")] + \
                f"RECT  {x0 + args.step:.3f} {y0:.3f} {x1 + args.step:.3f} {y1:.3f} ;"
            moved += 1
    if not moved:
        fail(f"{args.lef} has no shape of pin {args.pin}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.pin}: {moved} shapes moved by {args.step} um")


if __name__ == "__main__":
    main()
