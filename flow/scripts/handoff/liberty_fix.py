#!/usr/bin/env python3
"""Two repairs to the chip's Liberty model as write_timing_model writes it.

1. The cell's area line ends without a semicolon. It is written again as the
   die's area (the footprint on a board or in a package), with a semicolon.
2. A forwarded clock (a generated clock defined on an output port, map_clk)
   gets timing groups related to itself: a rising_edge and a falling_edge
   group whose related pin is the output.  A reader drops them ("timing group
   from output port"), so the board sees no delay from the master clock to the
   forwarded one.  They are replaced by one combinational, positive-unate
   group from the master clock's port: cell_rise and rise_transition from the
   rising_edge group, cell_fall and fall_transition from the falling_edge
   group.  These are the insertion of each edge from the master pad to the
   output pad over the model's load index; model_check.tcl compares the
   result with flat timing through the paths that the forwarded clock
   captures.

Usage: liberty_fix.py MODEL --area UM2 --forwarded PORT=MASTER [...]
The model is rewritten in place. Anything unexpected is an error.
"""

import argparse
import re
import sys


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces")


def groups(text, keyword):
    """(start, end) of each keyword(...) { ... } group at the top of text."""
    found = []
    for match in re.finditer(r"\b%s\s*\(" % re.escape(keyword), text):
        end = block_end(text, match.end())
        found.append((match.start(), end))
    return found


def table(group_text, name):
    """The text of one table group (cell_rise, rise_transition, ...)."""
    matches = [m for m in re.finditer(r"\b%s\s*\(" % name, group_text)]
    if len(matches) != 1:
        raise ValueError("expected one %s table, found %d" % (name, len(matches)))
    start = matches[0].start()
    return group_text[start:block_end(group_text, matches[0].end())]


def fix_forwarded(text, port, master):
    pins = [m for m in re.finditer(r'\bpin\s*\("%s"\)\s*\{' % re.escape(port), text)]
    if len(pins) != 1:
        raise ValueError("pin %s found %d times" % (port, len(pins)))
    pin_start = pins[0].start()
    pin_end = block_end(text, pins[0].start())
    pin = text[pin_start:pin_end]
    if not re.search(r"direction\s*:\s*output\s*;", pin):
        raise ValueError("pin %s is not an output" % port)
    timings = groups(pin, "timing")
    kinds = {}
    for start, end in timings:
        body = pin[start:end]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not related or not kind:
            raise ValueError("pin %s: timing group without related pin or type" % port)
        if related.group(1) != port:
            raise ValueError("pin %s: timing group related to %s, expected only %s"
                             % (port, related.group(1), port))
        if kind.group(1) in kinds:
            raise ValueError("pin %s: two %s groups" % (port, kind.group(1)))
        kinds[kind.group(1)] = body
    if sorted(kinds) != ["falling_edge", "rising_edge"]:
        raise ValueError("pin %s: groups %s, expected rising_edge and falling_edge"
                         % (port, sorted(kinds)))
    indent = re.search(r"\n(\s*)timing\s*\(", pin).group(1)
    inner = indent + "  "
    tables = [
        table(kinds["rising_edge"], "cell_rise"),
        table(kinds["rising_edge"], "rise_transition"),
        table(kinds["falling_edge"], "cell_fall"),
        table(kinds["falling_edge"], "fall_transition"),
    ]
    combined = (
        "timing() {\n"
        + inner + 'related_pin : "%s";\n' % master
        + inner + "timing_sense : positive_unate;\n"
        + inner + "timing_type : combinational;\n"
        + "".join(inner + t.strip() + "\n" for t in tables)
        + indent + "}"
    )
    first_start = timings[0][0]
    last_end = timings[-1][1]
    between = pin[timings[0][1]:timings[-1][0]]
    if between.strip():
        raise ValueError("pin %s: text between its timing groups" % port)
    new_pin = pin[:first_start] + combined + pin[last_end:]
    return text[:pin_start] + new_pin + text[pin_end:]


def fix_area(text, area):
    lines = re.findall(r"^(\s*)area\s*:\s*([0-9.]+)\s*;?\s*$", text, re.M)
    if len(lines) != 1:
        raise ValueError("expected one area line, found %d" % len(lines))
    return re.sub(r"^(\s*)area\s*:\s*[0-9.]+\s*;?\s*$",
                  lambda m: "%sarea : %.3f;" % (m.group(1), area), text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("model")
    parser.add_argument("--area", type=float, required=True, help="die area in um2")
    parser.add_argument("--forwarded", action="append", default=[],
                        help="PORT=MASTER for each clock generated on an output port")
    args = parser.parse_args()
    with open(args.model) as stream:
        text = stream.read()
    try:
        text = fix_area(text, args.area)
        for item in args.forwarded:
            port, _, master = item.partition("=")
            if not port or not master:
                raise ValueError("--forwarded %s: expected PORT=MASTER" % item)
            text = fix_forwarded(text, port, master)
    except ValueError as error:
        print("liberty_fix: %s: %s" % (args.model, error), file=sys.stderr)
        return 1
    with open(args.model, "w") as stream:
        stream.write(text)
    print("LIBERTY  %s: area %.3f um2; forwarded clocks %s"
          % (args.model, args.area, ", ".join(args.forwarded) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
