SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff
STA ?= sta
THREADS ?= 8
ABC_DELAY_PS ?= 700
# The partition's outline, frozen with the RTL: the synthesized partition at 54% utilization (doc/plan.rst, Area and
# outline). PART_OUTLINE= lets the outline follow synthesis again.
PART_OUTLINE ?= 103.032 212.22
ABSTRACT_STAGE ?= final
TOP_SCAN_CHAINS ?= rx_clk:48-53 cfg_clk:54 tx_clk:55
SIGNOFF_JOBS ?= 4
CI_JOBS ?= 5

# Every result lands under BUILD, so a second tree (BUILD=build/trial) can be built beside the first.
BUILD ?= build
KIT := $(BUILD)/kit
KIT_READY := $(KIT)/release.json
PART := $(BUILD)/scfr_part
TOP := $(BUILD)/scfr_top
TOP_RTL_DIR := $(BUILD)/scfr_top_rtl
PART_VIEWS := $(PART)/scfr_part.lef $(PART)/scfr_part_slow.lib $(PART)/scfr_part_typical.lib \
              $(PART)/scfr_part_fast.lib
# The views that the top's stages read: the typical view serves the top's IR analysis alone, so that a stage of the
# top reruns only when a view it reads changes.
PART_STAGE_VIEWS := $(PART)/scfr_part.lef $(PART)/scfr_part_slow.lib $(PART)/scfr_part_fast.lib

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PART_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))
# The top's layout is built from the RTL of commit d4249d7. The change since to the configuration port's READY
# (scfr_config, scfr_reset_sync, scfr_top) enters the layout as a functional ECO (flow/eco_functional.tcl), so the
# layout's synthesis reads those three files as they were at d4249d7, from flow/eco_base/. The synthesis of the
# RTL itself ($(TOP_RTL_DIR)/synth.v) is what sign-off's equivalence and the netlist checks read.
TOP_ECO_BASE := flow/eco_base/scfr_config.sv flow/eco_base/scfr_reset_sync.sv flow/eco_base/scfr_top.sv
TOP_LAYOUT_RTL := $(foreach f,$(TOP_RTL),$(if $(filter $(f),$(addprefix rtl/top/,$(notdir $(TOP_ECO_BASE)))),\
	flow/eco_base/$(notdir $(f)),$(f)))
FLOW_COMMON := flow/common.tcl flow/checks.tcl
FLOW_BACKEND := $(FLOW_COMMON) flow/backend.tcl

export KIT THREADS
export TMPDIR := /tmp

.PHONY: all help FORCE kit part top synth-part floorplan-part scan-part pdn-part global-place-part stitch-part \
        place-part cts-part global-route-part route-part eco-part final-part abstract-part synth-top floorplan-top \
        scan-top pdn-top global-place-top stitch-top place-top cts-top global-route-top route-top eco-top final-top \
        check-withdrawn check-withdrawn-selftest check-floorplan check-floorplan-part check-floorplan-top \
        check-floorplan-selftest check-floorplan-selftest-part check-floorplan-selftest-top scan-sim-part scan-sim-top image-part image-top image-congestion-top clean-part clean-top \
        ci ci-function-part ci-function-top ci-tests ci-flow ci-early-top
.PHONY: check-pin-order check-pin-order-selftest check-pin-order-selftest-top pin-tables
.PHONY: liberty-vs-flat liberty-vs-flat-selftest
.PHONY: handoff handoff-pack signoff signoff-part signoff-top check-slvt check-slvt-selftest clock-report-part clock-report-top \
        clock-report-selftest flat-timing flat-timing-selftest ir-top ir-top-selftest bumps buffer-latency \
        check-floorplan-final reset-xcheck scan-sim-selftest reset-structure reset-structure-selftest

all: part views top handoff

help:
	@echo "make                  both levels to GDS and the hand-off views (part, top, handoff)"
	@echo "make STAGE-LEVEL      one stage and those before it: STAGE is synth, floorplan, scan, pdn,"
	@echo "                      global-place, stitch, place, cts, global-route, route, eco or final,"
	@echo "                      LEVEL is part or top; abstract-part (ABSTRACT_STAGE=final or place)"
	@echo "make ci               the CI run"
	@echo "make signoff          both levels to GDS, signoff at both levels and the project's own checks"
	@echo "make check-floorplan  floorplan and scan check on both placed levels (check-floorplan-selftest)"
	@echo "make check-withdrawn  withdrawn-shape check on every netlist (check-withdrawn-selftest)"
	@echo "make liberty-vs-flat  partition's Liberty views against flat timing (liberty-vs-flat-selftest)"
	@echo "make scan-sim-part    shift simulation through every chain (scan-sim-top: the whole block)"
	@echo "make image-part       layout pictures (image-top)"
	@echo "Settings: BUILD=$(BUILD) THREADS=$(THREADS) CI_JOBS=$(CI_JOBS) SIGNOFF_JOBS=$(SIGNOFF_JOBS)"

# INPUT STAMPS
# Each stage has a stamp that holds the hashes of its inputs and the settings it reads. The stamp is
# rewritten only when that content changes, and the stage's outputs depend on the stamp alone, so a stage
# reruns when an input changes and never for the new file dates of a fresh checkout. Each writer takes a
# temporary file of its own, so two make runs in one tree don't collide on a stamp.
define write_stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { printf '%s\n' "$(strip $(1))"; sha256sum $(filter-out FORCE,$^); } > $$new; \
if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# Elapsed time and peak memory of a run, where GNU time is installed
TIME_FORMAT := %e s elapsed, %M KB peak
define timed
$(if $(wildcard /usr/bin/time),/usr/bin/time -f "$(TIME_FORMAT)" -o $(1))
endef

# RELEASED KIT
kit: $(KIT_READY)

$(BUILD)/stamps/kit.sha: scripts/make_kit.py FORCE
	$(call write_stamp,FLOW_HOME=$(FLOW_HOME))

$(KIT_READY): $(BUILD)/stamps/kit.sha
	$(PYTHON) scripts/make_kit.py --output $(KIT)

# SYNTHESIS
# $(1) level, $(2) RTL files, $(3) black boxes
define synthesize
@mkdir -p $(or $(4),$(BUILD)/$(1))/logs
DESIGN=$(1) OUT_DIR=$(or $(4),$(BUILD)/$(1)) RTL_FILES="$(2)" BLACKBOXES="$(3)" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	$(call timed,$(or $(4),$(BUILD)/$(1))/logs/synth.time) \
	$(YOSYS) -q -l $(or $(4),$(BUILD)/$(1))/logs/synth.log -c flow/synth.tcl
endef

$(PART)/stamps/synth.sha: flow/synth.tcl $(PART_RTL) $(KIT_READY) FORCE
	$(call write_stamp,ABC_DELAY_PS=$(ABC_DELAY_PS))

$(PART)/synth.v: $(PART)/stamps/synth.sha
	$(call synthesize,scfr_part,$(PART_RTL),)

$(TOP)/stamps/synth.sha: flow/synth.tcl $(TOP_LAYOUT_RTL) $(KIT_READY) FORCE
	$(call write_stamp,ABC_DELAY_PS=$(ABC_DELAY_PS) BLACKBOXES=scfr_part)

$(TOP)/synth.v: $(TOP)/stamps/synth.sha
	$(call synthesize,scfr_top,$(TOP_LAYOUT_RTL),scfr_part)

$(TOP_RTL_DIR)/stamps/synth.sha: flow/synth.tcl $(TOP_RTL) $(KIT_READY) FORCE
	$(call write_stamp,ABC_DELAY_PS=$(ABC_DELAY_PS) BLACKBOXES=scfr_part)

$(TOP_RTL_DIR)/synth.v: $(TOP_RTL_DIR)/stamps/synth.sha
	$(call synthesize,scfr_top,$(TOP_RTL),scfr_part,$(TOP_RTL_DIR))

