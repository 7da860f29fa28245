# HAND-OFF VIEWS
# Every view is rebuilt from the final database of the run, and no stage of the flow is run here.
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow fast
# The models of the other modes are written only to be compared with this one, unless a run hands them
# off too (HANDOFF_HANDED_MODES).
HANDOFF_MODEL_MODE := func
HANDOFF_HANDED_MODES ?=
HANDOFF_SDC_TOLERANCE := 0.5
# Guard in ps on the model's checks and early clock-to-output arcs against the top's port drivers, which
# left the 2.2 model up to 1.4 ps optimistic without it (flow/handoff_liberty.tcl).
HANDOFF_MODEL_GUARD := 2
HANDOFF_OBSTRUCTION_LAYERS := M1 M2 M3 M4 M5 M6 M7
HANDOFF_SUPPLY_LAYERS := M8 M9
HANDOFF_FINAL := $(FINAL_DB) $(FINAL_DEF) $(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_GDS) \
  $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_REPORTS := $(foreach mode,$(HANDOFF_MODES),$(FINAL_DIR)/timing_$(mode).txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(foreach kind,setup hold limits skew,$(FINAL_DIR)/$(mode)_$(corner)_$(kind).txt)))
HANDOFF_ENV = env RUN=$(RUN) FINAL_DB=$(FINAL_DB) FINAL_SPEF_STEM=$(FINAL_DIR)/$(DESIGN_NAME) \
  HANDOFF_WORK_DIR=$(HANDOFF_WORK) NUM_CORES=$(NUM_CORES)
HANDOFF_FAIL_ON = --fail-on 'WARNING STA-[0-9]+\] .* not found' --fail-on '^\[ERROR'
# Liberty of one corner, for a shell loop over $$corner.
HANDOFF_CORNER_LIBS = $$(case $$corner in (slow) echo '$(LIB_FILES)';; (fast) echo '$(FAST_LIB_FILES)';; esac)

.PHONY: handoff handoff-start handoff-sdc handoff-sdc-check handoff-liberty handoff-abstract handoff-copy handoff-reports \
        handoff-views
.NOTPARALLEL: handoff

# The views are those of release 3.0 unless HANDOFF_RUN names another run: g1100_lp for release 2.2,
# g1100_eco2 for release 2.1, g1100 for release 2.0, eco1 for release 1.1, current for release 1.0.
# Each run's modes take its own SDC pair.
HANDOFF_RUN ?= g1100_wide
ifeq ($(RUN),$(HANDOFF_RUN))
handoff: handoff-start handoff-sdc handoff-sdc-check handoff-liberty handoff-abstract handoff-copy handoff-reports \
  handoff-views
else
handoff:
	$(MAKE) --no-print-directory handoff RUN=$(HANDOFF_RUN)
endif

# The old views go first, so that a view that is not written again cannot pass for a new one.
handoff-start:
	@for file in $(HANDOFF_FINAL) $(HANDOFF_REPORTS); do \
	  [ -e $$file ] || { echo "handoff: $$file is missing, the final stage of run $(RUN) has not been built" >&2; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)

# SDC
handoff-sdc:
	@for mode in $(HANDOFF_MODES); do \
	  $(STAGE) --name handoff-sdc-$$mode --stamp $(HANDOFF_WORK)/.stamp-sdc-$$mode --log $(HANDOFF_WORK)/sdc_$$mode.log \
	    --inputs $(FINAL_DB) $(CURDIR)/constraints/$(HANDOFF_SDC_PREFIX)$$mode.sdc flow/handoff_sdc.tcl flow/handoff_slack.tcl flow/corners.tcl \
	    --outputs $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$${mode}_$(corner).sdc \
	      $(HANDOFF_WORK)/sdc_$${mode}_$(corner)_model.sdc) $(HANDOFF_WORK)/sdc_$${mode}_reference.tsv \
	      $(HANDOFF_WORK)/sdc_$${mode}_ports.tsv \
	    $(HANDOFF_FAIL_ON) \
	    -- $(HANDOFF_ENV) MODE=$$mode MODE_SDC=$(CURDIR)/constraints/$(HANDOFF_SDC_PREFIX)$$mode.sdc HANDOFF_SDC_DIR=$(HANDOFF_DIR)/sdc \
	      $(PNR_COMMAND) flow/handoff_sdc.tcl || exit 1; \
	done

