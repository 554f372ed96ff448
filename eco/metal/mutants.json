{
 "about": "Changes of release 1.4's RTL for make patch-mutants. Each replaces one line of the patched copy, whose old text must match, and must be caught by one of the bench runs named for it.",
 "mutants": [
  {
   "id": "last",
   "file": "rtl/atb_prob_pipe.sv",
   "line": 61,
   "old": "  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0] & ~stage_last[0];",
   "new": "  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0];",
   "change": "~stage_last[0] dropped from the set term, so an overrun beat sets the bit",
   "runs": [
    "+test=errors",
    "+test=cut"
   ]
  },
  {
   "id": "accumulate",
   "file": "rtl/atb_prob_pipe.sv",
   "line": 61,
   "old": "  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0] & ~stage_last[0];",
   "new": "  assign beat_dropped = stage_valid[0] & ~stage_last[0];",
   "change": "~stage_accumulate[0] dropped from the set term, so every beat of a pass but its last sets the bit",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "valid",
   "file": "rtl/atb_prob_pipe.sv",
   "line": 61,
   "old": "  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0] & ~stage_last[0];",
   "new": "  assign beat_dropped = 1'b1 & ~stage_accumulate[0] & ~stage_last[0];",
   "change": "stage_valid[0] stuck at 1 in the set term",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "never",
   "file": "rtl/atb_prob_pipe.sv",
   "line": 61,
   "old": "  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0] & ~stage_last[0];",
   "new": "  assign beat_dropped = 1'b0;",
   "change": "the bit is never set",
   "runs": [
    "+test=reset",
    "+test=errors"
   ]
  },
  {
   "id": "late",
   "file": "rtl/atb_prob_pipe.sv",
   "line": 61,
   "old": "  assign beat_dropped = stage_valid[0] & ~stage_accumulate[0] & ~stage_last[0];",
   "new": "  assign beat_dropped = stage_valid[1] & ~stage_accumulate[1] & ~stage_last[1];",
   "change": "the set term taken from stage 1, one edge late",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "reset_edge",
   "file": "rtl/atb_status.sv",
   "line": 40,
   "old": "      sticky <= '0;",
   "new": "      sticky <= {beat_dropped, 6'd0};",
   "change": "a beat taken at the edge that samples the reset sets bit 6 through the reset",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "mask_width",
   "file": "rtl/atb_fabric.sv",
   "line": 118,
   "old": "  logic [6:0] mask;",
   "new": "  logic [5:0] mask;",
   "change": "STATUS_CLEAR mask register 6 bits wide, so bit 6 is never cleared",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "mask_bit5",
   "file": "rtl/atb_fabric.sv",
   "line": 390,
   "old": "      mask <= beat_data[38:32];",
   "new": "      mask <= {beat_data[37], beat_data[37:32]};",
   "change": "mask bit 6 taken from header bit 37 (mask bit 5)",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "mask_bit7",
   "file": "rtl/atb_fabric.sv",
   "line": 390,
   "old": "      mask <= beat_data[38:32];",
   "new": "      mask <= {beat_data[39], beat_data[37:32]};",
   "change": "mask bit 6 taken from header bit 39 (mask bit 7)",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "reset_clear",
   "file": "rtl/atb_status.sv",
   "line": 40,
   "old": "      sticky <= '0;",
   "new": "      sticky <= {sticky[6], 6'd0};",
   "change": "reset leaves bit 6 as it was",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "clear_wins",
   "file": "rtl/atb_status.sv",
   "line": 42,
   "old": "      sticky <= (sticky & ~clear_mask) | sticky_set;",
   "new": "      sticky <= (sticky | sticky_set) & ~clear_mask;",
   "change": "clearing wins over setting in the same cycle",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "revision_0",
   "file": "rtl/atb_status.sv",
   "line": 29,
   "old": "  localparam logic [3:0] REVISION = 4'd1;",
   "new": "  localparam logic [3:0] REVISION = 4'd0;",
   "change": "revision 0",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "revision_2",
   "file": "rtl/atb_status.sv",
   "line": 29,
   "old": "  localparam logic [3:0] REVISION = 4'd1;",
   "new": "  localparam logic [3:0] REVISION = 4'd2;",
   "change": "revision 2",
   "runs": [
    "+test=errors"
   ]
  },
  {
   "id": "revision_8",
   "file": "rtl/atb_status.sv",
   "line": 29,
   "old": "  localparam logic [3:0] REVISION = 4'd1;",
   "new": "  localparam logic [3:0] REVISION = 4'd8;",
   "change": "revision 8",
   "runs": [
    "+test=errors"
   ]
  }
 ]
}
