#!/usr/bin/env python3
import argparse
import os
import sys

WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")


class Def:
    """Lines of a DEF file, with the entries of the sections that the splice reads."""

    def __init__(self, path):
        self.path = path
        # Latin-1 and kept line ends, so that untouched lines are written back byte for byte
        with open(path, encoding="latin-1", newline="") as handle:
            self.lines = handle.read().splitlines(keepends=True)
        self.units = None
        self.sections = {}
        index = 0
        while index < len(self.lines):
            words = self.lines[index].split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = words[3]
            if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                name = words[0]
                if name in self.sections:
                    raise ValueError(f"{path}: section {name} twice")
                index = self.read_section(name, index + 1)
            index += 1

    def read_section(self, name, index):
        entries = {}
        order = []
        start = None
        while True:
            if index >= len(self.lines):
                raise ValueError(f"{self.path}: no END {name}")
            text = self.lines[index].strip()
            if text.startswith("- ") or text == f"END {name}":
                if start is not None:
                    entry = self.lines[start].split()[1]
                    if entry in entries:
                        raise ValueError(f"{self.path}: {name} entry {entry} twice")
                    entries[entry] = (start, index)
                    order.append(entry)
                start = index
            if text == f"END {name}":
                break
            if start is None and text:
                raise ValueError(f"{self.path}: line {index + 1} of {name} is not read: {text[:60]}")
            index += 1
        self.sections[name] = entries
        return index

    def entry(self, section, name):
        start, end = self.sections[section][name]
        return self.lines[start:end]


def split_wiring(lines, strict=True):
    """Header lines of an entry and its wiring lines; the header's closing semicolon is dropped."""
    header = list(lines)
    wiring = []
    for index, line in enumerate(lines):
        if line.lstrip().startswith(WIRING):
            header = list(lines[:index])
            wiring = list(lines[index:])
            break
    # Regular wiring has no attribute after it, so whatever the splice takes is wiring alone
    for line in wiring if strict else []:
        words = line.split()
        for position, word in enumerate(words):
            if word == "+" and (position > 0 or " ".join(words[:2]) not in WIRING):
                raise ValueError(f"attribute after wiring: {line.strip()[:80]}")
    if not wiring:
        last = header[-1]
        body = last.rstrip("\r\n")
        if not body.endswith(";"):
            raise ValueError(f"entry does not end with a semicolon: {body.strip()[:80]}")
        header[-1] = body[:-1].rstrip() + last[len(body):]
    return header, wiring


def describe(lines):
    """Connections and attributes of a net entry, without its wiring."""
    header, _ = split_wiring(lines, strict=False)
    words = " ".join(line.strip() for line in header).split()
    connections = set()
    attributes = []
    index = 2
    while index < len(words):
        if words[index] == "(":
            close = words.index(")", index)
            connections.add(tuple(words[index + 1:close]))
            index = close + 1
        elif words[index] == "+":
            attribute = [words[index + 1]]
            index += 2
            while index < len(words) and words[index] not in ("+", "("):
                attribute.append(words[index])
                index += 1
            attributes.append(tuple(attribute))
        elif words[index] == ";":
            index += 1
        else:
            raise ValueError(f"word {words[index]} of net {words[1]} is not read")
    return connections, sorted(attributes)


def net_record(design, name):
    """Connections of a net in both net sections, its attributes in each, and whether NETS gives it wiring."""
    connections = set()
    attributes = None
    special_attributes = None
    wired = False
    for section in ("NETS", "SPECIALNETS"):
        if name in design.sections[section]:
            lines = design.entry(section, name)
            found, attribute_list = describe(lines)
            connections |= found
            if section == "NETS":
                attributes = attribute_list
                wired = bool(split_wiring(lines, strict=False)[1])
            else:
                special_attributes = attribute_list
    return connections, attributes, special_attributes, wired


