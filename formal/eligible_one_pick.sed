# ----------------------------------------------------------------------------
# eligible_one_pick.sed  eligibility threshold one line high after one pick
# ----------------------------------------------------------------------------
s/: inflight\[s\] == 2'd1 ? rel_request\[s\]\[2\] | rel_request\[s\]\[1\]$/: inflight[s] == 2'd1 ? rel_request[s][2] | (rel_request[s][1] \& rel_request[s][0])/
