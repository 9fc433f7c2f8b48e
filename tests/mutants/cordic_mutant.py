#!/usr/bin/env python3
import sys

ORIGINAL = "                                     : y_previous - (x_previous >>> (i - 1));\n"
MUTATED = ("                                     : ((i == 13) ? (y_previous & ~18'sd32) : y_previous)"
           " - (x_previous >>> (i - 1));\n")
LINE = 89


def main():
    source, target = sys.argv[1:3]
    lines = open(source).readlines()

    # the mutant is pinned to one line, so any edit of the original stops the check here
    if len(lines) < LINE or lines[LINE - 1] != ORIGINAL:
        sys.exit(f"{source}:{LINE}: not the expected subtract arm, the mutant is stale")
    if sum(line == ORIGINAL for line in lines) != 1:
        sys.exit(f"{source}: the subtract arm appears more than once")
    if lines[0] != "module corr_cordic_vector #(\n":
        sys.exit(f"{source}:1: not the expected module line")

    lines[LINE - 1] = MUTATED
    lines[0] = "module corr_cordic_vector_mutant #(\n"
    open(target, "w").writelines(lines)


if __name__ == "__main__":
    main()
