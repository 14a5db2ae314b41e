#!/usr/bin/env python3
# Damaged copy of a tile DEF

import re
import sys

# move one forwarded A pin off the height of its input pin
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"(- a_out_data\[7\] \+ NET .*?PLACED \( )(-?\d+) (-?\d+)", text, re.S)
if not match:
    sys.exit(f"{source} has no placed a_out_data[7]")
damaged = text[:match.start(3)] + str(int(match.group(3)) + 500) + text[match.end(3):]
open(target, "w").write(damaged)
print(f"moved a_out_data[7] up by 500 database units in {target}")
