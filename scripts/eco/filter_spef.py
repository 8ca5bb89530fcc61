"""A SPEF without the nets named in a file, for the ECO's timing estimate.

  filter_spef.py SPEF NETS > OUT

NETS holds one net a line as the database names it (eco_nets.txt of the
ECO's apply step: every net that the netlist patch touches). Names are
compared with their escapes removed, through the SPEF's name map. A D_NET
block whose header this reader cannot take stops it with an error.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    spef_path, nets_path = sys.argv[1:]
    with open(nets_path) as handle:
        drop = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    in_map = False
    skip = False
    dropped = 0
    out = sys.stdout
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = plain(match.group(2))
                    out.write(line)
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    sys.exit(f"filter_spef: cannot read '{line.strip()}'")
                name = names.get(words[1], plain(words[1]))
                skip = name in drop
                dropped += skip
            if not skip:
                out.write(line)
            if line.startswith("*END"):
                skip = False
    sys.stderr.write(f"filter_spef: {dropped} of the {len(drop)} named nets taken out\n")


if __name__ == "__main__":
    main()
