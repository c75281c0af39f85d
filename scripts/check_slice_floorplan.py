#!/usr/bin/env python3
"""Slice floorplan targets"""

import os
import re
import sys

# Targets of the partition's plan
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_COUNT = 5
NORTH_COUNT = 3
CAPTURE_REACH_UM = 30.0
SCAN_CHAINS = 4
# Starting utilization at the floorplan, within half a point of 63%
UTILIZATION_PCT = (62.5, 63.5)
TOP_SIGNAL_LAYER = "Metal5"
PIN_LAYERS = {"Metal2", "Metal3", "Metal4", "Metal5"}
PORT_REGISTER_REACH_UM = 50.0
UNREGISTERED_PORTS = ("clk", "rst_n", "scan_en", "scan_mode", "scan_in", "scan_out")
SCAN_TWINS = ("sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []
passes = []


def check(condition, text):
    print(("pass  " if condition else "FAIL  ") + text, flush=True)
    (passes if condition else failures).append(text)


def read_lef_sizes(paths):
    """Size of each macro and the centre of each pin, in um."""
    sizes, pins = {}, {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "RECT" and macro and pin and pin not in pins[macro]:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    pins[macro][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return sizes, pins


def read_def(path):
    """Units, die, rows, components, pins and nets of a DEF."""
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    design["rows"] = [(int(x), int(y), int(count), int(step)) for x, y, count, step in
                      re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1).split(";") if found else []

    design["components"] = {}
    for entry in section("COMPONENTS"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = (master, place.groups() if place else None)

    design["pins"] = {}
    for entry in section("PINS"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found or "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][found.group(1)] = (layer.group(1) if layer else None,
                                          (int(place.group(2)), int(place.group(3))) if place else None)

    design["nets"] = {}
    design["net_layers"] = set()
    for entry in section("NETS"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        design["nets"][found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["net_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


def transform(point, origin, orient, size):
    """Place a point of a macro at its origin and orientation."""
    x, y = point
    width, height = size
    if orient == "FS":
        y = height - y
    elif orient == "FN":
        x = width - x
    elif orient == "S":
        x, y = width - x, height - y
    return origin[0] + x, origin[1] + y


def main():
    block = "nfb_slice"
    path = sys.argv[1] if len(sys.argv) > 1 else "build/%s/place.def" % block
    if not os.path.exists(path):
        print("FAIL  no layout at %s" % path)
        return 1
    print("checking %s" % path)
    if not os.environ.get("PDK_ROOT"):
        print("FAIL  PDK_ROOT is not set, so the kit's LEF cannot be read")
        print("0 passed, 1 failed")
        return 1
    kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    sizes, macro_pins = read_lef_sizes([
        kit + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        kit + "/sg13g2_sram/lef/%s.lef" % SRAM])
    design = read_def(path)
    units = float(design["units"])
    left, bottom, right, top = (value / units for value in design["die"])
    placed = {name: entry for name, entry in design["components"].items() if entry[1]}
    check(len(placed) == len(design["components"]), "every instance is placed (%d of %d)" % (
        len(placed), len(design["components"])))

    # Settings of the flow
    setup = open("flow/%s/setup.tcl" % block).read()
    layers = re.search(r"set signal_layers (\S+)-(\S+)", setup)
    check(layers and LAYERS.index(layers.group(2)) <= LAYERS.index(TOP_SIGNAL_LAYER),
          "signal layers end at %s or below" % TOP_SIGNAL_LAYER)
    chains = re.search(r"set scan_chains (\d+)", setup)
    check(chains and int(chains.group(1)) == SCAN_CHAINS, "the flow stitches %d scan chains" % SCAN_CHAINS)

    # SRAMs: three north facing south, two in the south corners facing north
    srams = {name: entry for name, entry in placed.items() if entry[0] == SRAM}
    check(len(srams) == SRAM_COUNT, "%d SRAMs placed (%d found)" % (SRAM_COUNT, len(srams)))
    width, height = sizes[SRAM]
    boxes = {}
    for name, (master, (status, x, y, orient)) in srams.items():
        boxes[name] = (int(x) / units, int(y) / units, orient)
    north = [name for name, box in boxes.items() if box[1] + height / 2 > (bottom + top) / 2]
    south = [name for name in boxes if name not in north]
    check(len(north) == NORTH_COUNT and all(boxes[name][2] == "N" for name in north),
          "three SRAMs on the north edge in R0, pins facing south")
    check(all(top - (boxes[name][1] + height) < 10.0 for name in north), "north SRAMs flush with the north edge")
    check(len(south) == SRAM_COUNT - NORTH_COUNT and all(boxes[name][2] == "FS" for name in south),
          "two SRAMs on the south edge in MX, pins facing north")
    south_x = sorted(boxes[name][0] for name in south)
    check(len(south_x) == 2 and south_x[0] - left < 10.0 and right - (south_x[1] + width) < 10.0
          and all(boxes[name][1] - bottom < 10.0 for name in south), "south SRAMs in the south corners")

    # Pins: every signal on the south edge between the south SRAMs
    gap = (south_x[0] + width, south_x[1]) if len(south_x) == 2 else (left, right)
    wrong = [name for name, (layer, place) in design["pins"].items()
             if place is None or place[1] / units > bottom + 1.0
             or not gap[0] <= place[0] / units <= gap[1] or layer not in PIN_LAYERS]
    check(not wrong, "all %d signal pins on the south edge between the south SRAMs%s" % (
        len(design["pins"]), (", not " + " ".join(sorted(wrong)[:5])) if wrong else ""))

    # Utilization: cells and macros over the core, the box of the rows and
    # macros; bounded at the floorplan, where the netlist has its scan flops
    # and no repair yet, and reported at the stage read
    def utilization_of(layout):
        area = sum(sizes[master][0] * sizes[master][1] for master, place in layout["components"].values()
                   if master in sizes and not master.startswith(("sg13g2_fill", "sg13g2_decap")))
        cells = {name: entry for name, entry in layout["components"].items() if entry[1]}
        row_height = sizes["sg13g2_inv_1"][1]
        macros = [(int(x) / units, int(y) / units) for master, (status, x, y, orient) in cells.values()
                  if master == SRAM]
        xs = [x / units for x, y, count, step in layout["rows"]] + [x for x, y in macros]
        xs += [(x + count * step) / units for x, y, count, step in layout["rows"]]
        xs += [x + width for x, y in macros]
        ys = [y / units for x, y, count, step in layout["rows"]] + [y for x, y in macros]
        ys += [y / units + row_height for x, y, count, step in layout["rows"]]
        ys += [y + height for x, y in macros]
        return 100.0 * area / ((max(xs) - min(xs)) * (max(ys) - min(ys)))

    floorplan_path = os.path.join(os.path.dirname(path), "floorplan.def")
    if not os.path.exists(floorplan_path):
        check(False, "starting utilization: %s is missing" % floorplan_path)
    else:
        start = utilization_of(read_def(floorplan_path))
        check(UTILIZATION_PCT[0] <= start <= UTILIZATION_PCT[1],
              "starting utilization %.1f%% at the floorplan, within %.1f to %.1f%%" % (start, *UTILIZATION_PCT))
    print("note  utilization %.1f%% at %s" % (utilization_of(design), os.path.basename(path)), flush=True)

    # Keep-outs: no cell over an SRAM or in the channels between the north SRAMs
    halo = 5.0
    blocked = []
    north_x = sorted(boxes[name][0] for name in north)
    channels = [(north_x[index] + width, north_x[index + 1]) for index in range(len(north_x) - 1)]
    for name, (master, (status, x, y, orient)) in placed.items():
        if master == SRAM or master not in sizes:
            continue
        cx = int(x) / units + sizes[master][0] / 2
        cy = int(y) / units + sizes[master][1] / 2
        for sram_x, sram_y, orient in boxes.values():
            if sram_x - halo < cx < sram_x + width + halo and sram_y - halo < cy < sram_y + height + halo:
                blocked.append(name)
        if cy > top - height and any(start < cx < end for start, end in channels):
            blocked.append(name)
    check(not blocked, "no cell on an SRAM, its halo or a north channel%s" % (
        (", not " + " ".join(blocked[:5])) if blocked else ""))

    # Each SRAM read-data bit goes straight to one register within reach of its pin
    pin_nets = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_nets.setdefault((inst, pin), net)
    far = []
    bits = 0
    for name, (sram_x, sram_y, orient) in boxes.items():
        for pin, point in macro_pins[SRAM].items():
            if not pin.startswith("A_DOUT"):
                continue
            bits += 1
            net = pin_nets.get((name, pin))
            sinks = [term for term in design["nets"].get(net, []) if term[0] != name]
            px, py = transform(point, (sram_x, sram_y), orient, (width, height))
            if len(sinks) != 1 or sinks[0][1] != "D" or placed.get(sinks[0][0], (None,))[0] not in SCAN_TWINS:
                far.append("%s/%s" % (name, pin))
                continue
            master, (status, x, y, orient_sink) = placed[sinks[0][0]]
            cx = int(x) / units + sizes[master][0] / 2
            cy = int(y) / units + sizes[master][1] / 2
            if abs(cx - px) + abs(cy - py) > CAPTURE_REACH_UM:
                far.append("%s/%s" % (name, pin))
    check(bits == 32 * SRAM_COUNT and not far, "every SRAM read-data bit captured by one register within %.0f um%s" % (
        CAPTURE_REACH_UM, (", not " + " ".join(far[:4]) + " (%d)" % len(far)) if far else ""))

    # Scan chains from scan_in to scan_out, through every scan flop; repair may
    # have put buffers, inverters and delay cells between the links
    def next_links(net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if pin == "SCD" or (inst == "PIN" and pin.startswith("scan_out")):
                    found.append((inst, pin))
                elif pin == "A" and placed.get(inst, ("",))[0].startswith(("sg13g2_buf_", "sg13g2_dlygate")):
                    queue.append(pin_nets.get((inst, "X")))
                elif pin == "A" and placed.get(inst, ("",))[0].startswith("sg13g2_inv_"):
                    queue.append(pin_nets.get((inst, "Y")))
        return found

    scan_flops = {name for name, entry in placed.items() if entry[0] in SCAN_TWINS}
    chained = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        net = pin_nets.get(("PIN", "scan_in[%d]" % chain))
        length = 0
        ended = False
        while True:
            links = next_links(net)
            if links == [("PIN", "scan_out[%d]" % chain)]:
                ended = True
                break
            if len(links) != 1 or links[0][1] != "SCD" or links[0][0] in chained:
                break
            chained.add(links[0][0])
            length += 1
            net = pin_nets.get((links[0][0], "Q"))
        lengths.append(length)
        check(ended and length > 0, "scan chain %d runs from scan_in to scan_out through %d flops" % (chain, length))
    check(chained == scan_flops, "every scan flop is on a chain (%d of %d)" % (len(chained), len(scan_flops)))
    check(lengths and max(lengths) - min(lengths) <= 1, "chains balanced within one flop")

    # A buffer tree on the scan enable
    enable_loads = [term for term in design["nets"].get(pin_nets.get(("PIN", "scan_en")), []) if term[0] != "PIN"]
    check(len(enable_loads) <= 8, "scan_en drives a buffer tree (%d loads on the pin's net)" % len(enable_loads))

    # Every port registered near its pin, through buffers and hold delay cells at most
    def through_buffers(net, forward):
        """Register pins that a net reaches through buffers, forward to D or back to Q."""
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                master = placed.get(inst, ("",))[0]
                if master in SCAN_TWINS and pin == ("D" if forward else "Q"):
                    found.append(inst)
                elif master.startswith(("sg13g2_buf_", "sg13g2_dlygate")) and pin == ("A" if forward else "X"):
                    queue.append(pin_nets.get((inst, "X" if forward else "A")))
        return found

    far_ports = []
    for port, (layer, place) in design["pins"].items():
        if port.split("[")[0] in UNREGISTERED_PORTS or place is None:
            continue
        net = pin_nets.get(("PIN", port))
        registers = through_buffers(net, not any(term[0] != "PIN" and term[1] in ("Q", "X", "Y")
                                                for term in design["nets"].get(net, [])))
        for register in registers or [None]:
            if register is None:
                far_ports.append(port)
                continue
            master, (status, x, y, orient) = placed[register]
            cx = int(x) / units + sizes[master][0] / 2
            cy = int(y) / units + sizes[master][1] / 2
            if abs(cx - place[0] / units) + abs(cy - place[1] / units) > PORT_REGISTER_REACH_UM:
                far_ports.append(port)
    check(not far_ports, "every port registered within %.0f um of its pin%s" % (
        PORT_REGISTER_REACH_UM, (", not " + " ".join(sorted(far_ports)[:6]) + " (%d)" % len(far_ports)) if far_ports else ""))

    # Signal wires end at the top signal layer
    too_high = [layer for layer in design["net_layers"]
                if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER)]
    check(not too_high, "no signal wire above %s" % TOP_SIGNAL_LAYER)

    print("%d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
