#!/usr/bin/env python3
# Run as "python3 flow/check_floorplan.py DEF": it starts openroad -python on itself.
import bisect
import collections
import os
import re
import subprocess
import sys
import tomllib

ASPECT = 1.6
UTILIZATION = (0.66, 0.78)
HALO_UM = 2.0
CHANNEL_UM = (9.0, 11.0)
TAP_DISTANCE_UM = 30.0
CHAINS_ON_CLK = 16
CHAIN_SPREAD = 0.05
SIDES = [
    (r"(axi_|apb_|pclk$|presetn$)", "north"),
    (r"(cmd_|clk$|rst_n$)", "west"),
    (r"pred_", "east"),
    (r"(scan_|test_mode$)", "south"),
]
PIN_LAYERS = {"north": "M5", "south": "M5", "west": "M4", "east": "M4"}


class Findings:
    def __init__(self):
        self.failed = collections.Counter()

    def fail(self, kind, text):
        self.failed[kind] += 1
        if self.failed[kind] <= 5:
            print(f"check_floorplan: FAIL {kind}: {text}")

    def passed(self, kind, text):
        print(f"check_floorplan: ok {kind}: {text}")


def settings(path):
    values = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"\s*export\s+(\w+)\s*=\s*(.*?)\s*$", line)
            if found:
                values[found.group(1)] = found.group(2)
    return values


def load(def_path):
    import openroad
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    tech = openroad.Tech()
    for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                 "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"):
        tech.readLef(os.path.join(platform, name))
    design = openroad.Design(tech)
    design.readDef(def_path)
    return tech, design


def core_area(block):
    """DEF keeps no core area, so it is the box around the rows."""
    boxes = [row.getBBox() for row in block.getRows()]
    import odb
    return odb.Rect(min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
                    max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def check_outline(block, findings, um):
    core = core_area(block)
    width, height = core.dx() / um, core.dy() / um
    aspect = height / width
    if abs(aspect - ASPECT) > 0.01 * ASPECT:
        findings.fail("outline", f"core {width:.2f} x {height:.2f} um has aspect {aspect:.3f}, not {ASPECT}")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts() if not inst.getMaster().isFiller()) / um / um
    utilization = area / (width * height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        findings.fail("utilization", f"{100 * utilization:.1f}% of the core, outside {UTILIZATION[0]:.0%} to {UTILIZATION[1]:.0%}")
    findings.passed("outline", f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f}, utilization {100 * utilization:.1f}%")


def check_macros(block, findings, um):
    core = core_area(block)
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            found = re.search(r"u_tile_buf\W+u_sram_r([0-3])_c([0-3])\W+u_ram$", inst.getName())
            if not found:
                findings.fail("macros", f"{inst.getName()} is not a tile-buffer SRAM")
                continue
            srams[int(found.group(1)), int(found.group(2))] = inst
    if len(srams) != 16:
        findings.fail("macros", f"{len(srams)} of the 16 SRAMs")
        return srams
    for (row, column), inst in sorted(srams.items()):
        box = inst.getBBox()
        wanted = "MY" if row % 2 == 0 else "R0"
        if inst.getOrient() != wanted:
            findings.fail("orientation", f"{inst.getName()} is {inst.getOrient()}, not {wanted}")
        north = abs(box.yMax() - core.yMax()) <= 0.05 * um
        south = abs(box.yMin() - core.yMin()) <= 0.05 * um
        if row < 2 and not north or row >= 2 and not south:
            findings.fail("tiers", f"{inst.getName()} is not flush with the {'north' if row < 2 else 'south'} core edge")
        if row % 2 == 0:
            partner = srams[row + 1, column].getBBox()
            channel = (partner.xMin() - box.xMax()) / um
            if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
                findings.fail("channels", f"column bank {column}, row banks {row} and {row + 1}: channel {channel:.2f} um")
        if row < 2 and box.xMin() != srams[row + 2, column].getBBox().xMin():
            findings.fail("columns", f"column bank {column} lies at other x in the two tiers")
        if column > 0 and box.xMin() <= srams[row, column - 1].getBBox().xMin():
            findings.fail("columns", f"column bank {column} is not right of column bank {column - 1}")
    findings.passed("macros", "16 SRAMs in two tiers of four face-to-face pairs")
    return srams


def check_keepouts(block, findings, um, srams):
    halo = int(HALO_UM * um)
    boxes = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
             for box in (inst.getBBox() for inst in srams.values())]
    inside = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        for low_x, low_y, high_x, high_y in boxes:
            if box.xMin() < high_x and low_x < box.xMax() and box.yMin() < high_y and low_y < box.yMax():
                inside += 1
                findings.fail("keepouts", f"{inst.getName()} lies within {HALO_UM} um of an SRAM")
                break
    if not inside:
        findings.passed("keepouts", f"no cell within {HALO_UM} um of an SRAM")


