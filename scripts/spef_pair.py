"""usage: python3 scripts/spef_pair.py IN.spef OUT.spef BUFFERS.txt"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, listing = sys.argv[1:]
    names = set()
    with open(listing) as handle:
        for line in handle:
            if line.strip():
                names.add(line.strip().replace("\\", ""))
    with open(source) as handle:
        lines = handle.read().split("\n")
    if "*NAME_MAP" not in lines:
        sys.exit(f"spef_pair: {source} has no name map")
    start = lines.index("*NAME_MAP") + 1
    end = start
    index = {}
    largest = 0
    while end < len(lines) and re.match(r"^\*\d+ ", lines[end]):
        number, name = lines[end].split(" ", 1)
        number = int(number[1:])
        largest = max(largest, number)
        if name.replace("\\", "") in names:
            index[number] = name
        end += 1
    if len(index) != len(names):
        sys.exit(f"spef_pair: {len(names) - len(index)} of {len(names)} buffers are not in the name map")
    renumber = {}
    added = []
    for number, name in sorted(index.items()):
        largest += 1
        renumber[number] = largest
        added.append(f"*{largest} {name}_first")
    lines[end:end] = added
    pattern = re.compile(r"\*(\d+):A\b")
    changed = 0
    for position in range(end + len(added), len(lines)):
        line = lines[position]
        if ":A" not in line:
            continue
        new = pattern.sub(lambda match: f"*{renumber[int(match.group(1))]}:A" if int(match.group(1)) in renumber
                          else match.group(0), line)
        if new != line:
            lines[position] = new
            changed += 1
    # clock_whatif.tcl refuses a pair what-if on an SPEF without this line
    lines.insert(1, f"// spef_pair.py: input pins of {len(index)} buffers moved to NAME_first ({changed} lines)")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"spef_pair: {len(index)} buffers, {changed} lines changed, {target}")


if __name__ == "__main__":
    main()
