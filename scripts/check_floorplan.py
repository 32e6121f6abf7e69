# ----------------------------------------------------------------------------
# check_floorplan.py : floorplan and scan targets on a placed level
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

import odb

# ============================================================================
# Targets
# ============================================================================

# Revision A, from the specification (sections 10 and 11). The requirement
# gives start utilization in whole percent, so a start within half a point
# of it rounds to the target and passes.
ENGINE = {
    "die_um":         (111.1, 129.0),
    "start_util_pct": 52.0,
    "util_tolerance": 0.5,
    "route_top":      "M6",
    "supply_layer":   "M6",
    "chains":         {"clk_dsp": 4},
    "chain_limit":    1500,
    "pin_centre_um":  2.0,      # middle of the pin span from the middle of the south edge
}

# The engines stand in a row over the spine, east of the west region
TOP = {
    "die_um":         (992.468, 145.0),
    "route_top":      "M7",
    "supply_layer":   "M9",
    "chains":         {"clk_dsp": 47, "hclk": 1},
    "engine_chains":  32,
    "chain_limit":    1500,
    "engines":        8,
    "west_um":        10.0,
    "east_min_um":    48.0,
    "spine_um":       15.0,
    "channel_um":     2.0,
    "engine_grid_um": 0.144,    # common pitch of the M3 and M5 tracks of the engine's pins
    "engine_um":      (111.1, 129.0),
    "engine_x_um":    10.08,    # the frozen row: first engine, pitch and channel
    "engine_pitch_um": 113.184,
    "channel_gap_um": 2.084,
    "side_pin_max_y": 80.0,
    "middle_pin_um":  10.0,     # clk_dsp and rst_dsp_n from the middle of the south edge
}

# Revision B, from the specification (section 11): the same netlist in
# an outline 10.27 um lower, with revision A's width, row and pins
ENGINE_REVB = dict(ENGINE, die_um=(111.1, 118.73), start_util_pct=57.1)
TOP_REVB = dict(TOP, die_um=(992.468, 134.73), engine_um=(111.1, 118.73))
TARGETS = {"cfr_engine": ENGINE, "cfr_top": TOP, "cfr_engine_revb": ENGINE_REVB, "cfr_top_revb": TOP_REVB}

# Placement of the engines and macros is on the site grid
GRID_UM = 0.054

SYNCHRONIZER_FIRST_STAGE = re.compile(r"first_stage|stages\[0\]")
FLOP = re.compile(r"^(S?DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")

# ============================================================================
# Results
# ============================================================================

results = []


def check(item, passed, text):
    results.append((item, bool(passed), text))


def cannot_run(item, text):
    check(item, False, f"cannot run: {text}")


# ============================================================================
# Flow settings
# ============================================================================

SETTINGS = ["level_width", "level_height", "level_start_util", "level_macro_halo", "level_route_layers",
            "level_pdn_top", "level_chain_limit", "level_engines", "level_channel", "level_west_width",
            "level_east_width", "level_spine_height", "level_side_pin_top"]


