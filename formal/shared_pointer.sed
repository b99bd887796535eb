# ----------------------------------------------------------------------------
# shared_pointer.sed  fair round robin on the shared pointer
# ----------------------------------------------------------------------------
s/assign pointer_next = fair_next ? rotate_fair_next : rotate_next;/assign pointer_next = rotate_next;/
