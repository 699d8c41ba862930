# HAND-OFF VIEWS
# Included anywhere in a makefile, these targets leave its default goal as it was. They take
# the final databases that the own checks take (CHECK_DEC_DB, CHECK_TOP_DB) and the names of
# the runs that made them.
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)
HANDOFF_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HANDOFF_FLOW  ?= $(if $(FLOW_HOME),$(FLOW_HOME),/opt/orfs/flow)
CHECK_DEC_DB  ?= $(HANDOFF_ROOT)/build/fdt_dec/results/asap7/fdt_dec/base/6_final.odb
CHECK_TOP_DB  ?= $(HANDOFF_ROOT)/build/fdt_top/results/asap7/fdt_top/base/6_final.odb
HANDOFF_DEC_RUN ?=
HANDOFF_TOP_RUN ?=
HANDOFF_TEXT  ?= $(HANDOFF_ROOT)/handoff
HANDOFF_BUILD ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CROSSING_DOC ?= $(HANDOFF_ROOT)/doc/crossing_report.rst

HANDOFF_LEVELS  = fdt_dec fdt_top
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES   = func shift
HANDOFF_DB_fdt_dec  = $(CHECK_DEC_DB)
HANDOFF_DB_fdt_top  = $(CHECK_TOP_DB)
HANDOFF_GDS_fdt_dec = $(dir $(CHECK_DEC_DB))6_final.gds
HANDOFF_GDS_fdt_top = $(dir $(CHECK_TOP_DB))6_final.gds
HANDOFF_RUN_fdt_dec = $(HANDOFF_DEC_RUN)
HANDOFF_RUN_fdt_top = $(HANDOFF_TOP_RUN)

# Netlist and parasitics of each level, as the own checks read them
HANDOFF_VIEWS_fdt_dec = CHECK_NETLIST=$(HANDOFF_BUILD)/fdt_dec/fdt_dec.v CHECK_SPEF=$(HANDOFF_BUILD)/fdt_dec/fdt_dec.spef
HANDOFF_VIEWS_fdt_top = CHECK_NETLIST=$(HANDOFF_BUILD)/fdt_top/fdt_top.v CHECK_SPEF=$(HANDOFF_BUILD)/fdt_top/fdt_top.spef \
                        CHECK_PART_NETLIST=$(HANDOFF_BUILD)/fdt_dec/fdt_dec.v CHECK_PART_SPEF=$(HANDOFF_BUILD)/fdt_dec/fdt_dec.spef

HANDOFF_ODB = FLOW_HOME=$(HANDOFF_FLOW) openroad -no_splash -exit -threads 1
HANDOFF_STA = FLOW_HOME=$(HANDOFF_FLOW) sta -no_splash -exit -threads 1
HANDOFF_LOGS = $(HANDOFF_BUILD)/logs

# One session with its log. It fails unless it exits 0 and prints its line of success.
define handoff_session
@mkdir -p $(HANDOFF_LOGS)
@cd $(HANDOFF_ROOT) && { $(2); } > $(HANDOFF_LOGS)/$@.log 2>&1 && grep -q "^$(1)" $(HANDOFF_LOGS)/$@.log \
    || { tail -5 $(HANDOFF_LOGS)/$@.log; echo "FAIL: $@, see $(HANDOFF_LOGS)/$@.log"; exit 1; }
@grep -h "^$(1)" $(HANDOFF_LOGS)/$@.log
endef

HANDOFF_LIBS   = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),handoff-lib-$(level)-$(corner)))
HANDOFF_SDCS   = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),handoff-sdc-$(level)-$(mode)))
HANDOFF_CLOCKS = $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,SS FF,handoff-clocks-$(level)-$(corner)))

.PHONY: handoff handoff-inputs handoff-manifest handoff-dividers handoff-faults crossing-report \
        $(addprefix handoff-views-,$(HANDOFF_LEVELS)) $(addprefix handoff-gds-,$(HANDOFF_LEVELS)) \
        $(addprefix handoff-pins-,$(HANDOFF_LEVELS)) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_CLOCKS)

handoff: handoff-manifest

