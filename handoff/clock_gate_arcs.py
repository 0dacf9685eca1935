import re
import sys

source, target = sys.argv[1:]
lines = open(source).read().split("\n")
condition = re.compile(r'\s*when : "\(ENA\) \+ \(!ENA \* SE\)";$')
dropped = 0
number = 0
while number < len(lines):
    if not re.match(r"\s*timing\s*\(\s*\)\s*\{", lines[number]):
        number += 1
        continue
    end, depth = number, 0
    while True:
        depth += lines[end].count("{") - lines[end].count("}")
        if depth <= 0:
            break
        end += 1
    group = range(number, end + 1)
    if any(re.match(r"\s*timing_type : combinational", lines[at]) for at in group):
        for at in group:
            if condition.match(lines[at]):
                lines[at] = lines[at][:len(lines[at]) - len(lines[at].lstrip())]
                dropped += 1
    number = end + 1
if not dropped:
    sys.exit("%s: no clock gate arc has the enable condition" % source)
open(target, "w").write("\n".join(lines))
print("%s: %d clock gate arcs without their enable condition" % (target, dropped))
