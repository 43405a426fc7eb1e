import argparse
import re
import sys

# The router ends some wires with a short segment whose end point carries an
# extension of its own, such as ( 118560 * ) ( 118557 * 0 ). OpenROAD keeps each
# segment as a shape with its own extensions, but a DEF reader draws the whole
# path with the extension at its ends only, and loses the default extension of
# the segment before. Each such end segment is written as a path of its own, so
# that the GDS draws what the database holds.

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def via_layers(lef_files, def_lines):
    """The two metal layers of every via, by name."""
    layers = {}
    for lef_file in lef_files:
        name = None
        with open(lef_file) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    layers[name] = []
                elif name and len(words) >= 2 and words[0] == "LAYER" and words[1].startswith("M"):
                    layers[name].append(words[1].rstrip(";"))
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    inside = False
    for line in def_lines:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            metals = [word for word in words if re.fullmatch(r"M\d+", word)]
            layers[words[1]] = list(dict.fromkeys(metals))
    return {name: metals for name, metals in layers.items() if len(metals) == 2}


def tokens(text):
    """Points, via names and keywords of a routing statement, in order."""
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
        elif text[position] == "(":
            end = text.index(")", position)
            yield text[position:end + 1]
            position = end + 1
        else:
            end = position
            while end < len(text) and not text[end].isspace() and text[end] != "(":
                end += 1
            yield text[position:end]
            position = end


def split_paths(route, vias):
    """One net's routing, from '+ ROUTED' up to its ';', with end segments split off."""
    output = []
    layer = None
    x = y = None
    previous_point = False
    count = 0
    stream = list(tokens(route))
    index = 0
    while index < len(stream):
        token = stream[index]
        index += 1
        if token in ("+", "ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            output.append(token)
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = stream[index]
                output.append(layer)
                index += 1
                previous_point = False
        elif token in ("TAPER",):
            output.append(token)
        elif token == "TAPERRULE" or token == "STYLE" or token == "MASK":
            output.extend([token, stream[index]])
            index += 1
        elif token == "RECT":
            output.extend([token, stream[index]])
            index += 1
            previous_point = False
        elif token == "VIRTUAL":
            match = POINT.fullmatch(stream[index])
            x = match.group(1) if match.group(1) != "*" else x
            y = match.group(2) if match.group(2) != "*" else y
            output.extend([token, stream[index]])
            index += 1
            previous_point = False
        elif token.startswith("("):
            match = POINT.fullmatch(token)
            if not match:
                raise ValueError(f"unreadable point {token}")
            new_x = x if match.group(1) == "*" else match.group(1)
            new_y = y if match.group(2) == "*" else match.group(2)
            if match.group(3) is not None and previous_point:
                output.extend(["NEW", layer, f"( {x} {y} )", f"( {new_x} {new_y} {match.group(3)} )"])
                count += 1
            else:
                output.append(token)
            x, y = new_x, new_y
            previous_point = True
        elif token == ";":
            output.append(token)
        elif token in vias:
            metals = vias[token]
            if layer not in metals:
                raise ValueError(f"via {token} does not touch layer {layer}")
            layer = metals[1] if layer == metals[0] else metals[0]
            output.append(token)
            previous_point = False
        else:
            raise ValueError(f"unknown word {token!r} in routing")
    return " ".join(output), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input_def")
    parser.add_argument("output_def")
    parser.add_argument("lef_files", nargs="+")
    arguments = parser.parse_args()

    with open(arguments.input_def) as handle:
        lines = handle.readlines()
    vias = via_layers(arguments.lef_files, lines)

    output = []
    in_nets = False
    route = None
    total = 0
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets and route is None and line.lstrip().startswith("+ ROUTED"):
            route = line
        elif route is not None:
            route += line
        else:
            output.append(line)
            continue
        if route.rstrip().endswith(";"):
            text, count = split_paths(route, vias)
            total += count
            output.append("      " + text + "\n")
            route = None
    if route is not None:
        sys.exit("DEF PATHS: a routing statement has no end")

    with open(arguments.output_def, "w") as handle:
        handle.writelines(output)
    print(f"DEF PATHS: {total} end segments written as paths of their own")


if __name__ == "__main__":
    main()
