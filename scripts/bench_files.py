"""file list of a design description's bench for both simulators"""
import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]


def defines(entry):
    # a list of NAME or NAME=VALUE, or a table of names to values
    if not entry:
        return []
    if isinstance(entry, dict):
        return [f"{name}={value}" if value is not None else name for name, value in entry.items()]
    return list(entry)


lines = [f"+incdir+{folder}" for folder in (design.get("inc") or []) + (bench.get("inc") or [])]
lines += [f"+define+{item}" for item in defines(design.get("defines")) + defines(bench.get("defines"))]
lines += sys.argv[2:] + design["files"] + bench["files"]
print("\n".join(lines))
