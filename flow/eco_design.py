"""Rewrite the design file of an engineering change's source copy so that it names the copy's files.

The sign-off command and the bench run from the project's root, so every path of the copy's design file
gains the copy's folder, and every bench run reads the copy's cases.
"""
import json
import sys
from pathlib import Path


def main(folder):
    root = Path(folder)
    path = root / "design.json"
    design = json.loads(path.read_text())
    inside = lambda name: str(root / name)

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [inside(name) for name in bench["files"]]
    bench["inc"] = [inside(name) for name in bench["inc"]]
    bench["data"] = [inside(name) for name in bench["data"]]
    cases = inside("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["model"] = inside(design["model"])

    missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not Path(name).is_file()]
    if missing:
        sys.exit(f"eco design: missing files {missing}")
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {path} names {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")


if __name__ == "__main__":
    main(sys.argv[1])
