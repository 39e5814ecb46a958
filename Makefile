# =============================================================================
# Makefile - build, flow and checks of the tudela_ir block
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN       ?= tudela_ir
DESIGN_JSON  ?= design.json
BUILD_DIR    ?= build/$(DESIGN)
ECO_DIR      ?= build/$(DESIGN)_eco
G833_DIR     ?= build/$(DESIGN)_g833
CONFIG       ?= signoff/$(DESIGN).toml
QUEUES       ?= 64
# A level with settings of its own (the 48-queue derivative) names them here;
# the released levels have none
LEVEL_SETTINGS ?=
ECO_CONFIG   ?= signoff/$(DESIGN)_eco.toml
G833_CONFIG  ?= signoff/$(DESIGN)_g833.toml
SDC          ?= constraints/$(DESIGN).sdc

YOSYS        ?= yosys
OPENROAD     ?= openroad
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM     := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME BUILD_DIR ECO_DIR G833_DIR DESIGN_JSON DESIGN QUEUES

RTL_FILES    := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export RTL_FILES

B            := $(BUILD_DIR)
E            := $(ECO_DIR)
G            := $(G833_DIR)
LOG          := $(B)/logs

# =============================================================================
# Kit libraries, unpacked once under the build folder
# =============================================================================

