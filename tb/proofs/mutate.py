#!/usr/bin/env python3
"""Writes the original and the mutated copy of dsr_video_in for the slot flush proof."""
import argparse
import sys


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("mutate.py: expected one '%s', found %d" % (old, text.count(old)))
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("rtl")
parser.add_argument("original")
parser.add_argument("mutant")
parser.add_argument("--long-slots", action="store_true")
args = parser.parse_args()

text = open(args.rtl).read()
if args.long_slots:
    text = replace_once(text, "slot_left  <= next_w - 13'd1;", "slot_left  <= next_w;")
open(args.original, "w").write(text)

text = replace_once(text, "module dsr_video_in (", "module dsr_video_in_mutant (")
text = replace_once(text, "slot_flush <= go_flush;", "slot_flush <= 1'b1;")
open(args.mutant, "w").write(text)
