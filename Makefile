# Minke-VXU build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := minke_vxu
BUILD ?= build/$(DESIGN)
THREADS ?= 8

export FLOW_HOME ?= /opt/orfs/flow
export BUILD_DIR := $(abspath $(BUILD))
export THREADS
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys -q
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

RTL := $(wildcard rtl/*.sv) $(wildcard design.json)
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_COMMON := flow/setup.tcl flow/lib.tcl

.PHONY: all synth floorplan pdn gpl place cts grt route finish eco views check-views check-views-bad signoff ci-flow \
        check-scan-shift check-scan-shift-bad check-power-ratio check-power-ratio-bad \
        check-clock-tree check-clock-tree-bad check-cells check-cells-bad \
        check-floorplan check-floorplan-bad model clean-flow

all: views

# Physical design stages
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
gpl: $(BUILD)/4_gpl.odb
place: $(BUILD)/5_place.odb $(REPORTS)/5_place.timing.txt
cts: $(BUILD)/6_cts.odb
grt: $(BUILD)/7_repair.odb $(REPORTS)/7_repair.congestion.png
route: $(BUILD)/7_route.odb
finish: $(BUILD)/8_final.odb

$(BUILD)/1_synth.v: $(RTL) flow/synth.tcl $(FLOW_COMMON)
	mkdir -p $(LOGS)
	$(YOSYS) -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/floorplan.tcl

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

$(BUILD)/4_gpl.odb: $(BUILD)/3_pdn.odb flow/global_place.tcl flow/scan.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/4_gpl.log flow/global_place.tcl

$(BUILD)/5_place.odb: $(BUILD)/4_gpl.odb flow/detail_place.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/5_place.log flow/detail_place.tcl

$(REPORTS)/5_place.timing.txt: $(BUILD)/5_place.odb flow/report.tcl
	STAGE=5_place $(OPENROAD) -log $(LOGS)/5_place_report.log flow/report.tcl

CTS_INPUT := $(BUILD)/5_place.odb

$(BUILD)/6_tree.odb: $(CTS_INPUT) flow/cts.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/6_tree.log flow/cts.tcl

$(BUILD)/6_cts.odb: $(BUILD)/6_tree.odb flow/cts_repair.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/6_cts.log flow/cts_repair.tcl

# Global route, repair on its parasitics, and global route again
$(BUILD)/7_grt.odb $(BUILD)/7_repair.odb &: $(BUILD)/6_cts.odb flow/global_route.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/7_grt.log flow/global_route.tcl

# Congestion map from the global route guides
$(REPORTS)/%.congestion.png: $(BUILD)/%.odb flow/congestion_map.tcl scripts/draw_congestion.py
	STAGE=$* $(OPENROAD) -log $(LOGS)/$*_congestion.log flow/congestion_map.tcl
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(REPORTS)/$*.congestion.csv -rd target=$@ \
	    -r scripts/draw_congestion.py

$(BUILD)/7_route.odb: $(BUILD)/7_repair.odb flow/detail_route.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/7_route.log flow/detail_route.tcl

$(BUILD)/8_final.odb: $(BUILD)/7_route.odb flow/finish.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(LOGS)/8_final.log flow/finish.tcl

# ECO on the routed database, then its final views
# The ECO runs two rounds, each repairing and placing in one session and routing in fresh sessions, one
# an attempt, until the route is clean. The first round splits clock nets with slow edges, and the second
# repairs slew and timing on the first round's extraction, with the clock nets as they are routed.
eco: $(BUILD)/9_final.odb

define eco_round
	ECO_INPUT=$(1) ECO_OUTPUT=$(2) ECO_SPLIT=$(3) ECO_TIMING=$(4) $(OPENROAD) -log $(LOGS)/$(2).log flow/eco.tcl
	rm -f $(BUILD)/$(2).retry
	for attempt in 1 2 3 4 5 6; do \
	    ECO_OUTPUT=$(2) ECO_ATTEMPT=$$attempt $(OPENROAD) -log $(LOGS)/$(2)_route_$$attempt.log flow/eco_route.tcl || exit 1; \
	    if [ -f $(BUILD)/$(2).odb ]; then break; fi; \
	done; \
	test -f $(BUILD)/$(2).odb
endef

$(BUILD)/9_split.odb: $(BUILD)/8_final.odb flow/eco.tcl flow/eco_route.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(call eco_round,8_final,9_split,1,0)

$(BUILD)/9_eco.odb: $(BUILD)/9_split.odb flow/eco.tcl flow/eco_route.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	$(call eco_round,9_split,9_eco,0,1)

$(BUILD)/9_final.odb: $(BUILD)/9_eco.odb flow/finish.tcl $(FLOW_COMMON)
	FINISH_INPUT=9_eco FINISH_OUTPUT=9_final $(OPENROAD) -log $(LOGS)/9_final.log flow/finish.tcl

# Hand-off views of the final database
FINAL := 9_final
VIEW_CORNERS := slow typical fast
VIEWS := $(BUILD)/views
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef)
VIEW_MODES := func shift
views: $(VIEWS)/$(DESIGN).lef $(VIEW_TIMING) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) $(BUILD)/$(FINAL).odb
	cp $(BUILD)/$(FINAL).gds $(VIEWS)/$(DESIGN).gds
	cp $(BUILD)/$(FINAL).v $(VIEWS)/$(DESIGN).v
	first=$(VIEWS)/$(DESIGN)_$(firstword $(VIEW_CORNERS)).spef; \
	for corner in $(wordlist 2,$(words $(VIEW_CORNERS)),$(VIEW_CORNERS)); do \
	    spef=$(VIEWS)/$(DESIGN)_$$corner.spef; \
	    if cmp -s <(grep -v '^\*DATE' $$first) <(grep -v '^\*DATE' $$spef); then \
	        echo "views: $$(basename $$spef) matches $$(basename $$first) apart from its date"; \
	    else \
	        echo "views: $$(basename $$spef) differs from $$(basename $$first)"; \
	    fi; \
	done
	@echo "views: $(VIEWS)"

$(VIEWS)/$(DESIGN).lef: $(BUILD)/$(FINAL).odb flow/views.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS) $(LOGS)
	VIEW=abstract FINAL=$(FINAL) $(OPENROAD) -log $(LOGS)/views_abstract.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.lib $(VIEWS)/$(DESIGN)_%.spef: $(BUILD)/$(FINAL).odb flow/views.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	mkdir -p $(VIEWS) $(LOGS)
	VIEW=timing CORNER=$* FINAL=$(FINAL) $(OPENROAD) -log $(LOGS)/views_$*.log flow/views.tcl

$(VIEWS)/$(DESIGN)_%.sdc: $(BUILD)/$(FINAL).odb flow/views.tcl $(CONSTRAINTS) $(FLOW_COMMON)
	mkdir -p $(VIEWS) $(LOGS)
	VIEW=sdc MODE=$* FINAL=$(FINAL) $(OPENROAD) -log $(LOGS)/views_$*_sdc.log flow/views.tcl

# Read every view back in a fresh session
check-views:
	mkdir -p $(LOGS)
	$(OPENROAD) scripts/read_views.tcl | tee $(LOGS)/check_views.log

# The bad abstract must fail on each planted fault.
check-views-bad:
	mkdir -p $(LOGS)
	sed -f tests/cases/views_bad.sed $(VIEWS)/$(DESIGN).lef > $(LOGS)/views_bad.lef
	! VIEWS_LEF=$(LOGS)/views_bad.lef $(OPENROAD) scripts/read_views.tcl | tee $(LOGS)/check_views_bad.log
	grep '^FAIL VDD pin' $(LOGS)/check_views_bad.log
	grep '^FAIL LEF pins of the ports' $(LOGS)/check_views_bad.log
	grep '^FAIL obstruction layers' $(LOGS)/check_views_bad.log
	@echo "check-views-bad: the bad case failed as expected"

# Own checks of the targets that sign-off does not measure
# Each has a bad case that must fail.
check-scan-shift:
	bash scripts/check_scan_shift.sh $(BUILD)/$(FINAL).v

check-scan-shift-bad:
	bash scripts/check_scan_shift.sh --bad $(BUILD)/$(FINAL).v

check-power-ratio:
	bash scripts/check_power_ratio.sh --netlist $(BUILD)/$(FINAL).v --spef $(BUILD)/$(FINAL).spef

check-power-ratio-bad:
	bash scripts/check_power_ratio.sh --bad --netlist $(BUILD)/$(FINAL).v --spef $(BUILD)/$(FINAL).spef

check-clock-tree:
	CLOCK_TREE_DB=$(BUILD)/$(FINAL).odb $(OPENROAD) scripts/check_clock_tree.tcl

check-clock-tree-bad:
	mkdir -p $(LOGS)
	! CLOCK_TREE_DB=$(BUILD)/$(FINAL).odb CLOCK_TREE_CASE=tests/cases/clock_tree_bad.tcl \
	    $(OPENROAD) scripts/check_clock_tree.tcl \
	    | tee $(LOGS)/check_clock_tree_bad.log
	flop=$$(sed -n 's/^clock tree fault: delaying the clock of //p' $(LOGS)/check_clock_tree_bad.log | tr -d '\\'); \
	grep '^FAIL slow clk insertion' $(LOGS)/check_clock_tree_bad.log | grep -F "latest $$flop ("

check-cells:
	CELLS_DB=$(BUILD)/$(FINAL).odb $(OPENROAD) scripts/check_cells.tcl

check-cells-bad:
	mkdir -p $(LOGS)
	! CELLS_DB=$(BUILD)/$(FINAL).odb CELLS_CASE=tests/cases/cells_bad.tcl $(OPENROAD) scripts/check_cells.tcl | tee $(LOGS)/check_cells_bad.log
	grep '^FAIL SLVT share' $(LOGS)/check_cells_bad.log

# Whole sign-off: the command, then the own checks
# A release run passes SIGNOFF_ARGS=--record, which writes runs/signoff.csv.
OWN_CHECKS := check-scan-shift check-power-ratio check-clock-tree check-cells
SIGNOFF_ARGS ?=
signoff: views
	status=0; \
	signoff run signoff/$(DESIGN).toml -D stage=$(FINAL) $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	bash scripts/check_fourstate.sh || status=1; \
	exit $$status

# Continuous integration: through legal placement, then the floorplan targets
ci-flow: $(BUILD)/5_place.odb
	$(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/5_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# The bad case must fail, and on each planted fault.
check-floorplan-bad: $(BUILD)/5_place.odb
	! FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    | tee $(LOGS)/check_floorplan_bad.log
	grep '^FAIL bank 0 orientation' $(LOGS)/check_floorplan_bad.log
	grep '^FAIL pin sides' $(LOGS)/check_floorplan_bad.log
	grep '^FAIL setting routing layers' $(LOGS)/check_floorplan_bad.log
	grep '^FAIL scan chain 5' $(LOGS)/check_floorplan_bad.log
	grep '^FAIL east strip beside the row' $(LOGS)/check_floorplan_bad.log
	grep '^FAIL cells beside the macros' $(LOGS)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad case failed as expected"

# Protocol models
model:
	bash model/run.sh

clean-flow:
	rm -rf $(BUILD)

# Pictures for runs/, scaled from the stage images
runs/placement.png: $(BUILD)/5_place.odb
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$(BUILD)/reports/5_place.png -rd target=$@ \
	    -r scripts/shrink_picture.py

$(REPORTS)/$(FINAL).png: $(BUILD)/$(FINAL).odb flow/picture.tcl
	STAGE=$(FINAL) $(OPENROAD) -log $(LOGS)/$(FINAL)_picture.log flow/picture.tcl

runs/layout.png: $(REPORTS)/$(FINAL).png
	QT_QPA_PLATFORM=offscreen klayout -zz -rd source=$< -rd target=$@ -r scripts/shrink_picture.py

runs/congestion.png: $(REPORTS)/7_repair.congestion.png
	cp $< $@
