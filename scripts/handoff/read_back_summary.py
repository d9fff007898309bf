"""Hand-off read-back summary"""

import pathlib
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def readers(level):
    """Each hand-off file and the read-back reports that read it."""
    files = {f"{level}.lef": [f"abstract_{corner}" for corner in CORNERS],
             f"{level}.v": [f"timing_{mode}_{corner}" for mode in MODES for corner in CORNERS],
             "6_final.gds": ["gds_cells"],
             f"{level}_physical.v": [],
             "6_final.odb": []}
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = [f"abstract_{corner}"]
        files[f"{level}_{corner}.spef"] = [f"timing_{mode}_{corner}" for mode in MODES]
        for mode in MODES:
            files[f"{level}_{mode}_{corner}.sdc"] = [f"timing_{mode}_{corner}", f"endpoints_{corner}"]
    return files


def verdict(path):
    """PASS, FAIL or CANNOT RUN from a report's last line, else why not."""
    if not path.is_file():
        return "not read (no report)"
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    found = re.match(r"^[\w ]+: (PASS|FAIL|CANNOT RUN)\b(.*)$", last)
    if not found:
        return f"unparsed report ending {last!r}"
    return found[1] + found[2]


def main():
    folder = pathlib.Path(sys.argv[1])
    level = folder.name
    print(f"read-back summary of {level}")
    reports = {"gds_cells": folder / "gds_cells.txt"}
    results = {}
    for name, used in readers(level).items():
        for report in used:
            path = reports.get(report, folder / "readback" / f"{report}.txt")
            results.setdefault(report, verdict(path))

    # Require every endpoint to be constrained in some mode, because case
    # analysis in shift stops the functional checks
    for corner in CORNERS:
        listed = [folder / "readback" / f"unconstrained_{mode}_{corner}.txt" for mode in MODES]
        missing = [path.name for path in listed if not path.is_file()]
        if missing:
            results[f"endpoints_{corner}"] = f"not read (no {' '.join(missing)})"
            continue
        sets = [set(path.read_text().split()) for path in listed]
        never = sorted(set.intersection(*sets))
        counts = ", ".join(f"{len(found)} in {mode}" for found, mode in zip(sets, MODES))
        results[f"endpoints_{corner}"] = (f"FAIL ({len(never)} unconstrained in every mode, such as {never[0]})"
                                          if never else f"PASS (unconstrained {counts}, none in every mode)")

    lines = [f"Read-back of the {level} hand-off", "", "Reports", ""]
    lines += [f"  {report:<18} {result}" for report, result in sorted(results.items())]
    lines += ["", "Files", ""]
    failed = sorted(report for report, result in results.items() if not result.startswith("PASS"))
    for name, used in sorted(readers(level).items()):
        if not (folder / name).is_file():
            state = "MISSING"
            failed.append(name)
        elif not used:
            state = "not read back"
        elif all(results[report].startswith("PASS") for report in used):
            state = f"read by {', '.join(used)}"
        else:
            state = f"FAILED in {', '.join(report for report in used if not results[report].startswith('PASS'))}"
        lines.append(f"  {name:<22} {state}")
    lines += ["", f"read-back of {level}: " + (f"FAIL ({', '.join(failed)})" if failed else "PASS")]
    (folder / "READBACK.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
