#!/usr/bin/env python3
"""Bad copies of the release 1.3 spare map, each with the failure it must give.

Usage: bad_maps.py MAPPING OUT_DIR

Writes NAME.txt and NAME.expect for each case: the map with one fault and a
pattern that the edit or proof log must hold.
"""

import os
import re
import sys

CASES = {
    # A second XOR in a cluster that has one: it would need a new cell
    "added_cell": (r"logic spare_c047_xor0 ", "logic spare_c047_xor1 ",
                   "edits", r"cell spare_c047_xor1 is not in the layout"),
    # A spare used twice: the second use would need another cell
    "spare_twice": (r"logic spare_c027_and0 ", "logic spare_c014_and0 ",
                    "edits", r"spare spare_c014_and0 is used twice"),
    # The toggle on a cluster of the ungated core clock, where the RTL has it
    # behind the banks' gate
    "other_clock_gate": (r"spare_c028_(flop0|gate)\b", r"spare_c027_\1",
                         "proof", r"DIFFERS +u_correction\.u_corr_banks\.rebuild_toggle.*clock gate enable differs"),
    # The interrupt's update taken from the event alone, without the clear
    # of bit 3
    "irq_update": (r"logic spare_c027_nand1 A=eco3_event_seen_n B=eco3_clear_n",
                   "logic spare_c027_nand1 A=eco3_event_seen_n B=@high",
                   "proof", r"DIFFERS +u_regs\.irq_q"),
    # Read data bit 3 with the two registers swapped
    "read_swap": (r"B1=_000145_ B2=\$spare_c048_flop0\.QN", "B1=_000145_ B2=$spare_c048_flop1.QN",
                  "proof", r"DIFFERS +u_regs\.rdata_q\[3\]"),
}


def main():
    mapping, out_dir = sys.argv[1:3]
    text = open(mapping).read()
    os.makedirs(out_dir, exist_ok=True)
    for name, (pattern, replacement, stage, expect) in CASES.items():
        changed, count = re.subn(pattern, replacement, text, count=0 if name == "other_clock_gate" else 1)
        if count < 1:
            sys.exit("bad_maps: case %s finds nothing to change in %s" % (name, mapping))
        with open(os.path.join(out_dir, name + ".txt"), "w") as handle:
            handle.write(changed)
        with open(os.path.join(out_dir, name + ".expect"), "w") as handle:
            handle.write("%s %s\n" % (stage, expect))
    print(" ".join(CASES))


if __name__ == "__main__":
    main()