# PHYSICAL STAGES
# $(1) level, $(2) script under flow/, $(3) log name, $(4) more environment
define openroad
@mkdir -p $(BUILD)/$(1)/logs
DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) PART_DIR=$(PART) $(4) \
	$(call timed,$(BUILD)/$(1)/logs/$(3).time) \
	$(OPENROAD) -no_init -no_splash -exit -log $(BUILD)/$(1)/logs/$(3).log flow/$(2).tcl
endef

# One set of stages for each level: $(1) level, $(2) its folder, $(3) inputs that every stage of the level
# reads besides its own (the partition's views, at the top), $(4) the chains of each clock, $(5) the chains'
# order (flow/scan_stitch.tcl, SCAN_ORDER; empty for its default).
define level_stages

$(2)/stamps/floorplan.sha: $(2)/synth.v flow/floorplan.tcl flow/pins.tcl $(FLOW_COMMON) \
		constraints/$(1).func.sdc $(3) FORCE
	$$(call write_stamp,PART_OUTLINE=$(PART_OUTLINE))

$(2)/floorplan.odb: $(2)/stamps/floorplan.sha
	$$(call openroad,$(1),floorplan,floorplan)

# Scan flops replace the plain ones before the grid and placement see them.
$(2)/stamps/scan.sha: $(2)/floorplan.odb flow/scan_swap.tcl flow/scan_liberty.tcl $(3) FORCE
	$$(call write_stamp)

$(2)/scan.odb: $(2)/stamps/scan.sha
	@mkdir -p $(2)/logs
	INPUT_DB=$(2)/floorplan.odb OUTPUT_DB=$$@ $(if $(3),EXTRA_LIBERTY=$(PART)/scfr_part_slow.lib) \
		$$(call timed,$(2)/logs/scan.time) \
		$(OPENROAD) -no_init -no_splash -exit -log $(2)/logs/scan.log flow/scan_swap.tcl

$(2)/stamps/pdn.sha: $(2)/scan.odb flow/pdn.tcl $(FLOW_COMMON) constraints/$(1).func.sdc $(3) FORCE
	$$(call write_stamp)

$(2)/pdn.odb: $(2)/stamps/pdn.sha
	$$(call openroad,$(1),pdn,pdn)

$(2)/stamps/gpl.sha: $(2)/pdn.odb flow/global_place.tcl flow/pins.tcl flow/regions.tcl $(FLOW_COMMON) \
		constraints/$(1).func.sdc $(3) FORCE
	$$(call write_stamp)

$(2)/gpl.odb: $(2)/stamps/gpl.sha
	$$(call openroad,$(1),global_place,global_place)

# Chains are stitched by placement, before repair and legalization.
$(2)/stamps/stitch.sha: $(2)/gpl.odb flow/scan_stitch.tcl flow/scan_liberty.tcl FORCE
	$$(call write_stamp,SCAN_CHAINS=$(4)$(if $(5), SCAN_ORDER=$(5)))

$(2)/stitch.odb $(2)/scan_chains.txt &: $(2)/stamps/stitch.sha
	@mkdir -p $(2)/logs
	INPUT_DB=$(2)/gpl.odb OUTPUT_DB=$(2)/stitch.odb CHAIN_FILE=$(2)/scan_chains.txt SCAN_CHAINS="$(4)" \
		$(if $(5),SCAN_ORDER=$(5)) \
		$$(call timed,$(2)/logs/stitch.time) \
		$(OPENROAD) -no_init -no_splash -exit -log $(2)/logs/stitch.log flow/scan_stitch.tcl

$(2)/stamps/place.sha: $(2)/stitch.odb flow/detail_place.tcl $(FLOW_COMMON) constraints/$(1).func.sdc \
		$(3) FORCE
	$$(call write_stamp)

$(2)/place.odb $(2)/place.def $(2)/place.v &: $(2)/stamps/place.sha
	$$(call openroad,$(1),detail_place,detail_place)

# Clock tree, repair with propagated clocks, and legalization.
$(2)/stamps/cts.sha: $(2)/place.odb flow/cts.tcl $(if $(3),flow/cts_top.tcl) $(FLOW_BACKEND) \
		constraints/$(1).func.sdc $(3) FORCE
	$$(call write_stamp)

$(2)/cts.odb: $(2)/stamps/cts.sha
	$$(call openroad,$(1),cts,cts)

# Global route with repair rounds; it stops when setup misses by more than detailed routing recovers. The top
# repairs slew, capacitance and its port clock skew there as well (flow/eco_electrical.tcl).
$(2)/stamps/grt.sha: $(2)/cts.odb flow/global_route.tcl $(if $(3),flow/eco_electrical.tcl) $(FLOW_BACKEND) \
		constraints/$(1).func.sdc $(3) FORCE
	$$(call write_stamp)

$(2)/grt.odb: $(2)/stamps/grt.sha
	$$(call openroad,$(1),global_route,global_route)

$(2)/stamps/route.sha: $(2)/grt.odb flow/detail_route.tcl $(FLOW_BACKEND) constraints/$(1).func.sdc $(3) FORCE
	$$(call write_stamp)

$(2)/route.odb: $(2)/stamps/route.sha
	$$(call openroad,$(1),detail_route,detail_route)

# ECO on the routed database: setup and hold against extracted wires at both corners, the new and resized cells
# legalized around the locked rest, and their nets routed again. With nothing to repair, eco.odb is route.odb.
# A round that routes clean but misses on its extracted wires hands its database to the next, up to four rounds
# (flow/eco_rounds.sh); at the top, so does one that leaves pins over their slew or capacitance limits or port
# registers beyond the clock skew limit (flow/eco_electrical.tcl). A round that leaves router markers first gets
# setup Vt swaps and the router once more on its database (flow/eco_cleanup.tcl).
$(2)/stamps/eco.sha: $(2)/route.odb flow/eco.tcl flow/eco_electrical.tcl flow/eco_rounds.sh flow/eco_cleanup.tcl \
		$(FLOW_BACKEND) constraints/$(1).func.sdc \
		$(3) $(if $(3),flow/eco_functional.tcl) FORCE
	$$(call write_stamp)

$(2)/eco.odb: $(2)/stamps/eco.sha
	OPENROAD=$(OPENROAD) flow/eco_rounds.sh $(1) $(BUILD)/$(1) $(PART)

# Fill, the hand-off netlist, DEF and SPEF, the GDS and its picture. The top's GDS takes in the partition's.
$(2)/stamps/final.sha: $(2)/eco.odb flow/finish.tcl flow/layout_image.py $(FLOW_BACKEND) \
		constraints/$(1).func.sdc $(3) $(if $(3),$(PART)/final.gds) FORCE
	$$(call write_stamp)

$(2)/final.odb $(2)/final.def $(2)/final.v $(2)/final.spef $(2)/final.gds $(2)/final.png &: $(2)/stamps/final.sha
	$$(call openroad,$(1),finish,finish)

endef

$(eval $(call level_stages,scfr_part,$(PART),,))
$(eval $(call level_stages,scfr_top,$(TOP),$(PART_STAGE_VIEWS) flow/fences.tcl,$(TOP_SCAN_CHAINS),bands))

# PARTITION VIEWS
# One session a corner, so that each view keeps its own clock-to-output. The routed database (final) gives the
# views that the top signs off with; ABSTRACT_STAGE=place gives an early abstract from placement.
$(PART)/stamps/abstract.sha: $(PART)/$(ABSTRACT_STAGE).odb flow/abstract.tcl $(FLOW_COMMON) \
		constraints/scfr_part.func.sdc FORCE
	$(call write_stamp,ABSTRACT_STAGE=$(ABSTRACT_STAGE))

