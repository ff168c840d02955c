"""Hold a placed database and the flow's settings to the floorplan and scan plan.

Run inside OpenROAD's Python: openroad -python -exit -no_init scripts/check_floorplan.py --block NAME --stage STAGE
"""

import argparse
import math
import pathlib
import re
import sys
import traceback

import odb

BANK = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
PEAK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
PLAIN_FLOP = re.compile(r"sg13g2_dfrbp|sg13g2_dfrbpq")
CLOCK_GATES = {"sg13g2_lgcp_1", "sg13g2_slgcp_1"}
LEGALIZED_STAGES = {"place", "cts", "route", "fill", "final"}

# The plan's figures for each level; --expect NAME=VALUE replaces one of them.
PLAN = {
    "beam_partition": {
        "column_gap_um": 20.0,
        "spare_share": 0.01,
        "top_density": 0.5,
        "aspect": 5.0,
        "utilization": 0.52,
        "planned_utilization_tolerance": 0.01,
        "placed_utilization_max": 0.65,
        "north_bank_orientation": "R0",
        "south_bank_orientation": "MX",
        "peak_orientation": "R0",
        "bank_halo_um": 20.0,
        "strip_density_max": 0.50,
        "pin_edge": "east",
        "pin_layers": "Metal3 Metal5",
        "supply_pin_layer": "TopMetal1",
        "top_signal_layer": "Metal5",
        "chains": "0:clk 1:clk",
    },
    "escolar_fe": {
        "aspect": 5.0,
        "channel_min_um": 50.0,
        "partition_gap_um": 30.0,
        "partitions": "u_beam0:R0 u_beam1:R0 u_beam2:MY u_beam3:MY",
        "south_pins": "clk rf_*",
        "north_pins": "result_*",
        "west_pins": "rst_n ring_* test_*",
        "supply_pin_layer": "TopMetal2",
        "top_signal_layer": "TopMetal1",
        "taps_per_edge": 3,
        "wide_metal_um": 5.0,
        "wide_spacing_um": 5.0,
        "wide_run_um": 50.0,
        "placed_utilization_max": 0.70,
        "chains": "8:clk 9:clk 10:ring_clk",
    },
}


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE")
    return parser.parse_args()


def flow_settings(block):
    """Plain 'set NAME VALUE' lines of the block's flow setup."""
    settings = {}
    text = pathlib.Path(f"flow/{block}/setup.tcl").read_text()
    for match in re.finditer(r"^set (\w+) (\{[^}]*\}|[^\s\[]+)\s*$", text, re.M):
        settings[match.group(1)] = " ".join(match.group(2).strip("{}").split())
    return settings


class Check:
    def __init__(self, block, dbu):
        self.block = block
        self.dbu = dbu
        self.findings = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.findings.append(message)

    def um(self, value):
        return value / self.dbu


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def box_area(box):
    return box.dx() * box.dy()


def overlap(a, b):
    width = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    height = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    return width * height if width > 0 and height > 0 else 0


def planned_outline(plan, settings, macro_area):
    """Partition height and width by the plan's derivation, rounded up to rows and sites."""
    site = float(settings["site_width"])
    row = float(settings["row_height"])
    channel = float(settings["channel_height"])
    gap = float(settings["partition_gap"])
    top_area = float(settings["top_cell_area"])
    cells = float(settings["routed_cell_area"]) * (1.0 + plan["spare_share"])
    partition = macro_area + cells / plan["utilization"]

    def surplus(height):
        die_height = height + 2 * channel
        top_width = plan["aspect"] * die_height - 4 * partition / height - 2 * gap
        return top_width * die_height - top_area / plan["top_density"]

    low, high = 1000.0, 2000.0
    for _ in range(40):
        middle = (low + high) / 2
        if surplus(middle) < 0:
            low = middle
        else:
            high = middle
    height = math.ceil(high / row) * row
    return math.ceil(partition / height / site) * site, height