# INPUTS
# Both databases with their GDS, written from them, and the names of their runs.
handoff-inputs:
	@for level in $(HANDOFF_LEVELS); do \
	    case $$level in fdt_dec) db=$(CHECK_DEC_DB); gds=$(HANDOFF_GDS_fdt_dec); run="$(HANDOFF_DEC_RUN)";; \
	                    fdt_top) db=$(CHECK_TOP_DB); gds=$(HANDOFF_GDS_fdt_top); run="$(HANDOFF_TOP_RUN)";; esac; \
	    test -s "$$db" || { echo "FAIL: no database $$db"; exit 1; }; \
	    test -s "$$gds" || { echo "FAIL: no GDS $$gds"; exit 1; }; \
	    test "$$gds" -nt "$$db" || { echo "FAIL: $$gds is older than $$db"; exit 1; }; \
	    test -n "$$run" || { echo "FAIL: name the run of $$db (HANDOFF_DEC_RUN, HANDOFF_TOP_RUN)"; exit 1; }; \
	done

# NETLISTS, PARASITICS AND GDS
# The logic netlist and the SPEF come from the own checks' view writer, the netlist with fill,
# taps and decaps and its supply pins from the same session.
$(addprefix handoff-views-,$(HANDOFF_LEVELS)): handoff-views-%: handoff-inputs
	$(call handoff_session,HANDOFF VIEWS WRITTEN,CHECK_DB=$(HANDOFF_DB_$*) CHECK_OUT=$(HANDOFF_BUILD)/$* \
	    $(HANDOFF_ODB) scripts/handoff/views.tcl)

$(addprefix handoff-gds-,$(HANDOFF_LEVELS)): handoff-gds-%: handoff-inputs
	mkdir -p $(HANDOFF_BUILD)/$*
	cp $(HANDOFF_GDS_$*) $(HANDOFF_BUILD)/$*/$*.gds

# LEF AND LIBERTY
# One OpenROAD session a corner, functional mode, without a driving cell. The top reads the
# partition's Liberty of the same corner.
HANDOFF_TIMING = HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(2) HANDOFF_DB=$$(cat $(HANDOFF_BUILD)/$(1)/$(1).database) \
                 HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(1)_$(2).spef HANDOFF_PART_LIB=$(HANDOFF_TEXT)/fdt_dec/fdt_dec_$(2).lib

$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff-lib-fdt_dec-$(corner): handoff-views-fdt_dec))
$(foreach corner,$(HANDOFF_CORNERS),$(eval handoff-lib-fdt_top-$(corner): handoff-views-fdt_top handoff-lib-fdt_dec-$(corner)))

$(HANDOFF_LIBS): handoff-lib-%:
	$(call handoff_session,HANDOFF TIMING MODEL WRITTEN,$(call HANDOFF_TIMING,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) \
	    HANDOFF_WRITE=model HANDOFF_OUT=$(HANDOFF_TEXT)/$(word 1,$(subst -, ,$*))/$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).lib \
	    $(HANDOFF_ODB) scripts/handoff/timing_views.tcl)

# SDC
# Each level's constraints as its timer holds them in each mode at SS, with the port budgets and
# the reference registers that they count from.
$(foreach mode,$(HANDOFF_MODES),$(eval handoff-sdc-fdt_dec-$(mode): handoff-views-fdt_dec))
$(foreach mode,$(HANDOFF_MODES),$(eval handoff-sdc-fdt_top-$(mode): handoff-views-fdt_top handoff-lib-fdt_dec-SS))

$(HANDOFF_SDCS): handoff-sdc-%:
	$(call handoff_session,HANDOFF SDC WRITTEN,$(call HANDOFF_TIMING,$(word 1,$(subst -, ,$*)),SS) \
	    HANDOFF_WRITE=sdc HANDOFF_MODE=$(word 2,$(subst -, ,$*)) \
	    HANDOFF_OUT=$(HANDOFF_TEXT)/$(word 1,$(subst -, ,$*))/$(word 1,$(subst -, ,$*))_$(word 2,$(subst -, ,$*)).sdc \
	    $(HANDOFF_ODB) scripts/handoff/timing_views.tcl)

