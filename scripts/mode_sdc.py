#!/usr/bin/env python3
"""Print the SDC files of one mode of a level, from signoff/LEVEL.toml.

Usage: scripts/mode_sdc.py LEVEL MODE

The hand-off views (Makefile) and the flow-to-sign-off gap
(flow/level.mk) read the mode's constraints from here, so that both take
the same list. A mode that the configuration does not name is an error.
"""

import sys
import tomllib


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    level, name = sys.argv[1:]
    with open(f"signoff/{level}.toml", "rb") as handle:
        modes = [mode for mode in tomllib.load(handle).get("mode", []) if mode.get("name") == name]
    if len(modes) != 1:
        sys.exit(f"signoff/{level}.toml: {len(modes)} modes named {name}, expected 1")
    print(*modes[0]["sdc"])


if __name__ == "__main__":
    main()
