#!/usr/bin/env python3
import argparse
import re
import sys


def statements(lines):
    """Statements of a DEF section, each from its '-' line to its ';'."""
    current = []
    for line in lines:
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        yield current


def main():
    parser = argparse.ArgumentParser()
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--remove-group", help="group name, such as spare_05")
    action.add_argument("--connect-output", help="spare instance and output pin, such as spare_05_nand2_0/Y")
    parser.add_argument("good")
    parser.add_argument("bad")
    args = parser.parse_args()

    text = open(args.good).read().splitlines(keepends=True)
    out = []
    section = None
    body = []
    changed = 0
    for line in text:
        head = re.match(r"^(COMPONENTS|NETS) (\d+) ;", line)
        if head:
            section = head.group(1)
            body = []
            continue
        if section and line.startswith("END " + section):
            kept = []
            for statement in statements(body):
                first = statement[0].split()
                name = first[1] if len(first) > 1 and first[0] == "-" else None
                if args.remove_group and name and section == "COMPONENTS" and name.startswith(args.remove_group + "_"):
                    changed += 1
                    continue
                if args.remove_group and name and section == "NETS":
                    if name.startswith(args.remove_group + "_"):
                        changed += 1
                        continue
                    pattern = r"\( " + re.escape(args.remove_group) + r"_\w+ \w+ \) ?"
                    statement = [re.sub(pattern, "", part) for part in statement]
                if args.connect_output and name and section == "NETS":
                    inst, pin = args.connect_output.split("/")
                    group = re.match(r"^(spare_\d+)_", inst).group(1)
                    if name == group + "_tie_1":
                        statement[0] = statement[0].rstrip("\n") + f" ( {inst} {pin} )\n"
                        changed += 1
                kept.append(statement)
            out.append(f"{section} {len(kept)} ;\n")
            for statement in kept:
                out.extend(statement)
            out.append(line)
            section = None
            continue
        if section:
            body.append(line)
        else:
            out.append(line)

    if not changed:
        sys.exit(f"nothing of {args.remove_group or args.connect_output} found in {args.good}")
    open(args.bad, "w").writelines(out)
    print(f"{args.bad}: {changed} statements changed")


if __name__ == "__main__":
    main()
