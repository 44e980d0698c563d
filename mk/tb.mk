# ----------------------------------------------------------------------------
# tb.mk - testbench runs and four-state reset simulation of zts
# ----------------------------------------------------------------------------

TB_BUILD     := $(BUILD)/tb
TB_SOURCES   := tb/zts_tb.sv
TB_INCLUDES  := tb/zts_tb_pkg.sv tb/zts_rasterizer.sv tb/zts_depth_test.sv \
                tb/zts_l2_model.sv tb/zts_ahb_master.sv
TB_RTL       := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard models/*.v))
TB_PERIOD_NS := 1.1428

# One entry per run, words joined by commas
TB_RUNS      := test=workload test=random,seed=1 test=random,seed=2 test=random,seed=3 \
                test=tokens test=hazards test=flush test=csr test=reset_core \
                test=reset_fabric test=resets test=stale

# ----------------------------------------------------------------------------
# Verilator bench
# ----------------------------------------------------------------------------

# The kit's clock-gate model is written for event simulators, so the bench
# build uses a plain latch model of the cell, made here in the build folder.
define TB_CLOCK_GATE
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
endef
export TB_CLOCK_GATE

$(TB_BUILD)/clock_gate.v:
	@mkdir -p $(TB_BUILD)
	@echo "// made by mk/tb.mk for the bench build" > $@
	@echo "$$TB_CLOCK_GATE" >> $@

$(TB_BUILD)/obj/zts_tb: $(TB_SOURCES) $(TB_INCLUDES) $(TB_RTL) $(TB_BUILD)/clock_gate.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 \
	    --top-module zts_tb -Itb -Mdir $(TB_BUILD)/obj -o zts_tb \
	    $(TB_SOURCES) $(TB_RTL) $(TB_BUILD)/clock_gate.v > $(TB_BUILD)/build.log 2>&1 \
	    || { tail -20 $(TB_BUILD)/build.log; exit 1; }

# Each run passes when its last line, ahead of the simulator's own report,
# is BENCH PASS.
.PHONY: bench
bench: $(TB_BUILD)/obj/zts_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	    args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	    log=$(TB_BUILD)/$$(echo $$run | tr '=,' '-_').log; \
	    begin=$$(date +%s.%N); \
	    timeout 120 $(TB_BUILD)/obj/zts_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; \
	    last=$$(grep -v '^- ' $$log | tail -1); \
	    seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|BENCH ERROR' $$log; then \
	        printf '%-28s pass  %5.1f s\n' "$$run" $$seconds; \
	    else \
	        printf '%-28s FAIL  %5.1f s  %s\n' "$$run" $$seconds "$$(grep -m1 'BENCH ERROR\|BENCH FAIL' $$log)"; \
	        failed=1; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	printf 'total %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	exit $$failed

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

.PHONY: reset-xsim reset-xsim-case
reset-xsim:
	scripts/reset_xsim.sh $(TB_BUILD)/xsim $(TB_RTL)

# The check must fail on a design that leaves a control output unknown.
reset-xsim-case:
	! scripts/reset_xsim.sh $(TB_BUILD)/xsim_case tests/cases/zts_unknown_output.v