def check_outline(check, plan, settings, block, core):
    width = check.um(core.dx())
    height = check.um(core.dy())
    utilization = float(settings["utilization_target"])
    check.expect(abs(utilization - plan["utilization"]) < 1e-6, f"settings: utilization target {utilization}, plan {plan['utilization']}")
    share = float(settings.get("spare_cell_share", "0"))
    check.expect(abs(share - plan["spare_share"]) < 1e-6, f"settings: spare cell share {share}, plan {plan['spare_share']}")
    halo = float(settings["bank_halo"])
    peak_halo = float(settings["peak_halo"])
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        margin = halo if master.getName() == BANK else peak_halo
        macro_area += check.um(master.getWidth()) * (check.um(master.getHeight()) + margin)
    expected_width, expected_height = planned_outline(plan, settings, macro_area)
    check.expect(abs(width - expected_width) < 0.01, f"outline: core width {width:.2f} um, plan W {expected_width:.2f} um")
    check.expect(abs(height - expected_height) < 0.01, f"outline: core height {height:.2f} um, plan H {expected_height:.2f} um")


def check_macros(check, plan, block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = [inst for inst in macros if inst.getMaster().getName() == BANK]
    peaks = [inst for inst in macros if inst.getMaster().getName() == PEAK]
    check.expect(len(banks) == 4, f"macros: {len(banks)} banks, plan 4")
    check.expect(len(peaks) == 1, f"macros: {len(peaks)} peak memories, plan 1")
    grid = check.block.getDataBase().getTech().getManufacturingGrid()
    for inst in macros:
        name = inst.getName()
        box = rect(inst.getBBox())
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macros: {name} is {inst.getPlacementStatus()}, not fixed")
        check.expect(box.xMin() % grid == 0 and box.yMin() % grid == 0, f"macros: {name} is off the manufacturing grid")
        inside = box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
        check.expect(inside, f"macros: {name} lies outside the core")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            check.expect(overlap(rect(first.getBBox()), rect(second.getBBox())) == 0, f"macros: {first.getName()} overlaps {second.getName()}")

    for bank in banks:
        box = rect(bank.getBBox())
        north = box.yMax() == core.yMax()
        south = box.yMin() == core.yMin()
        check.expect(north or south, f"macros: {bank.getName()} is not flush with the north or south core edge")
        wanted = plan["north_bank_orientation"] if north else plan["south_bank_orientation"]
        check.expect(bank.getOrient() == wanted, f"macros: {bank.getName()} is {bank.getOrient()}, plan {wanted}")
    # The far column stands flush with the west edge and the pin-side column one gap east of it, with the pocket beyond.
    far = [bank for bank in banks if rect(bank.getBBox()).xMin() == core.xMin()]
    near = [bank for bank in banks if bank not in far]
    gap = round(plan["column_gap_um"] * check.dbu)
    far_edge = max((rect(bank.getBBox()).xMax() for bank in far), default=core.xMin())
    check.expect(len(far) == 2 and all(rect(bank.getBBox()).xMin() == far_edge + gap for bank in near),
                 f"macros: banks are not in two columns {plan['column_gap_um']} um apart from the west edge")
    rows = {rect(bank.getBBox()).yMax() == core.yMax() for bank in banks}
    check.expect(rows == {True, False}, "macros: banks are not in a 2 x 2 arrangement")

    band_bottom = max((rect(b.getBBox()).yMax() for b in banks if rect(b.getBBox()).yMin() == core.yMin()), default=core.yMin())
    band_top = min((rect(b.getBBox()).yMin() for b in banks if rect(b.getBBox()).yMax() == core.yMax()), default=core.yMax())
    for peak in peaks:
        box = rect(peak.getBBox())
        check.expect(peak.getOrient() == plan["peak_orientation"], f"macros: {peak.getName()} is {peak.getOrient()}, plan {plan['peak_orientation']}")
        check.expect(box.xMin() == core.xMin() and box.xMax() <= (core.xMin() + core.xMax()) // 2 + 1,
                     f"macros: {peak.getName()} is not in the west half")
        check.expect(box.yMin() > band_bottom and box.yMax() < band_top, f"macros: {peak.getName()} is not inside the band")
    return banks, peaks, band_bottom, band_top


def pin_edge(inst):
    box = rect(inst.getBBox())
    return box.yMin() if inst.getOrient() in ("R0", "MY") else box.yMax()


def hard_blockages(block):
    return [rect(b.getBBox()) for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() == 0]


def covered(area_box, blockages):
    return sum(overlap(area_box, blockage) for blockage in blockages)


def check_keepouts(check, plan, settings, block, banks, stage):
    blockages = hard_blockages(block)
    halo = round(plan["bank_halo_um"] * check.dbu)
    halos = []
    for bank in banks:
        box = rect(bank.getBBox())
        edge = pin_edge(bank)
        low, high = (edge - halo, edge) if bank.getOrient() in ("R0", "MY") else (edge, edge + halo)
        halo_box = odb.Rect(box.xMin(), low, box.xMax(), high)
        halos.append(halo_box)
        check.expect(covered(halo_box, blockages) >= box_area(halo_box), f"keep-outs: {bank.getName()} has no full {plan['bank_halo_um']} um halo on its pin edge")
        depth = round(float(settings["capped_strip_depth"]) * check.dbu)
        strip_low, strip_high = (low - depth, low) if bank.getOrient() in ("R0", "MY") else (high, high + depth)
        strip = odb.Rect(box.xMin(), strip_low, box.xMax(), strip_high)
        blocked = covered(strip, blockages) / box_area(strip)
        check.expect(blocked >= 1.0 - plan["strip_density_max"] - 0.01, f"keep-outs: strip beyond {bank.getName()}'s halo is {blocked:.0%} blocked, its density is not capped")
        cells = sum(overlap(strip, rect(inst.getBBox())) for inst in block.getInsts() if not inst.getMaster().isBlock())
        check.expect(cells / box_area(strip) <= plan["strip_density_max"] + 0.01, f"keep-outs: strip beyond {bank.getName()}'s halo holds {cells / box_area(strip):.0%} cells")

    keepouts = list(halos)
    west = [bank for bank in banks if rect(bank.getBBox()).xMin() == block.getCoreArea().xMin()]
    east = [bank for bank in banks if bank not in west]
    for left in west:
        for right in east:
            if rect(left.getBBox()).yMin() != rect(right.getBBox()).yMin():
                continue
            gap = odb.Rect(rect(left.getBBox()).xMax(), rect(left.getBBox()).yMin(), rect(right.getBBox()).xMin(), rect(left.getBBox()).yMax())
            check.expect(covered(gap, blockages) >= box_area(gap), f"keep-outs: gap between {left.getName()} and {right.getName()} is not blocked")
            keepouts.append(gap)

    # Before legalization cells may straddle the narrow slivers of a capped strip and spill into a halo by a few microns,
    # so only halos and gaps count there, and up to 2% of the cells.
    legal = stage in LEGALIZED_STAGES
    intruders = 0
    cells = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        cells += 1
        x, y = inst.getLocation()
        center = odb.Rect(x + inst.getMaster().getWidth() // 2, y + 1, x + inst.getMaster().getWidth() // 2 + 1, y + 2)
        if any(overlap(center, keepout) for keepout in (blockages if legal else keepouts)):
            intruders += 1
    allowed = 0 if legal else 0.02 * cells
    check.expect(intruders <= allowed, f"keep-outs: {intruders} cells stand in {'hard blockages' if legal else 'halos or gaps'}")


def check_pins(check, plan, block, band_bottom, band_top):
    die = block.getDieArea()
    halo = round(plan["bank_halo_um"] * check.dbu)
    layers = set(plan["pin_layers"].split())
    for port in block.getBTerms():
        name = port.getName()
        pins = port.getBPins()
        check.expect(len(pins) > 0, f"pins: {name} has no pin")
        if port.getSigType() in ("POWER", "GROUND"):
            for pin in pins:
                for shape in pin.getBoxes():
                    check.expect(shape.getTechLayer().getName() == plan["supply_pin_layer"], f"pins: supply {name} has a shape on {shape.getTechLayer().getName()}")
            continue
        for pin in pins:
            check.expect(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER"), f"pins: {name} is not placed")
            for shape in pin.getBoxes():
                layer = shape.getTechLayer().getName()
                check.expect(layer in layers, f"pins: {name} is on {layer}, plan {plan['pin_layers']}")
                on_edge = shape.xMax() == die.xMax() if plan["pin_edge"] == "east" else shape.xMin() == die.xMin()
                check.expect(on_edge, f"pins: {name} is not on the {plan['pin_edge']} edge")
                if name.startswith("rf_"):
                    low, high, part = die.yMin(), band_bottom, "beside the south pocket"
                elif name.startswith(("result_", "seq_busy", "seq_sweeping")):
                    low, high, part = band_top, die.yMax(), "beside the north pocket"
                else:
                    low, high, part = band_bottom + halo, band_top - halo, "in the band"
                check.expect(shape.yMin() >= low and shape.yMax() <= high, f"pins: {name} does not lie {part}")


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin.getInst()
    return None


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        driver = driver_of(net)
        if driver is None:
            break
        master = driver.getMaster().getName()
        if master in CLOCK_GATES:
            net = driver.findITerm("CLK").getNet()
        elif master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
            net = driver.findITerm("A").getNet()
        else:
            break
    return None


# A scan hop may pass buffers and delay cells that repair put in; they count as wire.
def scan_path(net):
    nets = [net]
    loads = []
    index = 0
    while index < len(nets):
        for pin in nets[index].getITerms():
            if pin.isOutputSignal():
                continue
            inst = pin.getInst()
            master = inst.getMaster().getName()
            if pin.getMTerm().getName() == "SCD" and SCAN_FLOP.match(master):
                loads.append(inst)
            elif master.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X").getNet()
                if output is not None and output.getId() not in {seen.getId() for seen in nets}:
                    nets.append(output)
        index += 1
    return nets, loads


def check_chains(check, plan, settings, block):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst for inst in block.getInsts() if PLAIN_FLOP.match(inst.getMaster().getName())]
    check.expect(not plain, f"chains: {len(plain)} flops are not scan flops")
    first_stages = settings.get("synchronizer_first_stages", "").split()
    wanted = dict(entry.split(":") for entry in plan["chains"].split())
    configured = settings.get("scan_chains", "").split()
    check.expect(dict(zip(configured[0::2], configured[1::2])) == wanted, f"settings: scan chains {configured}, plan {plan['chains']}")

    chained = set()
    lengths = {}
    for chain, clock in sorted(wanted.items()):
        port = block.findBTerm(f"test_scan_in[{chain}]")
        out = block.findBTerm(f"test_scan_out[{chain}]")
        check.expect(port is not None and out is not None, f"chains: chain {chain} has no scan ports")
        if port is None or out is None or port.getNet() is None:
            continue
        net = port.getNet()
        order = []
        while True:
            loads = scan_path(net)[1]
            loads = [flop for flop in loads if flop.getName() not in chained]
            if len(loads) != 1:
                break
            flop = loads[0]
            order.append(flop)
            chained.add(flop.getName())
            net = flop.findITerm("Q").getNet()
            if net is None:
                break
        reached = {item.getId() for item in scan_path(net)[0]} if net is not None else set()
        ends = out.getNet() is not None and out.getNet().getId() in reached
        check.expect(ends and order, f"chains: chain {chain} does not run from test_scan_in[{chain}] to test_scan_out[{chain}]")
        clocks = {clock_port(flop) for flop in order}
        check.expect(clocks == {clock}, f"chains: chain {chain} has flops on clocks {sorted(map(str, clocks))}, plan {clock}")
        if order:
            last = order[-1].getName()
            check.expect(not any(re.fullmatch(pattern.replace("*", ".*"), last) for pattern in first_stages), f"chains: chain {chain} ends on synchronizer stage {last}")
        lengths.setdefault(clock, []).append(len(order))
    check.expect(len(chained) == len(flops), f"chains: {len(flops) - len(chained)} of {len(flops)} scan flops are on no chain")
    for clock, counts in lengths.items():
        check.expect(max(counts) - min(counts) <= 1 + 0.01 * max(counts), f"chains: lengths {counts} on {clock} are not balanced")


def check_layers(check, plan, settings, block):
    top = settings.get("signal_layers", "").split("-")[-1]
    check.expect(top == plan["top_signal_layer"], f"settings: signal routing up to {top}, plan {plan['top_signal_layer']}")
    clock_top = settings.get("clock_layers", "").split("-")[-1]
    check.expect(clock_top == plan["top_signal_layer"], f"settings: clock routing up to {clock_top}, plan {plan['top_signal_layer']}")
    if "pin_layers" in plan:
        check.expect(settings.get("pin_layers") == plan["pin_layers"], f"settings: pin layers {settings.get('pin_layers')}, plan {plan['pin_layers']}")
    tech = block.getDataBase().getTech()
    ceiling = tech.findLayer(plan["top_signal_layer"]).getRoutingLevel()
    high = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > ceiling:
                high += 1
                break
    check.expect(high == 0, f"layers: {high} signal nets are routed above {plan['top_signal_layer']}")
    supply_top = tech.findLayer(plan["supply_pin_layer"]).getRoutingLevel()
    above = 0
    for net in block.getNets():
        for special in net.getSWires():
            for shape in special.getWires():
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layer = via.getTopLayer()
                else:
                    layer = shape.getTechLayer()
                if layer.getRoutingLevel() > supply_top:
                    above += 1
    check.expect(above == 0, f"layers: {above} supply shapes above {plan['supply_pin_layer']}")


def check_utilization(check, plan, settings, block, stage):
    core = block.getCoreArea()
    free = box_area(core)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        free -= box_area(rect(inst.getBBox()))
    for blockage in hard_blockages(block):
        for inst in macros:
            box = rect(inst.getBBox())
            edge = pin_edge(inst)
            if blockage.xMin() >= box.xMin() and blockage.xMax() <= box.xMax() and edge in (blockage.yMin(), blockage.yMax()):
                free -= box_area(blockage)
                break
    free_um2 = free / check.dbu ** 2
    planned = float(settings["routed_cell_area"]) * (1.0 + float(settings.get("spare_cell_share", "0"))) / free_um2
    tolerance = plan["planned_utilization_tolerance"]
    check.expect(abs(planned - plan["utilization"]) <= tolerance, f"utilization: planned {planned:.1%}, plan {plan['utilization']:.0%}")
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cells += master.getWidth() * master.getHeight()
    placed = cells / check.dbu ** 2 / free_um2
    check.expect(placed <= plan["placed_utilization_max"], f"utilization: placed {placed:.1%} over {plan['placed_utilization_max']:.0%}")
    print(f"floorplan check: planned utilization {planned:.1%}, placed {placed:.1%} at {stage}")


def check_top_outline(check, plan, settings, block):
    die = block.getDieArea()
    width = check.um(die.dx())
    height = check.um(die.dy())
    check.expect(abs(width - plan["aspect"] * height) < 0.01, f"outline: die {width:.2f} x {height:.2f} um is not {plan['aspect']:.0f}:1")
    channel = float(settings["channel_height"])
    check.expect(channel >= plan["channel_min_um"], f"settings: channel height {channel} um, plan at least {plan['channel_min_um']}")
    check.expect(float(settings["partition_gap"]) == plan["partition_gap_um"], f"settings: partition gap {settings['partition_gap']} um, plan {plan['partition_gap_um']}")

    wanted = [entry.split(":") for entry in plan["partitions"].split()]
    partitions = []
    for name, orientation in wanted:
        inst = block.findInst(name)
        check.expect(inst is not None, f"partitions: {name} is missing")
        if inst is None:
            continue
        partitions.append(inst)
        check.expect(inst.getOrient() == orientation, f"partitions: {name} is {inst.getOrient()}, plan {orientation}")
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"partitions: {name} is not fixed")
        box = rect(inst.getBBox())
        check.expect(abs(check.um(box.yMin() - die.yMin()) - channel) < 0.01 and abs(check.um(die.yMax() - box.yMax()) - channel) < 0.01,
                     f"partitions: {name} does not leave a {channel} um channel to the north and south")
    if len(partitions) == 4:
        boxes = [rect(inst.getBBox()) for inst in partitions]
        check.expect(boxes[0].xMin() == die.xMin() and boxes[3].xMax() == die.xMax(), "partitions: the outer pair is not flush with the die ends")
        gap = plan["partition_gap_um"]
        check.expect(abs(check.um(boxes[1].xMin() - boxes[0].xMax()) - gap) < 0.01 and abs(check.um(boxes[3].xMin() - boxes[2].xMax()) - gap) < 0.01,
                     f"partitions: pairs are not {gap} um apart")
        return boxes[1].xMax(), boxes[2].xMin(), boxes[0].yMin(), boxes[0].yMax()
    return die.xMin(), die.xMax(), die.yMin(), die.yMax()


def check_top_pins(check, plan, block, area_west, area_east, partition_bottom, partition_top):
    die = block.getDieArea()
    sides = {"south": plan["south_pins"].split(), "north": plan["north_pins"].split(), "west": plan["west_pins"].split()}
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((edge for edge, patterns in sides.items() if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)), None)
        check.expect(side is not None, f"pins: {name} has no side in the plan")
        for pin in port.getBPins():
            for shape in pin.getBoxes():
                if side == "south":
                    ok = shape.yMin() == die.yMin() and area_west <= shape.xMin() and shape.xMax() <= area_east
                elif side == "north":
                    ok = shape.yMax() == die.yMax() and area_west <= shape.xMin() and shape.xMax() <= area_east
                elif side == "west":
                    ok = shape.xMin() == die.xMin() and (shape.yMax() <= partition_bottom or shape.yMin() >= partition_top)
                else:
                    ok = False
                check.expect(ok, f"pins: {name} is not on the {side} edge of the top area or its channels")


