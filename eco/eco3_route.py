#==========================================================
# eco3_route.py : route the changed nets, hold every other wire
#==========================================================
# openroad -python -exit eco/eco3_route.py, from the project root, with
# ECO3_IN, ECO3_NETS, ECO3_LAYERS (M2-M3), ECO3_OUT, OUT_DIR, TECH_LEF and
# THREADS set. ECO3_MODE=whole routes every listed net whole, and
# ECO3_VIA_IN_PIN=M1 asks the router for vias inside the M1 pins.

import os
import re
import sys
import time
import traceback

import odb
import openroad

started = time.time()
marks = []


def mark(step):
    marks.append((step, time.time()))


def give_up(text):
    print(f"eco3_route ERROR: {text}", flush=True)
    sys.exit(2)


# An uncaught exception, a DEF statement not understood among them, ends
# the step as an error of its own and not as a routing failure.
def report_crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"eco3_route ERROR: {kind.__name__}: {value}", flush=True)
    os._exit(2)


sys.excepthook = report_crash


in_odb = os.environ["ECO3_IN"]
nets_file = os.environ["ECO3_NETS"]
out_base = os.environ["ECO3_OUT"]
mode = os.environ.get("ECO3_MODE", "branch")
bottom_layer, top_layer = os.environ.get("ECO3_LAYERS", "M2-M3").split("-")
allowed_layers = {f"M{number}" for number in range(1, int(top_layer[1:]) + 1)}
threads = int(os.environ["THREADS"])
work_dir = out_base + "_work"
os.makedirs(work_dir, exist_ok=True)
if mode not in ("branch", "whole"):
    give_up(f"ECO3_MODE is {mode}, not branch or whole")

# A retry names the anchors that failed, as NET|PIN, and counts sessions.
avoided = set(os.environ.get("ECO3_AVOID", "").split())
session = int(os.environ.get("ECO3_SESSION", "1"))
first_start = float(os.environ.get("ECO3_STARTED", started))

# One net a line; a second word "whole" routes that net whole, so that a
# neighbour in the way of a new pin can move too.
listed = []
forced_whole = set()
with open(nets_file) as stream:
    for line in stream:
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if len(fields) > 2 or (len(fields) == 2 and fields[1] != "whole"):
            give_up(f"{nets_file}: line not understood: {line.strip()}")
        listed.append(fields[0])
        if len(fields) == 2:
            forced_whole.add(fields[0])
if not listed:
    give_up(f"{nets_file} lists no net")

#----------------------------------------------------------
# DEF wiring
#----------------------------------------------------------

# Each routing path of a net becomes one element, as the router writes
# them: a segment, a via at a point, or a patch at a point.
token_pattern = re.compile(r"\(|\)|[^\s()]+")


def parse_wiring(tokens, net_name):
    elements = []
    index = 0
    wire_type = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            wire_type = tokens[index + 1]
            index += 2
        elif token == "NEW":
            index += 1
        elif token == "+":
            return elements, index
        else:
            raise ValueError(f"net {net_name}: routing token {token} not understood")
        layer = tokens[index]
        index += 1
        taper = False
        if tokens[index] == "TAPER":
            taper = True
            index += 1
        points = []
        via = None
        rect = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if rect is None and via is None and len(points) < 2 and len(values) in (2, 3):
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else None
                    points.append((x, y, extension))
                elif rect == "open" and len(values) == 4:
                    rect = tuple(int(value) for value in values)
                else:
                    raise ValueError(f"net {net_name}: point {' '.join(values)} not understood")
                index = close + 1
            elif token == "RECT":
                rect = "open"
                index += 1
            elif via is None and points and rect is None:
                via = token
                index += 1
            else:
                raise ValueError(f"net {net_name}: routing token {token} not understood")
        base = (wire_type, layer, taper)
        if via is not None and len(points) == 1:
            elements.append(("via",) + base + (points[0][0], points[0][1], via))
        elif isinstance(rect, tuple) and len(points) == 1:
            elements.append(("rect",) + base + (points[0][0], points[0][1]) + rect)
        elif len(points) == 2 and via is None and rect is None:
            elements.append(("segment",) + base + points[0] + points[1])
        else:
            raise ValueError(f"net {net_name}: path on {layer} not understood")
        if index < len(tokens) and tokens[index] == ";":
            return elements, index
    return elements, index


