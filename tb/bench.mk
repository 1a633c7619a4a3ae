# TOP-LEVEL BENCH
# Verilator builds the bench as the sign-off run does, and each run must end
# with BENCH PASS. bench-macs3 rebuilds it with three MACs per slice.

BENCH_DIR ?= build/bench
BENCH_PERIOD ?= 8.5106
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_SRAMS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
BENCH_MODELS := $(foreach sram,$(BENCH_SRAMS),$(BENCH_KIT)/sg13g2_sram/verilog/$(sram).v) \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
BENCH_RTL = $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v) $(wildcard rtl/top/*.v)
BENCH_SOURCES = tb/cle_model.sv tb/cle_tb.sv
BENCH_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	--x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -Irtl --top-module cle_tb -j 2 \
	-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1

# The sign-off's run list in design.json is the only one. make bench reads it,
# and the slice's design file holds a copy written by bench-runs-write.
BENCH_RUNS := $(shell python3 scripts/bench_runs.py make design.json)
ifeq ($(strip $(BENCH_RUNS)),)
$(error design.json gives no bench runs)
endif

# $(call bench_run,FOLDER): every run from the project root, one log each
define bench_run
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
		start=$$(date +%s%N); \
		$(1)/Vcle_tb $$run +period_ns=$(BENCH_PERIOD) > $(1)/$$name.log 2>&1; \
		milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
		if grep -v '^- ' $(1)/$$name.log | tail -n 1 | grep -qx 'BENCH PASS' \
			&& ! grep -q 'BENCH FAIL' $(1)/$$name.log; then \
			echo "PASS $$name ($$milliseconds ms)"; \
		else \
			echo "FAIL $$name ($$milliseconds ms), see $(1)/$$name.log"; \
			failed=1; \
		fi; \
		grep '^FIGURE' $(1)/$$name.log || true; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-macs3 bench-probe bench-probe-bad bench-runs-write check-bench-runs check-bench-runs-bad

$(BENCH_DIR)/macs2/Vcle_tb: $(BENCH_RTL) $(BENCH_SOURCES) rtl/cle_defs.vh
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) --Mdir $(BENCH_DIR)/macs2 $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/macs2.build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/macs2.build.log; exit 1; }

$(BENCH_DIR)/macs3/Vcle_tb: $(BENCH_RTL) $(BENCH_SOURCES) rtl/cle_defs.vh
	@mkdir -p $(BENCH_DIR)
	verilator $(BENCH_FLAGS) +define+CLE_MACS_PER_SLICE=3 --Mdir $(BENCH_DIR)/macs3 $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $(BENCH_DIR)/macs3.build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/macs3.build.log; exit 1; }

bench: $(BENCH_DIR)/macs2/Vcle_tb
	$(call bench_run,$(BENCH_DIR)/macs2)

bench-macs3: $(BENCH_DIR)/macs3/Vcle_tb
	$(call bench_run,$(BENCH_DIR)/macs3)

# PROBE
# The probe wraps the bench and checks what the ports cannot show. The
# sign-off's bench may not reach inside the design, so it runs here alone,
# from all ones and from a random start. PROBE_RTL_DIR takes another copy of
# the RTL, such as one with a fault put in by hand.
PROBE_DIR ?= $(BENCH_DIR)/probe
PROBE_RTL_DIR ?= rtl
PROBE_RTL = $(wildcard $(PROBE_RTL_DIR)/common/*.v) $(wildcard $(PROBE_RTL_DIR)/slice/*.v) $(wildcard $(PROBE_RTL_DIR)/top/*.v)
PROBE_STARTS := ones:+verilator+rand+reset+1 random:+verilator+rand+reset+2,+verilator+seed+7

$(PROBE_DIR)/Vcle_probe_tb: $(PROBE_RTL) $(BENCH_SOURCES) tb/cle_probe.sv rtl/cle_defs.vh
	@mkdir -p $(PROBE_DIR)
	verilator $(filter-out --top-module cle_tb,$(BENCH_FLAGS)) --top-module cle_probe_tb --Mdir $(PROBE_DIR) $(BENCH_MODELS) \
		$(PROBE_RTL) $(BENCH_SOURCES) tb/cle_probe.sv > $(PROBE_DIR).build.log 2>&1 \
		|| { tail -n 30 $(PROBE_DIR).build.log; exit 1; }

bench-probe: $(PROBE_DIR)/Vcle_probe_tb
	@failed=0; \
	for start in $(PROBE_STARTS); do \
		for run in $(BENCH_RUNS); do \
			name=$$(echo $$run | tr -d '+' | tr ' ' ',').$${start%%:*}; \
			$(PROBE_DIR)/Vcle_probe_tb $$run $$(echo $${start#*:} | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $(PROBE_DIR)/$$name.log 2>&1; \
			if grep -v '^- ' $(PROBE_DIR)/$$name.log | grep -v '^probe ' | tail -n 1 | grep -qx 'BENCH PASS' \
				&& ! grep -q 'BENCH FAIL' $(PROBE_DIR)/$$name.log; then \
				echo "PASS $$name"; \
			else \
				echo "FAIL $$name, see $(PROBE_DIR)/$$name.log"; \
				grep -m 4 'BENCH FAIL' $(PROBE_DIR)/$$name.log; \
				failed=1; \
			fi; \
		done; \
	done; \
	exit $$failed

# Seen to fail: each fault of scripts/probe_faults.py in a copy of the RTL
# must fail some run through a probe check. A build error is no such failure.
PROBE_FAULTS := cap_perm acc_q v5_clock rd_req_sync fifo_clock wr_req_sync bank_clock reduce_gate vector_reset
PROBE_SOURCE ?= rtl

bench-probe-bad: $(foreach fault,$(PROBE_FAULTS),bench-probe-bad-$(fault))
	@echo "bench-probe-bad: PASS, the probe failed on every fault"

bench-probe-bad-%:
	@python3 scripts/probe_faults.py $* $(PROBE_DIR)-bad/$*/rtl $(PROBE_SOURCE) > /dev/null
	@if $(MAKE) --no-print-directory bench-probe PROBE_DIR=$(PROBE_DIR)-bad/$*/build PROBE_RTL_DIR=$(PROBE_DIR)-bad/$*/rtl \
		> $(PROBE_DIR)-bad/$*.log 2>&1; then \
		echo "bench-probe-bad: FAIL, the probe passed with the fault $*"; exit 1; \
	elif ! grep -q '^BENCH FAIL \[.*\] probe ' $(PROBE_DIR)-bad/$*.log; then \
		echo "bench-probe-bad: FAIL, no probe check failed with the fault $*, see $(PROBE_DIR)-bad/$*.log"; exit 1; \
	else \
		echo "bench-probe-bad: $* failed $$(grep -c '^FAIL ' $(PROBE_DIR)-bad/$*.log) runs, first by"; \
		grep -m 1 '^BENCH FAIL \[.*\] probe ' $(PROBE_DIR)-bad/$*.log; \
	fi

# THREE-MAC PROBE
# The probe and its faults on the RTL built with three MACs a slice, as the
# derivative's sign-off builds it, over the run list of its top's design
# file. The faults add one on the third accumulator, and
# those behind the survivors of the three-MAC top's control draw: the MAC
# gates, the step flags' reset, the answer register and the FIFO's clear
# acknowledges.
M3_PROBE_DIR := $(BENCH_DIR)/probe-m3
M3_PROBE_FLAGS = $(BENCH_FLAGS) +define+CLE_MACS_PER_SLICE=3
M3_PROBE_RUNS = $(shell python3 scripts/bench_runs.py make designs/cle_top_m3.json)
M3_PROBE_FAULTS := $(PROBE_FAULTS) acc_third mac_gate acc_step_reset answer_gate rd_ack_open wr_ack_open

.PHONY: bench-probe-m3 bench-probe-m3-bad

bench-probe-m3:
	@$(MAKE) --no-print-directory bench-probe PROBE_DIR=$(M3_PROBE_DIR) \
		BENCH_FLAGS='$(M3_PROBE_FLAGS)' BENCH_RUNS='$(M3_PROBE_RUNS)'

bench-probe-m3-bad:
	@$(MAKE) --no-print-directory bench-probe-bad PROBE_DIR=$(M3_PROBE_DIR) \
		PROBE_FAULTS='$(M3_PROBE_FAULTS)' BENCH_FLAGS='$(M3_PROBE_FLAGS)' BENCH_RUNS='$(M3_PROBE_RUNS)'

# RUN LIST COPIES
bench-runs-write:
	python3 scripts/bench_runs.py write design.json designs/cle_slice.json

check-bench-runs:
	python3 scripts/bench_runs.py check design.json designs/cle_slice.json

# Seen to fail: a copy of the slice's file without its last run.
check-bench-runs-bad:
	@mkdir -p build/checks/bench_runs
	python3 -c "import json; d = json.load(open('designs/cle_slice.json')); d['bench']['plusargs'].pop(); json.dump(d, open('build/checks/bench_runs/cle_slice.json', 'w'))"
	@if python3 scripts/bench_runs.py check design.json build/checks/bench_runs/cle_slice.json; then \
		echo "check-bench-runs-bad: FAIL, the check passed a list without its last run"; exit 1; \
	else \
		echo "check-bench-runs-bad: PASS, the check failed as it must"; \
	fi

check-ci: check-bench-runs check-bench-runs-bad
