#!/usr/bin/env python3
import argparse
import os
import shutil

parser = argparse.ArgumentParser(description="Link a hand-off package into a folder, one file left out and one unknown file added.")
parser.add_argument("package")
parser.add_argument("out")
parser.add_argument("--level", default="qpc_slice")
parser.add_argument("--drop", default="qpc_slice.lef")
args = parser.parse_args()

# links, so that the package's own files are never written
shutil.rmtree(args.out, ignore_errors=True)
source = os.path.join(args.package, args.level)
for directory, _, names in os.walk(source):
    target = os.path.join(args.out, args.level, os.path.relpath(directory, source))
    os.makedirs(target, exist_ok=True)
    for name in names:
        if os.path.relpath(os.path.join(directory, name), source) != args.drop:
            os.symlink(os.path.abspath(os.path.join(directory, name)), os.path.join(target, name))
open(os.path.join(args.out, args.level, "notes.txt"), "w").write("not a view\n")
print(f"{args.out}/{args.level}: {args.drop} left out, notes.txt added")
