# ----------------------------------------------------------------------------
# signoff.mk  full rebuild, sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_CORES := 8

# A clean checkout is rebuilt to GDS at both levels, then judged. The slice
# runs first: the top's levels check reads its verdict.
.PHONY: signoff
signoff:
	$(MAKE) -k signoff-slice signoff-top own-checks

# The slice is judged on the ECO stage's results, which its views come from.
.PHONY: signoff-slice
signoff-slice: slice-eco slice-views
	signoff run signoff/rob_slice.toml --record -j $(SIGNOFF_CORES)

.PHONY: signoff-top
signoff-top: signoff-slice top-eco
	signoff run signoff/rob_top.toml --record -j $(SIGNOFF_CORES)
