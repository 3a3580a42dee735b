DESIGN := rate_est
BUILD := build/$(DESIGN)
NUM_THREADS ?= 8
export NUM_THREADS

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SOURCES := $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)
OPENROAD := openroad -exit -no_init -threads $(NUM_THREADS)

# a stage runs again only when the content of its inputs changed since its last good run
# arguments: stage name, inputs, output, command, and settings that count as inputs
# a target may keep its stamps and logs elsewhere with a private STAGE_DIR
STAGE_DIR = $(BUILD)
define stage
	@mkdir -p $(STAGE_DIR)
	@hash=$$({ sha256sum $(2); $(if $(5),echo "$(5)";) } | sha256sum | cut -c1-64); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(STAGE_DIR)/$(1).sha 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  echo "$(1): running, log in $(STAGE_DIR)/$(1).log"; \
	  rm -f $(STAGE_DIR)/$(1).sha; \
	  { $(4); } > $(STAGE_DIR)/$(1).log 2>&1 || { echo "$(1) failed:"; tail -20 $(STAGE_DIR)/$(1).log; exit 1; }; \
	  echo "$$hash" > $(STAGE_DIR)/$(1).sha; \
	fi
endef

.PHONY: synth floorplan pdn place check-floorplan cts route eco final views handoff-views signoff

synth:
	$(call stage,1_synth,$(SOURCES) flow/synth.tcl,$(BUILD)/1_synth.v,TMPDIR=/tmp yosys -c flow/synth.tcl)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/1_synth.v flow/floorplan.tcl flow/pin_order.txt,$(BUILD)/2_floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,3_pdn,$(BUILD)/2_floorplan.odb flow/pdn.tcl,$(BUILD)/3_pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,4_place,$(BUILD)/3_pdn.odb flow/place.tcl flow/legalize.tcl flow/spares.tcl flow/scan_replace.tcl constraints/func.sdc,$(BUILD)/4_place.odb,$(OPENROAD) flow/place.tcl && $(OPENROAD) flow/legalize.tcl,$(if $(CI_PLACEMENT),CI_PLACEMENT=$(CI_PLACEMENT)))

check-floorplan: place
	$(OPENROAD) flow/check_floorplan.tcl

