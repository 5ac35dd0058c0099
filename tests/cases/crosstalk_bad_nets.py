#!/usr/bin/env python3
# ============================================================================
# crosstalk_bad_nets.py  Bad case: a net table with a cut line
# ============================================================================

# usage: crosstalk_bad_nets.py TABLE OUTPUT
# The first net's line loses its last field, as a table cut short by a
# failed run would.

import sys

source, target = sys.argv[1:3]
cut = 0
with open(source) as table, open(target, "w") as out:
    for line in table:
        if not cut and line.startswith("victim\t"):
            line = line.rstrip("\n").rsplit("\t", 1)[0] + "\n"
            cut = 1
        out.write(line)
if not cut:
    sys.exit(f"crosstalk_bad_nets: {source} holds no net line")
print(f"crosstalk_bad_nets: the first net line of {source} cut short in {target}")
