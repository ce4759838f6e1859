"""Splice the touched nets' wiring from the held route into the edited DEF.

usage: route_held.py EDITED_DEF HELD_DEF TOUCHED_NETS OUT_DEF

The edited DEF is the start's layout with the pin edits made and the touched
nets' wires cut. The held DEF is route_held.tcl's design, in which all other
wired nets became special. The output is the edited DEF's text with each
touched net's wiring from the held DEF, and nothing else changed. Exit 1 on
any difference outside the touched nets' wiring.
"""

import sys


def read_def(path):
    """Sections of a DEF: a list of (name, lines); the header is all before
    the first section that has an END line."""
    result = []
    name = "HEADER"
    lines = []
    keywords = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES",
                "SPECIALNETS", "NETS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if name in ("HEADER", "GAP") and words and words[0] in keywords:
                result.append((name, lines))
                name = words[0]
                lines = [line]
                continue
            lines.append(line)
            if name not in ("HEADER", "GAP") and words[:2] == ["END", name]:
                result.append((name, lines))
                name = "GAP"
                lines = []
    result.append((name, lines))
    return result


def net_entries(lines):
    """Each net of a NETS or SPECIALNETS section: name -> (text, pins, wiring).
    The pins are the words before the first '+ ROUTED', and the wiring is the
    text from there to the closing ';'."""
    entries = {}
    order = []
    current = []
    for line in lines[1:-1]:
        current.append(line)
        if line.rstrip().endswith(";"):
            text = "".join(current)
            name = text.split()[1]
            split = text.find("+ ROUTED")
            if split < 0:
                pins, wiring = text[:text.rstrip().rfind(";")], ""
            else:
                pins, wiring = text[:split], text[split:text.rstrip().rfind(";")]
            entries[name] = (text, pins.split(), wiring.strip())
            order.append(name)
            current = []
    if current:
        sys.exit(f"route_held: a net entry is not closed: {current[0].strip()}")
    return entries, order


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    edited_path, held_path, touched_path, out_path = sys.argv[1:]
    edited = read_def(edited_path)
    edited_sections = dict(edited)
    held = read_def(held_path)
    held_sections = dict(held)
    with open(touched_path) as handle:
        touched = [line.strip() for line in handle if line.strip()]
    touched_set = set(touched)
    faults = []

    # Sections outside the nets, as edited. A group's members come back from
    # a DEF in reverse order, so groups are compared as sets.
    held_names = [name for name, _ in held]
    if held_names != [name for name, _ in edited]:
        faults.append(f"the held route has the sections {' '.join(held_names)}")
    for (name, lines), (_, held_lines) in zip(edited, held):
        if name in ("NETS", "SPECIALNETS"):
            continue
        if name == "HEADER":
            lines = [line for line in lines if not line.startswith("#")]
            held_lines = [line for line in held_lines if not line.startswith("#")]
        if name == "GROUPS":
            lines = sorted("".join(lines).split())
            held_lines = sorted("".join(held_lines).split())
        if held_lines != lines:
            faults.append(f"section {name} differs in the held route")

    # Supply nets, as edited
    edited_special, _ = net_entries(edited_sections["SPECIALNETS"])
    held_special, _ = net_entries(held_sections["SPECIALNETS"])
    for name, entry in edited_special.items():
        if held_special.get(name, (None,))[0] != entry[0]:
            faults.append(f"special net {name} differs in the held route")

    # Touched nets: the same pins, new wiring; no other net routed
    edited_nets, order = net_entries(edited_sections["NETS"])
    held_nets, _ = net_entries(held_sections["NETS"])
    for name in touched:
        if name not in edited_nets:
            faults.append(f"touched net {name} is not in the edited DEF")
        elif name not in held_nets:
            faults.append(f"touched net {name} is not a net of the held route")
        elif held_nets[name][1] != edited_nets[name][1]:
            faults.append(f"touched net {name} has other pins in the held route")
        elif edited_nets[name][2]:
            faults.append(f"touched net {name} still has wiring in the edited DEF")
    for name, (_, _, wiring) in held_nets.items():
        if name not in touched_set and wiring:
            faults.append(f"net {name} is routed in the held route but not touched")

    if faults:
        for fault in faults[:50]:
            print(f"route_held: {fault}")
        sys.exit(f"route_held: {len(faults)} differences; no DEF written")

    # Splice
    routed = []
    with open(out_path, "w") as out:
        for name, lines in edited:
            if name != "NETS":
                out.writelines(lines)
                continue
            out.write(lines[0])
            for net in order:
                if net in touched_set and held_nets[net][2]:
                    out.write(held_nets[net][0])
                    routed.append(net)
                else:
                    out.write(edited_nets[net][0])
            out.write(lines[-1])

    bare = sorted(touched_set - set(routed))
    print(f"Nets: {len(order)}; touched: {len(touched)}; routed: {len(routed)}; "
          f"touched without wiring: {len(bare)} {' '.join(bare)}")


if __name__ == "__main__":
    main()
