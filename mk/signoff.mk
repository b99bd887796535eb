# ----------------------------------------------------------------------------
# signoff.mk  full rebuild, sign-off and own checks
# ----------------------------------------------------------------------------

SIGNOFF_CORES := 8

# A clean checkout is rebuilt to GDS at both levels, then judged. The slice
# runs first: the top's levels check reads its verdict.
.PHONY: signoff
signoff:
	$(MAKE) -k signoff-slice signoff-top own-checks

.PHONY: signoff-slice
signoff-slice: slice-views
	signoff run signoff/rob_slice.toml --record -j $(SIGNOFF_CORES)

.PHONY: signoff-top
signoff-top: signoff-slice top-final
	signoff run signoff/rob_top.toml --record -j $(SIGNOFF_CORES)
