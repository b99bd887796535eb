# ----------------------------------------------------------------------------
# backlog_threshold.sed  backlog taken from one line beyond the grants
# ----------------------------------------------------------------------------
s/backlog_next\[s\]  = inflight\[s\] == 2'd0 ? rel_request\[s\]\[2\] | rel_request\[s\]\[1\]/backlog_next[s]  = inflight[s] == 2'd0 ? rel_request[s] != 3'd0/
