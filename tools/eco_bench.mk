# Simulator runs of the release 1.1 testbench from build/eco/src, one for each run of the bench. eco-bench uses
# the patched RTL and must pass. eco-bench-1.0 uses the 1.0 RTL in rtl/ and must fail, and only the runs in
# ECO_BENCH_MISSES may fail there: those with the new ID or with ERR_STATUS reads after masked causes.
ECO_BENCH_DIR := build/eco/bench
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(entry.split("=", 1)[1] for entry in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_BENCH_MISSES := workload errors registers
ECO_BENCH_PERIOD := 8.3167
ECO_BENCH_THREADS ?= 4
ECO_KIT_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
ECO_RTL_NAMES = $(notdir $(call design_list,files))

# Words: folder, RTL folder. Each run's log ends in BENCH PASS or BENCH FAIL; a log with neither is a crash.
define eco_bench_runs
	rm -rf $(1)
	mkdir -p $(1)
	{ echo "+incdir+$(ECO_SRC)/tb"; \
	  for model in $(ECO_KIT_MODELS); do echo $$model; done; \
	  for name in $(ECO_RTL_NAMES); do echo $(2)/$$name; done; \
	  echo $(ECO_SRC)/tb/tsf_slice_tb.sv; } > $(1)/files.f
	for run in $(ECO_BENCH_RUNS); do \
		poppy sim -nospecify --threads $(ECO_BENCH_THREADS) --build-threads $(ECO_BENCH_THREADS) --cache $(1)/cache \
			-f $(1)/files.f --top tsf_slice_tb +test=$$run +cases=$(ECO_SRC)/tests/cases +period_ns=$(ECO_BENCH_PERIOD) \
			> $(1)/$$run.log 2>&1; \
		if tail -1 $(1)/$$run.log | grep -q '^BENCH PASS$$'; then echo "$$run: PASS"; \
		elif grep -q '^BENCH FAIL' $(1)/$$run.log; then echo "$$run: FAIL"; \
		else echo "$$run: CRASH"; fi; \
	done > $(1)/summary.txt
endef

.PHONY: eco-bench eco-bench-1.0
eco-bench: eco-sources
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/1.1,$(ECO_SRC)/rtl)
	cat $(ECO_BENCH_DIR)/1.1/summary.txt
	! grep -v ': PASS$$' $(ECO_BENCH_DIR)/1.1/summary.txt > /dev/null

# Succeeds only when the bench fails on the 1.0 RTL, in exactly the runs of ECO_BENCH_MISSES and with a verdict
# in each, and prints the failed checks.
eco-bench-1.0: eco-sources
	$(call eco_bench_runs,$(ECO_BENCH_DIR)/1.0,rtl)
	cat $(ECO_BENCH_DIR)/1.0/summary.txt
	for run in $(ECO_BENCH_MISSES); do grep '^ERROR' $(ECO_BENCH_DIR)/1.0/$$run.log | sed "s/^/$$run: /"; done
	for run in $(ECO_BENCH_RUNS); do \
		case " $(ECO_BENCH_MISSES) " in *" $$run "*) echo "$$run: FAIL" ;; *) echo "$$run: PASS" ;; esac; \
	done > $(ECO_BENCH_DIR)/1.0/expected.txt
	@if cmp -s $(ECO_BENCH_DIR)/1.0/expected.txt $(ECO_BENCH_DIR)/1.0/summary.txt; then \
		echo "eco-bench-1.0: the 1.1 testbench fails on the 1.0 RTL in $(ECO_BENCH_MISSES), as it must"; \
	else \
		echo "eco-bench-1.0: the runs differ from the expected misses (expected, then found):"; \
		diff $(ECO_BENCH_DIR)/1.0/expected.txt $(ECO_BENCH_DIR)/1.0/summary.txt; \
		exit 1; \
	fi
