#!/usr/bin/env python3
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS", start)
components, count = re.subn(r"(- \S+ (?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t)_R ", r"\1_SL ", text[start:end])
if count == 0:
    sys.exit(f"no RVT cells in {source}")
open(copy, "w").write(text[:start] + components + text[end:])
print(f"{count} RVT cells made SLVT")
