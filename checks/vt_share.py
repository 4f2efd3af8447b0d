import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import PHYSICAL
from netlist import read_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit-pct", type=float, required=True)
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
    except (OSError, ValueError, AttributeError) as error:
        print("FAIL slvt_share: netlist not read (%s)" % error)
        return 1
    print("netlist %s" % arguments.netlist)

    counts = collections.Counter()
    for master, _ in netlist.instances.values():
        flavor = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if flavor:
            if not master.startswith(PHYSICAL):
                counts[flavor.group(1)] += 1
        elif not master.startswith("fakeram"):
            counts["other"] += 1
    cells = sum(counts.values())
    if cells == 0 or counts["other"]:
        print("FAIL slvt_share: %d standard cells, %d of an unknown library" % (cells, counts["other"]))
        return 1

    share = 100.0 * counts["SL"] / cells
    print("cells %d" % cells)
    for flavor, label in (("L", "lvt"), ("R", "rvt"), ("SL", "slvt")):
        print("%s_cells %d" % (label, counts[flavor]))
    print("slvt_share_pct %.2f (limit %g)" % (share, arguments.limit_pct))
    if share > arguments.limit_pct:
        print("FAIL slvt_share: %.2f%% of cells are SLVT" % share)
        return 1
    print("PASS slvt_share")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print("FAIL slvt_share: %s (%s)" % (type(error).__name__, error))
        sys.exit(1)
