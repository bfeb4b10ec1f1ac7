#!/usr/bin/env python3
"""Split routed DEF wires at points with an explicit extension.

OpenROAD's database draws every wire segment as a rectangle of its own,
each end extended by half the width unless the point gives an extension.
KLayout's DEF reader draws a run of points on one layer as one path and
uses only the extensions of its two ends. Where a run ends in a short stub
with no extension (the router's pin access at some scan flops), the
database's segment before the stub keeps its extension and the path does
not: on route-11b, 20 pieces of M2 of 6 nm were in the database and not in
the GDS.

This script rewrites the NETS section so that each segment that ends or
starts at a point with an explicit extension stands in a statement of its
own, which KLayout then draws as the database does. Everything else is
copied unchanged. A token that the script does not know stops it with an
error, so that the GDS is never streamed from a half-read DEF.

Usage: def_segments.py IN.def OUT.def
"""

import re
import sys

VIA = re.compile(r"^VIA(\d)(\d)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def via_layers(name):
    match = VIA.match(name)
    if not match:
        raise DefError("unknown via %s" % name)
    return "M" + match.group(1), "M" + match.group(2)


def parse_statement(tokens):
    """Elements of one routing statement: ('pt', x, y, ext, layer),
    ('via', name, orient, layer_before), ('rect', text), ('virtual', x, y).
    tokens start with the layer name."""
    layer = tokens[0]
    head = [layer]
    i = 1
    while i < len(tokens) and tokens[i] != "(" and not VIA.match(tokens[i]):
        if tokens[i] in ("TAPER",):
            head.append(tokens[i])
            i += 1
        elif tokens[i] in ("TAPERRULE", "STYLE", "MASK"):
            head.extend(tokens[i:i + 2])
            i += 2
        else:
            raise DefError("unknown token %s after layer %s" % (tokens[i], layer))
    elements = []
    x = y = None
    while i < len(tokens):
        tok = tokens[i]
        if tok == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                raise DefError("bad point %s" % " ".join(values))
            nx = x if values[0] == "*" else int(values[0])
            ny = y if values[1] == "*" else int(values[1])
            if nx is None or ny is None:
                raise DefError("point with * before any point")
            ext = int(values[2]) if len(values) == 3 else None
            x, y = nx, ny
            elements.append(("pt", x, y, ext, layer))
            i = close + 1
        elif VIA.match(tok):
            lower, upper = via_layers(tok)
            orient = None
            if i + 1 < len(tokens) and tokens[i + 1] in ORIENTS:
                orient = tokens[i + 1]
                i += 1
            elements.append(("via", tok, orient, layer))
            if layer == lower:
                layer = upper
            elif layer == upper:
                layer = lower
            else:
                raise DefError("via %s on layer %s" % (tok, layer))
            i += 1
        elif tok == "RECT":
            if tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise DefError("bad RECT")
            elements.append(("rect", " ".join(tokens[i:i + 7])))
            i += 7
        elif tok == "VIRTUAL":
            if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                raise DefError("bad VIRTUAL")
            x, y = int(tokens[i + 2]), int(tokens[i + 3])
            elements.append(("virtual", x, y))
            i += 5
        else:
            raise DefError("unknown token %s" % tok)
    return head, elements


def point_text(element, with_ext=True):
    _, x, y, ext, _ = element
    if ext is not None and with_ext:
        return "( %d %d %d )" % (x, y, ext)
    return "( %d %d )" % (x, y)


def element_text(element):
    kind = element[0]
    if kind == "pt":
        return point_text(element)
    if kind == "via":
        return element[1] + (" " + element[2] if element[2] else "")
    if kind == "rect":
        return element[1]
    return "VIRTUAL ( %d %d )" % (element[1], element[2])


def split_statement(head, elements):
    """Lists of text pieces, one for each statement written. Points carry
    absolute coordinates in every statement that starts anew."""
    attributes = head[1:]
    statements = []
    current = [" ".join(head)]
    split = 0
    for index, element in enumerate(elements):
        previous = elements[index - 1] if index else None
        if (element[0] == "pt" and element[3] is not None
                and previous is not None and previous[0] == "pt"):
            # The segment into this point stands alone
            layer = element[4]
            statements.append(current)
            statements.append([" ".join([layer] + attributes),
                               point_text(previous), point_text(element)])
            current = [" ".join([layer] + attributes), point_text(element)]
            split += 1
            continue
        if (index and previous[0] == "pt" and previous[3] is not None
                and element[0] == "pt" and len(current) > 2):
            # The segment out of an extended point stands alone as well
            layer = element[4]
            statements.append(current)
            current = [" ".join([layer] + attributes), point_text(previous)]
        current.append(element_text(element))
    statements.append(current)
    # A statement of one point and nothing else draws nothing
    return [s for s in statements if len(s) > 2 or (len(s) == 2 and not s[1].startswith("("))], split


def tokenize(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def rewrite_net(lines):
    """Rewrites one net's lines (from '- name' to the line ending in ';')."""
    text = " ".join(line.strip() for line in lines)
    if not text.endswith(";"):
        raise DefError("net without ';': %s" % text[:80])
    body = text[:-1]
    # Split off the routing part: '+ ROUTED' (or FIXED, COVER, NOSHIELD)
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) ", body)
    if not match:
        return lines, 0
    before = body[:match.start()]
    routing = body[match.start():]
    # Other net attributes after the routing ('+ USE' and the like) are
    # not expected: OpenROAD writes them before it
    parts = re.split(r"\s+NEW\s+", routing)
    first = parts[0]
    start = re.match(r"\+ (ROUTED|FIXED|COVER|NOSHIELD) (.*)$", first)
    if "+ " in start.group(2):
        raise DefError("net attribute after its routing: %s" % body[:80])
    keyword = start.group(1)
    out_statements = []
    count = 0
    for index, part in enumerate([start.group(2)] + parts[1:]):
        head, elements = parse_statement(tokenize(part))
        statements, split = split_statement(head, elements)
        count += split
        out_statements.extend(statements)
    if count == 0:
        return lines, 0
    indent = lines[0][:len(lines[0]) - len(lines[0].lstrip())]
    out = [indent + before.strip() + "\n"]
    for index, statement in enumerate(out_statements):
        lead = "      + %s " % keyword if index == 0 else "      NEW "
        out.append(lead + " ".join(statement) + "\n")
    out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out, count


def main(argv):
    if len(argv) != 3:
        sys.stderr.write(__doc__)
        return 2
    source, target = argv[1], argv[2]
    total = 0
    nets = 0
    in_nets = False
    seen_nets = False
    pending = []
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            if not in_nets:
                out.write(line)
                if re.match(r"^NETS \d+ ;", line):
                    in_nets = True
                    seen_nets = True
                continue
            if line.startswith("END NETS"):
                if pending:
                    raise DefError("unterminated net before END NETS")
                in_nets = False
                out.write(line)
                continue
            if not pending and not line.lstrip().startswith("- "):
                raise DefError("unexpected line in NETS: %s" % line.strip())
            pending.append(line)
            if line.rstrip().endswith(";"):
                lines, count = rewrite_net(pending)
                out.writelines(lines)
                total += count
                nets += 1 if count else 0
                pending = []
    if not seen_nets or in_nets:
        raise DefError("no complete NETS section in %s" % source)
    print("def_segments: %d segments at extended points written apart, in %d nets" % (total, nets))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except DefError as error:
        sys.stderr.write("def_segments: %s\n" % error)
        sys.exit(1)
