#!/usr/bin/env python3
"""Run one flow step with its output in a log, and record its run time."""
import resource
import subprocess
import sys
import time
from pathlib import Path


def main():
    log = Path(sys.argv[1])
    command = sys.argv[sys.argv.index("--") + 1:]
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    peak_mb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024
    summary = f"{log.stem}: {seconds:.0f} s, {peak_mb:.0f} MB peak, exit {result.returncode}"
    log.with_suffix(".time").write_text(summary + "\n")
    if result.returncode:
        lines = log.read_text(errors="replace").splitlines()
        print("\n".join(lines[-30:]), file=sys.stderr)
        print(f"{summary}, see {log}", file=sys.stderr)
        sys.exit(result.returncode)
    print(summary)


if __name__ == "__main__":
    main()
