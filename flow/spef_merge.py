"""Replace the nets named in a list, one name a line, in one SPEF by their sections from another.

usage: spef_merge.py BASE.spef NETS ESTIMATE.spef OUT.spef

The ECO's shift-mode repair reads the extracted parasitics of the routed design for the nets that the functional
repair left alone, and the global-route estimate (estimate_parasitics -spef_file) for the nets that it made or
changed. The estimate's sections are written with the net, instance and node names spelled out, since the two files
number their names differently. Names are compared without their escapes. A listed net that the estimate does not
hold (a net inside one global-route cell has no route) is left without parasitics, and counted.
"""
import re
import sys

INDEX = re.compile(r"\*(\d+)")


def plain(name):
    return name.replace("\\", "")


def sections(path):
    """Yield the header (every line before the first D_NET) with its name map, then each D_NET's lines."""
    names = {}
    header = []
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None and not line.startswith("*D_NET"):
                if header is not None:
                    header.append(line)
                continue
            if current is None:
                if header is not None:
                    in_map = False
                    for entry in header:
                        if entry.startswith("*NAME_MAP"):
                            in_map = True
                        elif in_map and entry[1:2].isdigit():
                            key, _, name = entry.rstrip("\n").partition(" ")
                            names[key[1:]] = name
                    yield names, header
                    header = None
                current = []
            current.append(line)
            if line.startswith("*END"):
                yield current
                current = None
    if header is not None:
        yield names, header


SCALE = {"S": 1.0, "NS": 1e-9, "PS": 1e-12, "F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def units(header, path):
    """The capacitance and resistance unit of a header, in farad and ohm."""
    found = {}
    for line in header:
        fields = line.split()
        if fields and fields[0] in ("*C_UNIT", "*R_UNIT"):
            if len(fields) != 3 or fields[2].upper() not in SCALE:
                sys.exit(f"spef_merge: unit line not understood in {path}: {line.strip()}")
            found[fields[0]] = float(fields[1]) * SCALE[fields[2].upper()]
    if len(found) != 2:
        sys.exit(f"spef_merge: no capacitance or resistance unit in {path}")
    return found["*C_UNIT"], found["*R_UNIT"]


def rescale(section, cap, res):
    """A section's values from the estimate's units into the base's."""
    out = []
    part = None
    for line in section:
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * cap:.6g}"
            line = " ".join(fields) + "\n"
        elif line.startswith("*"):
            part = fields[0]
            if part not in ("*CONN", "*CAP", "*RES", "*END", "*I", "*P"):
                sys.exit(f"spef_merge: section part {part} not handled")
        elif fields and part in ("*CAP", "*RES"):
            fields[-1] = f"{float(fields[-1]) * (cap if part == '*CAP' else res):.6g}"
            line = " ".join(fields) + "\n"
        out.append(line)
    return "".join(out)


def net_name(section, names):
    key = section[0].split()[1]
    return plain(names.get(key[1:], key) if key.startswith("*") and key[1:].isdigit() else key)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base, nets_file, estimate, out = sys.argv[1:]
    with open(nets_file) as handle:
        listed = {plain(line.strip()) for line in handle if line.strip()}

    taken = {}
    reader = sections(estimate)
    est_names, est_header = next(reader)
    est_cap, est_res = units(est_header, estimate)
    with open(base) as handle:
        base_header = []
        for line in handle:
            if line.startswith("*D_NET"):
                break
            base_header.append(line)
    base_cap, base_res = units(base_header, base)
    for section in reader:
        name = net_name(section, est_names)
        if name in listed:
            text = rescale(section, est_cap / base_cap, est_res / base_res)
            taken[name] = INDEX.sub(lambda m: est_names.get(m.group(1), m.group(0)), text)
    missing = sorted(listed - set(taken))

    dropped = 0
    with open(out, "w") as dst:
        reader = sections(base)
        base_names, header = next(reader)
        if not base_names:
            sys.exit(f"spef_merge: no name map in {base}")
        dst.writelines(header)
        for section in reader:
            if net_name(section, base_names) in listed:
                dropped += 1
            else:
                dst.writelines(section)
        for name in sorted(taken):
            dst.write(taken[name])
    print(f"spef_merge: {len(taken)} nets from the estimate, {dropped} listed nets taken out of the base, "
          f"{len(missing)} listed nets not in the estimate, left without parasitics" + (f", first {missing[0]}" if missing else ""))


if __name__ == "__main__":
    main()
