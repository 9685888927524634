# Synthesis and equivalence, included by the top Makefile

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
PYTHON ?= python3
THREADS ?= 4

# Simulator commands up to their file arguments, for the project's scripts
FOUR_STATE_SIM ?= $(SIM) sim
NETLIST_SIM ?= $(SIM) sim -nospecify --timescale 1ns/1ps
export FOUR_STATE_SIM

DESIGN_JSON ?= design.json
SYNTH_DIR ?= build/synth
SYNTH_SDC ?= constraints/func.sdc
SYNTH_VT ?= RVT LVT
SYNTH_POLARITY ?= same
SYNTH_REGISTER_POLICY ?= keep
SYNTH_EFFORT ?= high
EQ_DIR ?= build/equiv
EQ_BUDGET ?= 600
EQ_RESET_CYCLES ?= 8

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
MACROS = fakeregfile_128x64 fakeram_256x128 fakeram_256x64
vt_tag = $(patsubst %VT,%,$(1))
slow_libs = $(foreach vt,$(1),$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(SYNTH_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# One source list, in design.json
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1))
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
endif
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
NETLIST ?= $(SYNTH_NETLIST)

# Prove NETLIST alone where it is given, else the synthesized and then the placed netlist
EQ_PLACED ?= $(FLOW_BUILD)/3_place.v
ifneq ($(filter command line environment,$(origin NETLIST)),)
EQ_NETLISTS ?= $(NETLIST)
else
EQ_NETLISTS ?= $(SYNTH_NETLIST) $(EQ_PLACED)
endif

.PHONY: synth equiv equiv-mutant

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): SHELL := /bin/bash
$(SYNTH_NETLIST): .SHELLFLAGS := -o pipefail -c

$(SYNTH_NETLIST): $(DESIGN_JSON) $(RTL_FILES) $(wildcard constraints/*) tools/synth.tcl tools/tools.mk
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/constraints $@
	mkdir -p $(SYNTH_DIR)
	SYNTH_TOP="$(TOP)" SYNTH_OUT="$(SYNTH_DIR)" SYNTH_SDC="$(SYNTH_SDC)" SYNTH_THREADS="$(THREADS)" SYNTH_POLARITY="$(SYNTH_POLARITY)" \
	SYNTH_REGISTER_POLICY="$(SYNTH_REGISTER_POLICY)" SYNTH_EFFORT="$(SYNTH_EFFORT)" \
	SYNTH_VT_SUFFIX="$(call vt_tag,$(firstword $(SYNTH_VT)))" \
	SYNTH_LIBS="$(call slow_libs,$(SYNTH_VT))" SYNTH_LEFS="$(SYNTH_LEFS)" \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	cp -r constraints $(SYNTH_DIR)/constraints
	@cat $(SYNTH_DIR)/cell_counts.txt

# Prove each netlist equal to the RTL, functional mode held, scan outputs left out
EQ_COMMAND = $(PYTHON) tools/equivalence.py --design $(DESIGN_JSON) \
	$(addprefix --lib ,$(call slow_libs,RVT LVT SLVT)) --hints $(SYNTH_DIR)/stages \
	--clock clk --clock tck --reset rst_n=0 --reset trst_n=0 --reset-cycles $(EQ_RESET_CYCLES) \
	--const scan_en=0 --const test_mode=0 --remove-port scan_out \
	--budget $(EQ_BUDGET) --threads $(THREADS) --synth $(SYNTH) --eqcheck $(EQCHECK)

equiv:
	$(EQ_COMMAND) --work $(EQ_DIR) $(addprefix --netlist ,$(EQ_NETLISTS))

# The same proof must find one changed gate in the placed netlist
equiv-mutant:
	$(EQ_COMMAND) --work $(EQ_DIR)_mutant --mutant \
		--netlist $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(EQ_PLACED))
