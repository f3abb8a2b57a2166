THREADS ?= 4
BUILD ?= build
PLATFORM_LIB_DIR := $(CURDIR)/build/platform/lib
CLOCK_GATE_MIN ?= 16
FFT_LENGTHS := 512 1024

ENGINE := zoom_engine
TOP := bagworm_spec
ENGINE_JSON := $(firstword $(wildcard designs/$(ENGINE).json) design.json)
ENGINE_FILES ?= $(shell python3 scripts/design_files.py $(ENGINE_JSON))
TOP_FILES ?= $(shell python3 scripts/design_files.py design.json)
ENGINE_SDC ?= constraints/$(ENGINE)_func.sdc
TOP_SDC ?= constraints/$(TOP)_func.sdc

export FLOW_HOME
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

STAMP := python3 scripts/stamp.py
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# Yosys's own prefix-adder map infers a latch on a loop index that is never used.
YOSYS := yosys -q -w "Latch inferred for signal .*_lcu_han_carlson" -l
COMMON_TCL := flow/platform.tcl flow/common.tcl

.PHONY: FORCE platform ci mutants pictures engine-cells top-cells

platform: build/platform/unpacked
build/platform/unpacked: scripts/unpack_platform.sh
	scripts/unpack_platform.sh $(PLATFORM_LIB_DIR)
	touch $@

# LEVEL RULES
# $(1) target prefix, $(2) design, $(3) RTL files, $(4) SDC, $(5) blackboxed modules,
# $(6) extra floorplan inputs
define level_rules
$(1)_DIR := $(BUILD)/$(2)
$(1)_ENV := FLOW_DIR=$(CURDIR)/flow PLATFORM_LIB_DIR=$(PLATFORM_LIB_DIR) DESIGN=$(2) \
  LEVEL_DIR=$(CURDIR)/$(BUILD)/$(2) THREADS=$(THREADS) SDC_FILE=$(CURDIR)/$(4) \
  ENGINE_ABSTRACT_DIR=$(CURDIR)/$(BUILD)/$(ENGINE)/abstract
