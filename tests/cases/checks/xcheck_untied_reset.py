#!/usr/bin/env python3
# Tie one flip-flop's reset inactive in a netlist copy

import re
import sys

source, target = sys.argv[1], sys.argv[2]
instance = sys.argv[3] if len(sys.argv) > 3 else "u_combiner.rs_valid_q_reg"

text = open(source).read()

# find the instance and its reset pin
pattern = re.compile(r"(\\" + re.escape(instance) + r"\s*\((?:(?!\);).)*?\.RESET_B\()([^()]*)(\))", re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"{instance} with a RESET_B pin is not in {source}")

print(f"{instance}: RESET_B {match.group(2).strip()} -> 1'b1")
open(target, "w").write(text[:match.start(2)] + "1'b1" + text[match.end(2):])
