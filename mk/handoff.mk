# HAND-OFF
# Views of both levels from their final databases, the engine budgets and the flat timing
# tables, with a manifest. RUN names the run whose outputs are handed off:
# make handoff RUN=R15
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_TIMING ?= $(BUILD)/handoff_timing
HANDOFF_TABLES ?= $(BUILD)/handoff_tables
FLAT_TIMING_SUMMARY ?= runs/flat_timing.rst
HANDOFF_STAGES ?= synth floorplan pdn scan place cts route eco final views
HANDOFF_ENGINE_STAGES ?= $(HANDOFF_STAGES)
HANDOFF_TOP_STAGES ?= $(HANDOFF_STAGES)
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_ENGINE_ABSTRACT ?= $(abspath $(BUILD))/$(ENGINE)/abstract
BUDGET_DIR := flow/$(TOP)/budgets

.PHONY: handoff handoff-sdc handoff-timing handoff-tables handoff-selftest handoff-run-name

handoff-run-name:
	@test -n "$(RUN)" || (echo "RUN must name the run whose outputs are handed off, as in make handoff RUN=R15"; false)

# SHIFT CONSTRAINTS
# The final stage writes the func SDC only. The shift SDC is written alike from the final
# database, with the clock tree built. The databases are not prerequisites, because make would
# otherwise rebuild a level whose scripts changed since its run instead of handing it off.
handoff-sdc: | build/platform/unpacked
	for level in $(ENGINE) $(TOP); do \
	  mkdir -p $(BUILD)/$$level/logs; \
	  FLOW_DIR=$(CURDIR)/flow PLATFORM_LIB_DIR=$(PLATFORM_LIB_DIR) DESIGN=$$level LEVEL_DIR=$(abspath $(BUILD))/$$level \
	    THREADS=$(THREADS) SDC_FILE=$(CURDIR)/constraints/$${level}_shift.sdc \
	    ENGINE_ABSTRACT_DIR=$(HANDOFF_ENGINE_ABSTRACT) SDC_OUTPUT=$(abspath $(BUILD))/$$level/final/$${level}_shift.sdc.partial \
	    $(OPENROAD) scripts/write_mode_sdc.tcl > $(BUILD)/$$level/logs/write_shift_sdc.log 2>&1 \
	    || { tail -20 $(BUILD)/$$level/logs/write_shift_sdc.log; exit 1; }; \
	  mv $(BUILD)/$$level/final/$${level}_shift.sdc.partial $(BUILD)/$$level/final/$${level}_shift.sdc; \
	done

