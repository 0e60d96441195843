"""Copy of the sources with an ECO patch applied.

    eco_copy.py --patch eco/NAME.patch --out build/eco/NAME [--root DIR] PATH...

The copy's design.json names the copy's own RTL and testbench, from the
project's root, so that sign-off and the simulator read the patched files.
"""
import argparse
import json
import os
import shutil
import subprocess
import sys


def rooted(paths, out):
    return [os.path.join(out, path) if os.path.exists(os.path.join(out, path)) else path for path in paths]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", default=".")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()

    # sources
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for path in args.paths:
        source = os.path.join(args.root, path)
        target = os.path.join(args.out, path)
        if os.path.isdir(source):
            shutil.copytree(source, target)
        else:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(source, target)

    # The patch must apply exactly: no fuzz, no offset guessing past the
    # context, and no hunk left over.
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-d", args.out, "-i", os.path.abspath(args.patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    rejects = [os.path.join(folder, name) for folder, _, names in os.walk(args.out)
               for name in names if name.endswith(".rej")]
    if result.returncode != 0 or rejects:
        print(result.stderr, end="")
        print(f"eco_copy: FAIL {args.patch} no longer applies to the tree"
              + (f" (rejects: {', '.join(rejects)})" if rejects else ""))
        return 1

    # design description of the copy
    design_path = os.path.join(args.out, "design.json")
    design = json.load(open(design_path))
    design["files"] = rooted(design["files"], args.out)
    design["inc"] = rooted(design["inc"], args.out)
    design["bench"]["files"] = rooted(design["bench"]["files"], args.out)
    design["bench"]["inc"] = rooted(design["bench"]["inc"], args.out)
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_copy: PASS {args.patch} applied to a copy of {' '.join(args.paths)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
