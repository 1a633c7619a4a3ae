# Command lines behind the project's own checks (scripts/checks.mk).

CHECK_THREADS ?= 4

# $(call check_layout,LEVEL,SCRIPT,LOG): an OpenROAD script in the layout tool
check_layout = FLOW_LEVEL=$(1) FLOW_TOOL_SETTINGS=tools/layout.tcl laypnr -exit -no_splash -threads $(CHECK_THREADS) $(2) > $(3) 2>&1

# The tools' own notes, which the summary leaves out.
check_quiet = grep -a -v -E '^(\[(INFO|WARNING) |read |wrote |generated-by)|: warning: '

# $(call check_sim,TOP,FILES,LOG): four-state simulation, timing checks off
check_sim = poppy sim --threads 2 --build-threads 2 -nospecify --seed 1 --top $(1) $(2) > $(3) 2>&1