KIT_LIBS := $(foreach vt,L R SL,$(foreach corner,SS TT FF, \
              $(PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(corner)_nldm_211120.lib.gz \
              $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib.gz \
              $(PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(corner)_nldm_211120.lib.gz \
              $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(corner)_nldm_211120.lib.gz \
              $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))

$(B)/kit/unpacked:
	@mkdir -p $(@D)
	@for lib in $(KIT_LIBS); do zcat -f $$lib > $(@D)/$$(basename $$lib .gz); done
	@touch $@

# =============================================================================
# Content stamps
# =============================================================================

# A stage's stamp holds the hash of its inputs and of the variables that it
# reads, and is rewritten only when that hash changes, so a stage reruns on a
# change of content and never on a change of date alone. Only the contents
# are hashed, so that a build folder named by another path stays up to date.
STAMP_VARS = DESIGN_JSON RTL_FILES

define stamp
	@mkdir -p $(@D)
	@{ $(foreach var,$(STAMP_VARS),echo '$(var)=$($(var))';) \
	   for input in $(filter-out FORCE $(B)/kit/unpacked,$^); do sha256sum < $$input; done; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage with its log and its run time
define run_stage
	@mkdir -p $(LOG)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(LOG)/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOG)/runtime.txt
endef

OR_RUN = $(OPENROAD) -no_init -no_splash -exit

# A stage script run for the current level: as it is for a released level, and
# through flow/level.tcl, which reads the level's settings after the shared
# ones, for a level with settings of its own
LEVEL_ENV   = env LEVEL_STAGE=$(1) LEVEL_SETTINGS=$(LEVEL_SETTINGS)
OR_STAGE    = $(if $(LEVEL_SETTINGS),$(LEVEL_ENV) $(OR_RUN) flow/level.tcl,$(OR_RUN) $(1))
YOSYS_STAGE = $(if $(LEVEL_SETTINGS),$(LEVEL_ENV) $(YOSYS) $(2) -c flow/level.tcl,$(YOSYS) $(2) -c $(1))

# Detailed routing, post-route repair, every ECO round and every sign-off run
# each take 18 to 24 GB, so only one of them runs at a time on the machine,
# whichever level it belongs to; synthesis through placement and the project's
# checks run beside them. The lock is held for the whole command.
HEAVY_LOCK ?= build/.heavy.lock
HEAVY       = mkdir -p $(dir $(HEAVY_LOCK)) && flock $(HEAVY_LOCK)

FORCE:

# =============================================================================
# Stages
# =============================================================================

SETTINGS := flow/settings.tcl $(if $(LEVEL_SETTINGS),$(LEVEL_SETTINGS) flow/level.tcl)

$(B)/1_synth.sha: $(SETTINGS) flow/synth.tcl $(DESIGN_JSON) $(RTL_FILES) $(B)/kit/unpacked FORCE
	$(stamp)
$(B)/1_synth.v: $(B)/1_synth.sha
	$(call run_stage,1_synth,$(call YOSYS_STAGE,flow/synth.tcl,-q -l $(LOG)/1_synth.yosys.log))

$(B)/2_1_floorplan.sha: $(SETTINGS) flow/floorplan.tcl $(SDC) $(B)/1_synth.v FORCE
	$(stamp)
$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.sha
	$(call run_stage,2_1_floorplan,$(call OR_STAGE,flow/floorplan.tcl))

$(B)/2_2_scan.sha: $(SETTINGS) flow/scan.tcl $(B)/2_1_floorplan.odb FORCE
	$(stamp)
$(B)/2_2_scan.odb: $(B)/2_2_scan.sha
	$(call run_stage,2_2_scan,$(call OR_STAGE,flow/scan.tcl))

$(B)/2_3_pdn.sha: $(SETTINGS) flow/pdn.tcl $(B)/2_2_scan.odb FORCE
	$(stamp)
$(B)/2_3_pdn.odb: $(B)/2_3_pdn.sha
	$(call run_stage,2_3_pdn,$(call OR_STAGE,flow/pdn.tcl))

$(B)/3_1_place_global.sha: $(SETTINGS) flow/place_global.tcl flow/scan_stitch.tcl $(SDC) $(B)/2_3_pdn.odb FORCE
	$(stamp)
$(B)/3_1_place_global.odb: $(B)/3_1_place_global.sha
	$(call run_stage,3_1_place_global,$(call OR_STAGE,flow/place_global.tcl))

$(B)/3_place.sha: $(SETTINGS) flow/place.tcl flow/mirror.tcl flow/pins.tcl flow/picture.py $(SDC) $(B)/3_1_place_global.odb FORCE
	$(stamp)
$(B)/3_place.odb: $(B)/3_place.sha
	$(call run_stage,3_place,$(call OR_STAGE,flow/place.tcl))

# A level may run its tree stage through a script of its own that reads the
# shared flow/cts.tcl (the derivative's clock entries, flow/clock_entry.tcl);
# for the released levels the stamp's inputs are those of flow/cts.tcl alone
CTS_SCRIPT ?= flow/cts.tcl

$(B)/4_cts.sha: $(SETTINGS) $(filter-out flow/cts.tcl,$(CTS_SCRIPT)) flow/cts.tcl flow/mirror.tcl flow/pins.tcl flow/scan_restitch.tcl $(SDC) $(B)/3_place.odb FORCE
	$(stamp)
$(B)/4_cts.odb: $(B)/4_cts.sha
	$(call run_stage,4_cts,$(call OR_STAGE,$(CTS_SCRIPT)))

$(B)/5_route.sha: $(SETTINGS) flow/route.tcl flow/pins.tcl $(SDC) $(B)/4_cts.odb FORCE
	$(stamp)
$(B)/5_route.odb: $(B)/5_route.sha
	$(call run_stage,5_route,$(HEAVY) $(call OR_STAGE,flow/route.tcl))

$(B)/5_3_post_route.sha: $(SETTINGS) flow/post_route.tcl flow/incremental.tcl flow/pins.tcl flow/extract.tcl $(SDC) $(B)/5_route.odb FORCE
	$(stamp)
$(B)/5_3_post_route.odb: $(B)/5_3_post_route.sha
	$(call run_stage,5_3_post_route,$(HEAVY) $(call OR_STAGE,flow/post_route.tcl))

$(B)/6_final.sha: $(SETTINGS) flow/finish.tcl flow/gds.tcl $(SDC) $(B)/5_3_post_route.odb FORCE
	$(stamp)
$(B)/6_final.odb: $(B)/6_final.sha
	$(call run_stage,6_final,$(call OR_STAGE,flow/finish.tcl))

# The views stage starts a session for each corner, which a level with
# settings of its own runs through flow/level_openroad
LEVEL_CHILD := $(if $(LEVEL_SETTINGS),flow/level_openroad)

$(B)/7_views.sha: $(SETTINGS) $(LEVEL_CHILD) flow/views.tcl scripts/write_pin_order.tcl $(SDC) $(B)/6_final.odb FORCE
	$(stamp)
$(B)/7_views.done: $(B)/7_views.sha
	$(call run_stage,7_views,VIEW_PERIOD=$(LEVEL_PERIOD_PS) \
	    $(if $(LEVEL_CHILD),OPENROAD=$(LEVEL_CHILD) LEVEL_OPENROAD=$(OPENROAD)) $(call OR_STAGE,flow/views.tcl))
	@touch $@

# =============================================================================
# ECO rounds at 800 MHz
# =============================================================================

# Rounds are numbered from 1 without a gap, and each starts from the one
# before; the first starts from the base's final database
ECO_ROUNDS    := $(shell ls eco/round_*.tcl 2>/dev/null | sed 's/.*round_\([0-9]*\)\.tcl/\1/' | sort -n)
ECO_STARTS    := $(B)/6_final.odb $(foreach round,$(ECO_ROUNDS),$(E)/round_$(round).odb)
ECO_FINAL     := $(E)/round_$(lastword $(ECO_ROUNDS))
ECO_PERIOD_PS := 1250

define run_eco_stage
	@mkdir -p $(E)/logs
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(E)/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(E)/logs/runtime.txt
endef

define eco_round
$(E)/round_$(1).sha: $(SETTINGS) flow/incremental.tcl flow/pins.tcl flow/extract.tcl flow/gds.tcl eco/access.tcl eco/run_round.sh eco/round_$(1).tcl $(SDC) $(word $(1),$(ECO_STARTS)) $(B)/kit/unpacked FORCE
	$$(stamp)
$(E)/round_$(1).odb: $(E)/round_$(1).sha
	$$(call run_eco_stage,round_$(1),$(HEAVY) eco/run_round.sh $(OR_RUN) eco/round_$(1).tcl)
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round))))

