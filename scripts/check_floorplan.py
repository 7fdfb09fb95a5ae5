#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import math
import os
import re
import sys

# TARGETS
# Every level has three columns of two banks and the same pin sides. The outline, pin span, macro,
# macro grid and chain count are each level's own and come from its flow settings. The utilisation
# bounds are given on the command line.
BANKS = 6
COLUMNS = 3
WEST_PIN_REACH = 150.0              # from column A's channel centre line
OUTLINE_TOLERANCE = 0.005
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = SIGNAL_LAYERS | {"met5"}
SIDES = {
    "north": ["snap_*", "clk", "rst_n", "scan_in*", "scan_en", "test_mode"],
    "south": ["res_*", "scan_out*"],
    "west": ["s_axi_*", "axi_clk_en", "axi_rst_n"],
    "east": ["frame_sync", "irq"],
}
ROW_HEIGHT = 2.72                   # unithd
SITE_WIDTH = 0.46
FLOP = re.compile(r"sky130_fd_sc_hd__s?e?df")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df")
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)")

CHECKS = ["outline", "macros", "utilisation", "keepouts", "pins", "layers", "scan"]
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


# READERS
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, w, h in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(w), float(h))
    return sizes


def read_settings(paths):
    """Plain set commands of each file in turn, so a later file overrides an earlier one."""
    values = {}
    for path in paths:
        pending = ""
        for line in open(path):
            if not pending and line.lstrip().startswith("#"):
                continue
            line = pending + line
            if line.count("{") > line.count("}"):
                pending = line
                continue
            pending = ""
            match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line.split(";#")[0], re.S)
            if match:
                value = match.group(2)
                values[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return values


def setting(settings, name):
    if name not in settings:
        raise SystemExit(f"FAIL the settings give no {name}")
    return settings[name]


def setting_numbers(settings, name, count):
    try:
        numbers = [float(v) for v in setting(settings, name).split()]
    except ValueError:
        numbers = []
    if len(numbers) != count:
        raise SystemExit(f"FAIL setting {name} is '{settings[name]}', expected {count} numbers")
    return numbers


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "net_layers": {}}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    scale = design["dbu"]
    design["die"] = tuple(int(v) / scale for v in die.groups())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name[0].replace("\\", "")] = (name[1], None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        if layer and place:
            lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
            px, py = (int(v) for v in place.groups())
            box = tuple(v / scale for v in (px + lx, py + ly, px + ux, py + uy))
            design["pins"][name.group(1).replace("\\", "")] = (layer.group(1), box, use.group(1) if use else "SIGNAL")
        else:
            design["pins"][name.group(1).replace("\\", "")] = (None, None, use.group(1) if use else "SIGNAL")

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1) if section else "").split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        net = name.group(1).replace("\\", "")
        head = entry.split("+")[0]
        design["nets"][net] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(met\d|li1)", entry))
        if layers:
            design["net_layers"][net] = layers
    return design


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# CHECKS
def expected_outline(settings, cut_east_pct):
    """The level's die; the reduced outline gives the east neighbour a share of the length in whole sites."""
    die = setting_numbers(settings, "die_box", 4)
    if cut_east_pct:
        cut = round(cut_east_pct / 100.0 * die[2] / SITE_WIDTH) * SITE_WIDTH
        die[2] -= cut
    return tuple(die)


def check_outline(design, expected):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    note(f"outline: die {width:.2f} x {height:.2f} um, ratio {width / height:.2f}")
    if any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(die, expected)):
        fail(f"outline: die {width:.2f} x {height:.2f} um from ({die[0]:.2f}, {die[1]:.2f}), expected "
             f"{expected[2] - expected[0]:.2f} x {expected[3] - expected[1]:.2f} um from ({expected[0]:.2f}, {expected[1]:.2f})")


