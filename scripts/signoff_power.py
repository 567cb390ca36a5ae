"""The instance power table of a sign-off power run and the switching activity that the run applied."""
import re

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class Unreadable(Exception):
    pass


def read_instances(path):
    """{instance: (cell, [internal, switching, leakage, total])} in W, from power/instances.tsv"""
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path}:{number}: not a number in {fields[2:]}")
            power[fields[0]] = (fields[1], values)
    if not power:
        raise Unreadable(f"{path}: no instances")
    return power


def read_activity(path):
    """{port or instance.pin: toggles per second}, from activity/activity.tcl"""
    toggles = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            # the table ends where the run's own code to apply it begins
            if line.startswith("foreach "):
                break
            match = ACTIVITY.match(line)
            if not match:
                raise Unreadable(f"{path}:{number}: unparsed line")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            toggles[name] = float(match.group(2))
    if "clk" not in toggles:
        raise Unreadable(f"{path}: no activity for the clk port")
    return toggles
