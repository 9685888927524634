# Hedonic-TOE build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/func.sdc
OPENROAD ?= openroad
PICTURE ?= runs/toe_engine_place.png
export FLOW_BUILD FLOW_NETLIST FLOW_SDC

FLOW_COMMON = flow/settings.tcl flow/checks.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl flow/pdn.tcl \
	flow/power_sources.tcl flow/pins.tcl
PLACE_SCRIPTS = flow/place.tcl flow/scan_stitch.tcl flow/pins.tcl flow/spares.tcl
FLOORPLAN_CASE = tests/cases/floorplan_pin_edge

# Stages are redone when their inputs' contents change, through stamps that change only with them
STAMPS = build/stamps
.PHONY: FORCE
FORCE:
$(STAMPS)/floorplan.sha: FORCE
	@scripts/stamp.sh $@ $(wildcard constraints/*) $(FLOORPLAN_SCRIPTS) $(FLOW_COMMON)
$(STAMPS)/place.sha: FORCE
	@scripts/stamp.sh $@ $(PLACE_SCRIPTS) $(FLOW_COMMON)
$(STAMPS)/cts.sha: FORCE
	@scripts/stamp.sh $@ $(CTS_SCRIPTS) $(FLOW_COMMON)
$(STAMPS)/route.sha: FORCE
	@scripts/stamp.sh $@ $(ROUTE_SCRIPTS) $(FLOW_COMMON)
$(STAMPS)/eco.sha: FORCE
	@scripts/stamp.sh $@ $(ECO_SCRIPTS) $(FLOW_COMMON)
$(STAMPS)/final.sha: FORCE
	@scripts/stamp.sh $@ scripts/merge_gds.py

.PHONY: floorplan place picture route-picture check-floorplan check-floorplan-case outline-case

# Floorplan, scan flops, macros, taps, power grid and pins
floorplan: $(FLOW_BUILD)/2_floorplan.odb

# Register-file abstract with its supply stripes set back from the pins
REGFILE_LEF = build/macros/fakeregfile_128x64.lef
$(REGFILE_LEF): scripts/regfile_lef.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/regfile_lef.py --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef --out $@

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_NETLIST) $(REGFILE_LEF) $(STAMPS)/floorplan.sha
	rm -f $@
	mkdir -p $(FLOW_BUILD)
	$(PNR) -exit flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/2_floorplan.log

# Placement, scan chains and setup repair
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/2_floorplan.odb $(STAMPS)/place.sha
	rm -f $@
	$(PNR) -exit flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/3_place.log

# Spare cells by kind and region, with the farthest that any cell lies from each kind, and the same report on a
# layout with one kind taken out, which must fail
.PHONY: spare-report spare-report-final spare-report-damaged
spare-report: $(FLOW_BUILD)/3_place.odb
	mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON) scripts/spare_report.py --def $(FLOW_BUILD)/3_place.def --out $(FLOW_BUILD)/reports/spares_place.txt

spare-report-final: $(FLOW_BUILD)/final.gds
	mkdir -p $(FLOW_BUILD)/reports
	$(PYTHON) scripts/spare_report.py --def $(FLOW_BUILD)/final.def --out $(FLOW_BUILD)/reports/spares_final.txt

spare-report-damaged: $(FLOW_BUILD)/3_place.odb
	! $(PYTHON) scripts/spare_report.py --def $(FLOW_BUILD)/3_place.def --damage drop-kind

# Picture of the placed design
picture: $(PICTURE)

$(PICTURE): $(FLOW_BUILD)/3_place.odb scripts/picture.tcl $(REGFILE_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/3_place.def PICTURE_PNG=$@ \
		$(OPENROAD) -no_splash -exit scripts/picture.tcl

# Picture of the routed design, for the README
ROUTE_PICTURE ?= runs/toe_engine_route.png
route-picture: $(FLOW_BUILD)/final.gds scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/final.def PICTURE_PNG=$(ROUTE_PICTURE) \
		PICTURE_HIDE="M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8" \
		$(OPENROAD) -no_splash -exit scripts/picture.tcl
	convert $(ROUTE_PICTURE) -resize 400x -colors 8 $(ROUTE_PICTURE)

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/3_place.def

# The same check on a small case, which it must fail for a pin on the wrong edge
check-floorplan-case: $(REGFILE_LEF)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/good.def --record $(FLOORPLAN_CASE)/floorplan.txt
	! $(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CASE)/bad.def --record $(FLOORPLAN_CASE)/floorplan.txt

# Outline by the plan's rule from the netlist that the floorplan read, and a case too small to hold the field,
# which it must fail
.PHONY: derive-outline outline-case
derive-outline: $(FLOW_BUILD)/2_floorplan.odb
	$(PYTHON) scripts/derive_outline.py --record $(FLOW_BUILD)/floorplan.txt

outline-case:
	! $(PYTHON) scripts/derive_outline.py --record tests/cases/outline_too_small.txt

# Pins and outline against release 1.3's pin table, which release 2.0 keeps
PIN_TABLE = flow/pins_release_1_3.txt
PIN_CASE = tests/cases/pin_table
PIN_CHECK = $(PYTHON) scripts/pin_table.py check --table $(PIN_TABLE)
.PHONY: pin-table check-pins check-pins-final check-pins-case

# Rewrite the table from release 1.3's final DEF, refused unless the DEF has release 1.3's checksum
RELEASE_1_3_DEF ?=
pin-table:
	test -n "$(RELEASE_1_3_DEF)" || { echo "pin-table: set RELEASE_1_3_DEF to release 1.3's final DEF"; exit 1; }
	$(PYTHON) scripts/pin_table.py write --def $(RELEASE_1_3_DEF) --out $(PIN_TABLE) \
		--sha256 $$(git show d260b09:eco/base_def.sha256 | cut -d ' ' -f 1) \
		--source "release 1.3, the final DEF of a rebuild of commit d260b09, whose layout stages are those of release 1.3"

check-pins: $(FLOW_BUILD)/3_place.odb
	$(PIN_CHECK) --def $(FLOW_BUILD)/3_place.def

check-pins-final: $(FLOW_BUILD)/final.gds
	$(PIN_CHECK) --def $(FLOW_BUILD)/final.def

# The committed pins of release 1.3 and a case of every orientation must pass, and the same pins with clk one track
# along its edge must fail on clk alone. The check gives exit 1 for differences and 2 when it cannot run, so a crash
# is not taken for the expected failure.
check-pins-case:
	$(PYTHON) scripts/pin_table.py check --def $(PIN_CASE)/orientations.def --table $(PIN_CASE)/orientations.txt
	$(PIN_CHECK) --def $(PIN_CASE)/release_1_3_pins.def
	mkdir -p build/pin_case
	status=0; $(PIN_CHECK) --def $(PIN_CASE)/release_1_3_pins.def --damage move-pin --pin clk \
		> build/pin_case/moved.log || status=$$?; cat build/pin_case/moved.log; \
	if [ $$status -ne 1 ]; then echo "check-pins-case: exit $$status, not the moved pin's failure"; exit 1; fi
	grep -q "^pin_table: moved clk: " build/pin_case/moved.log
	grep -q "^pin_table: FAIL, 1 difference from $(PIN_TABLE): clk$$" build/pin_case/moved.log
	@echo "check-pins-case: release 1.3's pins pass, and clk moved by one track fails"

# Sign-off command and the project's own checks
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/toe_engine_900mhz.toml
SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 12
CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
BIST_PROCEDURE = $(HANDOFF_DIR)/toe_engine_bist_all.svf
PLACED_NETLIST = $(FLOW_BUILD)/3_place.v

.PHONY: ci model-test model bench unit signoff-function signoff-early equiv-placed scan-sim reset-sim bist-sim

# Reference model checks and the generated cases
model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/gen_cases.py --check

# Murphi models, outside CI
model:
	scripts/run_models.sh

# Top-level testbench and unit benches
bench:
	scripts/run_bench.sh

unit:
	tests/unit/run_mbist_tb.sh
	tests/unit/run_hdr_tb.sh
	tests/unit/run_segmenter_tb.sh
	tests/unit/run_engine_tb.sh
	tests/unit/run_tx_order_tb.sh
	tests/unit/run_tx_store_tb.sh

# Directed benches of the window-scale cap, the derived worst-case latencies, the TAP's pause states, read
# responses longer than 16 KB, the ordered-operation kinds, and the MSS clamp with first beats on a busy transmit bank
DIRECTED_BENCHES = tests/directed/run_scale_cap_tb.sh tests/directed/run_latency_tb.sh \
	tests/directed/run_tap_states_tb.sh tests/directed/run_long_response_tb.sh tests/directed/run_ordered_kinds_tb.sh \
	tests/directed/run_mss_contention_tb.sh
# Directed benches of NUM_CONTEXTS 16, the segment outputs after a cut, close payload ends at 8 and 16 contexts, the
# ordered-operation bound and the segment rate at small MSS. The scan shift test of the contexts bench runs once more
# with 8 contexts.
DIRECTED_NAMED = contexts16 output_clear payload_ends payload_ends16 ordered_bound small_mss
.PHONY: directed directed-netlist directed-damaged directed-sweep
directed:
	for bench in $(DIRECTED_BENCHES); do $$bench || exit 1; done
	for bench in $(DIRECTED_NAMED); do tests/directed/run_bench.sh $$bench || exit 1; done
	tests/directed/run_bench.sh ordered_kinds --test release_burst --out build/directed/release_burst
	tests/directed/run_bench.sh mss_contention --test write_latency --out build/directed/write_latency
	tests/directed/run_bench.sh small_mss --test sweep --out build/directed/small_mss_sweep
	tests/directed/run_bench.sh contexts16 --test scan_shift --param CONTEXTS=8 --out build/directed/scan_shift_8
	tests/directed/run_bench.sh output_clear --test bist_entry_beat --out build/directed/bist_entry_beat

# The ordered-operation bound bench's input-queue service beside one-beat responses of the queue's transmit bank,
# judged against one operation per four cycles: a listed miss (signoff/pending, row service-responses)
.PHONY: service-responses
service-responses:
	tests/directed/run_bench.sh ordered_bound --test queue_service_responses --out build/directed/queue_service_responses

# The small-MSS bench's streams of 105 to 1000-byte responses at every fourth MSS from 128 to 256 alone
directed-sweep:
	tests/directed/run_bench.sh small_mss --test sweep --out build/directed/small_mss_sweep

# The latency bench with every derived figure one cycle high must fail on its own lines for the worst cases, the
# TAP bench expecting a wrong IDCODE on the split read, the long response bench expecting one wrong byte, the
# ordered-kinds bench expecting kind 3 to leave before its response ends, the MSS bench expecting the MSS unclamped
# and one wrong byte under contention, the contexts and output-clear benches each expecting one wrong byte, the
# payload-ends bench one wrong padded byte, the ordered-bound bench one wrong release, and the small-MSS bench every
# first output beat a cycle late
LATENCY_DAMAGED = build/directed/latency_damaged
TAP_DAMAGED = build/directed/tap_states_damaged
LONG_DAMAGED = build/directed/long_response_damaged
ORDERED_DAMAGED = build/directed/ordered_kinds_damaged
MSS_DAMAGED = build/directed/mss_contention_damaged
CONTEXTS_DAMAGED = build/directed/contexts16_damaged
CLEAR_DAMAGED = build/directed/output_clear_damaged
ENDS_DAMAGED = build/directed/payload_ends_damaged
BOUND_DAMAGED = build/directed/ordered_bound_damaged
SMALL_DAMAGED = build/directed/small_mss_damaged
directed-damaged:
	mkdir -p $(LATENCY_DAMAGED)
	if tests/directed/run_latency_tb.sh --out $(LATENCY_DAMAGED) --plusarg +expect_crc_offset=1 \
		--plusarg +expect_ack_offset=1 > $(LATENCY_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the latency bench passed with every figure one cycle high"; exit 1; fi
	grep -x "BENCH FAIL" $(LATENCY_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: n=4, 320 bytes at MSS 324, stall: CRC beat 10 cycles after the last payload beat, derived 11$$" \
		$(LATENCY_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: first header after a 2-edge sink stall: header [0-9]+: ACK 6 cycles after it, derived 7 \(1 ahead\)$$" \
		$(LATENCY_DAMAGED)/run.log
	@echo "directed-damaged: the latency bench failed on the worst CRC and ACK cases, as it must"
	mkdir -p $(TAP_DAMAGED)
	if tests/directed/run_tap_states_tb.sh --out $(TAP_DAMAGED) --plusarg +expect_idcode=12345678 \
		> $(TAP_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the TAP bench passed with a wrong IDCODE expected"; exit 1; fi
	grep -x "BENCH FAIL" $(TAP_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case a: IDCODE read in two halves [0-9a-fxz]{8}, expected 12345678$$" $(TAP_DAMAGED)/run.log
	@echo "directed-damaged: the TAP bench failed on the split IDCODE read, as it must"
	mkdir -p $(LONG_DAMAGED)
	if tests/directed/run_long_response_tb.sh --out $(LONG_DAMAGED) --plusarg +corrupt_response=1 \
		> $(LONG_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the long response bench passed with a wrong byte expected"; exit 1; fi
	grep -x "BENCH FAIL" $(LONG_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: response d=4, 17820 bytes on connection 221, tid 1: segment 2, beat 3: byte 7 [0-9a-f]{2}, expected [0-9a-f]{2}$$" \
		$(LONG_DAMAGED)/run.log
	test $$(grep -c "^ERROR" $(LONG_DAMAGED)/run.log) -eq 1
	@echo "directed-damaged: the long response bench failed on the damaged byte alone, as it must"
	mkdir -p $(ORDERED_DAMAGED)
	if tests/directed/run_ordered_kinds_tb.sh --out $(ORDERED_DAMAGED) --plusarg +expect_kind3_early \
		> $(ORDERED_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the ordered-kinds bench passed expecting kind 3 to leave early"; exit 1; fi
	grep -x "BENCH FAIL" $(ORDERED_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case a1: kind 3 operation a003 still held with its response in progress, expected to leave before the response's end$$" \
		$(ORDERED_DAMAGED)/run.log
	@echo "directed-damaged: the ordered-kinds bench failed on case a1, as it must"
	mkdir -p $(MSS_DAMAGED)
	if tests/directed/run_mss_contention_tb.sh --out $(MSS_DAMAGED) --plusarg +expect_unclamped \
		--plusarg +corrupt_response=20 > $(MSS_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the MSS bench passed expecting the MSS unclamped and a wrong byte"; exit 1; fi
	grep -x "BENCH FAIL" $(MSS_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case a: conn 200, MSS 64 written, 64 expected, 700 bytes: beat 0 of [0-9]+ differs: " \
		$(MSS_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case b: response [0-9]+, tid [0-9]+, conn [0-9]+, [0-9]+ bytes: beat 0 of [0-9]+ differs: first byte 20, " \
		$(MSS_DAMAGED)/run.log
	@echo "directed-damaged: the MSS bench failed on the unclamped MSS and the wrong byte, as it must"
	mkdir -p $(CONTEXTS_DAMAGED)
	if tests/directed/run_bench.sh contexts16 --out $(CONTEXTS_DAMAGED) --plusarg +corrupt_tid=7 \
		> $(CONTEXTS_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the contexts bench passed with a wrong byte expected"; exit 1; fi
	grep -x "BENCH FAIL" $(CONTEXTS_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case one_response: response on tid 7 \(connection 5, 100 bytes\): beat 1 of 4: byte 20 [0-9a-f]{2}, expected [0-9a-f]{2}$$" \
		$(CONTEXTS_DAMAGED)/run.log
	test $$(grep -c "^ERROR" $(CONTEXTS_DAMAGED)/run.log) -eq 1
	@echo "directed-damaged: the contexts bench failed on the damaged byte alone, as it must"
	mkdir -p $(CLEAR_DAMAGED)
	if tests/directed/run_bench.sh output_clear --out $(CLEAR_DAMAGED) --plusarg +corrupt_beat=10 \
		> $(CLEAR_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the output-clear bench passed with a wrong byte expected"; exit 1; fi
	grep -x "BENCH FAIL" $(CLEAR_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case core_reset: response on tid 0 \(connection 33, 6000 bytes\): beat 10 of 189: byte 0 [0-9a-f]{2}, expected [0-9a-f]{2}$$" \
		$(CLEAR_DAMAGED)/run.log
	test $$(grep -c "^ERROR" $(CLEAR_DAMAGED)/run.log) -eq 1
	@echo "directed-damaged: the output-clear bench failed on the damaged byte alone, as it must"
	mkdir -p $(ENDS_DAMAGED)
	if tests/directed/run_bench.sh payload_ends --test short_ends --out $(ENDS_DAMAGED) --plusarg +damage_byte \
		> $(ENDS_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the payload-ends bench passed with a wrong padded byte expected"; exit 1; fi
	grep -x "BENCH FAIL" $(ENDS_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: short_ends d=1: connection 167, tid 1: segment 1, beat 3: byte 5 [0-9a-f]{2}, expected [0-9a-f]{2}$$" \
		$(ENDS_DAMAGED)/run.log
	test $$(grep -c "^ERROR" $(ENDS_DAMAGED)/run.log) -eq 1
	@echo "directed-damaged: the payload-ends bench failed on the damaged byte alone, as it must"
	mkdir -p $(BOUND_DAMAGED)
	if tests/directed/run_bench.sh ordered_bound --test queue_accept --out $(BOUND_DAMAGED) --plusarg +corrupt_release \
		> $(BOUND_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the ordered-bound bench passed with a wrong release expected"; exit 1; fi
	grep -x "BENCH FAIL" $(BOUND_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: case queue_accept: release of held handle [0-9]+ on conn 300: descriptor [0-9a-f]+, expected [0-9a-f]+$$" \
		$(BOUND_DAMAGED)/run.log
	test $$(grep -c "^ERROR" $(BOUND_DAMAGED)/run.log) -eq 1
	@echo "directed-damaged: the ordered-bound bench failed on the damaged release alone, as it must"
	mkdir -p $(SMALL_DAMAGED)
	if tests/directed/run_bench.sh small_mss --out $(SMALL_DAMAGED) --plusarg +expect_delay_offset=1 \
		> $(SMALL_DAMAGED)/script.log 2>&1; then \
		echo "directed-damaged: the small-MSS bench passed expecting every beat a cycle late"; exit 1; fi
	grep -x "BENCH FAIL" $(SMALL_DAMAGED)/run.log
	grep -E "^ERROR @edge [0-9]+: rate, MSS 200: conn 33: payload beat 0 of 512, accepted at edge [0-9]+: first output beat 6 cycles after it, expected 7$$" \
		$(SMALL_DAMAGED)/run.log
	@echo "directed-damaged: the small-MSS bench failed on the first beat's delay, as it must"

# The window-scale cap bench on a netlist in the four-state simulator
directed-netlist:
	FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) tests/directed/scale_cap_netlist.py --netlist $(NETLIST) \
		--work build/directed/scale_cap_netlist

# Lock, design description, testbench, coverage and mutants, judged by the sign-off command
signoff-function:
	$(SIGNOFF) lock
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(SIGNOFF_JOBS)

# Constraints and taps on the placed design
signoff-early: $(FLOW_BUILD)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.def --out $(SIGNOFF_OUT)/early -j $(SIGNOFF_JOBS)

# Placed netlist, scan stitched, against the RTL, and the same proof seen to fail on one changed gate
equiv-placed: $(FLOW_BUILD)/3_place.odb
	$(MAKE) equiv NETLIST=$(PLACED_NETLIST)
	$(MAKE) equiv-mutant NETLIST=$(PLACED_NETLIST)

# Netlist simulations of scan, resets and BIST
SCAN_SIM = FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/scan_sim.py --netlist $(NETLIST) --chains $(CHAINS)
SCAN_DAMAGES = swap bypass unknown-d one-pulse test-mode
scan-sim:
	$(SCAN_SIM) --work build/scan_sim

reset-sim:
	FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/reset_sim.py --rtl --netlist $(NETLIST) --work build/reset_sim

# BIST replays the hand-off's TAP procedures
bist-sim: $(BIST_PROCEDURE)
	FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/bist_sim.py --netlist $(NETLIST) --procedures $(HANDOFF_DIR) \
		--work build/bist_sim

# The chain procedures on two instances of the netlist in one JTAG chain
.PHONY: chain-sim chain-sim-damaged
chain-sim: $(BIST_PROCEDURE)
	FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/chain_sim.py --netlist $(NETLIST) --procedures $(HANDOFF_DIR) \
		--work build/chain_sim

# Copies whose start scan loses the start bit must fail at their start read-back, and the one-engine procedure padded
# at the wrong end must miss the fault. chain_sim gives exit 1 for exactly that and 2 for a run that went otherwise,
# so a crash is not taken for the expected failure.
CHAIN_SIM_DAMAGED = status=0; FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/chain_sim.py --netlist $(NETLIST) \
	--procedures $(HANDOFF_DIR) --work build/chain_sim_damaged --damage || status=$$?; \
	if [ $$status -ne 1 ]; then echo "chain-sim-damaged: exit $$status, not the damaged procedures' failure"; exit 1; fi
chain-sim-damaged: $(BIST_PROCEDURE)
	$(CHAIN_SIM_DAMAGED)

# Everything that CI runs, in order. A project check that fails stops CI unless signoff/pending lists it.
CI_STEPS = model-test unit sta-icg-case signoff-function place report-place spare-report spare-report-damaged equiv-placed signoff-early \
	check-floorplan check-floorplan-case check-pins check-pins-case outline-case directed directed-damaged \
	service-responses
ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
		if scripts/ci_step.sh $$step $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Timing of the placed design in every mode
REPORT_MODES ?= func capture mbist shift
.PHONY: report-place
report-place: $(FLOW_BUILD)/3_place.odb flow/report.tcl
	for mode in $(REPORT_MODES); do \
		REPORT_MODE=$$mode REPORT_STAGE=3_place $(PNR) -exit flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/report_$$mode.log | grep -E "^(flow|tns|wns|worst)"; \
	done

# Clock trees, SRAM clocks on the register tree, and setup and hold repair
CTS_SCRIPTS = flow/cts.tcl flow/scan_order.tcl
.PHONY: cts report-cts

cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_place.odb $(STAMPS)/cts.sha
	rm -f $@
	$(PNR) -exit flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/4_cts.log

report-cts: $(FLOW_BUILD)/4_cts.odb flow/report.tcl
	for mode in $(REPORT_MODES); do \
		REPORT_MODE=$$mode REPORT_STAGE=4_cts $(PNR) -exit flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/report_cts_$$mode.log | grep -E "^(flow|tns|wns|worst)"; \
	done

# Clock arrival of the port registers at a stage against the sign-off's bound, 5% of the 1.1111 ns period
PORT_SPREAD_STAGE ?= 4_cts
PORT_SPREAD_LIMIT ?= 55.6
.PHONY: port-spread
port-spread:
	REPORT_STAGE=$(PORT_SPREAD_STAGE) PORT_SPREAD_LIMIT=$(PORT_SPREAD_LIMIT) $(PNR) -exit flow/port_spread.tcl 2>&1 \
		| tee $(FLOW_BUILD)/port_spread_$(PORT_SPREAD_STAGE).log | grep -E "^flow"

# Global route, judged before the detailed route, then fill
ROUTE_SCRIPTS = flow/route.tcl tools/route_repair.tcl
.PHONY: route report-route

route: $(FLOW_BUILD)/5_route.odb

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/4_cts.odb $(STAMPS)/route.sha
	rm -f $@
	$(PNR) -exit flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/5_route.log

report-route: $(FLOW_BUILD)/5_route.odb flow/report.tcl
	for mode in $(REPORT_MODES); do \
		REPORT_MODE=$$mode REPORT_STAGE=5_route $(PNR) -exit flow/report.tcl 2>&1 | tee $(FLOW_BUILD)/report_route_$$mode.log | grep -E "^(flow|tns|wns|worst)"; \
	done

# Congestion map of the global route, each gcell coloured by its usage over capacity in its fuller direction
CONGESTION_ODB ?= $(FLOW_BUILD)/5_1_global_route.odb
CONGESTION_PNG ?= runs/grade_01_congestion.png
CONGESTION_WORK ?= build/congestion
.PHONY: congestion-map congestion-map-damaged
congestion-map:
	mkdir -p $(CONGESTION_WORK)
	rm -f $(CONGESTION_WORK)/gcells.txt
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_TABLE=$(CONGESTION_WORK)/gcells.txt $(PNR) -exit flow/congestion_map.tcl 2>&1 \
		| tee $(CONGESTION_WORK)/congestion_map.log
	$(PYTHON) scripts/congestion_map.py --table $(CONGESTION_WORK)/gcells.txt --png $(CONGESTION_PNG) --work $(CONGESTION_WORK)

# A missing and an empty database, and an empty table, must each stop the map with their own reason
CONGESTION_CASE = build/congestion_case
congestion-map-damaged:
	mkdir -p $(CONGESTION_CASE)
	rm -f $(CONGESTION_CASE)/map.png $(CONGESTION_CASE)/missing.odb
	: > $(CONGESTION_CASE)/empty.odb
	for layout in missing empty; do \
		if $(MAKE) --no-print-directory congestion-map CONGESTION_ODB=$(CONGESTION_CASE)/$$layout.odb \
			CONGESTION_PNG=$(CONGESTION_CASE)/map.png CONGESTION_WORK=$(CONGESTION_CASE) > $(CONGESTION_CASE)/$$layout.log 2>&1; then \
			echo "congestion-map-damaged: the $$layout database gave a map"; exit 1; fi; \
		grep "congestion: $(CONGESTION_CASE)/$$layout.odb is missing or empty" $(CONGESTION_CASE)/$$layout.log; \
	done
	: > $(CONGESTION_CASE)/empty.txt
	if $(PYTHON) scripts/congestion_map.py --table $(CONGESTION_CASE)/empty.txt --png $(CONGESTION_CASE)/map.png \
		--work $(CONGESTION_CASE) > $(CONGESTION_CASE)/table.log 2>&1; then \
		echo "congestion-map-damaged: the empty table gave a map"; exit 1; fi
	grep "congestion map: $(CONGESTION_CASE)/empty.txt has no units line" $(CONGESTION_CASE)/table.log
	test ! -e $(CONGESTION_CASE)/map.png
	@echo "congestion-map-damaged: a missing or empty database and an empty table each failed"

# ECO on the routed layout for what repair left on extracted wires; with nothing to fix it passes the layout on
ECO_SCRIPTS = flow/eco.tcl
.PHONY: eco

eco: $(FLOW_BUILD)/6_eco.odb

$(FLOW_BUILD)/6_eco.odb: $(FLOW_BUILD)/5_route.odb $(STAMPS)/eco.sha
	rm -f $@
	$(PNR) -exit flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/6_eco.log

# Final layout for sign-off: the DEF and netlist of the ECO stage, and the GDS merged with the cells' layouts
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FINAL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(REGFILE_LEF)
FINAL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_NETLIST = $(FLOW_BUILD)/final.v
.PHONY: final power-sources

final: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/6_eco.odb $(STAMPS)/final.sha
	cp $(FLOW_BUILD)/6_eco.def $(FLOW_BUILD)/final.def
	cp $(FLOW_BUILD)/6_eco.v $(FINAL_NETLIST)
	$(KLAYOUT_PYTHON) scripts/merge_gds.py --def $(FLOW_BUILD)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(FINAL_LEFS)) $(addprefix --gds ,$(FINAL_GDS)) --allow-empty 'fake*' --out $@

# TAP description and BIST procedures, as SVF and TCK vectors, named after the final netlist's macros, and the
# procedures of two engines in one JTAG chain
$(BIST_PROCEDURE): $(FLOW_BUILD)/final.gds scripts/tap_procedure.py scripts/chain_procedure.py scripts/svf_vectors.py \
		rtl/toe_pkg.sv rtl/toe_tap.sv
	$(PYTHON) scripts/tap_procedure.py --netlist $(FINAL_NETLIST) --out $(HANDOFF_DIR)
	$(PYTHON) scripts/chain_procedure.py --netlist $(FINAL_NETLIST) --out $(HANDOFF_DIR)

.PHONY: chain-procedures
chain-procedures: $(BIST_PROCEDURE)

# Bump feed points of the grid, copied from the floorplan stage beside the sign-off configuration
power-sources: $(FLOW_BUILD)/2_floorplan.odb
	cp $(FLOW_BUILD)/power_sources.toml signoff/toe_engine.power.toml

# Whole sign-off of the final layout; one at a time, since it takes most of the memory
SIGNOFF_FULL_JOBS ?= 4
# make signoff records the main figures in runs/signoff.csv, which the record check compares later runs with
SIGNOFF_RECORD ?=
.PHONY: signoff-full final-checks signoff
signoff-full: $(FLOW_BUILD)/final.gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/full -j $(SIGNOFF_FULL_JOBS) $(SIGNOFF_RECORD)

# The project's own checks on the final netlist and layout
final-checks: $(FLOW_BUILD)/final.gds
	@passed=0; failed=0; for step in scan-sim reset-sim bist-sim chain-sim directed-netlist check-floorplan-final check-pins-final \
		spare-report-final damaged-inputs; do \
		if $(MAKE) --no-print-directory $$step NETLIST=$(FINAL_NETLIST); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "final-checks: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# The same simulations on damaged copies, each of which must fail, and the floorplan check's failing case
.PHONY: damaged-inputs
damaged-inputs: $(FLOW_BUILD)/final.gds $(BIST_PROCEDURE)
	for damage in $(SCAN_DAMAGES); do $(SCAN_SIM) --work build/scan_sim_$$damage --damage $$damage --must-fail || exit 1; done
	! FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/reset_sim.py --netlist $(NETLIST) --work build/reset_sim_damaged --damage \
		2>&1 | tee build/reset_sim_damaged.log
	grep -q "^FAIL reset simulation: netlist:1 netlist:2$$" build/reset_sim_damaged.log
	! FOUR_STATE_SIM="$(NETLIST_SIM)" $(PYTHON) scripts/bist_sim.py --netlist $(NETLIST) --procedures $(HANDOFF_DIR) \
		--work build/bist_sim_damaged --damage 2>&1 | tee build/bist_sim_damaged.log
	grep -q "^FAIL BIST simulation: all_fault macro_10_fault$$" build/bist_sim_damaged.log
	$(CHAIN_SIM_DAMAGED)
	$(MAKE) --no-print-directory check-floorplan-case
	@echo "damaged-inputs: every check failed on its damaged input"

check-floorplan-final: $(FLOW_BUILD)/final.gds
	$(PYTHON) scripts/check_floorplan.py --def $(FLOW_BUILD)/final.def

# Every stage from a clean build folder to GDS, the sign-off with its figures recorded, and the project's own checks
# on the final netlist and layout
signoff:
	rm -rf build/synth build/flow build/stamps build/equiv build/scan_sim build/reset_sim build/bist_sim build/directed
	$(MAKE) final
	status=0; \
	$(MAKE) signoff-full SIGNOFF_RECORD=--record || status=1; \
	$(MAKE) final-checks || status=1; \
	exit $$status

# Hand-off views: GDS, abstract, netlists, timing views and parasitics for each corner, constraints for each mode,
# scan chains and protocol, TAP description and BIST procedures
HANDOFF_CORNERS = slow fast
.PHONY: handoff
handoff: $(FLOW_BUILD)/final.gds flow/handoff.tcl $(BIST_PROCEDURE) scripts/scan_views.py
	for corner in $(HANDOFF_CORNERS); do \
		HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) $(PNR) -exit flow/handoff.tcl 2>&1 \
			| tee $(FLOW_BUILD)/handoff_$$corner.log | grep -E "^(flow|worst)"; \
	done
	$(PYTHON) scripts/scan_views.py --chains $(HANDOFF_DIR)/toe_engine_scan_chains.txt --out $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)

# Read-back of the hand-off views with the tools that an integration team uses
STA ?= sta
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/full/report.json
CHECK_VIEWS = $(KLAYOUT_PYTHON) scripts/check_views.py --platform $(PLATFORM_DIR) --openroad $(OPENROAD) --sta $(STA) \
	--signoff-report $(SIGNOFF_REPORT)
VIEW_DAMAGES = lef sdc sdc-release131 sdc-test-mode-0 sdc-inverted-select spef liberty scan tap
.PHONY: check-views check-views-damaged handoff-checks
check-views:
	$(CHECK_VIEWS) --views $(HANDOFF_DIR) --work build/check_views

# The read-back's largest gaps against the sign-off, each traced on the sign-off's worst path: timed again with the
# hand-off parasitics and with the sign-off's, which splits each gap into what the parasitics give and what the rest
# gives. The cases are release 2.0's largest gaps (runs/views_gap_01.rst).
VIEW_GAP_CASES ?= shift:slow:hold func:fast:hold shift:fast:setup
.PHONY: trace-view-gaps
trace-view-gaps:
	$(KLAYOUT_PYTHON) scripts/trace_view_gaps.py --views $(HANDOFF_DIR) --signoff $(SIGNOFF_OUT)/full \
		--platform $(PLATFORM_DIR) --sta $(STA) --work build/trace_view_gaps $(addprefix --case ,$(VIEW_GAP_CASES))

# The same check on copies with one view damaged, each of which must fail in the section that reads it, and say why
check-views-damaged:
	for damage in $(VIEW_DAMAGES); do \
		section=$${damage%%-*}; log=build/check_views_$$damage/check_views.log; \
		$(PYTHON) scripts/damage_views.py --views $(HANDOFF_DIR) --out build/check_views_$$damage/views --damage $$damage; \
		if $(CHECK_VIEWS) --views build/check_views_$$damage/views --work build/check_views_$$damage/work \
			--only $$section --corners slow 2>&1 | tee $$log; then \
			echo "check-views-damaged: the damaged $$damage view passed"; exit 1; \
		fi; \
		$(PYTHON) scripts/damage_views.py --damage $$damage --expect | while read -r pattern; do \
			grep -E -q -- "$$pattern" $$log || { echo "check-views-damaged: $$damage: no '$$pattern'"; exit 1; }; \
		done; \
	done
	@echo "check-views-damaged: every damaged view failed"

# A flop behind the kit's clock gate is timed with the test enable at 0 or free and gets no clock with it at 1,
# and the same check must fail when it expects the opposite
ICG_CASE = tests/views/icg_case
ICG_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
ICG_CLK_PERIOD_PS = $(shell $(PYTHON) scripts/design_clock.py --port clk --unit ps)
ICG_RUN = ICG_LIBERTY=$(ICG_LIBERTY) ICG_CLK_PERIOD_PS=$(ICG_CLK_PERIOD_PS) $(STA) -no_splash -exit $(ICG_CASE)/check.tcl
.PHONY: sta-icg-case
sta-icg-case:
	@test -n "$(ICG_CLK_PERIOD_PS)" || { echo "sta-icg-case: no clk period in design.json"; exit 1; }
	ICG_SDC=$(ICG_CASE)/se_zero.sdc ICG_EXPECT=timed $(ICG_RUN)
	ICG_SDC=$(ICG_CASE)/se_free.sdc ICG_EXPECT=timed $(ICG_RUN)
	ICG_SDC=$(ICG_CASE)/se_one.sdc ICG_EXPECT=untimed $(ICG_RUN)
	mkdir -p build/icg_case
	if ICG_SDC=$(ICG_CASE)/se_one.sdc ICG_EXPECT=timed $(ICG_RUN) > build/icg_case/inverted.log; then \
		echo "sta-icg-case: the inverted expectation passed"; exit 1; fi
	grep "icg_case: FAIL se_one.sdc: expected timed" build/icg_case/inverted.log
	@echo "sta-icg-case: the flop loses its clock with the test enable at 1, and the inverted expectation failed"

handoff-checks: handoff
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-views-damaged
