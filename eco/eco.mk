# RELEASE 1.3 METAL ECO
# Release 1.3 made STATUS bit 5 from spare cells on release 1.2's routed
# top. Since release 1.5 the bit is in the RTL and both products are laid
# out anew, so the Makefile no longer includes this file. Its rules, and the
# scripts, patches and faults in eco/, run at commit 1c1a378 (tag v1.4),
# whose Makefile and scripts/checks.mk they were written for.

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

# RELEASE 1.3: METAL-ONLY ECO OF THE TOP
# The ECO starts from release 1.2's routed top, built above from the frozen
# sources, and stops unless the routed DEF and GDS of both levels carry the
# checksums of release 1.2's record.
ECO_DIR := build/cle_top_eco
ECO_BASE_RECORD := runs/signoff/v1.2.txt
ECO_ATTEMPTS := 4

.PHONY: cle_top_eco-base check-eco-base-bad cle_top_eco-synth cle_top_eco-route cle_top_eco-finish eco-signoff

cle_top_eco-base: cle_slice-abstract cle_top-finish
	@[ $$(grep -c -E '^[0-9a-f]{64}  build/' $(ECO_BASE_RECORD)) -eq 4 ] || { echo "$(ECO_BASE_RECORD) lacks the four checksums"; exit 1; }
	grep -E '^[0-9a-f]{64}  build/' $(ECO_BASE_RECORD) | sha256sum --check --strict -

# Seen to fail: the record with one digit of each GDS checksum changed.
check-eco-base-bad: cle_top_eco-base
	@mkdir -p $(ECO_DIR)
	@grep -E '^[0-9a-f]{64}  build/' $(ECO_BASE_RECORD) | sed -E '/final.gds$$/s/^(.)/\1\1/; /final.gds$$/s/^(.{64})./\1/' > $(ECO_DIR)/bad_base.sha256
	@if sha256sum --check --strict $(ECO_DIR)/bad_base.sha256 > $(ECO_DIR)/bad_base.log 2>&1; then \
		echo "check-eco-base-bad: FAIL, a changed checksum passed"; exit 1; \
	else \
		echo "check-eco-base-bad: PASS, a changed checksum stops the ECO: $$(grep -c FAILED $(ECO_DIR)/bad_base.log) file(s)"; \
	fi

# Release 1.3's ECO'd top, rebuilt from the same sources, must carry the
# checksums of its own record too.
ECO_RELEASE_RECORD := runs/signoff/v1.3.txt

.PHONY: cle_top_eco-release-check check-eco-release-bad
cle_top_eco-release-check: cle_top_eco-finish
	@[ $$(grep -c -E '^[0-9a-f]{64}  $(ECO_DIR)/final/' $(ECO_RELEASE_RECORD)) -eq 2 ] || { echo "$(ECO_RELEASE_RECORD) lacks the ECO'd top's two checksums"; exit 1; }
	grep -E '^[0-9a-f]{64}  $(ECO_DIR)/final/' $(ECO_RELEASE_RECORD) | sha256sum --check --strict -

# Seen to fail: the record with one digit of the ECO'd DEF's checksum changed.
check-eco-release-bad: cle_top_eco-finish
	@grep -E '^[0-9a-f]{64}  $(ECO_DIR)/final/' $(ECO_RELEASE_RECORD) | sed -E '/final.def$$/s/^(.)/\1\1/; /final.def$$/s/^(.{64})./\1/' > $(ECO_DIR)/bad_release.sha256
	@if sha256sum --check --strict $(ECO_DIR)/bad_release.sha256 > $(ECO_DIR)/bad_release.log 2>&1; then \
		echo "check-eco-release-bad: FAIL, a changed checksum passed"; exit 1; \
	else \
		echo "check-eco-release-bad: PASS, a changed checksum fails the check: $$(grep -c FAILED $(ECO_DIR)/bad_release.log) file(s)"; \
	fi

# Synthesis of the patched copy, which the ECO's equivalence check reads.
cle_top_eco-synth: eco-sources cle_slice-abstract
	$(call stage,cle_top_eco,synth,$(ECO_FROZEN_SOURCES) $(ECO_PATCHES) $(SDC_cle_top) $(call block_views,cle_top) tools/synth.tcl $(FLOW_COMMON) flow/cle_top/settings.tcl flow/cle_top_eco/settings.tcl,$(call synth_command,cle_top_eco))

