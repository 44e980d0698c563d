# ----------------------------------------------------------------------------
# handoff.mk - hand-off views of the zts hard block and their read-backs
# ----------------------------------------------------------------------------

HANDOFF         ?= $(BUILD)/handoff
HANDOFF_FLOW    ?= $(BUILD)/flow
HANDOFF_SIGNOFF ?= $(BUILD)/signoff-full
HANDOFF_JOBS    := 4

# The abstract's pin sides are judged against the floorplan's pin script. A
# database laid out before a change to it is judged against the copy that it
# was made with.
HANDOFF_PINS    ?= flow/pins.tcl

HANDOFF_OUT     := $(abspath $(HANDOFF))
HANDOFF_WORK    := $(HANDOFF_OUT)/work
HANDOFF_DB      := $(abspath $(HANDOFF_FLOW))/final.odb
HANDOFF_GDS     := $(abspath $(HANDOFF_FLOW))/final.gds
HANDOFF_SPEF    := $(abspath $(HANDOFF_SIGNOFF))/parasitics
HANDOFF_REPORT  := $(abspath $(HANDOFF_SIGNOFF))/report.json
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift

# Every session holds one thread, so HANDOFF_JOBS bounds the threads.
HANDOFF_BATCH = openroad -threads 1 -no_init -no_splash -exit
HANDOFF_STA   = sta -no_init -no_splash -exit

# The GDS item of the abstract read-back needs the klayout module.
HANDOFF_PYTHON := $(or $(PYTHON_EXE),python3)

.PHONY: handoff handoff-views handoff-inputs handoff-gds handoff-abstract handoff-spef handoff-sdc \
	handoff-rules handoff-check handoff-readbacks handoff-check-abstract handoff-check-fails \
	$(addprefix handoff-timing-,$(HANDOFF_CORNERS)) $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)) \
	$(addprefix handoff-check-netlist-,$(HANDOFF_MODES))

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Views and read-backs run to the end, and the result fails on a failed view,
# read-back or rule check.
handoff:
	@mkdir -p $(HANDOFF_WORK); start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-views; views=$$?; \
	$(MAKE) --no-print-directory handoff-check; checks=$$?; \
	rules=$$(cat $(HANDOFF_OUT)/zts_rules.status 2>/dev/null || echo missing); \
	echo "handoff: views exit $$views, read-backs exit $$checks, rule check exit $$rules, $$(( $$(date +%s) - start )) s"; \
	test $$views -eq 0 && test $$checks -eq 0 && test "$$rules" = 0

handoff-views: handoff-inputs
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-gds handoff-abstract handoff-spef handoff-sdc \
	    handoff-rules $(addprefix handoff-timing-,$(HANDOFF_CORNERS))
	python3 scripts/handoff_manifest.py manifest $(HANDOFF_OUT) $(HANDOFF_DB) $(HANDOFF_REPORT) \
	    $(HANDOFF_OUT)/zts_rules.status

handoff-inputs:
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS) $(HANDOFF_REPORT) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(corner).spef); do \
	    test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_WORK)

handoff-gds:
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/zts.gds

handoff-spef:
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF_OUT)/zts_$$corner.spef || exit 1; done

handoff-sdc:
	python3 scripts/handoff_manifest.py sdc signoff/zts.toml $(HANDOFF_OUT)

# The raw abstracts, the track file and both netlists come from one session.
handoff-abstract:
	ZTS_DB=$(HANDOFF_DB) ZTS_OUT=$(HANDOFF_OUT) ZTS_WORK=$(HANDOFF_WORK) \
	    $(HANDOFF_BATCH) -log $(HANDOFF_WORK)/abstract.log scripts/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.out 2>&1
	python3 scripts/handoff_lef.py $(HANDOFF_WORK)/zts_bloat.lef $(HANDOFF_WORK)/zts_shapes.lef \
	    $(HANDOFF_WORK)/tracks.txt $(HANDOFF_OUT)/zts.lef

# One session a corner, from sign-off's extraction of that corner
$(addprefix handoff-timing-,$(HANDOFF_CORNERS)): handoff-timing-%:
	ZTS_DB=$(HANDOFF_DB) ZTS_SPEF=$(HANDOFF_SPEF)/$*.spef ZTS_CORNER=$* ZTS_OUT=$(HANDOFF_WORK)/zts_$*.raw.lib \
	    $(HANDOFF_BATCH) -log $(HANDOFF_WORK)/timing_$*.log scripts/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.out 2>&1
	@grep -E '^corner ' $(HANDOFF_WORK)/timing_$*.log
	python3 scripts/handoff_liberty.py $(HANDOFF_WORK)/zts_$*.raw.lib $* $(HANDOFF_OUT)/zts_$*.lib

