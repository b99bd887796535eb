# ----------------------------------------------------------------------------
# backlog_kept.sed  backlog bit of the picked slice kept
# ----------------------------------------------------------------------------
s/backlog_q  <= backlog_next & ~pick;/backlog_q  <= backlog_next;/