# The patch on spare cells and its routing, in attempts: one whose route
# leaves violations at a spare's pins passes that spare over in the next.
# The changed nets' wiring then goes into the edited DEF, which is checked,
# extracted and timed at each corner and mode; a miss stops the stage.
eco_route_command = rm -f $(ECO_DIR)/eco/passed_over.txt $(ECO_DIR)/eco/retry $(ECO_DIR)/eco/attempt*.log $(ECO_DIR)/eco/timing_* && \
	for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
		rm -f $(ECO_DIR)/eco/retry; \
		$(call layout_log_command,cle_top_eco,eco,eco/metal_eco.tcl,attempt$$attempt) || exit 1; \
		[ -f $(ECO_DIR)/eco/retry ] || break; \
	done && [ ! -f $(ECO_DIR)/eco/retry ] && \
	python3 eco/splice_nets.py $(ECO_DIR)/eco/edits.def $(ECO_DIR)/eco/scratch.def $(ECO_DIR)/eco/changed_nets.txt $(ECO_DIR)/eco/spliced.def && \
	$(call layout_log_command,cle_top_eco,eco,eco/metal_eco_save.tcl,save) && \
	$(call extract_command,cle_top_eco,$(ECO_DIR)/eco/cle_top_eco.def,$(ECO_DIR)/eco/extract,$(ECO_DIR)/eco/extract.log) && \
	for mode in func shift; do for corner in slow fast; do \
		ECO_STRICT=1 ECO_DB=$(ECO_DIR)/eco/cle_top_eco.odb FLOW_SPEF=$(ECO_DIR)/eco/extract_$$corner.spef FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
			ECO_TIMING_OUT=$(ECO_DIR)/eco/timing_$${mode}_$$corner.txt $(call layout_log_command,cle_top_eco,eco,eco/eco_timing.tcl,timing_$${mode}_$$corner) || exit 1; \
	done; done && head -qn 1 $(ECO_DIR)/eco/timing_*.txt

cle_top_eco-route: cle_top_eco-base eco-sources
	$(call stage,cle_top_eco,eco,build/cle_top/final/cle_top.odb build/cle_top/final/final.def $(FLOW_COMMON) flow/cle_top/settings.tcl flow/cle_top_eco/settings.tcl eco/metal_eco.tcl eco/splice_nets.py eco/metal_eco_save.tcl eco/eco_timing.tcl flow/extract.tcl,$(eco_route_command))

cle_top_eco-finish: cle_top_eco-route
	$(call stage,cle_top_eco,final,$(ECO_DIR)/eco/cle_top_eco.odb $(ECO_DIR)/eco/cle_top_eco.def flow/merge_gds.py $(call block_gds,cle_top),cp $(ECO_DIR)/eco/cle_top_eco.def $(ECO_DIR)/final/final.def && cp $(ECO_DIR)/eco/cle_top_eco.odb $(ECO_DIR)/final/cle_top_eco.odb && $(call merge_gds_command,cle_top,$(ECO_DIR)/final))

# The same paths on the base, with the base's own extraction, for the run
# record's before-and-after table.
.PHONY: eco-paths-before
eco-paths-before: cle_top_eco-route cle_top-check-views
	for mode in func shift; do for corner in slow fast; do \
		ECO_DB=build/cle_top/final/cle_top.odb FLOW_SPEF=build/checks/views/cle_top/cle_top_$$corner.spef FLOW_MODE=$$mode FLOW_CORNERS=$$corner \
			ECO_TIMING_OUT=$(ECO_DIR)/eco/before_$${mode}_$$corner.txt $(call layout_log_command,cle_top_eco,eco,eco/eco_timing.tcl,before_$${mode}_$$corner) || exit 1; \
	done; done && head -qn 1 $(ECO_DIR)/eco/before_*.txt

