#!/bin/bash
# ----------------------------------------------------------------
# source.sh  Patched copy of the sources for one ECO revision
# ----------------------------------------------------------------
# Usage: eco/source.sh REVISION_DIR START_SOURCE PATCH...
set -euo pipefail

revision=$1
start=$2
shift 2
copy=$revision/src

rm -rf "$copy"
mkdir -p "$copy/doc" "$copy/tests"

# ================================================================
# Start sources
# ================================================================
# The base revision's sources are the checkout itself; a later revision
# starts from the patched copy of the one before it.
cp -r "$start/rtl" "$start/tb" "$start/model" "$copy/"
cp -r "$start/tests/cases" "$copy/tests/"
cp "$start/doc/specification.rst" "$copy/doc/"
cp "$start/design.json" "$copy/design.json"

# ================================================================
# Patches
# ================================================================
for patch in "$@"; do
    echo "patch $patch"
    patch -p1 --batch --forward --no-backup-if-mismatch -d "$copy" < "$patch"
done

# ================================================================
# Design description of the copy
# ================================================================
# Paths into the copy stay relative to the checkout, where the flow and
# the sign-off command run. Flow settings and constraints are not
# copied, since an ECO does not change them.
python3 - "$copy/design.json" "$copy" "$start" <<'EOF'
import json, sys

path, copy, start = sys.argv[1:4]
design = json.load(open(path))

def moved(name):
    if start != "." and name.startswith(start + "/"):
        name = name[len(start) + 1:]
    return f"{copy}/{name}"

design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc") or []]
bench["data"] = [moved(name) for name in bench.get("data") or []]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
json.dump(design, open(path, "w"), indent=2)
print(f"design description {path}")
EOF
