# ----------------------------------------------------------------------------
# ci.mk - checks run on every landing
# ----------------------------------------------------------------------------

CI_THREADS := 6

.PHONY: ci ci-function ci-xsim

# Function: lock, design, bench, coverage and mutants under signoff
ci-function:
	signoff run signoff/zts.toml --only lock,design,bench,coverage,mutants \
	    --out $(abspath $(BUILD))/signoff-ci -j $(CI_THREADS)

# Four-state reset run, and its bad case
ci-xsim: reset-xsim reset-xsim-case

ci: ci-function ci-xsim ci-flow
