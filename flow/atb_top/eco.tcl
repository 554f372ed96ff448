# START
set eco_start build/atb_top/route.odb

# PLAN
# A first beat offered while a pass is open now closes that pass and is refused in that cycle. Every register
# that the stream control loads on an accepted beat or on a close changes with it, and so does the ready output.
set eco_roots_planned {
  te_req_ready
  u_stream_ctrl.pass_open
  u_stream_ctrl.pass_full
  u_stream_ctrl.pass_bank
  u_stream_ctrl.pass_pair[0]
  u_stream_ctrl.pass_pair[1]
  u_stream_ctrl.pass_block_last
  u_stream_ctrl.beat_count[0]
  u_stream_ctrl.beat_count[1]
  u_stream_ctrl.beat_count[2]
  u_stream_ctrl.beat_count[3]
  u_stream_ctrl.beat_count[4]
  u_stream_ctrl.beat_count[5]
  u_stream_ctrl.beat_count[6]
  u_stream_ctrl.beat_count[7]
  u_stream_ctrl.drain_close
  u_stream_ctrl.drain_busy
  u_stream_ctrl.drain_bank
  u_stream_ctrl.drain_pair[0]
  u_stream_ctrl.drain_pair[1]
  u_stream_ctrl.drain_block_last
  u_prob_pipe.stage_valid[0]
  u_prob_pipe.stage_accumulate[0]
  u_prob_pipe.stage_first[0]
  u_prob_pipe.stage_last[0]
  u_status.bank_state[0][0]
  u_status.bank_state[1][0]
  u_status.sticky[4]
}

# REPAIR
# The change puts a gate into the path from the stream inputs to the ready output, whose budget is 213 ps, so
# repair aims past the flow's own margin there. Only new cells and nets can change.
set eco_setup_margin 20