$(E)/7_views.sha: $(SETTINGS) flow/views.tcl scripts/write_pin_order.tcl $(SDC) $(ECO_FINAL).odb FORCE
	$(stamp)
$(E)/7_views.done: $(E)/7_views.sha
	$(call run_eco_stage,7_views,VIEW_DB=$(ECO_FINAL).odb VIEW_GDS=$(ECO_FINAL).gds VIEW_DIR=$(E)/views \
	    VIEW_PERIOD=$(ECO_PERIOD_PS) $(OR_RUN) flow/views.tcl)
	@touch $@

# =============================================================================
# Rounds of the 833 MHz grade
# =============================================================================

# The grade's rounds continue the numbering of the 800 MHz ECO from 2: the
# first starts from ECO round 1, each later one from the grade's round before.
# The 800 MHz revision keeps round 1 as its final database.
G833_ROUNDS    := $(shell ls eco/g833_round_*.tcl 2>/dev/null | sed 's/.*round_\([0-9]*\)\.tcl/\1/' | sort -n)
G833_FINAL     := $(G)/round_$(lastword $(G833_ROUNDS))
G833_PERIOD_PS := 1200

define g833_round
$(G)/round_$(1).sha: $(SETTINGS) flow/incremental.tcl flow/pins.tcl flow/extract.tcl flow/gds.tcl eco/access.tcl eco/run_round.sh eco/g833_swaps.tcl \
        eco/g833_round_$(1).tcl $(SDC) $(if $(filter $(1),$(firstword $(G833_ROUNDS))),$(E)/round_1.odb,$(G)/round_$(shell expr $(1) - 1).odb) \
        $(B)/kit/unpacked FORCE
	$$(stamp)
$(G)/round_$(1).odb: $(G)/round_$(1).sha
	$$(call run_g833_stage,round_$(1),$(HEAVY) eco/run_round.sh $(OR_RUN) eco/g833_round_$(1).tcl)
endef

define run_g833_stage
	@mkdir -p $(G)/logs
	@echo "== g833 $(1)"
	@start=$$(date +%s); \
	$(2) 2>&1 | tee $(G)/logs/$(1).log; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(G)/logs/runtime.txt
endef
$(foreach round,$(G833_ROUNDS),$(eval $(call g833_round,$(round))))

$(G)/7_views.sha: $(SETTINGS) flow/views.tcl scripts/write_pin_order.tcl $(SDC) $(G833_FINAL).odb FORCE
	$(stamp)
$(G)/7_views.done: $(G)/7_views.sha
	$(call run_g833_stage,7_views,VIEW_DB=$(G833_FINAL).odb VIEW_GDS=$(G833_FINAL).gds VIEW_DIR=$(G)/views \
	    VIEW_PERIOD=$(G833_PERIOD_PS) $(OR_RUN) flow/views.tcl)
	@touch $@

# =============================================================================
# Targets
# =============================================================================

