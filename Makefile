LEVEL ?= lane
LEVELS := lane creekbed
THREADS := 8
BUILD := build

include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
STAMP := scripts/stamp

# views of one corner (SS, TT or FF), LVT first for flops and clock cells, RVT only for the
# port driver model
vt_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
corner_libs = $(call vt_libs,LVT,$(1)) $(call vt_libs,SLVT,$(1)) \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz
LIB_FILES := $(call corner_libs,SS)
ABSTRACT_CORNERS := SS TT FF
LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
	$(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# cells kept out of the netlist
# the kit's small cells with poor pin access, flops without a scan twin, SLVT flops, latches
# and clock gates, and every RVT cell
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
	DFF*_SL SDF*_SL DHL*_SL DLL*_SL ICG*_SL *_ASAP7_75t_R
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF* FAx1*
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_L
SLVT_MAX_PCT := 25

RTL_FILES := $(sort $(wildcard rtl/*.sv))
rtl_files = $(shell python3 scripts/rtl_files.py $($(1)_TOP) $(RTL_FILES) 2> /dev/null)

# levels
lane_TOP := lane
lane_BLACKBOXES :=
lane_MACROS :=
lane_KEEP_MODULES :=
creekbed_TOP := creekbed
creekbed_BLACKBOXES := lane
creekbed_MACROS := fakeram_256x128 fakeregfile_128x64
creekbed_BLOCKS := lane
creekbed_KEEP_MODULES := clock_mux

macro_libs = $(foreach macro,$($(1)_MACROS),$(LIB_DIR)/$(macro).lib)
macro_lefs = $(foreach macro,$($(1)_MACROS),$(LEF_DIR)/$(macro).lef)
block_libs = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/abstract/$(block)_ss.lib)
block_lefs = $(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/abstract/$(block).lef)
abstract_libs = $(foreach corner,ss tt ff,$(BUILD)/$(1)/abstract/$($(1)_TOP)_$(corner).lib)
block_views = $(foreach block,$($(1)_BLOCKS),$(call abstract_libs,$(block)) $(BUILD)/$(block)/abstract/$(block).lef)

export FLOW_HOME PLATFORM_DIR THREADS LIB_FILES LEF_FILES CLOCK_GATE_CELL

.PHONY: all FORCE
.DELETE_ON_ERROR:
all: place-$(LEVEL)

FORCE:

# synthesis
define synth_rules
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v

$(BUILD)/$(1)/stamps/synth: FORCE
	@$(STAMP) $$@ -t "$(SYNTH_DONT_USE_CELLS) $(SYNTH_CLOCK_GATING) $($(1)_KEEP_MODULES) $(LIB_FILES)" \
		rtl/$($(1)_TOP).sv $(call rtl_files,$(1)) constraints/$(1)_func.sdc $(SYNTH_SCRIPT) tools/tools.mk \
		$(call macro_libs,$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/stamps/synth
	mkdir -p $(BUILD)/$(1)/synth
	SYNTH_TOP=$($(1)_TOP) SYNTH_DIR=$(BUILD)/$(1)/synth SYNTH_FILES="$(call rtl_files,$(1))" \
	SYNTH_SDC=constraints/$(1)_func.sdc SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	MACRO_LIB_FILES="$(call macro_libs,$(1))" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_KEEP_MODULES="$($(1)_KEEP_MODULES)" \
	$(call SYNTH_RUN,$(BUILD)/$(1)/synth) > $(BUILD)/$(1)/synth/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	python3 scripts/cell_report.py --max-slvt $(SLVT_MAX_PCT) $$@ > $(BUILD)/$(1)/synth/$(1).vt.rpt \
		|| { cat $(BUILD)/$(1)/synth/$(1).vt.rpt; exit 1; }
	cat $(BUILD)/$(1)/synth/$(1).vt.rpt
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# layout stages, each from the checkpoint of the one before
STAGES := floorplan pdn scan place
floorplan_INDEX := 1
pdn_INDEX := 2
scan_INDEX := 3
place_INDEX := 4

# the chains are stitched in the place stage; the top's chains run through the partition's
place_INPUTS_lane := flow/scan_stitch.tcl
place_INPUTS_creekbed := flow/scan_stitch.tcl $(BUILD)/lane/reports/scan_chains.rpt

pdn_AFTER := floorplan
scan_AFTER := pdn
place_AFTER := scan

stage_odb = $(BUILD)/$(1)/$($(2)_INDEX)_$(2).odb
stage_after = $(or $($(2)_AFTER_$(1)),$($(2)_AFTER))
previous_output = $(if $(call stage_after,$(1),$(2)),$(call stage_odb,$(1),$(call stage_after,$(1),$(2))),$(BUILD)/$(1)/synth/$(1).v)

stage_env = FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_TOP=$($(1)_TOP) BUILD_DIR=$(BUILD)/$(1) \
	FLOW_DIR=flow/$($(1)_TOP) NETLIST=$(BUILD)/$(1)/synth/$($(1)_TOP).v \
	SDC_FUNC=constraints/$($(1)_TOP)_func.sdc SDC_SHIFT=constraints/$($(1)_TOP)_shift.sdc \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" TOOL_HOOKS=$(TOOL_HOOKS) \
	MACRO_LIB_FILES="$(call macro_libs,$(1)) $(call block_libs,$(1))" \
	MACRO_LEF_FILES="$(call macro_lefs,$(1)) $(call block_lefs,$(1))"

define stage_rules
.PHONY: $(2)-$(1)
$(2)-$(1): $(call stage_odb,$(1),$(2))

$(BUILD)/$(1)/stamps/$(2): $(call previous_output,$(1),$(2)) $(call block_views,$(1)) FORCE
	@$(STAMP) $$@ -t "$(DONT_USE_CELLS) $(LIB_FILES) $(LEF_FILES)" \
		$$(filter-out FORCE,$$^) flow/common.tcl flow/$(1)/$(2).tcl constraints/$(1)_func.sdc \
		$$(wildcard flow/$(1)/settings.tcl $(TOOL_HOOKS)/$(2).tcl $(TOOL_HOOKS)/$(2)_*.tcl) tools/tools.mk \
		$(call block_lefs,$(1)) $($(2)_INPUTS_$(1))

$(call stage_odb,$(1),$(2)): $(BUILD)/$(1)/stamps/$(2)
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(call stage_env,$(1),$(2)) $(call PNR_RUN,$(BUILD)/$(1)/logs/$(2).log) flow/$(1)/$(2).tcl > /dev/null \
		|| { tail -30 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(level),$(stage)))))

# abstract views for the level above and for the chip
# The stamp names the finished layout by path, since the finish stage's index is set further
# down. The top's views take in each partition's view of the same corner.

define abstract_rules
.PHONY: abstract-$(1)
abstract-$(1): $(BUILD)/$(1)/abstract/$($(1)_TOP)_ss.lib

$(BUILD)/$(1)/abstract/$($(1)_TOP).lef $(filter-out %_ss.lib,$(call abstract_libs,$(1))): $(BUILD)/$(1)/abstract/$($(1)_TOP)_ss.lib

$(BUILD)/$(1)/stamps/abstract: $(BUILD)/$(1)/7_finish.odb $(call block_views,$(1)) FORCE
	@$(STAMP) $$@ -t "$(LIB_FILES) $(LEF_FILES)" $$(filter-out FORCE,$$^) flow/common.tcl \
		flow/$($(1)_TOP)/abstract.tcl constraints/$($(1)_TOP)_func.sdc tools/tools.mk \
		$(call macro_libs,$(1)) $(call macro_lefs,$(1))

# each corner's timing view is written in a run of the tool of its own, so that no view takes another
# corner's delays
$(BUILD)/$(1)/abstract/$($(1)_TOP)_ss.lib: $(BUILD)/$(1)/stamps/abstract
	mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/abstract
	for corner in $(ABSTRACT_CORNERS); do \
		$(call stage_env,$(1),abstract) ABSTRACT_CORNER=$$$$corner LIB_FILES="$$$$(echo '$(call corner_libs,CORNER)' | sed s/_CORNER_/_$$$${corner}_/g)" \
		$(call PNR_RUN,$(BUILD)/$(1)/logs/abstract_$$$$corner.log) flow/$($(1)_TOP)/abstract.tcl > /dev/null \
			|| { tail -30 $(BUILD)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done
endef
$(foreach level,$(LEVELS),$(eval $(call abstract_rules,$(level))))

# hand-off views of each level for chip integration
# One extraction serves every corner, since the kit has a single rule set. The SS run's SPEF
# is handed off.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_MODES := func shift
TIMER := sta -no_splash -no_init -exit

# The delivered SDC stands alone, one file for each mode and corner: the port budgets' reference
# pins are resolved on the level's own netlist and SPEF with that corner loaded alone, as the
# flow and sign-off time it, and each file is timed against the flow's at its corner.
lower = $(subst SS,ss,$(subst TT,tt,$(subst FF,ff,$(1))))
handoff_liberty = --liberty $(2) $(call corner_libs,$(2)) \
	$(foreach block,$($(1)_BLOCKS),$(BUILD)/$(block)/abstract/$(block)_$(call lower,$(2)).lib) $(call macro_libs,$(1))
handoff_views = --top $($(1)_TOP) --netlist $(HANDOFF_DIR)/$(1)/$($(1)_TOP).v --spef $(HANDOFF_DIR)/$(1)/$($(1)_TOP).spef
handoff_sdc = $(HANDOFF_DIR)/$(1)/$($(1)_TOP)_$(2)_$(call lower,$(3)).sdc

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(BUILD)/$(1)/7_finish.odb $(BUILD)/$(1)/abstract/$($(1)_TOP)_ss.lib
	rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/7_finish.gds $(HANDOFF_DIR)/$(1)/$($(1)_TOP).gds
	cp $(BUILD)/$(1)/7_finish.odb $(HANDOFF_DIR)/$(1)/$($(1)_TOP).odb
	cp $(BUILD)/$(1)/abstract/$($(1)_TOP).lef $(call abstract_libs,$(1)) $(HANDOFF_DIR)/$(1)/
	cp $(BUILD)/$(1)/7_finish.v $(HANDOFF_DIR)/$(1)/$($(1)_TOP).v
	cp $(BUILD)/$(1)/abstract/$($(1)_TOP)_SS.spef $(HANDOFF_DIR)/$(1)/$($(1)_TOP).spef
	$(foreach corner,$(ABSTRACT_CORNERS),$(foreach mode,$(HANDOFF_MODES),
	python3 scripts/handoff_sdc.py $(call handoff_views,$(1)) --sdc constraints/$($(1)_TOP)_$(mode).sdc \
		--out $(call handoff_sdc,$(1),$(mode),$(corner)) --work $(HANDOFF_WORK)/$(1)/$(mode)_$(corner) \
		--timer "$(TIMER) -threads $(THREADS)" $(call handoff_liberty,$(1),$(corner))))
	$(foreach corner,$(ABSTRACT_CORNERS),
	python3 scripts/check_handoff_sdc.py $(call handoff_views,$(1)) --work $(HANDOFF_WORK)/$(1)/check_$(corner) \
		--timer "$(TIMER) -threads 1" --jobs $(THREADS) $(call handoff_liberty,$(1),$(corner)) \
		$(foreach mode,$(HANDOFF_MODES),--pair constraints/$($(1)_TOP)_$(mode).sdc $(call handoff_sdc,$(1),$(mode),$(corner))))
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR)/$(1)
	python3 scripts/check_handoff.py --top $($(1)_TOP) --def $(BUILD)/$(1)/7_finish.def \
		--database $(BUILD)/$(1)/7_finish.odb $(HANDOFF_DIR)/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
	python3 tests/flow/test_check_handoff.py
	BUILD=$(BUILD) python3 tests/flow/test_handoff_sdc.py

# constraints and taps on the placed layout
define early_rules
.PHONY: early-$(1)
early-$(1): $(call stage_odb,$(1),place)
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/4_place.def
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# shorthands for LEVEL
.PHONY: synth floorplan pdn scan place abstract early
synth floorplan pdn scan place abstract early: %: %-$(LEVEL)

.PHONY: clean-%
clean-%:
	rm -rf $(BUILD)/$*

# RTL checks: the sign-off command's design, bench and mutant checks, and the project's own tests
RTL_CHECKS_lane := lock,design,bench,coverage,mutants
RTL_CHECKS_creekbed := lock,design,bench,coverage,mutants

define rtl_check_rules
.PHONY: check-rtl-$(1)
check-rtl-$(1):
	signoff run signoff/$(1).toml --only $(RTL_CHECKS_$(1)) -j $(THREADS) --out $(BUILD)/signoff/$(1)-rtl
endef
$(foreach level,$(LEVELS),$(eval $(call rtl_check_rules,$(level))))

.PHONY: check-units
check-units:
	python3 -m unittest discover -s tests/model
	bash tests/unit/config/run.sh $(BUILD)/unit/config "1 2 3"
	bash tests/unit/message/run.sh $(BUILD)/unit/message "1 2 3"
	bash tests/unit/message/sweep.sh $(BUILD)/unit/message_sweep
	bash tests/unit/combine/run.sh $(BUILD)/unit/combine "1 2"

# floorplan and scan targets of the placed levels
# the sign-off feed points follow the bump map and lie on the top's M9 straps of their nets
.PHONY: check-bumps
check-bumps: pdn-creekbed
	python3 scripts/bump_sources.py --check --def $(BUILD)/creekbed/2_pdn.def
	python3 tests/flow/test_bump_sources.py

.PHONY: check-floorplan
check-floorplan: place-lane place-creekbed
	python3 scripts/check_floorplan.py --def $(BUILD)/creekbed/4_place.def --partition-def $(BUILD)/lane/4_place.def \
		--settings flow/creekbed/settings.tcl --partition-settings flow/lane/settings.tcl \
		--limits signoff/creekbed.limits.toml --partition-limits signoff/lane.limits.toml \
		$(addprefix --lef ,$(LEF_FILES) $(call macro_lefs,creekbed) $(call block_lefs,creekbed))
	MACRO_LEF_FILES="$(call macro_lefs,creekbed) $(call block_lefs,creekbed)" python3 tests/flow/test_check_floorplan.py

# macros legal and every supply pin connected, on both placed levels
LAYOUT_LEFS = $(LEF_FILES) $(call macro_lefs,creekbed) $(call block_lefs,creekbed)
.PHONY: check-layout
check-layout: place-lane place-creekbed
	for level in $(LEVELS); do \
		CHECK_DEF=$(BUILD)/$$level/4_place.def CHECK_LEFS="$(LAYOUT_LEFS)" \
			openroad -no_splash -exit scripts/check_layout.tcl || exit 1; \
	done
	python3 tests/flow/test_check_layout.py $(BUILD)/lane/4_place.def $(BUILD)/creekbed/4_place.def --lef $(LAYOUT_LEFS)

# scan shift through every chain of each finished level, and the four-state reset check of its RTL
scan_sim_args_lane := --clock core_clk --clock lane_clk
scan_sim_args_creekbed := --clock scan_clk --netlist $(BUILD)/lane/7_finish.v \
	--model tb/macros/fakeram_256x128.sv --model tb/macros/fakeregfile_128x64.sv
four_state_args_lane := --clock core_clk=678 --clock lane_clk=2034 --reset core_rst_n --reset lane_rst_n \
	--set scan_mode=0 --set scan_en=0 --watch beam_valid --watch beam_first --watch beam_last \
	--watch beam_slot --watch scan_out
four_state_args_creekbed := --clock core_clk=678 --clock eth_clk=3104 --reset core_rst_n --reset eth_rst_n \
	--set scan_mode=0 --set scan_en=0 --set scan_clk=0 --watch eth_tx_tvalid --watch eth_tx_tlast \
	--watch eth_tx_tkeep --watch fe_lane_clk --watch scan_out \
	tb/macros/fakeram_256x128.sv tb/macros/fakeregfile_128x64.sv

define scan_check_rules
.PHONY: scan-sim-$(1) four-state-$(1)
scan-sim-$(1): finish-$(1)
	python3 scripts/scan_shift.py --top $($(1)_TOP) --netlist $(BUILD)/$(1)/7_finish.v \
		--chains $(BUILD)/$(1)/reports/scan_chains.rpt --set scan_mode=1 --set scan_en=1 \
		--simulator '$(SIM_GATE)' --out $(BUILD)/$(1)/scan_sim $(scan_sim_args_$(1))

four-state-$(1):
	python3 scripts/four_state.py --top $($(1)_TOP) --random --simulator '$(SIM_RTL)' \
		--out $(BUILD)/$(1)/four_state $(four_state_args_$(1)) $(call rtl_files,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call scan_check_rules,$(level))))

.PHONY: check-scan
check-scan: scan-sim-lane scan-sim-creekbed four-state-lane four-state-creekbed
	BUILD=$(BUILD) python3 tests/flow/test_scan_shift.py
	python3 tests/flow/test_four_state.py

# equivalence of each level's last netlist to its RTL
EQUIV_THREADS := 4
EQUIV_BUDGET ?= 900
equiv_netlist = $(or $(EQUIV_NETLIST),$(BUILD)/$(1)/7_finish.odb)
equiv_design = $(or $($(1)_DESIGN),designs/$(1).json)

define equiv_rules
.PHONY: equiv-$(1)
equiv-$(1): $(call equiv_netlist,$(1))
	SYNTH_SDC=constraints/$($(1)_TOP)_func.sdc SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	MACRO_LIB_FILES="$(call macro_libs,$(1))" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) SYNTH_KEEP_MODULES="$($(1)_KEEP_MODULES)" \
	python3 tools/equiv.py --design $(call equiv_design,$(1)) --netlist $(call equiv_netlist,$(1)) \
		--leave-out scan_out --work $(or $(EQUIV_WORK),$(BUILD)/$(1)/equiv) --threads $(EQUIV_THREADS) \
		--budget $(EQUIV_BUDGET) $(if $(EQUIV_SYNTHESIZED),--synthesized $(EQUIV_SYNTHESIZED))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: check-equiv
check-equiv: equiv-lane equiv-creekbed
	python3 tests/flow/test_equiv_bad_gate.py
	BUILD=$(BUILD) python3 tests/flow/test_equiv_bad_module.py

# the project's own measurements: the routed partition, the placed top
MEASURE_DIR ?= $(BUILD)/measure
MEASURE_CORNERS := SS TT FF
MEASURE_FLAT_CORNERS := SS TT FF
MEASURE_MODES := func shift
MEASURE_DB_lane ?= $(BUILD)/lane/7_finish.odb
MEASURE_DB_creekbed ?= $(BUILD)/creekbed/7_finish.odb
MEASURE_FLAT := MEASURE_NETLISTS="$(MEASURE_DIR)/creekbed.v $(MEASURE_DIR)/lane.v" MEASURE_TOP=creekbed \
	MEASURE_BLOCK=lane MEASURE_SPEF=$(MEASURE_DIR)/creekbed.spef MEASURE_BLOCK_SPEF=$(MEASURE_DIR)/lane.spef \
	MEASURE_PARASITICS=extracted
measure_libs = LIB_FILES="$$(echo '$(call corner_libs,CORNER)' | sed s/_CORNER_/_$(1)_/g)"
measure_run = MEASURE_REPORT=$(MEASURE_DIR)/$(1).rpt $(call PNR_RUN,$(MEASURE_DIR)/$(1).log) scripts/measure_$(2).tcl > /dev/null \
	|| status=1; cat $(MEASURE_DIR)/$(1).rpt 2> /dev/null

# The partition is timed on the wires extracted for its timing views.
.PHONY: measure-lane measure-creekbed
measure-lane: $(BUILD)/lane/abstract/lane_ss.lib
	mkdir -p $(MEASURE_DIR)
	status=0; \
	export PLATFORM_DIR=$(PLATFORM_DIR) MEASURE_DB=$(MEASURE_DB_lane) MACRO_LIB_FILES=; \
	$(call measure_libs,TT) MEASURE_SDC=constraints/lane_func.sdc \
		$(call measure_run,lane_vt,vt); \
	for corner in $(MEASURE_CORNERS); do \
		$(call measure_libs,$${corner}) \
		MEASURE_SDC=constraints/lane_func.sdc MEASURE_CORNER=$$corner MEASURE_SCOPE=partition \
		MEASURE_SPEF=$(BUILD)/lane/abstract/lane_$$corner.spef \
		MEASURE_CLOCKS="core_clk lane_clk" $(call measure_run,lane_clock_tree_$$corner,clock_tree); \
		for mode in $(MEASURE_MODES); do \
			for script in hold clock_slew; do \
				$(call measure_libs,$${corner}) MEASURE_SPEF=$(BUILD)/lane/abstract/lane_$$corner.spef \
				MEASURE_SDC=constraints/lane_$$mode.sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
				$(call measure_run,lane_$${script}_$${corner}_$$mode,$$script); \
			done; \
			$(call measure_libs,$${corner}) MEASURE_SPEF=$(BUILD)/lane/abstract/lane_$$corner.spef \
			MEASURE_SDC=constraints/lane_$$mode.sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
			$(call measure_run,lane_timing_$${corner}_$$mode,flat_timing); \
		done; \
	done; \
	exit $$status

# The top is measured flat, with every partition copy's own netlist and parasitics, and its
# SLVT share on its own database.
measure-creekbed: $(MEASURE_DB_lane) $(MEASURE_DB_creekbed)
	mkdir -p $(MEASURE_DIR)
	status=0; \
	export PLATFORM_DIR=$(PLATFORM_DIR); \
	MEASURE_DB=$(MEASURE_DB_lane) $(call measure_libs,SS) MACRO_LIB_FILES= MEASURE_NETLIST_OUT=$(MEASURE_DIR)/lane.v \
		MEASURE_SPEF_OUT=$(MEASURE_DIR)/lane.spef $(call PNR_RUN,$(MEASURE_DIR)/lane_export.log) \
		scripts/measure_export.tcl > /dev/null || exit 1; \
	MEASURE_DB=$(MEASURE_DB_creekbed) $(call measure_libs,SS) \
		MACRO_LIB_FILES="$(call macro_libs,creekbed) $(call block_libs,creekbed)" \
		MEASURE_NETLIST_OUT=$(MEASURE_DIR)/creekbed.v MEASURE_SPEF_OUT=$(MEASURE_DIR)/creekbed.spef \
		$(call PNR_RUN,$(MEASURE_DIR)/creekbed_export.log) scripts/measure_export.tcl > /dev/null || exit 1; \
	MEASURE_DB=$(MEASURE_DB_creekbed) $(call measure_libs,TT) \
		MACRO_LIB_FILES="$(call macro_libs,creekbed) $(BUILD)/lane/abstract/lane_tt.lib" \
		MEASURE_SDC=constraints/creekbed_func.sdc $(call measure_run,creekbed_vt,vt); \
	export $(MEASURE_FLAT) MACRO_LIB_FILES="$(call macro_libs,creekbed)"; \
	for corner in $(MEASURE_CORNERS); do \
		$(call measure_libs,$${corner}) \
		MEASURE_SDC=constraints/creekbed_func.sdc MEASURE_CORNER=$$corner MEASURE_SCOPE=block \
		MEASURE_CLOCKS="core_clk lane_clk eth_clk" $(call measure_run,creekbed_clock_tree_$$corner,clock_tree); \
		for mode in $(MEASURE_MODES); do \
			for script in hold clock_slew; do \
				$(call measure_libs,$${corner}) \
				MEASURE_SDC=constraints/creekbed_$$mode.sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
				$(call measure_run,creekbed_$${script}_$${corner}_$$mode,$$script); \
			done; \
		done; \
	done; \
	for corner in $(MEASURE_FLAT_CORNERS); do \
		for mode in $(MEASURE_MODES); do \
			$(call measure_libs,$${corner}) \
			MEASURE_SDC=constraints/creekbed_$$mode.sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
			$(call measure_run,creekbed_flat_$${corner}_$$mode,flat_timing); \
		done; \
	done; \
	exit $$status

# The partition repairs hold to hold_margin (flow/lane/settings.tcl), which must cover the
# largest loss of hold of any endpoint inside it when the top is timed flat, at FF and TT. An
# endpoint over the margin passes only under a miss listed with its figure and reason in
# flow/lane/hold_margin_misses.txt, and a listed miss that covers no endpoint fails.
HOLD_DELTA_DIR = $(MEASURE_DIR)/hold_delta
HOLD_MARGIN_LANE = $(shell sed -n 's/^set hold_margin //p' flow/lane/settings.tcl)
.PHONY: hold-margin
hold-margin: measure-creekbed
	mkdir -p $(HOLD_DELTA_DIR)
	export PLATFORM_DIR=$(PLATFORM_DIR); \
	for corner in FF TT; do \
		for mode in $(MEASURE_MODES); do \
			$(call measure_libs,$${corner}) MACRO_LIB_FILES= MEASURE_DB=$(MEASURE_DB_lane) \
				MEASURE_SPEF=$(BUILD)/lane/abstract/lane_$$corner.spef MEASURE_SDC=constraints/lane_$$mode.sdc \
				MEASURE_CORNER=$$corner MEASURE_MODE=$$mode HOLD_DELTA_OUT=$(HOLD_DELTA_DIR)/alone_$${corner}_$$mode.txt \
				$(call PNR_RUN,$(HOLD_DELTA_DIR)/alone_$${corner}_$$mode.log) scripts/partition_hold_delta.tcl > /dev/null \
				|| exit 1; \
			$(call measure_libs,$${corner}) $(MEASURE_FLAT) MACRO_LIB_FILES="$(call macro_libs,creekbed)" \
				MEASURE_SDC=constraints/creekbed_$$mode.sdc MEASURE_CORNER=$$corner MEASURE_MODE=$$mode \
				HOLD_DELTA_OUT=$(HOLD_DELTA_DIR)/flat_$${corner}_$$mode.txt \
				$(call PNR_RUN,$(HOLD_DELTA_DIR)/flat_$${corner}_$$mode.log) scripts/partition_hold_delta.tcl > /dev/null \
				|| exit 1; \
		done; \
	done
	python3 scripts/partition_hold_delta.py --reports $(HOLD_DELTA_DIR) --corners FF TT --margin $(HOLD_MARGIN_LANE) \
		--listed flow/lane/hold_margin_misses.txt

# hold by path class for the hand-off, from the reports of both levels
HOLD_TABLE_RUN ?=
.PHONY: hold-table
hold-table: measure-lane measure-creekbed
	python3 scripts/hold_table.py --reports $(MEASURE_DIR) --run "$(HOLD_TABLE_RUN)" --output doc/hold_table.rst

# The resource-block latency at its specified events, measured by a monitor bound to the
# partitions and the packet buffer macros over the workload run. The sign-off bench may not bind
# into the design, so the monitor runs in a build of its own.
LATENCY_DIR := $(BUILD)/latency
LATENCY_BLOCKS := 3276
.PHONY: latency
latency:
	mkdir -p $(LATENCY_DIR)
	printf '%s\n' $(call rtl_files,creekbed) tb/macros/*.sv tb/latency_monitor.sv tb/creekbed_tb.sv \
		> $(LATENCY_DIR)/files.f
	$(subst {dut},creekbed,$(subst {top},creekbed_tb,$(subst {files},$(LATENCY_DIR)/files.f,$(SIM_BENCH)))) \
		+test=workload +seed=1 +period_ns=0.678168 > $(LATENCY_DIR)/workload.log 2>&1 \
		|| { tail -20 $(LATENCY_DIR)/workload.log; exit 1; }
	python3 scripts/check_latency.py $(LATENCY_DIR)/workload.log --blocks $(LATENCY_BLOCKS)
	python3 tests/flow/test_check_latency.py

# the measurement scripts fail on their bad inputs
.PHONY: check-measure
check-measure: place-lane place-creekbed finish-lane finish-creekbed
	for script in clock_tree hold vt clock_slew flat_timing; do \
		python3 tests/flow/test_measure_$$script.py || exit 1; \
	done
	python3 tests/flow/test_hold_table.py
	python3 tests/flow/test_partition_hold_delta.py

# both levels routed, with no router violation and no negative slack that signoff/pending
# doesn't list; the top's figures are those after its hold fix
.PHONY: check-route
check-route: finish-lane finish-creekbed
	python3 tests/flow/test_check_route.py
	python3 scripts/check_route.py --level lane --log $(BUILD)/lane/logs/route.log
	python3 scripts/check_route.py --level creekbed --log $(BUILD)/creekbed/logs/eco.log


# small layout pictures for the documents, made from the placement pictures
PICTURE_SIZE := 480x480
.PHONY: pictures
pictures: place-lane place-creekbed finish-lane finish-creekbed
	mkdir -p doc/images
	$(call stage_env,creekbed,picture) QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 \
		PICTURE_DEF=$(BUILD)/creekbed/7_finish.def PICTURE_PNG=$(BUILD)/creekbed/reports/route.png \
		openroad -threads $(THREADS) -gui -no_splash flow/picture.tcl > $(BUILD)/creekbed/logs/picture_route.log 2>&1
	magick $(BUILD)/creekbed/reports/route.png -resize $(PICTURE_SIZE) -strip -colors 32 doc/images/creekbed_route.png
	$(call stage_env,lane,picture) QT_QPA_PLATFORM=offscreen PICTURE_WIRES=1 \
		PICTURE_DEF=$(BUILD)/lane/7_finish.def PICTURE_PNG=$(BUILD)/lane/reports/route.png \
		openroad -threads $(THREADS) -gui -no_splash flow/picture.tcl > $(BUILD)/lane/logs/picture_route.log 2>&1
	magick $(BUILD)/lane/reports/route.png -resize $(PICTURE_SIZE) -strip -colors 32 doc/images/lane_route.png
	magick $(BUILD)/lane/reports/place.png -resize $(PICTURE_SIZE) -strip -colors 32 doc/images/lane_place.png
	magick $(BUILD)/creekbed/reports/place.png -resize $(PICTURE_SIZE) -strip -colors 32 doc/images/creekbed_place.png
	$(call stage_env,creekbed,picture) QT_QPA_PLATFORM=offscreen \
		PICTURE_DEF=$(BUILD)/creekbed/7_finish.def PICTURE_PNG=$(BUILD)/creekbed/reports/floorplan.png \
		timeout 600 openroad -threads $(THREADS) -gui -no_splash flow/floorplan_picture.tcl \
		> $(BUILD)/creekbed/logs/picture_floorplan.log 2>&1
	magick $(BUILD)/creekbed/reports/floorplan.png -resize $(PICTURE_SIZE) -strip -colors 32 doc/images/creekbed_floorplan.png

# clock tree, routing and the final layout of the partition, each timed at SS and FF
FAST_LIB_FILES := $(call corner_libs,FF)
export FAST_LIB_FILES

# Python with KLayout's module, for the GDS stream
PYTHON_EXE ?= python3
export PYTHON_EXE

cts_INDEX := 5
cts_INPUTS_lane := flow/scan_reorder.tcl
cts_INPUTS_creekbed := flow/scan_reorder.tcl
route_INDEX := 6
finish_INDEX := 7
cts_AFTER := place
route_AFTER := cts
finish_AFTER := route
$(foreach stage,cts route finish,$(eval $(call stage_rules,lane,$(stage))))
$(foreach stage,cts route finish,$(BUILD)/lane/stamps/$(stage)): constraints/lane_shift.sdc

# the whole sign-off run of the routed partition; SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff-lane
signoff-lane: finish-lane
	signoff run signoff/lane.toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS)

# clock tree, routing and the final layout of the top, on the routed partition's views, each
# timed at SS and FF; the GDS takes in the partition's
# The top's last hold misses on extracted wires are fixed on the routed database, in a stage of
# its own between routing and the finish.
eco_INDEX := 6
eco_AFTER := route
finish_AFTER_creekbed := eco
$(foreach stage,cts route eco finish,$(eval $(call stage_rules,creekbed,$(stage))))
$(foreach stage,cts route eco finish,$(BUILD)/creekbed/stamps/$(stage)): constraints/creekbed_shift.sdc
$(BUILD)/creekbed/stamps/finish: $(call stage_odb,lane,finish)

# the whole sign-off run of the routed top
.PHONY: signoff-creekbed
signoff-creekbed: finish-creekbed
	signoff run signoff/creekbed.toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS)

# every level from a clean checkout to GDS, its whole sign-off run and the project's own
# measurements
.PHONY: signoff
signoff: signoff-lane measure-lane signoff-creekbed measure-creekbed hold-margin latency check-units \
	check-bumps check-scan check-measure handoff

# continuous integration: RTL checks, both levels routed at full size with their floorplan,
# layout and route checks, the netlists' equivalence and early sign-off on the placed layouts
# The sign-off command's RTL checks read only the sources, so they run beside the layouts' build
# and checks, each half in a make of its own. The RTL half's output follows the layout half's.
CI_RTL := check-rtl-lane check-rtl-creekbed
CI_LAYOUT := check-floorplan check-layout check-equiv check-route early-lane early-creekbed
.PHONY: ci ci-rtl ci-layout
ci:
	mkdir -p $(BUILD)
	$(MAKE) --no-print-directory ci-rtl > $(BUILD)/ci_rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-layout; layout=$$?; \
	wait $$rtl; rtl=$$?; \
	echo "---- RTL checks ($(BUILD)/ci_rtl.log)"; cat $(BUILD)/ci_rtl.log; \
	echo "ci: RTL checks exit $$rtl, layout checks exit $$layout"; \
	test $$rtl -eq 0 && test $$layout -eq 0

ci-rtl: $(CI_RTL)

ci-layout: $(CI_LAYOUT)
