#!/usr/bin/env python3
# ==============================================================================
# eco1_rtl.py : one fault in the new logic of the patched register block
# ==============================================================================
# Deliberate test bug: the patched bench must fail on each of these.

import sys

FAULTS = {
    # FRAME_DONE is never set
    "never_set": ("status_set   = {frame_done,", "status_set   = {1'b0,"),
    # A clear in the frame-end cycle wins over the set
    "clear_wins": ("status_set   = {frame_done,", "status_set   = {frame_done & ~status_clear[7],"),
    # FRAME_DONE is cleared in every cycle, so it is not sticky
    "not_sticky": ("wr_data_hold[7:0] : 8'd0;", "wr_data_hold[7:0] : 8'h80;"),
    # IRQ_MASK bit 7 stays 0
    "mask_fixed": ("IRQ_MASK_BITS    = 16'h03ff;", "IRQ_MASK_BITS    = 16'h037f;"),
}

path, fault = sys.argv[1], sys.argv[2]
old, new = FAULTS[fault]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"eco1_rtl: '{old}' is not found once in {path}")
open(path, "w").write(text.replace(old, new))
print(f"eco1_rtl: {fault} planted in {path}")
