#!/usr/bin/env python3
import re
import sys


# A segment counts at the rule's width unless the router tapered it to the default rule (TAPER),
# as it may near pins.
def segments(route_text):
    for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", route_text):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        tapered = "TAPER" in tokens or "TAPERRULE" in tokens
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "RECT":
                break
            if tokens[index] == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) >= 2:
                    previous = points[-1] if points else (0, 0)
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = close + 1
                continue
            index += 1
        length = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        yield layer, tapered, length


def main(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets_section:
        sys.exit("no NETS section in %s" % path)
    ruled = 0
    unrouted = []
    full = 0
    tapered = 0
    for net in re.split(r"^\s*-\s+", nets_section.group(1), flags=re.M)[1:]:
        if "NONDEFAULTRULE" not in net:
            continue
        ruled += 1
        name = net.split()[0]
        routing = re.search(r"\+\s*(ROUTED|FIXED)\b.*?(?=\+\s*(?:NONDEFAULTRULE|USE|SOURCE|WEIGHT|SHIELDNET)|;\s*$)", net, re.S)
        if not routing:
            unrouted.append(name)
            continue
        for layer, taper, length in segments(routing.group(0)):
            if taper:
                tapered += length
            else:
                full += length
    print("clock_rule_nets %d" % ruled)
    print("clock_rule_wire_um %.0f" % (full / units))
    print("clock_rule_taper_um %.0f" % (tapered / units))
    print("clock_rule_unrouted %d" % len(unrouted))
    for name in unrouted:
        print("clock_rule_unrouted_net %s" % name)


if __name__ == "__main__":
    main(sys.argv[1])