$(PART_VIEWS) &: $(PART)/stamps/abstract.sha
	$(call openroad,scfr_part,abstract,abstract_slow,CORNERS=slow ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$(call openroad,scfr_part,abstract,abstract_typical,CORNERS=typical ABSTRACT_STAGE=$(ABSTRACT_STAGE))
	$(call openroad,scfr_part,abstract,abstract_fast,CORNERS=fast ABSTRACT_STAGE=$(ABSTRACT_STAGE))

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/floorplan.odb
scan-part: $(PART)/scan.odb
pdn-part: $(PART)/pdn.odb
global-place-part: $(PART)/gpl.odb
stitch-part: $(PART)/stitch.odb
place-part: $(PART)/place.odb
cts-part: $(PART)/cts.odb
global-route-part: $(PART)/grt.odb
route-part: $(PART)/route.odb
eco-part: $(PART)/eco.odb
final-part: $(PART)/final.gds
abstract-part: $(PART_VIEWS)
part: final-part abstract-part

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
scan-top: $(TOP)/scan.odb
pdn-top: $(TOP)/pdn.odb
global-place-top: $(TOP)/gpl.odb
stitch-top: $(TOP)/stitch.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/grt.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.gds
top: final-top

# LAYOUT PICTURES
KIT_LEFS = $(addprefix $(abspath $(KIT))/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

$(BUILD)/flow/scfr_part_place.png: $(PART)/place.def flow/layout_image.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/layout_image.py -rd layout=$(abspath $(PART)/place.def) \
		-rd lefs="$(KIT_LEFS)" -rd png=$@ -rd width=400

$(BUILD)/flow/scfr_top_place.png: $(TOP)/place.def flow/layout_image.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -z -r flow/layout_image.py -rd layout=$(abspath $(TOP)/place.def) \
		-rd lefs="$(KIT_LEFS) $(abspath $(PART)/scfr_part.lef)" -rd png=$@ -rd width=800

# The top's global-route congestion over its macros, from the router's report of the global-route stage
# (scripts/congestion_map.py); white where no gcell overflows.
$(BUILD)/flow/scfr_top_congestion.png: $(TOP)/grt.odb $(TOP)/place.def scripts/congestion_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/congestion_map.py --report $(TOP)/reports/route_congestion.rpt --def $(TOP)/place.def \
		--lef $(PART)/scfr_part.lef --lef $(KIT)/lef/fakeregfile_128x64.lef --png $@

image-congestion-top: $(BUILD)/flow/scfr_top_congestion.png

image-part: $(BUILD)/flow/scfr_part_place.png
image-top: $(BUILD)/flow/scfr_top_place.png

# CHECKS
NETLISTS := $(PART)/synth.v $(TOP_RTL_DIR)/synth.v $(PART)/final.v $(TOP)/final.v

check-withdrawn: $(NETLISTS)
	$(PYTHON) scripts/check_withdrawn.py $(NETLISTS)

# The bad case must fail with status 1 and name its instance; a crash or an unread file (status 2) is no pass.
check-withdrawn-selftest:
	@mkdir -p $(BUILD)/flow
	@status=0; $(PYTHON) scripts/check_withdrawn.py tests/cases/withdrawn/bad_netlist.v \
		> $(BUILD)/flow/withdrawn_selftest.log 2>&1 || status=$$?; \
	cat $(BUILD)/flow/withdrawn_selftest.log; \
	if [ $$status -eq 1 ] && grep -q "instantiates withdrawn fakeram_256x128" $(BUILD)/flow/withdrawn_selftest.log; then \
		echo "selftest passed: the bad netlist was rejected"; \
	else \
		echo "selftest FAILED: status $$status"; exit 1; \
	fi

# $(1) level, $(2) database
define check_floorplan
@mkdir -p $(BUILD)/$(1)/logs
DESIGN=$(1) CHECK_ODB=$(2) $(OPENROAD) -no_init -no_splash -exit \
	-log $(BUILD)/$(1)/logs/check_floorplan_$(basename $(notdir $(2))).log scripts/check_floorplan.tcl
endef

check-floorplan-part: $(PART)/place.odb
	$(call check_floorplan,scfr_part,$<)

check-floorplan-top: $(TOP)/place.odb
	$(call check_floorplan,scfr_top,$<)

check-floorplan: check-floorplan-part check-floorplan-top

# A copy of a placed database with planted faults: an SRAM turned to R0, one chain hung behind another (a chain
# of over 1,000 flops), and one flop of a third chain clocked from test_mode. At the top a select-chain flop is
# also moved out of its fence into a vertical channel, and a collector SRAM mirrored so that its pins face the
# next partition. Each must fail.
# $(1) level, $(2) the database, $(3) its chain file, $(4) the items that must fail besides orientation and scan
define floorplan_selftest
@mkdir -p $(BUILD)/flow/selftest/$(1)
SOURCE_ODB=$(2) CHAIN_FILE=$(3) FAULT_ODB=$(BUILD)/flow/selftest/$(1)/fault.odb \
	$(OPENROAD) -no_init -no_splash -exit -log $(BUILD)/flow/selftest/$(1)/make_fault.log scripts/floorplan_fault.tcl
@status=0; log=$(BUILD)/flow/selftest/$(1)/check.log; missed=""; \
DESIGN=$(1) CHECK_ODB=$(BUILD)/flow/selftest/$(1)/fault.odb \
	$(OPENROAD) -no_init -no_splash -exit -log $$log scripts/check_floorplan.tcl > /dev/null 2>&1 || status=$$?; \
for item in orientation scan $(4); do grep -Eq "^FAIL +$$item " $$log || missed="$$missed $$item"; done; \
grep -Eq "scan fault: .* holds 1[0-9]{3} flops" $$log || missed="$$missed long-chain"; \
grep -Eq "scan fault: .* mixes" $$log || missed="$$missed mixed-clocks"; \
if [ "$(1)" = scfr_top ]; then \
	grep -Eq "fence fault: .* stands in sram_strip0" $$log || missed="$$missed strip-cell"; \
	grep -Eq "fence fault: region .*overlaps" $$log || missed="$$missed fence-overlap"; \
fi; \
if [ $$status -eq 1 ] && [ -z "$$missed" ]; then \
	grep -E "^FAIL|scan fault|fence fault" $$log; echo "selftest passed ($(1)): every planted fault was caught"; \
else \
	grep -E "^(FAIL|PASS)|scan fault" $$log || true; echo "selftest FAILED ($(1)): status $$status, missed:$$missed"; exit 1; \
fi
endef

check-floorplan-selftest: check-floorplan-selftest-part check-floorplan-selftest-top

check-floorplan-selftest-part: $(PART)/place.odb $(PART)/scan_chains.txt
	$(call floorplan_selftest,scfr_part,$(PART)/place.odb,$(PART)/scan_chains.txt,)

check-floorplan-selftest-top: $(TOP)/place.odb $(TOP)/scan_chains.txt
	$(call floorplan_selftest,scfr_top,$(TOP)/place.odb,$(TOP)/scan_chains.txt,fences macro-pins)

# SCAN SHIFT SIMULATION
# A pattern through every chain of the final netlists. The top's run takes the partition's netlist and chains
# too, and lasts long, so it stays out of CI.
scan-sim-part: $(PART)/final.v $(PART)/scan_chains.txt $(KIT_READY)
	$(PYTHON) scripts/scan_shift_sim.py --top scfr_part --netlist $(PART)/final.v --chains $(PART)/scan_chains.txt \
		--kit $(KIT) --work $(BUILD)/scan_sim/scfr_part

scan-sim-top: $(TOP)/final.v $(TOP)/scan_chains.txt $(PART)/final.v $(PART)/scan_chains.txt $(KIT_READY)
	$(PYTHON) scripts/scan_shift_sim.py --top scfr_top --netlist $(TOP)/final.v --netlist $(PART)/final.v \
		--chains $(TOP)/scan_chains.txt --block-chains scfr_part=$(PART)/scan_chains.txt \
		--kit $(KIT) --work $(BUILD)/scan_sim/scfr_top

# SLVT SHARE
# Status 1 is a netlist above 28% SLVT cells, status 2 a netlist that can't be read or holds a cell of no known Vt.
SLVT_NETLISTS := $(PART)/final.v $(TOP)/final.v

check-slvt: $(SLVT_NETLISTS)
	$(PYTHON) scripts/slvt_share.py $(SLVT_NETLISTS)

# The netlist at 30% SLVT must fail with status 1, and the one with a cell of no known Vt with status 2.
check-slvt-selftest:
	@mkdir -p $(BUILD)/flow/selftest
	@log=$(BUILD)/flow/selftest/slvt.log; over=0; unknown=0; \
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt/over_limit.v > $$log 2>&1 || over=$$?; \
	$(PYTHON) scripts/slvt_share.py tests/cases/slvt/unknown_cell.v >> $$log 2>&1 || unknown=$$?; \
	cat $$log; \
	if [ $$over -eq 1 ] && [ $$unknown -eq 2 ] && grep -q "SLVT 30.0% against at most 28%, over the limit" $$log \
		&& grep -q "cell DFFHQNx1 is no ASAP7 standard cell" $$log; then \
		echo "selftest passed: the over-limit netlist and the unknown cell were rejected"; \
	else \
		echo "selftest FAILED: status $$over and $$unknown"; exit 1; \
	fi

# CLOCK REPORT
# Status 1, with a line starting CLOCK REPORT FAILED, for a missing file, a clock without register sinks or one
# that reaches a sink through no buffer. Without a SPEF the wires are estimated from placement.
# $(1) level, $(2) database, $(3) SPEF, $(4) report
define clock_report
@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
DESIGN=$(1) OUT_DIR=$(BUILD)/$(1) PART_DIR=$(PART) ODB=$(2) SPEF=$(3) OUT=$(4) \
	$(OPENROAD) -no_init -no_splash -exit -log $(BUILD)/$(1)/logs/clock_report.log scripts/clock_report.tcl
endef

clock-report-part: $(PART)/final.odb $(PART)/final.spef
	$(call clock_report,scfr_part,$(PART)/final.odb,$(PART)/final.spef,$(PART)/reports/clock_report.txt)

clock-report-top: $(TOP)/final.odb $(TOP)/final.spef $(PART_VIEWS)
	$(call clock_report,scfr_top,$(TOP)/final.odb,$(TOP)/final.spef,$(TOP)/reports/clock_report.txt)

# The placed partition has no clock tree yet, so the report must stop with status 1 and say why.
clock-report-selftest: $(PART)/place.odb
	@mkdir -p $(BUILD)/flow/selftest
	@log=$(BUILD)/flow/selftest/clock_report.log; status=0; \
	DESIGN=scfr_part OUT_DIR=$(BUILD)/flow/selftest ODB=$(PART)/place.odb OUT=$(BUILD)/flow/selftest/clock_report.txt \
		$(OPENROAD) -no_init -no_splash -exit scripts/clock_report.tcl > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^CLOCK REPORT FAILED: rx_clk reaches .* through no buffer" $$log; then \
		grep "^CLOCK REPORT FAILED" $$log; echo "selftest passed: the placed database was rejected for its missing tree"; \
	else \
		tail -n 5 $$log; echo "selftest FAILED: status $$status"; exit 1; \
	fi

# FLAT TIMING
# One STA session for each mode and corner, because a session with both corners mixes their clock latencies.
# Status 1 is negative setup or hold slack, status 2 a missing file, an unlinked design, parasitics on under 95% of
# the drivers, or an STA error.
FLAT_RUNS := func_slow func_typical func_fast shift_slow shift_typical shift_fast

$(BUILD)/flat/%.txt: $(TOP)/final.v $(TOP)/final.spef $(PART)/final.v $(PART)/final.spef scripts/flat_timing.tcl \
		scripts/sta_read.tcl constraints/scfr_top.func.sdc constraints/scfr_top.shift.sdc $(KIT_READY)
	@mkdir -p $(@D)
	TOP=scfr_top TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef PART_NETLIST=$(PART)/final.v \
		PART_SPEF=$(PART)/final.spef MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		$(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl | tee $(@D)/$*.log
	cp $(@D)/$*.log $@

flat-timing: $(addprefix $(BUILD)/flat/,$(addsuffix .txt,$(FLAT_RUNS)))

# On the routed partition alone: its own run must end in status 0 or 1, a 500 ps clock read after its SDC must fail
# on setup with status 1, and a missing or a nearly empty SPEF must stop the run with status 2.
flat-timing-selftest: $(PART)/final.v $(PART)/final.spef
	@mkdir -p $(BUILD)/flow/selftest
	@dir=$(BUILD)/flow/selftest; \
	run() { env TOP=scfr_part PART_INSTANCES= TOP_NETLIST=$(PART)/final.v MODE=func CORNER=slow "$$@" \
		$(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl; }; \
	own=0; run TOP_SPEF=$(PART)/final.spef > $$dir/flat_own.log 2>&1 || own=$$?; \
	short=0; run TOP_SPEF=$(PART)/final.spef EXTRA_SDC=tests/cases/flat_timing/short_period.sdc \
		> $$dir/flat_short.log 2>&1 || short=$$?; \
	missing=0; run TOP_SPEF=tests/cases/flat_timing/missing.spef > $$dir/flat_missing.log 2>&1 || missing=$$?; \
	sparse=0; run TOP_SPEF=tests/cases/flat_timing/sparse.spef > $$dir/flat_sparse.log 2>&1 || sparse=$$?; \
	for run in own short missing sparse; do echo "$$run:"; grep -E "^(setup|hold) |^FLAT TIMING" $$dir/flat_$$run.log; done; \
	if [ $$own -le 1 ] && [ $$short -eq 1 ] && grep -q "^FLAT TIMING FAILED: negative setup" $$dir/flat_short.log \
		&& [ $$missing -eq 2 ] && grep -q "missing.spef can't be read" $$dir/flat_missing.log \
		&& [ $$sparse -eq 2 ] && grep -q "of the drivers are annotated" $$dir/flat_sparse.log; then \
		echo "selftest passed: the short clock failed on setup, the missing and the sparse SPEF stopped the run"; \
	else \
		echo "selftest FAILED: status $$own, $$short, $$missing and $$sparse"; exit 1; \
	fi

# LIBERTY VIEWS AGAINST FLAT TIMING
# The paths between top registers and partition pins are timed twice, by the top with the partition's Liberty view
# of the corner and flat as above, each in a session of its own, and the worst setup and hold slack of each pin
# group are compared. Status 1 is a difference over the script's tolerance or a group timed one way only, status 2 a
# missing file, an unlinked design, parasitics on under 95% of the drivers, a warning while reading, or no such
# path at all. The views are written from the functional SDC, so the functional mode alone is compared.
LIBERTY_VS_FLAT_RUNS := func_slow func_fast
LIBERTY_VS_FLAT := $(BUILD)/liberty_vs_flat
LIBERTY_VS_FLAT_INPUTS := scripts/liberty_vs_flat.tcl scripts/sta_read.tcl constraints/scfr_top.func.sdc $(KIT_READY)

# $(1) side (liberty, flat or compare), $(2) run (MODE_CORNER), $(3) more environment
liberty_vs_flat = SIDE=$(1) MODE=$(word 1,$(subst _, ,$(2))) CORNER=$(word 2,$(subst _, ,$(2))) $(3) \
	$(STA) -no_init -no_splash -exit -threads $(THREADS) scripts/liberty_vs_flat.tcl

$(LIBERTY_VS_FLAT)/%.liberty.paths: $(TOP)/final.v $(TOP)/final.spef $(PART_VIEWS) $(LIBERTY_VS_FLAT_INPUTS)
	@mkdir -p $(@D)
	$(call liberty_vs_flat,liberty,$*,TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef \
		PART_LIBERTY=$(PART)/scfr_part_$(word 2,$(subst _, ,$*)).lib RESULT=$@) > $(@D)/$*.liberty.log 2>&1 \
		|| { grep "^LIBERTY VS FLAT" $(@D)/$*.liberty.log; exit 1; }

$(LIBERTY_VS_FLAT)/%.flat.paths: $(TOP)/final.v $(TOP)/final.spef $(PART)/final.v $(PART)/final.spef \
		$(LIBERTY_VS_FLAT_INPUTS)
	@mkdir -p $(@D)
	$(call liberty_vs_flat,flat,$*,TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef \
		PART_NETLIST=$(PART)/final.v PART_SPEF=$(PART)/final.spef RESULT=$@) > $(@D)/$*.flat.log 2>&1 \
		|| { grep "^LIBERTY VS FLAT" $(@D)/$*.flat.log; exit 1; }

$(LIBERTY_VS_FLAT)/%.txt: $(LIBERTY_VS_FLAT)/%.liberty.paths $(LIBERTY_VS_FLAT)/%.flat.paths
	$(call liberty_vs_flat,compare,$*,LIBERTY_RESULT=$< FLAT_RESULT=$(word 2,$^)) | tee $(@D)/$*.log
	cp $(@D)/$*.log $@

# Each side's paths are kept: the self-test takes the flat side of the SS run.
.PRECIOUS: $(LIBERTY_VS_FLAT)/%.liberty.paths $(LIBERTY_VS_FLAT)/%.flat.paths

liberty-vs-flat: $(addprefix $(LIBERTY_VS_FLAT)/,$(addsuffix .txt,$(LIBERTY_VS_FLAT_RUNS)))

# The slow view with dist_busy's clock-to-output 50 ps late (scripts/shift_liberty_arc.py) against the flat run at
# SS must fail on that group of every instance, whose setup slack with the view must fall by at least 40 ps from
# the run with the built view, and a missing SPEF must stop a flat session with status 2. The case must still be
# the committed view with that one change.
LIBERTY_VS_FLAT_CASE := tests/cases/liberty_vs_flat/scfr_part_ss_dist_busy_late.lib

liberty-vs-flat-selftest: $(LIBERTY_VS_FLAT)/func_slow.liberty.paths $(LIBERTY_VS_FLAT)/func_slow.flat.paths \
		$(TOP)/final.v $(TOP)/final.spef $(LIBERTY_VS_FLAT_INPUTS) views/scfr_part_ss.lib scripts/shift_liberty_arc.py
	@mkdir -p $(LIBERTY_VS_FLAT)/selftest
	@dir=$(LIBERTY_VS_FLAT)/selftest; flat=$(LIBERTY_VS_FLAT)/func_slow.flat.paths; \
	$(PYTHON) scripts/shift_liberty_arc.py views/scfr_part_ss.lib --pin dist_busy --shift-ps 50 \
		--output $$dir/late.lib; \
	stale=0; cmp -s <(tail -n +2 $$dir/late.lib) <(tail -n +2 $(LIBERTY_VS_FLAT_CASE)) || stale=1; \
	good=0; $(call liberty_vs_flat,compare,func_slow,LIBERTY_RESULT=$< FLAT_RESULT=$$flat) > $$dir/good.log 2>&1 \
		|| good=$$?; \
	late=0; $(call liberty_vs_flat,liberty,func_slow,TOP_NETLIST=$(TOP)/final.v TOP_SPEF=$(TOP)/final.spef \
		PART_LIBERTY=$(LIBERTY_VS_FLAT_CASE) RESULT=$$dir/late.paths) > $$dir/late_liberty.log 2>&1 || late=$$?; \
	compared=0; $(call liberty_vs_flat,compare,func_slow,LIBERTY_RESULT=$$dir/late.paths FLAT_RESULT=$$flat) \
		> $$dir/late.log 2>&1 || compared=$$?; \
	missing=0; $(call liberty_vs_flat,flat,func_slow,TOP_NETLIST=$(TOP)/final.v \
		TOP_SPEF=tests/cases/liberty_vs_flat/missing.spef PART_NETLIST=$(PART)/final.v \
		PART_SPEF=$(PART)/final.spef RESULT=$$dir/missing.paths) > $$dir/missing.log 2>&1 || missing=$$?; \
	caught=$$(grep -c "^over the tolerance: u_part[0-3] dist_\* out setup" $$dir/late.log || true); \
	moved=$$(awk '$$2 == "dist_*" && $$3 == "out" {if (FNR == NR) slack[$$1] = $$4; \
		else if (slack[$$1] - $$4 >= 40) moved++} END {print moved + 0}' $$dir/good.log $$dir/late.log); \
	grep -E "^u_part[0-3] +dist_\* +out|^LIBERTY VS FLAT" $$dir/good.log $$dir/late.log $$dir/missing.log || true; \
	if [ $$stale -eq 0 ] && [ $$good -le 1 ] && [ $$late -eq 0 ] && [ $$compared -eq 1 ] && [ $$caught -eq 4 ] \
		&& [ $$moved -eq 4 ] && [ $$missing -eq 2 ] && grep -q "missing.spef can't be read" $$dir/missing.log; then \
		echo "selftest passed: the late arc failed on all four instances, the missing SPEF stopped the run"; \
	else \
		echo "selftest FAILED: case stale $$stale, status $$good, $$late, $$compared and $$missing," \
			"$$caught instances over the tolerance and $$moved moved by 40 ps"; \
		exit 1; \
	fi

# HAND-OFF VIEWS
# The top's abstract and timing views, one corner a session as the partition's, from the functional SDC without
# its driving cell (flow/abstract.tcl): with several corners loaded the fast view takes the slow clock-to-output,
# and the driving cell would enter every arc.
TOP_VIEWS := $(TOP)/scfr_top.lef $(TOP)/scfr_top_slow.lib $(TOP)/scfr_top_fast.lib

$(TOP)/stamps/abstract.sha: $(TOP)/final.odb $(TOP)/final.spef flow/abstract.tcl $(FLOW_COMMON) \
		constraints/scfr_top.func.sdc $(PART_VIEWS) FORCE
	$(call write_stamp,ABSTRACT_STAGE=final)

$(TOP_VIEWS) &: $(TOP)/stamps/abstract.sha
	$(call openroad,scfr_top,abstract,abstract_slow,CORNERS=slow ABSTRACT_STAGE=final)
	$(call openroad,scfr_top,abstract,abstract_fast,CORNERS=fast ABSTRACT_STAGE=final)

# The hand-off folder that doc/integration.rst lists, with a manifest of each file's size, SHA-256, the run that
# wrote it and the newest commit that holds every source that run read. handoff-pack only copies what is built,
# so it also packs another build tree (BUILD=build/freeze HANDOFF=build/handoff_freeze); HANDOFF_STAMP_BUILD is
# the build folder as that tree's stamps name it. ASAP7 has one extraction rule set, so the SPEF of both corners
# is the finish stage's one extraction.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_STAMP_BUILD ?= $(BUILD)
HANDOFF_LEVELS := scfr_top scfr_part

# $(1) level
define handoff_entries
--entry $(1).gds $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/logs/finish.log $(BUILD)/$(1)/stamps/final.sha \
--entry $(1).lef $(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/logs/abstract_fast.log $(BUILD)/$(1)/stamps/abstract.sha \
--entry $(1)_ss.lib $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/logs/abstract_slow.log $(BUILD)/$(1)/stamps/abstract.sha \
--entry $(1)_ff.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/logs/abstract_fast.log $(BUILD)/$(1)/stamps/abstract.sha \
--entry $(1).v $(BUILD)/$(1)/final.v $(BUILD)/$(1)/logs/finish.log $(BUILD)/$(1)/stamps/final.sha \
--entry $(1)_ss.spef $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/logs/finish.log $(BUILD)/$(1)/stamps/final.sha \
--entry $(1)_ff.spef $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/logs/finish.log $(BUILD)/$(1)/stamps/final.sha \
--entry $(1)_pins.csv $(HANDOFF)/$(1)_pins.csv $(BUILD)/$(1)/logs/finish.log $(BUILD)/$(1)/stamps/final.sha \
--entry $(1).func.sdc constraints/$(1).func.sdc - constraints/$(1).func.sdc \
--entry $(1).shift.sdc constraints/$(1).shift.sdc - constraints/$(1).shift.sdc
endef

# The derates' share in the views (flow/abstract.tcl) fails on a bad input: a copy of the script that keeps the
# derates for its second pass must stop on the first pin, whose margin no longer matches the written model.
.PHONY: abstract-selftest
abstract-selftest: $(PART)/final.odb $(PART)/final.spef flow/abstract.tcl $(FLOW_COMMON) $(KIT_READY)
	@dir=$(BUILD)/abstract_selftest; rm -rf $$dir; mkdir -p $$dir; \
	ln -s $(abspath $(PART)/final.odb) $$dir/final.odb; ln -s $(abspath $(PART)/final.spef) $$dir/final.spef; \
	grep -v '^unset_timing_derate$$' flow/abstract.tcl > $$dir/abstract_kept_derates.tcl; \
	if cmp -s flow/abstract.tcl $$dir/abstract_kept_derates.tcl; then \
		echo "selftest FAILED: flow/abstract.tcl has no unset_timing_derate line to take out"; exit 1; fi; \
	status=0; DESIGN=scfr_part OUT_DIR=$$dir THREADS=1 CORNERS=slow ABSTRACT_STAGE=final \
		$(OPENROAD) -no_init -no_splash -exit $$dir/abstract_kept_derates.tcl > $$dir/kept.log 2>&1 \
		|| status=$$?; \
	if [ $$status -ne 0 ] && grep -q "FLOW CHECK FAILED: .* without derates, against" $$dir/kept.log; then \
		grep -m1 "FLOW CHECK FAILED" $$dir/kept.log; echo "abstract selftest passed: the bad copy stopped"; \
	else echo "selftest FAILED: the copy that keeps the derates ran to its end (status $$status)"; exit 1; fi

# The ECO stage's reading of the markers that the route stage passes on (flow/eco.tcl, MARKED NETS) fails on a bad
# input: each planted report of tests/cases/eco_markers, put beside the partition's routed database, must stop the
# stage with its own message before anything is changed.
.PHONY: eco-markers-selftest
eco-markers-selftest: $(PART)/route.odb flow/eco.tcl $(FLOW_BACKEND) $(KIT_READY)
	@for case in no_signal_net:"names no signal net" unknown_net:"is not in the routed database"; do \
		name=$${case%%:*}; expect=$${case#*:}; dir=$(BUILD)/eco_markers_selftest/$$name; \
		rm -rf $$dir; mkdir -p $$dir/reports; ln -s $(abspath $(PART)/route.odb) $$dir/route.odb; \
		cp tests/cases/eco_markers/$$name.rpt $$dir/reports/route_drc.rpt; \
		status=0; DESIGN=scfr_part OUT_DIR=$$dir THREADS=1 \
			$(OPENROAD) -no_init -no_splash -exit flow/eco.tcl > $$dir/eco.log 2>&1 || status=$$?; \
		if [ $$status -ne 0 ] && grep -q "ECO FAILED: .*$$expect" $$dir/eco.log; then \
			grep -m1 "ECO FAILED" $$dir/eco.log; \
		else echo "selftest FAILED: the ECO stage did not stop on $$name.rpt (status $$status)"; exit 1; fi; \
	done; echo "eco markers selftest passed: both planted reports stopped the stage"

# COMMITTED VIEWS
# Each level's abstract and its SS and FF timing views, as committed under views/ and compared with these by
# sign-off's rebuilt check. Each takes a first line that names its generator. make views writes both levels';
# views-part the partition's alone, which the partition's sign-off reads.
VIEWS := $(BUILD)/views/scfr_part.lef $(BUILD)/views/scfr_part_ss.lib $(BUILD)/views/scfr_part_ff.lib
VIEWS_TOP := $(BUILD)/views/scfr_top.lef $(BUILD)/views/scfr_top_ss.lib $(BUILD)/views/scfr_top_ff.lib
.PHONY: views views-part views-top
views: $(VIEWS) $(VIEWS_TOP)
views-part: $(VIEWS)
views-top: $(VIEWS_TOP)

$(BUILD)/views/scfr_top.lef: $(TOP)/scfr_top.lef
	@mkdir -p $(@D)
	{ echo "# Abstract of scfr_top from its routed database, written by flow/abstract.tcl (make views)"; \
		cat $<; } > $@

$(BUILD)/views/scfr_top_ss.lib: $(TOP)/scfr_top_slow.lib
	@mkdir -p $(@D)
	{ echo "/* Timing view of scfr_top at SS, 0.63 V, 100 C, written by flow/abstract.tcl (make views) */"; \
		cat $<; } > $@

$(BUILD)/views/scfr_top_ff.lib: $(TOP)/scfr_top_fast.lib
	@mkdir -p $(@D)
	{ echo "/* Timing view of scfr_top at FF, written by flow/abstract.tcl (make views) */"; \
		cat $<; } > $@

$(BUILD)/views/scfr_part.lef: $(PART)/scfr_part.lef
	@mkdir -p $(@D)
	{ echo "# Abstract of scfr_part from its routed database, written by flow/abstract.tcl (make views)"; \
		cat $<; } > $@

$(BUILD)/views/scfr_part_ss.lib: $(PART)/scfr_part_slow.lib
	@mkdir -p $(@D)
	{ echo "/* Timing view of scfr_part at SS, 0.63 V, 100 C, written by flow/abstract.tcl (make views) */"; \
		cat $<; } > $@

$(BUILD)/views/scfr_part_ff.lib: $(PART)/scfr_part_fast.lib
	@mkdir -p $(@D)
	{ echo "/* Timing view of scfr_part at FF, written by flow/abstract.tcl (make views) */"; \
		cat $<; } > $@

handoff: $(TOP_VIEWS) $(PART_VIEWS) $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.def \
		$(PART)/final.gds $(PART)/final.v $(PART)/final.spef $(PART)/final.def
	$(MAKE) --no-print-directory handoff-pack

handoff-pack:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(HANDOFF_LEVELS); do \
		cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level.gds; \
		cp $(BUILD)/$$level/$$level.lef $(HANDOFF)/$$level.lef; \
		cp $(BUILD)/$$level/$${level}_slow.lib $(HANDOFF)/$${level}_ss.lib; \
		cp $(BUILD)/$$level/$${level}_fast.lib $(HANDOFF)/$${level}_ff.lib; \
		cp $(BUILD)/$$level/final.v $(HANDOFF)/$$level.v; \
		cp $(BUILD)/$$level/final.spef $(HANDOFF)/$${level}_ss.spef; \
		cp $(BUILD)/$$level/final.spef $(HANDOFF)/$${level}_ff.spef; \
		cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/; \
		$(PYTHON) scripts/pin_table.py $(BUILD)/$$level/final.def --output $(HANDOFF)/$${level}_pins.csv \
			--label "$(BUILD)/$$level/final.def"; \
	done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) --build-path $(HANDOFF_STAMP_BUILD)=$(BUILD) \
		$(foreach level,$(HANDOFF_LEVELS),$(call handoff_entries,$(level)))
	ls -l $(HANDOFF)

# PIN ORDER
# Each level's final DEF against doc/interface.rst, section Pin order. Status 1 is a pin off its written edge,
# layer, order, pitch or position, or one that no row names; status 2 a DEF or a document that can't be read.
# Both levels run even when the first fails.
check-pin-order: $(TOP)/final.def $(PART)/final.def
	@status=0; for def in $(TOP)/final.def $(PART)/final.def; do \
		$(PYTHON) scripts/check_pin_order.py $$def || status=1; \
	done; exit $$status

# The committed tables of every pin, from the final DEFs. PIN_TABLE_RUN is the build folder as the tables' first
# line names it (build/freeze for the frozen build).
PIN_TABLE_RUN ?= $(BUILD)

pin-tables: $(TOP)/final.def $(PART)/final.def
	for level in $(HANDOFF_LEVELS); do \
		$(PYTHON) scripts/pin_table.py $(BUILD)/$$level/final.def --output runs/pins_$$level.csv \
			--label "$(PIN_TABLE_RUN)/$$level/final.def"; \
	done

# A copy of a DEF with two pins' places exchanged, as tests/cases/pin_order/swaps.txt gives them for the level,
# must fail where the DEF itself passes, and name both pins. A missing and a truncated DEF must stop the check
# with status 2.
# $(1) level, $(2) DEF
define pin_order_selftest
@mkdir -p $(BUILD)/flow/selftest
@dir=$(BUILD)/flow/selftest; read -r first second < <(awk '$$1 == "$(1)" {print $$2, $$3}' tests/cases/pin_order/swaps.txt); \
awk -v first="$$first" -v second="$$second" ' \
	/^PINS / {pins = 1} /^END PINS/ {pins = 0} \
	pins && $$1 == "-" {name = $$2} \
	FNR == NR {if (pins && ($$2 == "PLACED" || $$2 == "FIXED")) place[name] = $$0; next} \
	pins && ($$2 == "PLACED" || $$2 == "FIXED") && name == first {$$0 = place[second]} \
	pins && ($$2 == "PLACED" || $$2 == "FIXED") && name == second {$$0 = place[first]} \
	{print}' $(2) $(2) > $$dir/$(1)_swapped.def; \
clean=0; $(PYTHON) scripts/check_pin_order.py $(2) > $$dir/$(1)_pins_clean.log 2>&1 || clean=$$?; \
swapped=0; $(PYTHON) scripts/check_pin_order.py $$dir/$(1)_swapped.def > $$dir/$(1)_pins_swapped.log 2>&1 || swapped=$$?; \
missing=0; $(PYTHON) scripts/check_pin_order.py tests/cases/pin_order/missing.def > $$dir/pins_missing.log 2>&1 || missing=$$?; \
truncated=0; $(PYTHON) scripts/check_pin_order.py tests/cases/pin_order/truncated.def > $$dir/pins_truncated.log 2>&1 || truncated=$$?; \
grep -E "^FAIL|^     " $$dir/$(1)_pins_swapped.log || true; \
grep -h "^PIN ORDER" $$dir/$(1)_pins_clean.log $$dir/pins_missing.log $$dir/pins_truncated.log; \
if [ -n "$$first" ] && [ $$clean -eq 0 ] && [ $$swapped -eq 1 ] \
	&& grep -qF "$$first " $$dir/$(1)_pins_swapped.log && grep -qF "$$second " $$dir/$(1)_pins_swapped.log \
	&& [ $$missing -eq 2 ] && grep -q "missing.def can't be read" $$dir/pins_missing.log \
	&& [ $$truncated -eq 2 ] && grep -q "ends inside the PINS section" $$dir/pins_truncated.log; then \
	echo "selftest passed: $(1) with $$first and $$second exchanged failed, the missing and the truncated DEF stopped the check"; \
else \
	echo "selftest FAILED: status $$clean, $$swapped, $$missing and $$truncated"; exit 1; \
fi
endef

# The placed partition, which CI builds, and the top's final DEF.
check-pin-order-selftest: $(PART)/place.def
	$(call pin_order_selftest,scfr_part,$(PART)/place.def)

check-pin-order-selftest-top: $(TOP)/final.def
	$(call pin_order_selftest,scfr_top,$(TOP)/final.def)

# TOP IR
# The top's static drop with the planned bump feed model (flow/ir_top.tcl): each rail's bumps 40 um apart, the
# other rail's offset by half a pitch, each feeding points over its 16 um pad on M9, and the loads that sign-off
# uses (the partitions' power from the partition's sign-off report, the SRAMs' Liberty power plus 3 mW). It fails
# when a rail drops more than the top's 2.25%.
$(BUILD)/ir/ir_summary.txt $(BUILD)/ir/pad40.VDD.vsrc $(BUILD)/ir/pad40.VSS.vsrc &: $(TOP)/final.odb flow/ir_top.tcl \
		$(PART_VIEWS)
	@mkdir -p $(BUILD)/ir
	IR_DB=$(TOP)/final.odb OUT_DIR=$(BUILD)/ir PART_DIR=$(PART) \
		$(OPENROAD) -no_init -no_splash -exit -log $(BUILD)/ir/ir_top.log flow/ir_top.tcl

ir-top: $(BUILD)/ir/ir_summary.txt

# One feed point a bump with the bumps 160 um apart must break the limit. Pads 80 um apart still passed (2.01% on
# VDD on the first routed top), so they make no bad input.
ir-top-selftest: $(TOP)/final.odb $(PART_VIEWS)
	@mkdir -p $(BUILD)/flow/selftest/ir
	@status=0; log=$(BUILD)/flow/selftest/ir/ir_top.log; \
	IR_DB=$(TOP)/final.odb OUT_DIR=$(BUILD)/flow/selftest/ir PART_DIR=$(PART) IR_CASES="point160 160 point" \
		$(OPENROAD) -no_init -no_splash -exit flow/ir_top.tcl > $$log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "^IR CHECK FAILED: point160" $$log; then \
		grep -E "^point160 +(VDD|VSS) worst|^IR CHECK" $$log; echo "selftest passed: the sparse bumps broke the limit"; \
	else \
		grep -E "^IR CHECK|Error" $$log; echo "selftest FAILED: status $$status"; exit 1; \
	fi

# The sign-off's power sources for the top are the same bump points, written by a generator into an included file.
bumps: $(BUILD)/ir/pad40.VDD.vsrc $(BUILD)/ir/pad40.VSS.vsrc scripts/bump_sources.py
	$(PYTHON) scripts/bump_sources.py --vdd $(BUILD)/ir/pad40.VDD.vsrc --vss $(BUILD)/ir/pad40.VSS.vsrc \
		--output signoff/scfr_top.bumps.toml

# BUFFER READ LATENCY
# The input buffer's unit bench measures the read latency at its ports, address sampled to data registered,
# and fails on any read that is not READ_LATENCY cycles.
buffer-latency:
	SCFR_BENCH_BUILD=$(BUILD)/tb_unit tests/run_bench.sh unit

# SIGN-OFF
# Both levels from the committed files to GDS with the partition's views, the command at each level (the
# partition first: the top's levels check reads its run), and the project's own checks of what the command
# doesn't measure, each with the self-test that shows it failing on a bad input.
signoff-part: $(PART)/final.odb $(PART)/final.gds $(PART)/synth.v $(VIEWS)
	$(SIGNOFF) run signoff/scfr_part.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)

signoff-top: signoff-part $(TOP)/final.odb $(TOP)/final.gds $(TOP_RTL_DIR)/synth.v $(PART_VIEWS) $(VIEWS_TOP)
	$(SIGNOFF) run signoff/scfr_top.toml -D build=$(BUILD) -j $(SIGNOFF_JOBS)

SIGNOFF_CHECKS := flat-timing liberty-vs-flat check-slvt check-floorplan-final check-withdrawn scan-sim-part \
	scan-sim-top buffer-latency ir-top clock-report-part clock-report-top reset-xcheck reset-structure check-pin-order
SIGNOFF_SELFTESTS := eco-markers-selftest flat-timing-selftest liberty-vs-flat-selftest check-slvt-selftest check-floorplan-selftest \
	check-withdrawn-selftest ir-top-selftest clock-report-selftest scan-sim-selftest reset-structure-selftest \
	check-pin-order-selftest check-pin-order-selftest-top

check-floorplan-final: $(PART)/final.odb $(TOP)/final.odb
	$(call check_floorplan,scfr_part,$(PART)/final.odb)
	$(call check_floorplan,scfr_top,$(TOP)/final.odb)

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --build $(BUILD)/xcheck

# RESET STRUCTURE
# Every asynchronously cleared flop must reach logic only through two plain flops, with test_mode and
# scan_en held at 0. The partition's netlist of the same stage stands in for its instances.
# The configuration port's READY flops must be 0 at the first edge at which the reset clears the port, so they
# read the configuration synchronizer's first plain stage through their input logic (--lookahead). They sample
# it a full cfg_clk cycle after it, as its second plain stage does.
# $(1) top netlist, $(2) partition netlist, $(3) report name; sets status to 1 or 2 on a failure
RESET_LOOKAHEAD := --lookahead 'u_config.write_ready*' --lookahead 'u_config.read_ready*'
reset_structure = log=$(BUILD)/reset_structure/$(3).log; \
	$(PYTHON) scripts/check_reset_structure.py $(1) --top scfr_top --module-netlist $(2) $(RESET_LOOKAHEAD) \
		--liberty-dir $(KIT)/lib/NLDM --report $(BUILD)/reset_structure/$(3).txt > $$log 2>&1 || status=$$?; \
	grep -v -e "^OFFENDING PATH" -e "^asynchronous flop" $$log || true; \
	{ grep -m 10 "^OFFENDING PATH" $$log || true; } | cut -c1-400; \
	echo "every offending path: $(BUILD)/reset_structure/$(3).txt";

reset-structure: $(TOP_RTL_DIR)/synth.v $(PART)/synth.v $(KIT_READY)
	@mkdir -p $(BUILD)/reset_structure; status=0; \
	$(call reset_structure,$(TOP_RTL_DIR)/synth.v,$(PART)/synth.v,synth) \
	$(if $(wildcard $(TOP)/final.v),$(call reset_structure,$(TOP)/final.v,$(or $(wildcard $(PART)/final.v),$(PART)/synth.v),final)) \
	exit $$status

# The planted netlist must fail on its three paths and no other, the good one pass, and a netlist
# without an asynchronous flop or with an unreadable line must stop the check (status 2). In the lookahead
# netlist only the gate before the listed flop may pass, and a lookahead name that no path reaches fails.
RESET_SELFTEST := tests/cases/reset_structure
reset-structure-selftest: $(KIT_READY)
	@mkdir -p $(BUILD)/reset_structure/selftest
	@dir=$(BUILD)/reset_structure/selftest; check="$(PYTHON) scripts/check_reset_structure.py --top reset_top \
		--liberty-dir $(KIT)/lib/NLDM"; \
	bad=0; good=0; empty=0; broken=0; \
	$$check $(RESET_SELFTEST)/bad_netlist.v > $$dir/bad.log 2>&1 || bad=$$?; \
	$$check $(RESET_SELFTEST)/good_netlist.v > $$dir/good.log 2>&1 || good=$$?; \
	$$check $(RESET_SELFTEST)/no_async.v > $$dir/no_async.log 2>&1 || empty=$$?; \
	$$check $(RESET_SELFTEST)/unparsable.v > $$dir/unparsable.log 2>&1 || broken=$$?; \
	lookahead=0; unused=0; \
	$$check $(RESET_SELFTEST)/lookahead_netlist.v --lookahead 'u_grant*' > $$dir/lookahead.log 2>&1 || lookahead=$$?; \
	$$check $(RESET_SELFTEST)/good_netlist.v --lookahead 'u_missing*' > $$dir/unused.log 2>&1 || unused=$$?; \
	grep -h -e "^OFFENDING" -e "^RESET STRUCTURE" $$dir/bad.log $$dir/good.log $$dir/no_async.log $$dir/unparsable.log \
		$$dir/lookahead.log $$dir/unused.log; \
	granted=$$(grep -c "^OFFENDING PATH.*-> u_other_gate/A$$" $$dir/lookahead.log || true); \
	lookahead_paths=$$(grep -c "^OFFENDING PATH" $$dir/lookahead.log || true); \
	found=$$(grep "^OFFENDING PATH" $$dir/bad.log | grep -o -e "-> u_direct_gate/A$$" -e "-> u_early_icg/ENA$$" \
		-e "-> u_block/u_block_gate/A$$" | sort -u | wc -l); \
	paths=$$(grep -c "^OFFENDING PATH" $$dir/bad.log || true); \
	if [ $$bad -eq 1 ] && [ $$found -eq 3 ] && [ $$paths -eq 3 ] && [ $$good -eq 0 ] && [ $$empty -eq 2 ] \
		&& [ $$broken -eq 2 ] && [ $$lookahead -eq 1 ] && [ $$granted -eq 1 ] && [ $$lookahead_paths -eq 1 ] \
		&& [ $$unused -eq 1 ]; then \
		echo "selftest passed: the three planted paths failed, the good netlist passed, the empty and the unreadable netlists stopped the check, only the unlisted lookahead failed, and an unused lookahead name failed"; \
	else \
		echo "selftest FAILED: status $$bad ($$found of 3 planted paths, $$paths in all), $$good, $$empty, $$broken, lookahead $$lookahead ($$granted of 1, $$lookahead_paths in all), unused $$unused"; exit 1; \
	fi

# Chain 3 of the partition broken at its 100th flop must fail the shift simulation.
scan-sim-selftest: $(PART)/final.v $(PART)/scan_chains.txt $(KIT_READY)
	@status=0; log=$(BUILD)/scan_sim/selftest.log; mkdir -p $(BUILD)/scan_sim; \
	$(PYTHON) scripts/scan_shift_sim.py --top scfr_part --netlist $(PART)/final.v --chains $(PART)/scan_chains.txt \
		--kit $(KIT) --work $(BUILD)/scan_sim/selftest --break-chain 3 --break-position 100 > $$log 2>&1 || status=$$?; \
	tail -n 3 $$log; \
	if [ $$status -ne 0 ] && grep -q "FAIL" $$log; then echo "selftest passed: the broken chain failed"; \
	else echo "selftest FAILED: status $$status"; exit 1; fi

# Each check runs to its end even when another fails, and the target fails if any did.
signoff: signoff-top
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) $(SIGNOFF_SELFTESTS)

# CONTINUOUS INTEGRATION
# The function checks of both levels, the model and unit tests, the partition through placement with the flow's
# checks, and the early sign-off of both levels, as parallel groups. The partition goes on from the stitched
# global placement through repair and legalization, because keep-outs and taps are only judged on legal cells.
ci:
	@mkdir -p $(BUILD)/ci
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ABSTRACT_STAGE=place \
		ci-function-part ci-function-top ci-tests ci-flow ci-early-top

ci-function-part:
	$(SIGNOFF) run signoff/scfr_part.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/ci/part_function

ci-function-top:
	$(SIGNOFF) run signoff/scfr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out $(BUILD)/ci/top_function

ci-tests: check-withdrawn-selftest reset-structure-selftest
	$(PYTHON) tests/model/test_model.py
	SCFR_BENCH_BUILD=$(BUILD)/tb tests/run_bench.sh
	SCFR_BENCH_BUILD=$(BUILD)/tb_ones SCFR_BENCH_START=ones tests/run_bench.sh
	SCFR_BENCH_BUILD=$(BUILD)/tb_seed2 SCFR_BENCH_START=2 tests/run_bench.sh
	BUILD_DIR=$(abspath $(BUILD))/config_unit sh tests/unit/config/run.sh
	$(PYTHON) tests/unit/datapath/run_datapath_test.py --taps 2 3 4 5 --build-dir $(BUILD)/datapath
	$(PYTHON) scripts/reset_xcheck.py --build $(BUILD)/xcheck

ci-flow: $(PART)/place.odb $(PART)/place.v $(PART)/scan_chains.txt $(TOP_RTL_DIR)/synth.v
	$(PYTHON) scripts/check_withdrawn.py $(PART)/synth.v $(PART)/place.v $(TOP_RTL_DIR)/synth.v
	@mkdir -p $(BUILD)/reset_structure; status=0; $(call reset_structure,$(TOP_RTL_DIR)/synth.v,$(PART)/synth.v,synth) exit $$status
	$(call check_floorplan,scfr_part,$(PART)/place.odb)
	$(call floorplan_selftest,scfr_part,$(PART)/place.odb,$(PART)/scan_chains.txt,)
	$(SIGNOFF) run signoff/scfr_part.toml -D build=$(BUILD) --early $(PART)/place.odb --out $(BUILD)/ci/part_early

ci-early-top: $(TOP_RTL_DIR)/synth.v $(PART_VIEWS)
	$(SIGNOFF) run signoff/scfr_top.toml -D build=$(BUILD) --early $(TOP_RTL_DIR)/synth.v --out $(BUILD)/ci/top_early

clean-part:
	rm -rf $(PART)

clean-top:
	rm -rf $(TOP)
