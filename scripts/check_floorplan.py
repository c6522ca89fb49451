#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import os
import re
import sys
import tomllib

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(os.path.expandvars(path)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return [item.strip() for item in match.group(1).split(";\n")] if match else []

    components = {}
    for item in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, ORIENT[orient])
        elif item.startswith("-"):
            name, master = item.split()[1:3]
            components[name] = (master, None, None, None)

    pins = []
    for item in section("PINS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item)
        places = re.findall(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", item)
        shapes = []
        for (layer, *box), (x, y, orient) in zip(layers, places):
            x0, y0, x1, y1 = (float(v) / units for v in box)
            cx, cy = float(x) / units, float(y) / units
            if orient in ("N", "FN"):
                shape = (cx + min(x0, x1), cy + min(y0, y1), cx + max(x0, x1), cy + max(y0, y1))
            else:
                shape = (cx - max(y0, y1), cy + min(x0, x1), cx - min(y0, y1), cy + max(x0, x1))
            shapes.append((layer, shape))
        pins.append((name, use.group(1) if use else "SIGNAL", shapes))

    blockages = []
    for item in section("BLOCKAGES"):
        if "PLACEMENT" in item:
            for box in re.findall(r"RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item):
                blockages.append(tuple(float(v) / units for v in box))

    nets = {}
    routed_layers = collections.Counter()
    for item in section("NETS"):
        if not item.startswith("-"):
            continue
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+ ROUTED")[0])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", item):
            routed_layers[layer] += 1
    return die, components, pins, blockages, nets, routed_layers


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {text}")
        self.failed += 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("settings")
    parser.add_argument("--def", dest="def_file", help="DEF in place of the settings' own")
    args = parser.parse_args()

    settings = tomllib.load(open(args.settings, "rb"))
    check = settings["check"]
    plan = settings.get("floorplan", {})
    def_file = args.def_file or check["def"]
    report = Report()
    if not os.path.isfile(def_file):
        report.item("layout", False, f"{def_file} is missing")
        sys.exit(1)
    sizes = lef_sizes(check["lefs"])
    die, components, pins, blockages, nets, routed_layers = def_sections(def_file)
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"layout {def_file}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(components)} instances")

    missing = sorted({master for master, *_ in components.values() if master not in sizes})
    if missing:
        report.item("libraries", False, f"no LEF size for {' '.join(missing[:5])}")
        sys.exit(1)
    macro_masters = set(plan.get("macro_masters", [])) | set(check.get("macro_masters", []))
    macros = {name: c for name, c in components.items() if c[0] in macro_masters}
    cells = {name: c for name, c in components.items() if c[0] not in macro_masters}
    unplaced = [name for name, c in components.items() if c[1] is None]

    # UTILIZATION
    target = plan.get("utilization", check.get("utilization"))
    tolerance = check["utilization_tolerance"]
    cell_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in cells.values())
    macro_area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in macros.values())
    utilization = (cell_area + macro_area) / die_area
    report.item("utilization", abs(utilization - target) <= tolerance and utilization <= check["placed_utilization_max"],
                f"{100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
                f"target {100 * target:.0f}% +-{100 * tolerance:.0f}, at most {100 * check['placed_utilization_max']:.0f}% here")
    report.item("placement", not unplaced, f"{len(unplaced)} instances unplaced" if unplaced else "every instance placed")

    # KEEP-OUTS
    halo = plan.get("macro_halo_um", check.get("macro_halo_um", 0.0))
    keepouts = [(f"halo of {name}", (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo))
                for name, b in ((n, box_of(c, sizes)) for n, c in macros.items())]
    keepouts += [(f"blockage {i}", box) for i, box in enumerate(blockages)]
    intruders = []
    for name, component in cells.items():
        if component[1] is None:
            continue
        box = box_of(component, sizes)
        for what, keepout in keepouts:
            if overlaps(box, keepout):
                intruders.append(f"{name} in {what}")
                break
    report.item("keep-outs", not intruders,
                f"{len(intruders)} cells in keep-outs, e.g. {intruders[0]}" if intruders else
                f"no cell within {halo} um of a macro or in {len(blockages)} placement blockages")

    macro_boxes = [(name, box_of(c, sizes)) for name, c in macros.items() if c[1] is not None]
    clashes = [f"{a} and {b}" for i, (a, box_a) in enumerate(macro_boxes) for b, box_b in macro_boxes[i + 1:] if overlaps(box_a, box_b)]
    # A nanometre of slack for the sums of DEF units and LEF sizes.
    margin = 1e-3
    outside = [name for name, box in macro_boxes
               if box[0] < die[0] - margin or box[1] < die[1] - margin or box[2] > die[2] + margin or box[3] > die[3] + margin]
    report.item("macros legal", not clashes and not outside,
                f"overlaps {clashes[:2]} outside {outside[:2]}" if clashes or outside else f"{len(macro_boxes)} macros apart and inside the die")

    # CHANNELS
    # The gap between neighbouring partitions of one row, where the settings name them.
    channel_max = check.get("channel_max_um")
    if channel_max is not None:
        rows = collections.defaultdict(list)
        for name, box in macro_boxes:
            if re.fullmatch(check["channel_match"], name.replace("\\", "")):
                rows[round(box[1], 3)].append(box)
        gaps = []
        for boxes in rows.values():
            boxes.sort()
            gaps += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
        report.item("channels", bool(gaps) and max(gaps) <= channel_max + margin,
                    f"{len(gaps)} channels, widest {max(gaps) if gaps else 0:.3f} um, at most {channel_max} um")

    # PIN SIDES AND LAYERS
    # Either one edge for every signal pin, or name patterns for each edge.
    pin_settings = settings["pins"]
    sides = {"south": 1, "north": 3, "west": 0, "east": 2}
    if "edge" in pin_settings:
        edges = {pin_settings["edge"]: ["*"]}
    else:
        edges = {edge: pin_settings[edge] for edge in sides if edge in pin_settings}

    def on_edge(edge, shape):
        index = sides[edge]
        return abs(shape[index] - die[index]) < 1e-3

    signal_pins = [(name, shapes) for name, use, shapes in pins if use not in ("POWER", "GROUND")]
    supply_pins = [(name, shapes) for name, use, shapes in pins if use in ("POWER", "GROUND")]
    off_edge = []
    for name, shapes in signal_pins:
        bare = name.replace("\\", "")
        wanted = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatchcase(bare, p) for p in patterns)]
        if not wanted or not shapes or not all(on_edge(wanted[0], shape) for _, shape in shapes):
            off_edge.append(name)
    report.item("pin sides", bool(signal_pins) and bool(edges) and not off_edge,
                f"{len(off_edge)} of {len(signal_pins)} signal pins off their edge, e.g. {off_edge[:3]}" if off_edge
                else f"{len(signal_pins)} signal pins on their edges ({', '.join(edges)})")
    signal_layers = pin_settings.get("signal_layers", pin_settings.get("layers", []))
    wrong_layer = [name for name, shapes in signal_pins if any(layer not in signal_layers for layer, _ in shapes)]
    report.item("signal pin layers", bool(signal_layers) and not wrong_layer,
                f"{len(wrong_layer)} pins off {signal_layers}, e.g. {wrong_layer[:3]}" if wrong_layer
                else f"every signal pin on {'/'.join(signal_layers)}")
    supply_names = {name for name, _ in supply_pins}
    supply_layers = {layer for _, shapes in supply_pins for layer, _ in shapes}
    wanted_nets = pin_settings.get("supply_nets")
    wanted_layer = pin_settings.get("supply_layer")
    supply_ok = bool(wanted_nets) and set(wanted_nets) <= supply_names and supply_layers == {wanted_layer}
    report.item("supply pins", supply_ok,
                f"nets {sorted(supply_names)} on layers {sorted(supply_layers)}, wanted {wanted_nets} on {wanted_layer}")

    # MACRO ORIENTATION
    slots = plan.get("slot", [])
    orient_faults = []
    order = []
    for slot in slots:
        found = []
        for level, key in enumerate(slot["match"]):
            names = [n for n in macros if key in n.replace("\\", "")]
            if len(names) != 1:
                orient_faults.append(f"{slot['name']}: {len(names)} macros match {key}")
                continue
            master, x, y, orient = macros[names[0]]
            if orient != slot["orient"]:
                orient_faults.append(f"{slot['name']} is {orient}, wanted {slot['orient']}")
            found.append((x, y))
        if len(found) > 1:
            # A stack: one column, each macro on top of the one before, at
            # most the settings' gap above it.
            height = plan["macro_height_um"] / len(found)
            gap_max = check.get("stack_gap_max_um", 0.0)
            gaps = [b[1] - a[1] - height for a, b in zip(found, found[1:])]
            if any(abs(f[0] - found[0][0]) > 1e-3 for f in found) or any(g < -1e-3 or g > gap_max + 1e-3 for g in gaps):
                orient_faults.append(f"{slot['name']} is no stack (gaps {', '.join(f'{g:.3f}' for g in gaps)} um)")
        if found:
            order.append((slot["name"], found[0][0]))
    if [name for name, _ in sorted(order, key=lambda item: item[1])] != [name for name, _ in order]:
        orient_faults.append("slots out of their west-to-east order")
    for orientation in check.get("orientation", []):
        names = [n for n in components if re.fullmatch(orientation["match"], n.replace("\\", ""))]
        wrong = [n for n in names if components[n][3] != orientation["orient"]]
        if not names or wrong:
            orient_faults.append(f"{orientation['match']}: {len(names)} found, {len(wrong)} not {orientation['orient']}")
    report.item("macro orientation", bool(slots or check.get("orientation")) and not orient_faults,
                "; ".join(orient_faults[:4]) if orient_faults else
                f"{len(slots)} slots in order: pairs MY west and R0 east, pointers stacked")

    # SCAN
    flops = {name: c for name, c in cells.items() if c[0].startswith(("DFF", "SDF", "DHL", "DLL"))}
    plain = [name for name, c in flops.items() if not c[0].startswith("SDFH")]
    report.item("scan flops", bool(flops) and not plain,
                f"{len(plain)} of {len(flops)} flops without scan, e.g. {flops[plain[0]][0]}" if plain
                else f"{len(flops)} flops, every one SDFH")
    connection = {}
    for net, pins_of_net in nets.items():
        for instance, pin in pins_of_net:
            connection[(instance, pin)] = net
    scan_flops = [name for name, c in flops.items() if c[0].startswith("SDFH")]

    def source_port(net):
        # Follows the net back through the buffers and inverter pairs of repair.
        for _ in range(64):
            pins_of_net = nets.get(net, [])
            ports = [pin for instance, pin in pins_of_net if instance == "PIN"]
            if ports:
                return ports[0]
            buffers = [i for i, p in pins_of_net if p == "Y" and components.get(i, ("",))[0].startswith(("BUF", "INV"))]
            if not buffers:
                return None
            net = connection.get((buffers[0], "A"))
        return None

    held = [name for name in scan_flops if source_port(connection.get((name, "SI"))) == "scan_en"]
    if not check["scan_stitched"]:
        report.item("scan chains", len(held) == len(scan_flops),
                    f"not stitched yet: {len(held)} of {len(scan_flops)} scan inputs held at scan_en")
    else:
        readers = collections.defaultdict(list)
        for net, pins_of_net in nets.items():
            for instance, pin in pins_of_net:
                if pin == "SI" or instance == "PIN":
                    readers[net].append((instance, pin))
        lengths, faults, seen = [], [], set()
        for chain in range(check["scan_chains"]):
            net, length = connection.get(("PIN", f"scan_in[{chain}]")), 0
            while net is not None:
                # The next link may sit behind port buffers and repair's buffers and
                # inverter pairs, which also feed the flop's own logic loads.
                frontier, reached, port_seen = [net], [], False
                for _ in range(12):
                    following = []
                    for hop in frontier:
                        for instance, pin in nets.get(hop, []):
                            if instance == "PIN" and pin == f"scan_out[{chain}]":
                                port_seen = True
                            elif pin == "SI" and instance not in seen:
                                reached.append(instance)
                            elif pin == "A" and components.get(instance, ("",))[0].startswith(("BUF", "INV", "HB")):
                                following.append(connection.get((instance, "Y")))
                    frontier = [hop for hop in following if hop is not None]
                    if reached or port_seen or not frontier:
                        break
                if len(reached) == 1:
                    seen.add(reached[0])
                    length += 1
                    net = connection.get((reached[0], "QN"))
                    continue
                if not port_seen or reached:
                    faults.append(f"chain {chain} ends after {length} flops away from scan_out[{chain}]")
                break
            lengths.append(length)
        unchained = len(scan_flops) - len(seen)
        report.item("scan chains", not faults and unchained == 0,
                    f"lengths {lengths}; {unchained} flops on no chain; {'; '.join(faults[:2])}")

    # ROUTING LAYERS
    routing = settings.get("routing")
    if not routing:
        report.item("routing layers", False, "the settings have no [routing] table")
        print(f"{report.failed} items failed")
        sys.exit(1)
    top = LAYER_ORDER.index(routing["max_layer"])
    high = sorted(layer for layer in routed_layers if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top)
    script = open(check["place_script"]).read()
    flow_layers = re.search(r"set_routing_layers\s+-signal\s+(\S+)", script)
    flow_ok = flow_layers is not None and flow_layers.group(1) == routing["signal_layers"]
    flow_top = flow_layers and LAYER_ORDER.index(flow_layers.group(1).split("-")[1]) <= top
    report.item("routing layers", flow_ok and bool(flow_top) and not high,
                f"flow routes signals on {flow_layers.group(1) if flow_layers else 'no set_routing_layers'}, "
                f"limit {routing['max_layer']}; wires above it: {high or 'none'} "
                f"({sum(routed_layers.values())} routed segments)")

    print(f"{report.failed} items failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
