#!/usr/bin/env python3
"""Copies of the macros' Liberty views without power, for the sign-off's power and
IR analysis, which adds the specification's macro power on top of the views."""
import argparse
import os
import re
import sys


def strip_power(text):
    """The view with every internal_power group removed and its leakage at 0."""
    kept = []
    position = 0
    removed = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while end < len(text):
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        if depth:
            raise ValueError("an internal_power group is not closed")
        kept.append(text[position:match.start()])
        position = end + 1
        removed += 1
    kept.append(text[position:])
    text, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", "".join(kept))
    return text, removed, leakages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("macros", nargs="+")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for macro in arguments.macros:
        source = os.path.join(arguments.platform, "lib", "NLDM", f"{macro}.lib")
        try:
            text, removed, leakages = strip_power(open(source).read())
        except (OSError, ValueError) as error:
            print(f"FAIL {macro}: {error}")
            return 1
        if not removed or leakages != 1 or re.search(r"\b(internal_power|leakage_power)\s*\(", text):
            print(f"FAIL {macro}: {removed} internal_power groups and {leakages} leakage values in {source}")
            return 1
        with open(os.path.join(arguments.out, f"{macro}.lib"), "w") as target:
            target.write(f"/* {macro} from {source}, with internal power and leakage removed by "
                         f"scripts/macro_views.py */\n")
            target.write(text)
        print(f"{macro}: {removed} internal_power groups removed, leakage 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
