# Deliberate test bug: the raw abstract names its macro twice, so the rename would leave one set of names behind

import sys

path = sys.argv[1]
with open(path) as handle:
    lines = handle.read().split("\n")
index = lines.index("MACRO rate_estimator")
lines.insert(index + 1, "MACRO rate_estimator")
with open(path, "w") as handle:
    handle.write("\n".join(lines))
print(f"Named the macro twice in {path}")
