# Wire length of a routed DEF net by layer

import collections
import re


# Add up the segments of a net's ROUTED and NEW wires, in DEF units, by layer
def route_lengths(text):
    lengths = collections.Counter()
    for layer, body in re.findall(r"(?:ROUTED|NEW) (\w+)((?: \( [^)]*\))+)", text):
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body)
        x0 = y0 = None
        for x, y in points:
            x1 = x0 if x == "*" else float(x)
            y1 = y0 if y == "*" else float(y)
            if x0 is not None:
                lengths[layer] += abs(x1 - x0) + abs(y1 - y0)
            x0, y0 = x1, y1
    return lengths
