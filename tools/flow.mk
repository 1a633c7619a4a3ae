# Command lines of the synthesis and layout tools. The root Makefile calls
# these with the level (and stage) and keeps the stamps.

SYNTH_THREADS ?= 2
LAYOUT_THREADS ?= 8

# $(call synth_command,LEVEL)
synth_command = gatesyn tools/synth.tcl $(1) $(SYNTH_THREADS) > build/$(1)/synth/synth.log 2>&1 || { tail -20 build/$(1)/synth/synth.log; false; }

# $(call layout_command,LEVEL,STAGE DIRECTORY,SCRIPT): the stage scripts
# read tools/layout.tcl with their constraints
layout_command = FLOW_LEVEL=$(1) FLOW_TOOL_SETTINGS=tools/layout.tcl laypnr -exit -no_splash -threads $(LAYOUT_THREADS) $(3) > build/$(1)/$(2)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2)/$(2).log; false; }

# $(call layout_log_command,LEVEL,STAGE DIRECTORY,SCRIPT,LOG NAME): one of
# several sessions of a stage, each with a log of its own
layout_log_command = FLOW_LEVEL=$(1) FLOW_TOOL_SETTINGS=tools/layout.tcl laypnr -exit -no_splash -threads $(LAYOUT_THREADS) $(3) > build/$(1)/$(2)/$(4).log 2>&1 || { tail -20 build/$(1)/$(2)/$(4).log; false; }

# $(call view_command,LEVEL,VIEW): lef, or one corner's timing view
view_command = FLOW_LEVEL=$(1) FLOW_TOOL_SETTINGS=tools/layout.tcl FLOW_VIEW=$(2) FLOW_CORNERS=$(if $(filter lef,$(2)),slow,$(2)) laypnr -exit -no_splash -threads $(LAYOUT_THREADS) flow/abstract.tcl > build/$(1)/abstract/$(2).log 2>&1 || { tail -20 build/$(1)/abstract/$(2).log; false; }
