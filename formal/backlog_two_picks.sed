# ----------------------------------------------------------------------------
# backlog_two_picks.sed  backlog with two picks in flight from three lines
# ----------------------------------------------------------------------------
s/:                       rel_request\[s\]\[2\];/:                       rel_request[s][2] | (rel_request[s][1] \& rel_request[s][0]);/
