# ==============================================================================
# Makefile    implementation flow of agg_slice
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR     := $(FLOW_HOME)/platforms/asap7

BUILD       := $(CURDIR)/build
PLATFORM    := $(BUILD)/platform/asap7_m7
STACK_STAMP := $(BUILD)/platform/asap7_m7.sha256
FLOW_WORK   := $(BUILD)/flow
RESULTS     := $(FLOW_WORK)/results/asap7/agg_slice/base
LOGS        := $(FLOW_WORK)/logs/asap7/agg_slice/base
REPORTS     := $(FLOW_WORK)/reports/asap7/agg_slice/base
STAMPS      := $(FLOW_WORK)/stamps
CHECKS      := $(FLOW_WORK)/checks

RTL_FILES   := $(sort $(wildcard rtl/*.sv))
FLOW_SDC    := constraints/func.sdc
SDC_DIR     := constraints

# The grade's settings file includes the 1.06 GHz one, and both are read for
# the stage settings; the last one is the flow's
FLOW_CONFIGS   := flow/config.mk
SIGNOFF_CONFIG := signoff/agg_slice.toml

# The platform sets DONT_USE_CELLS outright, so the list is given here in
# full. DFFHQx4 has no scan twin.
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/$(lastword $(FLOW_CONFIGS)) WORK_HOME=$(FLOW_WORK) DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_splash -exit

.PHONY: eco-src eco-synth eco eco-final eco-gds eco-nets views-1.1 signoff-1.1 \
        spare-place spare spare-final spare-gds spare-nets spare-distance spare-cost views-1.2 signoff-1.2 \
        metal-src metal-synth metal-edit metal metal-final metal-gds metal-nets metal-map metal-timing metal-cost views-1.3 signoff-1.3 ci all stack check-stack synth floorplan place cts grt route eco final gds ci-flow ci-logs \
        check-floorplan track-share ir-estimate clock-report check-top-layer early clean-flow \
        four-state slvt-share scan-flush views picture model signoff FORCE
all: place

# ------------------------------------------------------------------------------
# Derived stack
# ------------------------------------------------------------------------------

# Rebuilt when the kit or the script changes in content; the stamp holds the
# hash and keeps its date otherwise.
stack: $(STACK_STAMP)

$(STACK_STAMP): FORCE
	@mkdir -p $(@D)
	tclsh scripts/derive_stack.tcl $(KIT_DIR) $(PLATFORM) $@

check-stack: $(STACK_STAMP)
	tclsh scripts/derive_stack.tcl -check $(PLATFORM)

# ------------------------------------------------------------------------------
# Stage settings
# ------------------------------------------------------------------------------

# Each stage depends on its own section of config.mk and on the common one,
# compared by content
$(STAMPS)/%.settings: FORCE
	@mkdir -p $(@D)
	@awk -v stage='$*' '/^# -+$$/ { rule = 1; next } \
	  rule && /^# / { section = tolower(substr($$0, 3)); gsub(/ /, "_", section); rule = 0; next } \
	  { rule = 0 } section == "design_and_platform" || section == stage' $(FLOW_CONFIGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STACK_STAMP) $(STAMPS)/synthesis.settings $(STAMPS)/synthesis.scripts
	$(ORFS) clean_synth
	$(ORFS) synth
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$|_DFF|DFFHQN|SDF' $(REPORTS)/synth_stat.txt | head -20

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.settings $(STAMPS)/floorplan.scripts
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/placement.settings $(STAMPS)/placement.scripts
	$(ORFS) do-place

# Each stage also depends on its own sources and hook scripts, compared by
# content, so that a fresh checkout of the same files rebuilds nothing
STAGE_SCRIPTS_synthesis  := $(RTL_FILES) $(FLOW_SDC)
STAGE_SCRIPTS_floorplan  := flow/floorplan.tcl flow/pins.tcl flow/post_floorplan.tcl flow/macro_place.tcl \
                            flow/pdn.tcl flow/post_pdn.tcl flow/scan_swap.tcl
STAGE_SCRIPTS_placement  := flow/post_global_place.tcl flow/post_detail_place.tcl flow/scan_stitch.tcl
STAGE_SCRIPTS_clock_tree := flow/pre_cts.tcl flow/scan_enable_tree.tcl flow/post_cts.tcl flow/scan_restitch.tcl \
                            flow/stage_timing.tcl
STAGE_SCRIPTS_routing    := flow/post_global_route.tcl flow/stage_timing.tcl
STAGE_SCRIPTS_eco        := flow/eco.tcl flow/stage_timing.tcl
STAGE_SCRIPTS_finishing  := flow/pre_final_report.tcl flow/post_final_report.tcl flow/stage_timing.tcl
STAGE_SCRIPTS_extraction := flow/extract.tcl
STAGE_SCRIPTS_judging    := scripts/clock_report.tcl

$(STAMPS)/%.scripts: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAGE_SCRIPTS_$*) $(GRADE_SCRIPTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

cts: $(STAMPS)/cts.judged

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/clock_tree.settings $(STAMPS)/clock_tree.scripts
	$(ORFS) do-cts

# Routing starts only from a tree within the insertion limit
$(STAMPS)/cts.judged: $(RESULTS)/4_cts.odb $(STAMPS)/judging.scripts
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$<
	@touch $@

# Detailed routing starts only from a global route without overflow and with
# setup within 5% of the period, which the gate below reads from the log
GRT_WNS_FLOOR := -47

grt: $(STAMPS)/grt.judged

# The gates are order-only, so that judging a stage again with a changed
# script does not make the next stage again
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/routing.settings $(STAMPS)/routing.scripts | $(STAMPS)/cts.judged
	$(ORFS) do-5_1_grt

$(STAMPS)/grt.judged: $(RESULTS)/5_1_grt.odb
	@awk -v floor=$(GRT_WNS_FLOOR) ' \
	  /GRT-0096\] Final congestion report/ { final = 1 } \
	  final && /^Total / { overflow = $$NF; seen_overflow = 1; final = 0 } \
	  /^grt timing / { seen_timing = 1; if ($$6 < floor) { print "grt: " $$3 " setup WNS " $$6 " ps, under " floor; bad = 1 } } \
	  END { if (!seen_overflow || !seen_timing) { print "grt: no overflow or timing summary in the log"; exit 1 } \
	        if (overflow != 0) { print "grt: overflow " overflow; bad = 1 } exit bad }' \
	  $(LOGS)/5_1_grt.log
	@for report in $(REPORTS)/congestion*.rpt; do \
	  if [ -s "$$report" ]; then echo "grt: congestion reported in $$report"; exit 1; fi; done
	@touch $@

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb | $(STAMPS)/grt.judged
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Repair of the last violations on the routed database; only the nets that it
# touches are routed again
eco: $(RESULTS)/6_1_fill.odb

# The stage's script; the grade names its own, which runs this one
ECO_SCRIPT := flow/eco.tcl

$(RESULTS)/5_route.spef: $(RESULTS)/5_route.odb $(STAMPS)/extraction.scripts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract

$(RESULTS)/6_1_fill.odb: $(RESULTS)/5_route.spef $(STAMPS)/eco.settings $(STAMPS)/eco.scripts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco
	@grep -q '^eco: written' $(LOGS)/5_4_eco.log

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/6_1_fill.odb $(STAMPS)/finishing.settings $(STAMPS)/finishing.scripts
	$(ORFS) do-6_final.sdc do-6_report

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds
	$(MAKE) --no-print-directory check-top-layer

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Constraint and legality problems that the flow reports only as warnings,
# read from check_setup on the placed and stitched design. Two cases are
# expected: registers with two clocks, because the flow leaves scan_mode free
# and clk then reaches the ring node through the clock mux, and the two reset
# pins, which are bounded by set_max_delay alone and so have no input delay
# and leave the first synchronizer stage without a clocked path.
ASYNC_INPUTS := ^(rst_n|ring_rst_n|u_(core|ring)_reset[.]stage1[^/]*/D)$$

ci-logs: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)
	@status=0; \
	if ! awk -v async='$(ASYNC_INPUTS)' ' \
	    /^Placed design check_setup/ { seen = 1; on = 1; next } \
	    /^Placed design timing/ { on = 0 } \
	    on && /^Warning: There (is|are) [0-9]+ / { \
	      kind = $$0; waivable = kind ~ /missing set_input_delay|unconstrained endpoint/; \
	      if (kind !~ /multiple clocks/ && !waivable) { print FILENAME ": " kind; bad = 1 } next } \
	    on && /^  / && waivable && $$1 !~ async { print FILENAME ": " kind " " $$1; bad = 1 } \
	    END { if (!seen) { print FILENAME ": check_setup did not run"; bad = 1 } exit bad }' \
	    $(LOGS)/3_5_place_dp.log; then status=1; fi; \
	if grep -HE '\[WARNING STA-[0-9]+\] .*(not found\.|no valid objects)' $(LOGS)/*.log \
	    | grep -v 'STA-1111'; then status=1; fi; \
	if grep -HE '\[ERROR |^Error' $(LOGS)/*.log; then status=1; fi; \
	if ! grep -qE 'Found and reported 0 problems' $(REPORTS)/synth_check.txt; then \
	  echo "$(REPORTS)/synth_check.txt: synthesis check reported problems"; status=1; fi; \
	if ! grep -q 'FLW-0012\] Placement violations' $(LOGS)/3_5_place_dp.log; then \
	  echo "check_placement did not run"; status=1; fi; \
	if [ $$(grep -c 'PSM-0040' $(LOGS)/2_4_floorplan_pdn.log) -ne 2 ]; then \
	  echo "check_power_grid did not pass on VDD and VSS"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "ci-logs: FAIL"; exit 1; fi; \
	echo "ci-logs: PASS"

check-floorplan: $(RESULTS)/3_place.odb
	@mkdir -p $(CHECKS)
	CHECK_SYNTH_ODB=$(RESULTS)/1_synth.odb CHECK_PLACED_ODB=$(RESULTS)/3_place.odb \
	MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed -n 's/^MIN_ROUTING_LAYER: //p') \
	MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/check_floorplan.log
	@grep -q '^check_floorplan: PASS' $(CHECKS)/check_floorplan.log

TRACK_ODB ?= $(RESULTS)/3_place.odb
track-share: $(TRACK_ODB)
	@mkdir -p $(CHECKS)
	TRACK_SHARE_ODB=$(TRACK_ODB) $(OPENROAD) scripts/track_share.tcl 2>&1 \
	  | tee $(CHECKS)/track_share.log
	@grep -q '^track_share: PASS' $(CHECKS)/track_share.log

# Static drop at the typical corner from the M7 pins, with an assumed
# switching activity until the workload gives one
IR_ACTIVITY ?= 0.2
ir-estimate: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_WORK)/ir
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
	  IR_ODB=$(RESULTS)/3_place.odb IR_SDC=$(RESULTS)/3_place.sdc IR_ACTIVITY=$(IR_ACTIVITY) \
	  IR_VOLTAGE=0.70 IR_OUT=$(FLOW_WORK)/ir

# Insertion delay and skew of clk at each corner, macro clock pins included,
# from a tree or routed database
CLOCK_ODB ?= $(RESULTS)/6_final.odb
CLOCK_LOG ?= clock_report
clock-report:
	@mkdir -p $(CHECKS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$(CLOCK_LOG) \
	  CLOCK_ODB=$(abspath $(CLOCK_ODB)) CLOCK_SDC=$(CURDIR)/$(FLOW_SDC) CLOCK_LIMIT_PS=350
	@cp $(LOGS)/$(CLOCK_LOG).log $(CHECKS)/clock_report_$(basename $(notdir $(CLOCK_ODB))).log
	@grep -q '^clock_report: PASS' $(LOGS)/$(CLOCK_LOG).log

# No shape above M7 in the streamed layout, by the kit's own layer map
TOP_LAYER_GDS ?= $(RESULTS)/6_final.gds
check-top-layer:
	@mkdir -p $(CHECKS)
	$${PYTHON_EXE:-python3} scripts/check_top_layer.py $(TOP_LAYER_GDS) $(KIT_DIR)/KLayout/asap7.lyt M7 \
	  | tee $(CHECKS)/check_top_layer.log

EARLY_OUT ?= build/signoff/early
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out $(EARLY_OUT)

# Synthesis through placement, then every check; one failure stops it
ci-flow:
	$(MAKE) --no-print-directory check-stack
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory ci-logs
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory track-share
	$(MAKE) --no-print-directory early

# ------------------------------------------------------------------------------
# Project checks and hand-off views
# ------------------------------------------------------------------------------

FOUR_STATE_OUT ?= $(BUILD)/four_state
FOUR_STATE_RTL ?= $(CURDIR)/rtl
four-state:
	@mkdir -p $(CHECKS)
	FOUR_STATE_OUT=$(FOUR_STATE_OUT) FOUR_STATE_RTL=$(FOUR_STATE_RTL) scripts/four_state_sim.sh 2>&1 \
	  | tee $(CHECKS)/four_state_sim.log

SLVT_ODB ?= $(RESULTS)/6_final.odb
slvt-share: $(SLVT_ODB)
	@mkdir -p $(CHECKS)
	SLVT_SHARE_ODB=$(SLVT_ODB) $(OPENROAD) scripts/slvt_share.tcl 2>&1 | tee $(CHECKS)/slvt_share.log
	@grep -q '^slvt_share: PASS' $(CHECKS)/slvt_share.log

SCAN_ODB ?= $(RESULTS)/6_final.odb
SCAN_OUT ?= $(BUILD)/scan_flush
SCAN_SPARES ?=
SCAN_TAKEN  ?=
scan-flush: $(SCAN_ODB)
	@mkdir -p $(CHECKS)
	SCAN_FLUSH_ODB=$(SCAN_ODB) SCAN_FLUSH_OUT=$(SCAN_OUT) SCAN_FLUSH_SPARES='$(SCAN_SPARES)' SCAN_FLUSH_TAKEN='$(SCAN_TAKEN)' $(OPENROAD) scripts/scan_flush.tcl 2>&1 \
	  | tee $(CHECKS)/scan_flush.log
	@grep -qE '^8 passed, 0 failed' $(CHECKS)/scan_flush.log

# Each mode's SDC and the layout views, then each corner's SPEF and Liberty
# model, each in a session of its own. Every view is then read back by the
# tool that takes it, and any failed check fails the target.
VIEWS        ?= $(BUILD)/views
VIEWS_ODB    ?= $(RESULTS)/6_final.odb
VIEWS_GDS    ?= $(RESULTS)/6_final.gds
VIEW_MODES   := func shift
VIEW_CORNERS := ss:WC tt:TC ff:BC
VIEW_SDC_func  ?= $(SDC_DIR)/func.sdc
VIEW_SDC_shift ?= $(SDC_DIR)/shift.sdc

views: $(VIEWS_ODB) $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $(VIEWS)/agg_slice.gds
	@orfs_value() { $(ORFS) print-$$1 | sed -n "s/^$$1: //p"; }; \
	macro_libs="$$(orfs_value ADDITIONAL_LIBS)"; \
	export VIEWS_ODB=$(VIEWS_ODB) VIEWS_OUT=$(VIEWS) \
	  VIEWS_RCX_RULES="$$(orfs_value RCX_RULES)" VIEWS_PLATFORM_DIR=$(PLATFORM); \
	for view in $(VIEW_MODES) $(VIEW_CORNERS); do \
	  if [ $${view#*:} = $$view ]; then mode=$$view; corner=; libs="$$(orfs_value WC_NLDM_LIB_FILES)"; \
	  else mode=func; corner=$${view%:*}; libs="$$(orfs_value $${view#*:}_NLDM_LIB_FILES)"; fi; \
	  echo "views: $$view"; \
	  if [ $$mode = func ]; then sdc=$(VIEW_SDC_func); else sdc=$(VIEW_SDC_shift); fi; \
	  VIEWS_MODE=$$mode VIEWS_CORNER=$$corner VIEWS_SDC=$(CURDIR)/$$sdc \
	  VIEWS_LIBS="$$libs $$macro_libs" \
	    $(OPENROAD) scripts/write_views.tcl > $(VIEWS)/$${corner:-$$mode}.log 2>&1 \
	    || { grep -E '^write_views|ERROR|^Error' $(VIEWS)/$${corner:-$$mode}.log; exit 1; }; \
	  grep '^write_views' $(VIEWS)/$${corner:-$$mode}.log; \
	done
	@orfs_value() { $(ORFS) print-$$1 | sed -n "s/^$$1: //p"; }; \
	status=0; \
	VIEWS_OUT=$(VIEWS) VIEWS_MODES="$(VIEW_MODES)" VIEWS_CORNERS="$(foreach view,$(VIEW_CORNERS),$(firstword $(subst :, ,$(view))))" \
	VIEWS_TECH_LEF="$$(orfs_value TECH_LEF)" VIEWS_CELL_LEFS="$$(orfs_value SC_LEF) $$(orfs_value ADDITIONAL_LEFS)" \
	VIEWS_LIBS="$$(orfs_value WC_NLDM_LIB_FILES) $$(orfs_value ADDITIONAL_LIBS)" \
	  $(OPENROAD) scripts/check_views.tcl > $(VIEWS)/check_views.log 2>&1 || status=1; \
	grep '^check_views' $(VIEWS)/check_views.log; \
	grep -q '^check_views: [0-9]* checks in OpenROAD, 0 failed$$' $(VIEWS)/check_views.log || status=1; \
	$${PYTHON_EXE:-python3} scripts/check_top_layer.py $(VIEWS)/agg_slice.gds $(KIT_DIR)/KLayout/asap7.lyt M7 \
	  > $(VIEWS)/check_gds.log 2>&1; \
	if grep -q '^check_top_layer: PASS agg_slice:' $(VIEWS)/check_gds.log; then \
	  sed -n 's/^check_top_layer: PASS /check_views: gds PASS top cell /p' $(VIEWS)/check_gds.log; \
	else sed -n -e 's/^check_top_layer: PASS \([^:]*\):.*/check_views: gds: top cell \1, not agg_slice/p' \
	  -e 's/^check_top_layer: \([0-9].*\)/check_views: gds: \1/p' -e 's/^check_top_layer: FAIL /check_views: gds: /p' \
	  $(VIEWS)/check_gds.log; \
	  echo "check_views: gds FAIL, see $(VIEWS)/check_gds.log"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "check_views: FAIL"; exit 1; fi; \
	echo "check_views: PASS"

