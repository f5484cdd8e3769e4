#!/usr/bin/env python3
# ============================================================================
# frozen_except.py : ECO change list as a sign-off include
# ============================================================================
"""Run as: python3 eco/frozen_except.py --list LIST... --out frozen_except.toml"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    names = []
    for path in options.list:
        with open(path) as handle:
            names += [line.strip() for line in handle if line.strip()]
    if len(set(names)) != len(names):
        print(f"frozen_except: {' '.join(options.list)} name an instance twice")
        return 1

    lines = [
        "# " + "=" * 76,
        "# frozen_except.toml : registers and clock buffers that the ECO changes",
        "# " + "=" * 76,
        f"# Written by eco/frozen_except.py from {' '.join(options.list)}",
        "",
        "[frozen]",
        "except = [",
    ]
    lines += [f"  {json.dumps(name)}," for name in names]
    lines.append("]")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"frozen_except: {len(names)} names written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
