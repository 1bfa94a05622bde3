#!/usr/bin/env python3
"""Merges a block's views of two modes into one Liberty view whose arcs are selected by one enable pin."""
import argparse
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"error: unbalanced braces after offset {start}")


def groups(text, kind, start=0, end=None):
    """(name, start, end) of every group of one kind between start and end."""
    end = len(text) if end is None else end
    found = []
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return found
        stop = group_end(text, match.start())
        if match[1] == kind:
            found.append((match[2], match.start(), stop))
            position = stop
        elif match[1] in ("library", "cell", "bus"):
            position = match.end()
        else:
            position = stop


def read(path):
    with open(path) as handle:
        text = handle.read()
    cells = groups(text, "cell")
    if len(cells) != 1:
        sys.exit(f"error: {path}: expected one cell, found {len(cells)}")
    templates = {name: re.sub(r"\s+", " ", text[text.index("{", begin):stop])
                 for name, begin, stop in groups(text, "lu_table_template")}
    return text, cells[0], templates


def arcs(text, cell, path):
    """{pin: (pin start, pin end, [(related pin, timing start, timing end)])}"""
    found = {}
    for pin, begin, stop in groups(text, "pin", text.index("{", cell[1]) + 1, cell[2] - 1):
        timings = []
        for _, timing_begin, timing_end in groups(text, "timing", text.index("{", begin) + 1, stop - 1):
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', text[timing_begin:timing_end])
            if re.search(r"\bwhen\s*:", text[timing_begin:timing_end]):
                sys.exit(f"error: {path}: pin {pin} already has a conditional arc")
            timings.append((related[1] if related else "", timing_begin, timing_end))
        found[pin] = (begin, stop, timings)
    return found


def renamed(block, names):
    return re.sub(r"\((template_\w+)\)", lambda match: f"({names.get(match[1], match[1])})", block)


def conditioned(block, condition):
    head = block.index("{") + 1
    return f'{block[:head]}\n        when : "{condition}";{block[head:]}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="view of the mode in which the pin is low")
    parser.add_argument("second", help="view of the mode in which the pin is high")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--library", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    first, first_cell, first_templates = read(options.first)
    second, second_cell, second_templates = read(options.second)
    first_arcs = arcs(first, first_cell, options.first)
    second_arcs = arcs(second, second_cell, options.second)
    if set(first_arcs) != set(second_arcs):
        sys.exit(f"error: the views have different pins: {sorted(set(first_arcs) ^ set(second_arcs))}")
    if options.pin not in first_arcs:
        sys.exit(f"error: the cell has no pin {options.pin}")
    if first_arcs[options.pin][2] or second_arcs[options.pin][2]:
        sys.exit(f"error: {options.pin} has arcs of its own, so it cannot select the modes")

    # TEMPLATES
    # The second view's tables keep their template where the first has one of
    # the same shape, and take a new name where it has none.
    by_shape = {shape: name for name, shape in first_templates.items()}
    names = {}
    extra = []
    for name, shape in second_templates.items():
        if shape in by_shape:
            names[name] = by_shape[shape]
        else:
            names[name] = f"{name}_second"
            begin, stop = next((b, s) for n, b, s in groups(second, "lu_table_template") if n == name)
            extra.append(renamed(second[begin:stop], names))
    shape_names = {name: f"<{shape}>" for name, shape in first_templates.items()}

    # ARCS
    # Arcs between the same two pins are kept as they are where both views
    # have the same set, and otherwise all go under the enable: the timer
    # drops an arc without a condition wherever one with a true condition
    # joins the same pins.
    edits = []
    counts = {"shared": 0, "first": 0, "second": 0}
    for pin, (begin, stop, timings) in first_arcs.items():
        theirs = second_arcs[pin][2]
        related_pins = sorted({related for related, _, _ in timings} | {related for related, _, _ in theirs})
        keep = []
        for related in related_pins:
            own = [first[b:s] for r, b, s in timings if r == related]
            other = [renamed(second[b:s], names) for r, b, s in theirs if r == related]
            if sorted(renamed(block, shape_names) for block in own) == \
                    sorted(renamed(block, shape_names) for block in other):
                keep += own
                counts["shared"] += len(own)
            else:
                keep += [conditioned(block, f"!{options.pin}") for block in own]
                keep += [conditioned(block, options.pin) for block in other]
                counts["first"] += len(own)
                counts["second"] += len(other)
        if not timings and not theirs:
            continue
        body_end = stop - 1
        first_timing = timings[0][1] if timings else body_end
        head = first[begin:first_timing].rstrip() + "\n"
        edits.append((begin, stop, head + "\n".join("      " + block.lstrip() for block in keep) + "\n    }"))

    merged = first
    for begin, stop, block in sorted(edits, reverse=True):
        merged = merged[:begin] + block + merged[stop:]
    cell_at = first_cell[1]
    merged = merged[:cell_at] + "".join(block + "\n  " for block in extra) + merged[cell_at:]
    merged = re.sub(r"library\s*\(\s*\w+\s*\)", f"library ({options.library})", merged, count=1)
    merged = re.sub(r"^/\*.*?\*/\n", "", merged, count=1)
    merged = (f"/* generated by scripts/models/merge_modes.py from {options.first} (!{options.pin}) "
              f"and {options.second} ({options.pin}) */\n") + merged

    with open(options.output, "w") as handle:
        handle.write(merged)
    print(f"{options.output}: {counts['shared']} arcs shared, {counts['first']} under !{options.pin}, "
          f"{counts['second']} under {options.pin}, {len(extra)} templates added")


if __name__ == "__main__":
    main()
