#!/usr/bin/env python3
"""Hand-off folder: the views and GDS of the final layout, each text view headed with the
commit and run it came from, and a manifest with every file's checksum."""
import argparse
import hashlib
import os
import shutil
import sys

COMMENTS = {".lef": "# {}", ".sdc": "# {}", ".v": "// {}", ".spef": "// {}", ".lib": "/* {} */"}

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--expect", nargs="+", required=True, help="view file names that must be present")
args = parser.parse_args()

missing = [name for name in args.expect if not os.path.isfile(os.path.join(args.views, name))]
if missing or not os.path.isfile(args.gds):
    sys.exit(f"FAIL missing views: {missing + ([] if os.path.isfile(args.gds) else [args.gds])}")

# A view that the list leaves out would be left out of the manifest too
unlisted = sorted(name for name in os.listdir(args.views)
                  if os.path.splitext(name)[1] in COMMENTS and name not in args.expect)
if unlisted:
    sys.exit(f"FAIL views not in the hand-off list: {unlisted}")

origin = f"fusion_blender hand-off view, commit {args.commit}, {args.run}"
shutil.rmtree(args.out, ignore_errors=True)
os.makedirs(args.out)

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()

files = []
for name in args.expect:
    comment = COMMENTS.get(os.path.splitext(name)[1])
    if comment is None:
        sys.exit(f"FAIL no comment syntax for {name}")
    with open(os.path.join(args.views, name)) as source, open(os.path.join(args.out, name), "w") as copy:
        copy.write(comment.format(origin) + "\n")
        shutil.copyfileobj(source, copy)
    files.append(name)
shutil.copyfile(args.gds, os.path.join(args.out, os.path.basename(args.gds)))
files.append(os.path.basename(args.gds))

with open(os.path.join(args.out, "MANIFEST.txt"), "w") as manifest:
    manifest.write(origin + "\n")
    for name in files:
        path = os.path.join(args.out, name)
        manifest.write(f"{digest(path)}  {os.path.getsize(path):>10}  {name}\n")
print(f"hand-off: {len(files)} files in {args.out}, {origin}")
