#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop taken out of its chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # SCAN FLOPS
    flops = {}
    for match in re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(PIN.findall(match.group(2)))
        if "SI" in pins and "QN" in pins:
            flops[match.group(1)] = {"pins": pins, "span": match.span(2)}
    if not flops:
        sys.exit(f"break_link: no SDFH flop with SI and QN in {args.netlist}")

    # A direct link from the QN of one flop to the SI of the next
    driver = {flop["pins"]["QN"]: name for name, flop in flops.items()}
    links = sorted((name, driver[flop["pins"]["SI"]]) for name, flop in flops.items()
                   if flop["pins"]["SI"] in driver)
    if not links:
        sys.exit("break_link: no direct scan link to change")
    follower, skipped = links[len(links) // 2]

    # The follower shifts from whatever fed the skipped flop.
    start, end = flops[follower]["span"]
    # An escaped name ends at white space, so it keeps one before the parenthesis.
    source = flops[skipped]["pins"]["SI"]
    if source.startswith("\\"):
        source += " "
    body, count = re.subn(r"\.SI\(\s*" + re.escape(flops[follower]["pins"]["SI"]) + r"\s*\)",
                          lambda match: f".SI({source})", text[start:end])
    if count != 1:
        sys.exit(f"break_link: SI of {follower} not found once")

    with open(args.out, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"break_link: {skipped} skipped, {follower} now shifts from {flops[skipped]['pins']['SI']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