def normalized(lines):
    return " ".join(" ".join(line.split()) for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF whose listed nets have no wiring")
    parser.add_argument("--scratch", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="listed nets, one DEF name a line")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.nets) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    listed_set = set(listed)
    if not listed:
        sys.exit(f"eco splice: no nets in {options.nets}")
    if len(set(listed)) != len(listed):
        sys.exit(f"eco splice: a net is listed twice in {options.nets}")
    patched = Def(options.patched)
    scratch = Def(options.scratch)
    faults = []

    # UNITS AND SECTIONS
    if patched.units != scratch.units:
        faults.append(f"units {patched.units} against {scratch.units}")
    for section in ("COMPONENTS", "PINS", "NETS"):
        for design in (patched, scratch):
            if section not in design.sections:
                faults.append(f"{design.path} has no {section}")
    if faults:
        sys.exit("eco splice: " + "; ".join(faults))
    for design in (patched, scratch):
        design.sections.setdefault("SPECIALNETS", {})
        design.sections.setdefault("VIAS", {})

    # COMPONENTS AND PINS
    for section in ("COMPONENTS", "PINS"):
        before = patched.sections[section]
        after = scratch.sections[section]
        for name in sorted(set(before) ^ set(after)):
            faults.append(f"{section} {name} only in {options.patched if name in before else options.scratch}")
        for name in before:
            if name in after and normalized(patched.entry(section, name)) != normalized(scratch.entry(section, name)):
                faults.append(f"{section} {name} differs")

    # NETS
    # The routing session writes every held net under SPECIALNETS, with its connections under NETS or, for the
    # ports, under both, so each net is compared by the union of its connections in the two sections.
    names = set(patched.sections["NETS"]) | set(patched.sections["SPECIALNETS"])
    scratch_names = set(scratch.sections["NETS"]) | set(scratch.sections["SPECIALNETS"])
    for name in sorted(names ^ scratch_names):
        faults.append(f"net {name} only in {options.patched if name in names else options.scratch}")
    for name in listed:
        if name not in patched.sections["NETS"]:
            faults.append(f"listed net {name} is not under NETS in {options.patched}")
        if name not in scratch.sections["NETS"]:
            faults.append(f"listed net {name} is not under NETS in {options.scratch}")
        elif name in scratch.sections["SPECIALNETS"]:
            faults.append(f"listed net {name} is special in {options.scratch}")
    for name in sorted(names & scratch_names):
        try:
            connections, attributes, special_attributes, _ = net_record(patched, name)
            routed_connections, routed_attributes, routed_special, wired = net_record(scratch, name)
        except ValueError as error:
            faults.append(f"net {name}: {error}")
            continue
        if connections != routed_connections:
            missing = " ".join("/".join(pin) for pin in sorted(connections - routed_connections)[:3])
            added = " ".join("/".join(pin) for pin in sorted(routed_connections - connections)[:3])
            faults.append(f"net {name} connections differ, missing: {missing or 'none'}, added: {added or 'none'}")
        if routed_attributes is None:
            routed_attributes = routed_special
        if attributes is not None and attributes != routed_attributes:
            faults.append(f"net {name} attributes {attributes} against {routed_attributes}")
        if attributes is None and special_attributes != routed_special:
            faults.append(f"special net {name} attributes {special_attributes} against {routed_special}")
        # A tie whose loads all moved keeps one pin and needs no wire
        if name in listed_set and not wired and len(connections) > 1:
            faults.append(f"listed net {name} has no wiring in {options.scratch}")

    # VIAS
    # Wiring may name only the technology's vias or the patched DEF's own, since the splice adds no via
    new_vias = {name for name in scratch.sections["VIAS"]
                if name not in patched.sections["VIAS"]
                or normalized(scratch.entry("VIAS", name)) != normalized(patched.entry("VIAS", name))}
    splices = {}
    for name in listed:
        if name not in patched.sections["NETS"] or name not in scratch.sections["NETS"]:
            continue
        try:
            header, _ = split_wiring(patched.entry("NETS", name))
            _, wiring = split_wiring(scratch.entry("NETS", name))
        except ValueError as error:
            faults.append(f"net {name}: {error}")
            continue
        if not wiring:
            continue
        used = new_vias.intersection(word for line in wiring for word in line.split())
        if used:
            faults.append(f"listed net {name} uses vias that {options.patched} lacks: {' '.join(sorted(used))}")
        splices[patched.sections["NETS"][name]] = header + wiring

    if faults:
        for fault in faults[:50]:
            print(f"eco splice: {fault}", file=sys.stderr)
        sys.exit(f"eco splice: {len(faults)} faults, nothing written")

    # SPLICE
    output = []
    index = 0
    for (start, end), lines in sorted(splices.items()):
        output.extend(patched.lines[index:start])
        output.extend(lines)
        index = end
    output.extend(patched.lines[index:])
    temporary = options.out + ".partial"
    with open(temporary, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(output)
    os.replace(temporary, options.out)
    print(f"eco splice: {options.out}, wiring of {len(splices)} nets from {options.scratch}, "
          f"{len(names) - len(splices)} nets as in {options.patched}")


if __name__ == "__main__":
    main()
