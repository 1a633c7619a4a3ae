# RELEASE 1.3 SOURCES
# The frozen RTL, bench and interface stay as release 1.2 has them. Each
# patch in eco/ is applied to a copy in build/cle_top_eco/src/, which the
# ECO's synthesis, bench and sign-off read.
ECO_SRC := build/cle_top_eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN_SOURCES = $(sort $(wildcard rtl/*.vh rtl/common/*.v rtl/slice/*.v rtl/top/*.v tb/*.sv)) doc/interface.rst

.PHONY: eco-sources
eco-sources:
	$(call stage,cle_top_eco,src,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES),rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/doc && mkdir -p $(ECO_SRC)/doc && cp -r rtl tb $(ECO_SRC)/ && cp doc/interface.rst $(ECO_SRC)/doc/ && for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done)

# RELEASE 1.3 BENCH
# The bench of tb/bench.mk, built from the patched copy into its own folder
# and run over the run list of eco/design.json.
ECO_BENCH_DIR := build/bench/eco
ECO_BENCH_RUNS = $(shell python3 scripts/bench_runs.py make eco/design.json)
ECO_BENCH_FLAGS = $(subst -Irtl,-I$(ECO_SRC)/rtl,$(BENCH_FLAGS))
ECO_BENCH_SOURCES = $(ECO_SRC)/tb/cle_model.sv $(ECO_SRC)/tb/cle_tb.sv
eco_rtl = $(foreach part,common slice top,$(wildcard $(1)/$(part)/*.v))

.PHONY: eco-bench eco-bench-old eco-probe

eco-bench: eco-sources
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_BENCH_DIR) BENCH_FLAGS='$(ECO_BENCH_FLAGS)' \
		BENCH_RTL='$(call eco_rtl,$(ECO_SRC)/rtl)' BENCH_SOURCES='$(ECO_BENCH_SOURCES)' BENCH_RUNS='$(ECO_BENCH_RUNS)'

# Seen to fail: the release 1.3 bench on release 1.2's RTL, whose STATUS
# bit 5 never rises. Some run must fail on bit 5, and a build error is no
# such failure.
ECO_OLD_DIR := build/bench/eco-old

eco-bench-old: eco-sources
	@mkdir -p $(ECO_OLD_DIR) && rm -f $(ECO_OLD_DIR)/macs2/*.log
	@if $(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_OLD_DIR) BENCH_SOURCES='$(ECO_BENCH_SOURCES)' \
		BENCH_RUNS='$(ECO_BENCH_RUNS)' > $(ECO_OLD_DIR)/runs.log 2>&1; then \
		grep '^PASS\|^FAIL' $(ECO_OLD_DIR)/runs.log; \
		echo "eco-bench-old: FAIL, every run passed on release 1.2's RTL"; exit 1; \
	elif ! grep -q '^BENCH FAIL .*STATUS [0-9a-f]*: bit 5' $(ECO_OLD_DIR)/macs2/*.log 2>/dev/null; then \
		tail -n 20 $(ECO_OLD_DIR)/runs.log; \
		echo "eco-bench-old: FAIL, no run failed on STATUS bit 5, see $(ECO_OLD_DIR)/runs.log"; exit 1; \
	else \
		grep '^PASS\|^FAIL' $(ECO_OLD_DIR)/runs.log; \
		grep -h -m 1 '^BENCH FAIL .*STATUS [0-9a-f]*: bit 5' $(ECO_OLD_DIR)/macs2/*.log; \
		echo "eco-bench-old: PASS, $$(grep -c '^FAIL' $(ECO_OLD_DIR)/runs.log) runs failed on release 1.2's RTL"; \
	fi

# The probe of tb/bench.mk around the patched bench and RTL.
eco-probe: eco-sources
	@$(MAKE) --no-print-directory bench-probe PROBE_DIR=build/bench/eco-probe PROBE_RTL_DIR=$(ECO_SRC)/rtl \
		BENCH_FLAGS='$(ECO_BENCH_FLAGS)' BENCH_SOURCES='$(ECO_BENCH_SOURCES)' BENCH_RUNS='$(ECO_BENCH_RUNS)'
