import argparse
import json
import re
import sys
from pathlib import Path

CHECK = re.compile(r"^(PASS|FAIL|N/A|OPEN|ERROR) ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="console output of a signoff run")
    parser.add_argument("--report", type=Path, help="the run's report.json, for the items of some checks")
    parser.add_argument("--header", required=True, help="first line, saying which run this is")
    parser.add_argument("--items", nargs="*", default=["coverage", "mutants", "frozen", "rtl"])
    args = parser.parse_args()

    if not args.log.exists():
        sys.exit(f"excerpt: no log {args.log}")
    lines = args.log.read_text().splitlines()
    # a make log holds several runs; the excerpt takes the last one
    starts = [index for index, line in enumerate(lines) if line.startswith("signoff ") and " logs in " in line]
    if starts:
        lines = lines[starts[-1]:]
    kept = [line for line in lines if CHECK.match(line) or line.startswith(("figures:", "SIGNOFF ")) or line.startswith("        fail ")]
    if not any(line.startswith("SIGNOFF ") for line in kept):
        sys.exit(f"excerpt: {args.log} holds no verdict")
    out = [f"# {args.header}"] + kept
    if args.report:
        checks = json.loads(args.report.read_text())["checks"]
        out.append("# items of the " + ", ".join(args.items) + " checks, from the run's report")
        for name in args.items:
            for item in checks.get(name, {}).get("items", []):
                out.append(f"{name}/{item['name']}: {item['text']}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
