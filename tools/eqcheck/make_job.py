#!/usr/bin/env python3
# =============================================================================
# make_job.py : equivalence job folder for one netlist
# =============================================================================

import argparse
import re
import shutil
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--folder", required=True)
parser.add_argument("--wall", type=int, default=3600)
parser.add_argument("libs", nargs="+")
args = parser.parse_args()

folder = Path(args.folder).resolve()
inputs = folder / "in"
inputs.mkdir(parents=True, exist_ok=True)

# Scan outputs leave the top as plain wires, since stitched chains drive them
# and the reference has already lost them
text = Path(args.netlist).resolve().read_text()
header = re.search(r"module\s+avesta_edr\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
ports = [name for name in ports if name != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text = re.sub(r"\boutput(\s*\[8:0\]\s*scan_out\s*;)", r"wire\1", text, count=1)
(inputs / "netlist.v").write_text(text)

shutil.copytree(Path(args.stages).resolve(), inputs / "stages", dirs_exist_ok=True)

template = Path(__file__).with_name("job.yaml.in").read_text()
libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.libs)
job = template.replace("@LIBS@", libs).replace("@WALL@", str(args.wall))
(folder / "job.yaml").write_text(job)