def check_macros(design, sizes, settings):
    sram = setting(settings, "sram_master")
    row_grid = float(setting(settings, "sram_row_grid"))
    row_lift = float(setting(settings, "sram_row_lift"))
    macros = {n: c for n, c in design["components"].items() if c[0] == sram}
    if len(macros) != BANKS:
        fail(f"macros: {len(macros)} of {sram}, expected {BANKS}")
        return None
    if sram not in sizes:
        fail(f"macros: no LEF size for {sram}")
        return None
    width, height = sizes[sram]
    if design["core"] is None:
        fail("macros: the DEF has no rows")
        return None
    core_lx, core_ly, core_ux, core_uy = design["core"]
    columns = sorted({round(c[1], 3) for c in macros.values()})
    if len(columns) != COLUMNS:
        fail(f"macros: {len(columns)} columns, expected {COLUMNS}")
        return None
    geometry = {"columns": columns, "width": width, "height": height, "boxes": [], "sram": sram}
    for name, (master, x, y, orient) in sorted(macros.items()):
        box = (x, y, x + width, y + height)
        geometry["boxes"].append(box)
        north = y + height / 2 > (core_ly + core_uy) / 2
        wanted = "N" if north else "FS"
        if orient != wanted:
            fail(f"macros: {name} is {orient}, its {'north' if north else 'south'} bank wants {wanted}")
        lift = (box[3] - row_lift) / row_grid
        if abs(lift - round(lift)) * row_grid > 0.01:
            fail(f"macros: {name} top edge {box[3]:.3f} is not {row_lift} um above a multiple of {row_grid}")
        if north and core_uy - box[3] > ROW_HEIGHT + row_lift:
            fail(f"macros: {name} top edge {box[3]:.2f} is not flush with the core's north edge")
        # A south bank sits on the lowest grid line that keeps it in the core, which can leave up to one
        # grid step below it where the macro's height does not fit the grid (the 1 KB macro leaves 6.4 um).
        if not north and not 0 <= box[1] - core_ly < row_grid:
            fail(f"macros: {name} bottom edge {box[1]:.2f} is not on the grid line nearest the core's south edge")
    corridor = float(settings["corridor_width"])
    gap = float(settings["gap_width"])
    if abs(columns[0] - (core_lx + corridor)) > 0.5:
        fail(f"macros: column A at x {columns[0]:.2f}, expected the core edge plus the {corridor} um corridor")
    if abs(columns[2] + width - core_ux) > 0.5:
        fail(f"macros: column C ends at x {columns[2] + width:.2f}, not at the core's east edge")
    if abs(columns[2] - columns[1] - width - gap) > 0.5:
        fail(f"macros: gap between columns B and C is {columns[2] - columns[1] - width:.2f} um, expected {gap}")
    for column in columns:
        pair = [c for c in macros.values() if round(c[1], 3) == column]
        if len(pair) != 2:
            fail(f"macros: column at x {column} holds {len(pair)} banks")
    south_top = min(b[3] for b in geometry["boxes"])
    north_bottom = max(b[1] for b in geometry["boxes"])
    geometry["channel"] = (south_top, north_bottom)
    note(f"macros: columns at x {', '.join(f'{c:.2f}' for c in columns)}, channel y {south_top:.2f} to {north_bottom:.2f}")
    return geometry


def check_utilisation(design, sizes, settings, bounds):
    sram = setting(settings, "sram_master")
    tap = setting(settings, "tap_master")
    core_lx, core_ly, core_ux, core_uy = design["core"]
    core = (core_ux - core_lx) * (core_uy - core_ly)
    macro_area = 0.0
    cell_area = 0.0
    tap_area = 0.0
    for master, x, y, orient in design["components"].values():
        if master not in sizes:
            fail(f"utilisation: no LEF size for {master}")
            continue
        w, h = sizes[master]
        if master == sram:
            macro_area += w * h
        elif master == tap:
            tap_area += w * h
        else:
            cell_area += w * h
    utilisation = 100.0 * cell_area / (core - macro_area)
    note(f"utilisation: cells {cell_area:.0f} um2, taps {tap_area:.0f} um2, core {core:.0f} um2, "
         f"macros {macro_area:.0f} um2: {utilisation:.1f}% (taps add {100.0 * tap_area / (core - macro_area):.1f})")
    if not bounds[0] <= utilisation <= bounds[1]:
        fail(f"utilisation: {utilisation:.1f}% outside {bounds[0]} to {bounds[1]}%")


