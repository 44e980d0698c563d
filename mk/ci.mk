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

# The flow runs beside the function checks, each in a make of its own, so
# that the flow's stages never run in parallel with each other.
ci:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory ci-flow > $(BUILD)/ci-flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory ci-function ci-xsim; function=$$?; \
	wait $$flow; flow_status=$$?; \
	cat $(BUILD)/ci-flow.log; \
	echo "function and reset checks: exit $$function, flow through placement: exit $$flow_status"; \
	test $$function -eq 0 && test $$flow_status -eq 0
