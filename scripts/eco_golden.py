#!/usr/bin/env python3
# ============================================================================
# eco_golden.py : release 1.3 synthesis with the WEST_STALL change
# ============================================================================
"""Writes the 1.3 synthesized netlist with the release 1.5 change added in
its own net names. It is the middle of the two-step equivalence: the patched
RTL against this netlist, and this netlist against the routed 1.5 layout.

The cells carry the names of the spares that the layout uses, and repeaters
are left out. Net names are those of synthesis, which the layout's repair
buffers stand behind.
"""

import argparse
import re
import sys

# New cells: master, name, pins. Registers are plain flops with the reset
# pin tied high, as the layout's spare flops are in functional mode.
CELLS = [
    ("sg13g2_tiehi",     "west_stall_tie",   {"L_HI": "west_stall_one"}),
    ("sg13g2_buf_4",     "spare_75_buf4",    {"A": "west_tvalid", "X": "west_stall_valid"}),
    ("sg13g2_nand2_1",   "spare_75_nand2_a", {"A": "west_stall_valid", "B": "_011966_", "Y": "west_beat_offered_n"}),
    ("sg13g2_nor2_1",    "spare_75_nor2_a",  {"A": "west_beat_offered_n", "B": "west_tready",
                                              "Y": "west_beat_held"}),
    ("sg13g2_dfrbpq_1",  "spare_75_flop",    {"D": "west_beat_held", "CLK": "clk", "RESET_B": "west_stall_one",
                                              "Q": "west_stall_held"}),
    ("sg13g2_nand2_1",   "spare_95_nand2_b", {"A": "west_stall_held", "B": "\\u_packet.parse_state[1] ",
                                              "Y": "west_stall_frame_n"}),
    ("sg13g2_nor2_1",    "spare_95_nor2_a",  {"A": "west_stall_frame_n", "B": "\\u_packet.parse_state[0] ",
                                              "Y": "west_stall_set"}),
    ("sg13g2_nand2_1",   "spare_95_nand2_a", {"A": "_011972_", "B": "\\u_packet.config_memory_write_data[10] ",
                                              "Y": "west_stall_clear_n"}),
    ("sg13g2_a21oi_1",   "spare_95_aoi21",   {"A1": "\\u_packet.register_file.west_stall ", "A2": "west_stall_clear_n",
                                              "B1": "west_stall_set", "Y": "west_stall_hold_n"}),
    ("sg13g2_inv_1",     "west_stall_reset_inv", {"A": "\\u_reset.reset_n ", "Y": "west_stall_reset"}),
    ("sg13g2_nor2_1",    "spare_95_nor2_b",  {"A": "west_stall_hold_n", "B": "west_stall_reset",
                                              "Y": "west_stall_next"}),
    ("sg13g2_dfrbpq_1",  "spare_95_flop",    {"D": "west_stall_next", "CLK": "clk", "RESET_B": "west_stall_one",
                                              "Q": "\\u_packet.register_file.west_stall "}),
    ("sg13g2_mux2_1",    "spare_82_mux2",    {"A0": "_056957_", "A1": "\\u_packet.register_file.west_stall ", "S": "_026637_",
                                              "X": "west_stall_read_data"}),
    ("sg13g2_mux2_1",    "spare_71_mux2",    {"A0": "\\u_output.header_status[10] ", "A1": "\\u_packet.register_file.west_stall ",
                                              "S": "\\u_controller.result_request ", "X": "west_stall_header_next"}),
    ("sg13g2_dfrbpq_1",  "spare_71_flop",    {"D": "west_stall_header_next", "CLK": "_000705_",
                                              "RESET_B": "west_stall_one", "Q": "\\u_output.header_status[10] "}),
    ("sg13g2_a21oi_1",   "spare_71_aoi21",   {"A1": "\\u_output.header_status[10] ", "A2": "_034817_", "B1": "_052886_",
                                              "Y": "header_bit_26_n"}),
    ("sg13g2_inv_1",     "spare_71_inv_a",   {"A": "header_bit_26_n", "Y": "header_bit_26"}),
]

# Loads that move: STATUS read data bit 10 enters ahead of the read-back
# register, and header bit 26 ahead of the east skid buffer.
MOVES = [
    ("_056957_", "west_stall_read_data", ["\\u_packet.readback_data[10]$_DFFE_PP_"]),
    ("_052886_", "header_bit_26", None),
]


def instances(text):
    """Start and end of every cell instance, with its name and pins."""
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        yield match


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--synth", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    text = open(args.synth).read()

    module = re.search(rf"^module {re.escape(args.top)}\b.*?^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"eco_golden: no module {args.top}")
    body = module.group(0)

    # Every net that the change reads must be there, driven.
    new_nets = {pins[pin] for master, name, pins in CELLS for pin in pins
                if pin in ("Y", "X", "Q", "L_HI")}
    for master, name, pins in CELLS:
        for pin, net in pins.items():
            if net in new_nets or net in ("clk",):
                continue
            if not re.search(rf"\.\w+\({re.escape(net)}\)|\b(input|output)\b[^;]*{re.escape(net.strip())}\b", body):
                sys.exit(f"eco_golden: net {net.strip()} of {name}/{pin} is not in the netlist")

    # Moved loads
    for old, new, only in MOVES:
        moved = 0
        edits = []
        for match in instances(body):
            name = match.group(2).strip()
            if only is not None and name not in only:
                continue
            pins = match.group(3)
            changed = re.sub(rf"\.([A-Z]\w*)\({re.escape(old)}\)",
                             lambda pin: pin.group(0) if pin.group(1) in ("Y", "X", "Q")
                             else f".{pin.group(1)}({new})", pins)
            if changed != pins:
                moved += len(re.findall(rf"\({re.escape(new)}\)", changed))
                edits.append((match.start(3), match.end(3), changed))
        if not moved:
            sys.exit(f"eco_golden: no load of {old} moved")
        for start, end, changed in reversed(edits):
            body = body[:start] + changed + body[end:]
        print(f"eco_golden: {moved} load(s) of {old} moved to {new}")

    wires = "".join(f"  wire {net};\n" for net in sorted(new_nets))
    cells = ""
    for master, name, pins in CELLS:
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        cells += f"  {master} {name} (\n    {connections}\n  );\n"
    # Wires go ahead of the first cell, since moved loads already use them.
    header_end = body.index(");") + 2
    body = body[:header_end] + "\n" + wires + body[header_end:]
    body = body[:body.rindex("endmodule")] + cells + "endmodule"
    with open(args.output, "w") as output:
        output.write(text[:module.start()] + body + text[module.end():])
    print(f"eco_golden: {len(CELLS)} cells added")


if __name__ == "__main__":
    main()
