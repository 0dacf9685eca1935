#!/usr/bin/env python3
import itertools
import sys

if len(sys.argv) != 3:
    sys.exit("usage: same_extraction.py SPEF SPEF")
first, second = sys.argv[1:]


# every line but the header's date, which each run stamps
def lines(path):
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not (number < 20 and line.startswith("*DATE ")):
                yield number, line


count = 0
for left, right in itertools.zip_longest(lines(first), lines(second)):
    if left is None or right is None or left[1] != right[1]:
        where = (left or right)[0]
        sys.exit(f"FAIL {first} differs from {second} from line {where}")
    count += 1
if not count:
    sys.exit(f"FAIL {first} is empty")
print(f"PASS {first} equals {second} in all {count} lines but the date")