def check_top_supply(check, plan, block):
    die = block.getDieArea()
    layer = plan["supply_pin_layer"]
    for net in ("VDD", "VSS"):
        port = block.findBTerm(net)
        check.expect(port is not None, f"supply: {net} has no port")
        if port is None:
            continue
        shapes = [shape for pin in port.getBPins() for shape in pin.getBoxes()]
        check.expect(all(shape.getTechLayer().getName() == layer for shape in shapes), f"supply: {net} has pins off {layer}")
        for edge, touches in (("south", lambda box: box.yMin() == die.yMin()), ("north", lambda box: box.yMax() == die.yMax())):
            taps = sorted((shape.xMin() + shape.xMax()) / 2 for shape in shapes if touches(shape))
            check.expect(len(taps) == plan["taps_per_edge"], f"supply: {net} has {len(taps)} taps on the {edge} edge, plan {plan['taps_per_edge']}")
            wanted = [die.xMin() + fraction * die.dx() for fraction in (1 / 6, 1 / 2, 5 / 6)]
            if len(taps) == len(wanted):
                check.expect(all(abs(tap - place) < 0.02 * die.dx() for tap, place in zip(taps, wanted)), f"supply: {net} taps on the {edge} edge stand off 1/6, 1/2, 5/6")


def check_wide_spacing(check, plan, block):
    wide = plan["wide_metal_um"] * check.dbu
    spacing = plan["wide_spacing_um"] * check.dbu
    run = plan["wide_run_um"] * check.dbu
    boxes = []
    for net in block.getNets():
        for special in net.getSWires():
            for shape in special.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "TopMetal2":
                    boxes.append((net.getId(), rect(shape)))
    close = 0
    for index, (first_net, first) in enumerate(boxes):
        for second_net, second in boxes[index + 1:]:
            if min(first.dy(), first.dx()) <= wide and min(second.dy(), second.dx()) <= wide:
                continue
            parallel_x = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
            gap_y = max(first.yMin(), second.yMin()) - min(first.yMax(), second.yMax())
            parallel_y = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
            gap_x = max(first.xMin(), second.xMin()) - min(first.xMax(), second.xMax())
            if (parallel_x > run and 0 < gap_y < spacing) or (parallel_y > run and 0 < gap_x < spacing):
                close += 1
    check.expect(close == 0, f"grid: {close} pairs of TopMetal2 lines break the wide-metal spacing")


