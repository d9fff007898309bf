# Hand-off views

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD   ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_SCRIPTS := $(HANDOFF_ROOT)/scripts/handoff
HANDOFF_CASES   := $(HANDOFF_ROOT)/tests/cases/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
PYTHON_EXE      ?= /opt/eda/bin/python

# The views are built from the final databases as they stand, and never
# start a flow stage. HANDOFF_RESULTS_LEVEL points a level elsewhere.
HANDOFF_RESULTS_lnk_port ?= $(HANDOFF_ROOT)/build/flow/lnk_port/results/asap7/lnk_port/base
HANDOFF_RESULTS_lnk_top  ?= $(HANDOFF_ROOT)/build/flow/lnk_top/results/asap7/lnk_top/base
handoff_results = $(HANDOFF_RESULTS_$(1))
handoff_dir = $(HANDOFF_BUILD)/$(1)
signoff_spef = $(HANDOFF_ROOT)/build/signoff/$(1)/parasitics/$(2).spef

# The partition's views feed the top's timing model and read-back
PORT_HANDOFF := $(call handoff_dir,lnk_port)
port_liberty = HANDOFF_PORT_LIBERTY=$(PORT_HANDOFF)/lnk_port_$(1).lib
port_lef = HANDOFF_PORT_LEF=$(PORT_HANDOFF)/lnk_port.lef

handoff_openroad = openroad -no_splash -exit -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/$(1).tcl

# Files of a level's hand-off
handoff_files = 6_final.odb 6_final.gds gds_cells.txt $(1).lef $(1).v $(1)_physical.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).sdc))

.PHONY: handoff handoff-lnk_port handoff-lnk_top handoff-check handoff-check-bad-input

handoff: handoff-lnk_port handoff-lnk_top

handoff-lnk_port handoff-lnk_top: handoff-%: $(HANDOFF_BUILD)/%/MANIFEST.txt

# Level rules: database, GDS, netlists, parasitics and constraints. The
# arguments are the level, the cells that its GDS must place, its own
# abstract where it writes one, and the flow target that builds its database.
define handoff_level
# Stop at a missing flow result instead of building it
$(call handoff_results,$(1))/6_final.odb $(call handoff_results,$(1))/6_final.gds:
	@echo "$$@ is missing; build it with make $(4), which this target does not start" >&2
	@exit 1

$(call handoff_dir,$(1))/6_final.odb: $(call handoff_results,$(1))/6_final.odb
	mkdir -p $$(@D)
	cp $$< $$@

# Copy the GDS and check its cells before it counts as handed off
$(call handoff_dir,$(1))/6_final.gds $(call handoff_dir,$(1))/gds_cells.txt &: $(call handoff_results,$(1))/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$(@D)/6_final.gds.part
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/gds_cells.py $$(@D)/6_final.gds.part $(1) $(2) | tee $$(@D)/gds_cells.txt; \
	  test $$$${PIPESTATUS[0]} -eq 0
	mv $$(@D)/6_final.gds.part $$(@D)/6_final.gds

$(call handoff_dir,$(1))/$(1).v $(call handoff_dir,$(1))/$(1)_physical.v $(3) &: $(call handoff_dir,$(1))/6_final.odb
	HANDOFF_LEVEL=$(1) HANDOFF_DB=$$< HANDOFF_OUT=$$(@D) HANDOFF_ABSTRACT=$(if $(3),1,0) $(call handoff_openroad,netlists)

