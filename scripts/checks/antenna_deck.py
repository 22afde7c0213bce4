#!/usr/bin/env python3
"""Write the strict form of the kit's antenna deck, at run time, as decks that run side by side.

usage: antenna_deck.py KIT_DECK OUT_DIR --core-box X1,Y1,X2,Y2

The kit's deck takes a net as protected as soon as any diffusion is joined to
it, on whatever layer, so a gate that its driver reaches only through a higher
metal passes even while the lower metals are cut off from the driver during
manufacture. The strict form evaluates every layer's ratio on the net as it
stands once that layer is made: a net counts as protected on a layer only if a
diffusion of more than 0.16 um2 is already joined to it at that layer or below,
and then adds nothing to the cumulative ratio.

On one thread the kit's deck extracts the nets again for every one of its 13
layers, each time with every layer below, which takes hours on this die. So
the strict form is split: OUT_DIR/NAME.drc for each layer ratio of the kit's
list (m1_ratio to tm2_ratio) joins the layers up to its own and writes the
ratio of each gate to NAME.csv, and OUT_DIR/rules.drc runs the kit's other
rules (Ant.a, Ant.c, Ant.g, Ant.h, Ant.i) with every layer joined.
antenna_report.py adds the layer ratios up and applies the limits of Ant.b and
Ant.d, which the kit's deck would apply after its loop.

A ratio file leaves out the gates inside the core box whose ratio is 0, so
the report adds up exact ratios. Gates outside the core box, in the pad ring,
are all written.

Each edit must match the kit's deck exactly once; otherwise the script stops,
since a deck that was not made strict must never pass.
"""
import argparse
import pathlib
import re
import sys

LAYERS = ["m1_ratio", "v1_ratio", "m2_ratio", "v2_ratio", "m3_ratio", "v3_ratio", "m4_ratio",
          "v4_ratio", "m5_ratio", "tv1_ratio", "tm1_ratio", "tv2_ratio", "tm2_ratio"]

STRICT = [
    # each layer's ratio sees the diffusion joined so far, and a protected
    # net adds nothing
    ("{ var => eval(layer.to_s) },", "{ 'd' => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]

LOOP_END = "  previous = layer\nend\n"
EVALUATION = "  antenna_ratios[ratio_name] = evaluate_nets("
ANT_AC = "# Rule Ant.a:"
CUMULATIVE = "# Cumulative Antenna Ratio Calculations"
ANT_G = "# Rule Ant.g:"
BASE_LAYER = "# diode existence flag"

DUMP = r"""
# Added at run time: this layer's ratio of every gate whose ratio is not 0,
# and of every gate outside the core box
strict_values = antenna_ratios['{name}']
strict_scale = dbu
File.open($ratios, 'w') do |file|
  file.puts('x_dbu,y_dbu,gate_area_um2,ratio')
  count = 0
  strict_values.data.each do |shape|
    value = shape.properties['{name}']
    raise "strict deck: a gate without {name}" if value.nil?
    center = shape.bbox.center
    x = center.x * strict_scale
    y = center.y * strict_scale
    inside = x > {x1} && x < {x2} && y > {y1} && y < {y2}
    next if inside && value <= 0
    file.puts(format('%d,%d,%.4f,%.6g', center.x, center.y, shape.area * strict_scale * strict_scale, value))
    count += 1
  end
  logger.info("strict deck: {name} of #{{count}} gates written to #{{$ratios}}")
end
"""


def once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        sys.exit(f"antenna_deck.py: expected one '{old}' in the kit's deck ({what}), found {count}")
    return text.replace(old, new)


def cut(text, start, end, what):
    """Removes the text from the line holding start up to the line holding end."""
    for anchor in (start, end):
        if text.count(anchor) != 1:
            sys.exit(f"antenna_deck.py: expected one '{anchor}' in the kit's deck ({what}), found {text.count(anchor)}")
    head = text.rfind("\n", 0, text.index(start)) + 1
    tail = text.rfind("\n", 0, text.index(end)) + 1
    if tail <= head:
        sys.exit(f"antenna_deck.py: '{end}' does not follow '{start}' in the kit's deck ({what})")
    return text[:head] + text[tail:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit_deck")
    parser.add_argument("out_dir")
    parser.add_argument("--core-box", required=True, metavar="X1,Y1,X2,Y2")
    arguments = parser.parse_args()

    kit = pathlib.Path(arguments.kit_deck).resolve()
    text = kit.read_text()
    for old, new in STRICT:
        text = once(text, old, new, "strict")

    # the rule values lie beside the kit's deck
    found = re.findall(r"^[ \t]*script_dir = .*$", text, re.M)
    if len(found) != 1:
        sys.exit(f"antenna_deck.py: expected one script_dir line in {kit}, found {len(found)}")
    indent = found[0][: len(found[0]) - len(found[0].lstrip())]
    text = text.replace(found[0], f"{indent}script_dir = '{kit.parent}'")

    for name in LAYERS:
        if f"'{name}'" not in text:
            sys.exit(f"antenna_deck.py: the kit's deck has no layer ratio {name}")
    x1, y1, x2, y2 = (float(value) for value in arguments.core_box.split(","))
    out = pathlib.Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)

    # The other rules: Ant.a and Ant.c, then the layers joined without any
    # evaluation, then Ant.g, Ant.h and Ant.i on the whole nets.
    rules = once(text, EVALUATION, "  antenna_ratios[ratio_name] = nil && evaluate_nets(", "rules")
    rules = cut(rules, BASE_LAYER, ANT_G, "rules")
    (out / "rules.drc").write_text(rules)

    # One deck for each layer ratio
    layer_text = cut(text, ANT_AC, CUMULATIVE, "layers")
    layer_text = once(layer_text, EVALUATION,
                      "  antenna_ratios[ratio_name] = ratio_name != $only_ratio ? nil : evaluate_nets(", "layers")
    end = layer_text.index(LOOP_END) if layer_text.count(LOOP_END) == 1 else None
    if end is None:
        sys.exit(f"antenna_deck.py: expected one end of the layer loop in the kit's deck, found {layer_text.count(LOOP_END)}")
    loop = layer_text[:end] + "  previous = layer\n  break if ratio_name == $only_ratio\nend\n"
    for name in LAYERS:
        deck = loop.replace("$only_ratio", f"'{name}'")
        deck += DUMP.format(name=name, x1=x1, y1=y1, x2=x2, y2=y2)
        (out / f"{name}.drc").write_text(deck)
    print(f"antenna_deck.py: rules.drc and {len(LAYERS)} layer decks written to {out}")


if __name__ == "__main__":
    main()
