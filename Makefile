SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
RESULTS := $(BUILD)/results/asap7/chert_cac/base
REPORTS := $(BUILD)/reports/asap7/chert_cac/base
STAMPS := $(BUILD)/stamps
export TMPDIR ?= /tmp

# The platform overwrites DONT_USE_CELLS, so the list is given on the command line. DFFHQx4 has no
# scan twin, so every flop is mapped to DFFHQN and swapped for SDFH after synthesis.
# the thread counts are pinned, and every stage runs without address randomization, so that runs
# repeat exactly
THREADS ?= 8
ECO_THREADS ?= 14
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(THREADS) OPENROAD_EXE=$(CURDIR)/flow/openroad.sh \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

# A stage is done when its stamp exists. The stamp is named by the hash of the stage's inputs and
# of the stage before it, so an edit reruns the stage and everything after it, while a fresh
# checkout beside an existing build folder resumes where the build stands.
stage_hash = $(shell (echo $(1); cat $(2)) | sha256sum | cut -c 1-16)
SYNTH_HASH := $(call stage_hash,,$(sort $(wildcard rtl/*.sv)) flow/config.mk flow/openroad.sh \
	flow/constraints/flow.sdc flow/constraints/func.sdc)
FLOORPLAN_HASH := $(call stage_hash,$(SYNTH_HASH),flow/floorplan.py flow/scan_swap.tcl flow/pdn.tcl flow/layer_rc.tcl)
PLACE_HASH := $(call stage_hash,$(FLOORPLAN_HASH),flow/global_place_hook.tcl flow/spare_cells.tcl flow/spare_mix.txt \
	flow/scan_stitch.tcl flow/check_place.tcl $(wildcard flow/constraints/*.sdc) scripts/check_floorplan.py)
CTS_HASH := $(call stage_hash,$(PLACE_HASH),flow/clock_tree.tcl flow/clock_balance.tcl flow/scan_order.tcl \
	flow/pin_order.tcl)
ROUTE_HASH := $(call stage_hash,$(CTS_HASH),flow/pre_grt.tcl)
FINAL_HASH := $(call stage_hash,$(ROUTE_HASH),flow/final_corners.tcl)
ECO_HASH := $(call stage_hash,$(FINAL_HASH),flow/eco.tcl)
VIEWS_HASH := $(call stage_hash,$(ECO_HASH),flow/views.tcl flow/views_sdc.tcl scripts/timing_model.py \
	scripts/power_ratio.py scripts/power_ratio_tb.sv)
ECO := $(BUILD)/results/asap7/chert_cac/eco

.PHONY: synth floorplan place cts route final eco views readback readback-bad signoff checks checks-bad \
	ci check-floorplan check-floorplan-bad check-shares-bad check-reset-bad check-scan-bad check-power-bad \
	check-tree-bad check-spares-bad check-rule check-rule-bad check-shift-paths-bad bench-tall bench-bad crosstalk clean

synth: $(STAMPS)/synth.$(SYNTH_HASH)
floorplan: $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
place: $(STAMPS)/place.$(PLACE_HASH)
cts: $(STAMPS)/cts.$(CTS_HASH)
route: $(STAMPS)/route.$(ROUTE_HASH)
final: $(STAMPS)/final.$(FINAL_HASH)
eco: $(STAMPS)/eco.$(ECO_HASH)
views: $(STAMPS)/views.$(VIEWS_HASH)

$(STAMPS)/synth.$(SYNTH_HASH):
	rm -f $(STAMPS)/synth.*
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS) && touch $@

$(STAMPS)/floorplan.$(FLOORPLAN_HASH): $(STAMPS)/synth.$(SYNTH_HASH)
	rm -f $(STAMPS)/floorplan.*
	$(ORFS) run RUN_SCRIPT=flow/floorplan.py RUN_LOG_NAME_STEM=2_1_floorplan
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_HOME)/scripts/write_def.tcl RUN_LOG_NAME_STEM=2_write_def \
		ODB_FILE=$(RESULTS)/2_floorplan.odb DEF_FILE=$(RESULTS)/2_floorplan.def
	touch $@

# global placement, scan stitching and the checks that CI holds every change to
$(STAMPS)/place.$(PLACE_HASH): $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=3_check_place
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_3_place_gp.def
	touch $@

# The tree is the project's own (flow/clock_tree.tcl), run in place of the stock tree step.
$(STAMPS)/cts.$(CTS_HASH): $(STAMPS)/place.$(PLACE_HASH)
	rm -f $(STAMPS)/cts.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS) run RUN_SCRIPT=flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts
	$(ORFS) do-4_cts
	touch $@

$(STAMPS)/route.$(ROUTE_HASH): $(STAMPS)/cts.$(CTS_HASH)
	rm -f $(STAMPS)/route.*
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.$(FINAL_HASH): $(STAMPS)/route.$(ROUTE_HASH)
	rm -f $(STAMPS)/final.*
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

# Timing repair on the routed database, with the parasitics that the final report extracted, as a
# variant of its own, which then gets its own final report and GDS. Sign-off reads this variant.
$(STAMPS)/eco.$(ECO_HASH): $(STAMPS)/final.$(FINAL_HASH)
	rm -f $(STAMPS)/eco.*
	rm -rf $(ECO) && mkdir -p $(ECO)
	cp $(RESULTS)/6_1_fill.odb $(ECO)/6_0_routed.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO)/6_0_routed.sdc
	cp $(RESULTS)/5_route.sdc $(ECO)/5_route.sdc
	ECO_SPEF=$(RESULTS)/6_final.spef $(ORFS) NUM_CORES=$(ECO_THREADS) FLOW_VARIANT=eco \
		run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=eco do-gds
	touch $@

# Hand-off views. Each corner's session extracts its parasitics and measures the port tables of the
# timing models, from which the late and early models are written. The hand-off constraints are
# written with both corners loaded. The power limits are judged by the checks target, so here only
# a run that measured nothing (exit 2) stops the stage.
VIEWS := build/views

$(STAMPS)/views.$(VIEWS_HASH): $(STAMPS)/eco.$(ECO_HASH)
	rm -f $(STAMPS)/views.*
	rm -rf $(VIEWS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_slow CORNERS=slow \
		VIEWS_DIR=$(VIEWS) & slow=$$!; \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/views.tcl RUN_LOG_NAME_STEM=7_views_fast CORNERS=fast \
		VIEWS_DIR=$(VIEWS); status=$$?; wait $$slow && test $$status -eq 0
	python3 scripts/timing_model.py $(VIEWS)/tables/chert_cac_slow.tables --out $(VIEWS)
	python3 scripts/timing_model.py $(VIEWS)/tables/chert_cac_fast.tables --out $(VIEWS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_func_sdc MODE=func \
		VIEWS_DIR=$(VIEWS) & func=$$!; \
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=7_views_shift_sdc MODE=shift \
		VIEWS_DIR=$(VIEWS); status=$$?; wait $$func && test $$status -eq 0
	mkdir -p $(VIEWS)/activity
	python3 scripts/power_ratio.py --odb $(ECO)/6_final.odb --out $(VIEWS)/activity \
		> $(VIEWS)/activity/power_ratio.txt; test $$? -ne 2
	touch $@

# The views read back as the chip top reads them: two instances from the abstract and the models,
# at SS and FF in both modes, each arc against the block's own derated timing of its port, the
# abstract against the layout, and the hand-off constraints in a plain OpenSTA session.
readback: views
	mkdir -p build/readback
	python3 scripts/top_readback.py --views $(VIEWS) --odb $(ECO)/6_final.odb --work build/readback \
		--jobs $(THREADS) | tee build/readback/table.txt

# A slow late model whose pi_ready clock-to-output is 10 ps short, and an abstract with one pin
# moved by 0.5 um. The read-back must refuse each, naming the arc or the pin.
BAD_VIEWS := $(BUILD)/bad/views
bad_views = rm -rf $(BAD_VIEWS)/$(1) && mkdir -p $(BAD_VIEWS)/$(1) && \
	for file in $(CURDIR)/$(VIEWS)/chert_cac*; do ln -s $$file $(BAD_VIEWS)/$(1)/; done

readback-bad: views
	$(call bad_views,model)
	rm $(BAD_VIEWS)/model/chert_cac_slow_late.lib $(BAD_VIEWS)/model/chert_cac_slow_early.lib
	awk '$$1 == "output" && $$2 == "pi_ready" { $$6 -= 10 } { print }' $(VIEWS)/tables/chert_cac_slow.tables \
		> $(BAD_VIEWS)/model/chert_cac_slow.tables
	test $$(diff $(VIEWS)/tables/chert_cac_slow.tables $(BAD_VIEWS)/model/chert_cac_slow.tables | grep -c '^>') -gt 0
	python3 scripts/timing_model.py $(BAD_VIEWS)/model/chert_cac_slow.tables --out $(BAD_VIEWS)/model
	python3 scripts/top_readback.py --views $(BAD_VIEWS)/model --odb $(ECO)/6_final.odb --corners slow \
		--modes func --work $(BAD_VIEWS)/model/work > $(BAD_VIEWS)/model.txt 2>&1; test $$? -eq 1
	grep 'pi_ready clock_to_output_max .* at SS in func is optimistic' $(BAD_VIEWS)/model.txt
	$(call bad_views,abstract)
	rm $(BAD_VIEWS)/abstract/chert_cac.lef
	awk '/^ *PIN scan_in\[3\]/ { inside = 1 } inside && /^ *RECT / && !moved { $$3 += 0.5; $$5 += 0.5; moved = 1 } \
		/^ *END scan_in\[3\]/ { inside = 0 } { print }' $(VIEWS)/chert_cac.lef > $(BAD_VIEWS)/abstract/chert_cac.lef
	test $$(diff $(VIEWS)/chert_cac.lef $(BAD_VIEWS)/abstract/chert_cac.lef | grep -c '^>') -eq 1
	python3 scripts/top_readback.py --views $(BAD_VIEWS)/abstract --odb $(ECO)/6_final.odb --corners slow \
		--modes func --work $(BAD_VIEWS)/abstract/work > $(BAD_VIEWS)/abstract.txt 2>&1; test $$? -eq 1
	grep 'geometry: .*scan_in\[3\]' $(BAD_VIEWS)/abstract.txt

CHECKS := $(BUILD)/checks
PARASITICS := build/signoff/chert_cac/parasitics

# the crosstalk bound on the final layout, from sign-off's extraction: an analysis, so a miss at a bound
# is reported and only a run that could not measure fails
crosstalk: $(PARASITICS)/SS.spef $(PARASITICS)/FF.spef
	python3 scripts/crosstalk_bound.py $(ECO)/6_final.odb $(PARASITICS) build/crosstalk

# The project's own checks on the final layout, each figure in $(CHECKS)/NAME.txt. Every check runs
# whatever an earlier one returned, and the target fails at the end if any failed.
checks: eco
	mkdir -p $(CHECKS)
	status=0; \
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(RESULTS)/2_floorplan.def --placed $(RESULTS)/3_3_place_gp.def | tee $(CHECKS)/floorplan.txt || status=1; \
	python3 scripts/reset_xcheck.py | tee $(CHECKS)/reset_xcheck.txt || status=1; \
	python3 scripts/scan_shift.py $(ECO)/6_final.odb | tee $(CHECKS)/scan_shift.txt || status=1; \
	python3 scripts/clock_gate_share.py $(ECO)/6_final.odb | tee $(CHECKS)/clock_gate_share.txt || status=1; \
	python3 scripts/slvt_share.py $(ECO)/6_final.odb | tee $(CHECKS)/slvt_share.txt || status=1; \
	python3 scripts/power_ratio.py --odb $(ECO)/6_final.odb | tee $(CHECKS)/power_ratio.txt || status=1; \
	python3 scripts/clock_tree.py --odb $(ECO)/6_final.odb --parasitics $(PARASITICS) | tee $(CHECKS)/clock_tree.txt || status=1; \
	python3 scripts/spare_cells.py $(ECO)/6_final.odb $(RESULTS)/spare_cells.tsv | tee $(CHECKS)/spare_cells.txt || status=1; \
	python3 scripts/check_clock_rule.py $(ECO)/6_final.odb | tee $(CHECKS)/clock_rule.txt || status=1; \
	python3 scripts/shift_paths.py --netlist $(ECO)/6_final.v --work $(CHECKS)/shift_paths | tee $(CHECKS)/shift_paths.txt || status=1; \
	exit $$status

# Every run of a check goes on, so that one miss does not hide the others, and the target fails
# at the end if the sign-off run or any check failed. The checks run four at a time. The bad power
# input reads what the checks target left, so it comes last.
signoff: views
	status=0; \
	signoff run signoff/chert_cac.toml --record -j $(THREADS) || status=1; \
	$(MAKE) -k -j 4 checks $(filter-out check-power-bad,$(CHECKS_BAD)) readback readback-bad crosstalk \
		bench-tall bench-bad || status=1; \
	$(MAKE) -k check-power-bad || status=1; \
	exit $$status

# what every landing must pass, within CI's time
ci:
	python3 model/test_model.py
	python3 tb/gen_vectors.py --check
	signoff run signoff/chert_cac.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function -j 8
	python3 scripts/reset_xcheck.py
	$(MAKE) place
	signoff run signoff/chert_cac.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early -j 8
	python3 scripts/clock_gate_share.py $(RESULTS)/3_3_place_gp.odb
	python3 scripts/slvt_share.py $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan-bad check-shares-bad check-reset-bad bench-tall bench-bad

check-floorplan: place

# The checker must refuse a floorplan that breaks its targets. A copy of the settings with a
# routing layer too many and a copy of the placed design with one macro turned are given to it,
# and this target fails unless the checker does.
check-floorplan-bad: place
	mkdir -p $(BUILD)/bad
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/bad/config.mk
	sed '0,/fakeram_256x64 + FIXED ( \([0-9]*\) \([0-9]*\) ) FN/s//fakeram_256x64 + FIXED ( \1 \2 ) S/' \
		$(RESULTS)/3_3_place_gp.def > $(BUILD)/bad/3_3_place_gp.def
	! python3 scripts/check_floorplan.py --config $(BUILD)/bad/config.mk \
		--floorplan $(RESULTS)/2_floorplan.def --placed $(BUILD)/bad/3_3_place_gp.def

# the project's checks, each given a bad input that it must refuse
CHECKS_BAD := check-floorplan-bad check-shares-bad check-reset-bad check-scan-bad check-power-bad check-tree-bad \
	check-spares-bad check-rule-bad check-shift-paths-bad
checks-bad: $(CHECKS_BAD)

# every cell turned SLVT, and every clock gate's enable left open
check-shares-bad: place
	mkdir -p $(BUILD)/bad
	sed 's/_ASAP7_75t_[RL]\b/_ASAP7_75t_SL/g' $(RESULTS)/1_2_yosys.v > $(BUILD)/bad/slvt.v
	! python3 scripts/slvt_share.py $(BUILD)/bad/slvt.v --work $(BUILD)/bad/slvt_share
	sed 's/\.ENA([^)]*)/.ENA()/g' $(RESULTS)/1_2_yosys.v > $(BUILD)/bad/ungated.v
	! python3 scripts/clock_gate_share.py $(BUILD)/bad/ungated.v --work $(BUILD)/bad/clock_gate_share

# a copy of the RTL whose po_sof keeps its value through reset
check-reset-bad:
	rm -rf $(BUILD)/bad/reset && mkdir -p $(BUILD)/bad/reset
	cp -r design.json rtl $(BUILD)/bad/reset/
	sed -i "s/po_sof <= 1'b0;/po_sof <= po_sof;/" $(BUILD)/bad/reset/rtl/cac_output.sv
	grep -q 'po_sof <= po_sof;' $(BUILD)/bad/reset/rtl/cac_output.sv
	! python3 scripts/reset_xcheck.py --root $(BUILD)/bad/reset --work $(BUILD)/bad/reset/work

# the final netlist with the scan input of one flop left open, which breaks its chain
check-scan-bad: eco
	mkdir -p $(BUILD)/bad/scan
	python3 -c "import sys; sys.path.insert(0, 'scripts'); import netlist; netlist.write_from_database('$(ECO)/6_final.odb', '$(BUILD)/bad/scan/final.v')"
	sed '0,/\.SI([^)]*)/s//.SI()/' $(BUILD)/bad/scan/final.v > $(BUILD)/bad/scan/broken.v
	! python3 scripts/scan_shift.py $(BUILD)/bad/scan/broken.v --work $(BUILD)/bad/scan/work

# the full-rate run's activity given as the idle run's, which must come out over the idle limit
# (exit 1, where 2 means that nothing could be measured); it reads what the checks target left
check-power-bad: eco
	python3 scripts/power_ratio.py --odb $(ECO)/6_final.odb --check-bad; test $$? -eq 1

# the final database with the clock pin of one flop left open, which must come out as a sink
# without clock (exit 1, where 2 means that nothing could be measured)
check-tree-bad: eco
	mkdir -p $(BUILD)/bad/tree
	printf '%s\n' 'read_db $(ECO)/6_final.odb' \
		'foreach inst [[ord::get_db_block] getInsts] { if {[string match SDFH* [[$$inst getMaster] getName]] && ![string match spare_* [$$inst getName]]} break }' \
		'[$$inst findITerm CLK] disconnect' \
		'puts "[$$inst getName]/CLK left open"' \
		'write_db $(BUILD)/bad/tree/6_final.odb' > $(BUILD)/bad/tree/open_clock.tcl
	openroad -no_init -no_splash -exit -threads 1 $(BUILD)/bad/tree/open_clock.tcl
	python3 scripts/clock_tree.py --odb $(BUILD)/bad/tree/6_final.odb --parasitics $(PARASITICS) \
		--work $(BUILD)/bad/tree/work; test $$? -eq 1

# The final database with one spare moved by 20 um, one resized, one input of a third left open and a
# fourth deleted, from the manifest too. The check must refuse it (exit 1) and name all four.
SPARES_BAD := $(BUILD)/bad/spares

check-spares-bad: eco
	rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	printf '%s\n' 'read_db $(ECO)/6_final.odb' 'set block [ord::get_db_block]' \
		'proc release {inst} { $$inst setDoNotTouch 0; foreach iterm [$$inst getITerms] { if {[$$iterm getNet] ne "NULL"} { [$$iterm getNet] setDoNotTouch 0 } } }' \
		'set moved [$$block findInst spare_gather_1_XOR2x2_1]' 'release $$moved' '$$moved setPlacementStatus PLACED' \
		'lassign [$$moved getLocation] x y' '$$moved setLocation [expr {$$x + 20 * [$$block getDbUnitsPerMicron]}] $$y' \
		'set resized [$$block findInst spare_detail_1_INVx2_2]' 'release $$resized' \
		'$$resized swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]' \
		'set opened [$$block findInst spare_resample_2_NAND2x2_1]' 'release $$opened' '[$$opened findITerm A] disconnect' \
		'set deleted [$$block findInst spare_input_unit_1_OA22x2_2]' 'release $$deleted' 'odb::dbInst_destroy $$deleted' \
		'foreach inst [list $$moved $$resized $$opened] { $$inst setDoNotTouch 1 }' \
		'foreach net [$$block getNets] { if {[string match spare_*_tie_*_net [$$net getName]]} { $$net setDoNotTouch 1 } }' \
		'write_db $(SPARES_BAD)/6_final.odb' > $(SPARES_BAD)/edit.tcl
	openroad -no_init -no_splash -exit -threads 1 $(SPARES_BAD)/edit.tcl
	grep -v '^spare_input_unit_1_OA22x2_2\b' $(RESULTS)/spare_cells.tsv > $(SPARES_BAD)/spare_cells.tsv
	cp $(RESULTS)/spare_clusters.tsv $(SPARES_BAD)/
	test $$(diff $(RESULTS)/spare_cells.tsv $(SPARES_BAD)/spare_cells.tsv | grep -c '^<') -eq 1
	python3 scripts/spare_cells.py $(SPARES_BAD)/6_final.odb $(SPARES_BAD)/spare_cells.tsv \
		--placed $(RESULTS)/3_3_place_gp.odb --work $(SPARES_BAD)/work \
		> $(SPARES_BAD)/report.txt; test $$? -eq 1
	grep 'MISS spare_gather_1_XOR2x2_1 is moved [0-9.]* um from its place' $(SPARES_BAD)/report.txt
	grep 'MISS spare_detail_1_INVx2_2 is resized' $(SPARES_BAD)/report.txt
	grep 'MISS spare_resample_2_NAND2x2_1/A is open' $(SPARES_BAD)/report.txt
	grep 'MISS spare_input_unit_1_OA22x2_2 is missing from the manifest and from the layout' $(SPARES_BAD)/report.txt

# The clock nets' non-default rule on the final layout. Sign-off's routing check holds these nets
# to the LEF spacing only.
check-rule: eco
	mkdir -p $(CHECKS)
	python3 scripts/check_clock_rule.py $(ECO)/6_final.odb | tee $(CHECKS)/clock_rule.txt

# another net's M3 wire one track beside clock_centre_net, at the LEF spacing, which the check must
# refuse and name (exit 1, where 2 means that nothing could be measured)
check-rule-bad: eco
	rm -rf $(BUILD)/bad/rule && mkdir -p $(BUILD)/bad/rule
	printf '%s\n' 'read_db $(ECO)/6_final.odb' \
		'set block [ord::get_db_block]' \
		'set layer [[ord::get_db_tech] findLayer M3]' \
		'set paths [odb::dbWirePathItr]' \
		'$$paths begin [[$$block findNet clock_centre_net] getWire]' \
		'set path [odb::dbWirePath]' \
		'set shape [odb::dbWirePathShape]' \
		'set found 0' \
		'while {!$$found && [$$paths getNextPath $$path]} {' \
		'  while {[$$paths getNextShape $$shape]} {' \
		'    set box [$$shape cget -shape]' \
		'    if {![$$box isVia] && [[$$box getTechLayer] getName] eq "M3" && [$$box getDY] >= 200} { set found 1; break }' \
		'  }' \
		'}' \
		'if {!$$found} { error "no M3 segment on clock_centre_net" }' \
		'set x [expr {([$$box xMin] + [$$box xMax]) / 2 + [$$layer getPitch]}]' \
		'set wire [odb::dbWire_create [odb::dbNet_create $$block rule_check_intruder]]' \
		'set encoder [odb::dbWireEncoder]' \
		'$$encoder begin $$wire' \
		'$$encoder newPath $$layer ROUTED' \
		'$$encoder addPoint $$x [expr {[$$box yMin] + 50}]' \
		'$$encoder addPoint $$x [expr {[$$box yMax] - 50}]' \
		'$$encoder end' \
		'write_db $(BUILD)/bad/rule/6_final.odb' > $(BUILD)/bad/rule/intruder.tcl
	openroad -no_init -no_splash -exit -threads 1 $(BUILD)/bad/rule/intruder.tcl
	python3 scripts/check_clock_rule.py $(BUILD)/bad/rule/6_final.odb > $(BUILD)/bad/rule/check.txt; test $$? -eq 1
	grep 'clock_centre_net (wire) to rule_check_intruder wire at .* 0.018 um, side' $(BUILD)/bad/rule/check.txt

# sign-off's shift facts at FF with the hold check of one scan link taken out, which the report must
# refuse (exit 1, where 2 means that nothing could be read)
SHIFT_BAD := $(BUILD)/bad/shift_paths

check-shift-paths-bad: eco
	rm -rf $(SHIFT_BAD) && mkdir -p $(SHIFT_BAD)
	cp -r build/signoff/chert_cac/timing $(SHIFT_BAD)/
	awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$6 ~ /\/SI$$/ && !cut { cut = 1; print $$6 > "$(SHIFT_BAD)/cut.txt"; next } \
		{ print }' build/signoff/chert_cac/timing/shift/FF/sta.tsv > $(SHIFT_BAD)/timing/shift/FF/sta.tsv
	test -s $(SHIFT_BAD)/cut.txt
	python3 scripts/shift_paths.py --signoff $(SHIFT_BAD) --netlist $(ECO)/6_final.v --work $(SHIFT_BAD)/work \
		> $(SHIFT_BAD)/report.txt; test $$? -eq 1
	grep "MISS .*$$(sed 's/[][$$.]/\\&/g' $(SHIFT_BAD)/cut.txt) has no hold check at FF in shift" $(SHIFT_BAD)/report.txt

# The tall test's frame of 2320 lines takes 1.19 million cycles, more than the twelve sign-off
# runs together, so it stays out of the sign-off runs, which the gate-level and mutant checks
# repeat many times.
BENCH := build/bench

bench-tall:
	python3 scripts/bench_run.py test=tall --work $(BENCH)/tall

# The bench's own checks, each given a broken copy of the RTL or of the vectors. A copy passes
# here only when its run fails with the message of the check that it is made for.
BENCH_BAD := $(BENCH)/bad
bench_copy = rm -rf $(BENCH_BAD)/$(1) && mkdir -p $(BENCH_BAD)/$(1) && cp -r design.json rtl tb $(BENCH_BAD)/$(1)/
bench_fails = ! python3 scripts/bench_run.py test=$(2) --root $(BENCH_BAD)/$(1) --work $(BENCH_BAD)/$(1)/work \
	&& grep -q "BENCH FAIL.*$(3)" $(BENCH_BAD)/$(1)/work/run.test=$(2).log

bench-bad:
	$(call bench_copy,drain)
	sed -i 's/if (!live_valid && !downstream_busy) begin/if (!live_valid) begin/' $(BENCH_BAD)/drain/rtl/cac_input.sv
	grep -q 'if (!live_valid) begin' $(BENCH_BAD)/drain/rtl/cac_input.sv
	$(call bench_fails,drain,workload,before the output reached drain point)
	$(call bench_copy,overlap)
	sed -i 's/\.downstream_busy    (downstream_busy),/.downstream_busy    (downstream_busy | po_valid),/' $(BENCH_BAD)/overlap/rtl/chert_cac.sv
	grep -q 'downstream_busy | po_valid' $(BENCH_BAD)/overlap/rtl/chert_cac.sv
	$(call bench_fails,overlap,output_toggle,before the input took the words of overlap)
	$(call bench_copy,last_stall)
	sed -i 's/^m 4 100$$/m 4 0/' $(BENCH_BAD)/last_stall/tb/vectors/output_toggle.out
	grep -q '^m 4 0$$' $(BENCH_BAD)/last_stall/tb/vectors/output_toggle.out
	$(call bench_fails,last_stall,output_toggle,without the stall of READY_LAST)
	$(call bench_copy,checksum)
	sed -i '0,/^x 512 [0-9a-f]*$$/s//x 512 00000000/' $(BENCH_BAD)/checksum/tb/vectors/edges.out
	grep -q '^x 512 00000000$$' $(BENCH_BAD)/checksum/tb/vectors/edges.out
	$(call bench_fails,checksum,edges,have checksum)
	$(call bench_copy,stalled_reset)
	awk '/^r / && ++resets == 3 { print "z 200" } { print }' tb/vectors/reset.in > $(BENCH_BAD)/stalled_reset/tb/vectors/reset.in
	$(call bench_fails,stalled_reset,reset,no stalled output word)
	$(call bench_copy,row_clamp)
	sed -i "s/LAST_GRID_ROW = 12'd2304;/LAST_GRID_ROW = 12'd2303;/" $(BENCH_BAD)/row_clamp/rtl/cac_grid_interp.sv
	grep -q "12'd2303" $(BENCH_BAD)/row_clamp/rtl/cac_grid_interp.sv
	$(call bench_fails,row_clamp,tall,row 230[4-9])
	$(call bench_copy,gap)
	sed -i 's/pi_ready <= !stop_next & !short_hold_next & /pi_ready <= !stop_next \& /' $(BENCH_BAD)/gap/rtl/cac_input.sv
	grep -q 'pi_ready <= !stop_next & !repeat_wait_next' $(BENCH_BAD)/gap/rtl/cac_input.sv
	$(call bench_fails,gap,short_lines,word taken 1 cycles after the one before)
	$(call bench_copy,timed)
	sed -i '0,/^l 2580 2580$$/s//l 2581 2581/' $(BENCH_BAD)/timed/tb/vectors/short_lines.out
	grep -q '^l 2581 2581$$' $(BENCH_BAD)/timed/tb/vectors/short_lines.out
	$(call bench_fails,timed,short_lines,left 2580 cycles after its input word)

clean:
	rm -rf $(BUILD)