def main():
    options = arguments()
    if options.block not in PLAN:
        sys.exit(f"floorplan check: no plan for {options.block}")
    plan = dict(PLAN[options.block])
    for entry in options.expect:
        name, _, value = entry.partition("=")
        if name not in plan:
            sys.exit(f"floorplan check: unknown plan entry {name}")
        plan[name] = type(plan[name])(value)

    path = pathlib.Path(f"build/{options.block}/{options.stage}.odb")
    if not path.is_file():
        sys.exit(f"floorplan check: {path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    block = database.getChip().getBlock()
    settings = flow_settings(options.block)
    check = Check(block, block.getDbUnitsPerMicron())

    core = block.getCoreArea()
    if options.block == "beam_partition":
        check_outline(check, plan, settings, block, core)
        banks, peaks, band_bottom, band_top = check_macros(check, plan, block, core)
        check_keepouts(check, plan, settings, block, banks, options.stage)
        check_pins(check, plan, block, band_bottom, band_top)
        check_utilization(check, plan, settings, block, options.stage)
    else:
        area_west, area_east, partition_bottom, partition_top = check_top_outline(check, plan, settings, block)
        check_top_pins(check, plan, block, area_west, area_east, partition_bottom, partition_top)
        check_top_supply(check, plan, block)
        check_wide_spacing(check, plan, block)
    check_chains(check, plan, settings, block)
    check_layers(check, plan, settings, block)

    for finding in check.findings:
        print(f"floorplan check: FAIL {finding}")
    if check.findings:
        print(f"floorplan check: {len(check.findings)} findings, {check.passed} items passed")
        sys.exit(1)
    print(f"floorplan check: passed, {check.passed} items on {options.block} at {options.stage}")


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception:
        traceback.print_exc()
        print("floorplan check: could not run")
        sys.exit(2)
