"""Sum a global-route congestion report (global_route -congestion_report_file) by square.

Usage: python3 scripts/probes/overflow_squares.py REPORT [SIDE_UM]
Prints the total overflow and the squares (lower-left corner, um) with the most of it, for the
run records.
"""
import collections
import re
import sys

report = open(sys.argv[1]).read()
side = float(sys.argv[2]) if len(sys.argv) > 2 else 250.0
squares = collections.Counter()
pattern = re.compile(r'overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)')
for match in pattern.finditer(report):
    overflow, x, y = int(match.group(1)), float(match.group(2)), float(match.group(3))
    squares[(int(x // side * side), int(y // side * side))] += overflow
if not squares:
    sys.exit('no overflow entries read from ' + sys.argv[1])
print('total', sum(squares.values()))
for (x, y), overflow in squares.most_common(10):
    print(f'{x:6d} {y:6d} {overflow:6d}')
