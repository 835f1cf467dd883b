#!/usr/bin/env python3
# =============================================================================
# timed.py : run a command, log its time and peak memory
# =============================================================================
import csv
import os
import resource
import subprocess
import sys
import time
from pathlib import Path

if len(sys.argv) < 4:
    sys.exit("usage: timed.py LOG NAME COMMAND ...")
log = Path(sys.argv[1])
name = sys.argv[2]
command = sys.argv[3:]

# make -n still runs a recipe that names $(MAKE), so that a dry run of the
# chain would log empty parts: under -n the command runs and nothing is logged
flags = os.environ.get("MAKEFLAGS", "").split()
if flags and not flags[0].startswith("-") and "n" in flags[0]:
    sys.exit(subprocess.call(command))

start = time.time()
code = subprocess.call(command)
end = time.time()

# ru_maxrss of the children is that of the largest process waited for, in kB
peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024.0

log.parent.mkdir(parents=True, exist_ok=True)
new = not log.exists()
with log.open("a", newline="") as handle:
    writer = csv.writer(handle)
    if new:
        writer.writerow(["part", "start_utc", "end_utc", "minutes", "peak_process_gb", "exit"])
    writer.writerow([name,
                     time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(start)),
                     time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(end)),
                     "%.1f" % ((end - start) / 60.0), "%.1f" % (peak_mb / 1024.0), code])
sys.exit(code)
