import re
import sys

# Cells of the reference that hold state, as gatesyn ref writes them
STATE_CELL = re.compile(r"\\?\$(?:a?dff\w*|sdff\w*|dffe\w*|adffe\w*|aldff\w*|dlatch\w*)\s*#\s*\((?:[^()]|\([^()]*\))*\)\s*"
                        r"(\S+)\s*\((.*?)\);", re.S)


def fail(message):
    sys.exit(f"release_differences: {message}")


def register_names(reference):
    """Cell name of each register of the reference to the name of the signal that it drives."""
    names = {}
    with open(reference) as handle:
        text = handle.read()
    for match in STATE_CELL.finditer(text):
        output = re.search(r"\.Q\s*\(\s*\\?([^\s()]+)\s*\)", match.group(2))
        if output:
            names[match.group(1).lstrip("\\")] = output.group(1)
    return names


def readable(name, names):
    """A point or register as the RTL names it: the reference's cell names resolved, the netlist's suffixes cut."""
    name, _, pin = name.partition(":")
    name = re.sub(r"\$_\w+$", "", name.lstrip("\\"))
    cell = re.fullmatch(r"(_\d+_)(\[\d+\])?", name)
    if cell and cell.group(1) in names:
        name = names[cell.group(1)] + (cell.group(2) or "")
    return name, pin


def matches(name, pattern):
    """A pattern's * stands for any text and {a,b} for either word; brackets are the name's own."""
    expression = ""
    for part in re.split(r"(\*|\{[^{}]*\})", pattern):
        if part == "*":
            expression += ".*"
        elif part.startswith("{") and part.endswith("}"):
            expression += "(?:" + "|".join(map(re.escape, part[1:-1].split(","))) + ")"
        else:
            expression += re.escape(part)
    return re.fullmatch(expression, name) is not None


def read_list(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            pattern, _, reason = line.partition(" ")
            if not reason.strip():
                fail(f"{path}:{number}: {pattern} has no reason")
            entries.append((pattern, reason.strip()))
    return entries
