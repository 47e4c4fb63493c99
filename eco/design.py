"""Write a design description whose source paths point into a patched copy."""
import json
import sys

source, root = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(paths):
    return [f"{root}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["model"] = f"{root}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