# Seen to fail: the stage's checks on a spliced DEF in which one new net
# lost its wiring, and its timing check with a floor of 1 ns.
.PHONY: check-eco-stage-bad
check-eco-stage-bad: cle_top_eco-route
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); bad = re.sub(r'(\\n *- eco_status_discard [^\\n]*)\\n *\\+ ROUTED[^;]*;', r'\\1 ;', text, count=1); assert bad != text; open(sys.argv[2], 'w').write(bad)" \
		$(ECO_DIR)/eco/spliced.def $(ECO_DIR)/eco/bad_spliced.def
	@if ECO_SPLICED=$(ECO_DIR)/eco/bad_spliced.def $(call layout_log_command,cle_top_eco,eco,eco/metal_eco_save.tcl,bad_save) > /dev/null 2>&1; then \
		echo "check-eco-stage-bad: FAIL, a net without wiring passed the layout check"; exit 1; fi
	@grep '^eco:' $(ECO_DIR)/eco/bad_save.log
	@if ECO_STRICT=1 ECO_FLOOR=1.0 ECO_DB=$(ECO_DIR)/eco/cle_top_eco.odb FLOW_SPEF=$(ECO_DIR)/eco/extract_slow.spef FLOW_MODE=func FLOW_CORNERS=slow \
		ECO_TIMING_OUT=$(ECO_DIR)/eco/bad_timing.txt $(call layout_log_command,cle_top_eco,eco,eco/eco_timing.tcl,bad_timing) > /dev/null 2>&1; then \
		echo "check-eco-stage-bad: FAIL, the timing check passed a 1 ns floor"; exit 1; fi
	@grep 'misses' $(ECO_DIR)/eco/bad_timing.log
	@echo "check-eco-stage-bad: PASS, both checks of the stage fail on bad input"

# Picture of the region that the change touched, its nets selected, for run
# record 15.
.PHONY: cle_top_eco-picture
cle_top_eco-picture: cle_top_eco-finish
	mkdir -p doc/img
	FLOW_LEVEL=cle_top_eco FLOW_IMAGE=doc/img/cle_top_eco_change.png QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash eco/picture.tcl > $(ECO_DIR)/final/picture.log 2>&1

eco-signoff: cle_top_eco-synth cle_top_eco-finish
	signoff run signoff/cle_top_eco.toml

# The same for the ECO'd top, whose metal differs from release 1.2's.
cle_top_eco-drc-full: cle_top_eco-finish
	$(call drc_full_command,cle_top_eco,eco_run)

# LEF of the ECO'd top, from its final database as the levels' LEF is.
.PHONY: cle_top_eco-lef
cle_top_eco-lef: eco-sources cle_top_eco-finish
	$(call stage,cle_top_eco,abstract,$(ECO_DIR)/final/cle_top_eco.odb $(SDC_cle_top) $(FLOW_COMMON) flow/abstract.tcl flow/cle_top/settings.tcl flow/cle_top_eco/settings.tcl,grep -v '^set_driving_cell' constraints/cle_top.func.sdc > $(ECO_DIR)/abstract/abstract.sdc && $(call view_command,cle_top_eco,lef))


# CHECKS OF THE ECO'D TOP (from scripts/checks.mk)
# The ECO'd top of release 1.3 is checked as a level of its own, with the
# slice below it and release 1.2's top as its base.
BLOCKS_cle_top_eco := $(BLOCKS_cle_top)
CHECK_BASE_cle_top_eco := cle_top
ECO_USED := $(ECO_DIR)/eco/spares_used.csv
ECO_TIES := $(ECO_DIR)/eco/ties_unloaded.txt

# RELEASE 1.3
# The checks of release 1.2's top, on the ECO'd top. Its spare check takes
# the ECO's own lists.
.PHONY: eco-checks cle_top_eco-check-budget cle_top_eco-check-xprop cle_top_eco-check-spares check-spares-eco-bad
checks: eco-checks
eco-checks: cle_top_eco-check-views cle_top_eco-check-scan cle_top_eco-check-timing cle_top_eco-check-budget \
	cle_top_eco-check-clocks cle_top_eco-check-xprop cle_top_eco-check-spares check-spares-eco-bad

cle_top_eco-check-budget: cle_top_eco-check-views cle_slice-check-views
	$(call check_run,$(call check_layout,cle_top_eco,scripts/budget_check.tcl,$(CHECK_DIR)/budget/cle_top_eco.log),$(CHECK_DIR)/budget/cle_top_eco.log)

cle_top_eco-check-xprop: cle_top_eco-check-views cle_slice-check-views $(CHECK_DIR)/sim/cells.v
	$(call check_run,$(call check_sim,xprop_tb,$(CHECK_CELLS) $(CHECK_SRAMS) $(CHECK_DIR)/views/cle_top_eco/cle_top_eco.v $(CHECK_DIR)/views/cle_slice/cle_slice.v scripts/xprop_tb.sv,$(CHECK_DIR)/xprop/cle_top_eco.log),$(CHECK_DIR)/xprop/cle_top_eco.log)