# Take the sign-off command's parasitics where they were extracted from this
# database and divide the hierarchy with '/', else extract them here. The
# top's sign-off SPEF divides with '|' and names the tree buffers of
# hierarchical clock nets (clkbuf_0_u_band/u_bank0/buffer_clk) unescaped,
# which OpenSTA reads as a path and leaves 854 cells unannotated.
$(call handoff_dir,$(1))/$(1)_%.spef: $(call handoff_dir,$(1))/6_final.odb
	if [ -f $(call signoff_spef,$(1),$$*) ] && [ $(call signoff_spef,$(1),$$*) -nt $(call handoff_results,$(1))/6_final.odb ] && \
	  head -c 4096 $(call signoff_spef,$(1),$$*) | grep -q '^\*DIVIDER /'; then \
	  echo "handoff: $$* parasitics from $(call signoff_spef,$(1),$$*)"; \
	  cp $(call signoff_spef,$(1),$$*) $$@; \
	else \
	  HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$$* HANDOFF_DB=$$< HANDOFF_SPEF=$$@ $(call handoff_openroad,parasitics); \
	fi

$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
$(call handoff_dir,$(1))/$(1)_$(mode)_$(corner).sdc: $(call handoff_dir,$(1))/6_final.odb $(call handoff_dir,$(1))/$(1)_$(corner).spef $(if $(2),$(PORT_HANDOFF)/lnk_port_$(corner).lib)
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) HANDOFF_DB=$$< HANDOFF_SPEF=$$(word 2,$$^) \
	  HANDOFF_SDC=$$@ $(if $(2),$(call port_liberty,$(corner))) $(call handoff_openroad,constraints)
))

$(call handoff_dir,$(1))/MANIFEST.txt: $(addprefix $(call handoff_dir,$(1))/,$(call handoff_files,$(1)))
	$(PYTHON) $(HANDOFF_SCRIPTS)/manifest.py $$(@D) $(call handoff_files,$(1))
endef

# The partition has its abstract and timing views from the flow; the top
# writes its own and must hold eight merged partitions
$(eval $(call handoff_level,lnk_port,,,views-lnk_port))
$(eval $(call handoff_level,lnk_top,lnk_port=8,$(call handoff_dir,lnk_top)/lnk_top.lef,eco3-lnk_top))

# Partition abstract and timing views, which must not predate its database
handoff_port_views := lnk_port.lef $(foreach corner,$(HANDOFF_CORNERS),lnk_port_$(corner).lib)

$(addprefix $(call handoff_results,lnk_port)/,$(handoff_port_views)):
	@echo "$@ is missing; build it with make views-lnk_port, which this target does not start" >&2
	@exit 1

$(addprefix $(PORT_HANDOFF)/,$(handoff_port_views)): $(PORT_HANDOFF)/%: $(call handoff_results,lnk_port)/%
	@if [ $< -ot $(call handoff_results,lnk_port)/6_final.odb ]; then \
	  echo "handoff: $< is older than the final database; run make views-lnk_port" >&2; exit 1; \
	fi
	mkdir -p $(@D)
	cp $< $@

# Top timing views, one corner a session, on its own parasitics
$(call handoff_dir,lnk_top)/lnk_top_%.lib: $(call handoff_dir,lnk_top)/6_final.odb $(call handoff_dir,lnk_top)/lnk_top_%.spef $(PORT_HANDOFF)/lnk_port_%.lib
	HANDOFF_LEVEL=lnk_top HANDOFF_CORNER=$* HANDOFF_DB=$< HANDOFF_SPEF=$(word 2,$^) HANDOFF_LIBERTY=$@ \
	  $(call port_liberty,$*) $(call handoff_openroad,timing_model)

# Read-back of every view in a fresh session each, as an integrator reads
# them. Every session runs, and the level fails at the end if any failed.
read_abstract = CHECK_OUT=$(2)/readback HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_VIEWS=$(2) \
  $(call handoff_openroad,read_abstract)
read_timing = CHECK_OUT=$(2)/readback HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_MODE=$(4) HANDOFF_VIEWS=$(2) \
  $(if $(filter lnk_top,$(1)),$(call port_liberty,$(3)) $(port_lef)) $(call handoff_openroad,read_timing)
