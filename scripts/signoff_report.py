import hashlib
import json
import os


def layout_problems(report, def_file):
    """reasons why the sign-off run of report did not judge def_file; empty when it did"""
    if not os.path.isfile(report):
        return [f"no sign-off report {report}, so its parasitics cannot be matched to {def_file}"]
    try:
        with open(report) as f:
            inputs = json.load(f)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return [f"sign-off report {report} lists no inputs ({error})"]
    with open(def_file, "rb") as f:
        digest = hashlib.sha256(f.read()).hexdigest()
    if digest not in inputs.values():
        return [f"{def_file} is not the layout that {report} judged: run the sign-off command on it first"]
    return []
