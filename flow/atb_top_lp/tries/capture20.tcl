# Trial: the capture registers of the stream and fabric inputs, and the stream's delay lines, on leaves of their
# own 20 ps ahead of the registers' mean at FF.
set early_capture_ports {te_* fab_in_*}
set early_delay_lines {u_prob_pipe.score_q* u_prob_pipe.dprob_q*}