# The rule check's verdict stays beside its report, and a failure fails the
# hand-off in the end.
handoff-rules:
	@ZTS_DB=$(HANDOFF_DB) $(CHECK_BATCH) scripts/check_rules.tcl > $(HANDOFF_OUT)/zts_rules.rpt 2>&1; \
	status=$$?; echo $$status > $(HANDOFF_OUT)/zts_rules.status; \
	grep -E '^(PASS|FAIL) ' $(HANDOFF_OUT)/zts_rules.rpt; tail -1 $(HANDOFF_OUT)/zts_rules.rpt; \
	echo "handoff-rules: exit $$status"

# ----------------------------------------------------------------------------
# Read-backs
# ----------------------------------------------------------------------------

handoff-check:
	@mkdir -p $(HANDOFF_WORK); rm -f $(HANDOFF_WORK)/readback_*.status
	@$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-readbacks; \
	status=0; for name in abstract $(addprefix liberty_,$(HANDOFF_CORNERS)) $(addprefix netlist_,$(HANDOFF_MODES)); do \
	    result=$$(cat $(HANDOFF_WORK)/readback_$$name.status 2>/dev/null || echo missing); \
	    echo "handoff-check: $$name exit $$result"; test "$$result" = 0 || status=1; done; \
	exit $$status

handoff-readbacks: handoff-check-abstract $(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)) \
	$(addprefix handoff-check-netlist-,$(HANDOFF_MODES))

# $(1) read-back name, $(2) commands; the status file records the outcome.
define handoff_readback
	@( $(2) ) > $(HANDOFF_WORK)/readback_$(1).log 2>&1; status=$$?; echo $$status > $(HANDOFF_WORK)/readback_$(1).status; \
	grep -E '^(PASS|FAIL|NOTE|ERROR) |READ-BACK' $(HANDOFF_WORK)/readback_$(1).log; exit $$status
endef

# Pins and obstructions of the abstract, read alone, against the layout's
handoff-check-abstract:
	$(call handoff_readback,abstract, \
	    ZTS_LEF=$(HANDOFF_OUT)/zts.lef ZTS_DUMP=$(HANDOFF_WORK)/abstract_lef.txt \
	        $(HANDOFF_BATCH) scripts/readback_abstract.tcl && \
	    ZTS_DB=$(HANDOFF_DB) ZTS_DUMP=$(HANDOFF_WORK)/abstract_db.txt $(HANDOFF_BATCH) scripts/readback_abstract.tcl && \
	    $(HANDOFF_PYTHON) scripts/readback_abstract.py $(HANDOFF_WORK)/abstract_lef.txt $(HANDOFF_WORK)/abstract_db.txt \
	        design.json $(HANDOFF_PINS) $(HANDOFF_OUT)/zts.gds)

# The model under a wrapper against the flat block, with the same constraints
$(addprefix handoff-check-liberty-,$(HANDOFF_CORNERS)): handoff-check-liberty-%:
	$(call handoff_readback,liberty_$*, \
	    python3 scripts/readback_ports.py design.json $(HANDOFF_WORK)/zts_top.$*.v && \
	    ZTS_SIDE=block ZTS_CORNER=$* ZTS_DB=$(HANDOFF_DB) ZTS_SPEF=$(HANDOFF_OUT)/zts_$*.spef \
	        ZTS_OUT=$(HANDOFF_WORK)/liberty_$*_block.txt $(HANDOFF_BATCH) scripts/readback_liberty.tcl && \
	    ZTS_SIDE=model ZTS_LIB=$(HANDOFF_OUT)/zts_$*.lib ZTS_WRAPPER=$(HANDOFF_WORK)/zts_top.$*.v \
	        ZTS_OUT=$(HANDOFF_WORK)/liberty_$*_model.txt $(HANDOFF_STA) scripts/readback_liberty.tcl && \
	    python3 scripts/readback_liberty.py $* $(HANDOFF_WORK)/liberty_$*_block.txt $(HANDOFF_WORK)/liberty_$*_model.txt)

# The netlist with its SS extraction against sign-off's slack of the mode
$(addprefix handoff-check-netlist-,$(HANDOFF_MODES)): handoff-check-netlist-%:
	$(call handoff_readback,netlist_$*, \
	    ZTS_NETLIST=$(HANDOFF_OUT)/zts.v ZTS_SPEF=$(HANDOFF_OUT)/zts_SS.spef ZTS_SDC=$(HANDOFF_OUT)/zts_$*.sdc \
	        ZTS_CORNER=SS ZTS_MODE=$* ZTS_OUT=$(HANDOFF_WORK)/netlist_$*.txt $(HANDOFF_STA) scripts/readback_netlist.tcl && \
	    python3 scripts/readback_netlist.py $(HANDOFF_REPORT) $(HANDOFF_WORK)/netlist_$*.txt)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

