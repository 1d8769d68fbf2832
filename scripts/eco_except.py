#!/usr/bin/env python3
"""Fails unless the sign-off configuration lists exactly the released cells that the patch removes."""

import re
import sys
import tomllib

edits, config = sys.argv[1:3]
removed = set()
with open(edits) as handle:
    for line in handle:
        match = re.match(r"^eco_remove \{(.*)\}$", line.strip())
        if match:
            removed.add(match.group(1))
with open(config, "rb") as handle:
    listed = set(tomllib.load(handle).get("frozen", {}).get("except", []))
missing = sorted(removed - listed)
extra = sorted(listed - removed)
for name in missing:
    print(f"removed by the patch, not in frozen.except of {config}: {name}")
for name in extra:
    print(f"in frozen.except of {config}, not removed by the patch: {name}")
print(f"eco except: {len(removed)} cells removed, {len(listed)} listed, {len(missing) + len(extra)} differences")
sys.exit(1 if missing or extra else 0)