# Layout picture of the newest database for runs/
PICTURE_ODB ?= $(RESULTS)/3_place.odb
PICTURE     ?= $(BUILD)/picture/layout.png
picture: $(PICTURE_ODB)
	@mkdir -p $(dir $(PICTURE))
	LAYOUT_ODB=$(PICTURE_ODB) LAYOUT_DUMP=$(basename $(PICTURE)).txt $(OPENROAD) scripts/layout_dump.tcl
	$${PYTHON_EXE:-python3} scripts/layout_picture.py $(basename $(PICTURE)).txt $(PICTURE) 640 cells

# Protocol models, outside CI
model:
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# From a clean checkout to GDS, then every check of the sign-off command and
# the project's own scripts; every step runs and any failure fails
# SIGNOFF_FLAGS passes --record, for a run whose figures become the record
SIGNOFF_FLAGS ?=

signoff: gds
	@failed=0; \
	signoff run signoff/agg_slice.toml --out build/signoff/agg_slice $(SIGNOFF_FLAGS) || failed=1; \
	for target in clock-report four-state slvt-share scan-flush track-share check-top-layer views; do \
	  $(MAKE) --no-print-directory $$target TRACK_ODB=$(RESULTS)/6_final.odb || { echo "signoff: $$target failed"; failed=1; }; \
	done; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Release 1.1: the MALFORMED counter, by a functional ECO on release 1.0
