#!/usr/bin/env python3
"""Fast timing model with the slow corner's figures.

A model writer session that holds the slow and the fast corner together
gives the fast view the slow clock to output, which hides hold misses at
the top. This writes the slow model over the fast one under the fast
library's name.
"""

import re
import sys

slow_path, fast_path = sys.argv[1], sys.argv[2]
with open(fast_path) as handle:
    fast_name = re.search(r"^library \((\S+)\)", handle.read(), re.M).group(1)
with open(slow_path) as handle:
    text = handle.read()

# Keep the fast library's name, so that only the figures are wrong
text, count = re.subn(r"^library \(\S+\)", f"library ({fast_name})", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"no library statement in {slow_path}")
with open(fast_path, "w") as handle:
    handle.write(text)
print(f"wrote the slow model over {fast_path} as {fast_name}")
