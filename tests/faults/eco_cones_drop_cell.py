# deliberate test bug: the cone derivation drops one added cell, with its connections, just before its self-check
"""Added cell dropped from the ECO's changes in a copy of scripts/eco_cones.py."""

import sys

path = sys.argv[1]
with open(path) as handle:
    text = handle.read()

# Plant the drop after the derivation, ahead of the self-check
anchor = "        # Check the result before writing it\n"
if text.count(anchor) != 1:
    print(f"fault not planted: {path} has no single self-check step")
    sys.exit(1)
bug = ("        dropped = next(change[1] for change in changes if change[0] == \"eco_cell\")\n"
       "        changes = [change for change in changes if change[1] != dropped]\n")
with open(path, "w") as handle:
    handle.write(text.replace(anchor, anchor + bug))
print(f"planted: {path} drops its first added cell before the self-check")
