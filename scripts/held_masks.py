#!/usr/bin/env python3
# ============================================================================
# held_masks.py : route DEF with held wiring, and its splice
# ============================================================================
"""Scratch DEF for routing an ECO's nets with every other wire held, and the
splice of the routed result back into the patched DEF.

scratch: every net that the ECO leaves alone becomes a special net whose
shapes are its wires, so the router cannot move them. Nets that the ECO
changes are routed anew. A net that only gains loads and has wire above the
routing layers keeps its wire as a held special net, and only a branch from
its nearest old pin to the new loads is routed.

splice: the routed nets' wiring goes into the patched DEF, replacing that of
nets routed anew and added to that of branched nets.
"""

import argparse
import re
import sys

LOW_LAYERS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3")


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------

def split_def(text):
    """Returns the text before SPECIALNETS, the special net blocks, the text
    between, the net blocks and the rest."""
    special_start = re.search(r"^SPECIALNETS \d+ ;\n", text, re.M)
    special_end = re.search(r"^END SPECIALNETS\n", text, re.M)
    nets_start = re.search(r"^NETS \d+ ;\n", text, re.M)
    nets_end = re.search(r"^END NETS\n", text, re.M)
    if not (special_start and special_end and nets_start and nets_end):
        sys.exit("held_masks: DEF without SPECIALNETS or NETS section")
    head = text[:special_start.start()]
    specials = blocks(text[special_start.end():special_end.start()])
    between = text[special_end.end():nets_start.start()]
    nets = blocks(text[nets_start.end():nets_end.start()])
    tail = text[nets_end.end():]
    return head, specials, between, nets, tail


def blocks(section):
    """Net blocks of a section, each from '- name' to its ';'."""
    result = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.M | re.S):
        result.append((match.group(1), match.group(0).rstrip() + "\n"))
    return result


def split_block(block):
    """Connections and attributes of a net block, and its routing text."""
    match = re.search(r"\+ (ROUTED|FIXED|COVER)\b", block)
    if not match:
        return block.rstrip().rstrip(";").rstrip(), ""
    body = block[:match.start()].rstrip()
    routing = block[match.end():].rstrip().rstrip(";").rstrip()
    return body, routing


def statements(routing):
    """Routing statements of a regular net as (layer, points, via, rect)."""
    result = []
    for text in re.split(r"\bNEW\b", routing):
        text = text.strip()
        if not text:
            continue
        layer = text.split()[0]
        rest = text[len(layer):]
        rect = None
        rect_match = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest)
        if rect_match:
            rect = tuple(int(value) for value in rect_match.groups())
            rest = rest[:rect_match.start()] + rest[rect_match.end():]
        points = []
        previous = (None, None)
        for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", rest):
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            points.append((x, y))
            previous = (x, y)
        tokens = re.sub(r"\([^)]*\)", " ", rest).split()
        via = tokens[-1] if tokens and tokens[-1] not in ("MASK",) and not tokens[-1].isdigit() else None
        if re.search(r"\b(MASK|TAPER|TAPERRULE|STYLE|VIRTUAL)\b", rest):
            sys.exit(f"held_masks: routing keyword not handled in '{text[:80]}'")
        result.append((layer, points, via, rect))
    return result