def read_nets(def_path, only=None):
    nets = {}
    with open(def_path) as stream:
        inside = False
        statement = []
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split(None, 2)[1]
            if only is not None and name not in only:
                continue
            tokens = token_pattern.findall(text)
            rule = None
            elements = []
            index = 2
            while index < len(tokens) and tokens[index] != ";":
                if tokens[index] == "+" and tokens[index + 1] == "NONDEFAULTRULE":
                    rule = tokens[index + 2]
                    index += 3
                elif tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    elements = parse_wiring(tokens[index:], name)[0]
                    break
                else:
                    index += 1
            nets[name] = {"text": text, "rule": rule, "elements": elements}
    return nets


#----------------------------------------------------------
# geometry
#----------------------------------------------------------

class Geometry:
    def __init__(self, tech, block):
        self.tech = tech
        self.block = block
        self.vias = {}

    def via_object(self, name):
        via = self.tech.findVia(name)
        if via is None:
            via = self.block.findVia(name)
        if via is None:
            raise ValueError(f"via {name} is in neither the technology nor the block")
        return via

    def via_boxes(self, name):
        if name not in self.vias:
            boxes = []
            for box in self.via_object(name).getBoxes():
                layer = box.getTechLayer()
                if layer.getType() == "ROUTING":
                    boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self.vias[name] = boxes
        return self.vias[name]

    def width(self, layer_name, rule_name, taper):
        layer = self.tech.findLayer(layer_name)
        if rule_name and not taper:
            rule = self.tech.findNonDefaultRule(rule_name) or self.block.findNonDefaultRule(rule_name)
            return rule.getLayerRule(layer).getWidth()
        return layer.getWidth()

    # Metal rectangles of one element, as (layer, x1, y1, x2, y2)
    def shapes(self, element, rule_name):
        kind, wire_type, layer, taper = element[:4]
        if kind == "via":
            x, y, name = element[4:]
            return [(box_layer, x + x1, y + y1, x + x2, y + y2)
                    for box_layer, x1, y1, x2, y2 in self.via_boxes(name)]
        if kind == "rect":
            x, y, x1, y1, x2, y2 = element[4:]
            return [(layer, x + x1, y + y1, x + x2, y + y2)]
        x1, y1, extension1, x2, y2, extension2 = element[4:]
        half = self.width(layer, rule_name, taper) // 2
        if extension1 is None:
            extension1 = half
        if extension2 is None:
            extension2 = half
        if (x1, y1) > (x2, y2):
            x1, y1, extension1, x2, y2, extension2 = x2, y2, extension2, x1, y1, extension1
        if y1 == y2:
            return [(layer, x1 - extension1, y1 - half, x2 + extension2, y1 + half)]
        return [(layer, x1 - half, y1 - extension1, x1 + half, y2 + extension2)]


