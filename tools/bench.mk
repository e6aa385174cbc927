# Unit testbench of the wide derivative's coefficient store, in Poppy
#
# Run alone as 'make -f tools/bench.mk write-bench'. BENCH_RTL and BENCH_TB can
# point at a patched copy of rtl/ and of the bench to run that copy.

FLOW_HOME ?= /opt/orfs/flow
POPPY ?= poppy
BENCH_THREADS ?= 4
BENCH_SECONDS ?= 120
BENCH_SEED ?= 1

BENCH_DIR ?= build/wide/write_bench
BENCH_RTL ?= rtl
BENCH_DEFINES ?= +define+NPD_WIDE_SRAM
BENCH_TOP := npd_coef_wide_tb
BENCH_TB ?= tests/wide/npd_coef_wide_tb.sv
BENCH_SOURCES = $(addprefix $(BENCH_RTL)/,npd_pkg.sv npd_sync.sv npd_clock_gate.sv npd_sram.sv npd_coef.sv)
BENCH_SRAM_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.v
BENCH_CELL_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Each run is NAME:MODEL:PLUSARGS, with the plusargs separated by commas.
# MODEL is kit for the kit's SRAM model, whose write ORs the new data into
# the stored word, or overwrite for a copy of it whose write replaces the
# word. Only the copy shows a write that clears bits of the other half.
WRITE_BENCH_RUNS ?= \
	halves:kit:test=halves,core_period_ps=714 \
	load_meets_write:kit:test=load_meets_write,core_period_ps=714 \
	reset_meets_write:kit:test=reset_meets_write,core_period_ps=714 \
	scan:kit:test=scan,core_period_ps=714 \
	apb_reset_slow_6000:kit:test=apb_reset_slow,core_period_ps=6000 \
	apb_reset_slow_4500:kit:test=apb_reset_slow,core_period_ps=4500 \
	clear_cut_slow_4500:kit:test=clear_cut_slow,core_period_ps=4500 \
	clear_cut_slow_6000:kit:test=clear_cut_slow,core_period_ps=6000 \
	all_714:kit:test=all,core_period_ps=714 \
	all_943:kit:test=all,core_period_ps=943 \
	all_3300:kit:test=all,core_period_ps=3300 \
	all_714_overwrite:overwrite:test=all,core_period_ps=714,sram_write=overwrite \
	states_714:kit:test=reset_states,core_period_ps=714 \
	states_943:kit:test=reset_states,core_period_ps=943 \
	states_714_overwrite:overwrite:test=reset_states,core_period_ps=714,sram_write=overwrite

BENCH_SIM = timeout $(BENCH_SECONDS) $(POPPY) sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	--timescale 1ps/1ps $(BENCH_DEFINES) --top $(BENCH_TOP) --seed $(BENCH_SEED) +seed=$(BENCH_SEED)

.PHONY: write-bench

# The RTL names the LVT clock gate and the kit has RVT cell models only, so
# the sequential models are renamed into the build folder.

write-bench:
	@mkdir -p $(BENCH_DIR)/models
	@for file in $(BENCH_SOURCES) $(BENCH_TB) $(BENCH_SRAM_MODEL) $(BENCH_CELL_MODEL); do \
	  [ -f $$file ] || { echo "write-bench: $$file is missing"; exit 1; }; \
	done
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(BENCH_CELL_MODEL) > $(BENCH_DIR)/models/seq_lvt.v
	grep -q '^module ICGx1_ASAP7_75t_L ' $(BENCH_DIR)/models/seq_lvt.v
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(BENCH_SRAM_MODEL) \
	  > $(BENCH_DIR)/models/$(notdir $(BENCH_SRAM_MODEL))
	grep -q 'mem\[addr_in\] <= wd_in;' $(BENCH_DIR)/models/$(notdir $(BENCH_SRAM_MODEL))
	printf '%s\n' $(abspath $(BENCH_SOURCES) $(BENCH_SRAM_MODEL) $(BENCH_DIR)/models/seq_lvt.v $(BENCH_TB)) \
	  > $(BENCH_DIR)/kit.f
	printf '%s\n' $(abspath $(BENCH_SOURCES) $(BENCH_DIR)/models/$(notdir $(BENCH_SRAM_MODEL)) \
	  $(BENCH_DIR)/models/seq_lvt.v $(BENCH_TB)) > $(BENCH_DIR)/overwrite.f
	@md5sum $(BENCH_SOURCES) > $(BENCH_DIR)/rtl.md5
	@passed=0; failures=; \
	for run in $(WRITE_BENCH_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; model=$${rest%%:*}; plusargs=+$$(echo $${rest#*:} | sed 's/,/ +/g'); \
	  start=$$(date +%s%N); \
	  $(BENCH_SIM) -f $(BENCH_DIR)/$$model.f $$plusargs > $(BENCH_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_DIR)/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); verdict=pass; \
	  else \
	    failures="$$failures $$name"; verdict="FAIL (exit $$status)"; \
	    grep -m 3 -E 'ERROR|error:' $(BENCH_DIR)/$$name.log | cut -c 1-300; \
	    tail -n 1 $(BENCH_DIR)/$$name.log | cut -c 1-300; \
	  fi; \
	  printf '%-20s %-10s %-50s %6d.%01d s  %s\n' $$name $$model "$$plusargs" $$((milliseconds / 1000)) \
	    $$(( (milliseconds % 1000) / 100 )) "$$verdict"; \
	done; \
	[ -z "$$failures" ] || echo "failed runs:$$failures"; \
	echo "$$passed of $(words $(WRITE_BENCH_RUNS)) bench runs passed, logs in $(BENCH_DIR)"; \
	[ -z "$$failures" ]
