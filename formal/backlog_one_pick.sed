# ----------------------------------------------------------------------------
# backlog_one_pick.sed  backlog with one pick in flight from two lines
# ----------------------------------------------------------------------------
s/: inflight\[s\] == 2'd1 ? rel_request\[s\]\[2\] | (rel_request\[s\]\[1\] & rel_request\[s\]\[0\])/: inflight[s] == 2'd1 ? rel_request[s][2] | rel_request[s][1]/
