import argparse
import collections
import re
import sys

import klayout.db as db

MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# the memories' bit-cell kits hold cells that are empty by design
ALLOWED_EMPTY = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def via_definitions(lef, def_file):
    names = set()
    for line in open(lef):
        match = re.match(r"VIA\s+(\S+)", line, re.IGNORECASE)
        if match:
            names.add(match.group(1))
    inside = False
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["VIAS"]:
            inside = True
        elif words[:2] == ["END", "VIAS"]:
            break
        elif inside and words[:1] == ["-"]:
            names.add(words[1])
    return names


def def_counts(path, via_names):
    components = collections.Counter()
    vias = collections.Counter()
    section = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.extend(words)
        if words[-1] != ";":
            continue
        if section == "COMPONENTS":
            components[statement[2]] += 1
        else:
            for index, word in enumerate(statement):
                if word in via_names:
                    repeat = 1
                    if index + 4 < len(statement) and statement[index + 1] == "DO":
                        repeat = int(statement[index + 2]) * int(statement[index + 4])
                    vias[word] += repeat
        statement = []
    return components, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--top", required=True)
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        failures.append(f"top cells {tops}, expected {arguments.top} alone")
    top = layout.cell(arguments.top)

    instances = collections.Counter()
    for instance in top.each_inst():
        count = instance.size() if instance.is_regular_array() else 1
        instances[layout.cell(instance.cell_index).name] += count

    for cell in layout.each_cell():
        if cell.bbox().empty() and not ALLOWED_EMPTY.match(cell.name):
            failures.append(f"cell {cell.name} is empty")

    via_names = via_definitions(arguments.lef, arguments.def_file)
    components, vias = def_counts(arguments.def_file, via_names)

    for memory in MEMORIES:
        cell = layout.cell(memory)
        if cell is None or not list(cell.each_child_cell()):
            failures.append(f"{memory} has no layout below its outline")
        if instances[memory] != components[memory]:
            failures.append(f"{memory}: {instances[memory]} in the layout, {components[memory]} in the database")

    if not vias:
        failures.append("the database routes no via")
    for name in sorted(via_names):
        if instances[f"VIA_{name}"] != vias[name]:
            failures.append(f"via {name}: {instances[f'VIA_{name}']} in the layout, {vias[name]} in the database")

    print(f"memories: " + ", ".join(f"{instances[memory]} {memory}" for memory in MEMORIES))
    print(f"vias: {sum(vias.values())} in {len(vias)} kinds, each as often in the layout as in the database")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS layout stream")
    return 0


if __name__ == "__main__":
    sys.exit(main())
