import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--runs", required=True)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
arguments = parser.parse_args()

DELAYS = ("set_input_delay", "set_output_delay")


class Unparsed(Exception):
    pass


# one budget from a command's words: port, and (command, flags, ns, clock, reference pin)
def budget(words, scale):
    command, value = words[0], words[1]
    flags, clock, reference, port = [], "", "", None
    at = 2
    while at < len(words):
        word = words[at]
        if word in ("-clock", "-reference_pin"):
            if word == "-clock":
                clock = words[at + 1]
            else:
                reference = words[at + 1]
            at += 2
        elif word.startswith("-"):
            flags.append(word)
            at += 1
        elif port is None:
            port = word
            at += 1
        else:
            raise Unparsed(word)
    if port is None:
        raise Unparsed("no port")
    flags = tuple(sorted(flag for flag in flags if flag != "-add_delay"))
    return port, (command, flags, round(float(value) * scale, 6), clock, reference)


# write_sdc's file, its times scaled to ns by the clock periods that sign-off lists
def handed_off(path, periods):
    text = open(path).read().replace("\\\n", " ")
    clocks = dict(re.findall(r"^create_clock -name (\S+) -period (\S+)", text, re.M))
    if not clocks or set(clocks) != set(periods):
        raise Unparsed("clocks %s, sign-off's %s" % (sorted(clocks), sorted(periods)))
    scales = {round(periods[name] / float(period), 9) for name, period in clocks.items()}
    if len(scales) != 1 or scales - {1.0, 0.001}:
        raise Unparsed("no single time unit against sign-off's periods")
    scale = scales.pop()
    found = {}
    for number, line in enumerate(text.split("\n"), 1):
        if not line.startswith(DELAYS):
            continue
        objects = re.sub(r"\[get_(?:clocks|pins|ports) \{([^{}]*)\}\]", r"\1", line)
        if re.search(r"\[get_|\[list|[{}]", objects):
            raise Unparsed("line %d: %s" % (number, line))
        try:
            port, item = budget(objects.split(), scale)
        except (Unparsed, IndexError, ValueError) as error:
            raise Unparsed("line %d: %s (%s)" % (number, line, error))
        found.setdefault(port, set()).add(item)
    return found


# sign-off's rows: clock periods, reference registers and the budgets, in ns
def signed_off(path):
    periods, references, found = {}, set(), {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "reference":
            references.add((fields[1], fields[2]))
        elif fields[0] == "sdc" and fields[1] in DELAYS:
            words = [re.sub(r"^(clocks|pins|ports):", "", word) for word in fields[1:]]
            try:
                port, item = budget(words, 1.0)
            except (Unparsed, IndexError, ValueError) as error:
                raise Unparsed("%s:%d: %s (%s)" % (path, number, line.strip(), error))
            found.setdefault(port, set()).add(item)
    return periods, references, found


failures = 0
for level in arguments.levels:
    for mode in arguments.modes:
        for pair in arguments.corners:
            corner, signoff_corner = pair.split(":")
            name = "%s.%s.%s.sdc" % (level, mode, corner)
            ours_path = os.path.join(arguments.handoff, level, name)
            run = arguments.runs.format(level=level, mode=mode, corner=signoff_corner)
            theirs_path = os.path.join(run, "sta.tsv")
            missing = [path for path in (ours_path, theirs_path) if not os.path.isfile(path)]
            if missing:
                print("FAIL handoff sdc %s: missing %s" % (name, ", ".join(missing)))
                failures += 1
                continue
            try:
                periods, references, theirs = signed_off(theirs_path)
                ours = handed_off(ours_path, periods)
            except Unparsed as error:
                print("FAIL handoff sdc %s: cannot read %s" % (name, error))
                failures += 1
                continue
            if not theirs or not ours:
                print("FAIL handoff sdc %s: no port budget in %s" % (name, theirs_path if not theirs else ours_path))
                failures += 1
                continue
            apart = []
            for port in sorted(set(ours) | set(theirs)):
                extra = sorted(ours.get(port, set()) - theirs.get(port, set()))
                lacking = sorted(theirs.get(port, set()) - ours.get(port, set()))
                if extra or lacking:
                    apart.append("%s: ours %s, sign-off's %s" % (port, extra[:1], lacking[:1]))
            used = {(item[3], item[4]) for items in ours.values() for item in items if item[4]}
            if used != references:
                apart.append("reference registers %s, sign-off's reference rows %s" % (sorted(used), sorted(references)))
            if apart:
                failures += 1
                print("FAIL handoff sdc %s: %d differences from %s, such as" % (name, len(apart), run))
                for line in apart[:3]:
                    print("    " + line)
            else:
                budgets = sum(len(items) for items in theirs.values())
                print("PASS handoff sdc %s: %d budgets on %d ports equal to %s, reference registers %s"
                      % (name, budgets, len(theirs), run, " ".join("%s:%s" % pair for pair in sorted(references))))
sys.exit(1 if failures else 0)
