import fnmatch
import glob
import json
import re
import sys
from pathlib import Path

report_file = Path(sys.argv[1])
patterns = sys.argv[2:]
if not report_file.is_file():
    print(f"FAIL gatesim: no report {report_file}")
    sys.exit(1)
check = json.loads(report_file.read_text())["checks"].get("gatesim")
if check is None:
    print(f"FAIL gatesim: {report_file} holds no gatesim check")
    sys.exit(1)

# a check that could not run has only an item named run
failed = 0
for item in check["items"]:
    if item["name"] == "run":
        print(f"FAIL gatesim: {item['text']}")
        failed += 1

# BIST lines of the runs on the final netlist, from every start
logs = report_file.parent / "gatesim" / "final"
for pattern in patterns:
    items = [item for item in check["items"] if fnmatch.fnmatchcase(item["name"], f"final/{pattern}")]
    if not items:
        print(f"FAIL gatesim final/{pattern}: no result")
        failed += 1
    for item in items:
        run = item["name"].removeprefix("final/")
        lines = []
        for path in sorted(logs.glob(f"run.{glob.escape(run)}.*.log")):
            for line in path.read_text(errors="replace").splitlines():
                if re.match(r"BIST |FIGURE bist_cycles ", line) and line not in lines:
                    lines.append(line)
        status = "PASS" if item["status"] == "pass" else "FAIL"
        failed += status == "FAIL"
        print(f"{status} gatesim final/{run}: {item['text']}" + "".join(f"; {line}" for line in lines))

sys.exit(1 if failed else 0)
