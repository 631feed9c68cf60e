#!/usr/bin/env python3
"""Write a copy of the RTL with one sign-off mutant in it, and the patch that makes it.

    mutant_patch.py VARIANT NUMBER SOURCE_DIR OUT_DIR [--report MUTANTS_CSV]

SOURCE_DIR holds rtl/ of the revision (the checkout for base, build/eco2 for eco2).
OUT_DIR/rtl gets the mutated copy and OUT_DIR/mutant.patch the unified diff. With
--report, the mutant's line in sign-off's mutants.csv must still read as below, so
that a new draw or a moved line fails here rather than proving another change.
Variant probe holds edits of the project's own that a self-test needs, which no
report names.
"""

import argparse
import csv
import difflib
import pathlib
import re
import shutil
import sys


class Mutation:
    def __init__(self, report, file, edits, note):
        self.report = report
        self.file = file
        self.edits = edits
        self.note = note


# mutants by revision and number, each as sign-off's report names it and as edits of the source
MUTANTS = {
    ("base", 14): Mutation(
        "bit 0 of 'or' stuck at 1, in the logic of u_relink.frame_active",
        "rtl/dep_relink.sv",
        [("        frame_active[frame_start_bit] <= 1'b1;\n",
          "        frame_active[frame_start_bit] <= 1'b1;\n"
          "        frame_active[0] <= 1'b1;\n")],
        "the set mask of a frame start has bit 0 forced, so bit 0 is set at every frame start"),
    ("base", 93): Mutation(
        "rtl/dep_hist_in.sv:163: u_hist_in.start_now inverted as the condition of 'if (start_now) begin', "
        "in the logic of u_hist_in.frame_start_bit",
        "rtl/dep_hist_in.sv",
        [("        frame_start_bit <= frame_bit;\n", ""),
         ("      // beat, column and row counts\n",
          "      if (!start_now) begin\n"
          "        frame_start_bit <= frame_bit;\n"
          "      end\n"
          "\n"
          "      // beat, column and row counts\n")],
        "frame_start_bit loads frame_bit in every cycle but the start cycle"),
    ("base", 30): Mutation(
        "rtl/dep_relink.sv:355: u_relink.second_ready_held is never reset",
        "rtl/dep_relink.sv",
        [("      second_ready_held <= 1'b0;\n", ""),
         ("      second_ready_held <= second_ready;\n", ""),
         ("  // Sweep 2 of the older frame goes ahead",
          "  always_ff @(posedge clk) begin\n"
          "    second_ready_held <= second_ready;\n"
          "  end\n"
          "\n"
          "  // Sweep 2 of the older frame goes ahead")],
        "second_ready_held has no reset and loads in every cycle, the reset cycles too"),
    ("base", 101): Mutation(
        "rtl/dep_relink.sv:791: u_relink.operand_first is never reset",
        "rtl/dep_relink.sv",
        [("      operand_first <= 1'b0;\n", ""),
         ("      operand_first <= issue_first;\n", ""),
         ("  dep_clock_gate u_operand_gate (\n",
          "  always_ff @(posedge clk) begin\n"
          "    operand_first <= issue_first;\n"
          "  end\n"
          "\n"
          "  dep_clock_gate u_operand_gate (\n")],
        "operand_first has no reset and loads in every cycle, the reset cycles too"),
    ("base", 1): Mutation(
        "rtl/dep_relink.sv:783: the value after 'if (group_select[g]) begin' inverted, "
        "in the logic of u_relink.selected_match",
        "rtl/dep_relink.sv",
        [("          selected_match[j] = choice_match[g];\n",
          "          selected_match[j] = !choice_match[g];\n")],
        "the match flag of the selected neighbor is inverted"),
    ("base", 92): Mutation(
        "rtl/dep_hist_in.sv:116: u_hist_in.bank_loaded stuck at 0",
        "rtl/dep_hist_in.sv",
        [("  assign start_now = head_valid & ~frame_open & bank_loaded & stream_ready;\n",
          "  assign start_now = head_valid & ~frame_open & 1'b0 & stream_ready;\n")],
        "the loaded flag of the settings bank reads 0, so no frame starts"),
    ("base", 105): Mutation(
        "rtl/dep_relink.sv:503: 'lookup_act && !lookup_ready' stuck at 1 in 'lookup_act && !lookup_ready && !lookup_empty', "
        "in the logic of u_relink.event_relink_wait",
        "rtl/dep_relink.sv",
        [("      if (lookup_act && !lookup_ready && !lookup_empty) begin\n",
          "      if (1'b1 && !lookup_empty) begin\n")],
        "the relink wait event is raised in every cycle whose pixel is not empty"),
    ("base", 100): Mutation(
        "rtl/dep_relink.sv:337: 'frame_pixels[first_frame] <= {1'b0, first_row[6:0], 5'd0}' inverted, "
        "in the logic of u_relink.first_beyond",
        "rtl/dep_relink.sv",
        [("                            && (frame_pixels[first_frame] <= {1'b0, first_row[6:0], 5'd0}));\n",
          "                            && !(frame_pixels[first_frame] <= {1'b0, first_row[6:0], 5'd0}));\n")],
        "sweep 1 takes a row past the frame's end as present and a row inside it as past the end"),
    ("dalyan_dep4", 105): Mutation(
        "rtl/dep_lane.sv:113: g_lane[3].u_lane.sum_close is never reset",
        "rtl/dep_lane.sv",
        [("      sum_close <= 1'b0;\n", ""),
         ("      sum_close <= fill_close;\n", ""),
         ("    sum_half <= fill_half;\n",
          "    sum_close <= fill_close;\n"
          "    sum_half <= fill_half;\n")],
        "sum_close has no reset and loads in every cycle, the reset cycles too"),
    # An edit of the project's own, survivor 10 of the draw of the power patch's first form: the
    # output register keeps its value through the reset, as its reset assignment is left out.
    ("probe", 6): Mutation(
        None,
        "rtl/dep_ret_out.sv",
        [("      ret_last <= 1'b0;\n      ret_data <= '0;\n",
          "      ret_data <= '0;\n")],
        "ret_last has no reset, so it starts unknown and keeps its value through a reset"),
    # An edit of the project's own, not one of sign-off's draw: sum_close keeps its value through the
    # reset, which the outputs of dep_lane3_scope show, so the derivative's proof must find it apart.
    ("probe", 4): Mutation(
        None,
        "rtl/dep_lane.sv",
        [("      sum_close <= 1'b0;\n", ""),
         ("      sum_close <= fill_close;\n", ""),
         ("    sum_half <= fill_half;\n",
          "    if (rst_n) begin\n"
          "      sum_close <= fill_close;\n"
          "    end\n"
          "    sum_half <= fill_half;\n")],
        "sum_close has no reset and keeps its value while the reset is asserted"),
    # An edit of the project's own, not one of sign-off's draw: the relink reads the frame-start bit
    # at a retire, outside frame starts, so the start-bit proof's two scopes must be found apart on it.
    ("probe", 5): Mutation(
        None,
        "rtl/dep_relink.sv",
        [("        frame_done_bit <= oldest;\n",
          "        frame_done_bit <= frame_start_bit;\n")],
        "the relink takes the done bit from the frame-start bit instead of the oldest frame"),
    # An edit of the project's own, not one of sign-off's draw: it breaks the frame order
    # that dep_frame_order_check states, so that check must be found false on it.
    ("probe", 1): Mutation(
        None,
        "rtl/dep_hist_in.sv",
        [("        frame_end_pixels <= {1'b0, row, column};\n",
          "        frame_end_pixels <= {1'b0, row, column};\n"
          "        frame_bit <= frame_bit;\n")],
        "an early frame start keeps the frame bit, so the next frame starts with the bit of the one cut"),
    # It records the other frame as a slot's owner, so a slot is shown claimed by a frame that
    # has not started, which dep_slot_claim_check must find at the store.
    ("probe", 2): Mutation(
        None,
        "rtl/dep_store.sv",
        [("        slot_owner_frame[pick_tag.slot] <= pick_tag.frame;\n",
          "        slot_owner_frame[pick_tag.slot] <= !pick_tag.frame;\n")],
        "the store records the other frame as the owner of a slot that a pixel claims"),
    # It leaves slot 0 claimed by frame 0 out of reset, before any frame starts.
    ("probe", 3): Mutation(
        None,
        "rtl/dep_store.sv",
        [("      slot_owned <= '0;\n",
          "      slot_owned <= 8'h01;\n")],
        "slot 0 is shown claimed by frame 0 from reset"),
    # The second change's mutants sit in one lane of three. The copy changes every lane, which
    # is enough to see a testbench case fail, and says nothing about the lane alone.
    ("eco2", 0): Mutation(
        "rtl/dep_lane.sv:330: bit 31 of 'found_amplitude[stage1_pixel]' inverted, in the logic of "
        "g_lane[0].u_lane.slot_term",
        "rtl/dep_lane.sv",
        [("          2'd2: slot_term[m][i] = {1'b0, found_amplitude[stage1_pixel][i], 1'b0};\n",
          "          2'd2: slot_term[m][i] = {1'b0, found_amplitude[stage1_pixel][i] ^ (i == 3 ? 8'h80 : 8'h00), 1'b0};\n")],
        "the top bit of the fourth return's amplitude is inverted where a tap of weight 2 subtracts it, in every lane"),
    ("eco2", 30): Mutation(
        "rtl/dep_lane.sv:315: bit 0 of a constant inverted in '3'(m) >= stage1_offset[i]', in the logic of "
        "g_lane[1].u_lane.slot_weight",
        "rtl/dep_lane.sv",
        [("        if ((stage1_low[i] && 3'(m) >= stage1_offset[i]) || (stage1_high[i] && 3'(m) < stage1_offset[i])) begin\n",
          "        if ((stage1_low[i] && ((i == 3 && m == 5) ? 3'd4 : 3'(m)) >= stage1_offset[i])\n"
          "            || (stage1_high[i] && 3'(m) < stage1_offset[i])) begin\n")],
        "bin 5 of a word drops the first tap of the fourth return's window when that window starts there, in every lane"),
}