HANDOFF_BAD := $(HANDOFF_WORK)/bad

# Each read-back must fail on its bad input, on the items named. The good
# read-backs' own files are reused, so handoff-check runs first.
handoff-check-fails:
	@mkdir -p $(HANDOFF_BAD); status=0; \
	python3 tests/cases/handoff_bad_lef.py $(HANDOFF_OUT)/zts.lef $(HANDOFF_BAD)/zts.lef && \
	ZTS_LEF=$(HANDOFF_BAD)/zts.lef ZTS_DUMP=$(HANDOFF_BAD)/abstract_lef.txt $(HANDOFF_BATCH) scripts/readback_abstract.tcl \
	    > $(HANDOFF_BAD)/abstract_dump.log 2>&1 || { echo "handoff-check-fails: bad LEF not read"; status=1; }; \
	$(HANDOFF_PYTHON) scripts/readback_abstract.py $(HANDOFF_BAD)/abstract_lef.txt $(HANDOFF_WORK)/abstract_db.txt \
	    design.json $(HANDOFF_PINS) $(HANDOFF_OUT)/zts.gds > $(HANDOFF_BAD)/abstract.log 2>&1 \
	    && { echo "handoff-check-fails: the abstract read-back passed a bad LEF"; status=1; }; \
	for item in placed_pins pin_sides reserved_tracks; do grep -q "^FAIL  $$item" $(HANDOFF_BAD)/abstract.log || \
	    { echo "handoff-check-fails: abstract $$item not caught"; status=1; }; done; \
	grep -E '^FAIL' $(HANDOFF_BAD)/abstract.log; \
	\
	python3 tests/cases/readback_bad_lib.py $(HANDOFF_OUT)/zts_SS.lib $(HANDOFF_BAD)/zts_SS.lib && \
	ZTS_SIDE=model ZTS_LIB=$(HANDOFF_BAD)/zts_SS.lib ZTS_WRAPPER=$(HANDOFF_WORK)/zts_top.SS.v \
	    ZTS_OUT=$(HANDOFF_BAD)/liberty_SS_model.txt $(HANDOFF_STA) scripts/readback_liberty.tcl \
	    > $(HANDOFF_BAD)/liberty_model.log 2>&1 || { echo "handoff-check-fails: bad Liberty not timed"; status=1; }; \
	python3 scripts/readback_liberty.py SS $(HANDOFF_WORK)/liberty_SS_block.txt $(HANDOFF_BAD)/liberty_SS_model.txt \
	    > $(HANDOFF_BAD)/liberty.log 2>&1 && { echo "handoff-check-fails: the Liberty read-back passed a bad model"; status=1; }; \
	for item in rast_valid/setup dt_token_valid/setup; do grep -q "^FAIL  $$item" $(HANDOFF_BAD)/liberty.log || \
	    { echo "handoff-check-fails: Liberty $$item not caught"; status=1; }; done; \
	grep -E '^FAIL' $(HANDOFF_BAD)/liberty.log; \
	\
	python3 tests/cases/readback_bad_spef.py $(HANDOFF_OUT)/zts_SS.spef $(HANDOFF_WORK)/netlist_func.txt $(HANDOFF_BAD)/zts_SS.spef && \
	ZTS_NETLIST=$(HANDOFF_OUT)/zts.v ZTS_SPEF=$(HANDOFF_BAD)/zts_SS.spef ZTS_SDC=$(HANDOFF_OUT)/zts_func.sdc \
	    ZTS_CORNER=SS ZTS_MODE=func ZTS_OUT=$(HANDOFF_BAD)/netlist_func.txt $(HANDOFF_STA) scripts/readback_netlist.tcl \
	    > $(HANDOFF_BAD)/netlist_sta.log 2>&1 || { echo "handoff-check-fails: bad SPEF not timed"; status=1; }; \
	python3 scripts/readback_netlist.py $(HANDOFF_REPORT) $(HANDOFF_BAD)/netlist_func.txt > $(HANDOFF_BAD)/netlist.log 2>&1 \
	    && { echo "handoff-check-fails: the netlist read-back passed a bad SPEF"; status=1; }; \
	grep -q '^FAIL  setup/func/SS' $(HANDOFF_BAD)/netlist.log || { echo "handoff-check-fails: netlist setup/func/SS not caught"; status=1; }; \
	grep -E '^FAIL' $(HANDOFF_BAD)/netlist.log; \
	rm -f $(HANDOFF_BAD)/zts_SS.spef; \
	test $$status -eq 0 && echo "handoff-check-fails: every bad input caught"; exit $$status
