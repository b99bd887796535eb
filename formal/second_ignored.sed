# ----------------------------------------------------------------------------
# second_ignored.sed  second set never taken
# ----------------------------------------------------------------------------
s/assign second_next  = second \& ~pick;/assign second_next  = 8'd0;/
