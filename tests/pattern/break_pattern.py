#!/usr/bin/env python3
"""Deliberate test bug: swap the nets of pat_out[5] and pat_out[6] in a netlist, to see the pattern check fail."""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
body_start = text.index(");")
head, body = text[:body_start], text[body_start:]
body = body.replace("(pat_out[5])", "(swap_net)").replace("(pat_out[6])", "(pat_out[5])").replace("(swap_net)", "(pat_out[6])")
open(target, "w").write(head + body)
