#!/usr/bin/env python3
"""Compares the pins of two abstract LEFs: name, direction, use, and every shape's layer and rectangle.

Release 1.2 keeps release 1.0's pins so that a parent can swap the views without a change; this holds
its LEF to release 1.0's (make r12-pin-compare). Size must match too. Fails on any difference and on a
LEF that it cannot read."""
import argparse
import sys

from check_views import Unreadable, read_lef


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="LEF of the released block")
    parser.add_argument("candidate", help="LEF that must carry the same pins")
    args = parser.parse_args()
    try:
        reference = read_lef(args.reference)
        candidate = read_lef(args.candidate)
    except Unreadable as error:
        print(f"FAIL lef_pins: {error}")
        return 1

    failures = 0
    if reference["size"] != candidate["size"]:
        print(f"FAIL lef_pins: size {candidate['size']} against {reference['size']}")
        failures += 1
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        ref = reference["pins"].get(name)
        new = candidate["pins"].get(name)
        if ref is None or new is None:
            print(f"FAIL lef_pins: pin {name} only in {args.reference if new is None else args.candidate}")
            failures += 1
            continue
        for key in ("direction", "use"):
            if ref[key] != new[key]:
                print(f"FAIL lef_pins: pin {name} {key} {new[key]} against {ref[key]}")
                failures += 1
        if sorted(ref["shapes"]) != sorted(new["shapes"]):
            print(f"FAIL lef_pins: pin {name} shapes {sorted(new['shapes'])[:2]} against {sorted(ref['shapes'])[:2]}")
            failures += 1
    if failures:
        print(f"FAIL lef_pins: {failures} differences")
        return 1
    print(f"PASS lef_pins: {len(reference['pins'])} pins with equal direction, use, layers and shapes, "
          f"size {reference['size'][0]:.3f} x {reference['size'][1]:.3f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
