"""Point the patched design description at the patched copy of the sources"""
import json
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
path = root / "design.json"
design = json.loads(path.read_text())


def moved(name):
    return str(root / name)


design["files"] = [moved(name) for name in design["files"]]
design["model"] = moved(design["model"])
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
path.write_text(json.dumps(design, indent=2) + "\n")
print(f"{path}: {len(design['files'])} RTL files and the bench under {root}")
