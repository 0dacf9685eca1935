import re
import sys

exact_path, free_path, pin, out_path = sys.argv[1:]


def group(text, path):
    starts = [match.start() for match in re.finditer(r'^\s*pin\("%s"\)\s*\{' % re.escape(pin), text, re.M)]
    if len(starts) != 1:
        sys.exit("%s: %d pin groups of %s" % (path, len(starts), pin))
    depth = 0
    for at in range(text.index("{", starts[0]), len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return starts[0], at + 1
    sys.exit("%s: the pin group of %s does not close" % (path, pin))


exact = open(exact_path).read()
free = open(free_path).read()
begin, end = group(exact, exact_path)
free_begin, free_end = group(free, free_path)
# an arc from the pin to an output would stand in the output's group, which the exact view keeps
if 'related_pin : "%s"' % pin in free:
    sys.exit("%s: %s has arcs to outputs, which this merge would leave out" % (free_path, pin))
arcs = re.findall(r"timing_type : (\w+)", free[free_begin:free_end])
if not arcs:
    sys.exit("%s: %s has no arcs" % (free_path, pin))

# Each view numbers its own table templates, so the group's templates are copied under names of their own.
def templates(text):
    return {match.group(2): match.group(0) for match in
            re.finditer(r"^(\s*)lu_table_template\((\w+)\)\s*\{.*?^\1\}\n", text, re.M | re.S)}


free_templates = templates(free)
spliced = free[free_begin:free_end]
copies = []
for name in sorted(set(re.findall(r"\((\w+)\)\s*\{", spliced)) & set(free_templates)):
    renamed = "%s_%s" % (name, pin)
    if renamed in templates(exact):
        sys.exit("%s: a template %s exists already" % (exact_path, renamed))
    copies.append(free_templates[name].replace("lu_table_template(%s)" % name, "lu_table_template(%s)" % renamed, 1))
    spliced = re.sub(r"\(%s\)(\s*\{)" % re.escape(name), r"(%s)\1" % renamed, spliced)
first_template = re.search(r"^\s*lu_table_template\(", exact, re.M)
if copies and not first_template:
    sys.exit("%s: no table templates" % exact_path)
at = first_template.start() if first_template else begin
open(out_path, "w").write(exact[:at] + "".join(copies) + exact[at:begin] + spliced + exact[end:])
print("%s: %s takes %s from %s, with %d table templates" % (out_path, pin, " ".join(sorted(arcs)), free_path, len(copies)))