def lef_layers(lef_path):
    """Default width and wire extension of each routing layer, and the cut
    and metal layers of each via, in DEF units of 1000 per micron."""
    widths = {}
    extensions = {}
    via_layers = {}
    layer = None
    via = None
    kind = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = words[1]
            kind = None
        elif words[0].upper() == "VIA" and len(words) >= 2 and layer is None:
            via = words[1]
            via_layers[via] = []
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            if words[1] == via:
                via = None
            layer = None
        elif via is not None and words[0] == "LAYER":
            via_layers[via].append(words[1])
        elif layer and words[0] == "TYPE":
            kind = words[1]
        elif layer and kind == "ROUTING" and words[0] == "WIDTH" and len(words) == 3:
            widths.setdefault(layer, round(float(words[1]) * 1000))
        elif layer and kind == "ROUTING" and words[0] == "WIREEXTENSION":
            extensions[layer] = round(float(words[1]) * 1000)
    for name, width in widths.items():
        extensions.setdefault(name, width // 2)
    return widths, extensions, via_layers


def layers_of(routing, via_layers):
    names = set()
    for layer, points, via, rect in statements(routing):
        if len(points) > 1 or rect:
            names.add(layer)
        if via:
            if via not in via_layers:
                sys.exit(f"held_masks: via {via} is not in the technology LEF")
            names.update(via_layers[via])
    return names


# ----------------------------------------------------------------------------
# Held wiring as special wiring
# ----------------------------------------------------------------------------

def special_routing(routing, widths, extensions, skip_box=None):
    """The wires, patches and vias of a regular net as special wiring. Wire
    ends are written out to the regular wire's extension, so that a reader
    that extends special paths again only makes the held shape larger."""
    lines = []
    for layer, points, via, rect in statements(routing):
        width = widths.get(layer)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if (x1, y1) == (x2, y2):
                continue
            extension = extensions[layer]
            if x1 == x2:
                low, high = sorted((y1, y2))
                start, end = (x1, low - extension), (x1, high + extension)
            elif y1 == y2:
                low, high = sorted((x1, x2))
                start, end = (low - extension, y1), (high + extension, y1)
            else:
                sys.exit(f"held_masks: diagonal wire on {layer}")
            if skip_box and touches(skip_box, start, end, width):
                continue
            lines.append(f"{layer} {width} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        if rect:
            x, y = points[0]
            x1, y1, x2, y2 = x + rect[0], y + rect[1], x + rect[2], y + rect[3]
            if skip_box and overlaps((skip_box[0] - 1000, skip_box[1] - 1000, skip_box[2] + 1000,
                                      skip_box[3] + 1000), (x1, y1, x2, y2)):
                continue
            if x2 - x1 >= y2 - y1:
                patch = y2 - y1
                middle = (y1 + y2) // 2
                start, end = (x1, middle), (x2, middle)
            else:
                patch = x2 - x1
                middle = (x1 + x2) // 2
                start, end = (middle, y1), (middle, y2)
            # Special wire widths must be even, so a patch is held a unit wider.
            patch += patch % 2
            lines.append(f"{layer} {patch} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )")
        if via:
            x, y = points[-1]
            if skip_box and via[:4] in ("Via1", "Via2") and inside(skip_box, x, y):
                continue
            lines.append(f"{layer} 0 ( {x} {y} ) {via}")
    return lines


def inside(box, x, y, margin=1000):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def overlaps(box, rect):
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def touches(box, start, end, width, margin=1000):
    """The branched net's own wires within a micron of its anchor pin are
    left out of the held shapes, so that the router can reach the pin. The
    splice keeps them."""
    low_x, high_x = sorted((start[0], end[0]))
    low_y, high_y = sorted((start[1], end[1]))
    return overlaps((box[0] - margin - width, box[1] - margin - width, box[2] + margin + width,
                     box[3] + margin + width), (low_x, low_y, high_x, high_y))


def special_block(name, lines):
    if not lines:
        return ""
    body = "\n      NEW ".join(lines)
    return f"    - {name} + USE SIGNAL\n      + ROUTED {body} ;\n"


# ----------------------------------------------------------------------------
# ECO pin list
# ----------------------------------------------------------------------------

def read_pins(path):
    nets = {}
    moved = []
    new = set()
    anchors = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            current = nets.setdefault(words[1], [])
        elif words[0] == "pin":
            current.append((words[1], words[2], tuple(int(value) for value in words[3:7])))
        elif words[0] == "moved":
            moved.append(tuple(words[1:5]))
        elif words[0] == "new":
            new.add(words[1])
        elif words[0] == "anchor":
            anchors[words[1]] = (words[2], words[3])
    return nets, moved, new, anchors


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def classify(pins, moved, new, anchors, net_routing, via_layers):
    """full: routed anew, branch: old wire held and a branch routed, drop: no
    load left, so the wire goes."""
    lost = {old for inst, pin, old, target in moved}
    gained = {}
    for inst, pin, old, target in moved:
        gained.setdefault(target, []).append((inst, pin))
    plan = {}
    for name, net_pins in pins.items():
        routing = net_routing.get(def_name(name), "")
        upper = layers_of(routing, via_layers) - set(LOW_LAYERS) if routing else set()
        if name in new:
            plan[name] = ("full", None)
        elif len(net_pins) < 2:
            plan[name] = ("drop", None)
        elif name in lost:
            if upper:
                sys.exit(f"held_masks: {name} loses a pin and has wire on {sorted(upper)}")
            plan[name] = ("full", None)
        elif upper:
            new_pins = set(gained.get(name, []))
            old = [pin for pin in net_pins if (pin[0], pin[1]) not in new_pins]
            added = [pin for pin in net_pins if (pin[0], pin[1]) in new_pins]
            centre_x = sum((pin[2][0] + pin[2][2]) / 2 for pin in added) / len(added)
            centre_y = sum((pin[2][1] + pin[2][3]) / 2 for pin in added) / len(added)
            anchor = min(old, key=lambda pin: abs((pin[2][0] + pin[2][2]) / 2 - centre_x)
                         + abs((pin[2][1] + pin[2][3]) / 2 - centre_y))
            if name in anchors:
                given = [pin for pin in old if (pin[0], pin[1]) == anchors[name]]
                if not given:
                    sys.exit(f"held_masks: anchor {anchors[name]} is not an old pin of {name}")
                plan[name] = ("pin", (given[0], added))
            else:
                plan[name] = ("branch", (anchor, added))
        else:
            plan[name] = ("full", None)
    return plan


def connection(inst, pin):
    return f"( PIN {pin} )" if inst == "PIN" else f"( {def_name(inst)} {pin} )"


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def scratch(args):
    widths, extensions, via_layers = lef_layers(args.tech_lef)
    text = open(args.patched).read()
    head, specials, between, nets, tail = split_def(text)
    pins, moved, new, anchors = read_pins(args.pins)
    net_routing = {name: split_block(block)[1] for name, block in nets}
    plan = classify(pins, moved, new, anchors, net_routing, via_layers)

    held = []
    routed = []
    planned = {def_name(name): (name, step) for name, step in plan.items()}
    for name, block in nets:
        body, routing = split_block(block)
        if name not in planned:
            if routing:
                held.append(special_block(name, special_routing(routing, widths, extensions)))
            continue
        original, (kind, detail) = planned[name]
        if kind == "full":
            routed.append(body + " ;\n")
        elif kind == "branch":
            # The router keeps a net's sound wires and adds what is missing.
            routed.append(block)
        elif kind == "pin":
            # The router cleans a loaded net's patches, also above Metal3, so
            # such a net's wire is held whole under another name, and only a
            # branch from one of its old pins to the new loads is routed.
            anchor, added = detail
            ends = " ".join(connection(inst, pin) for inst, pin, box in [anchor] + added)
            routed.append(f"    - {name} {ends} + USE SIGNAL ;\n")
            held.append(special_block(f"{name}__held", special_routing(routing, widths, extensions)))
    missing = set(planned) - {name for name, block in nets}
    if missing:
        sys.exit(f"held_masks: nets of the pin list not in the DEF: {sorted(missing)}")

    held = [block for block in held if block]
    with open(args.output, "w") as output:
        output.write(head)
        output.write(f"SPECIALNETS {len(specials) + len(held)} ;\n")
        output.writelines(block for name, block in specials)
        output.writelines(held)
        output.write("END SPECIALNETS\n")
        output.write(between)
        output.write(f"NETS {len(routed)} ;\n")
        output.writelines(routed)
        output.write("END NETS\n")
        output.write(tail)
    with open(args.plan, "w") as report:
        report.write("# net kind anchor\n")
        for name in sorted(plan):
            kind, detail = plan[name]
            anchor = f"{detail[0][0]}/{detail[0][1]}" if kind in ("branch", "pin") else "-"
            report.write(f"{name} {kind} {anchor}\n")
    print(f"held_masks: {len(held)} held nets, {len(routed)} routed nets "
          f"({sum(1 for kind, detail in plan.values() if kind in ('branch', 'pin'))} branches, "
          f"{sum(1 for kind, detail in plan.values() if kind == 'drop')} dropped)")


def normal(routing):
    """Routing statements as comparable strings, with '*' filled in."""
    result = []
    for layer, points, via, rect in statements(routing):
        text = layer + " " + " ".join(f"( {x} {y} )" for x, y in points)
        if rect:
            text += " RECT ( %d %d %d %d )" % rect
        if via:
            text += " " + via
        result.append(text)
    return result


def covered(line, new_lines):
    """An old wire is kept when the new wires on its layer and line cover it,
    since the router splits a wire where a branch joins it."""
    words = line.split()
    if line in new_lines:
        return True
    if "RECT" in line or not line.endswith(")") or line.count("(") != 2:
        return False
    (x1, y1), (x2, y2) = [tuple(int(value) for value in pair.split())
                          for pair in re.findall(r"\( (-?\d+ -?\d+) \)", line)]
    pieces = []
    for other in new_lines:
        other_words = other.split()
        if other_words[0] != words[0] or "RECT" in other or not other.endswith(")") or other.count("(") != 2:
            continue
        (u1, v1), (u2, v2) = [tuple(int(value) for value in pair.split())
                              for pair in re.findall(r"\( (-?\d+ -?\d+) \)", other)]
        if x1 == x2 == u1 == u2:
            pieces.append(sorted((v1, v2)))
        elif y1 == y2 == v1 == v2:
            pieces.append(sorted((u1, u2)))
    low, high = sorted((y1, y2)) if x1 == x2 else sorted((x1, x2))
    reach = low
    for start, end in sorted(pieces):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def upper(line):
    """A routing statement on a mask that the change must keep."""
    words = line.split()
    if words[0] not in LOW_LAYERS and line.endswith(")"):
        return True
    return not line.endswith(")") and words[-1][:4] not in ("Via1", "Via2")


def check_branch(name, old, new):
    """A branched net keeps every old wire and via above Metal3, and its new
    wire lies on Metal1 to Metal3 with their vias. Its wire below may change,
    since those masks change anyway."""
    old_lines = normal(old)
    new_lines = normal(new)
    old_upper = {line for line in old_lines if upper(line)}
    new_upper = {line for line in new_lines if upper(line)}
    lost = sorted(line for line in old_upper if not covered(line, new_upper))
    added = sorted(line for line in new_upper if not covered(line, old_upper))
    # The router redraws the metal patches of a net that it loads. Above
    # Metal3 its patches are dropped and the old ones go back, since no wire
    # there changed; any other difference stops the build.
    if [line for line in added if "RECT" not in line]:
        sys.exit(f"held_masks: branch of {name} leaves Metal1 to Metal3: {added[:3]}")
    if [line for line in lost if "RECT" not in line]:
        sys.exit(f"held_masks: the route changed the wire of {name} above Metal3: {lost[:3]}")
    if lost or added:
        print(f"held_masks: {len(added)} patches of {name} above Metal3 dropped, {len(lost)} put back")
    return [line for line in new_lines if line not in added] + lost


def splice(args):
    text = open(args.patched).read()
    head, specials, between, nets, tail = split_def(text)
    routed_text = open(args.routed).read()
    routed = {name: split_block(block)[1] for name, block in split_def(routed_text)[3]}
    plan = {}
    for line in open(args.plan):
        if line.startswith("#") or not line.strip():
            continue
        name, kind, anchor = line.split()
        plan[def_name(name)] = kind

    result = []
    for name, block in nets:
        kind = plan.get(name)
        if kind is None:
            result.append(block)
            continue
        body, routing = split_block(block)
        new_routing = routed.get(name, "")
        if kind in ("full", "branch", "pin") and not new_routing:
            sys.exit(f"held_masks: {name} has no wire in the routed DEF")
        if kind == "full":
            routing = new_routing
        elif kind == "branch":
            routing = "\n      NEW ".join(check_branch(name, routing, new_routing))
        elif kind == "pin":
            check_branch(name, "", new_routing)
            routing = routing + "\n      NEW " + new_routing
        elif kind == "drop":
            routing = ""
        if routing:
            result.append(f"{body}\n      + ROUTED {routing} ;\n")
        else:
            result.append(body + " ;\n")
    with open(args.output, "w") as output:
        output.write(head)
        output.write(f"SPECIALNETS {len(specials)} ;\n")
        output.writelines(block for name, block in specials)
        output.write("END SPECIALNETS\n")
        output.write(between)
        output.write(f"NETS {len(result)} ;\n")
        output.writelines(result)
        output.write("END NETS\n")
        output.write(tail)
    print(f"held_masks: {sum(1 for kind in plan.values() if kind != 'drop')} nets spliced")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    scratch_parser = commands.add_parser("scratch")
    scratch_parser.add_argument("--patched", required=True)
    scratch_parser.add_argument("--pins", required=True)
    scratch_parser.add_argument("--tech-lef", required=True)
    scratch_parser.add_argument("--output", required=True)
    scratch_parser.add_argument("--plan", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("--patched", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--output", required=True)
    args = parser.parse_args()
    scratch(args) if args.command == "scratch" else splice(args)


if __name__ == "__main__":
    main()