def read_settings(level):
    """The level's setup.tcl values as the flow's Tcl reads them, and the domain of each chain."""
    names = " ".join(SETTINGS)
    script = f"""
        source flow/lib/kit.tcl
        source flow/{level}/setup.tcl
        foreach name {{{names}}} {{
            if {{[info exists $name]}} {{ puts "$name\t[set $name]" }}
        }}
        if {{[info exists level_chains]}} {{
            set domains {{}}
            foreach {{domain ports}} $level_chains {{ lappend domains $domain }}
            puts "chain_domains\t$domains"
        }}
    """
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise RuntimeError(f"flow/{level}/setup.tcl: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def setting(values, name):
    if name not in values:
        raise KeyError(f"{name} is not set in the level's setup.tcl")
    return values[name]


def check_settings(level, target, values):
    try:
        width, height = float(setting(values, "level_width")), float(setting(values, "level_height"))
        check("settings/outline", (width, height) == target["die_um"],
              f"{width:g} x {height:g} um (target {target['die_um'][0]:g} x {target['die_um'][1]:g})")
    except (KeyError, ValueError) as error:
        cannot_run("settings/outline", str(error))

    if "start_util_pct" in target:
        try:
            start = 100.0 * float(setting(values, "level_start_util"))
            check("settings/start_utilization", abs(start - target["start_util_pct"]) < 1e-6,
                  f"{start:g}% (target {target['start_util_pct']:g}%)")
        except (KeyError, ValueError) as error:
            cannot_run("settings/start_utilization", str(error))

    try:
        top = setting(values, "level_route_layers").split()[-1]
        check("settings/routing_layers", top == target["route_top"], f"top routing layer {top} (target {target['route_top']})")
    except (KeyError, IndexError) as error:
        cannot_run("settings/routing_layers", str(error))

    try:
        supply = setting(values, "level_pdn_top")
        check("settings/supply_layer", supply == target["supply_layer"], f"grid ends on {supply} (target {target['supply_layer']})")
    except KeyError as error:
        cannot_run("settings/supply_layer", str(error))

    if level.removesuffix("_revb") == "cfr_engine":
        try:
            halo = float(setting(values, "level_macro_halo"))
            check("settings/keep_out", halo > 0, f"macro keep-out {halo:g} um (above 0)")
        except (KeyError, ValueError) as error:
            cannot_run("settings/keep_out", str(error))
    else:
        sizes = [("level_engines", "engines", "engines"), ("level_channel", "channel_um", "um between engines"),
                 ("level_west_width", "west_um", "um west region"), ("level_east_width", "east_min_um", "um east region at least"),
                 ("level_spine_height", "spine_um", "um spine")]
        for name, key, words in sizes:
            try:
                value = float(setting(values, name))
                check(f"settings/{key.removesuffix('_um').removesuffix('_min')}", abs(value - target[key]) < 1e-6, f"{value:g} {words} (target {target[key]:g})")
            except (KeyError, ValueError) as error:
                cannot_run(f"settings/{key.removesuffix('_um')}", str(error))
        try:
            high = float(setting(values, "level_side_pin_top"))
            check("settings/side_pins", high <= target["side_pin_max_y"], f"stream pins below {high:g} um (at most {target['side_pin_max_y']:g})")
        except (KeyError, ValueError) as error:
            cannot_run("settings/side_pins", str(error))

    try:
        domains = {}
        for domain in setting(values, "chain_domains").split():
            domains[domain] = domains.get(domain, 0) + 1
        own = dict(target["chains"])
        if "engine_chains" in target:
            own["clk_dsp"] -= target["engine_chains"]
        check("settings/chains", domains == own, f"{domains} (target {own})")
        limit = int(setting(values, "level_chain_limit"))
        check("settings/chain_limit", limit <= target["chain_limit"], f"{limit} flops a chain (at most {target['chain_limit']})")
    except (KeyError, ValueError) as error:
        cannot_run("settings/chains", str(error))


# ============================================================================
# Database access
# ============================================================================

def open_block(path):
    if not Path(path).is_file():
        raise FileNotFoundError(f"there is no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        raise RuntimeError(f"{path} holds no block")
    return db, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def is_cell(inst):
    return inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW", "CORE_ANTENNACELL")


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def layer_level(db, name):
    layer = db.getTech().findLayer(name)
    return layer.getRoutingLevel() if layer else None


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def edge_of(block, bterm):
    """The die edge that the pin touches: west, east, south, north or none."""
    die = block.getDieArea()
    for pin in bterm.getBPins():
        box = pin.getBBox()
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
    return "none"


def pin_centre(block, bterm):
    box = bterm.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def pins_facing(block, inst):
    """The macro's side that holds its signal pins, after its orientation."""
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() == "SIGNAL":
            pin = iterm.getBBox()
            xs.append((pin.xMin() + pin.xMax()) / 2)
    if not xs:
        return None
    middle = sum(xs) / len(xs)
    return "west" if middle < (box.xMin() + box.xMax()) / 2 else "east"


# ============================================================================
# Outline, macros and pins
# ============================================================================

def check_outline(block, target, stage):
    x1, y1, x2, y2 = box_um(block, block.getDieArea())
    width, height = x2 - x1, y2 - y1
    check(f"{stage}/outline", abs(width - target["die_um"][0]) < 1e-3 and abs(height - target["die_um"][1]) < 1e-3,
          f"{width:g} x {height:g} um (target {target['die_um'][0]:g} x {target['die_um'][1]:g})")


def check_start_utilization(block, target):
    cells = sum(master_area(block, inst.getMaster()) for inst in block.getInsts() if is_cell(inst))
    macros = sum(master_area(block, inst.getMaster()) for inst in block.getInsts() if inst.getMaster().isBlock())
    x1, y1, x2, y2 = box_um(block, block.getCoreArea())
    start = 100.0 * (cells + macros) / ((x2 - x1) * (y2 - y1))
    wanted, room = target["start_util_pct"], target["util_tolerance"]
    check("floorplan/start_utilization", abs(start - wanted) < room,
          f"{start:.1f}% ({cells:.0f} um2 of cells and {macros:.0f} um2 of macros over {(x2 - x1) * (y2 - y1):.0f} um2; "
          f"target {wanted:g}% within {room:g} point)")


def check_engine_macros(block):
    """Block buffers and pulse stores face the datapath column at the centre."""
    centre = microns(block, (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2)
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    buffers = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x64"]
    check("macros/count", len(buffers) == 2 and len(macros) > 2,
          f"{len(buffers)} block buffers and {len(macros) - len(buffers)} pulse stores")
    wrong, outside, loose = [], [], []
    for inst in macros:
        x1, _, x2, _ = box_um(block, inst.getBBox())
        side = "west" if (x1 + x2) / 2 < centre else "east"
        facing = pins_facing(block, inst)
        if facing is None or facing == side:
            wrong.append(f"{inst.getName()} ({inst.getOrient()}, pins {facing}, on the {side} half)")
        box = inst.getBBox()
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            outside.append(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(f"{inst.getName()} ({inst.getPlacementStatus()})")
    check("macros/orientation", not wrong, "every macro's pins face the centre column" if not wrong else "; ".join(wrong))
    check("macros/inside_core", not outside, "all inside the core" if not outside else ", ".join(outside))
    check("macros/fixed", not loose, "all fixed" if not loose else ", ".join(loose))
    if len(buffers) == 2:
        west, east = sorted(buffers, key=lambda inst: inst.getBBox().xMin())
        check("macros/buffers_face", pins_facing(block, west) == "east" and pins_facing(block, east) == "west",
              f"west buffer pins {pins_facing(block, west)}, east buffer pins {pins_facing(block, east)} (facing each other)")


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def check_keep_outs(block, halo_um, macros, stage):
    """Each macro has a hard placement blockage of its outline plus the halo, and no cell stands in it."""
    margin = round(halo_um * block.getDbUnitsPerMicron())
    core = block.getCoreArea()
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    cells = [inst for inst in block.getInsts() if is_cell(inst) and inst.isPlaced()]
    missing, crowded = [], []
    for inst in macros:
        box = inst.getBBox()
        x1, y1 = max(box.xMin() - margin, core.xMin()), max(box.yMin() - margin, core.yMin())
        x2, y2 = min(box.xMax() + margin, core.xMax()), min(box.yMax() + margin, core.yMax())
        if not any(b.xMin() <= x1 and b.yMin() <= y1 and b.xMax() >= x2 and b.yMax() >= y2 for b in blockages):
            missing.append(inst.getName())
        inside = [cell.getName() for cell in cells if overlaps(cell.getBBox(), x1, y1, x2, y2)]
        if inside:
            crowded.append(f"{inst.getName()}: {len(inside)} cells, {inside[0]} first")
    check(f"{stage}/keep_out_blockages", not missing,
          f"every macro has a {halo_um:g} um keep-out" if not missing else "no blockage of the halo: " + ", ".join(missing))
    check(f"{stage}/keep_out_cells", not crowded, "no cell in a keep-out" if not crowded else "; ".join(crowded))


def check_engine_pins(db, block, target):
    pins = signal_bterms(block)
    off = [bterm.getName() for bterm in pins if edge_of(block, bterm) != "south"]
    check("pins/south_edge", pins and not off, f"{len(pins)} signal pins on the south edge" if not off else
          f"{len(off)} pins elsewhere: {', '.join(off[:4])}")
    xs = [pin_centre(block, bterm)[0] for bterm in pins]
    centre = microns(block, (block.getDieArea().xMin() + block.getDieArea().xMax()) / 2)
    middle = (min(xs) + max(xs)) / 2 if xs else float("nan")
    check("pins/centre", abs(middle - centre) <= target["pin_centre_um"],
          f"span {min(xs, default=0):.1f} to {max(xs, default=0):.1f} um, centred {middle - centre:+.1f} um off the middle "
          f"(within {target['pin_centre_um']:g})")
    check_pin_layers(db, block, target)


def check_pin_layers(db, block, target):
    top = layer_level(db, target["route_top"])
    high = sorted({box.getTechLayer().getName() for bterm in signal_bterms(block) for pin in bterm.getBPins()
                   for box in pin.getBoxes() if box.getTechLayer().getRoutingLevel() > top})
    check("pins/layers", not high, f"signal pins on {target['route_top']} or below" if not high else f"pins on {', '.join(high)}")
    supplies = [bterm for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")]
    if target["supply_layer"] == "M6":
        layers = sorted({box.getTechLayer().getName() for bterm in supplies for pin in bterm.getBPins() for box in pin.getBoxes()})
        check("pins/supply_layer", supplies and layers == ["M6"], f"supply pins on {', '.join(layers) or 'nothing'} (target M6)")


def check_top_floorplan(db, block, target):
    """Engines in a row over the spine, with blocked channels, and the pins on their edges."""
    engines = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "cfr_engine"),
                     key=lambda inst: inst.getBBox().xMin())
    check("engines/count", len(engines) == target["engines"], f"{len(engines)} engines (target {target['engines']})")
    if not engines:
        return
    x1, y1, x2, y2 = box_um(block, engines[0].getBBox())
    width, height = x2 - x1, y2 - y1
    check("engines/size", abs(width - target["engine_um"][0]) < 1e-3 and abs(height - target["engine_um"][1]) < 1e-3,
          f"{width:g} x {height:g} um (target {target['engine_um'][0]:g} x {target['engine_um'][1]:g})")
    start, pitch, channel = target["engine_x_um"], target["engine_pitch_um"], target["channel_gap_um"]
    misplaced, turned = [], []
    for index, inst in enumerate(engines):
        ex1, ey1, _, _ = box_um(block, inst.getBBox())
        wanted = start + index * pitch
        if abs(ex1 - wanted) > 1e-3 or abs(ey1 - target["spine_um"]) > 1e-3:
            misplaced.append(f"{inst.getName()} at ({ex1:.3f}, {ey1:.3f}), not ({wanted:.3f}, {target['spine_um']:g})")
        if inst.getOrient() != "R0":
            turned.append(f"{inst.getName()} {inst.getOrient()}")
    check("engines/row", not misplaced, f"{len(engines)} engines at {pitch:g} um pitch from x = {start:g} um"
          if not misplaced else "; ".join(misplaced))
    check("engines/orientation", not turned, "all R0" if not turned else ", ".join(turned))
    east = microns(block, block.getDieArea().xMax()) - (start + (len(engines) - 1) * pitch + width)
    check("engines/east_region", east >= target["east_min_um"] - GRID_UM,
          f"{east:.3f} um east of the last engine (at least {target['east_min_um']:g})")

    # Channels
    unblocked, crowded = [], []
    blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    cells = [inst for inst in block.getInsts() if is_cell(inst) and inst.isPlaced()]
    for left, right in zip(engines, engines[1:]):
        a, b = left.getBBox(), right.getBBox()
        gap = microns(block, b.xMin() - a.xMax())
        cx1, cx2, cy1, cy2 = a.xMax(), b.xMin(), min(a.yMin(), b.yMin()), max(a.yMax(), b.yMax())
        if abs(gap - channel) > 1e-3:
            unblocked.append(f"{left.getName()} to {right.getName()}: {gap:.3f} um")
        elif not any(k.xMin() <= cx1 and k.xMax() >= cx2 and k.yMin() <= cy1 and k.yMax() >= cy2 for k in blockages) \
                and any(overlaps(row.getBBox(), cx1, cy1, cx2, cy2) for row in block.getRows()):
            unblocked.append(f"{left.getName()} to {right.getName()}: rows and no blockage")
        inside = [cell.getName() for cell in cells if overlaps(cell.getBBox(), cx1, cy1, cx2, cy2)]
        if inside:
            crowded.append(f"{left.getName()} to {right.getName()}: {len(inside)} cells")
    check("channels/blocked", not unblocked, f"{len(engines) - 1} channels of {channel:.3f} um, without rows or blocked"
          if not unblocked else "; ".join(unblocked))
    check("channels/empty", not crowded, "no cell in a channel" if not crowded else "; ".join(crowded))

    # Pins
    die_x1, _, die_x2, _ = box_um(block, block.getDieArea())
    middle = (die_x1 + die_x2) / 2
    east_x = die_x2 - east
    engine_x1, engine_x2 = target["west_um"], east_x
    rules = [
        ("s_axis_*",                    "west",  lambda x, y: y < target["side_pin_max_y"], "below 80 um"),
        ("m_axis_*",                    "east",  lambda x, y: y < target["side_pin_max_y"], "below 80 um"),
        ("peak_*",                      "north", lambda x, y: x >= east_x, "above the east region"),
        ("ahb_*|hclk|hresetn",          "south", lambda x, y: x >= east_x, "below the east region"),
        ("clk_dsp|rst_dsp_n",           "south", lambda x, y: abs(x - middle) <= target["middle_pin_um"], "at the middle"),
        ("scan_*|test_mode",            "south", lambda x, y: engine_x1 <= x <= engine_x2, "under the engines"),
    ]
    for pattern, side, place, words in rules:
        regex = re.compile("|".join(f"^{part.replace('*', '.*')}$" for part in pattern.split("|")))
        pins = [bterm for bterm in signal_bterms(block) if regex.match(bterm.getName())]
        wrong = [bterm.getName() for bterm in pins if edge_of(block, bterm) != side or not place(*pin_centre(block, bterm))]
        check(f"pins/{pattern.split('|')[0].rstrip('_*')}", pins and not wrong,
              f"{len(pins)} pins on the {side} edge, {words}" if not wrong else f"{len(wrong)} of {len(pins)} misplaced: {', '.join(wrong[:4])}")
    check_pin_layers(db, block, target)


# ============================================================================
# Scan chains
# ============================================================================

def clock_root(block, iterm):
    """The port whose clock reaches the pin, through buffers and clock gates."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "none"
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return "undriven"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        source = inst.findITerm("CLK") if master.startswith("ICG") else inst.findITerm("A") if BUFFER.match(master) else None
        if source is None:
            return f"{master} {inst.getName()}"
        net = source.getNet()
    return "too deep"


def scan_stages(block, net, depth=0):
    """What the chain net feeds: ('flop', inst), ('block', inst, index) or ('port', name)."""
    found = []
    for bterm in net.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster()
        if master.isBlock():
            match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if match:
                found.append(("block", inst, int(match[1])))
        elif pin == "SI":
            found.append(("flop", inst))
        elif pin == "A2" and inst.getName().endswith("_scan_mux"):
            flop = block.findInst(inst.getName()[:-len("_scan_mux")])
            if flop is not None:
                found.append(("flop", flop))
        elif BUFFER.match(master.getName()) and depth < 64:
            output = next((term for term in inst.getITerms() if term.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found += scan_stages(block, output.getNet(), depth + 1)
    return found


def trace_chain(block, scan_in):
    """{'flops': [...], 'blocks': [...], 'end': port, 'fault': text} from one scan input."""
    chain = {"flops": [], "blocks": [], "end": None, "fault": None}
    bterm = block.findBTerm(scan_in)
    net = bterm.getNet() if bterm else None
    seen = set()
    while net is not None:
        stages = scan_stages(block, net)
        if len(stages) != 1:
            chain["fault"] = "no scan input follows" if not stages else f"forks into {len(stages)}"
            return chain
        stage = stages[0]
        if stage[0] == "port":
            chain["end"] = stage[1]
            return chain
        if stage[0] == "block":
            inst, index = stage[1], stage[2]
            chain["blocks"].append((inst.getName(), index))
            output = inst.findITerm(f"scan_out[{index}]")
            net = output.getNet() if output else None
            continue
        flop = stage[1]
        if flop.getName() in seen:
            chain["fault"] = f"loops at {flop.getName()}"
            return chain
        seen.add(flop.getName())
        chain["flops"].append(flop)
        output = flop.findITerm("QN") or flop.findITerm("Q")
        net = output.getNet() if output else None
    chain["fault"] = chain["fault"] or "ends on an unconnected pin"
    return chain


def check_chains(block, target, level):
    inputs = sorted((bterm.getName() for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())),
                    key=lambda name: int(re.search(r"\d+", name)[0]))
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    domains, lengths, faults, mixed, ends, blocks = {}, [], [], [], [], []
    on_chain = set()
    for scan_in in inputs:
        chain = trace_chain(block, scan_in)
        scan_out = scan_in.replace("scan_in", "scan_out")
        if chain["fault"] or chain["end"] != scan_out:
            faults.append(f"{scan_in}: {chain['fault'] or 'ends at ' + str(chain['end'])} after {len(chain['flops'])} flops")
            continue
        if chain["blocks"]:
            blocks += chain["blocks"]
            if chain["flops"]:
                mixed.append(f"{scan_in} holds both an engine and {len(chain['flops'])} flops")
            domains.setdefault("clk_dsp", []).append(scan_in)
            continue
        roots = {clock_root(block, flop.findITerm("CLK")) for flop in chain["flops"]}
        if len(roots) != 1:
            mixed.append(f"{scan_in}: {', '.join(sorted(roots))}")
            continue
        domains.setdefault(roots.pop(), []).append(scan_in)
        lengths.append((scan_in, len(chain["flops"])))
        on_chain.update(flop.getName() for flop in chain["flops"])
        if SYNCHRONIZER_FIRST_STAGE.search(chain["flops"][-1].getName()):
            ends.append(f"{scan_in} ends on {chain['flops'][-1].getName()}")

    check("chains/connected", inputs and not faults, f"{len(inputs)} chains from scan_in to scan_out" if not faults else "; ".join(faults[:4]))
    counts = {domain: len(names) for domain, names in domains.items()}
    check("chains/per_domain", counts == target["chains"], f"{counts} (target {target['chains']})")
    check("chains/one_domain", not mixed, "each chain within one clock" if not mixed else "; ".join(mixed[:4]))
    longest = max(lengths, key=lambda pair: pair[1], default=("none", 0))
    check("chains/length", longest[1] <= target["chain_limit"], f"longest {longest[0]} with {longest[1]} flops (at most {target['chain_limit']})")
    check("chains/ends", not ends, "no chain ends on a synchronizer's first stage" if not ends else "; ".join(ends))
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    check("chains/every_flop", flops and not missing, f"{len(on_chain)} of {len(flops)} flops on chains" if not missing else
          f"{len(missing)} of {len(flops)} flops on no chain: {', '.join(missing[:3])}")
    if level.removesuffix("_revb") == "cfr_top":
        distinct = set(blocks)
        check("chains/engines", len(distinct) == len(blocks) == target["engine_chains"],
              f"{len(distinct)} engine chains pass through (target {target['engine_chains']})")


# ============================================================================
# Planted faults
# ============================================================================

def plant(block, fault):
    """Damage the database in memory, so that the check is seen to fail."""
    if fault == "mirrored_buffer":
        buffers = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                         key=lambda inst: inst.getBBox().xMin())
        east = buffers[-1]
        status = east.getPlacementStatus()
        east.setPlacementStatus("PLACED")
        east.setOrient("MY" if east.getOrient() == "R0" else "R0")
        east.setPlacementStatus(status)
    elif fault == "cell_in_keep_out":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        cell = next(inst for inst in block.getInsts() if is_cell(inst))
        box = macro.getBBox()
        cell.setLocation(box.xMax(), box.yMin())
        cell.setPlacementStatus("PLACED")
    elif fault == "moved_engine":
        engine = block.findInst("u_engine_3")
        status = engine.getPlacementStatus()
        engine.setPlacementStatus("PLACED")
        engine.setLocation(engine.getBBox().xMin() + block.getDbUnitsPerMicron() * 144 // 1000, engine.getBBox().yMin())
        engine.setPlacementStatus(status)
    else:
        raise ValueError(f"no planted fault {fault}")


# ============================================================================
# Open items
# ============================================================================

# Misses stand in the project's list of open items under keys such as
# check_floorplan/cfr_engine/chains/* (only * is special)
PENDING = [Path("signoff/pending"), Path("tb/pending")]


def open_items(level):
    lists = [path for path in PENDING if path.is_file()]
    if len(lists) > 1:
        raise RuntimeError("there are two lists of open items, signoff/pending and tb/pending")
    rows = {}
    for line in lists[0].read_text().splitlines() if lists else []:
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and words[0].startswith(f"check_floorplan/{level}/"):
            rows[words[0].removeprefix(f"check_floorplan/{level}/")] = words[1] if len(words) > 1 else ""
    return rows


def covered(pattern, item):
    return re.fullmatch(".*".join(map(re.escape, pattern.split("*"))), item) is not None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a level's floorplan and placed database to its targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--floorplan", required=True, help="database at the floorplan, after the scan swap")
    parser.add_argument("--placed", required=True, help="database after global placement and stitching")
    parser.add_argument("--plant", help="a fault to plant in the placed database (mirrored_buffer, cell_in_keep_out, moved_engine)")
    parser.add_argument("--expect-fail", help="with --plant: the item that must fail")
    args = parser.parse_args(sys.argv[1:])
    target = TARGETS[args.level]
    kind = args.level.removesuffix("_revb")

    try:
        values = read_settings(args.level)
        check_settings(args.level, target, values)
    except RuntimeError as error:
        values = {}
        cannot_run("settings", str(error))

    try:
        db, block = open_block(args.floorplan)
        check_outline(block, target, "floorplan")
        if kind == "cfr_engine":
            check_start_utilization(block, target)
    except (FileNotFoundError, RuntimeError) as error:
        cannot_run("floorplan", str(error))

    try:
        db, block = open_block(args.placed)
        if args.plant:
            plant(block, args.plant)
        unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
        check("placed/all", not unplaced, "every instance placed" if not unplaced else f"{len(unplaced)} unplaced: {', '.join(unplaced[:3])}")
        check_outline(block, target, "placed")
        if kind == "cfr_engine":
            check_engine_macros(block)
            check_engine_pins(db, block, target)
            halo = float(values.get("level_macro_halo", "nan"))
            if halo == halo:
                check_keep_outs(block, halo, [inst for inst in block.getInsts() if inst.getMaster().isBlock()], "placed")
            else:
                cannot_run("placed/keep_outs", "the flow's macro keep-out is unknown")
        else:
            check_top_floorplan(db, block, target)
        check_chains(block, target, args.level)
    except (FileNotFoundError, RuntimeError) as error:
        cannot_run("placed", str(error))

    try:
        rows = {} if args.expect_fail else open_items(args.level)
    except RuntimeError as error:
        rows = {}
        cannot_run("pending", str(error))

    failed, still_open = [], []
    for item, passed, text in results:
        pattern = next((pattern for pattern in rows if covered(pattern, item)), None)
        word = "PASS" if passed else "OPEN" if pattern else "FAIL"
        print(f"{word:<5} {args.level}:{item:<28} {text}")
        if not passed:
            (still_open if pattern else failed).append(item)
    stale = [pattern for pattern in rows if not any(covered(pattern, item) for item in still_open)]
    for pattern in stale:
        print(f"FAIL  {args.level}:pending                      check_floorplan/{args.level}/{pattern} covers nothing that fails; remove the row")
    failed += stale
    if still_open:
        print(f"{len(still_open)} open: {', '.join(still_open)}")
    print(f"{sum(passed for _, passed, _ in results)} passed, {len(failed)} failed")

    if args.expect_fail:
        caught = args.expect_fail in failed
        print(f"planted {args.plant}: {'caught by' if caught else 'missed by'} {args.expect_fail}")
        sys.exit(0 if caught and args.plant else 1)
    sys.exit(1 if failed else 0)

main()
