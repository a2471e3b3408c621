#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# kit_models.py : kit cell models under every threshold flavour's name
# ---------------------------------------------------------------------------
import pathlib
import re
import sys

# The kit ships models of the R cells alone. The L and SL cells share their
# function, so each R module is copied under their names.
FLAVOURS = ("L", "SL")


def write_models(kit_files, out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    written = []
    for path in kit_files:
        text = pathlib.Path(path).read_text()
        copies = []
        for match in re.finditer(r"\bmodule\s+\w+_ASAP7_75t_R\b.*?\bendmodule\b", text, re.S):
            for flavour in FLAVOURS:
                copies.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", match.group(0), count=1))
        target = out / ("cells_" + pathlib.Path(path).name)
        target.write_text(text + "\n" + "\n".join(copies) + "\n")
        written.append(str(target))
    return written


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: kit_models.py OUT_DIR KIT_FILE...")
    print("\n".join(write_models(sys.argv[2:], sys.argv[1])))