cts: place
	$(call stage,5_cts,$(BUILD)/4_place.odb flow/cts.tcl flow/cts_legalize.tcl flow/corners.tcl flow/scan_stitch.tcl flow/report_clock.tcl constraints/func.sdc,$(BUILD)/5_cts.odb,$(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/cts_legalize.tcl)

route: cts
	$(call stage,6_route,$(BUILD)/5_cts.odb flow/route.tcl flow/corners.tcl constraints/func.sdc,$(BUILD)/6_route.odb,$(OPENROAD) flow/route.tcl)

# repairs on the route stage's parasitics of the routed database; after any change every signal wire
# is destroyed and the block is routed again on its guides
eco: route
	$(call stage,7_eco,$(BUILD)/6_route.odb $(BUILD)/6_route.spef flow/eco.tcl flow/corners.tcl flow/report_clock.tcl constraints/func.sdc,$(BUILD)/6_final.odb,$(OPENROAD) flow/eco.tcl)

final: eco
	$(call stage,8_final,$(BUILD)/6_final.odb flow/final.tcl flow/stream_gds.py,$(BUILD)/6_final.gds,$(OPENROAD) flow/final.tcl)

# hand-off views: Liberty for each mode and corner in a session of its own, abstract LEF, netlist, SPEF and GDS,
# then the check of the views against the routed block; each late view has an early view for hold, written in a
# session of its own from run-time copies of the kit's libraries at the low end of their pin capacitance ranges;
# each Liberty view has an SDC of its name, written in a session of one mode and corner with the budgets resolved
LIBERTY_VIEWS := rate_est_slow rate_est_fast rate_est_shift_slow rate_est_shift_fast
VIEWS := $(addprefix $(BUILD)/views/,rate_est.lef rate_est.v $(addsuffix .lib,$(LIBERTY_VIEWS)) $(addsuffix _early.lib,$(LIBERTY_VIEWS)) $(addsuffix .sdc,$(LIBERTY_VIEWS)))
EARLY_VIEW = VIEW_DELAY=early $(OPENROAD) flow/views.tcl && python3 flow/liberty_supplies.py $(BUILD)/views_lowcap/$(1).lib && python3 flow/merge_early_view.py $(BUILD)/views/$(1).lib $(BUILD)/views_lowcap/$(1).lib $(BUILD)/views/$(1)_early.lib $(1)_early
SDC_VIEWS := VIEW_OUTPUT=sdc VIEW_CORNER=slow $(OPENROAD) flow/views.tcl && VIEW_OUTPUT=sdc VIEW_CORNER=fast $(OPENROAD) flow/views.tcl \
  && VIEW_OUTPUT=sdc VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl && VIEW_OUTPUT=sdc VIEW_CORNER=fast VIEW_MODE=shift $(OPENROAD) flow/views.tcl
views: final
	@$(MAKE) --no-print-directory handoff-views

# the views of the routed block in $(BUILD), which a functional change also takes from its own build folder
handoff-views:
	$(call stage,9_views_slow,$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(BUILD)/6_final.gds flow/views.tcl flow/liberty_supplies.py constraints/func.sdc constraints/shift.sdc,$(BUILD)/views/rate_est_slow.lib,VIEW_CORNER=slow $(OPENROAD) flow/views.tcl && python3 flow/liberty_supplies.py $(BUILD)/views/rate_est_slow.lib && $(SDC_VIEWS))
	$(call stage,9_views_fast,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py constraints/func.sdc,$(BUILD)/views/rate_est_fast.lib,VIEW_CORNER=fast $(OPENROAD) flow/views.tcl && python3 flow/liberty_supplies.py $(BUILD)/views/rate_est_fast.lib)
	$(call stage,9_views_shift_slow,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py constraints/shift.sdc,$(BUILD)/views/rate_est_shift_slow.lib,VIEW_CORNER=slow VIEW_MODE=shift $(OPENROAD) flow/views.tcl && python3 flow/liberty_supplies.py $(BUILD)/views/rate_est_shift_slow.lib)
	$(call stage,9_views_shift_fast,$(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py constraints/shift.sdc,$(BUILD)/views/rate_est_shift_fast.lib,VIEW_CORNER=fast VIEW_MODE=shift $(OPENROAD) flow/views.tcl && python3 flow/liberty_supplies.py $(BUILD)/views/rate_est_shift_fast.lib)
	$(call stage,9_views_early_libs,flow/early_libs.py,$(BUILD)/early_libs/FF/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib,python3 flow/early_libs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM SS $(BUILD)/early_libs/SS && python3 flow/early_libs.py $(FLOW_HOME)/platforms/asap7/lib/NLDM FF $(BUILD)/early_libs/FF)
	$(call stage,9_views_slow_early,$(BUILD)/9_views_early_libs.sha $(BUILD)/views/rate_est_slow.lib $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py flow/merge_early_view.py constraints/func.sdc,$(BUILD)/views/rate_est_slow_early.lib,VIEW_CORNER=slow $(call EARLY_VIEW,rate_est_slow))
	$(call stage,9_views_fast_early,$(BUILD)/9_views_early_libs.sha $(BUILD)/views/rate_est_fast.lib $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py flow/merge_early_view.py constraints/func.sdc,$(BUILD)/views/rate_est_fast_early.lib,VIEW_CORNER=fast $(call EARLY_VIEW,rate_est_fast))
	$(call stage,9_views_shift_slow_early,$(BUILD)/9_views_early_libs.sha $(BUILD)/views/rate_est_shift_slow.lib $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py flow/merge_early_view.py constraints/shift.sdc,$(BUILD)/views/rate_est_shift_slow_early.lib,VIEW_CORNER=slow VIEW_MODE=shift $(call EARLY_VIEW,rate_est_shift_slow))
	$(call stage,9_views_shift_fast_early,$(BUILD)/9_views_early_libs.sha $(BUILD)/views/rate_est_shift_fast.lib $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/views.tcl flow/liberty_supplies.py flow/merge_early_view.py constraints/shift.sdc,$(BUILD)/views/rate_est_shift_fast_early.lib,VIEW_CORNER=fast VIEW_MODE=shift $(call EARLY_VIEW,rate_est_shift_fast))
	$(call stage,9_views_check,$(VIEWS) $(BUILD)/6_final.odb $(BUILD)/6_final.spef flow/check_views.tcl flow/pin_order.txt constraints/func.sdc constraints/shift.sdc,$(BUILD)/views_check/report.txt,$(OPENROAD) flow/check_views.tcl)

# every check runs even when an earlier one fails, and the target fails if any did;
# SIGNOFF_ARGS passes options to the sign-off run, such as --record
signoff: final
	@failed=0; \
	$(MAKE) --no-print-directory views || failed=1; \
	signoff run signoff/rate_est.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) || failed=1; \
	bash sim/run_bank_latency.sh || failed=1; \
	bash sim/run_bank_latency.sh $(BUILD)/6_final.v || failed=1; \
	bash sim/run_reset_x.sh || failed=1; \
	bash sim/run_scan_shift.sh || failed=1; \
	HOLD_SPEF=$(BUILD)/6_final.spef $(OPENROAD) flow/report_hold_buffers.tcl || failed=1; \
	PLACED_DB=$(BUILD)/6_final.odb ABSTRACT_LEF=$(BUILD)/views/rate_est.lef $(OPENROAD) flow/check_floorplan.tcl || failed=1; \
	SPARE_DB=$(BUILD)/6_final.odb SPARE_STAGE=routed SPARE_REPORT=$(BUILD)/spares_final.rpt $(OPENROAD) flow/check_spares.tcl || failed=1; \
	exit $$failed

# continuous integration: model tests, the bench with coverage, mutants and planted faults,
# the flow through placement, early sign-off of the placed database and the floorplan check
.PHONY: ci model cases
ci:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/rate_est.toml --only lock,design,bench,coverage,mutants,faults -j $(NUM_THREADS) --out build/signoff/ci_function
	$(MAKE) place CI_PLACEMENT=1
	signoff run signoff/rate_est.toml --early $(BUILD)/4_place.odb -j $(NUM_THREADS)
	$(OPENROAD) flow/check_floorplan.tcl
	$(OPENROAD) flow/check_spares.tcl

model:
	python3 -m pytest -q -p no:cacheprovider model

cases:
	python3 model/gen_cases.py
	python3 model/gen_unused_cases.py