# ------------------------------------------------------------------------------

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# The RTL and bench of 1.1 are the committed ones with the patches applied.
# The copy is rewritten only where its content changes.
eco-src:
	@rm -rf $(ECO)/src.new
	@mkdir -p $(ECO)/src.new $(ECO_SRC)
	@cp -r rtl tb $(ECO)/src.new/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO)/src.new < $$patch || exit 1; done
	@rsync -rc --delete $(ECO)/src.new/ $(ECO_SRC)/
	@rm -rf $(ECO)/src.new

ECO_FLOW    := $(ECO)/flow
ECO_RESULTS := $(ECO_FLOW)/results/asap7/agg_slice/base
ECO_LOGS    := $(ECO_FLOW)/logs/asap7/agg_slice/base
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/agg_slice/base
ECO_STAMPS  := $(ECO_FLOW)/stamps
ECO_RTL     := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# Margins of the repair on the changed nets, in ps. New nets are timed from
# their placement estimate, so setup keeps a margin for routing.
ECO_SETTINGS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=20

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_FLOW) DONT_USE_CELLS='$(DONT_USE)' \
           VERILOG_FILES='$(ECO_RTL)' $(ECO_SETTINGS)

$(ECO_STAMPS)/synthesis.scripts: eco-src
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL) $(FLOW_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAMPS)/eco.scripts: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/functional_eco.tcl eco/netlist_patch.tcl flow/stage_timing.tcl flow/scan_stitch.tcl; \
	   echo '$(ECO_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the 1.1 RTL with the settings of release 1.0
eco-synth: $(ECO_RESULTS)/1_synth.odb

$(ECO_RESULTS)/1_synth.odb: $(STACK_STAMP) $(STAMPS)/synthesis.settings $(ECO_STAMPS)/synthesis.scripts
	$(ECO_ORFS) clean_synth
	$(ECO_ORFS) synth
	@grep -E '^ +[0-9]+ +[0-9.E+-]+ +cells$$' $(REPORTS)/synth_stat.txt $(ECO_REPORTS)/synth_stat.txt

# The ECO starts from release 1.0's final database and its extraction, as
# make gds builds them
eco: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.gds $(ECO_RESULTS)/1_synth.odb $(ECO_STAMPS)/eco.scripts
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	cp $(RESULTS)/6_final.spef $(ECO_RESULTS)/eco_start.spef
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	@grep -q '^eco: written' $(ECO_LOGS)/6_0_eco.log

