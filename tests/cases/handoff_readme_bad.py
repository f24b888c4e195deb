#!/usr/bin/env python3
"""A hand-off folder that the README generator must refuse: every expected file with a placeholder line, except an
empty idle power report, and the views stage's unresolved func.sdc left beside them.

Usage: handoff_readme_bad.py FOLDER
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from handoff_readme import TOP, expected  # noqa: E402

folder = Path(sys.argv[1])
folder.mkdir(parents=True)
for name in expected():
    (folder / name).write_text("" if name == f"{TOP}_power_idle.rpt" else "placeholder\n")
(folder / "func.sdc").write_text("source /opt/signoff/sdc.tcl\n")
