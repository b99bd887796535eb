# ----------------------------------------------------------------------------
# shared_pointer.sed  waiting slices picked from the backlog pointer
# ----------------------------------------------------------------------------
s/light_masked       = light & rotate_light_q;/light_masked       = light \& rotate_q;/
