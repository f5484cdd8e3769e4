#!/usr/bin/env python3
# ============================================================================
# compare_builds.py : stage databases of two builds, byte for byte
# ============================================================================
"""Run as: python3 scripts/compare_builds.py BUILD_A BUILD_B
Each argument is a build folder holding tfe/ and tfe_eco/. Prints the SHA-256
of every stage file of both builds and exits non-zero if any file is missing
or differs."""

import hashlib
import pathlib
import sys

STAGES = {
    "tfe": ["1_synth.v", "2_floorplan.odb", "3_pdn.odb", "4_gpl.odb", "5_place.odb", "6_cts.odb",
            "7_grt_route.odb", "7_grt.odb", "8_route.odb", "9_repair.odb", "9_repair_2.odb", "final.odb", "final.def",
            "final.v", "final.gds"],
    "tfe_eco": ["eco_grt.odb", "eco_route.odb", "eco_repair.odb", "final.odb", "final.def", "final.v",
                "final.gds"],
}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


def main(argv):
    if len(argv) != 3:
        print(__doc__)
        return 2
    builds = [pathlib.Path(argument) for argument in argv[1:]]
    failed = 0
    for level, files in STAGES.items():
        for name in files:
            hashes = []
            for build in builds:
                path = build / level / name
                hashes.append(digest(path) if path.is_file() else None)
            if None in hashes:
                status = "MISSING"
            elif hashes[0] == hashes[1]:
                status = "EQUAL"
            else:
                status = "DIFFER"
            failed += status != "EQUAL"
            shown = [value[:16] if value else "-" for value in hashes]
            print(f"{status:<8} {level + '/' + name:<28} {shown[0]}  {shown[1]}")
    print(f"{'FAILED' if failed else 'PASSED'}: {failed} stage files missing or different")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
