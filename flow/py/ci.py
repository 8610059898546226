"""Landing checks, run by `make ci` from the repository root."""

import subprocess
import sys
import time

CHECKS = [
    ("function at the top: lock, design, bench, mutants",
     ["signoff", "run", "signoff/aizpute_nhc.toml", "--only", "lock,design,bench,mutants",
      "--out", "build/ci/function"]),
    ("coverage at the top",
     ["signoff", "run", "signoff/aizpute_nhc.toml", "--only", "coverage",
      "--out", "build/ci/coverage"]),
    ("stripe allocation timing on the RTL",
     ["make", "--no-print-directory", "allocation-check"]),
    ("partition through placement",
     ["make", "--no-print-directory", "ci-place-nhc_port"]),
    ("partition floorplan and scan targets",
     ["make", "--no-print-directory", "check-floorplan-nhc_port"]),
    ("partition constraints before routing",
     ["signoff", "run", "signoff/nhc_port.toml", "--early", "build/nhc_port/4_place.odb",
      "--out", "build/ci/early_nhc_port"]),
    ("top synthesis",
     ["make", "--no-print-directory", "synth-aizpute_nhc"]),
    ("top constraints on the synthesized netlist",
     ["signoff", "run", "signoff/aizpute_nhc.toml", "--early", "build/aizpute_nhc/1_synth.v",
      "--out", "build/ci/early_aizpute_nhc"]),
]


def main():
    passed = 0
    failed = 0
    for title, command in CHECKS:
        start = time.time()
        print(f"ci: {title}: {' '.join(command)}", flush=True)
        result = subprocess.run(command)
        seconds = time.time() - start
        if result.returncode == 0:
            passed += 1
            print(f"ci: PASS {title} ({seconds:.0f} s)", flush=True)
        else:
            failed += 1
            print(f"ci: FAIL {title}, exit {result.returncode} ({seconds:.0f} s)", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
