#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

run, case, out = (Path(argument) for argument in sys.argv[1:4])
timing = run / "timing" if (run / "timing").is_dir() else run
shutil.rmtree(out, ignore_errors=True)
for report in sorted(timing.glob("*/*/*.rpt")):
    target = out / "timing" / report.relative_to(timing)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(report, target)

for line in case.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    action, mode, corner, name, *rest = line.split(maxsplit=5 if line.startswith("insert") else 4)
    (path,) = (out / "timing" / mode).glob(f"{corner}_*/{name}")
    if action == "remove":
        path.unlink()
    elif action == "insert":
        number, text = rest
        lines = path.read_text().splitlines(keepends=True)
        lines.insert(int(number) - 1, text + "\n")
        path.write_text("".join(lines))
    else:
        sys.exit(f"{case}: unknown action {action}")
