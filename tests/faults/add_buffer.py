#!/usr/bin/env python3
# ==============================================================================
# add_buffer.py : planted fault, one buffer added to a DEF
# ==============================================================================
import re
import sys


def main():
    path, beside = sys.argv[1:3]
    text = open(path).read()
    match = re.search(r"\n\s*- " + re.escape(beside) + r" \S+ .*?\+ PLACED \( (\d+) (\d+) \) (\S+) ;", text)
    if not match:
        sys.exit(f"add_buffer: no cell {beside} in {path}")
    count = re.search(r"\nCOMPONENTS (\d+) ;", text)
    line = f"\n    - fault_buffer BUFx2_ASAP7_75t_R + PLACED ( {match.group(1)} {int(match.group(2)) + 270} ) {match.group(3)} ;"
    text = text[:count.start()] + f"\nCOMPONENTS {int(count.group(1)) + 1} ;" + line + text[count.end():]
    open(path, "w").write(text)
    print(f"added fault_buffer beside {beside}")


if __name__ == "__main__":
    main()