def touches(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


# Groups of elements and pins that touch, as a list of sets of element
# indices and a list of sets of pin indices, one pair per piece of metal
def pieces(element_shapes, pin_shapes):
    count = len(element_shapes) + len(pin_shapes)
    parent = list(range(count))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    flat = [(shape, index) for index, shapes in enumerate(element_shapes) for shape in shapes]
    flat += [(shape, len(element_shapes) + index) for index, shapes in enumerate(pin_shapes) for shape in shapes]
    flat.sort(key=lambda item: item[0][1])
    for first in range(len(flat)):
        shape, owner = flat[first]
        for second in range(first + 1, len(flat)):
            other, other_owner = flat[second]
            if other[1] > shape[3]:
                break
            if touches(shape, other):
                parent[root(owner)] = root(other_owner)
    groups = {}
    for item in range(count):
        groups.setdefault(root(item), set()).add(item)
    result = []
    for members in groups.values():
        elements = {item for item in members if item < len(element_shapes)}
        pins = {item - len(element_shapes) for item in members if item >= len(element_shapes)}
        result.append((elements, pins))
    return result


def neighbours(element_shapes):
    links = [set() for _ in element_shapes]
    flat = [(shape, index) for index, shapes in enumerate(element_shapes) for shape in shapes]
    flat.sort(key=lambda item: item[0][1])
    for first in range(len(flat)):
        shape, owner = flat[first]
        for second in range(first + 1, len(flat)):
            other, other_owner = flat[second]
            if other[1] > shape[3]:
                break
            if owner != other_owner and touches(shape, other):
                links[owner].add(other_owner)
                links[other_owner].add(owner)
    return links


# Removes the branches that led to lost pins. Leaves that touch no pin to
# begin with (the router's patches) go only with the element they hang on.
def prune(element_shapes, kept_pin_touch, lost_pin_touch):
    links = neighbours(element_shapes)
    patches = {index for index, link in enumerate(links)
               if len(link) <= 1 and not kept_pin_touch[index] and not lost_pin_touch[index]}
    removed = {index for index, touch in enumerate(lost_pin_touch) if touch}
    changed = True
    while changed:
        changed = False
        for index, link in enumerate(links):
            if index in removed or kept_pin_touch[index]:
                continue
            live = [other for other in link if other not in removed]
            if index in patches:
                if not live:
                    removed.add(index)
                    changed = True
                continue
            if len(link) > len(live) and len([other for other in live if other not in patches]) <= 1:
                removed.add(index)
                changed = True

        # A via with one side that touches nothing of the net is left over
        # from a removed branch, and its lone enclosure breaks the minimum
        # area rule. A via on a kept pin stays, since it may be all that
        # holds the pin.
        for index, shapes in enumerate(element_shapes):
            if index in removed or kept_pin_touch[index] or len({shape[0] for shape in shapes}) < 2:
                continue
            for shape in shapes:
                if not any(touches(shape, other) for neighbour in links[index] if neighbour not in removed
                           for other in element_shapes[neighbour]):
                    removed.add(index)
                    changed = True
                    break
    return removed


#----------------------------------------------------------
# release inputs
#----------------------------------------------------------

db_in = odb.dbDatabase.create()
odb.read_db(db_in, in_odb)
block_in = db_in.getChip().getBlock()
for name in listed:
    if block_in.findNet(name) is None:
        give_up(f"{name} of {nets_file} is not a net of {in_odb}")
in_def = os.path.join(work_dir, "in.def")
odb.write_def(block_in, in_def)
in_nets = read_nets(in_def)
mark("read")

tech = openroad.Tech()
design = openroad.Design(tech)


def tcl(command):
    design.evalTclString("set eco3_status [catch {" + command + "} eco3_message]")
    if design.evalTclString("set eco3_status") != "0":
        give_up(f"{command.split()[0]}: {design.evalTclString('set eco3_message')}")


tcl("source flow/settings.tcl")
tcl(f"set_thread_count {threads}")
tcl("read_lef $tech_lef")
tcl("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
tcl(f"read_def {in_def}")
block = design.getBlock()
geometry = Geometry(tech.getDB().getTech(), block)
mark("scratch")

#----------------------------------------------------------
# pins
#----------------------------------------------------------

def pin_shapes(term):
    shapes = []
    if isinstance(term, odb.dbITerm):
        for layer, rect in term.getGeometries():
            if layer is not None:
                shapes.append((layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    else:
        for pin in term.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return f"PIN {term.getName()}"


def net_terms(net):
    terms = [term for term in net.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
    return terms + list(net.getBTerms())


bin_size = 2000


def bin_instances():
    bins = {}
    for inst in block.getInsts():
        box = inst.getBBox()
        for bin_x in range(box.xMin() // bin_size, box.xMax() // bin_size + 1):
            for bin_y in range(box.yMin() // bin_size, box.yMax() // bin_size + 1):
                bins.setdefault((bin_x, bin_y), []).append(inst)
    return bins


instance_bins = bin_instances()


def terms_under(shape):
    layer, x1, y1, x2, y2 = shape
    found = {}
    for bin_x in range(x1 // bin_size, x2 // bin_size + 1):
        for bin_y in range(y1 // bin_size, y2 // bin_size + 1):
            for inst in instance_bins.get((bin_x, bin_y), []):
                box = inst.getBBox()
                if box.xMin() > x2 or box.xMax() < x1 or box.yMin() > y2 or box.yMax() < y1:
                    continue
                for term in inst.getITerms():
                    if term.getSigType() in ("POWER", "GROUND"):
                        continue
                    if any(touches(shape, pin) for pin in pin_shapes(term)):
                        found[term_name(term)] = term
    return found


#----------------------------------------------------------
# changed nets
#----------------------------------------------------------

# Half the M1 enclosure of VIA12, the M2 track pitch, and the reach within
# which a new pin hangs on the driver
via_reach = 11
track_step = 36
driver_reach = 10 * block.getDbUnitsPerMicron()

# A net that keeps its wiring loses the branches to pins it no longer has,
# and gains one branch net per old pin that anchors new pins. A net with
# no wiring, or whose kept wiring would not be in one piece, is routed
# whole.
plans = {}
for name in listed:
    net = block.findNet(name)
    elements = in_nets[name]["elements"]
    rule = in_nets[name]["rule"]
    shapes = [geometry.shapes(element, rule) for element in elements]
    terms = net_terms(net)
    plan = {"mode": "whole", "elements": elements, "kept": [], "new": [], "lost": [], "anchors": {}}
    plans[name] = plan
    if mode == "whole" or not elements or name in forced_whole:
        continue

    terms_shapes = [pin_shapes(term) for term in terms]
    own = {term_name(term) for term in terms}
    touched = set()
    lost = {}
    kept_touch = []
    lost_touch = []
    for index, element_shapes in enumerate(shapes):
        hit_kept = False
        hit_lost = False
        for term_index, term_shapes in enumerate(terms_shapes):
            if any(touches(shape, pin) for shape in element_shapes for pin in term_shapes):
                touched.add(term_index)
                hit_kept = True
        for shape in element_shapes:
            for other_name, other in terms_under(shape).items():
                if other_name not in own:
                    lost[other_name] = other
                    hit_lost = True
        kept_touch.append(hit_kept)
        lost_touch.append(hit_lost)
    plan["lost"] = sorted(lost)
    plan["new"] = [terms[index] for index in range(len(terms)) if index not in touched]

    # A net that loses a pin and lies on the fix's layers alone is routed
    # whole, since trimming leaves stubs and vias below the minimum area.
    if lost and {shape[0] for element_shapes in shapes for shape in element_shapes} <= allowed_layers:
        plan["reason"] = "loses a pin, on the fix's layers"
        continue
    removed = prune(shapes, kept_touch, lost_touch) if lost else set()
    kept = [index for index in range(len(elements)) if index not in removed]
    kept_terms = [index for index in sorted(touched)]
    groups = pieces([shapes[index] for index in kept], [terms_shapes[index] for index in kept_terms])
    if not kept_terms or len(groups) != 1:
        plan["reason"] = f"kept wiring in {len(groups)} pieces"
        continue
    plan["mode"] = "branch"
    plan["kept"] = [elements[index] for index in kept]
    plan["removed"] = [elements[index] for index in sorted(removed)]

    # Each new pin hangs on an old pin of the net that leaves room for a
    # second via beside those of the kept wiring, because the router takes
    # the kept wiring for another net's. The driver is taken when it is
    # near, since its output pin is long and carries no other load's via,
    # and else the nearest such pin.
    cuts = [(elements[index][4], elements[index][5], shape) for index in kept
            if elements[index][0] == "via" for shape in shapes[index] if shape[0] == "M1"]
    anchors = []
    for index in kept_terms:
        term = terms[index]
        if not isinstance(term, odb.dbITerm) or f"{name}|{term_name(term)}" in avoided:
            continue
        free = 0
        for pin in terms_shapes[index]:
            if pin[0] != "M1":
                continue
            vertical = pin[4] - pin[2] > pin[3] - pin[1]
            low, high = (pin[2], pin[4]) if vertical else (pin[1], pin[3])
            for step in range(low + via_reach, high - via_reach + 1, track_step):
                x, y = ((pin[1] + pin[3]) // 2, step) if vertical else (step, (pin[2] + pin[4]) // 2)
                if all(max(abs(x - cut_x), abs(y - cut_y)) >= track_step
                       for cut_x, cut_y, cut_shape in cuts if touches(cut_shape, pin)):
                    free += 1
        if free:
            anchors.append(term)
    for term in plan["new"]:
        box = term.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        best = None
        for anchor in anchors:
            anchor_box = anchor.getBBox()
            distance = abs((anchor_box.xMin() + anchor_box.xMax()) // 2 - x) \
                + abs((anchor_box.yMin() + anchor_box.yMax()) // 2 - y)
            if anchor.isOutputSignal() and distance <= driver_reach:
                best = (-1, anchor)
                break
            if best is None or distance < best[0]:
                best = (distance, anchor)
        if best is None:
            break
        plan["anchors"].setdefault(term_name(best[1]), [best[1]]).append(term)
    if len(plan["new"]) > sum(len(group) - 1 for group in plan["anchors"].values()):
        reason = "no old pin with room for a branch"
        if any(item.startswith(name + "|") for item in avoided):
            reason += ", after the branches of earlier sessions met the kept wiring"
        plan.update(mode="whole", reason=reason, anchors={}, kept=[])
mark("plan")

# Cells far from every changed net leave the scratch session, so that pin
# access is worked out for a few hundred cells and not the whole block.
# Every held wire and every macro, whose obstructions reach M4, stays.
window_margin = 10 * block.getDbUnitsPerMicron()
windows = []
for name, plan in plans.items():
    rule = in_nets[name]["rule"]
    shapes = [shape for term in net_terms(block.findNet(name)) for shape in pin_shapes(term)]
    shapes += [shape for element in plan["elements"] for shape in geometry.shapes(element, rule)]
    if shapes:
        windows.append((min(shape[1] for shape in shapes) - window_margin,
                        min(shape[2] for shape in shapes) - window_margin,
                        max(shape[3] for shape in shapes) + window_margin,
                        max(shape[4] for shape in shapes) + window_margin))
removed_cells = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if inst.getMaster().isBlock():
        continue
    if not any(box.xMin() <= x2 and x1 <= box.xMax() and box.yMin() <= y2 and y1 <= box.yMax()
               for x1, y1, x2, y2 in windows):
        odb.dbInst_destroy(inst)
        removed_cells += 1
instance_bins = bin_instances()
mark("window")

#----------------------------------------------------------
# scratch session
#----------------------------------------------------------

def add_special(net, elements, rule):
    swire = odb.dbSWire_create(net, "ROUTED")
    for element in elements:
        if element[0] == "via":
            odb.dbSBox_create(swire, geometry.via_object(element[6]), element[4], element[5], "COREWIRE")
        else:
            layer_name, x1, y1, x2, y2 = geometry.shapes(element, rule)[0]
            odb.dbSBox_create(swire, geometry.tech.findLayer(layer_name), x1, y1, x2, y2, "COREWIRE")


# Every net outside the list keeps its wires as special wiring, which the
# router never rips up. Those without wires become special too, so that
# neither router takes them up.
held = []
for net in block.getNets():
    name = net.getName()
    if net.isSpecial() or name in plans:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
        add_special(net, in_nets[name]["elements"], in_nets[name]["rule"])
    net.setSpecial()
    held.append(net)

branch_nets = {}
branch_anchors = {}
for name, plan in plans.items():
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if plan["mode"] == "whole":
        continue
    add_special(net, plan["kept"], in_nets[name]["rule"])
    net.setSpecial()
    for anchor_name, terms in plan["anchors"].items():
        branch = odb.dbNet_create(block, f"eco3_branch_{len(branch_nets)}")
        branch.setSigType(net.getSigType())
        if net.getNonDefaultRule() is not None:
            branch.setNonDefaultRule(net.getNonDefaultRule())
        for term in terms:
            term.disconnect()
            term.connect(branch)
        branch_nets[branch.getName()] = name
        branch_anchors[branch.getName()] = anchor_name
mark("hold")

#----------------------------------------------------------
# route
#----------------------------------------------------------

routed = [name for name, plan in plans.items() if plan["mode"] == "whole" and len(net_terms(block.findNet(name))) > 1]
routed += sorted(branch_nets)
drc_report = os.path.join(work_dir, f"route_drc_{session}.rpt")
if os.path.exists(drc_report):
    os.remove(drc_report)
layers = f"{bottom_layer}-{top_layer}"
tcl(f"set_routing_layers -signal {layers} -clock {layers}")
tcl("global_route -allow_congestion -verbose")
mark("global route")

# On a trial change of 32 nets on release 1.2 the markers left after the
# fifth iteration stayed to the stock 64th, so the route stops at the 20th
# and a stuck branch goes to the retry sooner.
end_iteration = 20
pin_layer = os.environ.get("ECO3_VIA_IN_PIN", "")
pin_flags = f"-via_in_pin_bottom_layer {pin_layer} -via_in_pin_top_layer {pin_layer} " if pin_layer else ""
design.evalTclString("utl::teeStringBegin")
design.evalTclString(
    f"set eco3_status [catch {{detailed_route -output_drc {drc_report} -drc_report_iter_step 10 "
    f"-droute_end_iter {end_iteration} {pin_flags}-verbose 1}} eco3_message]")
route_log = design.evalTclString("utl::teeStringEnd")
mark("detailed route")


def access_points(inst, term_name):
    if inst is None:
        return "none, the cell is not in this block"
    points = []
    for access in inst.findITerm(term_name).getPrefAccessPoints():
        x, y = access.getPoint()
        points.append(f"({x} {y} {access.getLayer().getName()})")
    return " ".join(points) or "none"


if design.evalTclString("set eco3_status") != "0":
    message = design.evalTclString("set eco3_message")
    found = re.search(r"DRT-1231\] Pin (\S+) does not have access point", route_log)
    if found:
        pin = found.group(1)
        inst_name, term = pin.rsplit("/", 1)
        before = access_points(block_in.findInst(inst_name), term)
        after = access_points(block.findInst(inst_name), term)
        print(f"eco3_route ERROR: DRT-1231 on {pin}, access points in the cell's frame in {in_odb}: "
              f"{before}, in the scratch session: {after}", flush=True)
        sys.exit(2)
    give_up(f"detailed_route: {message}")

violations = 0
sources = []
markers = []
if os.path.exists(drc_report):
    with open(drc_report) as stream:
        text = stream.read()
    violations = len(re.findall(r"^\s*violation type:", text, re.M))
    sources = re.findall(r"net:(\S+)", text)
    markers = re.findall(r"violation type: (\S+)\s+srcs: ([^\n]*)\s+bbox = (\([^)]*\)) - \([^)]*\) on Layer (\S+)", text)

# A branch that could not keep clear of its own net's wiring gives up its
# anchor, and a new session hangs the pins on the next old pin, or routes
# the net whole where none is left. The same session cannot route again.
sessions_allowed = 4
retry = sorted({f"{branch_nets[source]}|{branch_anchors[source]}" for source in sources if source in branch_nets})
if retry and session < sessions_allowed:
    for kind, names, point, layer in markers:
        print(f"eco3_route: session {session} marker {kind} on {layer} at {point}: {names}", flush=True)
    print(f"eco3_route: session {session + 1} avoids the anchors {' '.join(retry)}", flush=True)
    os.environ["ECO3_AVOID"] = " ".join(sorted(avoided | set(retry)))
    os.environ["ECO3_SESSION"] = str(session + 1)
    os.environ["ECO3_STARTED"] = str(first_start)
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit", sys.argv[0]])

# The scratch copies of the held wires are dropped so that the DEF of the
# session stays small. Only the routed nets are read from it.
for net in held:
    net.destroySWires()
    net.clearSpecial()
route_def = os.path.join(work_dir, "route.def")
odb.write_def(block, route_def)
route_nets = read_nets(route_def, set(routed))
mark("read back")

#----------------------------------------------------------
# splice
#----------------------------------------------------------

tech_in = db_in.getTech()


def via_in_release(name):
    via = tech_in.findVia(name)
    if via is not None:
        return via
    via = block_in.findVia(name)
    if via is not None:
        return via
    source = geometry.via_object(name)
    via = odb.dbVia_create(block_in, name)
    if source.hasParams():
        via.setViaGenerateRule(tech_in.findViaGenerateRule(source.getViaGenerateRule().getName()))
        via.setViaParams(source.getViaParams())
    else:
        for box in source.getBoxes():
            odb.dbBox_create(via, tech_in.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


def encode(net, elements):
    rule = net.getNonDefaultRule()
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for element in elements:
        kind, wire_type, layer_name, taper = element[:4]
        layer = tech_in.findLayer(layer_name)
        if rule is not None and not taper:
            encoder.newPath(layer, wire_type, rule.getLayerRule(layer))
        else:
            encoder.newPath(layer, wire_type)
        if kind == "segment":
            for x, y, extension in (element[4:7], element[7:10]):
                if extension is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, extension)
        elif kind == "via":
            encoder.addPoint(element[4], element[5])
            via = via_in_release(element[6])
            if isinstance(via, odb.dbTechVia):
                encoder.addTechVia(via)
            else:
                encoder.addVia(via)
        else:
            encoder.addPoint(element[4], element[5])
            encoder.addRect(*element[6:10])
    encoder.end()


new_elements = {}
for name, plan in plans.items():
    if plan["mode"] == "whole":
        new_elements[name] = route_nets.get(name, {"elements": []})["elements"]
    else:
        new_elements[name] = []
        for branch_name, owner in branch_nets.items():
            if owner == name:
                new_elements[name] += route_nets[branch_name]["elements"]
    net = block_in.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    elements = (plan["kept"] if plan["mode"] == "branch" else []) + new_elements[name]
    if elements:
        encode(net, elements)

out_odb = out_base + ".odb"
out_def = out_base + ".def"
odb.write_db(db_in, out_odb)
odb.write_def(block_in, out_def)
mark("splice")

#----------------------------------------------------------
# report
#----------------------------------------------------------

out_nets = read_nets(out_def, set(plans))
geometry_in = Geometry(tech_in, block_in)

# A route that left the cells kept in the scratch session could cross a
# pin that the session did not hold, so every new element must lie inside
# the windows, whose margin is far wider than a detour.
strays = []
for name in plans:
    for element in new_elements[name]:
        for layer_name, x1, y1, x2, y2 in geometry.shapes(element, in_nets[name]["rule"]):
            if not any(x1 >= left + window_margin // 2 and x2 <= right - window_margin // 2
                       and y1 >= bottom + window_margin // 2 and y2 <= top - window_margin // 2
                       for left, bottom, right, top in windows):
                strays.append(f"{name} ({x1} {y1})")

# The written wiring of every listed net must be the kept and the routed
# wiring element for element, so that the encoding lost nothing.
mismatched = []
for name, plan in plans.items():
    expected = (plan["kept"] if plan["mode"] == "branch" else []) + new_elements[name]
    if sorted(expected, key=repr) != sorted(out_nets[name]["elements"], key=repr):
        mismatched.append(name)
opens = []
shorts = []
for name in plans:
    net = block_in.findNet(name)
    terms = net_terms(net)
    rule = out_nets[name]["rule"]
    shapes = [geometry_in.shapes(element, rule) for element in out_nets[name]["elements"]]
    own = {term_name(term) for term in terms}
    for element_shapes in shapes:
        for shape in element_shapes:
            shorts += [f"{name} to {other}" for other in terms_under(shape) if other not in own]
    if len(terms) < 2:
        continue
    groups = pieces(shapes, [pin_shapes(term) for term in terms])
    if len([group for group in groups if group[1]]) != 1 or any(not group[1] for group in groups):
        opens.append(name)


def layer_names(elements, rule):
    names = set()
    for element in elements:
        names.update(shape[0] for shape in geometry.shapes(element, rule))
        if element[0] == "via":
            names.update(box.getTechLayer().getName() for box in geometry.via_object(element[6]).getBoxes())
    return names


stack = [layer.getName() for layer in tech_in.getLayers() if layer.getType() == "ROUTING"
         or (layer.getType() == "CUT" and layer.getLowerLayer() is not None
             and layer.getLowerLayer().getType() == "ROUTING")]
added = []
removed = []
for name, plan in plans.items():
    rule = in_nets[name]["rule"]
    added += layer_names(new_elements[name], rule)
    removed += layer_names(plan["removed"] if plan["mode"] == "branch" else plan["elements"], rule)

def subtract(box, cutter):
    x1, y1, x2, y2 = box
    u1, v1, u2, v2 = cutter
    if u1 >= x2 or u2 <= x1 or v1 >= y2 or v2 <= y1:
        return [box]
    parts = []
    if x1 < u1:
        parts.append((x1, y1, u1, y2))
    if u2 < x2:
        parts.append((u2, y1, x2, y2))
    if y1 < v1:
        parts.append((max(x1, u1), y1, min(x2, u2), v1))
    if v2 < y2:
        parts.append((max(x1, u1), v2, min(x2, u2), y2))
    return parts


# A new via that lands on M1 leaves the M1 mask as it was only while its
# enclosure lies inside the pin.
def outside_pins(elements):
    found = []
    for element in elements:
        if element[0] != "via":
            continue
        for shape in geometry.shapes(element, None):
            if shape[0] != "M1":
                continue
            rest = [shape[1:]]
            for term in terms_under(shape).values():
                for pin in pin_shapes(term):
                    if pin[0] == "M1":
                        rest = [piece for box in rest for piece in subtract(box, pin[1:])]
            if rest:
                found.append(f"({element[4]} {element[5]})")
    return found


outside = []
outside_before = []
for name, plan in plans.items():
    outside += [f"{name} {point}" for point in outside_pins(new_elements[name])]
    outside_before += outside_pins(plan["removed"] if plan["mode"] == "branch" else plan["elements"])

whole = sorted(name for name, plan in plans.items() if plan["mode"] == "whole")
kept = sorted(name for name, plan in plans.items() if plan["mode"] == "branch")
lines = [
    f"route   {len(plans)} nets listed: {len(whole)} routed whole, {len(kept)} kept with "
    f"{len(branch_nets)} branches, {len(held)} other nets held as special wiring",
    f"route   layers {layers}, {threads} threads, {removed_cells} cells more than "
    f"{window_margin // block.getDbUnitsPerMicron()} um from the listed nets left out of the scratch session",
]
for name in kept:
    plan = plans[name]
    lines.append(f"kept    {name}: {len(plan['kept'])} of {len(plan['elements'])} elements, "
                 f"lost {' '.join(plan['lost']) or 'none'}, "
                 f"new {' '.join(term_name(term) for term in plan['new']) or 'none'}, "
                 f"anchored at {' '.join(plan['anchors']) or 'none'}")
for name in whole:
    if "reason" in plans[name]:
        lines.append(f"whole   {name}: {plans[name]['reason']}")
lines.append(f"route   {violations} routing violations")
for kind, names, point, layer in markers:
    lines.append(f"marker  {kind} on {layer} at {point}: {names.replace('net:', '')}")
lines += [
    f"route   {len(opens)} listed nets open{': ' + ' '.join(opens) if opens else ''}",
    f"route   {len(mismatched)} listed nets written otherwise than routed{': ' + ' '.join(mismatched) if mismatched else ''}",
    f"route   {len(strays)} new shapes less than {window_margin // 2 // block.getDbUnitsPerMicron()} um inside the edge of the cells kept"
    f"{': ' + ' '.join(strays) if strays else ''}",
    f"route   {len(shorts)} listed nets touch another pin{': ' + ' '.join(shorts) if shorts else ''}",
    f"route   new wiring on {' '.join(sorted(set(added))) or 'nothing'}",
    f"route   removed wiring on {' '.join(sorted(set(removed))) or 'nothing'}",
    f"route   layers as in the input: {' '.join(sorted(set(stack) - set(added) - set(removed))) or 'none'}",
    f"route   {len(outside)} new M1 via enclosures outside their pin, {len(outside_before)} among the removed"
    f"{': ' + ' '.join(outside) if outside else ''}",
]
previous = started
steps = []
for step, moment in marks:
    steps.append(f"{step} {moment - previous:.1f}")
    previous = moment
sessions = f", {time.time() - first_start:.1f} s over {session} sessions" if session > 1 else ""
lines.append(f"route   runtime {time.time() - started:.1f} s ({', '.join(steps)}){sessions}")
with open(out_base + "_summary.rpt", "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines), flush=True)
if violations or opens or shorts or mismatched or strays:
    sys.exit(1)
