#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow.

The LEF copies get an antenna gate area on every input pin, because the kit's
LEFs state none and nets into the macros could then break the antenna rule
unseen. The Liberty copies lose the 0.04 ns pin transition limit, which no
driver meets at the slow corner and which would stop repair_design; the SDC
sets the limit that the flow works to instead.
"""
import os
import pathlib
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
KIT = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"


def lef_copy(text):
    pins = 0
    out = []
    for line in text.splitlines():
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            out.append("      ANTENNAGATEAREA 0.06 ;")
            pins += 1
    if pins == 0:
        raise SystemExit("no input pins found")
    return "\n".join(out) + "\n", pins


def lib_copy(text):
    out, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        raise SystemExit("no 0.04 ns transition limit found")
    return out, count


def main(out_dir):
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        lef, pins = lef_copy((KIT / "lef" / f"{name}.lef").read_text())
        (out_dir / f"{name}.lef").write_text(lef)
        lib, limits = lib_copy((KIT / "lib" / f"{name}_TT_1p8V_25C.lib").read_text())
        (out_dir / f"{name}_TT_1p8V_25C.lib").write_text(lib)
        print(f"{name}: {pins} input pins with antenna area, {limits} transition limits removed")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/flow/macros")
