"""Writes the design.json of the change order's source tree from the base revision's."""

import json
import pathlib
import sys

# The file is written in the first folder, and its paths name the second, where the copy ends up.
FOLDER, SOURCE = sys.argv[1:3]
base = json.loads(pathlib.Path(FOLDER, "design.json").read_text())


def moved(paths):
    return [f"{SOURCE}/{path}" for path in paths]


# The change order's two units come after the base's files.
design = dict(base)
design["files"] = moved(base["files"] + ["rtl/pbr_history_rule.sv", "rtl/pbr_history_fields.sv"])
design["model"] = f"{SOURCE}/{base['model']}"
bench = dict(base["bench"])
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])

# The host run goes on with the history burst and then the history cases, with an engine reset
# between them, because only the history test plays host accesses between tones and expects history
# rejects in STATUS. The bench holds twelve runs at most, so the cases share the one run.
runs = ["+test=host +case=history,history_weak" if run == "+test=host" else run for run in bench["plusargs"]]
runs = [run + f" +cases={SOURCE}/tests/cases" if "+case=" in run else run for run in runs]
bench["plusargs"] = runs
design["bench"] = bench

pathlib.Path(FOLDER, "design.json").write_text(json.dumps(design, indent=2) + "\n")