# Every pair is compared before the target fails, so that the table is whole.
handoff-sdc-check:
	@failed=; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  rm -f $(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.tsv $(HANDOFF_WORK)/sdc_check_ports_$${mode}_$$corner.tsv; \
	  $(STAGE) --name handoff-sdc-check-$$mode-$$corner --stamp $(HANDOFF_WORK)/.stamp-sdc-check-$$mode-$$corner \
	    --log $(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.log \
	    --inputs $(FINAL_DB) $(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$${mode}_$$corner.sdc $(HANDOFF_WORK)/sdc_$${mode}_reference.tsv \
	      $(HANDOFF_WORK)/sdc_$${mode}_ports.tsv flow/handoff_sdc_check.tcl flow/handoff_corner.tcl flow/handoff_slack.tcl \
	    --outputs $(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.tsv $(HANDOFF_WORK)/sdc_check_ports_$${mode}_$$corner.tsv \
	    $(HANDOFF_FAIL_ON) \
	    -- $(HANDOFF_ENV) MODE=$$mode CORNER=$$corner CORNER_LIB_FILES="$(HANDOFF_CORNER_LIBS)" \
	      MODE_SDC=$(CURDIR)/constraints/$(HANDOFF_SDC_PREFIX)$$mode.sdc HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(DESIGN_NAME)_$${mode}_$$corner.sdc \
	      HANDOFF_REFERENCE=$(HANDOFF_WORK)/sdc_$${mode}_reference.tsv \
	      HANDOFF_PORT_REFERENCE=$(HANDOFF_WORK)/sdc_$${mode}_ports.tsv \
	      HANDOFF_COMPARISON=$(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.tsv \
	      HANDOFF_PORT_COMPARISON=$(HANDOFF_WORK)/sdc_check_ports_$${mode}_$$corner.tsv \
	      HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
	      $(PNR_COMMAND) flow/handoff_sdc_check.tcl || failed="$$failed $$mode/$$corner"; \
	  [ -s $(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.tsv ] && tail -n +2 $(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.tsv; \
	done; done; \
	if [ -n "$$failed" ]; then echo "handoff: the hand-off SDC does not give the project SDC's slack at:$$failed" >&2; exit 1; fi

# LIBERTY
handoff-liberty:
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  case " $(HANDOFF_MODEL_MODE) $(HANDOFF_HANDED_MODES) " in \
	    *" $$mode "*) folder=$(HANDOFF_DIR)/lib;; \
	    *) folder=$(HANDOFF_WORK);; \
	  esac; \
	  $(STAGE) --name handoff-liberty-$$mode-$$corner --stamp $(HANDOFF_WORK)/.stamp-liberty-$$mode-$$corner \
	    --log $(HANDOFF_WORK)/liberty_$${mode}_$$corner.log \
	    --inputs $(FINAL_DB) $(HANDOFF_WORK)/sdc_$${mode}_$${corner}_model.sdc $(HANDOFF_WORK)/sdc_check_ports_$${mode}_$$corner.tsv \
	      flow/handoff_liberty.tcl flow/handoff_corner.tcl \
	    --outputs $$folder/$(DESIGN_NAME)_$${mode}_$$corner.lib $(HANDOFF_WORK)/$(DESIGN_NAME)_$${mode}_$${corner}_corrections.tsv \
	    $(HANDOFF_FAIL_ON) \
	    -- $(HANDOFF_ENV) CORNER=$$corner CORNER_LIB_FILES="$(HANDOFF_CORNER_LIBS)" \
	      MODEL_SDC=$(HANDOFF_WORK)/sdc_$${mode}_$${corner}_model.sdc LIBERTY_FILE=$$folder/$(DESIGN_NAME)_$${mode}_$$corner.lib \
	      HANDOFF_CREDIT_TABLE=$(HANDOFF_WORK)/sdc_check_ports_$${mode}_$$corner.tsv HANDOFF_MODEL_GUARD=$(HANDOFF_MODEL_GUARD) \
	      $(PNR_COMMAND) flow/handoff_liberty.tcl || exit 1; \
	done; done

# LEF AND NETLIST WITH SUPPLY PINS
handoff-abstract:
	@$(STAGE) --name handoff-abstract --stamp $(HANDOFF_WORK)/.stamp-abstract --log $(HANDOFF_WORK)/abstract.log \
	  --inputs $(FINAL_DB) flow/handoff_abstract.tcl \
	  --outputs $(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef $(HANDOFF_DIR)/netlist/$(DESIGN_NAME)_pg.v \
	  $(HANDOFF_FAIL_ON) \
	  -- $(HANDOFF_ENV) SUPPLY_PIN_LAYERS='$(HANDOFF_SUPPLY_LAYERS)' ABSTRACT_LEF=$(HANDOFF_DIR)/lef/$(DESIGN_NAME).lef \
	    PG_NETLIST=$(HANDOFF_DIR)/netlist/$(DESIGN_NAME)_pg.v $(PNR_COMMAND) flow/handoff_abstract.tcl

# FINAL STAGE'S OWN FILES
handoff-copy:
	mkdir -p $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/reports
	cp $(FINAL_GDS) $(HANDOFF_DIR)/gds/
	cp $(FINAL_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/netlist/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef) $(HANDOFF_DIR)/spef/
	cp $(HANDOFF_REPORTS) $(HANDOFF_DIR)/reports/

# The project's own report, on the final database whatever stage the run has reached since.
handoff-reports:
	$(MAKE) --no-print-directory stall-broadcast RUN=$(RUN) OWN_STAGE_DIR=$(FINAL_DIR) OWN_REPORTS=$(HANDOFF_DIR)/reports

# CHECKS AND LIST OF VIEWS
handoff-views:
	$(PYTHON_EXE) scripts/handoff_views.py --handoff $(HANDOFF_DIR) --final $(FINAL_DIR) --design $(DESIGN_NAME) --run $(RUN) \
	  --tech-lef $(TECH_LEF) --macro $(MACRO_MASTER) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --model-mode $(HANDOFF_MODEL_MODE) $(if $(strip $(HANDOFF_HANDED_MODES)),--handed-modes $(HANDOFF_HANDED_MODES)) \
	  --obstruction-layers $(HANDOFF_OBSTRUCTION_LAYERS) \
	  --supply-layers $(HANDOFF_SUPPLY_LAYERS) --tolerance $(HANDOFF_SDC_TOLERANCE)

# TOP-LEVEL CHECK OF THE HAND-OFF
# The views are read into a top session that instantiates the block from its LEF and Liberty, and each
# port's slack there is compared with the block's own at the same corner. A difference over the tolerance
# must be listed with its cause, and more slack in the top than in the block by over HANDOFF_TOP_OPTIMISM
# fails whatever the list says.
HANDOFF_TOP_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_TOP_DIR := $(CURDIR)/build/handoff_top
HANDOFF_TOP_TOLERANCE := 5
HANDOFF_TOP_OPTIMISM := 1
HANDOFF_TOP_ALLOWED ?= $(CURDIR)/tests/handoff/allowed_$(HANDOFF_RUN).tsv
HANDOFF_TOP_MODULE := $(DESIGN_NAME)_top_check
HANDOFF_TOP_NETLIST := $(HANDOFF_TOP_DIR)/$(HANDOFF_TOP_MODULE).v
HANDOFF_TOP_FINAL = $(FINAL_DB) $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef)
HANDOFF_TOP_VIEW_FILES = $(HANDOFF_TOP_VIEWS)/lef/$(DESIGN_NAME).lef $(HANDOFF_TOP_VIEWS)/work/sdc_$(HANDOFF_MODEL_MODE)_ports.tsv \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/lib/$(DESIGN_NAME)_$(HANDOFF_MODEL_MODE)_$(corner).lib \
    $(HANDOFF_TOP_VIEWS)/sdc/$(DESIGN_NAME)_$(HANDOFF_MODEL_MODE)_$(corner).sdc)
HANDOFF_TOP_ENV = env RUN=$(RUN) MODE=$(HANDOFF_MODEL_MODE) CORNER=$$corner CORNER_LIB_FILES="$(HANDOFF_CORNER_LIBS)" \
  NUM_CORES=$(NUM_CORES) HANDOFF_TOP_DIR=$(HANDOFF_TOP_DIR)/$$corner FINAL_DB=$(FINAL_DB) \
  FINAL_SPEF_STEM=$(FINAL_DIR)/$(DESIGN_NAME) MODE_SDC=$(CURDIR)/constraints/$(HANDOFF_SDC_PREFIX)$(HANDOFF_MODEL_MODE).sdc \
  HANDOFF_PORT_REFERENCE=$(HANDOFF_TOP_VIEWS)/work/sdc_$(HANDOFF_MODEL_MODE)_ports.tsv \
  BLOCK_LEF=$(HANDOFF_TOP_VIEWS)/lef/$(DESIGN_NAME).lef \
  BLOCK_LIBERTY=$(HANDOFF_TOP_VIEWS)/lib/$(DESIGN_NAME)_$(HANDOFF_MODEL_MODE)_$$corner.lib \
  BLOCK_SDC=$(HANDOFF_TOP_VIEWS)/sdc/$(DESIGN_NAME)_$(HANDOFF_MODEL_MODE)_$$corner.sdc \
  TOP_NETLIST=$(HANDOFF_TOP_NETLIST) TOP_MODULE=$(HANDOFF_TOP_MODULE)

.PHONY: handoff-top test-handoff-top

# Both corners are compared before the target fails, so that both tables are whole.
ifeq ($(RUN),$(HANDOFF_RUN))
handoff-top:
	@for file in $(HANDOFF_TOP_FINAL) $(HANDOFF_TOP_VIEW_FILES) $(HANDOFF_TOP_ALLOWED); do \
	  [ -e $$file ] || { echo "handoff-top: $$file is missing" >&2; exit 1; }; done
	python3 scripts/handoff_top.py --lef $(HANDOFF_TOP_VIEWS)/lef/$(DESIGN_NAME).lef --macro $(DESIGN_NAME) \
	  --top $(HANDOFF_TOP_MODULE) --out $(HANDOFF_TOP_NETLIST)
	@failed=; for corner in $(HANDOFF_CORNERS); do \
	  for view in layout model; do \
	    $(STAGE) --name handoff-top-$$view-$$corner --stamp $(HANDOFF_TOP_DIR)/$$corner/.stamp-$$view \
	      --log $(HANDOFF_TOP_DIR)/$$corner/$$view.log \
	      --inputs $(HANDOFF_TOP_FINAL) $(HANDOFF_TOP_VIEW_FILES) $(HANDOFF_TOP_NETLIST) $(CURDIR)/constraints/$(HANDOFF_SDC_PREFIX)$(HANDOFF_MODEL_MODE).sdc \
	        flow/handoff_top.tcl flow/corners.tcl \
	      --outputs $(HANDOFF_TOP_DIR)/$$corner/$${view}_ports.tsv \
	      $(HANDOFF_FAIL_ON) \
	      -- $(HANDOFF_TOP_ENV) HANDOFF_TOP_VIEW=$$view $(PNR_COMMAND) flow/handoff_top.tcl || exit 1; \
	  done; \
	  python3 scripts/handoff_top_compare.py --layout $(HANDOFF_TOP_DIR)/$$corner/layout_ports.tsv \
	    --model $(HANDOFF_TOP_DIR)/$$corner/model_ports.tsv --allowed $(HANDOFF_TOP_ALLOWED) --corner $$corner --run $(RUN) \
	    --tolerance $(HANDOFF_TOP_TOLERANCE) --optimism $(HANDOFF_TOP_OPTIMISM) --table $(HANDOFF_TOP_DIR)/$$corner/comparison.tsv \
	    --report $(HANDOFF_TOP_DIR)/$$corner/comparison.txt --draft $(HANDOFF_TOP_DIR)/$$corner/unlisted.tsv \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-top: the hand-off views differ from run $(RUN) beyond the list at:$$failed" >&2; exit 1; fi
else
handoff-top:
	$(MAKE) --no-print-directory handoff-top RUN=$(HANDOFF_RUN)
endif

# The run's own libraries and SDC are those of RUN, so the cases run under RUN=$(HANDOFF_RUN) as the check does.
ifeq ($(RUN),$(HANDOFF_RUN))
test-handoff-top:
	env PNR_COMMAND='$(PNR_COMMAND)' HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_TOP_VIEWS=$(HANDOFF_TOP_VIEWS) \
	  HANDOFF_TOP_ALLOWED=$(HANDOFF_TOP_ALLOWED) NUM_CORES=$(NUM_CORES) \
	  MODE_SDC=$(CURDIR)/constraints/$(HANDOFF_SDC_PREFIX)$(HANDOFF_MODEL_MODE).sdc tests/handoff/test_handoff_top.sh
else
test-handoff-top:
	$(MAKE) --no-print-directory test-handoff-top RUN=$(HANDOFF_RUN)
endif