.PHONY: all synth floorplan scan pdn place-global place cts route post-route finish eco g833 views
all: views q48
synth:        $(B)/1_synth.v
floorplan:    $(B)/2_1_floorplan.odb
scan:         $(B)/2_2_scan.odb
pdn:          $(B)/2_3_pdn.odb
place-global: $(B)/3_1_place_global.odb
place:        $(B)/3_place.odb
cts:          $(B)/4_cts.odb
route:        $(B)/5_route.odb
post-route:   $(B)/5_3_post_route.odb
finish:       $(B)/6_final.odb
eco:          $(ECO_FINAL).odb $(G833_FINAL).odb
views:        $(B)/7_views.done $(E)/7_views.done $(G)/7_views.done

# The 833 MHz grade alone
.PHONY: g833 g833-views signoff-g833
g833:         $(G833_FINAL).odb
g833-views:   $(G)/7_views.done

# =============================================================================
# Checks
# =============================================================================

PLACED ?= $(B)/3_place.odb
CHECKS := $(B)/checks
PYTHON ?= python3

.PHONY: test test-bench test-flow check-floorplan check-floorplan-bad signoff-early signoff clean
.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad report-layout report-layout-bad checks-bad
.PHONY: check-clock-tree check-clock-tree-bad check-eco-size check-eco-size-bad check-frozen-shapes check-frozen-shapes-bad

# Continuous integration of the base and of the 48-queue derivative: for each, the bench, its
# coverage and mutants on the RTL, then the flow through global placement with the early
# sign-off of its database, the floorplan and chain check and the shift simulation, and the
# four-state simulation of the RTL and the synthesized netlist. All parts run, and the test
# fails if any does.
test:
	@failed=""; \
	$(MAKE) test-bench || failed="$$failed bench"; \
	$(MAKE) test-flow || failed="$$failed flow"; \
	$(MAKE) check-xprop || failed="$$failed xprop"; \
	$(MAKE) q48-test-bench || failed="$$failed q48-bench"; \
	$(MAKE) q48-test-flow || failed="$$failed q48-flow"; \
	$(MAKE) q48-check-xprop || failed="$$failed q48-xprop"; \
	if [ -n "$$failed" ]; then echo "test failed:$$failed"; exit 1; fi; \
	echo "test passed"

# Each level's bench run in a folder of its own: ci for the base, ci_q48 for
# the derivative
CI_OUT ?= build/signoff/ci$(patsubst tudela_ir%,%,$(DESIGN))

test-bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(CI_OUT)

test-flow: $(B)/3_1_place_global.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(B)/3_1_place_global.odb
	$(MAKE) check-floorplan PLACED=$(B)/3_1_place_global.odb
	$(MAKE) check-scan SCAN_NETLIST=$(B)/netlists/3_1_place_global.v

check-floorplan: $(PLACED)
	PLACED_DB=$(PLACED) $(call OR_STAGE,scripts/check_floorplan.tcl)

# A database with a turned macro and two swapped bus bits, and one with a chain
# that crosses a clock and one that ends on a synchronizer, must fail the check
check-floorplan-bad: $(PLACED)
	@mkdir -p $(B)/cases
	PLACED_DB=$(PLACED) BAD_DB=$(B)/cases/floorplan_bad.odb $(OR_RUN) tests/cases/floorplan_bad.tcl
	PLACED_DB=$(PLACED) BAD_DB=$(B)/cases/chains_bad.odb $(OR_RUN) tests/cases/chains_bad.tcl
	@for case in floorplan_bad chains_bad; do \
	    if PLACED_DB=$(B)/cases/$$case.odb $(call OR_STAGE,scripts/check_floorplan.tcl) > $(B)/cases/$$case.log 2>&1; then \
	        echo "check_floorplan passed $$case"; exit 1; \
	    elif grep -q "^check_floorplan: [0-9]* misses" $(B)/cases/$$case.log; then \
	        grep "^MISS" $(B)/cases/$$case.log; echo "check_floorplan failed $$case, as it must"; \
	    else \
	        tail -5 $(B)/cases/$$case.log; echo "check_floorplan stopped on $$case without a verdict"; exit 1; \
	    fi; \
	done

signoff-early: $(PLACED)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(PLACED)

# =============================================================================
# Scan, four-state and layout checks of the project's own
# =============================================================================

# Gate netlist of a stage's database, without taps and fill
$(B)/netlists/%.v: $(B)/%.odb
	PLACED_DB=$< NETLIST=$@ $(OR_RUN) scripts/write_netlist.tcl

