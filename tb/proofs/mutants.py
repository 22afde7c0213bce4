#!/usr/bin/env python3
"""Writes the original and the mutated copy of a module for the mutant proofs."""
import argparse
import os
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
        # A fetch that meets a pending write turns into a write, so the read is lost
        text = replace_once(text, "assign write   = !fetch;", "assign write   = !fetch || write_pending;")
    return text


MUTANTS = {"rescreen-top": rescreen_top, "tile-accum": tile_accum}


def sram_copies(rtl, folder):
    # One wrapper copy for each tile-sum SRAM, each with the macro model of its own index
    text = open(rtl).read()
    for index in range(3):
        copy = replace_once(text, "module dsr_sram_512x64 (", "module dsr_sram_512x64_%d (" % index)
        copy = replace_once(copy, "RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (",
                            "proof_sram_512x64 #(.INDEX(%d)) u_macro (" % index)
        open("%s/dsr_sram_512x64_%d.sv" % (folder, index), "w").write(copy)


parser = argparse.ArgumentParser()
parser.add_argument("mutant", choices=sorted(MUTANTS))
parser.add_argument("rtl")
parser.add_argument("original")
parser.add_argument("mutated")
parser.add_argument("--bad", action="store_true")
parser.add_argument("--sram", help="SRAM wrapper to copy beside the outputs")
args = parser.parse_args()

text = open(args.rtl).read()
open(args.original, "w").write(text)
open(args.mutated, "w").write(MUTANTS[args.mutant](text, args.bad))
if args.sram:
    sram_copies(args.sram, os.path.dirname(os.path.abspath(args.original)))