# PIN ORDER
$(addprefix handoff-pins-,$(HANDOFF_LEVELS)): handoff-pins-%: handoff-sdc-%-func handoff-sdc-%-shift
	$(call handoff_session,HANDOFF PINS WRITTEN,HANDOFF_DB=$(HANDOFF_DB_$*) HANDOFF_RUN="run $(HANDOFF_RUN_$*)" \
	    HANDOFF_SDC_FUNC=$(HANDOFF_TEXT)/$*/$*_func.sdc HANDOFF_SDC_SHIFT=$(HANDOFF_TEXT)/$*/$*_shift.sdc \
	    HANDOFF_OUT=$(HANDOFF_TEXT)/$*/$*_pins.rst $(HANDOFF_ODB) scripts/handoff/pins.tcl)

# INSERTION DELAYS
# The port registers' clock arrival for the neighbours, then the own clock check of the level.
# A clock check that finds misses still writes its table, which the hand-off carries.
handoff-clocks-fdt_dec-SS handoff-clocks-fdt_dec-FF: handoff-views-fdt_dec
handoff-clocks-fdt_top-SS handoff-clocks-fdt_top-FF: handoff-views-fdt_top handoff-views-fdt_dec

$(HANDOFF_CLOCKS): handoff-clocks-%:
	$(call handoff_session,HANDOFF INSERTION WRITTEN,CHECK_LEVEL=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	    CHECK_MODE=func CHECK_CLOCKS=propagated CHECK_OUT=$(HANDOFF_BUILD)/clocks $(HANDOFF_VIEWS_$(word 1,$(subst -, ,$*))) \
	    HANDOFF_RUN="run $(HANDOFF_RUN_$(word 1,$(subst -, ,$*)))" \
	    HANDOFF_OUT=$(HANDOFF_TEXT)/$(word 1,$(subst -, ,$*))/$(word 1,$(subst -, ,$*))_insertion_$(word 2,$(subst -, ,$*)).rst \
	    $(HANDOFF_STA) scripts/handoff/insertion.tcl)
	rm -f $(HANDOFF_BUILD)/clocks/clock_tree_$(subst -,_,$*).rpt
	$(call handoff_session,CLOCK TREE CHECK,CHECK_LEVEL=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	    CHECK_MODE=func CHECK_CLOCKS=propagated CHECK_OUT=$(HANDOFF_BUILD)/clocks $(HANDOFF_VIEWS_$(word 1,$(subst -, ,$*))) \
	    $(HANDOFF_STA) scripts/checks/clock_tree.tcl || grep -q "^CLOCK TREE CHECK FAILED" $(HANDOFF_LOGS)/$@.log)
	cp $(HANDOFF_BUILD)/clocks/clock_tree_$(subst -,_,$*).rpt \
	    $(HANDOFF_TEXT)/$(word 1,$(subst -, ,$*))/$(word 1,$(subst -, ,$*))_clock_tree_$(word 2,$(subst -, ,$*)).rpt

# CROSSING REPORT
# The own crossing check at SS and FF in both modes on the hand-off views, then the document.
# The generator fails on a false or excepted crossing, or a session that wrote no table.
CROSSING_LEVELS  ?= $(HANDOFF_LEVELS)
CROSSING_OUT     ?= $(HANDOFF_BUILD)/crossings
CROSSING_SDC_fdt_dec ?= $(HANDOFF_ROOT)/constraints/fdt_dec.sdc
CROSSING_SDC_fdt_top ?= $(HANDOFF_ROOT)/constraints/fdt_top.sdc
CROSSING_SESSIONS = $(foreach level,$(CROSSING_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,crossing-$(level)-$(mode)-$(corner))))
CROSSING_STEM = crossings_$(word 1,$(subst -, ,$*))_$(if $(filter func,$(word 2,$(subst -, ,$*))),,shift_)$(word 3,$(subst -, ,$*))

$(foreach session,$(filter crossing-fdt_dec-%,$(CROSSING_SESSIONS)),$(eval $(session): handoff-views-fdt_dec))
$(foreach session,$(filter crossing-fdt_top-%,$(CROSSING_SESSIONS)),$(eval $(session): handoff-views-fdt_top handoff-views-fdt_dec))

