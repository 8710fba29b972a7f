"""Write revision B's design description for sign-off, which reads paths from the project's root.

The patched tree keeps design.json with paths inside the tree, for its own bench. This writes a
copy whose RTL, bench, model and constraint paths point into the tree from the project's root.
The bench's case files are the same in both revisions and keep their path, because the bench
reads them relative to where it runs.

usage: python3 scripts/revb_design.py TREE OUTPUT
"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    tree, output = sys.argv[1], sys.argv[2]
    with open(f"{tree}/design.json") as handle:
        design = json.load(handle)
    design["files"] = [f"{tree}/{name}" for name in design["files"]]
    design["bench"]["files"] = [f"{tree}/{name}" for name in design["bench"]["files"]]
    design["model"] = f"{tree}/{design['model']}"
    design["flow"]["sdc"] = [f"{tree}/{name}" for name in design["flow"]["sdc"]]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
