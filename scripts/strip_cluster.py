#!/usr/bin/env python3
"""Copy a DEF without some cells of one spare cluster.

The spare check must fail on the copy. Usage:
strip_cluster.py GOOD.def BAD.def CLUSTER MASTER_PREFIX...
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    source, target, cluster = sys.argv[1:4]
    prefixes = tuple(sys.argv[4:])
    text = open(source).read()

    # components of the cluster whose master starts with a prefix
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"strip_cluster: no COMPONENTS in {source}")
    entry = re.compile(r"^\s*- (" + re.escape(cluster) + r"_\S+) (\S+) .*?;\n", re.M | re.S)
    names = []
    kept = []
    start = 0
    for match in entry.finditer(section.group(2)):
        if match.group(2).startswith(prefixes):
            names.append(match.group(1))
            kept.append(section.group(2)[start:match.start()])
            start = match.end()
    kept.append(section.group(2)[start:])
    if not names:
        sys.exit(f"strip_cluster: no cell of {cluster} with a master {' or '.join(prefixes)}")
    count = int(section.group(1)) - len(names)
    components = f"COMPONENTS {count} ;\n" + "".join(kept)
    text = text[:section.start()] + components + text[section.start(2) + len(section.group(2)):]

    # their pins on the nets
    pins = re.compile(r"\( (?:" + "|".join(re.escape(name) for name in names) + r") \S+ \) ?")
    nets = re.search(r"^NETS \d+ ;\n.*?^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit(f"strip_cluster: no NETS in {source}")
    text = text[:nets.start()] + pins.sub("", nets.group(0)) + text[nets.end():]

    with open(target, "w") as file:
        file.write(text)
    print(f"strip_cluster: {len(names)} cells of {cluster} removed ({' '.join(sorted(names))}) in {target}")


if __name__ == "__main__":
    main()
