#!/usr/bin/env python3
"""A1 splice: puts the touched nets' wiring from the scratch route (eco/a1_route.py) into the edited DEF.

Every other line of the edited DEF is kept as it is: components, pins, special nets and the untouched nets' wires.
The scratch session wrote the held nets as special nets, so only its NETS entries of touched nets, and of the held
nets that its release rounds routed again, are read; any via that it defined and the edited DEF lacks is added to
the VIAS section.

usage: a1_splice.py EDIT_DEF ROUTED_DEF TOUCHED RELEASED OUT_DEF
"""
import re
import sys


def sections(lines):
    """Start and end line of each top-level section (VIAS, NETS, ...), end being the END line."""
    found = {}
    name = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] in ("VIAS", "NETS", "SPECIALNETS", "COMPONENTS", "PINS") and len(words) >= 2:
            name = words[0]
            start = number
        elif name is not None and words[:2] == ["END", name]:
            found[name] = (start, number)
            name = None
    return found


def entries(lines, span):
    """Entries of a section ('- NAME ... ;'), by name, each a list of lines."""
    start, end = span
    result = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        stripped = line.lstrip()
        if stripped.startswith("- "):
            current = stripped.split()[1]
            result[current] = []
            order.append(current)
        if current is None:
            raise SystemExit(f"a1_splice: line outside an entry: {line.rstrip()}")
        result[current].append(line)
        if stripped.rstrip().endswith(";"):
            current = None
    return result, order


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    edit_path, routed_path, touched_path, released_path, out_path = sys.argv[1:]
    with open(edit_path) as channel:
        edit = channel.readlines()
    with open(routed_path) as channel:
        routed = channel.readlines()
    with open(touched_path) as channel:
        touched = [line.strip() for line in channel if line.strip()]
    with open(released_path) as channel:
        released = [line.strip() for line in channel if line.strip()]

    edit_sections = sections(edit)
    routed_sections = sections(routed)
    for needed in ("NETS",):
        for label, found in (("edited", edit_sections), ("routed", routed_sections)):
            if needed not in found:
                raise SystemExit(f"a1_splice: no {needed} section in the {label} DEF")
    edit_nets, edit_order = entries(edit, edit_sections["NETS"])
    routed_nets, _ = entries(routed, routed_sections["NETS"])

    errors = []
    for name in touched + released:
        if name not in edit_nets:
            errors.append(f"touched net {name} not in the edited DEF")
        elif name not in routed_nets:
            errors.append(f"touched net {name} not among the routed DEF's nets")
        elif name in touched and any("ROUTED" in line for line in edit_nets[name]):
            errors.append(f"touched net {name} has wiring in the edited DEF")
        elif name not in touched and not any("ROUTED" in line for line in routed_nets[name]):
            errors.append(f"released net {name} has no wiring in the routed DEF")
        else:
            # Same connections in both: the scratch session routes, it does not connect.
            edit_pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", "".join(edit_nets[name]).split("+")[0]))
            routed_text = "".join(routed_nets[name])
            head = routed_text.split("+")[0]
            routed_pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if edit_pins != routed_pins:
                errors.append(f"touched net {name} connects other pins in the routed DEF")
    if errors:
        for message in errors[:20]:
            print(f"ERROR a1_splice: {message}")
        raise SystemExit(f"a1_splice: {len(errors)} errors")

    # Vias that the scratch session defined (the detailed router may generate some) and the edited DEF lacks.
    new_vias = []
    if "VIAS" in routed_sections:
        routed_vias, routed_via_order = entries(routed, routed_sections["VIAS"])
        edit_vias = entries(edit, edit_sections["VIAS"])[0] if "VIAS" in edit_sections else {}
        for name in routed_via_order:
            if name in edit_vias:
                if edit_vias[name] != routed_vias[name]:
                    raise SystemExit(f"a1_splice: via {name} differs between the two DEFs")
            else:
                new_vias.append(name)

    touched_set = set(touched) | set(released)
    out = []
    start, end = edit_sections["NETS"]
    for number, line in enumerate(edit):
        if start < number < end:
            continue
        if number == end:
            for name in edit_order:
                out.extend(routed_nets[name] if name in touched_set else edit_nets[name])
        if new_vias and "VIAS" in edit_sections and number == edit_sections["VIAS"][1]:
            for name in new_vias:
                out.extend(routed_vias[name])
        out.append(line)
    if new_vias:
        if "VIAS" not in edit_sections:
            raise SystemExit(f"a1_splice: {len(new_vias)} new vias and no VIAS section in the edited DEF")
        for number, line in enumerate(out):
            words = line.split()
            if len(words) == 3 and words[0] == "VIAS" and words[2] == ";":
                out[number] = f"VIAS {int(words[1]) + len(new_vias)} ;\n"
                break
    with open(out_path, "w") as channel:
        channel.writelines(out)
    print(f"a1_splice: {len(touched)} touched and {len(released)} released nets spliced, {len(new_vias)} vias added, "
          f"{out_path}")


if __name__ == "__main__":
    main()
