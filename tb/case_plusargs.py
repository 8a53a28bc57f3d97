#!/usr/bin/env python3
# Testbench plusargs from a case description

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Print the testbench plusargs that a case folder needs.")
    parser.add_argument("case", help="case folder with case.json")
    args = parser.parse_args()

    path = os.path.join(args.case, "case.json")
    try:
        with open(path) as handle:
            case = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"case_plusargs: cannot read {path}: {error}")

    camera = case["camera"]
    plusargs = (f"+case={os.path.abspath(args.case)} +case_variant={case['variant']} "
                f"+cam_h_blank={camera['h_blank']} +cam_v_blank={camera['v_blank']}")

    # hold a dense set's frames to the frame limit of its budget
    if "dense_budget" in case:
        plusargs += f" +frame_limit_us={case['dense_budget']['frame_limit_us']}"
    print(plusargs)


if __name__ == "__main__":
    main()
