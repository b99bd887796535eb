# ----------------------------------------------------------------------------
# signoff.mk  full rebuild, sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_CORES     := 8
SIGNOFF_TOP_CORES := 14

# A clean checkout is rebuilt to GDS at both levels, then judged. The top's
# flow needs only the slice's views, so the slice's sign-off runs beside it.
# The top's sign-off reads the slice's verdict and runs alone, and the views
# and own checks come last.
.PHONY: signoff
signoff:
	$(MAKE) slice-views
	$(MAKE) -k -j 2 signoff-slice top-eco
	$(MAKE) -k signoff-top views own-checks

# The slice is judged on the ECO stage's results, which its views come from.
.PHONY: signoff-slice
signoff-slice: slice-eco slice-views
	signoff run signoff/rob_slice.toml --record -j $(SIGNOFF_CORES)

.PHONY: signoff-top
signoff-top: signoff-slice top-eco
	signoff run signoff/rob_top.toml --record -j $(SIGNOFF_TOP_CORES)