.PHONY: $(CROSSING_SESSIONS)
$(CROSSING_SESSIONS): crossing-%:
	mkdir -p $(CROSSING_OUT) $(HANDOFF_LOGS)
	rm -f $(CROSSING_OUT)/$(CROSSING_STEM).tsv
	cd $(HANDOFF_ROOT) && CHECK_LEVEL=$(word 1,$(subst -, ,$*)) CHECK_MODE=$(word 2,$(subst -, ,$*)) CHECK_CORNER=$(word 3,$(subst -, ,$*)) \
	    CHECK_CLOCKS=propagated CHECK_OUT=$(CROSSING_OUT) CHECK_SDC=$(CROSSING_SDC_$(word 1,$(subst -, ,$*))) \
	    $(HANDOFF_VIEWS_$(word 1,$(subst -, ,$*))) $(HANDOFF_STA) scripts/checks/crossings.tcl > $(HANDOFF_LOGS)/$@.log 2>&1; \
	    grep -h "^CROSSING REPORT\|^FAIL" $(HANDOFF_LOGS)/$@.log || echo "$@ ended without a verdict, see $(HANDOFF_LOGS)/$@.log"

crossing-report: $(CROSSING_SESSIONS)
	cd $(HANDOFF_ROOT) && CROSSING_OUT=$(CROSSING_OUT) CROSSING_LEVELS="$(CROSSING_LEVELS)" CROSSING_DOC=$(HANDOFF_CROSSING_DOC) \
	    CROSSING_COMMIT=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- constraints scripts || echo "+") \
	    CROSSING_RUN_fdt_dec="$(HANDOFF_DEC_RUN)" CROSSING_RUN_fdt_top="$(HANDOFF_TOP_RUN)" \
	    tclsh scripts/handoff/crossing_report.tcl

# RESET SIMULATION OF THE DIVIDERS
# On the hand-off netlists without physical cells, with the kit's cell models.
HANDOFF_CELLS = $(HANDOFF_BUILD)/cells

handoff-dividers: handoff-views-fdt_dec handoff-views-fdt_top
	cd $(HANDOFF_ROOT) && FLOW_HOME=$(HANDOFF_FLOW) bash scripts/sim/kit_cells.sh $(HANDOFF_CELLS)
	cd $(HANDOFF_ROOT) && SIM_CELLS=$(HANDOFF_CELLS) bash scripts/handoff/dividers.sh $(HANDOFF_BUILD)/fdt_top/fdt_top.v \
	    $(HANDOFF_BUILD)/fdt_dec/fdt_dec.v $(HANDOFF_BUILD)/dividers "runs $(HANDOFF_DEC_RUN) and $(HANDOFF_TOP_RUN)"
	mkdir -p $(HANDOFF_TEXT)
	cp $(HANDOFF_BUILD)/dividers/excerpt.txt $(HANDOFF_TEXT)/dividers.txt
	cp $(HANDOFF_BUILD)/dividers/dividers.png $(HANDOFF_TEXT)/dividers.png

# MANIFEST
# Fails on any view or report missing.
handoff-manifest: $(addprefix handoff-views-,$(HANDOFF_LEVELS)) $(addprefix handoff-gds-,$(HANDOFF_LEVELS)) $(HANDOFF_LIBS) \
                  $(HANDOFF_SDCS) $(addprefix handoff-pins-,$(HANDOFF_LEVELS)) $(HANDOFF_CLOCKS) crossing-report handoff-dividers
	cd $(HANDOFF_ROOT) && HANDOFF_TEXT=$(HANDOFF_TEXT) HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_CROSSING_DOC=$(HANDOFF_CROSSING_DOC) \
	    HANDOFF_DEC_DB=$(CHECK_DEC_DB) HANDOFF_TOP_DB=$(CHECK_TOP_DB) HANDOFF_DEC_RUN="$(HANDOFF_DEC_RUN)" \
	    HANDOFF_TOP_RUN="$(HANDOFF_TOP_RUN)" bash scripts/handoff/manifest.sh

# FAULT TESTS
handoff-faults: handoff-views-fdt_dec handoff-views-fdt_top
	cd $(HANDOFF_ROOT) && HANDOFF_BUILD=$(HANDOFF_BUILD) FLOW_HOME=$(HANDOFF_FLOW) CHECK_DEC_DB=$(CHECK_DEC_DB) \
	    HANDOFF_DEC_RUN="$(HANDOFF_DEC_RUN)" bash tests/faults/handoff_faults.sh

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
