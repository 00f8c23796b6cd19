import re

# OpenDB extends each segment of a routed wire past its own ends, while KLayout draws a DEF path as one polyline
# with extensions at its two ends only. Where a path ends on a point with an explicit extension just past a
# collinear point, the earlier segment's own extension is then lost from the GDS (a few nm of metal). Such a
# path is split at the point before, so that KLayout draws the last segment on its own.

VIA_NAME = re.compile(r"^VIA(\d)(\d)")
KEYWORDS = {"+", ";", "NEW", "ROUTED", "FIXED", "COVER", "NOSHIELD"}


def other_layer(via, layer):
    match = VIA_NAME.match(via)
    if not match:
        raise ValueError(f"via {via} names no layer pair")
    lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
    if layer == lower:
        return upper
    if layer == upper:
        return lower
    raise ValueError(f"via {via} does not reach {layer}")


def split_routes(tokens):
    """Returns the tokens of a NETS section with the split paths, and the number of splits."""
    output = []
    splits = 0
    index = 0
    layer = None
    taper = []
    last = None
    after_point = False
    segment_at_last = False
    after_via = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and index + 1 < len(tokens):
            output.append(token)
            layer = tokens[index + 1]
            output.append(layer)
            index += 2
            taper = []
            while index < len(tokens) and tokens[index] != "(" and tokens[index] not in KEYWORDS:
                if tokens[index] == "TAPER":
                    taper = ["TAPER"]
                elif tokens[index] == "TAPERRULE":
                    taper = ["TAPERRULE", tokens[index + 1]]
                output.append(tokens[index])
                index += 1
            last = None
            after_point = False
            after_via = False
            continue
        if token in KEYWORDS:
            layer = None
            after_point = False
            output.append(token)
            index += 1
            continue
        if layer is None:
            output.append(token)
            index += 1
            continue
        if token == "RECT":
            end = tokens.index(")", index)
            output.extend(tokens[index:end + 1])
            index = end + 1
            after_point = False
            continue
        if token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            last = (values[0] if values[0] != "*" else last[0], values[1] if values[1] != "*" else last[1])
            output.extend(tokens[index:end + 1])
            index = end + 1
            after_point = False
            continue
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ValueError(f"unexpected routing point {' '.join(tokens[index:end + 1])}")
            point = (values[0] if values[0] != "*" else last[0], values[1] if values[1] != "*" else last[1])
            if len(values) == 3 and after_point and segment_at_last:
                output.extend(["NEW", layer, *taper, "(", last[0], last[1], ")"])
                splits += 1
            output.extend(tokens[index:end + 1])
            segment_at_last = after_point or after_via
            last = point
            after_point = True
            after_via = False
            index = end + 1
            continue
        if token == "MASK":
            output.extend(tokens[index:index + 2])
            index += 2
            continue
        layer = other_layer(token, layer)
        output.append(token)
        after_point = False
        after_via = True
        index += 1
    return output, splits


def rewrite(text):
    """Returns the DEF text with the split paths in its NETS section, and the number of splits."""
    start = re.search(r"^NETS \d+ ;", text, re.MULTILINE)
    end = re.search(r"^END NETS", text, re.MULTILINE)
    if not start or not end:
        raise ValueError("the DEF has no NETS section")
    section = text[start.end():end.start()]
    tokens, splits = split_routes(section.split())
    lines = []
    line = []
    for token in tokens:
        line.append(token)
        if token == ";" or (token == ")" and len(line) > 24):
            lines.append(" ".join(line))
            line = []
    if line:
        lines.append(" ".join(line))
    return text[:start.end()] + "\n" + "\n".join(lines) + "\n" + text[end.start():], splits
