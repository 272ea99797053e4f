#!/usr/bin/env python3
# ============================================================================
# eco_middles.py : WEST_STALL in the 1.3 synthesis hints
# ============================================================================
"""Copies the hint folder of the 1.3 synthesis and writes the release 1.5
change into each of its inner netlists, in the RTL's register names. The
hints then lead from the patched RTL to the 1.3 synthesis with the change
(scripts/eco_golden.py). The checker believes nothing in them, so a fault
here can only slow or stop the proof.
"""

import argparse
import os
import re
import shutil
import sys

# The change in the words of the inner netlists, from register outputs
CHANGE = r"""
  wire west_stall_held;
  wire \u_packet.register_file.west_stall ;
  wire \u_output.header_status[10] ;
  wire west_stall_beat_held;
  wire west_stall_event;
  wire west_stall_clear;
  wire west_stall_next;
  wire west_stall_read;
  wire west_stall_read_data;
  wire west_stall_beat0;
  wire west_stall_header_bit;
  wire \q$west_stall_held ;
  wire \q$u_packet.register_file.west_stall ;
  wire \q$u_output.header_status[10] ;
  assign west_stall_beat_held = west_tvalid & ~\u_west_skid.input_ready  & \u_west_skid.skid_valid ;
  assign west_stall_event = west_stall_held & \u_packet.parse_state [1] & ~\u_packet.parse_state [0];
  assign west_stall_clear = \u_packet.register_write  & \u_packet.config_memory_address [2]
                            & ~\u_packet.config_memory_address [1] & \u_packet.config_memory_address [0]
                            & \u_packet.config_memory_write_data [10];
  assign west_stall_next = \u_reset.reset_n  & ((\u_packet.register_file.west_stall  & ~west_stall_clear)
                           | west_stall_event);
  assign west_stall_read = \u_packet.stage_source[3] [1] & ~\u_packet.stage_source[3] [0]
                           & \u_packet.stage_address[3] [2]
                           & (\u_packet.stage_address[3] [1] | \u_packet.stage_address[3] [0]);
  assign west_stall_read_data = west_stall_read ? \u_packet.register_file.west_stall  : @READ@;
  assign west_stall_beat0 = \u_output.send_state [1] & ~\u_output.send_state [0] & ~\u_output.result_beat [0]
                            & ~\u_output.result_beat [1] & ~\u_output.result_beat [2] & ~\u_output.result_beat [3];
  assign west_stall_header_bit = @WORD@ | (\u_output.header_status[10]  & west_stall_beat0);
  \$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) west_stall_held_register (.CLK(clk),.D(west_stall_beat_held),.Q(west_stall_held));
  \$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) west_stall_register (.CLK(clk),.D(west_stall_next),.Q(\u_packet.register_file.west_stall ));
  \$dffe  #(.CLK_POLARITY(1'h1),.EN_POLARITY(1'h1),.WIDTH(32'd1)) west_stall_header_register (.CLK(@HEADER_CLOCK@),.D(\u_packet.register_file.west_stall ),.EN(\u_controller.result_request ),.Q(\u_output.header_status[10] ));
  assign \q$west_stall_held  = west_stall_held;
  assign \q$u_packet.register_file.west_stall  = \u_packet.register_file.west_stall ;
  assign \q$u_output.header_status[10]  = \u_output.header_status[10] ;
"""


def flop_pin(text, q, pin):
    """A pin's net of the flop whose output is q."""
    match = re.search(rf"\\\$dffe?\s.*?\(([^;]*?)\.Q\({re.escape(q)}\)\);", text)
    if not match:
        sys.exit(f"eco_middles: no flop drives {q}")
    instance = match.group(0)
    net = re.search(rf"\.{pin}\(([^()]*(?:\[[^\]]*\])?)\)", instance)
    if not net:
        sys.exit(f"eco_middles: no {pin} on the flop of {q}")
    return net.group(1), match.start(), match.end()


def patch(text):
    # Read data bit 10 enters ahead of its register.
    read, start, end = flop_pin(text, r"\u_packet.readback_data [10]", "D")
    instance = text[start:end].replace(f".D({read})", ".D(west_stall_read_data)")
    text = text[:start] + instance + text[end:]

    # Header bit 26 takes the flag in the header beat: every load of the word
    # that feeds the east skid buffer's bit 26 moves to the new bit.
    word, start, end = flop_pin(text, r"\u_output.east_skid_buffer.skid_data [26]", "D")
    uses = list(re.finditer(rf"(?<![\w\]]){re.escape(word)}(?![\w\[])", text))
    moved = 0
    for use in reversed(uses):
        line_start = text.rfind("\n", 0, use.start()) + 1
        if re.match(rf"\s*assign {re.escape(word)}\s*=", text[line_start:use.end() + 2]):
            continue
        # The table of kept names stays as it is.
        if text.startswith("  assign nt$", line_start):
            continue
        text = text[:use.start()] + "west_stall_header_bit" + text[use.end():]
        moved += 1
    if moved < 2:
        sys.exit(f"eco_middles: {moved} load(s) of {word} found, at least 2 expected")

    clock, start, end = flop_pin(text, r"\u_output.header_status [9]", "CLK")
    change = CHANGE.replace("@READ@", read).replace("@WORD@", word).replace("@HEADER_CLOCK@", clock)
    end_module = text.rindex("endmodule")
    return text[:end_module] + change + text[end_module:], moved


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hints", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    lec = open(os.path.join(args.hints, "hints.lec")).read()
    middles = re.findall(r"^middle \S+ (\S+) \S+$", lec, re.M)
    if not middles:
        sys.exit(f"eco_middles: no middle netlist in {args.hints}/hints.lec")
    os.makedirs(args.output, exist_ok=True)
    shutil.copy(os.path.join(args.hints, "hints.lec"), args.output)
    for name in middles:
        text = open(os.path.join(args.hints, name)).read()
        text, moved = patch(text)
        with open(os.path.join(args.output, name), "w") as output:
            output.write(text)
        print(f"eco_middles: {name} patched, {moved} loads of header bit 26 moved")


if __name__ == "__main__":
    main()