$(1)_LEVEL_TCL := $$(filter-out %/cts.tcl %/route.tcl %/eco.tcl %/eco_vt.tcl %/eco_incr.tcl %/eco_wires.tcl %/eco_route_touched.tcl %/final.tcl %/trunks.tcl %/scan_hold.tcl,$$(wildcard flow/$(2)/*.tcl flow/$(2)/budgets/*.tcl))

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-scan $(1)-place $(1)-groute $(1)-cts $(1)-picture $(1)-checks
$(1)-synth: $$($(1)_DIR)/1_synth.v
$(1)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(1)-pdn: $$($(1)_DIR)/3_pdn.odb
$(1)-scan: $$($(1)_DIR)/4_scan.odb
$(1)-place: $$($(1)_DIR)/5_place.odb
$(1)-groute: $$($(1)_DIR)/6_groute.odb
$(1)-cts: $$($(1)_DIR)/6_cts.odb

$$($(1)_DIR)/stamps/synth: FORCE
	@$(STAMP) $$@ flow/synth.tcl flow/abc_delay.script flow/platform.tcl $$(wildcard flow/$(2)/synth_settings.tcl) $(3) \
	  --value CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) --value FILES="$(3)"
$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/synth | build/platform/unpacked
	@test -n "$(3)" || (echo "No RTL file list for $(2)"; false)
	mkdir -p $$($(1)_DIR)/logs
	$$($(1)_ENV) STAGE_DIR=$(CURDIR)/$$($(1)_DIR) REPORT_DIR=$(CURDIR)/$$($(1)_DIR)/reports \
	  SYNTH_FILES="$(3)" SYNTH_BLACKBOXES="$(5)" CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  $(YOSYS) $$($(1)_DIR)/logs/synth.log -c flow/synth.tcl
	mv $$($(1)_DIR)/synth.v $$@
	python3 scripts/cell_report.py $$($(1)_DIR)/reports/synth_stat.txt > $$($(1)_DIR)/reports/synth_cells.txt

# The level's extra inputs (the top's engine views) are prerequisites of the stamp too, so that
# a parallel make from an empty folder builds them before it reads them. The stage takes them
# order-only: their content is in the stamp, and a new checkout gives committed files (the
# engine's engine_pins.tcl) new dates, which must not start the level again.
$$($(1)_DIR)/stamps/floorplan: $$($(1)_DIR)/stamps/synth $(6) FORCE
	@$(STAMP) $$@ $$< flow/floorplan.tcl $(COMMON_TCL) $$($(1)_LEVEL_TCL) $(4) $(6)
$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/stamps/floorplan $$($(1)_DIR)/1_synth.v | $(6)
	$$($(1)_ENV) $(OPENROAD) flow/floorplan.tcl > $$($(1)_DIR)/logs/floorplan.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/floorplan.log; false)

$$($(1)_DIR)/stamps/pdn: $$($(1)_DIR)/stamps/floorplan FORCE
	@$(STAMP) $$@ $$< flow/pdn.tcl
$$($(1)_DIR)/3_pdn.odb: $$($(1)_DIR)/stamps/pdn $$($(1)_DIR)/2_floorplan.odb
	$$($(1)_ENV) $(OPENROAD) flow/pdn.tcl > $$($(1)_DIR)/logs/pdn.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/pdn.log; false)

$$($(1)_DIR)/stamps/scan: $$($(1)_DIR)/stamps/pdn FORCE
	@$(STAMP) $$@ $$< flow/scan.tcl
$$($(1)_DIR)/4_scan.odb: $$($(1)_DIR)/stamps/scan $$($(1)_DIR)/3_pdn.odb
	$$($(1)_ENV) $(OPENROAD) flow/scan.tcl > $$($(1)_DIR)/logs/scan.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/scan.log; false)

$$($(1)_DIR)/stamps/place: $$($(1)_DIR)/stamps/scan FORCE
	@$(STAMP) $$@ $$< flow/place.tcl flow/stitch.tcl
$$($(1)_DIR)/5_place.odb: $$($(1)_DIR)/stamps/place $$($(1)_DIR)/4_scan.odb
	$$($(1)_ENV) $(OPENROAD) flow/place.tcl > $$($(1)_DIR)/logs/place.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/place.log; false)

# Global route only judges the floorplan: overflow is reported in groute.txt, not fatal.
$$($(1)_DIR)/stamps/groute: $$($(1)_DIR)/stamps/place FORCE
	@$(STAMP) $$@ $$< flow/groute.tcl
$$($(1)_DIR)/6_groute.odb: $$($(1)_DIR)/stamps/groute $$($(1)_DIR)/5_place.odb
	$$($(1)_ENV) $(OPENROAD) flow/groute.tcl > $$($(1)_DIR)/logs/groute.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/groute.log; false)
	mkdir -p runs/pictures
	cp $$($(1)_DIR)/reports/$(2)_congestion.png runs/pictures/

# A level with a clock structure of its own (the top's trunk) has its own clock-tree script.
$(1)_CTS_TCL := $$(firstword $$(wildcard flow/$(2)/cts.tcl) flow/cts.tcl)
$$($(1)_DIR)/stamps/cts: $$($(1)_DIR)/stamps/place FORCE
	@$(STAMP) $$@ $$< $$($(1)_CTS_TCL) flow/clock_trim.tcl $$(wildcard flow/$(2)/scan_hold.tcl)
$$($(1)_DIR)/6_cts.odb: $$($(1)_DIR)/stamps/cts $$($(1)_DIR)/5_place.odb
	$$($(1)_ENV) $(OPENROAD) $$($(1)_CTS_TCL) > $$($(1)_DIR)/logs/cts.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/cts.log; false)

# ROUTE, ECO AND FINAL
.PHONY: $(1)-route $(1)-eco $(1)-final $(1)-route-picture
$(1)-route: $$($(1)_DIR)/7_route.odb
$(1)-eco: $$($(1)_DIR)/8_eco.odb
$(1)-final: $$($(1)_DIR)/final/$(2).lef

# The top repairs before its global route, so it has a route script of its own.
$(1)_ROUTE_TCL := $$(firstword $$(wildcard flow/$(2)/route.tcl) flow/route.tcl)
$$($(1)_DIR)/stamps/route: $$($(1)_DIR)/stamps/cts FORCE
	@$(STAMP) $$@ $$< $$($(1)_ROUTE_TCL) $$(wildcard flow/$(2)/trunks.tcl flow/$(2)/scan_hold.tcl)
$$($(1)_DIR)/7_route.odb: $$($(1)_DIR)/stamps/route $$($(1)_DIR)/6_cts.odb
	$$($(1)_ENV) $(OPENROAD) $$($(1)_ROUTE_TCL) > $$($(1)_DIR)/logs/route.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/route.log; false)

# With no fault left on the routed database the ECO writes it unchanged. The top's ECO
# (top_ECO_SCRIPT, below) changes few cells and routes only the nets that it touches.
# $(1)_ECO_SCRIPT names the script; without it a level's flow/LEVEL/eco.tcl or flow/eco.tcl
# serves. The top's older flow/bagworm_spec/eco.tcl (every wire off, E12) and eco_vt.tcl
# (threshold-voltage swaps only, E17c) can still be named.
$(1)_ECO_TCL := $$(or $$($(1)_ECO_SCRIPT),$$(firstword $$(wildcard flow/$(2)/eco.tcl) flow/eco.tcl))
$$($(1)_DIR)/stamps/eco: $$($(1)_DIR)/stamps/route FORCE
	@$(STAMP) $$@ $$< $$($(1)_ECO_TCL) flow/eco_common.tcl $$(if $$(wildcard flow/$(2)/eco.tcl),scripts/route_detours.py) \
	  $$(wildcard flow/$(2)/trunks.tcl flow/$(2)/eco_wires.tcl flow/$(2)/eco_route_touched.tcl)
$$($(1)_DIR)/8_eco.odb: $$($(1)_DIR)/stamps/eco $$($(1)_DIR)/7_route.odb
	$$($(1)_ENV) $(OPENROAD) $$($(1)_ECO_TCL) > $$($(1)_DIR)/logs/eco.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/eco.log; false)

# The top's final stage also streams the engines' layout, so it has a script of its own.
$(1)_FINAL_TCL := $$(firstword $$(wildcard flow/$(2)/final.tcl) flow/final.tcl)
# $(1)_FINAL_SOURCE=7_route streams the routed database without the ECO (top only).
$(1)_SOURCE := $$(or $$($(1)_FINAL_SOURCE),8_eco)
$$($(1)_DIR)/stamps/final: $$($(1)_DIR)/stamps/eco FORCE
	@$(STAMP) $$@ $$< $$($(1)_FINAL_TCL) flow/stream.py $$(if $$($(1)_FINAL_SOURCE),--value FINAL_SOURCE=$$($(1)_FINAL_SOURCE))
$$($(1)_DIR)/9_final.odb: $$($(1)_DIR)/stamps/final $$($(1)_DIR)/$$($(1)_SOURCE).odb
	$$($(1)_ENV) FINAL_SOURCE=$$($(1)_SOURCE) $(OPENROAD) $$($(1)_FINAL_TCL) > $$($(1)_DIR)/logs/final.log 2>&1 || (tail -20 $$($(1)_DIR)/logs/final.log; false)

# Timing views are written one corner a session, from the final database.
$$($(1)_DIR)/stamps/views: $$($(1)_DIR)/stamps/final FORCE
	@$(STAMP) $$@ $$< flow/abstract.tcl
$$($(1)_DIR)/final/$(2).lef: $$($(1)_DIR)/stamps/views $$($(1)_DIR)/9_final.odb
	for corner in SS TT FF; do \
	  $$($(1)_ENV) CORNER=$$$$corner $(OPENROAD) flow/abstract.tcl > $$($(1)_DIR)/logs/abstract_$$$$corner.log 2>&1 || exit 1; \
	done

$(1)-route-picture: $$($(1)_DIR)/7_route.odb
	$$($(1)_ENV) PICTURE_STAGE=7_route $(OPENROAD) flow/picture.tcl > $$($(1)_DIR)/logs/picture_route.log 2>&1
	mkdir -p runs/pictures
	cp $$($(1)_DIR)/reports/$(2)_route.png runs/pictures/

# The timer reports an SDC pattern that matches nothing only as a warning while reading.
$(1)-checks: $$($(1)_DIR)/5_place.odb
	$$($(1)_ENV) $(OPENROAD) flow/checks.tcl > $$($(1)_DIR)/logs/checks.log 2>&1 || (grep FAIL $$($(1)_DIR)/logs/checks.log; false)
	! grep -E "WARNING STA-[0-9]+\].*not found" $$($(1)_DIR)/logs/checks.log
	python3 scripts/check_floorplan.py --reports $$($(1)_DIR)/reports

$(1)-picture: $$($(1)_DIR)/5_place.odb
	$$($(1)_ENV) $(OPENROAD) flow/picture.tcl > $$($(1)_DIR)/logs/picture.log 2>&1
	mkdir -p runs/pictures
	cp $$($(1)_DIR)/reports/$(2)_place.png runs/pictures/

$(1)-cells: $$(foreach n,$(FFT_LENGTHS),$$($(1)_DIR)/fft$$(n)/1_synth.v)
	python3 scripts/cell_report.py --compare $$(foreach n,$(FFT_LENGTHS),$$($(1)_DIR)/fft$$(n)/reports/synth_stat.txt) \
	  | tee $$($(1)_DIR)/reports/cells_by_fft_length.txt

.PRECIOUS: $$($(1)_DIR)/fft%/bagworm_pkg.sv
$$($(1)_DIR)/fft%/bagworm_pkg.sv: rtl/bagworm_pkg.sv
	mkdir -p $$(@D)
	sed -E 's/(FFT_LENGTH = )[0-9]+/\1$$*/' $$< > $$@
	grep -q "FFT_LENGTH = $$*;" $$@

$$($(1)_DIR)/fft%/1_synth.v: $$($(1)_DIR)/fft%/bagworm_pkg.sv $(3) flow/synth.tcl flow/abc_delay.script flow/platform.tcl \
  $$(wildcard flow/$(2)/synth_settings.tcl) | build/platform/unpacked
	mkdir -p $$(@D)/logs
	$$($(1)_ENV) STAGE_DIR=$(CURDIR)/$$(@D) REPORT_DIR=$(CURDIR)/$$(@D)/reports \
	  SYNTH_FILES="$$< $$(filter-out %/bagworm_pkg.sv,$(3))" SYNTH_BLACKBOXES="$(5)" \
	  CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  $(YOSYS) $$(@D)/logs/synth.log -c flow/synth.tcl
	mv $$(@D)/synth.v $$@
endef

$(eval $(call level_rules,engine,$(ENGINE),$(ENGINE_FILES),$(ENGINE_SDC),,flow/bagworm_spec/engine_pins.tcl))
ENGINE_VIEWS := $(BUILD)/$(ENGINE)/abstract/$(ENGINE).lef $(BUILD)/$(ENGINE)/abstract/$(ENGINE)_SS.lib
top_ECO_SCRIPT ?= flow/bagworm_spec/eco_incr.tcl
$(eval $(call level_rules,top,$(TOP),$(TOP_FILES),$(TOP_SDC),$(ENGINE),$(ENGINE_VIEWS)))

# ENGINE ABSTRACT
$(BUILD)/$(ENGINE)/abstract/$(ENGINE)_SS.lib: $(BUILD)/$(ENGINE)/abstract/$(ENGINE).lef

.PHONY: engine-abstract
engine-abstract: $(BUILD)/$(ENGINE)/abstract/$(ENGINE).lef
$(BUILD)/$(ENGINE)/abstract/$(ENGINE).lef: $(BUILD)/$(ENGINE)/final/$(ENGINE).lef
	mkdir -p $(@D)
	cp $< $(foreach corner,SS TT FF,$(engine_DIR)/final/$(ENGINE)_$(corner).lib) $(@D)/

# EARLY ENGINE VIEWS
# From the placed engine, for CI's early run of the top.
ENGINE_EARLY_VIEWS := $(BUILD)/$(ENGINE)/early_views
.PHONY: engine-early-views
engine-early-views: $(ENGINE_EARLY_VIEWS)/$(ENGINE).lef
$(BUILD)/$(ENGINE)/stamps/early_views: $(BUILD)/$(ENGINE)/stamps/place FORCE
	@$(STAMP) $@ $< flow/abstract.tcl
$(ENGINE_EARLY_VIEWS)/$(ENGINE).lef: $(BUILD)/$(ENGINE)/stamps/early_views $(BUILD)/$(ENGINE)/5_place.odb
	for corner in SS TT FF; do \
	  $(engine_ENV) CORNER=$$corner EARLY_VIEW_DIR=$(CURDIR)/$(ENGINE_EARLY_VIEWS) $(OPENROAD) flow/abstract.tcl \
	    > $(engine_DIR)/logs/early_views_$$corner.log 2>&1 || exit 1; \
	done

# CI
# Benches with their coverage and mutants, the model, the engine through placement with its checks, the
# early sign-off of both levels, the engine's scan shift and the four-state simulations. The
# first failure stops the run.
CI_MUTANTS ?= 1
SIGNOFF := signoff run -j $(THREADS)
SIGNOFF_OUT := $(BUILD)/signoff

ci:
	$(SIGNOFF) signoff/$(ENGINE).toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_engine_bench
	$(SIGNOFF) signoff/$(TOP).toml --only lock,design,bench,coverage --out $(SIGNOFF_OUT)/ci_top_bench
ifeq ($(CI_MUTANTS),1)
	$(MAKE) mutants
endif
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	$(MAKE) engine-checks engine-early-views
	$(SIGNOFF) signoff/$(ENGINE).toml --early $(BUILD)/$(ENGINE)/5_place.odb --out $(SIGNOFF_OUT)/ci_engine_early
	$(MAKE) top-synth
	$(SIGNOFF) signoff/$(TOP).toml -D engine_views=$(ENGINE_EARLY_VIEWS) \
	  --early $(BUILD)/$(TOP)/1_synth.v --out $(SIGNOFF_OUT)/ci_top_early
	BUILD=$(BUILD) checks/scan_shift/run.sh $(ENGINE) $(BUILD)/$(ENGINE)/5_place.odb
	checks/fourstate/run.sh $(ENGINE) rtl
	checks/fourstate/run.sh $(TOP) rtl

# OWN CHECKS
.PHONY: scan-shift fourstate
scan-shift: $(BUILD)/$(ENGINE)/5_place.odb $(BUILD)/$(TOP)/5_place.odb
	BUILD=$(BUILD) checks/scan_shift/run.sh $(ENGINE) $(BUILD)/$(ENGINE)/5_place.odb
	BUILD=$(BUILD) checks/scan_shift/run.sh $(TOP) $(BUILD)/$(TOP)/5_place.odb $(BUILD)/$(ENGINE)/5_place.odb

fourstate:
	checks/fourstate/run.sh $(ENGINE) rtl
	checks/fourstate/run.sh $(TOP) rtl

mutants:
	$(SIGNOFF) signoff/$(ENGINE).toml --only mutants --out $(SIGNOFF_OUT)/mutants_engine
	$(SIGNOFF) signoff/$(TOP).toml --only mutants --out $(SIGNOFF_OUT)/mutants_top

pictures: engine-picture top-picture

FORCE:

# SAMPLE LATENCY
# Until the final netlists exist, the placed databases can stand in:
# make sample-latency LATENCY_TOP_NETLIST=build/bagworm_spec/5_place.odb LATENCY_ENGINE_NETLIST=build/zoom_engine/5_place.odb
LATENCY_TOP_NETLIST ?= $(BUILD)/$(TOP)/final/$(TOP).v
LATENCY_ENGINE_NETLIST ?= $(BUILD)/$(ENGINE)/final/$(ENGINE).v
LATENCY_BAD_CASE := tests/cases/sample_latency_bad

.PHONY: sample-latency sample-latency-selftest
sample-latency: build/platform/unpacked
	BUILD=$(BUILD) checks/sample_latency/run.sh $(LATENCY_TOP_NETLIST) $(LATENCY_ENGINE_NETLIST)

sample-latency-selftest: build/platform/unpacked
	mkdir -p $(BUILD)/sample_latency
	BUILD=$(BUILD) checks/sample_latency/run.sh $(LATENCY_BAD_CASE)/$(TOP).v $(LATENCY_BAD_CASE)/$(ENGINE).v \
	  > $(BUILD)/sample_latency/selftest.log 2>&1; test $$? = 1 || (cat $(BUILD)/sample_latency/selftest.log; false)
	grep '^FAIL' $(BUILD)/sample_latency/selftest.log | diff $(LATENCY_BAD_CASE)/expected.txt -

# OWN CHECKS
# The targets that sign-off does not measure, on the final outputs. Every check runs and the
# target fails at the end if any of them failed. The clock checks read the flat timing
# sessions, and the IR check reads the whole sign-off runs of both levels.
ENGINE_FINAL := $(BUILD)/$(ENGINE)/final
TOP_FINAL := $(BUILD)/$(TOP)/final
FLAT_SESSIONS ?= 2                     # flat timing sessions at a time, each several GB
OWN_CHECKS_ENV := BUILD=$(BUILD) THREADS=$(FLAT_SESSIONS) \
  TOP_NETLIST=$(TOP_FINAL)/$(TOP).v ENGINE_NETLIST=$(ENGINE_FINAL)/$(ENGINE).v \
  TOP_SPEF=$(TOP_FINAL)/$(TOP)_CORNER.spef ENGINE_SPEF=$(ENGINE_FINAL)/$(ENGINE)_CORNER.spef \
  TOP_LAYOUT=$(BUILD)/$(TOP)/9_final.odb ENGINE_LAYOUT=$(BUILD)/$(ENGINE)/9_final.odb \
  ENGINE_RUN=$(SIGNOFF_OUT)/engine_full TOP_RUN=$(SIGNOFF_OUT)/top_full

.PHONY: own-checks own-checks-selftest
# OWN_CHECKS picks the layout checks, and OWN_SIMULATIONS=0 leaves out the four-state and
# scan shift simulations, so that make signoff can run the IR check once both sign-off runs
# exist and the rest beside the top's sign-off.
OWN_CHECKS ?= flat_timing clock_skew clock_slew latency_budget utilization cell_mix ir_drop
OWN_SIMULATIONS ?= 1
own-checks: build/platform/unpacked
	@status=0; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(OWN_CHECKS_ENV) checks/$$check/run.sh || status=1; \
	done; \
	test "$(OWN_SIMULATIONS)" = 1 || exit $$status; \
	echo "== fourstate"; \
	ENGINE_NETLIST=$(ENGINE_FINAL)/$(ENGINE).v checks/fourstate/run.sh $(ENGINE) netlist || status=1; \
	TOP_NETLIST=$(TOP_FINAL)/$(TOP).v ENGINE_NETLIST=$(ENGINE_FINAL)/$(ENGINE).v \
	  checks/fourstate/run.sh $(TOP) netlist netlist || status=1; \
	echo "== scan_shift"; \
	BUILD=$(BUILD) checks/scan_shift/run.sh $(ENGINE) $(BUILD)/$(ENGINE)/9_final.odb || status=1; \
	BUILD=$(BUILD) checks/scan_shift/run.sh $(TOP) $(BUILD)/$(TOP)/9_final.odb $(BUILD)/$(ENGINE)/9_final.odb || status=1; \
	exit $$status

own-checks-selftest: build/platform/unpacked
	@status=0; \
	for check in flat_timing utilization ir_drop; do \
	  BUILD=$(BUILD) checks/$$check/selftest.sh || status=1; \
	done; \
	exit $$status

# SIGN-OFF
# Both levels from the checkout to GDS, the whole sign-off of each, then the project's own
# checks on the final outputs. Every part runs, and the target fails if any of them failed.
# Under make -j3 the engine's sign-off runs beside the top's flow, and the own checks that
# read no sign-off run beside the top's sign-off; the IR check, which reads both sign-off
# runs, comes last. Each part leaves its exit status in $(SIGNOFF_OUT)/status.
SIGNOFF_STATUS := $(SIGNOFF_OUT)/status
OWN_LAYOUT_CHECKS := $(filter-out ir_drop,$(OWN_CHECKS))
.PHONY: signoff signoff-engine signoff-top signoff-own signoff-flat
# The engine's sign-off may take fewer jobs, since it runs beside the top's flow.
# SIGNOFF_FLAGS=--record writes the figures of a run of record to runs/signoff.csv.
ENGINE_SIGNOFF_THREADS ?= $(THREADS)
SIGNOFF_FLAGS ?=
signoff-engine: engine-abstract
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/engine
	signoff run -j $(ENGINE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS) signoff/$(ENGINE).toml --out $(SIGNOFF_OUT)/engine_full; echo $$? > $(SIGNOFF_STATUS)/engine

# The top's check of its levels reads the engine's finished run, so the top's sign-off starts
# after the engine's (in run R16 they overlapped, and the top's levels check found the
# engine's run folder being rewritten).
signoff-top: top-final signoff-engine
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/top
	$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/$(TOP).toml --out $(SIGNOFF_OUT)/top_full; echo $$? > $(SIGNOFF_STATUS)/top

signoff-own: engine-abstract top-final
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/own $(SIGNOFF_STATUS)/latency
	$(MAKE) own-checks OWN_CHECKS="$(OWN_LAYOUT_CHECKS)"; echo $$? > $(SIGNOFF_STATUS)/own
	$(MAKE) sample-latency; echo $$? > $(SIGNOFF_STATUS)/latency

# The flat timing summary of record (runs/flat_timing.rst) comes from the hand-off's flat
# sessions at every mode and corner, which make handoff then reuses. RUN names the run in it.
SIGNOFF_RUN = $(or $(RUN),at commit $(shell git rev-parse --short HEAD))
signoff-flat: engine-abstract top-final
	mkdir -p $(SIGNOFF_STATUS)
	rm -f $(SIGNOFF_STATUS)/flat
	$(MAKE) handoff-timing && python3 checks/flat_timing/summary.py --sessions $(HANDOFF_TIMING)/sessions \
	  --modes "$(HANDOFF_MODES)" --corners "$(HANDOFF_CORNERS)" --run "$(SIGNOFF_RUN)" \
	  --output $(FLAT_TIMING_SUMMARY); echo $$? > $(SIGNOFF_STATUS)/flat

signoff: signoff-engine signoff-top signoff-own signoff-flat
	@rm -f $(SIGNOFF_STATUS)/ir; \
	$(MAKE) own-checks OWN_CHECKS=ir_drop OWN_SIMULATIONS=0; echo $$? > $(SIGNOFF_STATUS)/ir; \
	status=0; \
	for part in engine top own latency flat ir; do \
	  code=$$(cat $(SIGNOFF_STATUS)/$$part 2>/dev/null || echo missing); \
	  echo "$$part: $$code"; \
	  test "$$code" = 0 || status=1; \
	done; \
	exit $$status

# LAYOUT PICTURES
# Routing layers and the outline of each level's final GDS.
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
.PHONY: gds-pictures
gds-pictures:
	mkdir -p runs/pictures
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $(ENGINE_FINAL)/$(ENGINE).gds runs/pictures/$(ENGINE)_gds.png --layers 30,40,50,60,100
	$(PYTHON_KLAYOUT) scripts/gds_picture.py $(TOP_FINAL)/$(TOP).gds runs/pictures/$(TOP)_gds.png --layers 50,60,70,100

# HAND-OFF
include mk/handoff.mk
