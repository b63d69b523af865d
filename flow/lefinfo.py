import re


def read_macros(paths):
    """Size, class and pins (direction, use, layers and rectangles) of every MACRO in the LEF files."""
    macros = {}
    for path in paths:
        macro = pin = None
        in_port = False
        layer = None
        with open(path) as handle:
            for raw in handle:
                words = raw.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = {"name": words[1], "size": (0.0, 0.0), "class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
                    macro = pin = None
                elif pin is None and key == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and key == "CLASS":
                    macro["class"] = words[1]
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                elif pin is not None and key == "END" and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and key == "END" and in_port:
                    in_port = False
                elif in_port and key == "LAYER":
                    layer = words[1]
                elif in_port and key == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    pin["rects"].append((layer, *numbers))
    return macros


def read_macro_sizes(paths):
    return {name: macro["size"] for name, macro in read_macros(paths).items()}


def pin_edges(macro):
    """Edges of the macro (in R0) that hold its signal pins: any of S, N, W, E."""
    width, height = macro["size"]
    edges = set()
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            if y1 <= 1e-3:
                edges.add("S")
            if y2 >= height - 1e-3:
                edges.add("N")
            if x1 <= 1e-3:
                edges.add("W")
            if x2 >= width - 1e-3:
                edges.add("E")
    return edges


def read_tech_layers(path):
    """Routing layers of a technology LEF, bottom up."""
    layers = []
    name = None
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ; ").split()
            if len(words) == 2 and words[0] == "LAYER" and name is None:
                name = words[1]
            elif name and words[:2] == ["TYPE", "ROUTING"]:
                layers.append(name)
            elif name and words[:2] == ["END", name]:
                name = None
    return layers