# Spares in use are held to the nets of the ECO's list, the free ones to the
# rules of the base, and the reach left to complete groups is reported.
cle_top_eco-check-spares: $(ECO_DIR)/final/final.def $(ECO_USED) $(ECO_TIES)
	$(call check_run,$(CHECK_PYTHON) scripts/spare_list.py cle_top_eco $(ECO_DIR)/final/final.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/cle_top_eco.spares.csv \
		--used $(ECO_USED) --ties-unloaded $(ECO_TIES) --reach $(CHECK_DIR)/spares/cle_top_eco.reach.csv > $(CHECK_DIR)/spares/cle_top_eco.log 2>&1,$(CHECK_DIR)/spares/cle_top_eco.log)

# The ECO's spare check must fail on a used list whose first pin is given
# the net of a later line, and on a DEF in which the first free inverter's
# input is taken off its tie onto a plain net of the used list.
check-spares-eco-bad: cle_top_eco-check-spares
	@awk -F, -v OFS=, 'NR == FNR { if (FNR == 2) first = $$5; else if (FNR > 2 && other == "" && $$5 != first) other = $$5; next } FNR == 2 { $$5 = other } 1' \
		$(ECO_USED) $(ECO_USED) > $(CHECK_DIR)/spares/bad_used.csv
	@[ $$(diff $(ECO_USED) $(CHECK_DIR)/spares/bad_used.csv | grep -c '^>') -eq 1 ] || { echo "no net changed in $(CHECK_DIR)/spares/bad_used.csv"; exit 1; }
	@pin=$$(awk -F, 'NR == 2 { print $$1 "/" $$4 }' $(ECO_USED)); \
	if $(CHECK_PYTHON) scripts/spare_list.py cle_top_eco $(ECO_DIR)/final/final.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv \
		--used $(CHECK_DIR)/spares/bad_used.csv > $(CHECK_DIR)/spares/bad_used.log 2>&1; then \
		echo "spare_list passed a used list with a wrong net, see $(CHECK_DIR)/spares/bad_used.log"; exit 1; \
	fi; grep -q "FAIL: $$pin is on net .*, the used list gives " $(CHECK_DIR)/spares/bad_used.log || { echo "spare_list did not judge the wrong net of $$pin, see $(CHECK_DIR)/spares/bad_used.log"; exit 1; }
	@free=$$(awk -F, '$$2 ~ /^sg13g2_inv_/ && $$6 == "free" { print $$1; exit }' $(CHECK_DIR)/spares/cle_top_eco.spares.csv); \
	net=$$(awk -F, 'NR > 1 && $$5 ~ /^[A-Za-z0-9_]+$$/ { print $$5; exit }' $(ECO_USED)); \
	[ -n "$$free" ] && [ -n "$$net" ] || { echo "no free inverter or plain net for the bad DEF"; exit 1; }; \
	sed -E -e "s/ \( $$free A \)//" -e "s/^( *- $$net )/\1( $$free A ) /" $(ECO_DIR)/final/final.def > $(CHECK_DIR)/spares/bad_input.def; \
	[ $$(grep -c "( $$free A )" $(CHECK_DIR)/spares/bad_input.def) -eq 1 ] && grep -q "^ *- $$net ( $$free A ) " $(CHECK_DIR)/spares/bad_input.def || { echo "$$free/A not moved onto $$net in the bad DEF"; exit 1; }; \
	if $(CHECK_PYTHON) scripts/spare_list.py cle_top_eco $(CHECK_DIR)/spares/bad_input.def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(CHECK_DIR)/spares/bad.csv \
		--used $(ECO_USED) > $(CHECK_DIR)/spares/bad_input.log 2>&1; then \
		echo "spare_list passed a free spare on a functional net, see $(CHECK_DIR)/spares/bad_input.log"; exit 1; \
	fi; grep -q "FAIL: $$free/A of a free spare is on net $$net, not on a tie" $(CHECK_DIR)/spares/bad_input.log || { echo "spare_list did not judge $$free/A on $$net, see $(CHECK_DIR)/spares/bad_input.log"; exit 1; }
	@grep -h 'FAIL' $(CHECK_DIR)/spares/bad_used.log $(CHECK_DIR)/spares/bad_input.log
	@echo "spare_list: a wrong net in the used list and a free spare's input on a functional net fail, as they must"

$(eval $(call check_rules,cle_top_eco))
$(eval $(call antenna_rules,cle_top_eco))
$(eval $(call load_rules,cle_top_eco))
