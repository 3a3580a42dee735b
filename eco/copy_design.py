import json
import sys

# design description of the patched copy for sign-off, whose paths count from the project's root
copy = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["model"] = f"{copy}/{design['model']}"
bench = design["bench"]
bench["files"] = [f"{copy}/{path}" for path in bench["files"]]
bench["data"] = [f"{copy}/{path}" for path in bench["data"]]
bench["plusargs"].append("+test=unused")
json.dump(design, open(sys.argv[2], "w"), indent=2)
print(file=open(sys.argv[2], "a"))