# base changes that the derivative's draw holds under numbers and lines of its own
DERIVATIVE_SAME = {
    91: (92, "rtl/dep_hist_in.sv:132: u_hist_in.bank_loaded stuck at 0"),
    94: (93, "rtl/dep_hist_in.sv:174: u_hist_in.start_now inverted as the condition of 'if (start_now) begin', "
             "in the logic of u_hist_in.frame_start_bit"),
    104: (101, "rtl/dep_relink.sv:853: u_relink.operand_first is never reset"),
    110: (105, "rtl/dep_relink.sv:519: 'lookup_act && !lookup_ready' stuck at 1 in "
               "'lookup_act && !lookup_ready && !lookup_empty', in the logic of u_relink.event_relink_wait"),
}
for number, (base, report) in DERIVATIVE_SAME.items():
    same = MUTANTS[("base", base)]
    MUTANTS[("dalyan_dep4", number)] = Mutation(report, same.file, same.edits, same.note)


def check_report(mutation, variant, number, report):
    with open(report, newline="") as handle:
        for row in csv.DictReader(handle):
            if int(row["number"]) == number:
                change = re.sub(r"^[^ ]*?(rtl/)", r"\1", row["change"])
                if not change.startswith(mutation.report):
                    sys.exit(f"mutant_patch: {variant} mutant {number} reads '{row['change']}' in {report}, "
                             f"expected '{mutation.report}'")
                return
    sys.exit(f"mutant_patch: no mutant {number} in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant")
    parser.add_argument("number", type=int)
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--report")
    args = parser.parse_args()

    mutation = MUTANTS.get((args.variant, args.number))
    if mutation is None:
        sys.exit(f"mutant_patch: no edit is written for {args.variant} mutant {args.number}")
    if args.report and mutation.report:
        check_report(mutation, args.variant, args.number, args.report)

    source = pathlib.Path(args.source)
    out = pathlib.Path(args.out)
    shutil.rmtree(out / "rtl", ignore_errors=True)
    shutil.copytree(source / "rtl", out / "rtl")

    # every edit must match exactly once
    before = (source / mutation.file).read_text()
    text = before
    for old, new in mutation.edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutant_patch: {args.variant} mutant {args.number}: {count} matches in {mutation.file} of\n{old}")
        text = text.replace(old, new)
    (out / mutation.file).write_text(text)

    diff = difflib.unified_diff(before.splitlines(keepends=True), text.splitlines(keepends=True),
                                fromfile="a/" + mutation.file, tofile="b/" + mutation.file)
    (out / "mutant.patch").write_text("".join(diff))
    print(f"{args.variant} mutant {args.number}: {mutation.note} ({out / 'mutant.patch'})")


if __name__ == "__main__":
    main()