eco-final: $(ECO_RESULTS)/6_final.odb

# The flow's final SDC is a copy of the routing stage's, which the ECO does
# not have; the ECO's own SDC stands in for it
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/finishing.settings $(STAMPS)/finishing.scripts
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

eco-gds: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ECO_ORFS) do-gds
	$(MAKE) --no-print-directory check-top-layer TOP_LAYER_GDS=$@ CHECKS=$(ECO_FLOW)/checks

# Nets whose wires differ from release 1.0's, by the final DEFs
eco-nets: $(ECO_RESULTS)/6_final.odb
	tclsh eco/rerouted_nets.tcl $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
	  $(ECO_REPORTS)/eco_nets.rpt $(ECO_REPORTS)/eco_rerouted.rpt

# The views of 1.1, read back like those of 1.0, and their ports against
# release 1.0's abstract
ECO_VIEWS := $(ECO)/views
views-1.1: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=$(ECO_VIEWS) VIEWS_ODB=$(ECO_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(ECO_RESULTS)/6_final.gds
	@test -s $(VIEWS)/agg_slice.lef || { echo "views-1.1: no release 1.0 abstract in $(VIEWS)"; exit 1; }
	@pins() { awk '/^ *PIN /{ on = 1 } on { print } /^ *END /{ if (on && $$2 == name) on = 0 } /^ *PIN /{ name = $$2 }' $$1; }; \
	if pins $(VIEWS)/agg_slice.lef | cmp -s - <(pins $(ECO_VIEWS)/agg_slice.lef); then \
	  echo "views-1.1: $$(pins $(ECO_VIEWS)/agg_slice.lef | grep -c '^ *PIN ') pins equal to release 1.0's"; \
	else echo "views-1.1: pins differ from release 1.0's"; exit 1; fi

# Every check of the sign-off command on the ECO database, then the
# project's own checks on it. The checks are pointed at the ECO's files one
# by one: with the ECO's flow folder as their own, the stage rules of release
# 1.0 would name the ECO's files and build them again.
ECO_CHECK_FILES := CHECKS=$(ECO_FLOW)/checks CLOCK_ODB=$(ECO_RESULTS)/6_final.odb CLOCK_LOG=clock_report_1_1 \
                   SLVT_ODB=$(ECO_RESULTS)/6_final.odb SCAN_ODB=$(ECO_RESULTS)/6_final.odb \
                   TRACK_ODB=$(ECO_RESULTS)/6_final.odb TOP_LAYER_GDS=$(ECO_RESULTS)/6_final.gds \
                   FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_OUT=$(ECO)/four_state SCAN_OUT=$(ECO)/scan_flush

signoff-1.1: eco-gds eco-nets
	@failed=0; \
	signoff run signoff/agg_slice_1_1.toml --out build/signoff/agg_slice-1.1 $(SIGNOFF_FLAGS) || failed=1; \
	for target in clock-report four-state slvt-share scan-flush track-share check-top-layer; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECK_FILES) \
	    || { echo "signoff-1.1: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory views-1.1 || { echo "signoff-1.1: views-1.1 failed"; failed=1; }; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Release 1.2: spare cells, by an ECO on release 1.1
# ------------------------------------------------------------------------------

SPARE         := $(BUILD)/spare
SPARE_FLOW    := $(SPARE)/flow
SPARE_RESULTS := $(SPARE_FLOW)/results/asap7/agg_slice/base
SPARE_LOGS    := $(SPARE_FLOW)/logs/asap7/agg_slice/base
SPARE_REPORTS := $(SPARE_FLOW)/reports/asap7/agg_slice/base
SPARE_STAMPS  := $(SPARE_FLOW)/stamps

SPARE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(SPARE_FLOW) DONT_USE_CELLS='$(DONT_USE)' \
             VERILOG_FILES='$(ECO_RTL)'

$(SPARE_STAMPS)/%.scripts: FORCE
	@mkdir -p $(@D)
	@sha256sum eco/$*.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The spares are placed into release 1.1's final database as make
# signoff-1.1 builds it
spare-place: $(SPARE_RESULTS)/6_0_spare_placed.odb

$(SPARE_RESULTS)/6_0_spare_placed.odb: $(ECO_RESULTS)/6_final.gds $(SPARE_STAMPS)/spare_cells.scripts
	@mkdir -p $(SPARE_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(SPARE_RESULTS)/spare_start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/spare_start.sdc
	$(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/spare_cells.tcl RUN_LOG_NAME_STEM=6_0_spare_cells
	@grep -q '^spare_cells: written' $(SPARE_LOGS)/6_0_spare_cells.log

# Tie nets routed with every start wire held, then spliced in
spare: $(SPARE_RESULTS)/6_1_fill.odb

# Each round that leaves markers in the placed database blocks them for the
# next; four rounds at most
$(SPARE_RESULTS)/6_1_fill.odb: $(SPARE_RESULTS)/6_0_spare_placed.odb $(SPARE_STAMPS)/spare_route.scripts \
                               $(SPARE_STAMPS)/spare_check.scripts
	rm -f $(SPARE_REPORTS)/spare_blockages.rpt
	@for round in 1 2 3 4; do \
	  $(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/spare_route.tcl RUN_LOG_NAME_STEM=6_0_spare_route_$$round || exit 1; \
	  if grep -q '^spare_route: written' $(SPARE_LOGS)/6_0_spare_route_$$round.log; then exit 0; fi; \
	done; echo "spare: tie nets still break rules after four rounds"; exit 1
	cp $(SPARE_RESULTS)/spare_start.sdc $(SPARE_RESULTS)/6_1_fill.sdc

spare-final: $(SPARE_RESULTS)/6_final.odb

$(SPARE_RESULTS)/6_final.odb: $(SPARE_RESULTS)/6_1_fill.odb $(STAMPS)/finishing.settings $(STAMPS)/finishing.scripts
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_ORFS) do-6_report

spare-gds: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.odb
	$(SPARE_ORFS) do-gds
	$(MAKE) --no-print-directory check-top-layer TOP_LAYER_GDS=$@ CHECKS=$(SPARE_FLOW)/checks

# Nets whose wires differ from release 1.1's, by the final DEFs
spare-nets: $(SPARE_RESULTS)/6_final.odb
	tclsh eco/rerouted_nets.tcl $(ECO_RESULTS)/6_final.def $(SPARE_RESULTS)/6_final.def \
	  $(SPARE_REPORTS)/spare_nets.rpt $(SPARE_REPORTS)/spare_rerouted.rpt

# Every register within 40 um of a complete cluster. SPARE_LEAVE_OUT names a
# cluster to leave out.
SPARE_ODB    ?= $(SPARE_RESULTS)/6_final.odb
SPARE_TAKEN  ?=
SPARE_CHECKS ?= $(SPARE_FLOW)/checks
spare-distance: $(SPARE_ODB)
	@mkdir -p $(SPARE_CHECKS)
	SPARE_ODB=$(SPARE_ODB) SPARE_TAKEN='$(SPARE_TAKEN)' $(OPENROAD) scripts/spare_distance.tcl 2>&1 \
	  | tee $(SPARE_CHECKS)/spare_distance.log
	@grep -q '^spare_distance: PASS' $(SPARE_CHECKS)/spare_distance.log

# The views of 1.2, read back like those of 1.0, their ports against release
# 1.0's abstract, and the spares in the netlist
SPARE_VIEWS := $(SPARE)/views
views-1.2: $(SPARE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=$(SPARE_VIEWS) VIEWS_ODB=$(SPARE_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(SPARE_RESULTS)/6_final.gds
	@test -s $(VIEWS)/agg_slice.lef || { echo "views-1.2: no release 1.0 abstract in $(VIEWS)"; exit 1; }
	@pins() { awk '/^ *PIN /{ on = 1 } on { print } /^ *END /{ if (on && $$2 == name) on = 0 } /^ *PIN /{ name = $$2 }' $$1; }; \
	if pins $(VIEWS)/agg_slice.lef | cmp -s - <(pins $(SPARE_VIEWS)/agg_slice.lef); then \
	  echo "views-1.2: $$(pins $(SPARE_VIEWS)/agg_slice.lef | grep -c '^ *PIN ') pins equal to release 1.0's"; \
	else echo "views-1.2: pins differ from release 1.0's"; exit 1; fi
	@spares=$$(grep -cE '^ *[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ spare_[0-9]+_' $(SPARE_VIEWS)/agg_slice.v); \
	expected=$$(grep -c '^spare_[0-9]' $(SPARE_REPORTS)/spare_map.rpt); \
	if [ "$$spares" -eq "$$expected" ] && [ "$$spares" -gt 0 ]; then echo "views-1.2: $$spares spare cells in the netlist"; \
	else echo "views-1.2: $$spares spare cells in the netlist, $$expected in the spare map"; exit 1; fi

# What the spares cost: logic cells, their area and leakage at TT and SS, of
# release 1.1 and of release 1.2, with the spares' own share
spare-cost: $(SPARE_RESULTS)/6_final.odb
	@mkdir -p $(SPARE_FLOW)/checks
	@orfs_value() { $(ORFS) print-$$1 | sed -n "s/^$$1: //p"; }; \
	macro_libs="$$(orfs_value ADDITIONAL_LIBS)"; \
	for corner in TC:tt WC:ss; do \
	  for odb in $(ECO_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_final.odb; do \
	    LEAKAGE_ODB=$$odb LEAKAGE_CORNER=$${corner#*:} LEAKAGE_CELLS='spare_[0-9]*' \
	    LEAKAGE_LIBS="$$(orfs_value $${corner%:*}_NLDM_LIB_FILES) $$macro_libs" \
	      $(OPENROAD) scripts/leakage.tcl 2>&1 | grep '^leakage' || exit 1; \
	  done; \
	done | tee $(SPARE_FLOW)/checks/spare_cost.log
	@! grep -q FAIL $(SPARE_FLOW)/checks/spare_cost.log

# Every check of the sign-off command on the spare database, then the
# project's own checks on it, the cluster distance among them
SPARE_CHECK_FILES := CHECKS=$(SPARE_FLOW)/checks CLOCK_ODB=$(SPARE_RESULTS)/6_final.odb CLOCK_LOG=clock_report_1_2 \
                     SLVT_ODB=$(SPARE_RESULTS)/6_final.odb SCAN_ODB=$(SPARE_RESULTS)/6_final.odb \
                     TRACK_ODB=$(SPARE_RESULTS)/6_final.odb TOP_LAYER_GDS=$(SPARE_RESULTS)/6_final.gds \
                     FOUR_STATE_RTL=$(ECO_SRC)/rtl FOUR_STATE_OUT=$(SPARE)/four_state SCAN_OUT=$(SPARE)/scan_flush \
                     SCAN_SPARES='spare_*'

signoff-1.2: spare-gds spare-nets
	@failed=0; \
	signoff run signoff/agg_slice_1_2.toml --out build/signoff/agg_slice-1.2 $(SIGNOFF_FLAGS) || failed=1; \
	for target in clock-report four-state slvt-share scan-flush track-share check-top-layer spare-distance; do \
	  $(MAKE) --no-print-directory $$target $(SPARE_CHECK_FILES) \
	    || { echo "signoff-1.2: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory views-1.2 || { echo "signoff-1.2: views-1.2 failed"; failed=1; }; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Release 1.3: STATUS bit SATURATED by a metal-only fix on release 1.2
# ------------------------------------------------------------------------------

METAL         := $(BUILD)/metal
METAL_SRC     := $(METAL)/src
METAL_PATCHES := $(sort $(wildcard eco/saturated/*.patch))

# The RTL and bench of 1.3 are those of 1.1 with the patches of
# eco/saturated applied. The copy is rewritten only where its content changes.
metal-src: eco-src
	@rm -rf $(METAL)/src.new
	@mkdir -p $(METAL)/src.new $(METAL_SRC)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL)/src.new/
	@for patch in $(METAL_PATCHES); do patch -s -p1 -d $(METAL)/src.new < $$patch || exit 1; done
	@rsync -rc --delete $(METAL)/src.new/ $(METAL_SRC)/
	@rm -rf $(METAL)/src.new

METAL_FLOW    := $(METAL)/flow
METAL_RESULTS := $(METAL_FLOW)/results/asap7/agg_slice/base
METAL_LOGS    := $(METAL_FLOW)/logs/asap7/agg_slice/base
METAL_REPORTS := $(METAL_FLOW)/reports/asap7/agg_slice/base
METAL_STAMPS  := $(METAL_FLOW)/stamps
METAL_RTL     := $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))

# The operations of the fix, and the layers that its wires may use: M2 to
# M5, so that V5, M6, V6 and M7 stay as release 1.2 has them. M1 changes only
# by the landing pads of vias on cell pins.
METAL_SETTINGS := METAL_FIX=$(CURDIR)/eco/saturated_fix.txt METAL_BOTTOM_LAYER=M2 METAL_TOP_LAYER=M5

METAL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(METAL_FLOW) DONT_USE_CELLS='$(DONT_USE)' \
             VERILOG_FILES='$(METAL_RTL)' $(METAL_SETTINGS)

$(METAL_STAMPS)/synthesis.scripts: metal-src
	@mkdir -p $(@D)
	@sha256sum $(METAL_RTL) $(FLOW_SDC) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_STAMPS)/edit.scripts: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/metal_edit.tcl eco/saturated_fix.txt; echo '$(METAL_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_STAMPS)/route.scripts: FORCE
	@mkdir -p $(@D)
	@{ sha256sum eco/metal_route.tcl eco/held_routing.tcl eco/held_check.tcl; echo '$(METAL_SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis of the 1.3 RTL with the settings of release 1.0. Only sign-off's
# equivalence check reads it: the layout is release 1.2's, changed in metal.
metal-synth: $(METAL_RESULTS)/1_synth.odb

$(METAL_RESULTS)/1_synth.odb: $(STACK_STAMP) $(STAMPS)/synthesis.settings $(METAL_STAMPS)/synthesis.scripts
	$(METAL_ORFS) clean_synth
	$(METAL_ORFS) synth

# The operations of eco/saturated_fix.txt on release 1.2's final database as
# make signoff-1.2 builds it
metal-edit: $(METAL_RESULTS)/6_0_metal_edit.odb

$(METAL_RESULTS)/6_0_metal_edit.odb: $(SPARE_RESULTS)/6_final.gds $(METAL_STAMPS)/edit.scripts
	@mkdir -p $(METAL_RESULTS)
	cp $(SPARE_RESULTS)/6_final.odb $(METAL_RESULTS)/metal_start.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(METAL_RESULTS)/metal_start.sdc
	$(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_edit.tcl RUN_LOG_NAME_STEM=6_0_metal_edit
	@grep -q '^metal_edit: written' $(METAL_LOGS)/6_0_metal_edit.log

# Changed nets routed with every other wire held, then spliced in. Each round
# that leaves markers in the edited database blocks them for the next; four
# rounds at most.
metal: $(METAL_RESULTS)/6_1_fill.odb

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/6_0_metal_edit.odb $(METAL_STAMPS)/route.scripts
	rm -f $(METAL_REPORTS)/metal_blockages.rpt
	@for round in 1 2 3 4; do \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_route.tcl RUN_LOG_NAME_STEM=6_0_metal_route_$$round || exit 1; \
	  if grep -q '^metal_route: written' $(METAL_LOGS)/6_0_metal_route_$$round.log; then exit 0; fi; \
	done; echo "metal: changed nets still break rules after four rounds"; exit 1
	cp $(METAL_RESULTS)/metal_start.sdc $(METAL_RESULTS)/6_1_fill.sdc

metal-final: $(METAL_RESULTS)/6_final.odb

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb $(STAMPS)/finishing.settings $(STAMPS)/finishing.scripts
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(METAL_ORFS) do-6_report

metal-gds: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb
	$(METAL_ORFS) do-gds
	$(MAKE) --no-print-directory check-top-layer TOP_LAYER_GDS=$@ CHECKS=$(METAL_FLOW)/checks

# Nets whose wires differ from release 1.2's, by the final DEFs, against the
# plan's list
metal-nets: $(METAL_RESULTS)/6_final.odb
	tclsh eco/rerouted_nets.tcl $(SPARE_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def \
	  $(METAL_REPORTS)/metal_nets.rpt $(METAL_REPORTS)/metal_rerouted.rpt

# Spare map of 1.3: each spare taken or free, and the count by region
metal-map: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(METAL_FLOW)/checks
	tclsh eco/metal_map.tcl $(SPARE_REPORTS)/spare_map.rpt $(METAL_RESULTS)/6_final.def $(METAL_REPORTS)/spare_map.rpt \
	  | tee $(METAL_FLOW)/checks/metal_map.log
	@grep -q '^metal_map: [0-9]* spares taken' $(METAL_FLOW)/checks/metal_map.log

# Slack of each new path: setup at SS and hold at FF in the functional mode,
# hold of the new scan links at FF in shift mode. METAL_TIMING_ODB picks the
# database; before routing every net is estimated from placement.
METAL_TIMING_ODB ?= $(METAL_RESULTS)/6_final.odb
metal-timing: $(METAL_TIMING_ODB)
	@mkdir -p $(METAL_FLOW)/checks
	@for mode in func shift; do \
	  $(METAL_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_timing.tcl RUN_LOG_NAME_STEM=metal_timing_$$mode \
	    METAL_TIMING_ODB=$(abspath $(METAL_TIMING_ODB)) METAL_TIMING_MODE=$$mode \
	    METAL_TIMING_SDC=$(CURDIR)/constraints/$$mode.sdc > /dev/null || exit 1; \
	  grep '^metal_timing:' $(METAL_LOGS)/metal_timing_$$mode.log; \
	done | tee $(METAL_FLOW)/checks/metal_timing_$(basename $(notdir $(METAL_TIMING_ODB))).log

# What the fix costs: wire and vias of the changed nets before and after,
# and the masks that hold their shapes
metal-cost: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(METAL_FLOW)/checks
	tclsh eco/metal_cost.tcl $(SPARE_RESULTS)/6_final.def $(METAL_RESULTS)/6_final.def $(METAL_REPORTS)/metal_nets.rpt \
	  | tee $(METAL_FLOW)/checks/metal_cost.log
	@! grep -q FAIL $(METAL_FLOW)/checks/metal_cost.log

# The views of 1.3, read back like those of 1.0, and their ports against
# release 1.0's abstract
METAL_VIEWS := $(METAL)/views
views-1.3: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEWS=$(METAL_VIEWS) VIEWS_ODB=$(METAL_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(METAL_RESULTS)/6_final.gds
	@test -s $(VIEWS)/agg_slice.lef || { echo "views-1.3: no release 1.0 abstract in $(VIEWS)"; exit 1; }
	@pins() { awk '/^ *PIN /{ on = 1 } on { print } /^ *END /{ if (on && $$2 == name) on = 0 } /^ *PIN /{ name = $$2 }' $$1; }; \
	if pins $(VIEWS)/agg_slice.lef | cmp -s - <(pins $(METAL_VIEWS)/agg_slice.lef); then \
	  echo "views-1.3: $$(pins $(METAL_VIEWS)/agg_slice.lef | grep -c '^ *PIN ') pins equal to release 1.0's"; \
	else echo "views-1.3: pins differ from release 1.0's"; exit 1; fi

# Every check of the sign-off command on the fixed database, then the
# project's own checks on it. The taken spares stay in the scan flush.
METAL_TAKEN := $(shell awk '$$1 == "connect" || $$1 == "disconnect" { if ($$2 ~ /^spare_/) print $$2 }' \
                 eco/saturated_fix.txt | sort -u)
METAL_CHECK_FILES := CHECKS=$(METAL_FLOW)/checks CLOCK_ODB=$(METAL_RESULTS)/6_final.odb CLOCK_LOG=clock_report_1_3 \
                     SLVT_ODB=$(METAL_RESULTS)/6_final.odb SCAN_ODB=$(METAL_RESULTS)/6_final.odb \
                     TRACK_ODB=$(METAL_RESULTS)/6_final.odb TOP_LAYER_GDS=$(METAL_RESULTS)/6_final.gds \
                     FOUR_STATE_RTL=$(METAL_SRC)/rtl FOUR_STATE_OUT=$(METAL)/four_state SCAN_OUT=$(METAL)/scan_flush \
                     SCAN_SPARES='spare_*' SCAN_TAKEN='$(METAL_TAKEN)' SPARE_ODB=$(METAL_RESULTS)/6_final.odb \
                     SPARE_TAKEN='$(METAL_TAKEN)' SPARE_CHECKS=$(METAL_FLOW)/checks

signoff-1.3: metal-gds metal-nets metal-synth
	@failed=0; \
	signoff run signoff/agg_slice_1_3.toml --out build/signoff/agg_slice-1.3 $(SIGNOFF_FLAGS) || failed=1; \
	for target in clock-report four-state slvt-share scan-flush track-share check-top-layer spare-distance \
	              metal-map metal-timing metal-cost; do \
	  $(MAKE) --no-print-directory $$target $(METAL_CHECK_FILES) \
	    || { echo "signoff-1.3: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory views-1.3 || { echo "signoff-1.3: views-1.3 failed"; failed=1; }; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Release 2.0: the 870 ps grade, from its own RTL in its own build folder
# ------------------------------------------------------------------------------

FAST          := $(BUILD)/fast
FAST_FLOW     := $(FAST)/flow
FAST_RESULTS  := $(FAST_FLOW)/results/asap7/agg_slice/base
FAST_PERIOD   := 870

# The grade's stages are those of release 1.0, pointed at the grade's RTL,
# constraints, settings and folder. The detailed-routing gate is 5% of the
# period.
FAST_VARS := FLOW_WORK=$(FAST_FLOW) FLOW_CONFIGS='flow/config.mk flow/fast/config.mk' \
             RTL_FILES='$(sort $(wildcard rtl_fast/*.sv))' FLOW_SDC=constraints/fast/func.sdc \
             SDC_DIR=constraints/fast SIGNOFF_CONFIG=signoff/agg_slice_fast.toml \
             EARLY_OUT=build/signoff/early_fast GRT_WNS_FLOOR=-43.5 \
             GRADE_SCRIPTS_floorplan=flow/fast/floorplan.tcl \
             ECO_SCRIPT=flow/fast/eco.tcl GRADE_SCRIPTS_eco=flow/fast/eco.tcl \
             GRADE_SCRIPTS_clock_tree='$(wildcard flow/fast/*cts*.tcl flow/fast/spare*.tcl) flow/fast/timing.sdc' \
             VIEWS=$(FAST)/views PICTURE=$(FAST)/picture/layout.png \
             FOUR_STATE_RTL=$(CURDIR)/rtl_fast FOUR_STATE_OUT=$(FAST)/four_state SCAN_OUT=$(FAST)/scan_flush \
             SPARE_ODB=$(FAST_RESULTS)/6_final.odb SPARE_CHECKS=$(FAST_FLOW)/checks \
             SCAN_SPARES='spare_*'

FAST_STAGES := synth floorplan place cts grt route final gds ci-logs check-floorplan track-share \
               ir-estimate clock-report early slvt-share scan-flush four-state picture check-top-layer \
               spare-distance
.PHONY: fast-constraints check-fast-constraints signoff-fast views-fast $(addprefix fast-,$(FAST_STAGES))

# The grade's SDC is the 1.06 GHz SDC with the period replaced
fast-constraints:
	tclsh scripts/derive_constraints.tcl $(FAST_PERIOD) constraints constraints/fast

check-fast-constraints:
	tclsh scripts/derive_constraints.tcl $(FAST_PERIOD) constraints constraints/fast -check

$(addprefix fast-,$(FAST_STAGES)): check-fast-constraints
	$(MAKE) --no-print-directory $(patsubst fast-%,%,$@) $(FAST_VARS)

# Setup slack by path class at the grade's period, on any database
CLASSES_ODB ?= $(FAST_RESULTS)/3_place.odb
CLASSES_LOG ?= classes_$(basename $(notdir $(CLASSES_ODB)))
path-classes: check-fast-constraints
	@mkdir -p $(FAST_FLOW)/checks
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	  DESIGN_CONFIG=$(CURDIR)/flow/fast/config.mk WORK_HOME=$(FAST_FLOW) DONT_USE_CELLS='$(DONT_USE)' \
	  run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl RUN_LOG_NAME_STEM=$(CLASSES_LOG) \
	  CLASSES_ODB=$(abspath $(CLASSES_ODB)) CLASSES_SDC=$(CURDIR)/constraints/fast/func.sdc > /dev/null
	@sed -n '/^path_classes: /,$$p' $(FAST_FLOW)/logs/asap7/agg_slice/base/$(CLASSES_LOG).log \
	  | tee $(FAST_FLOW)/checks/$(CLASSES_LOG).log

# The views of the grade, read back like those of 1.0, and their ports against
# release 1.0's abstract
views-fast: check-fast-constraints
	$(MAKE) --no-print-directory fast-gds
	$(MAKE) --no-print-directory views $(FAST_VARS) VIEWS_ODB=$(FAST_RESULTS)/6_final.odb \
	  VIEWS_GDS=$(FAST_RESULTS)/6_final.gds
	@test -s $(VIEWS)/agg_slice.lef || { echo "views-fast: no release 1.0 abstract in $(VIEWS)"; exit 1; }
	@pins() { awk '/^ *PIN /{ on = 1 } on { print } /^ *END /{ if (on && $$2 == name) on = 0 } /^ *PIN /{ name = $$2 }' $$1; }; \
	if pins $(VIEWS)/agg_slice.lef | cmp -s - <(pins $(FAST)/views/agg_slice.lef); then \
	  echo "views-fast: $$(pins $(FAST)/views/agg_slice.lef | grep -c '^ *PIN ') pins equal to release 1.0's"; \
	else echo "views-fast: pins differ from release 1.0's"; exit 1; fi

# From a clean checkout to the grade's GDS, then every check of the sign-off
# command and the project's own scripts on the grade's final database
signoff-fast: check-fast-constraints metal-src
	$(MAKE) --no-print-directory fast-gds
	@failed=0; \
	signoff run signoff/agg_slice_fast.toml --out build/signoff/agg_slice_fast $(SIGNOFF_FLAGS) || failed=1; \
	for target in check-floorplan clock-report four-state slvt-share scan-flush track-share check-top-layer spare-distance; do \
	  $(MAKE) --no-print-directory fast-$$target TRACK_ODB=$(FAST_RESULTS)/6_final.odb \
	    || { echo "signoff-fast: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory views-fast || { echo "signoff-fast: views-fast failed"; failed=1; }; \
	test $$failed -eq 0

# ------------------------------------------------------------------------------
# Releases 1.4 and 2.1: the handshake mend, new layouts of both grades
# ------------------------------------------------------------------------------

HANDSHAKE_PATCHES := $(sort $(wildcard eco/handshake/*.patch))

# The RTL and bench of 1.4 are those of 1.3 with the patches of eco/handshake
# applied. The copy is rewritten only where its content changes.
R14     := $(BUILD)/r14
R14_SRC := $(R14)/src

r14-src: metal-src
	@rm -rf $(R14)/src.new
	@mkdir -p $(R14)/src.new $(R14_SRC)
	@cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(R14)/src.new/
	@for patch in $(HANDSHAKE_PATCHES); do patch -s -p1 -d $(R14)/src.new < $$patch || exit 1; done
	@rsync -rc --delete $(R14)/src.new/ $(R14_SRC)/
	@rm -rf $(R14)/src.new

# The RTL of 2.1 is the grade's with the same patches, and its bench is that
# of 1.4
R21     := $(BUILD)/r21
R21_SRC := $(R21)/src

r21-src: metal-src
	@rm -rf $(R21)/src.new
	@mkdir -p $(R21)/src.new/rtl $(R21_SRC)
	@cp rtl_fast/*.sv $(R21)/src.new/rtl/
	@cp -r $(METAL_SRC)/tb $(R21)/src.new/
	@for patch in $(HANDSHAKE_PATCHES); do patch -s -p1 -d $(R21)/src.new < $$patch || exit 1; done
	@rsync -rc --delete $(R21)/src.new/ $(R21_SRC)/
	@rm -rf $(R21)/src.new

# Both releases run the stages of the grade's flow, each with its own RTL,
# settings, sign-off configuration and folder. Only the shift SDC differs
# from the released ones.
R14_FLOW    := $(R14)/flow
R14_RESULTS := $(R14_FLOW)/results/asap7/agg_slice/base
R14_VARS := FLOW_WORK=$(R14_FLOW) FLOW_CONFIGS='flow/config.mk flow/fast/config.mk flow/release_1_4/config.mk' \
            RTL_FILES='$(patsubst rtl/%,$(R14_SRC)/rtl/%,$(RTL_FILES))' FLOW_SDC=constraints/func.sdc \
            VIEW_SDC_func=constraints/func.sdc VIEW_SDC_shift=constraints/1_4/shift.sdc \
            SIGNOFF_CONFIG=signoff/agg_slice_1_4.toml EARLY_OUT=build/signoff/early_1_4 GRT_WNS_FLOOR=-47 \
            GRADE_SCRIPTS_floorplan=flow/fast/floorplan.tcl \
            ECO_SCRIPT=flow/fast/eco.tcl GRADE_SCRIPTS_eco=flow/fast/eco.tcl \
            GRADE_SCRIPTS_clock_tree='$(wildcard flow/fast/*cts*.tcl flow/fast/spare*.tcl)' \
            VIEWS=$(R14)/views PICTURE=$(R14)/picture/layout.png \
            FOUR_STATE_RTL=$(R14_SRC)/rtl FOUR_STATE_OUT=$(R14)/four_state SCAN_OUT=$(R14)/scan_flush \
            SPARE_ODB=$(R14_RESULTS)/6_final.odb SPARE_CHECKS=$(R14_FLOW)/checks \
            SCAN_SPARES='spare_*'

R21_FLOW    := $(R21)/flow
R21_RESULTS := $(R21_FLOW)/results/asap7/agg_slice/base
R21_VARS := FLOW_WORK=$(R21_FLOW) FLOW_CONFIGS='flow/config.mk flow/fast/config.mk flow/release_2_1/config.mk' \
            RTL_FILES='$(patsubst rtl_fast/%,$(R21_SRC)/rtl/%,$(sort $(wildcard rtl_fast/*.sv)))' \
            FLOW_SDC=constraints/fast/func.sdc \
            VIEW_SDC_func=constraints/fast/func.sdc VIEW_SDC_shift=constraints/2_1/shift.sdc \
            SIGNOFF_CONFIG=signoff/agg_slice_2_1.toml EARLY_OUT=build/signoff/early_2_1 GRT_WNS_FLOOR=-43.5 \
            GRADE_SCRIPTS_floorplan=flow/fast/floorplan.tcl \
            ECO_SCRIPT=flow/release_2_1/eco.tcl GRADE_SCRIPTS_eco='flow/fast/eco.tcl flow/release_2_1/eco.tcl' \
            GRADE_SCRIPTS_clock_tree='$(wildcard flow/fast/*cts*.tcl flow/fast/spare*.tcl) flow/release_2_1/timing.sdc' \
            VIEWS=$(R21)/views PICTURE=$(R21)/picture/layout.png \
            FOUR_STATE_RTL=$(R21_SRC)/rtl FOUR_STATE_OUT=$(R21)/four_state SCAN_OUT=$(R21)/scan_flush \
            SPARE_ODB=$(R21_RESULTS)/6_final.odb SPARE_CHECKS=$(R21_FLOW)/checks \
            SCAN_SPARES='spare_*'

.PHONY: r14-src r21-src signoff-1.4 signoff-2.1 views-1.4 views-2.1 \
        $(addprefix r14-,$(FAST_STAGES)) $(addprefix r21-,$(FAST_STAGES))

$(addprefix r14-,$(FAST_STAGES)): r14-src
	$(MAKE) --no-print-directory $(patsubst r14-%,%,$@) $(R14_VARS)

$(addprefix r21-,$(FAST_STAGES)): r21-src check-fast-constraints
	$(MAKE) --no-print-directory $(patsubst r21-%,%,$@) $(R21_VARS)

# The views of each release, read back like those of 1.0, and their ports
# against release 1.0's abstract
define release_views
	$(MAKE) --no-print-directory $(1)-gds
	$(MAKE) --no-print-directory views $(2) VIEWS_ODB=$(3)/6_final.odb VIEWS_GDS=$(3)/6_final.gds
	@test -s $(VIEWS)/agg_slice.lef || { echo "$@: no release 1.0 abstract in $(VIEWS)"; exit 1; }
	@pins() { awk '/^ *PIN /{ on = 1 } on { print } /^ *END /{ if (on && $$2 == name) on = 0 } /^ *PIN /{ name = $$2 }' $$1; }; \
	if pins $(VIEWS)/agg_slice.lef | cmp -s - <(pins $(4)/agg_slice.lef); then \
	  echo "$@: $$(pins $(4)/agg_slice.lef | grep -c '^ *PIN ') pins equal to release 1.0's"; \
	else echo "$@: pins differ from release 1.0's"; exit 1; fi
endef

views-1.4: r14-src
	$(call release_views,r14,$(R14_VARS),$(R14_RESULTS),$(R14)/views)

views-2.1: r21-src
	$(call release_views,r21,$(R21_VARS),$(R21_RESULTS),$(R21)/views)

# From a clean checkout to each release's GDS, then every check of the
# sign-off command and the project's own scripts on its final database
define release_signoff
	$(MAKE) --no-print-directory $(1)-gds
	@failed=0; \
	signoff run $(2) --out $(3) $(SIGNOFF_FLAGS) || failed=1; \
	for target in check-floorplan clock-report four-state slvt-share scan-flush track-share check-top-layer spare-distance; do \
	  $(MAKE) --no-print-directory $(1)-$$target TRACK_ODB=$(4)/6_final.odb \
	    || { echo "$@: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory $(5) || { echo "$@: $(5) failed"; failed=1; }; \
	test $$failed -eq 0
endef

signoff-1.4: r14-src
	$(call release_signoff,r14,signoff/agg_slice_1_4.toml,build/signoff/agg_slice-1.4,$(R14_RESULTS),views-1.4)

signoff-2.1: r21-src check-fast-constraints
	$(call release_signoff,r21,signoff/agg_slice_2_1.toml,build/signoff/agg_slice_fast-2.1,$(R21_RESULTS),views-2.1)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Sign-off's function checks of releases 1.0, 2.0, 1.4 and 2.1 run beside the
# flows of releases 1.4 and 2.1 through placement and their checks, the checks
# and the flows each on cores of their own where the machine has enough. The
# ECO releases 1.1 to 1.3 build and sign off with their own targets, outside
# CI. Every step runs; the summary line counts them and any failure fails CI.
CI_CHECKS := lock,design,bench,coverage,mutants
CI_CORES  := $(shell nproc)
CI_FLOW_PIN   := $(if $(filter-out 0 1 2 3 4 5 6 7 8 9 10 11,$(CI_CORES)),taskset -c 0-7)
CI_CHECKS_PIN := $(if $(CI_FLOW_PIN),taskset -c 8-$(shell expr $(CI_CORES) - 1))
CI_LEVELS     := agg_slice:ci agg_slice_fast:ci_fast agg_slice_1_4:ci_1_4 agg_slice_2_1:ci_2_1

ci:
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory eco-src metal-src r14-src r21-src
	@start=$$(date +%s); \
	pids=; \
	for level in $(CI_LEVELS); do \
	  $(CI_CHECKS_PIN) signoff run signoff/$${level%:*}.toml --only $(CI_CHECKS) --out build/signoff/$${level#*:} \
	    > build/signoff/$${level#*:}.log 2>&1 & pids="$$pids $$!"; \
	done; \
	passed=0; failed=0; \
	for target in check-stack check-fast-constraints r14-place r14-ci-logs r14-check-floorplan \
	              r14-track-share r14-early r21-place r21-ci-logs r21-check-floorplan r21-track-share \
	              r21-early; do \
	  if $(CI_FLOW_PIN) $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$target failed"; fi; \
	done; \
	echo "ci: flow through placement done after $$(( $$(date +%s) - start )) s"; \
	set -- $$pids; \
	for level in $(CI_LEVELS); do \
	  if wait $$1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: signoff $(CI_CHECKS) of $${level%:*} failed"; fi; \
	  shift; \
	done; \
	for level in $(CI_LEVELS); do cat build/signoff/$${level#*:}.log; done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects \
	  $(STAMPS) $(CHECKS)

FORCE:
