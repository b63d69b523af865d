import re


def statements(path, section):
    """The statements of one DEF section, each as a list of words, without the leading '-'."""
    current = []
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = re.match(rf"{section}\s+\d+\s*;", stripped) is not None
                continue
            if stripped.startswith(f"END {section}"):
                break
            for word in stripped.split():
                if word != ";":
                    current.append(word)
                    continue
                if current and current[0] == "-":
                    yield current[1:]
                current = []


def header(path):
    units = 1000
    die = None
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                rows.append((words[2], int(words[3]), int(words[4]), words[5],
                             int(words[7]), int(words[9]), int(words[11])))
            elif words[0] == "COMPONENTS":
                break
    return units, die, rows


def components(path):
    found = {}
    for statement in statements(path, "COMPONENTS"):
        name, master = statement[0], statement[1]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                status = word
                x, y = int(statement[index + 2]), int(statement[index + 3])
                orient = statement[index + 5]
        found[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    return found


def pins(path):
    found = {}
    for statement in statements(path, "PINS"):
        pin = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "use": "SIGNAL"}
        for index, word in enumerate(statement):
            following = statement[index + 1] if index + 1 < len(statement) else None
            if word == "NET":
                pin["net"] = following
            elif word == "DIRECTION":
                pin["direction"] = following
            elif word == "USE":
                pin["use"] = following
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = following
            elif word in ("PLACED", "FIXED") and pin["x"] is None:
                pin["x"], pin["y"] = int(statement[index + 2]), int(statement[index + 3])
        found[statement[0]] = pin
    return found


def nets(path, section="NETS"):
    """Net name to its connections, each (component or PIN, pin name), and the layers of its wires."""
    found = {}
    for statement in statements(path, section):
        name = statement[0]
        connections = []
        layers = set()
        index = 1
        while index < len(statement):
            word = statement[index]
            if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
                connections.append((statement[index + 1], statement[index + 2]))
                index += 4
                continue
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(statement):
                layers.add(statement[index + 1])
            index += 1
        found[name] = {"connections": connections, "layers": layers}
    return found
