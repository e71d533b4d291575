#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

# The rules are make_platform.py's own. This script is kept apart from it
# because the platform's digest covers that script, so any edit there rebuilds
# the platform under the runs that use it.
sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_platform import CONFIG_GUARD, DROPPED_FILE, verify  # noqa: E402

VIEW_FOLDERS = ("lib", "lef", "gds", "yoSys")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", help="a platform folder written by make_platform.py")
    arguments = parser.parse_args()

    out = Path(arguments.platform).resolve()
    config = out / "config.mk"
    if not config.is_file():
        sys.exit(f"platform_check: no config.mk in {out}")
    missing = [folder for folder in VIEW_FOLDERS if not (out / folder).is_dir()]
    if missing:
        sys.exit(f"platform_check: {out} has no {', '.join(missing)} folder")

    # Files the build leaves out
    left = []
    for folder in VIEW_FOLDERS:
        for path in sorted((out / folder).rglob("*")):
            if path.is_file() and DROPPED_FILE.search(path.name):
                left.append(str(path))
    if left:
        sys.exit("platform_check: SLVT and SRAM-Vt files remain in " + ", ".join(left))

    # SLVT refusal in config.mk
    if CONFIG_GUARD not in config.read_text():
        sys.exit(f"platform_check: {config} does not refuse SLVT in ASAP7_USE_VT")

    # SLVT cells, the build's final search
    verify(out)

    views = sum(1 for folder in VIEW_FOLDERS for path in (out / folder).rglob("*") if path.is_file())
    print(f"platform_check: {out} passes, {views} views and no SLVT cell, no SLVT file, SLVT refused in config.mk")


if __name__ == "__main__":
    main()