# Shift through every chain of a netlist: the placed one by default, the final
# one at sign-off
SCAN_NETLIST ?= $(B)/netlists/3_place.v

check-scan: $(SCAN_NETLIST) $(B)/kit/unpacked
	$(PYTHON) scripts/check_scan.py $(SCAN_NETLIST) --top $(DESIGN) --kit $(B)/kit \
	    --work $(CHECKS)/scan/$(notdir $(basename $(SCAN_NETLIST)))

# Four-state simulation of the RTL and of each netlist listed
XPROP_NETLISTS ?= $(B)/1_synth.v

check-xprop: $(XPROP_NETLISTS) $(B)/kit/unpacked
	$(PYTHON) scripts/check_xprop.py --design $(DESIGN_JSON) --work $(CHECKS)/xprop/rtl
	@for netlist in $(XPROP_NETLISTS); do \
	    echo "== $$netlist"; \
	    $(PYTHON) scripts/check_xprop.py --design $(DESIGN_JSON) --work $(CHECKS)/xprop/$$(basename $$netlist .v) \
	        --netlist $$netlist --kit $(B)/kit || exit 1; \
	done

# Utilization of the core and its regions, SLVT share, bus pin order and chains,
# then slack and the instances within 50 ps at the level's period (LAYOUT_PERIOD
# in ps; the base's sign-off period without it)
LAYOUT_DB     ?= $(PLACED)
LAYOUT_SPEF   ?=
LAYOUT_PERIOD ?=

report-layout: $(LAYOUT_DB) $(B)/kit/unpacked
	@status=0; \
	PLACED_DB=$(LAYOUT_DB) $(call OR_STAGE,scripts/check_floorplan.tcl) || status=1; \
	PLACED_DB=$(LAYOUT_DB) SPEF=$(LAYOUT_SPEF) LAYOUT_PERIOD=$(LAYOUT_PERIOD) $(call OR_STAGE,scripts/report_layout.tcl) || status=1; \
	exit $$status

# Each check must fail on its bad input under tests/cases, and fail as a check
# (exit status 1), not because it could not run
check-scan-bad: $(PLACED) $(B)/kit/unpacked
	@mkdir -p $(B)/cases
	PLACED_DB=$(PLACED) BAD_DB=$(B)/cases/scan_bad.odb $(OR_RUN) tests/cases/scan_bad.tcl
	PLACED_DB=$(B)/cases/scan_bad.odb NETLIST=$(B)/cases/scan_bad.v $(OR_RUN) scripts/write_netlist.tcl
	@status=0; $(PYTHON) scripts/check_scan.py $(B)/cases/scan_bad.v --top $(DESIGN) --kit $(B)/kit \
	    --work $(CHECKS)/scan/bad || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_scan failed the bad netlist, as it must"; \
	else echo "check_scan gave status $$status on the bad netlist, 1 expected"; exit 1; fi

check-xprop-bad:
	@rm -rf $(CHECKS)/xprop/bad && mkdir -p $(CHECKS)/xprop/bad
	cp -r rtl models $(DESIGN_JSON) $(CHECKS)/xprop/bad/
	patch -d $(CHECKS)/xprop/bad -p1 < tests/cases/xprop_bad.patch
	@status=0; cd $(CHECKS)/xprop/bad && $(PYTHON) $(CURDIR)/scripts/check_xprop.py --work work \
	    --design $(notdir $(DESIGN_JSON)) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "check_xprop failed the bad RTL, as it must"; \
	else echo "check_xprop gave status $$status on the bad RTL, 1 expected"; exit 1; fi

report-layout-bad: $(PLACED)
	@mkdir -p $(B)/cases
	PLACED_DB=$(PLACED) BAD_DB=$(B)/cases/layout_bad.odb $(OR_RUN) tests/cases/layout_bad.tcl
	@if $(MAKE) --no-print-directory report-layout LAYOUT_DB=$(B)/cases/layout_bad.odb > $(B)/cases/layout_bad.log 2>&1; then \
	    echo "report-layout passed the bad layout"; exit 1; \
	elif grep -q "^MISS  SLVT share" $(B)/cases/layout_bad.log; then \
	    grep "SLVT share" $(B)/cases/layout_bad.log; echo "report-layout failed the bad layout, as it must"; \
	else \
	    tail -5 $(B)/cases/layout_bad.log; echo "report-layout failed for another reason"; exit 1; \
	fi

