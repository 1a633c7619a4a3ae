EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_LEVELS := cle_slice

# LEVELS
# The RTL has no scan chains, so scan_en is held at 0 and the scan outputs
# leave both the reference and the netlist copy. With a single clock the
# control rule stays on.
EQUIV_CLOCKS_cle_slice := clk_core
EQUIV_CONSTANTS_cle_slice := scan_en: 0
EQUIV_SCAN_OUTPUTS_cle_slice := scan_out

equiv_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS_$(1)),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(patsubst %,'%',$(1))))

# PLACED NETLIST AGAINST RTL
# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder behind build/ with its inputs in in/.
define equiv_rules
.PHONY: $(1)-equiv
$(1)-equiv: $(1)-place
	rm -rf build/$(1)/equiv
	mkdir -p build/$(1)/equiv/in
	FLOW_LEVEL=$(1) FLOW_STAGE=place FLOW_NETLIST_COPY=build/$(1)/equiv/in/net.v FLOW_REMOVED_PORTS="$(EQUIV_SCAN_OUTPUTS_$(1))" \
		laypnr -exit -no_splash flow/write_netlist.tcl > build/$(1)/equiv/netlist.log 2>&1 \
		|| { tail -20 build/$(1)/equiv/netlist.log; false; }
	gatesyn ref --top $(1) $(foreach lib,$(call equiv_libs,$(1)),--lib $(lib)) -I rtl \
		$(foreach port,$(EQUIV_SCAN_OUTPUTS_$(1)),--remove-port $(port)) \
		--findings build/$(1)/equiv/in/ref.findings -o build/$(1)/equiv/in/ref.v $(RTL_$(1)) > build/$(1)/equiv/reference.log 2>&1 \
		|| { tail -20 build/$(1)/equiv/reference.log; false; }
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$$(call equiv_list,$$(call equiv_libs,$(1)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$$(call equiv_list,$(EQUIV_CLOCKS_$(1)))]" \
		"constants: {$(EQUIV_CONSTANTS_$(1))}" \
		"threads: $(EQUIV_THREADS)" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"report_json: report.json" \
		"log_file: detail.log" \
		> build/$(1)/equiv/job.yaml
	cd $$$$(realpath build/$(1)/equiv) && { \
		eqcheck --config job.yaml > equiv.log 2>&1; \
		status=$$$$?; \
		grep 'Verdict:' equiv.log || tail -5 equiv.log; \
		exit $$$$status; }
endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))