read_back = rm -rf $(2)/readback; status=0; \
  $(foreach corner,$(HANDOFF_CORNERS),$(call read_abstract,$(1),$(2),$(corner)) || status=1; \
    $(foreach mode,$(HANDOFF_MODES),$(call read_timing,$(1),$(2),$(corner),$(mode)) || status=1;)) \
  $(PYTHON) $(HANDOFF_SCRIPTS)/read_back_summary.py $(2) || status=1; \
  exit $$status

.PHONY: handoff-check-lnk_port handoff-check-lnk_top

handoff-check: handoff-check-lnk_port handoff-check-lnk_top

handoff-check-lnk_port handoff-check-lnk_top: handoff-check-%: handoff-%
	$(call read_back,$*,$(call handoff_dir,$*))

# Bad inputs: a copy of the partition's views with an abstract and
# constraints that leave out the pin net_tx_valid, truncated parasitics, and
# a summary of a folder that holds no reports. Each must fail.
HANDOFF_TESTS := $(HANDOFF_BUILD)/tests
handoff_expect = output=$$($(2) 2>&1); status=$$?; echo "$$output" | tail -4; \
  if [ $$status -ne 0 ] && echo "$$output" | grep -q '$(1)'; then echo "== failed as expected"; \
  else echo "== expected '$(1)', got exit $$status"; exit 1; fi

handoff-check-bad-input: handoff-lnk_port
	@rm -rf $(HANDOFF_TESTS) && mkdir -p $(HANDOFF_TESTS)/lnk_port
	@$(PYTHON) $(HANDOFF_CASES)/break_views.py $(PORT_HANDOFF) $(HANDOFF_TESTS)/lnk_port
	@echo "== abstract without net_tx_valid against the SS timing view"
	@$(call handoff_expect,timing view pins not in the abstract .* FAIL,$(call read_abstract,lnk_port,$(HANDOFF_TESTS)/lnk_port,SS))
	@echo "== constraints without the input delays of net_tx_valid"
	@$(call handoff_expect,check_setup findings .* FAIL,$(call read_timing,lnk_port,$(HANDOFF_TESTS)/lnk_port,FF,func))
	@echo "== parasitics cut after half of their nets"
	@$(call handoff_expect,drivers with loads but no parasitics .* FAIL,$(call read_timing,lnk_port,$(HANDOFF_TESTS)/lnk_port,SS,func))
	@echo "== parasitics cut inside a net"
	@$(call handoff_expect,timing_func_TT: CANNOT RUN,$(call read_timing,lnk_port,$(HANDOFF_TESTS)/lnk_port,TT,func))
	@echo "== summary of views that were never read back"
	@rm -rf $(HANDOFF_TESTS)/lnk_port/readback
	@$(call handoff_expect,read-back of lnk_port: FAIL,$(PYTHON) $(HANDOFF_SCRIPTS)/read_back_summary.py $(HANDOFF_TESTS)/lnk_port)

# Cells and area by unit for the specification. UNIT_DB_LEVEL names another
# database, and UNIT_RUN_LEVEL the run that made it, for the table's caption.
UNIT_DB_lnk_port  ?= $(call handoff_results,lnk_port)/6_final.odb
UNIT_DB_lnk_top   ?= $(call handoff_results,lnk_top)/6_final.odb
UNIT_RUN_lnk_port ?= -
UNIT_RUN_lnk_top  ?= -
UNIT_AREA_BUILD   := $(HANDOFF_BUILD)/unit_area

unit-area: $(UNIT_DB_lnk_port) $(UNIT_DB_lnk_top)
	$(foreach level,lnk_port lnk_top,UNIT_LEVEL=$(level) UNIT_DB=$(UNIT_DB_$(level)) \
	  UNIT_TABLE=$(UNIT_AREA_BUILD)/$(level).tsv $(call handoff_openroad,unit_area) &&) true
	$(PYTHON) $(HANDOFF_SCRIPTS)/unit_table.py $(HANDOFF_ROOT)/doc/unit_area.rst \
	  $(foreach level,lnk_port lnk_top,$(UNIT_AREA_BUILD)/$(level).tsv '$(UNIT_RUN_$(level))')
