#!/usr/bin/env python3
import hashlib
import json
import shutil
import sys

if len(sys.argv) != 4:
    sys.exit("usage: judged_copy.py REPORT_JSON SOURCE TARGET")
report, source, target = sys.argv[1:]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# the copy must be the file that the sign-off run read
inputs = json.load(open(report)).get("inputs", {})
if source not in inputs:
    sys.exit(f"FAIL {target}: {report} lists no {source}")
shutil.copyfile(source, target)
copied = digest(target)
if copied != inputs[source]:
    shutil.move(target, target + ".rejected")
    sys.exit(f"FAIL {target}: sha256 {copied[:16]} differs from {inputs[source][:16]}, the {source} that {report} judged")
print(f"PASS {target}: sha256 {copied[:16]}, the {source} that {report} judged")