checks-bad: check-floorplan-bad check-scan-bad check-xprop-bad report-layout-bad bench-class3-bad

# The bench built for 48 queues around tests/cases/class3_bad.sv, a
# tudela_ir_q48 that serves 64 queues, must fail its credits run on class 3
BENCH_BAD := $(CHECKS)/bench/class3_bad

.PHONY: bench-class3-bad
bench-class3-bad:
	@rm -rf $(BENCH_BAD) && mkdir -p $(BENCH_BAD)
	$(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); from check_scan import clock_gate_model; \
	    print(clock_gate_model("ICGx2_ASAP7_75t_R"))' > $(BENCH_BAD)/cells.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DIR_QUEUES=48 \
	    --top-module tudela_ir_tb --Mdir $(BENCH_BAD)/obj -o bench --build-jobs 4 \
	    $(BENCH_BAD)/cells.sv models/fakeregfile_128x64.sv $(filter-out rtl/tudela_ir_q48.sv,$(RTL_FILES)) \
	    tests/cases/class3_bad.sv tb/ir_model_pkg.sv tb/tudela_ir_tb.sv > $(BENCH_BAD)/build.log 2>&1
	@$(BENCH_BAD)/obj/bench +test=credits +period_ns=1.25 > $(BENCH_BAD)/run.log 2>&1 || true; \
	if grep -q "^BENCH PASS" $(BENCH_BAD)/run.log; then \
	    echo "the bench passed a top that serves class 3"; exit 1; \
	elif grep -q "^BENCH FAIL" $(BENCH_BAD)/run.log && grep -q "which is not served with 48 queues" $(BENCH_BAD)/run.log; then \
	    grep -m 4 "^ERROR" $(BENCH_BAD)/run.log; echo "the bench failed the top that serves class 3, as it must"; \
	else \
	    tail -5 $(BENCH_BAD)/run.log; echo "the bench failed for another reason"; exit 1; \
	fi

# Slew, insertion delay and skew of every clock tree on the final layout
FINAL_DB ?= $(B)/6_final.odb

# CLOCK_PERIOD_PS is the clk period of the level judged, where it is not the
# settings' sign-off period (the ECO rounds and the grade); a level with
# settings of its own runs the check and its corner sessions through them
CLOCK_PERIOD_PS ?=

check-clock-tree: $(FINAL_DB)
	FINAL_DB=$(FINAL_DB) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	    $(if $(LEVEL_CHILD),OPENROAD=$(LEVEL_CHILD) LEVEL_OPENROAD=$(OPENROAD)) $(call OR_STAGE,scripts/check_clock_tree.tcl)

# The same layout against a copy of the SDC that limits clock slews to 40 ps
# must fail as a check
check-clock-tree-bad: $(FINAL_DB)
	@mkdir -p $(B)/cases
	cp $(SDC) $(B)/cases/clock_bad.sdc
	echo 'set_max_transition -clock_path 40 [all_clocks]' >> $(B)/cases/clock_bad.sdc
	@status=0; FINAL_DB=$(FINAL_DB) CLOCK_SDC=$(B)/cases/clock_bad.sdc CLOCK_CHECK_DIR=$(B)/cases/clock_check \
	    CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) $(if $(LEVEL_CHILD),OPENROAD=$(LEVEL_CHILD) LEVEL_OPENROAD=$(OPENROAD)) \
	    $(call OR_STAGE,scripts/check_clock_tree.tcl) > $(B)/cases/clock_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check_clock_tree passed the bad limit"; exit 1; \
	elif grep -q "clock pins over the SDC's slew limit" $(B)/cases/clock_bad.log; then \
	    grep -A20 "^Clock tree of" $(B)/cases/clock_bad.log; echo "check_clock_tree failed the bad limit, as it must"; \
	else \
	    tail -5 $(B)/cases/clock_bad.log; echo "check_clock_tree failed for another reason"; exit 1; \
	fi

# =============================================================================
# ECO checks of the project's own
# =============================================================================

# Cells that the ECO touched, at most 4% of the base's, and the macros and
# supply shapes, which must equal the base's
START_DB ?= $(B)/6_final.odb
ECO_DB   ?= $(ECO_FINAL).odb

check-eco-size: $(START_DB) $(ECO_DB)
	START_DB=$(START_DB) FINAL_DB=$(ECO_DB) $(OR_RUN) scripts/check_eco_size.tcl