# FLAT TIMING
# Every mode at every corner, FLAT_SESSIONS sessions at a time. The verdict of run.sh is kept
# in its log and not judged here, since the tables report the misses. A session that did not
# complete stops the tables.
HANDOFF_TIMING_INPUTS := $(TOP_FINAL)/$(TOP).v $(ENGINE_FINAL)/$(ENGINE).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/$(TOP)_$(corner).spef $(ENGINE_FINAL)/$(ENGINE)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(TOP)_$(mode).sdc) constraints/$(TOP).sdc \
  $(wildcard checks/flat_timing/*.tcl checks/flat_timing/*.py checks/flat_timing/*.sh)

handoff-timing: $(HANDOFF_TIMING)/complete
$(HANDOFF_TIMING)/complete: $(HANDOFF_TIMING_INPUTS) | build/platform/unpacked
	rm -f $@
	mkdir -p $(HANDOFF_TIMING)
	BUILD=$(BUILD) THREADS=$(FLAT_SESSIONS) MODES="$(HANDOFF_MODES)" CORNERS="$(HANDOFF_CORNERS)" \
	  OUT=$(HANDOFF_TIMING)/sessions TOP_NETLIST=$(TOP_FINAL)/$(TOP).v ENGINE_NETLIST=$(ENGINE_FINAL)/$(ENGINE).v \
	  TOP_SPEF=$(TOP_FINAL)/$(TOP)_CORNER.spef ENGINE_SPEF=$(ENGINE_FINAL)/$(ENGINE)_CORNER.spef \
	  checks/flat_timing/run.sh > $(HANDOFF_TIMING)/flat_timing.log 2>&1; \
	  echo "flat timing exit $$?" >> $(HANDOFF_TIMING)/flat_timing.log
	tail -12 $(HANDOFF_TIMING)/flat_timing.log
	touch $@

# TABLES
# Each names the run and its generator.
handoff-tables: handoff-run-name $(HANDOFF_TIMING)/complete handoff-sdc
	rm -rf $(HANDOFF_TABLES)
	python3 checks/flat_timing/summary.py --sessions $(HANDOFF_TIMING)/sessions --modes "$(HANDOFF_MODES)" \
	  --corners "$(HANDOFF_CORNERS)" --run $(RUN) --output $(FLAT_TIMING_SUMMARY)
	python3 scripts/engine_budgets.py --budgets $(BUDGET_DIR) --pins flow/$(TOP)/engine_pins.tcl \
	  --sessions $(HANDOFF_TIMING)/sessions --modes "$(HANDOFF_MODES)" --corner SS \
	  --top-def $(TOP_FINAL)/$(TOP).def --top-netlist $(TOP_FINAL)/$(TOP).v --engine-lef $(ENGINE_FINAL)/$(ENGINE).lef \
	  --engine-sdc func $(ENGINE_FINAL)/$(ENGINE).sdc --engine-sdc shift $(ENGINE_FINAL)/$(ENGINE)_shift.sdc \
	  --run $(RUN) --output $(HANDOFF_TABLES)/budgets
	python3 scripts/boundary_timing.py --sessions $(HANDOFF_TIMING)/sessions --modes "$(HANDOFF_MODES)" \
	  --setup-corners SS --hold-corners "FF TT" --budgets $(BUDGET_DIR) --run $(RUN) \
	  --output $(HANDOFF_TABLES)/boundary > $(HANDOFF_TIMING)/boundary.log || (cat $(HANDOFF_TIMING)/boundary.log; false)

# COLLECTION
# Fails on a view that is missing or empty, and on a level whose stamps name no commit.
handoff: handoff-tables
	python3 scripts/handoff.py --out $(HANDOFF_DIR) \
	  --level $(ENGINE) $(BUILD)/$(ENGINE) "$(HANDOFF_ENGINE_STAGES)" \
	  --level $(TOP) $(BUILD)/$(TOP) "$(HANDOFF_TOP_STAGES)" \
	  $(foreach level,$(ENGINE) $(TOP),--sdc $(level) shift $(BUILD)/$(level)/final/$(level)_shift.sdc \
	    --sdc-source $(level) constraints/$(level)_shift.sdc --sdc-source $(level) constraints/$(level).sdc) \
	  --budgets $(BUDGET_DIR) --top $(TOP) \
	  --generated budgets $(HANDOFF_TABLES)/budgets --generated boundary $(HANDOFF_TABLES)/boundary \
	  --generated timing $(FLAT_TIMING_SUMMARY) \
	  --generator checks/flat_timing --generator scripts/engine_budgets.py --generator scripts/boundary_timing.py \
	  --generator scripts/tables.py --generator scripts/write_mode_sdc.tcl

# SELFTEST
# A level whose database and GDS are missing, whose LEF is empty and whose last stamp is gone.
HANDOFF_BAD_CASE := tests/cases/handoff_bad
handoff-selftest:
	mkdir -p $(BUILD)/handoff_selftest
	python3 scripts/handoff.py --out $(BUILD)/handoff_selftest/out \
	  --level $(ENGINE) $(HANDOFF_BAD_CASE)/$(ENGINE) "$(HANDOFF_STAGES)" \
	  > $(BUILD)/handoff_selftest/selftest.log 2>&1; test $$? = 1 || (cat $(BUILD)/handoff_selftest/selftest.log; false)
	grep '^FAIL' $(BUILD)/handoff_selftest/selftest.log | diff $(HANDOFF_BAD_CASE)/expected.txt -
	test ! -e $(BUILD)/handoff_selftest/out
