import re
import sys

NUMBER = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
LIBRARY = re.compile(r"^library\s*\(\s*[^)]*\)")
COMMENT = re.compile(r"^\s*/\*.*\*/\s*$")


# The library name and the comment lines, which name the files that a model
# was written from, are set aside.
def lines(path):
    with open(path) as handle:
        return ["" if COMMENT.match(line) else LIBRARY.sub("library ()", line.rstrip("\n")) for line in handle]


# Where each line stands: the pin and the arc that hold it.
def places(text):
    pin = related = kind = ""
    found = []
    for line in text:
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]*)"?\s*\)', line):
            pin, related, kind = match[1], "", ""
        elif match := re.match(r'\s*related_pin\s*:\s*"([^"]*)"', line):
            related, kind = match[1], ""
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)", line):
            kind = match[1]
        found.append(" ".join(word for word in (pin, kind, "from " + related if related else "") if word))
    return found


def compare(first_path, second_path):
    first, second = lines(first_path), lines(second_path)
    if len(first) != len(second):
        return f"differs: {len(first)} against {len(second)} lines"
    where = places(first)
    values = 0
    largest = 0.0
    arcs = []
    other = 0
    for number, (one, two) in enumerate(zip(first, second)):
        if one == two:
            continue
        if NUMBER.sub("#", one) != NUMBER.sub("#", two):
            other += 1
            continue
        for left, right in zip(NUMBER.findall(one), NUMBER.findall(two)):
            if left != right:
                values += 1
                largest = max(largest, abs(float(left) - float(right)))
        if where[number] not in arcs:
            arcs.append(where[number])
    if other:
        return f"differs: {other} {'line' if other == 1 else 'lines'} in more than their numbers"
    if not values:
        return "equal"
    return f"{values} values differ by at most {largest:.5f} ({'; '.join(arcs)})"


if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
    sys.exit("usage: compare_grades.py MODEL_1250 MODEL_1125 [MODEL_1250 MODEL_1125 ...]")
rows = []
for first_path, second_path in zip(sys.argv[1::2], sys.argv[2::2]):
    rows.append([first_path.split("/")[-1], second_path.split("/")[-1], compare(first_path, second_path)])

header = ["1,250 MHz", "1,125 MHz", "Result"]
widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print("Timing models of both grades")
print("============================")
print()
print("Each pair is compared line by line with the library names and comments set aside.")
print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)
