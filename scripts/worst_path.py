"""Prints the path of least slack from an OpenSTA report_checks report.

usage: worst_path.py REPORT

The runs/ excerpts of the worst setup and hold paths are made with it from
the sign-off command's timing reports. It stops if the report has no path
with a slack line.
"""
import re
import sys

if len(sys.argv) != 2:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
best = None
for path in re.split(r"(?=^Startpoint:)", text, flags=re.M):
    match = re.search(r"^\s*(-?[0-9.]+)\s+slack \(", path, re.M)
    if match and (best is None or float(match.group(1)) < best[0]):
        best = (float(match.group(1)), path)
if best is None:
    sys.exit(f"worst_path: no path with a slack in {sys.argv[1]}")
print(best[1].rstrip())
