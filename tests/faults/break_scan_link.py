"""Broken scan chain link"""

import argparse
import re
import sys


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def instance_span(text, name):
    """Return the start and end of an instance's connection list in the netlist."""
    plain = re.escape(name)
    match = re.search(rf"^\s*\w+\s+(?:\\{plain}\s|{plain})\s*\(", text, re.M)
    if not match:
        sys.exit(f"break scan link: no instance {name} in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def scan_input(text, span):
    found = re.search(r"\.SI\(\s*([^()]*?)\s*\)", text[span[0]:span[1]])
    if not found:
        sys.exit("break scan link: the flop has no SI connection")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--stage", type=int, default=1, help="flop that drops off the chain, counted from scan_in")
    parser.add_argument("--unlisted", action="store_true", help="take the flop out of the chain list too")
    arguments = parser.parse_args()

    # Find the flop to skip and the one after it
    with open(arguments.chains) as handle:
        lines = handle.readlines()
        for line in lines:
            words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
            if len(words) > 4 and words[0] == "chain" and int(words[1]) == arguments.chain:
                flops = [unescape(word) for word in words[4:]]
                break
        else:
            sys.exit(f"break scan link: no chain {arguments.chain} in {arguments.chains}")
    if arguments.stage + 1 >= len(flops):
        sys.exit(f"break scan link: chain {arguments.chain} has only {len(flops)} flops")
    skipped, follower = flops[arguments.stage], flops[arguments.stage + 1]

    # Connect the follower's scan input to the skipped flop's scan input
    with open(arguments.netlist) as handle:
        text = handle.read()
    source = scan_input(text, instance_span(text, skipped)).group(1)
    span = instance_span(text, follower)
    target = scan_input(text, span)
    start, end = span[0] + target.start(1), span[0] + target.end(1)
    print(f"break scan link: {follower} SI from {target.group(1)} to {source}, so {skipped} leaves chain {arguments.chain}")
    with open(arguments.netlist, "w") as handle:
        handle.write(text[:start] + source + text[end:])

    # Drop the flop from its line of the chain list, so that the list matches the netlist's chain
    if arguments.unlisted:
        with open(arguments.chains, "w") as handle:
            for line in lines:
                words = [braced or bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]
                if len(words) > 4 and words[0] == "chain" and int(words[1]) == arguments.chain:
                    kept = ["{" + word + "}" for word in words[4:] if unescape(word) != skipped]
                    line = " ".join(words[:3] + [str(len(kept))] + kept) + "\n"
                handle.write(line)
        print(f"break scan link: {skipped} taken out of chain {arguments.chain} in {arguments.chains}")


if __name__ == "__main__":
    main()