check-frozen-shapes: $(START_DB) $(ECO_DB)
	START_DB=$(START_DB) FINAL_DB=$(ECO_DB) $(OR_RUN) scripts/check_frozen_shapes.tcl

# The base against a copy with 5% of its cells swapped in Vt, and against one
# with a moved macro and a missing supply strap, must fail each check
check-eco-size-bad: $(START_DB)
	@mkdir -p $(B)/cases
	PLACED_DB=$(START_DB) BAD_DB=$(B)/cases/eco_size_bad.odb $(OR_RUN) tests/cases/eco_size_bad.tcl
	@status=0; START_DB=$(START_DB) FINAL_DB=$(B)/cases/eco_size_bad.odb $(OR_RUN) scripts/check_eco_size.tcl \
	    > $(B)/cases/eco_size_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check_eco_size passed the bad database"; exit 1; \
	elif grep -q "^check_eco_size: [0-9]* misses" $(B)/cases/eco_size_bad.log; then \
	    grep -E "^(MISS|cells_touched)" $(B)/cases/eco_size_bad.log; echo "check_eco_size failed the bad database, as it must"; \
	else \
	    tail -5 $(B)/cases/eco_size_bad.log; echo "check_eco_size stopped without a verdict"; exit 1; \
	fi

check-frozen-shapes-bad: $(START_DB)
	@mkdir -p $(B)/cases
	PLACED_DB=$(START_DB) BAD_DB=$(B)/cases/frozen_bad.odb $(OR_RUN) tests/cases/frozen_bad.tcl
	@status=0; START_DB=$(START_DB) FINAL_DB=$(B)/cases/frozen_bad.odb $(OR_RUN) scripts/check_frozen_shapes.tcl \
	    > $(B)/cases/frozen_bad.log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "check_frozen_shapes passed the bad database"; exit 1; \
	elif grep -q "^check_frozen_shapes: [0-9]* misses" $(B)/cases/frozen_bad.log; then \
	    grep -A1 "^MISS" $(B)/cases/frozen_bad.log; echo "check_frozen_shapes failed the bad database, as it must"; \
	else \
	    tail -5 $(B)/cases/frozen_bad.log; echo "check_frozen_shapes stopped without a verdict"; exit 1; \
	fi

# =============================================================================
# Sign-off
# =============================================================================

# The command, then the project's own scripts on the final netlist and layout,
# first of the base, then of the 800 MHz ECO, of the 833 MHz grade, whose
# every round has its own run, and of the 48-queue derivative; every part runs,
# and the target fails if any does. SIGNOFF_ARGS=--record
# writes the runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=

signoff: all
	@failed=""; \
	$(HEAVY) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) check-scan SCAN_NETLIST=$(B)/views/$(DESIGN).v || failed="$$failed scan"; \
	$(MAKE) check-xprop XPROP_NETLISTS="$(B)/1_synth.v $(B)/views/$(DESIGN).v" || failed="$$failed xprop"; \
	$(MAKE) report-layout LAYOUT_DB=$(B)/6_final.odb LAYOUT_SPEF=$(B)/6_final.spef || failed="$$failed layout"; \
	$(MAKE) check-clock-tree || failed="$$failed clock-tree"; \
	for round in $(ECO_ROUNDS); do \
	    $(HEAVY) $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) -D build_dir=$(E) -D base_dir=$(B) -D round=$$round \
	        $(SIGNOFF_ARGS) || failed="$$failed eco-signoff-round-$$round"; \
	done; \
	$(MAKE) check-scan SCAN_NETLIST=$(E)/views/$(DESIGN).v CHECKS=$(E)/checks || failed="$$failed eco-scan"; \
	$(MAKE) check-xprop XPROP_NETLISTS=$(E)/views/$(DESIGN).v CHECKS=$(E)/checks || failed="$$failed eco-xprop"; \
	$(MAKE) report-layout LAYOUT_DB=$(ECO_FINAL).odb LAYOUT_SPEF=$(ECO_FINAL).spef LAYOUT_PERIOD=$(ECO_PERIOD_PS) \
	    || failed="$$failed eco-layout"; \
	CLOCK_CHECK_DIR=$(E)/clock_check $(MAKE) check-clock-tree FINAL_DB=$(ECO_FINAL).odb CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) \
	    || failed="$$failed eco-clock-tree"; \
	$(MAKE) check-eco-size || failed="$$failed eco-size"; \
	$(MAKE) check-frozen-shapes || failed="$$failed eco-frozen-shapes"; \
	$(MAKE) signoff-g833 || failed="$$failed g833"; \
	$(MAKE) q48-signoff-level || failed="$$failed q48"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# The 833 MHz grade: its rounds, views, the command on each round and the
