#!/usr/bin/env python3
"""Writes the cells that an ECO removed, from its report, into the except list of a sign-off configuration.

usage: frozen_except.py REPORT CONFIG [--check]
The list stands between the lines '# removed begin' and '# removed end'.
"""

import re
import sys


def main():
    report, config = sys.argv[1:3]
    check = "--check" in sys.argv[3:]
    removed = sorted(re.findall(r"^  removed (\S+)$", open(report).read(), re.M))
    counted = re.search(r"^cells removed: (\d+)$", open(report).read(), re.M)
    if counted is None or int(counted.group(1)) != len(removed):
        sys.exit("frozen_except: %s does not list every removed cell" % report)
    text = open(config).read()
    match = re.search(r"(# removed begin\n)(.*?)(# removed end\n)", text, re.S)
    if match is None:
        sys.exit("frozen_except: %s has no '# removed begin' and '# removed end' lines" % config)
    lines = ["except = ["]
    lines += ['  "%s",' % name for name in removed]
    lines.append("]")
    block = "\n".join(lines) + "\n"
    if check:
        if match.group(2) != block:
            sys.exit("frozen_except: the except list of %s differs from %s: run make frozen-except" % (config, report))
        print("frozen_except: %s lists the %d removed cells" % (config, len(removed)))
        return
    open(config, "w").write(text[:match.start(2)] + block + text[match.end(2):])
    print("frozen_except: %d removed cells written into %s" % (len(removed), config))


if __name__ == "__main__":
    main()