def check_keepouts(design, sizes, geometry, settings, placed):
    core_lx, core_ly, core_ux, core_uy = design["core"]
    halo = float(settings["macro_halo"])
    columns, width = geometry["columns"], geometry["width"]
    zones = [("corridor", (core_lx, core_ly, columns[0], core_uy)),
             ("gap", (columns[1] + width, core_ly, columns[2], core_uy))]
    for box in geometry["boxes"]:
        zones.append(("halo", (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    unplaced = 0
    hits = 0
    for name, (master, x, y, orient) in design["components"].items():
        if master == geometry["sram"]:
            continue
        if x is None:
            unplaced += 1
            continue
        w, h = sizes.get(master, (0, 0))
        cell = (x, y, x + w, y + h)
        for zone, box in zones:
            if overlap(cell, box):
                hits += 1
                if hits <= 10:
                    fail(f"keep-outs: {name} ({master}) in the {zone} at ({x:.2f}, {y:.2f})")
                break
    if hits > 10:
        fail(f"keep-outs: {hits} cells in keep-outs in all")
    if unplaced and placed:
        fail(f"keep-outs: {unplaced} cells not placed")
    note(f"keep-outs: corridor x {zones[0][1][0]:.2f} to {zones[0][1][2]:.2f}, "
         f"gap x {zones[1][1][0]:.2f} to {zones[1][1][2]:.2f}, halo {halo} um")


def side_of(box, die):
    die_lx, die_ly, die_ux, die_uy = die
    distances = {"west": box[0] - die_lx, "east": die_ux - box[2], "south": box[1] - die_ly, "north": die_uy - box[3]}
    return min(distances, key=distances.get)


def check_pins(design, geometry, settings):
    span = setting_numbers(settings, "pin_span_x", 2)
    signal_pins = {n: p for n, p in design["pins"].items() if p[2] not in ("POWER", "GROUND")}
    if not signal_pins:
        fail("pins: the DEF has no signal pins")
    counts = {side: 0 for side in SIDES}
    for name, (layer, box, use) in sorted(signal_pins.items()):
        base = name.split("[")[0]
        wanted = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
        if not wanted:
            fail(f"pins: {name} belongs to no side")
            continue
        if box is None:
            fail(f"pins: {name} is not placed")
            continue
        side = side_of(box, design["die"])
        counts[side] += 1
        if side != wanted[0]:
            fail(f"pins: {name} on the {side} edge, belongs on the {wanted[0]}")
        if layer not in SIGNAL_LAYERS:
            fail(f"pins: {name} on {layer}, signals stay on met1 to met4")
        if side in ("north", "south") and not (span[0] <= box[0] and box[2] <= span[1]):
            fail(f"pins: {name} at x {box[0]:.2f} to {box[2]:.2f}, outside {span[0]:g} to {span[1]:g} um")
        if side == "west" and geometry is not None:
            centre = sum(geometry["channel"]) / 2
            y = (box[1] + box[3]) / 2
            if abs(y - centre) > WEST_PIN_REACH:
                fail(f"pins: {name} at y {y:.2f}, over {WEST_PIN_REACH} um from column A's channel centre {centre:.2f}")
    note("pins: " + ", ".join(f"{side} {count}" for side, count in counts.items()))


def check_layers(design, settings, gridded):
    if settings.get("signal_layers") != "met1-met4":
        fail(f"layers: the flow routes signals on {settings.get('signal_layers')}, not met1-met4")
    if settings.get("clock_layers", "met1-met4").split("-")[-1] not in SIGNAL_LAYERS:
        fail(f"layers: the flow routes clocks up to {settings.get('clock_layers')}")
    for net, layers in design["net_layers"].items():
        if layers - SIGNAL_LAYERS - {"li1"}:
            fail(f"layers: signal net {net} uses {sorted(layers - SIGNAL_LAYERS)}")
    if design["special_layers"] - SUPPLY_LAYERS - {"li1"}:
        fail(f"layers: supply wires on {sorted(design['special_layers'] - SUPPLY_LAYERS)}")
    if gridded and "met5" not in design["special_layers"]:
        fail("layers: no met5 supply straps")
    for name, (layer, box, use) in design["pins"].items():
        if gridded and use in ("POWER", "GROUND") and layer != "met5":
            fail(f"layers: supply pin {name} on {layer}, expected met5")
    note(f"layers: supply wires on {', '.join(sorted(design['special_layers']))}; "
         f"{len(design['net_layers'])} signal nets routed")


def check_scan(design, settings, stitched):
    components = design["components"]
    flops = {n for n, c in components.items() if FLOP.match(c[0])}
    plain = sorted(n for n in flops if not SCAN_FLOP.match(components[n][0]))
    if plain:
        fail(f"scan: {len(plain)} flops without scan, {plain[0]} first")
    if not flops:
        fail("scan: no flops")
    if not stitched:
        note(f"scan: {len(flops)} scan flops, chains not checked before placement")
        return

    # pin-to-net index
    net_of = {}
    loads = {}
    for net, pins in design["nets"].items():
        for component, pin in pins:
            net_of[(component, pin)] = net
            loads.setdefault(net, []).append((component, pin))
    sync_first = settings.get("sync_first_stage", "").replace("\\", "")

    def next_flop(net, seen):
        """Follow buffers from a net to the SCD pin it feeds, or to the port."""
        for component, pin in loads.get(net, []):
            if component == "PIN" and pin.startswith("scan_out"):
                return ("PIN", pin)
            if pin == "SCD":
                return (component, pin)
        for component, pin in loads.get(net, []):
            master = components.get(component, ("",))[0]
            if PASS_THROUGH.match(master) and component not in seen:
                seen.add(component)
                output = net_of.get((component, "X")) or net_of.get((component, "Y"))
                if output:
                    found = next_flop(output, seen)
                    if found:
                        return found
        return None

    covered = set()
    lengths = []
    for chain in range(int(setting(settings, "scan_chains"))):
        net = net_of.get(("PIN", f"scan_in[{chain}]"))
        if net is None:
            fail(f"scan: scan_in[{chain}] drives nothing")
            continue
        length = 0
        last = None
        while True:
            found = next_flop(net, set())
            if found is None:
                fail(f"scan: chain {chain} breaks after {length} flops")
                break
            component, pin = found
            if component == "PIN":
                if pin != f"scan_out[{chain}]":
                    fail(f"scan: chain {chain} ends on {pin}")
                break
            if component in covered:
                fail(f"scan: chain {chain} meets {component} twice")
                break
            covered.add(component)
            length += 1
            last = component
            net = net_of.get((component, "Q"))
            if net is None:
                fail(f"scan: {component} has no Q net")
                break
        if last and fnmatch.fnmatchcase(last, sync_first):
            fail(f"scan: chain {chain} ends on a synchroniser's first stage, {last}")
        lengths.append(length)
    missing = flops - covered
    if missing:
        fail(f"scan: {len(missing)} flops on no chain, {sorted(missing)[0]} first")
    note(f"scan: {len(flops)} scan flops, chains {lengths}")


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append",
                        help="the level's flow settings, base first; a later file overrides an earlier one")
    parser.add_argument("--utilisation", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        help="bounds on standard cells over core less macros, percent")
    parser.add_argument("--cut-east", type=float, default=0.0, metavar="PCT",
                        help="share of the settings' die length given to the east neighbour")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["floorplan", "place"], default="place")
    parser.add_argument("--only", choices=CHECKS, action="append")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        print(f"FAIL no DEF at {args.def_file}")
        return 1
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "sky130hd")
    settings = read_settings(args.settings or ["flow/settings.tcl"])
    lefs = args.lef or [
        os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
        os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef",
                     setting(settings, "sram_master") + ".lef"),
    ]
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    # Core as the floorplan snaps it: the inset die, cut to whole sites and rows.
    inset = float(setting(settings, "core_inset"))
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx = math.ceil(round((die_lx + inset) / SITE_WIDTH, 6)) * SITE_WIDTH
    core_ly = math.ceil(round((die_ly + inset) / ROW_HEIGHT, 6)) * ROW_HEIGHT
    core_ux = core_lx + math.floor(round((die_ux - inset - core_lx) / SITE_WIDTH, 6)) * SITE_WIDTH
    core_uy = core_ly + math.floor(round((die_uy - inset - core_ly) / ROW_HEIGHT, 6)) * ROW_HEIGHT
    design["core"] = (core_lx, core_ly, core_ux, core_uy)
    checks = args.only or CHECKS

    if "outline" in checks:
        check_outline(design, expected_outline(settings, args.cut_east))
    geometry = check_macros(design, sizes, settings) if "macros" in checks or "keepouts" in checks else None
    if "utilisation" in checks and args.utilisation is None:
        fail("utilisation: no bounds given")
    elif "utilisation" in checks:
        check_utilisation(design, sizes, settings, args.utilisation)
    if "keepouts" in checks and geometry is None:
        fail("keep-outs: no macro geometry to hold the cells to")
    elif "keepouts" in checks:
        check_keepouts(design, sizes, geometry, settings, args.stage == "place")
    if "pins" in checks:
        check_pins(design, geometry, settings)
    if "layers" in checks:
        check_layers(design, settings, args.stage == "place")
    if "scan" in checks:
        check_scan(design, settings, args.stage == "place")

    if failures:
        print(f"floorplan check: {len(failures)} failed")
        return 1
    print("floorplan check: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