# project's own scripts on its final netlist and layout
signoff-g833: $(G)/7_views.done
	@failed=""; \
	for round in $(G833_ROUNDS); do \
	    $(HEAVY) $(SIGNOFF) run $(G833_CONFIG) -j $(SIGNOFF_JOBS) -D build_dir=$(G) -D base_dir=$(B) -D round=$$round \
	        $(SIGNOFF_ARGS) || failed="$$failed g833-signoff-round-$$round"; \
	done; \
	$(MAKE) check-scan SCAN_NETLIST=$(G)/views/$(DESIGN).v CHECKS=$(G)/checks || failed="$$failed g833-scan"; \
	$(MAKE) check-xprop XPROP_NETLISTS=$(G)/views/$(DESIGN).v CHECKS=$(G)/checks || failed="$$failed g833-xprop"; \
	$(MAKE) report-layout LAYOUT_DB=$(G833_FINAL).odb LAYOUT_SPEF=$(G833_FINAL).spef LAYOUT_PERIOD=$(G833_PERIOD_PS) \
	    || failed="$$failed g833-layout"; \
	CLOCK_CHECK_DIR=$(G)/clock_check $(MAKE) check-clock-tree FINAL_DB=$(G833_FINAL).odb CLOCK_PERIOD_PS=$(G833_PERIOD_PS) \
	    || failed="$$failed g833-clock-tree"; \
	$(MAKE) check-eco-size ECO_DB=$(G833_FINAL).odb || failed="$$failed g833-eco-size"; \
	$(MAKE) check-frozen-shapes ECO_DB=$(G833_FINAL).odb || failed="$$failed g833-frozen-shapes"; \
	if [ -n "$$failed" ]; then echo "signoff-g833 failed:$$failed"; exit 1; fi

# =============================================================================
# The 48-queue derivative
# =============================================================================

# A level of its own, built by the shared stage scripts with its settings read
# after the shared ones (flow/level.tcl). Any target of this Makefile runs for
# it as q48-TARGET, such as q48-place, q48-test-flow or q48-signoff-level.
Q48_DIR  ?= build/tudela_ir_q48
Q48_VARS := DESIGN=tudela_ir_q48 DESIGN_JSON=designs/tudela_ir_q48.json BUILD_DIR=$(Q48_DIR) \
            CONFIG=signoff/tudela_ir_q48.toml SDC=constraints/tudela_ir.sdc QUEUES=48 \
            LEVEL_SETTINGS=flow/tudela_ir_q48.tcl LEVEL_PERIOD_PS=1250 CTS_SCRIPT=flow/clock_entry.tcl

.PHONY: q48 q48-%
q48: q48-level-views

q48-%:
	$(MAKE) --no-print-directory $(Q48_VARS) $*

# A level signed off on its own database (no ECO rounds): its final database
# and views, the command, then the project's scripts on its final netlist and
# layout at the level's period
LEVEL_PERIOD_PS ?=

.PHONY: level-views signoff-level
level-views: $(B)/7_views.done

signoff-level: $(B)/7_views.done
	@failed=""; \
	$(HEAVY) $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	$(MAKE) check-scan SCAN_NETLIST=$(B)/views/$(DESIGN).v || failed="$$failed scan"; \
	$(MAKE) check-xprop XPROP_NETLISTS="$(B)/1_synth.v $(B)/views/$(DESIGN).v" || failed="$$failed xprop"; \
	$(MAKE) report-layout LAYOUT_DB=$(B)/6_final.odb LAYOUT_SPEF=$(B)/6_final.spef LAYOUT_PERIOD=$(LEVEL_PERIOD_PS) \
	    || failed="$$failed layout"; \
	$(MAKE) check-clock-tree || failed="$$failed clock-tree"; \
	if [ -n "$$failed" ]; then echo "signoff-level $(DESIGN) failed:$$failed"; exit 1; fi

clean:
	rm -rf $(B) $(E) $(G) $(Q48_DIR)
