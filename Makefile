LEVELS := cle_slice cle_top

include tools/flow.mk
-include tb/bench.mk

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

# THREE-MAC DERIVATIVE
# The same modules built with three MACs a slice, each level in a build
# folder of its own, with the two-MAC levels' constraints and hooks and
# settings of their own.
M3_LEVELS := cle_slice_m3 cle_top_m3
RTL_cle_slice_m3 := $(RTL_cle_slice)
RTL_cle_top_m3 := $(RTL_cle_top)
SDC_cle_slice_m3 := $(SDC_cle_slice)
SDC_cle_top_m3 := $(SDC_cle_top)
MACROS_cle_slice_m3 := $(MACROS_cle_slice)
MACROS_cle_top_m3 := $(MACROS_cle_top)
HOOKS_cle_slice_m3 := cle_slice
HOOKS_cle_top_m3 := cle_top
BLOCKS_cle_top_m3 := cle_slice_m3

$(foreach level,$(M3_LEVELS),$(eval $(call level_rules,$(level))))


# CHECKS
.PHONY: ci-flow signoff clean
ci-flow: cle_slice-place

# Both levels from their sources to GDS, each judged by the sign-off in
# turn, the slice first since the top's run reads the slice's verdict, then
# the project's own checks. Each run's main figures are held to the recorded
# ones in runs/signoff.csv.
signoff: cle_slice-abstract cle_top-abstract
	signoff run signoff/cle_slice.toml
	signoff run signoff/cle_top.toml
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory handoff

.PHONY: checks
checks: cle_slice-check-floorplan cle_top-check-floorplan check-floorplan-bad \
	cle_slice-check-scan cle_top-check-scan cle_top-check-timing \
	cle_top-check-budget check-budget-bad \
	cle_slice-check-clocks cle_top-check-clocks check-xprop cle_top-check-xprop \
	check-bench-runs check-bench-runs-bad \
	cle_slice-check-spares cle_top-check-spares check-spares-bad bench-probe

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

.PHONY: cle_top-drc-full
cle_top-drc-full: cle_top-finish
	$(call drc_full_command,cle_top,run)

# The same for the three-MAC top, after its slice's sign-off run.
.PHONY: cle_top_m3-drc-full
cle_top_m3-drc-full: cle_top_m3-finish
	$(call drc_full_command,cle_top_m3,m3_run)

# HAND-OFF
# GDS, routed netlist, constraints of both modes, and the LEF, Liberty and
# SPEF of each corner of both levels, with the port budgets as a table, in
# build/handoff/LEVEL/.
HANDOFF_DIR := build/handoff

define HANDOFF_README
Tinian-CLE hand-off, two-MAC engine

cle_top/       The routed top, the design cle_top (Verilog module and LEF
               macro), with four copies of the slice.
cle_slice/     The hardened slice used under cle_top.
PRODUCT.txt    The product, its define and release, one "key: value" line
               each, for scripts that file the views into a library.
endef
export HANDOFF_README

define HANDOFF_PRODUCT
product: two-MAC engine
define: CLE_MACS_PER_SLICE=2
release: 1.6
levels: cle_slice cle_top
endef
export HANDOFF_PRODUCT

.PHONY: handoff
handoff: cle_slice-abstract cle_top-abstract cle_slice-check-views cle_top-check-views cle_slice-check-spares cle_top-check-spares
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
	printf '%s\n' "$$HANDOFF_README" > $(HANDOFF_DIR)/README.txt
	printf '%s\n' "$$HANDOFF_PRODUCT" > $(HANDOFF_DIR)/PRODUCT.txt
	ls -l $(HANDOFF_DIR)/*

clean:
	rm -rf $(addprefix build/,$(LEVELS))
-include scripts/checks.mk
-include ci.mk
