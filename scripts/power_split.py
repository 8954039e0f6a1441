import argparse
import re
import sys

GROUPS = ("clock tree", "flops", "hold multiplexers", "other logic", "macros")
FLOP = re.compile(r"sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    cells = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: expected 6 columns, found {len(fields)}")
            try:
                cells[fields[0]] = (fields[1], [float(value) for value in fields[2:]])
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable power figure")
    if not cells:
        sys.exit(f"{path}: no instances")
    return cells


# Buffers and inverters that drive a net of USE CLOCK. Only the connections ahead of the first
# "+" of a net are read, because its routes hold points in parentheses too.
def clock_drivers(path, cells):
    drivers = set()
    clock_nets = 0
    in_nets = False
    connections = []
    header = True
    use = None
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                connections = []
                header = True
                use = None
                text = text[2:].partition(" ")[2]
            if header:
                head = text.split("+", 1)[0]
                connections.extend(CONNECTION.findall(head))
                if "+" in text:
                    header = False
            match = re.search(r"\+ USE (\w+)", text)
            if match:
                use = match.group(1)
            if text.endswith(";"):
                if use == "CLOCK":
                    clock_nets += 1
                    for instance, pin in connections:
                        instance = plain(instance)
                        if pin in ("X", "Y") and instance in cells and BUFFER.match(cells[instance][0]):
                            drivers.add(instance)
                connections = []
                header = True
                use = None
    if not in_nets or not clock_nets:
        sys.exit(f"{path}: no nets of USE CLOCK found")
    return drivers


def read_list(path, cells):
    names = set()
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if not name:
                continue
            if name not in cells:
                sys.exit(f"{path}: {name} is not in the power table")
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser(description="Split of a sign-off power table by kind of cell.")
    parser.add_argument("table", help="per-instance power table of the sign-off run")
    parser.add_argument("def_file", metavar="def", help="final DEF of the same run")
    parser.add_argument("hold_cells", help="instance names of the hold multiplexers, one a line")
    arguments = parser.parse_args()

    cells = read_table(arguments.table)
    clock = clock_drivers(arguments.def_file, cells)
    hold = read_list(arguments.hold_cells, cells)

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for instance, (cell, figures) in cells.items():
        if instance in clock or cell.startswith("sg13g2_slgcp_"):
            group = "clock tree"
        elif FLOP.match(cell):
            group = "flops"
        elif instance in hold:
            group = "hold multiplexers"
        elif cell.startswith("RM_"):
            group = "macros"
        else:
            group = "other logic"
        row = sums[group]
        if not cell.startswith("sg13g2_fill"):
            row[0] += 1
        for index, value in enumerate(figures, 1):
            row[index] += value

    total = [sum(sums[group][index] for group in GROUPS) for index in range(5)]
    if total[4] <= 0:
        sys.exit(f"{arguments.table}: total power is not positive")
    print(f"{'group':<18} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    print(f"{'':<18} {'':>7} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'':>7}")
    for name, row in [(group, sums[group]) for group in GROUPS] + [("total", total)]:
        count, internal, switching, leakage, power = row
        print(f"{name:<18} {count:>7d} {internal * 1e3:>9.3f} {switching * 1e3:>9.3f} {leakage * 1e3:>9.3f} "
              f"{power * 1e3:>9.3f} {power / total[4]:>7.1%}")
    gates = sum(1 for cell, _ in cells.values() if cell.startswith("sg13g2_slgcp_"))
    print(f"The clock tree holds {len(clock)} buffers and inverters and {gates} clock gates. Fillers are not counted.")


if __name__ == "__main__":
    main()
