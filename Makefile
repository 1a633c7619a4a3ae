LEVELS := cle_slice cle_top

include tools/flow.mk
-include tb/bench.mk
include eco/eco.mk

# LEVEL INPUTS
RTL_cle_slice := rtl/cle_defs.vh $(wildcard rtl/common/*.v) $(wildcard rtl/slice/*.v)
RTL_cle_top := rtl/cle_defs.vh $(wildcard rtl/common/*.v) $(wildcard rtl/top/*.v)
SDC_cle_slice := $(wildcard constraints/cle_slice.*.sdc)
SDC_cle_top := $(wildcard constraints/cle_top.*.sdc)
FLOW_COMMON := flow/config.tcl tools/layout.tcl

PLATFORM_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2
KIT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACROS_cle_slice := RM_IHPSG13_1P_256x32_c2_bm_bist
MACROS_cle_top := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
macro_files = $(foreach macro,$(MACROS_$(1)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$(2)/$(macro).$(2))

# Hardened blocks of a level, which enter it by their abstract views.
BLOCKS_cle_top := cle_slice
block_views = $(foreach block,$(BLOCKS_$(1)),build/$(block)/abstract/$(block).lef build/$(block)/abstract/$(block)_slow_1p08V_125C.lib build/$(block)/abstract/$(block)_typ_1p20V_25C.lib build/$(block)/abstract/$(block)_fast_1p32V_m40C.lib)
block_gds = $(foreach block,$(BLOCKS_$(1)),build/$(block)/final/final.gds)

# $(call extract_command,LEVEL,DEF,OUTPUT PREFIX,LOG): parasitics of a
# routed DEF, nominal and for each timing corner
extract_command = mkdir -p $(dir $(3)) && FLOW_LEVEL=$(1) EXTRACT_DEF=$(2) EXTRACT_OUT=$(3) openroad -no_splash -exit -threads $(LAYOUT_THREADS) flow/extract.tcl > $(4) 2>&1 || { tail -20 $(4); false; }

# $(call eco_command,LEVEL): repair rounds until one meets the margins on
# its own extraction (the last round only times), then the final timing
ECO_ROUNDS := 4
eco_command = rm -f build/$(1)/eco/done build/$(1)/eco/timing_* build/$(1)/eco/round* build/$(1)/eco/eco[0-9]*.log build/$(1)/eco/extract[0-9]*.log && \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
		if [ $$round = 1 ]; then def=build/$(1)/route/$(1).def; else def=build/$(1)/eco/$(1).def; fi; \
		$(call extract_command,$(1),$$def,build/$(1)/eco/round$$round,build/$(1)/eco/extract$$round.log) || exit 1; \
		FLOW_ECO_ROUND=$$round FLOW_ECO_ROUNDS=$(ECO_ROUNDS) $(call layout_log_command,$(1),eco,flow/eco.tcl,eco$$round) || exit 1; \
		if [ -f build/$(1)/eco/done ]; then break; fi; \
	done && test -f build/$(1)/eco/done && \
	for mode in func shift; do for corner in slow fast; do \
		FLOW_MODE=$$mode FLOW_CORNERS=$$corner FLOW_SPEF=build/$(1)/eco/round$${round}_$$corner.spef \
			$(call layout_log_command,$(1),eco,flow/timing_report.tcl,timing_$${mode}_$$corner) || exit 1; \
	done; done && cat build/$(1)/eco/rounds.txt build/$(1)/eco/timing_*.txt

# $(call merge_gds_command,LEVEL,FOLDER): FOLDER/final.gds from the cells'
# and macros' GDS and FOLDER/final.def
merge_gds_command = klayout -zz -rd tech=$(KIT_TECH) -rd def_file=$(2)/final.def -rd lefs="$(KIT_LEFS) $(call macro_files,$(1),lef) $(foreach block,$(BLOCKS_$(1)),build/$(block)/abstract/$(block).lef)" -rd gds="$(KIT_GDS) $(call macro_files,$(1),gds) $(call block_gds,$(1))" -rd out=$(2)/final.gds -r flow/merge_gds.py > $(2)/gds.log 2>&1

# STAGE STAMPS
# A stage runs again only when the content of its inputs changed. The build
# folder outlives the checkout, whose files are all new each session, so
# file dates say nothing. $(call stage,LEVEL,DIRECTORY,INPUTS,COMMAND)
define stage
	@mkdir -p build/$(1)/$(2)
	@sum=$$(sha256sum $(3) | sha256sum | cut -d' ' -f1); \
	if [ "$$(cat build/$(1)/$(2)/inputs.sha256 2>/dev/null)" = "$$sum" ]; then \
		echo "$(1) $(2): inputs unchanged"; \
	else \
		echo "$(1) $(2)"; \
		rm -f build/$(1)/$(2)/inputs.sha256; \
		{ $(4); } && echo $$sum > build/$(1)/$(2)/inputs.sha256; \
	fi
endef

# $(call level_files,LEVEL,NAMES): the level's settings and hooks that
# exist, those of the level whose hooks it borrows (HOOKS_LEVEL) first
level_files = $(wildcard $(foreach name,$(2),$(if $(HOOKS_$(1)),flow/$(HOOKS_$(1))/$(name).tcl) flow/$(1)/$(name).tcl))

# STAGES
define level_rules
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-finish $(1)-abstract $(1)-picture $(1)-routed-picture

$(1)-synth: $(foreach block,$(BLOCKS_$(1)),$(block)-abstract)
	$$(call stage,$(1),synth,$$(RTL_$(1)) $$(SDC_$(1)) $$(call block_views,$(1)) tools/synth.tcl $(FLOW_COMMON) $$(call level_files,$(1),settings),$$(call synth_command,$(1)))

$(1)-floorplan: $(1)-synth
	$$(call stage,$(1),floorplan,build/$(1)/synth/synth.v $$(SDC_$(1)) $(FLOW_COMMON) flow/floorplan.tcl flow/scan_swap.tcl $$(call level_files,$(1),settings floorplan pdn),$$(call layout_command,$(1),floorplan,flow/floorplan.tcl))

$(1)-place: $(1)-floorplan
	$$(call stage,$(1),place,build/$(1)/floorplan/$(1).odb $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $$(call level_files,$(1),settings place) $$(foreach block,$$(BLOCKS_$(1)),build/$$(block)/place/scan_chains.txt),$$(call layout_command,$(1),place,flow/place.tcl))

$(1)-cts: $(1)-place
	$$(call stage,$(1),cts,build/$(1)/place/$(1).odb $(FLOW_COMMON) flow/cts.tcl $$(call level_files,$(1),settings cts),$$(call layout_command,$(1),cts,flow/cts.tcl))

$(1)-route: $(1)-cts
	$$(call stage,$(1),route,build/$(1)/cts/$(1).odb $(FLOW_COMMON) flow/route.tcl $$(call level_files,$(1),settings route antenna_view) $$(call block_views,$(1)),$$(call layout_command,$(1),route,flow/route.tcl))

# Repair rounds on the routed wires, each extracted by OpenROAD as the
# sign-off extracts them, then the level's last timing, one corner and mode
# a session.
$(1)-eco: $(1)-route
	$$(call stage,$(1),eco,build/$(1)/route/$(1).odb build/$(1)/route/$(1).def $(FLOW_COMMON) flow/extract.tcl flow/eco.tcl flow/timing_report.tcl $$(call level_files,$(1),settings eco antenna_view) $$(call block_views,$(1)),$$(call eco_command,$(1)))

$(1)-finish: $(1)-eco
	$$(call stage,$(1),final,build/$(1)/eco/$(1).odb $(FLOW_COMMON) flow/finish.tcl flow/merge_gds.py $$(call level_files,$(1),settings finish) $$(call block_gds,$(1)),$$(call layout_command,$(1),final,flow/finish.tcl) && $$(call merge_gds_command,$(1),build/$(1)/final))

# Views for the level above: the SDC loses its set_driving_cell lines, which
# would count the slow library's driver into every arc of each corner.
$(1)-abstract: $(1)-finish
	$$(call stage,$(1),abstract,build/$(1)/final/$(1).odb $$(SDC_$(1)) $(FLOW_COMMON) flow/abstract.tcl,grep -v '^set_driving_cell' $$(filter %.func.sdc,$$(SDC_$(1))) > build/$(1)/abstract/abstract.sdc && $$(call view_command,$(1),lef) && $$(call view_command,$(1),slow) && $$(call view_command,$(1),typ) && $$(call view_command,$(1),fast))

# Picture of the placed level for the documents, with the macros named.
$(1)-picture: $(1)-place
	mkdir -p doc/img
	FLOW_LEVEL=$(1) FLOW_STAGE=place FLOW_IMAGE=doc/img/$(1)_placed.png FLOW_IMAGE_WIDTH=1100 FLOW_LABELS=1 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/$(1)/place/picture.log 2>&1

# Picture of the routed level, about 560 pixels wide.
$(1)-routed-picture: $(1)-finish
	mkdir -p doc/img
	FLOW_LEVEL=$(1) FLOW_STAGE=final FLOW_IMAGE=doc/img/$(1)_routed.png FLOW_IMAGE_WIDTH=560 QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > build/$(1)/final/picture.log 2>&1
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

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

# RELEASE 1.4: THREE-MAC DERIVATIVE
# The same modules built with three MACs a slice from release 1.3's patched
# copy, each level in a build folder of its own, with the two-MAC levels'
# constraints and hooks and settings of their own.
M3_LEVELS := cle_slice_m3 cle_top_m3
RTL_cle_slice_m3 := $(RTL_cle_slice) eco/rtl.patch
RTL_cle_top_m3 := $(RTL_cle_top) eco/rtl.patch
SDC_cle_slice_m3 := $(SDC_cle_slice)
SDC_cle_top_m3 := $(SDC_cle_top)
MACROS_cle_slice_m3 := $(MACROS_cle_slice)
MACROS_cle_top_m3 := $(MACROS_cle_top)
HOOKS_cle_slice_m3 := cle_slice
HOOKS_cle_top_m3 := cle_top
BLOCKS_cle_top_m3 := cle_slice_m3

$(foreach level,$(M3_LEVELS),$(eval $(call level_rules,$(level))))

cle_slice_m3-synth cle_top_m3-synth: eco-sources

# CHECKS
.PHONY: ci-flow signoff clean
ci-flow: cle_slice-place

# Every level from its sources to GDS, each judged by the sign-off in turn,
# the slice first since the top's run reads the slice's verdict, then the
# release 1.3 ECO on the top's routed database and its own sign-off, then
# the project's own checks. Each run's main figures are held to the
# recorded ones in runs/signoff.csv.
signoff: cle_slice-abstract cle_top-finish cle_top_eco-synth cle_top_eco-finish cle_top_eco-release-check
	signoff run signoff/cle_slice.toml
	signoff run signoff/cle_top.toml
	signoff run signoff/cle_top_eco.toml
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory handoff

.PHONY: checks
checks: cle_slice-check-floorplan cle_top-check-floorplan check-floorplan-bad \
	cle_slice-check-scan cle_top-check-scan cle_top-check-timing \
	cle_top-check-budget check-budget-bad \
	cle_slice-check-clocks cle_top-check-clocks check-xprop cle_top-check-xprop \
	check-bench-runs check-bench-runs-bad \
	cle_slice-check-spares cle_top-check-spares check-spares-bad bench-probe \
	check-eco-base-bad check-eco-release-bad

# The three-MAC derivative beside it: both levels to GDS, each judged by the
# sign-off, the slice first, then the project's checks, its hand-off and the
# check that the hand-off holds the derivative's views alone.
.PHONY: signoff-m3
signoff-m3: cle_slice_m3-abstract cle_top_m3-abstract
	signoff run signoff/cle_slice_m3.toml
	signoff run signoff/cle_top_m3.toml
	$(MAKE) --no-print-directory m3-checks
	$(MAKE) --no-print-directory handoff-m3
	$(MAKE) --no-print-directory check-handoff-m3 check-handoff-m3-bad

# FULL DRC OF THE TOP
# The kit's main and extra rules on the top's GDS. The extra rules run on one
# core for over an hour at this size, so this target stays out of make
# signoff and CI. It needs the slice's sign-off run of the same slice GDS.
DRC_FULL_DIR := build/drc_full

# $(call drc_full_command,CONFIGURATION,OUTPUT): a copy of the configuration
# with the extra rules on, its DRC alone
drc_full_command = mkdir -p $(DRC_FULL_DIR) && \
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).toml > $(DRC_FULL_DIR)/$(1).toml && \
	grep -qx 'extra_rules = true' $(DRC_FULL_DIR)/$(1).toml && \
	signoff run $(DRC_FULL_DIR)/$(1).toml --only drc --out $(DRC_FULL_DIR)/$(2)

.PHONY: cle_top-drc-full cle_top_eco-drc-full
cle_top-drc-full: cle_top-finish
	$(call drc_full_command,cle_top,run)

# The same for the ECO'd top, whose metal differs from release 1.2's.
cle_top_eco-drc-full: cle_top_eco-finish
	$(call drc_full_command,cle_top_eco,eco_run)

# The same for the three-MAC top, after its slice's sign-off run.
.PHONY: cle_top_m3-drc-full
cle_top_m3-drc-full: cle_top_m3-finish
	$(call drc_full_command,cle_top_m3,m3_run)

# HAND-OFF
# GDS, routed netlist, constraints of both modes, and the LEF, Liberty and
# SPEF of each corner of both levels, with the port budgets as a table, in
# build/handoff/LEVEL/. The ECO'd top of release 1.3 goes beside them in
# build/handoff/cle_top_eco/, without Liberty or budgets, and README.txt
# tells the two tops apart.
HANDOFF_DIR := build/handoff

# LEF of the ECO'd top, from its final database as the levels' LEF is.
.PHONY: cle_top_eco-lef
cle_top_eco-lef: eco-sources cle_top_eco-finish
	$(call stage,cle_top_eco,abstract,$(ECO_DIR)/final/cle_top_eco.odb $(SDC_cle_top) $(FLOW_COMMON) flow/abstract.tcl flow/cle_top/settings.tcl flow/cle_top_eco/settings.tcl,grep -v '^set_driving_cell' constraints/cle_top.func.sdc > $(ECO_DIR)/abstract/abstract.sdc && $(call view_command,cle_top_eco,lef))

define HANDOFF_README
Tinian-CLE hand-off

Two routed tops are handed off, each in a folder of its own. Both are the
design cle_top (Verilog module and LEF macro), with four copies of the
slice in cle_slice/.

cle_top/       Release 1.2, the base layers as built.
cle_top_eco/   Release 1.3, the same base layers with STATUS bit 5 (symbol
               word discarded) made from spare cells and wired in Metal1 to
               Metal4 and their vias. Its ports and constraints are those
               of release 1.2. Its spare list marks each spare as used or
               free and gives the nets of the used ones.
cle_slice/     The hardened slice, the same under both tops.
endef
export HANDOFF_README

.PHONY: handoff
handoff: cle_slice-abstract cle_top-abstract cle_slice-check-views cle_top-check-views cle_slice-check-spares cle_top-check-spares \
	cle_top_eco-lef cle_top_eco-check-views cle_top_eco-check-spares
	rm -rf $(HANDOFF_DIR)
	for level in $(LEVELS); do \
		mkdir -p $(HANDOFF_DIR)/$$level && \
		cp build/$$level/final/final.gds $(HANDOFF_DIR)/$$level/$$level.gds && \
		cp build/checks/views/$$level/$$level.v $(HANDOFF_DIR)/$$level/ && \
		cp build/checks/views/$$level/$$level.spef $(HANDOFF_DIR)/$$level/$${level}_typ_1p20V_25C.spef && \
		cp build/checks/views/$$level/$${level}_slow.spef $(HANDOFF_DIR)/$$level/$${level}_slow_1p08V_125C.spef && \
		cp build/checks/views/$$level/$${level}_fast.spef $(HANDOFF_DIR)/$$level/$${level}_fast_1p32V_m40C.spef && \
		cp build/$$level/abstract/$$level.lef build/$$level/abstract/$${level}_*.lib $(HANDOFF_DIR)/$$level/ && \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF_DIR)/$$level/ && \
		cp $(CHECK_DIR)/spares/$$level.spares.csv $(HANDOFF_DIR)/$$level/ && \
		tclsh scripts/budget_table.tcl $$level > $(HANDOFF_DIR)/$$level/$$level.budgets.csv || exit 1; \
	done
	mkdir -p $(HANDOFF_DIR)/cle_top_eco
	cp $(ECO_DIR)/final/final.gds $(HANDOFF_DIR)/cle_top_eco/cle_top_eco.gds
	cp $(ECO_DIR)/abstract/cle_top_eco.lef $(CHECK_DIR)/views/cle_top_eco/cle_top_eco.v $(CHECK_DIR)/spares/cle_top_eco.spares.csv $(HANDOFF_DIR)/cle_top_eco/
	cp $(CHECK_DIR)/views/cle_top_eco/cle_top_eco.spef $(HANDOFF_DIR)/cle_top_eco/cle_top_eco_typ_1p20V_25C.spef
	cp $(CHECK_DIR)/views/cle_top_eco/cle_top_eco_slow.spef $(HANDOFF_DIR)/cle_top_eco/cle_top_eco_slow_1p08V_125C.spef
	cp $(CHECK_DIR)/views/cle_top_eco/cle_top_eco_fast.spef $(HANDOFF_DIR)/cle_top_eco/cle_top_eco_fast_1p32V_m40C.spef
	cp constraints/cle_top.func.sdc $(HANDOFF_DIR)/cle_top_eco/cle_top_eco.func.sdc
	cp constraints/cle_top.shift.sdc $(HANDOFF_DIR)/cle_top_eco/cle_top_eco.shift.sdc
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF_DIR)/README.txt
	ls -l $(HANDOFF_DIR)/*

clean:
	rm -rf $(addprefix build/,$(LEVELS))
-include scripts/checks.mk
-include ci.mk
