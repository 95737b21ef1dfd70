# deliberate test bug: the common space takes common_dci_size_1 whatever carrier_indicator_enable holds
"""Common space's first size taken without the carrier indicator enable."""

import argparse
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("combiner", help="candidate_combiner.sv of the patched copy")
arguments = parser.parse_args()

with open(arguments.combiner) as handle:
    text = handle.read()

# Drop the enable from the size select of the common space
condition = "gather_space == SpaceCommon && pdcch_config.carrier_indicator_enable"
if text.count(condition) != 1:
    sys.exit("fault build: the common space's size select was not found in " + arguments.combiner)
text = text.replace(condition, "gather_space == SpaceCommon")

with open(arguments.combiner, "w") as handle:
    handle.write(text)
print("fault build: the common space's first size no longer follows carrier_indicator_enable", flush=True)
