#!/usr/bin/env python3
"""Writes the original and the mutated copy of a module for the mutant proofs."""
import argparse
import sys


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("mutants.py: expected one '%s', found %d" % (old, text.count(old)))
    return text.replace(old, new)


def rescreen_top(text, bad):
    # The flop of top_at[12] keeps its clock and soft reset and loses only the
    # chip reset, as in the netlist mutant, so it becomes a register of its own.
    text = replace_once(text, "module dsr_rescreen (", "module dsr_rescreen_mutant (")
    text = replace_once(text, "        top_at[c]   <= top_at[c - 1];",
                        "        top_at[c]   <= (c == 13) ? top_stale : top_at[c - 1];")
    hold = "top_stale | top_at[11]" if bad else "top_at[11]"
    text = replace_once(text, "  // Error row reads, cycle S+12\n",
                        "  logic top_stale;\n\n"
                        "  always_ff @(posedge clk) begin\n"
                        "    top_stale <= soft_reset ? 1'b0 : %s;\n"
                        "  end\n\n"
                        "  // Error row reads, cycle S+12\n" % hold)
    return text


def tile_accum(text, bad):
    text = replace_once(text, "module dsr_tile_accum (", "module dsr_tile_accum_mutant (")
    text = replace_once(text, "write_pending <= u_valid || (write_pending && fetch);",
                        "write_pending <= u_valid || !(write_pending && fetch);")
    if bad:
        # writes to the tile of the register even when a fetch meets them
        text = replace_once(text, "assign write   = !fetch;", "assign write   = !fetch || write_pending;")
    return text


MUTANTS = {"rescreen-top": rescreen_top, "tile-accum": tile_accum}

parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("rtl")
parser.add_argument("original")
parser.add_argument("mutated")
parser.add_argument("--bad", action="store_true")
args = parser.parse_args()

text = open(args.rtl).read()
open(args.original, "w").write(text)
open(args.mutated, "w").write(MUTANTS[args.mutant](text, args.bad))
