{
 "about": "Changes of release 1.6's RTL for make reset-patch-mutants. Each replaces one line of the patched copy, whose old text must match, and must be caught by one of the bench runs named for it.",
 "mutants": [
  {
   "id": "hold_dropped",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 15,
   "old": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));",
   "new": "    core_rst_n <= rst_n;",
   "change": "the top's reset no longer held, so a short reset reaches the tiles after the top has left it (release 1.4)",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "hold_no_tile",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 15,
   "old": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));",
   "new": "    core_rst_n <= rst_n & (core_rst_n | ~tile_stage_rst_n);",
   "change": "~tile_rst_n dropped from the hold, so the top's reset ends after two cycles",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "hold_no_stage",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 15,
   "old": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));",
   "new": "    core_rst_n <= rst_n & (core_rst_n | ~tile_rst_n);",
   "change": "~tile_stage_rst_n dropped from the hold, so a pulse one cycle after the top has left its reset is not held",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "hold_either",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 15,
   "old": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));",
   "new": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n | ~tile_rst_n));",
   "change": "the hold ends once either stage is low, after two cycles",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "hold_no_core",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 15,
   "old": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));",
   "new": "    core_rst_n <= rst_n & (~tile_stage_rst_n & ~tile_rst_n);",
   "change": "core_rst_n dropped from the hold, so the top's reset comes back two cycles after it ends",
   "runs": [
    "+test=workload",
    "+test=reset"
   ]
  },
  {
   "id": "hold_no_pin",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 15,
   "old": "    core_rst_n <= rst_n & (core_rst_n | (~tile_stage_rst_n & ~tile_rst_n));",
   "new": "    core_rst_n <= core_rst_n | (~tile_stage_rst_n & ~tile_rst_n);",
   "change": "rst_n dropped, so the pin no longer resets the top",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "ports_no_pin",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 22,
   "old": "    ports_enable <= rst_n & core_rst_n & tile_stage_rst_n & tile_rst_n;",
   "new": "    ports_enable <= core_rst_n & tile_stage_rst_n & tile_rst_n;",
   "change": "rst_n dropped from ports_enable, so the ports stay open in the cycle after the first reset edge",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "ports_no_core",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 22,
   "old": "    ports_enable <= rst_n & core_rst_n & tile_stage_rst_n & tile_rst_n;",
   "new": "    ports_enable <= rst_n & tile_stage_rst_n & tile_rst_n;",
   "change": "core_rst_n dropped from ports_enable, so the ports open in the cycle after a one-cycle reset",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "ports_no_tile",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 22,
   "old": "    ports_enable <= rst_n & core_rst_n & tile_stage_rst_n & tile_rst_n;",
   "new": "    ports_enable <= rst_n & core_rst_n & tile_stage_rst_n;",
   "change": "tile_rst_n dropped from ports_enable, so the ports open one cycle before the tiles leave reset",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "ports_released",
   "file": "rtl/atb_reset_ctrl.sv",
   "line": 22,
   "old": "    ports_enable <= rst_n & core_rst_n & tile_stage_rst_n & tile_rst_n;",
   "new": "    ports_enable <= rst_n & tile_rst_n;",
   "change": "release 1.4's ports_enable with the held reset",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "stat_reset",
   "file": "rtl/atb_fabric.sv",
   "line": 287,
   "old": "              stat_write = opcode == ROW_STAT_WRITE && rst_n;",
   "new": "              stat_write = opcode == ROW_STAT_WRITE;",
   "change": "the reset term dropped from the statistics write, so a beat taken at the reset edge is written (release 1.4)",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "query_reset",
   "file": "rtl/atb_fabric.sv",
   "line": 286,
   "old": "              query_write = {4{opcode == ROW_QUERY_WRITE && rst_n}} & (4'b0001 << count[1:0]);",
   "new": "              query_write = {4{opcode == ROW_QUERY_WRITE}} & (4'b0001 << count[1:0]);",
   "change": "the reset term dropped from the query write, so a beat taken at the reset edge is written (release 1.4)",
   "runs": [
    "+test=reset"
   ]
  },
  {
   "id": "stat_any",
   "file": "rtl/atb_fabric.sv",
   "line": 287,
   "old": "              stat_write = opcode == ROW_STAT_WRITE && rst_n;",
   "new": "              stat_write = opcode == ROW_STAT_WRITE || rst_n;",
   "change": "every row data beat writes the statistics",
   "runs": [
    "+test=rows",
    "+test=reset"
   ]
  },
  {
   "id": "query_any",
   "file": "rtl/atb_fabric.sv",
   "line": 286,
   "old": "              query_write = {4{opcode == ROW_QUERY_WRITE && rst_n}} & (4'b0001 << count[1:0]);",
   "new": "              query_write = {4{opcode == ROW_QUERY_WRITE || rst_n}} & (4'b0001 << count[1:0]);",
   "change": "every row data beat writes the query memory",
   "runs": [
    "+test=rows",
    "+test=reset"
   ]
  },
  {
   "id": "stat_inverted",
   "file": "rtl/atb_fabric.sv",
   "line": 287,
   "old": "              stat_write = opcode == ROW_STAT_WRITE && rst_n;",
   "new": "              stat_write = opcode == ROW_STAT_WRITE && !rst_n;",
   "change": "the statistics written only in reset",
   "runs": [
    "+test=rows",
    "+test=reset"
   ]
  },
  {
   "id": "query_inverted",
   "file": "rtl/atb_fabric.sv",
   "line": 286,
   "old": "              query_write = {4{opcode == ROW_QUERY_WRITE && rst_n}} & (4'b0001 << count[1:0]);",
   "new": "              query_write = {4{opcode == ROW_QUERY_WRITE && !rst_n}} & (4'b0001 << count[1:0]);",
   "change": "the query memory written only in reset",
   "runs": [
    "+test=rows",
    "+test=reset"
   ]
  },
  {
   "id": "table_inverted",
   "file": "rtl/atb_fabric.sv",
   "line": 270,
   "old": "                table_write = rst_n;",
   "new": "                table_write = !rst_n;",
   "change": "the table written only in reset",
   "runs": [
    "+test=workload",
    "+test=late_table"
   ]
  }
 ]
}
