#!/usr/bin/env python3
# ==============================================================================
# unchain_spare.py : planted fault, a chained spare flop taken off its chain
# ==============================================================================
import re
import sys


def main():
    path, spare = sys.argv[1:3]
    text = open(path).read()
    start = text.index("\nNETS ")
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)((?:\s+\( \S+ \S+ \))+)", text[start:]):
        nets[match.group(1)] = (start + match.start(2), start + match.end(2), match.group(2))

    def net_of(instance, pin):
        for name, (_, _, pins) in nets.items():
            if f"( {instance} {pin} )" in pins:
                return name
        sys.exit(f"unchain_spare: {instance} {pin} is on no net")

    # The next flop's scan input goes back to the hop the spare was put into
    scan_net = net_of(spare, "QN")
    follower = re.findall(r"\( (\S+) SI \)", nets[scan_net][2])
    if len(follower) != 1:
        sys.exit(f"unchain_spare: {scan_net} feeds {len(follower)} scan inputs")
    hop = net_of(spare, "SI")
    tie = net_of(spare, "D")
    edits = {scan_net: (f" ( {follower[0]} SI )", ""), hop: (f" ( {spare} SI )", f" ( {follower[0]} SI )")}
    edits.setdefault(tie, ("", ""))
    for name in sorted(edits, key=lambda net: -nets[net][0]):
        begin, end, pins = nets[name]
        old, new = edits[name]
        if name == tie:
            pins = pins + f" ( {spare} SI )"
        else:
            pins = pins.replace(old, new, 1)
        text = text[:begin] + pins + text[end:]
    open(path, "w").write(text)
    print(f"{spare} off its chain: {follower[0]} SI back on {hop}, {spare} SI on {tie}")


if __name__ == "__main__":
    main()