def check_pins(block, findings, um):
    die = block.getDieArea()
    count = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in SIDES if re.match(pattern, name)), None)
        if side is None:
            findings.fail("pins", f"{name} has no side")
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                edges = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                         "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
                if not edges[side]:
                    findings.fail("pins", f"{name} is not on the {side} edge")
                if box.getTechLayer().getName() != PIN_LAYERS[side]:
                    findings.fail("pins", f"{name} is on {box.getTechLayer().getName()}, not {PIN_LAYERS[side]}")
        if not bterm.getBPins():
            findings.fail("pins", f"{name} is not placed")
        count += 1
    findings.passed("pins", f"{count} ports on their edges")


def check_layers(block, findings, config, limits):
    top, supply = limits["routing"]["top_layer"], limits["routing"]["top_supply_layer"]
    if config.get("MAX_ROUTING_LAYER") != top:
        findings.fail("layers", f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {top}")
    levels = {layer.getName(): layer.getRoutingLevel() for layer in block.getTech().getLayers()}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        used = {box.getTechLayer().getName() for swire in net.getSWires() for box in swire.getWires()
                if box.getTechLayer() is not None}
        if max(levels[name] for name in used) != levels[supply]:
            findings.fail("layers", f"{net.getName()} does not reach {supply}")
        for name in used:
            if levels[name] > levels[supply]:
                findings.fail("layers", f"{net.getName()} runs on {name}, above {supply}")
    findings.passed("layers", f"signals up to {top}, supplies up to {supply}")


def check_taps(block, findings, um, srams):
    rows = collections.defaultdict(list)
    for row in block.getRows():
        box = row.getBBox()
        rows[box.yMin()].append((box.xMin(), box.xMax()))
    taps = collections.defaultdict(list)
    cells = collections.defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        x, y = inst.getLocation()
        if master.getName().startswith("TAPCELL"):
            taps[y].append(x + master.getWidth() // 2)
        else:
            cells[y].append((x + master.getWidth() // 2, inst.getName()))
    limit = TAP_DISTANCE_UM * um
    far = 0
    for y, row_cells in cells.items():
        row_taps = sorted(taps[y])
        for x, name in row_cells:
            place = bisect.bisect_left(row_taps, x)
            near = [abs(row_taps[i] - x) for i in (place - 1, place) if 0 <= i < len(row_taps)]
            if not near or min(near) > limit:
                far += 1
                findings.fail("taps", f"{name} is over {TAP_DISTANCE_UM} um from a tap in its row")

    channels = []
    for (row, column), inst in srams.items():
        if row % 2 == 0 and (row + 1, column) in srams:
            channels.append((inst.getBBox().xMax(), srams[row + 1, column].getBBox().xMin()))
    channel_rows = bare = 0
    for y, pieces in rows.items():
        for low, high in pieces:
            if any(left <= low and high <= right for left, right in channels):
                channel_rows += 1
                if not any(low <= x <= high for x in taps[y]):
                    bare += 1
                    findings.fail("taps", f"the channel row at x {low / um:.2f}, y {y / um:.2f} um has no tap")
    if channel_rows == 0:
        findings.fail("taps", "the pin channels hold no rows")
    if not far and not bare:
        findings.passed("taps", f"every cell within {TAP_DISTANCE_UM} um of a tap, {channel_rows} channel rows with a tap each")


def check_chains(block, findings):
    def drivers_loads(net):
        driver, loads = None, []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
            elif iterm.isInputSignal():
                loads.append(iterm)
        return driver, loads

    def through_buffers(net, pin):
        """The pins named pin that a net reaches through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for load in drivers_loads(net)[1]:
                master = load.getInst().getMaster().getName()
                if load.getMTerm().getName() == pin and master.startswith("SDFH"):
                    found.append(load)
                elif re.match(r"(BUF|INV|CKINV|HB)", master):
                    output = next(iterm for iterm in load.getInst().getITerms() if iterm.isOutputSignal())
                    if output.getNet() is not None:
                        waiting.append(output.getNet())
        return found

    def ports_reached(net):
        names, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            names += [bterm.getName() for bterm in net.getBTerms()]
            for load in drivers_loads(net)[1]:
                if re.match(r"(BUF|INV|CKINV|HB)", load.getInst().getMaster().getName()):
                    output = next(iterm for iterm in load.getInst().getITerms() if iterm.isOutputSignal())
                    if output.getNet() is not None:
                        waiting.append(output.getNet())
        return names

    def clock_root(net):
        for _ in range(64):
            if net is None:
                return ""
            for bterm in net.getBTerms():
                return bterm.getName()
            driver = drivers_loads(net)[0]
            if driver is None:
                return ""
            inst = driver.getInst()
            master = inst.getMaster().getName()
            pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
            if pin is None:
                return ""
            net = inst.findITerm(pin).getNet()
        return ""

    def first_stage(inst):
        """A flop whose output alone feeds the D of the next flop, as in a synchronizer."""
        net = inst.findITerm("QN").getNet()
        if net is None:
            return False
        loads = [load for load in drivers_loads(net)[1] if load.getMTerm().getName() != "SI"]
        if len(loads) == 1 and re.match(r"(BUF|INV)", loads[0].getInst().getMaster().getName()):
            output = next(iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal())
            loads = drivers_loads(output.getNet())[1] if output.getNet() is not None else []
        return len(loads) == 1 and loads[0].getMTerm().getName() == "D" and loads[0].getInst().getMaster().getName().startswith("SDFH")

    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    if plain:
        findings.fail("chains", f"{len(plain)} flops or latches are not scan flops, such as {plain[0]}")
    scan_enable = block.findBTerm("scan_en").getNet()
    for inst in flops.values():
        enable = inst.findITerm("SE").getNet()
        if enable is None or "scan_en" not in ports_reached_back(enable, drivers_loads):
            findings.fail("chains", f"the SE pin of {inst.getName()} does not come from scan_en")
            break

    seen, lengths = set(), []
    for index in range(CHAINS_ON_CLK + 1):
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        domain = "clk" if index < CHAINS_ON_CLK else "pclk"
        length, last = 0, None
        while net is not None:
            loads = through_buffers(net, "SI")
            if not loads:
                break
            if len(loads) > 1:
                findings.fail("chains", f"chain {index} forks at {loads[0].getInst().getName()}")
            inst = loads[0].getInst()
            if inst.getName() in seen:
                findings.fail("chains", f"{inst.getName()} lies twice on the chains")
                break
            seen.add(inst.getName())
            root = clock_root(inst.findITerm("CLK").getNet())
            if root != domain:
                findings.fail("chains", f"chain {index} holds {inst.getName()}, clocked from {root or 'nowhere'}")
            length += 1
            last = inst
            net = inst.findITerm("QN").getNet()
        if last is None or f"scan_out[{index}]" not in ports_reached(net):
            findings.fail("chains", f"chain {index} does not end at scan_out[{index}]")
        elif first_stage(last):
            findings.fail("chains", f"chain {index} ends on {last.getName()}, whose output alone feeds the next stage")
        lengths.append(length)
    missing = len(flops) - len(seen)
    if missing:
        findings.fail("chains", f"{missing} scan flops are on no chain")
    core = lengths[:CHAINS_ON_CLK]
    mean = sum(core) / len(core) if core else 0
    if core and (max(core) - min(core)) > CHAIN_SPREAD * mean:
        findings.fail("chains", f"chains 0 to {CHAINS_ON_CLK - 1} hold {min(core)} to {max(core)} flops")
    findings.passed("chains", f"{len(seen)} flops, chains of {', '.join(map(str, lengths))}")


def ports_reached_back(net, drivers_loads):
    """The ports that drive a net, through buffers and inverters."""
    names = []
    for _ in range(64):
        names += [bterm.getName() for bterm in net.getBTerms()]
        driver = drivers_loads(net)[0]
        if driver is None or not re.match(r"(BUF|INV|CKINV|HB)", driver.getInst().getMaster().getName()):
            break
        net = next(iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()).getNet()
        if net is None:
            break
    return names


def main():
    def_path = sys.argv[1]
    tech, design = load(def_path)
    block = design.getBlock()
    um = block.getDbUnitsPerMicron()
    findings = Findings()
    config = settings("flow/config.mk")
    with open("signoff/bittern_mc.limits.toml", "rb") as limits_file:
        limits = tomllib.load(limits_file)
    check_outline(block, findings, um)
    srams = check_macros(block, findings, um)
    check_keepouts(block, findings, um, srams)
    check_pins(block, findings, um)
    check_layers(block, findings, config, limits)
    check_taps(block, findings, um, srams)
    check_chains(block, findings)
    if findings.failed:
        print(f"check_floorplan: {sum(findings.failed.values())} failures in {', '.join(sorted(findings.failed))}")
        sys.exit(1)
    print("check_floorplan: all checks pass")


if __name__ == "__main__":
    if os.environ.get("CHECK_FLOORPLAN_INSIDE") != "1":
        command = ["openroad", "-no_splash", "-exit", "-python", os.path.abspath(__file__), *sys.argv[1:]]
        sys.exit(subprocess.run(command, env=dict(os.environ, CHECK_FLOORPLAN_INSIDE="1")).returncode)
    main()
