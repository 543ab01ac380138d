# ============================================================================
# views.mk : hand-off views of slice and top, and their manifest
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

VIEWS_DIR      ?= $(BUILD)/views
VIEWS_WORK     ?= $(BUILD)/views_work
VIEWS_RECORDS  := $(VIEWS_WORK)/records
VIEWS_PYTHON   ?= $(or $(PYTHON_EXE),python3)

# Final databases, the slice's from its ECO where there is one
VIEWS_SLICE_DB := $(SLICE_WORK)/results/asap7/ars_slice/$(SLICE_VARIANT)/6_final.odb
TOP_VARIANT     = $(if $(wildcard $(TOP_WORK)/results/asap7/ars_top/eco/6_final.odb),eco,base)
VIEWS_TOP_DB   := $(TOP_WORK)/results/asap7/ars_top/$(TOP_VARIANT)/6_final.odb

VIEWS_CORNERS  := slow typ fast
VIEWS_MODES    := func shift capture bist

# One SPEF for each density model of the platform's extraction rules
VIEWS_RCX_RULES  ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RCX_MODELS := $(shell sed -n 's/^DensityModel  *\([0-9][0-9]*\).*/\1/p' $(VIEWS_RCX_RULES) 2>/dev/null)

# Each session writes its logs and scratch files beside the records, away
# from the levels' own run folders.
VIEWS_SLICE_RUN = $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VARIANT) LOG_DIR=$(VIEWS_WORK)/logs/slice \
                  OBJECTS_DIR=$(VIEWS_WORK)/objects/slice VIEW_DIR=$(VIEWS_DIR) run
VIEWS_TOP_RUN   = $(TOP_FLOW) FLOW_VARIANT=$(TOP_VARIANT) LOG_DIR=$(VIEWS_WORK)/logs/top \
                  OBJECTS_DIR=$(VIEWS_WORK)/objects/top VIEW_DIR=$(VIEWS_DIR) run

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

VIEWS_GDS        := $(VIEWS_DIR)/ars_top.gds
VIEWS_LEF        := $(VIEWS_DIR)/ars_slice.lef $(VIEWS_DIR)/ars_top.lef
VIEWS_SLICE_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ars_slice_$(corner).lib)
VIEWS_TOP_LIBS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/ars_top_$(corner).lib)
VIEWS_SLICE_V    := $(VIEWS_DIR)/ars_slice.v $(VIEWS_DIR)/ars_slice_pg.v
VIEWS_TOP_V      := $(VIEWS_DIR)/ars_top.v $(VIEWS_DIR)/ars_top_pg.v
VIEWS_SLICE_SPEF := $(foreach model,$(VIEWS_RCX_MODELS),$(VIEWS_DIR)/ars_slice_rcx$(model).spef)
VIEWS_TOP_SPEF   := $(foreach model,$(VIEWS_RCX_MODELS),$(VIEWS_DIR)/ars_top_rcx$(model).spef)
VIEWS_SLICE_SDC  := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ars_slice_$(mode).sdc)
VIEWS_TOP_SDC    := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/ars_top_$(mode).sdc)

# Each view with the target that builds it
VIEWS_EXPECT := $(addsuffix =views-gds,$(VIEWS_GDS)) \
                $(addsuffix =views-lef,$(VIEWS_LEF)) \
                $(addsuffix =views-lib,$(VIEWS_SLICE_LIBS) $(VIEWS_TOP_LIBS)) \
                $(addsuffix =views-netlist,$(VIEWS_SLICE_V) $(VIEWS_TOP_V)) \
                $(addsuffix =views-spef,$(VIEWS_SLICE_SPEF) $(VIEWS_TOP_SPEF)) \
                $(addsuffix =views-sdc,$(VIEWS_SLICE_SDC) $(VIEWS_TOP_SDC))

# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

views_comma          := ,

VIEWS_MACRO_NOTE     := The macro fakeregfile_128x64 has a typical Liberty only, which the slice reads at \
                        every corner. The Liberty views, and timing on the SPEF views at SS or FF, rest on its \
                        typical arcs.
VIEWS_CORNER_NOTE    := $(if $(filter 1,$(words $(VIEWS_RCX_MODELS))),The platform's extraction rules \
                        (rcx_patterns.rules) hold one corner only$(views_comma) density model \
                        $(VIEWS_RCX_MODELS)$(views_comma) so this is the only SPEF of its level and every timing \
                        corner reads it.)
VIEWS_EXCEPTION_NOTE := The timing model leaves out path exceptions given with -through or -to, such as \
                        the bounds on the synchronizers and the multicycle paths to the scan outputs, so it \
                        can be tighter than flat timing.
VIEWS_NETLIST_NOTE   := The netlist with supply pins keeps the fill, tap and decap cells for LVS. The plain \
                        one leaves out the physical-only cells, as the flow's own final netlist does.
VIEWS_HELPER_NOTE    := The sign-off helper /opt/signoff/sdc.tcl stays a source line. For a timer without \
                        OpenSTA's inner commands it returns early from its own file, which would end \
                        an SDC that held it inline. It must be readable where the SDC is read.

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

define views_newline


endef

VIEWS_COMMIT  = $(shell git -C $(ROOT) rev-parse HEAD)
VIEWS_CHANGES = $(strip $(shell git -C $(ROOT) status --porcelain | wc -l))

# A record holds a view's target, command, commit and inputs, and the notes
# that the manifest attaches to it. It is written before the command runs,
# so that a failed view still has one, and the size and time of the view are
# added once it is built.
#   $(1) view  $(2) target  $(3) command  $(4) names of note variables
define views_record_text
target: $(2)
command: $(subst $(ROOT)/,,$(3))
log: $(call views_log,$(3))
commit: $(VIEWS_COMMIT)
changes: $(VIEWS_CHANGES)$(foreach source,$^,$(views_newline)source: $(source))$(foreach name,$(4),$(if $($(name)),$(views_newline)note: $(strip $($(name)))))
endef

# The log of a session that the flow's run target starts
views_log = $(if $(filter RUN_LOG_NAME_STEM=%,$(1)),$(patsubst LOG_DIR=%,%,$(filter LOG_DIR=%,$(1)))/$(patsubst \
            RUN_LOG_NAME_STEM=%,%,$(filter RUN_LOG_NAME_STEM=%,$(1))).log)

# A dry run writes no records.
views_record = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),,$(shell mkdir -p $(VIEWS_RECORDS))$(file \
               >$(VIEWS_RECORDS)/$(notdir $(1)),$(views_record_text)))

# A view that fails is removed, so that no part of it is handed on.
#   $(1) target  $(2) command  $(3) views, where the command writes more than $@
#   $(4) names of note variables
define views_build
$(foreach view,$(or $(3),$@),$(call views_record,$(view),$(1),$(2),$(4)))
@rm -f $(or $(3),$@)
$(2) || { rm -f $(or $(3),$@); echo "views: $(notdir $(or $(3),$@)) not built by make $(1)$(if $(call views_log,$(2)), (log $(call views_log,$(2))))" >&2; exit 1; }
@for view in $(or $(3),$@); do printf 'built: %s\n' "$$(stat -c '%s %Y' $$view)" >> $(VIEWS_RECORDS)/$$(basename $$view); done
endef

$(VIEWS_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The top's final GDS already holds the slices' layout.
VIEWS_GDS_COMMAND = cp -p $< $@ && $(VIEWS_PYTHON) scripts/views_manifest.py check-gds \
                    --layout $@ --top ars_top --cell ars_slice --count 6

$(VIEWS_GDS): $(TOP_FINAL)/ars_top.gds | $(VIEWS_DIR)
	$(call views_build,views-gds,$(VIEWS_GDS_COMMAND))

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

VIEWS_TOP_LEF_COMMAND = $(VIEWS_TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/views_lef.tcl RUN_LOG_NAME_STEM=views_lef

$(VIEWS_DIR)/ars_slice.lef: $(SLICE_WORK)/views/ars_slice.lef | $(VIEWS_DIR)
	$(call views_build,views-lef,cp -p $< $@)

$(VIEWS_DIR)/ars_top.lef: $(VIEWS_TOP_DB) flow/views_lef.tcl | $(VIEWS_DIR)
	$(call views_build,views-lef,$(VIEWS_TOP_LEF_COMMAND))

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# One session for each corner, on the first extraction corner's SPEF. A top
# without that SPEF gets no Liberty either.
VIEWS_TIMING_SPEF      = $(firstword $(VIEWS_TOP_SPEF))
VIEWS_TOP_LIB_COMMAND  = $(VIEWS_TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/views_timing.tcl \
                         RUN_LOG_NAME_STEM=views_timing_$* CORNERS=$* VIEW_SPEF=$(VIEWS_TIMING_SPEF)

$(VIEWS_SLICE_LIBS): $(VIEWS_DIR)/ars_slice_%.lib: $(SLICE_WORK)/views/ars_slice_%.lib | $(VIEWS_DIR)
	$(call views_build,views-lib,cp -p $< $@,,VIEWS_MACRO_NOTE)

$(VIEWS_TOP_LIBS): $(VIEWS_DIR)/ars_top_%.lib: $(VIEWS_TOP_DB) $(TOP_RESULTS)/6_final.sdc $(VIEWS_TIMING_SPEF) \
                   flow/views_timing.tcl | $(VIEWS_DIR)
	$(call views_build,views-lib,$(VIEWS_TOP_LIB_COMMAND),,VIEWS_MACRO_NOTE VIEWS_EXCEPTION_NOTE)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

VIEWS_SLICE_V_COMMAND = $(VIEWS_SLICE_RUN) RUN_SCRIPT=$(ROOT)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist
VIEWS_TOP_V_COMMAND   = $(VIEWS_TOP_RUN) RUN_SCRIPT=$(ROOT)/flow/views_netlist.tcl RUN_LOG_NAME_STEM=views_netlist

$(VIEWS_SLICE_V) &: $(VIEWS_SLICE_DB) flow/views_netlist.tcl | $(VIEWS_DIR)
	$(call views_build,views-netlist,$(VIEWS_SLICE_V_COMMAND),$(VIEWS_SLICE_V),VIEWS_NETLIST_NOTE)

$(VIEWS_TOP_V) &: $(VIEWS_TOP_DB) flow/views_netlist.tcl | $(VIEWS_DIR)
	$(call views_build,views-netlist,$(VIEWS_TOP_V_COMMAND),$(VIEWS_TOP_V),VIEWS_NETLIST_NOTE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

VIEWS_SPEF_ARGS          = RUN_SCRIPT=$(ROOT)/flow/views_spef.tcl RUN_LOG_NAME_STEM=views_spef_rcx$* \
                           RCX_RULES=$(VIEWS_RCX_RULES) VIEW_RCX_MODEL=$* VIEW_SPEF=$@
VIEWS_SLICE_SPEF_COMMAND = $(VIEWS_SLICE_RUN) $(VIEWS_SPEF_ARGS)
VIEWS_TOP_SPEF_COMMAND   = $(VIEWS_TOP_RUN) $(VIEWS_SPEF_ARGS)

$(VIEWS_SLICE_SPEF): $(VIEWS_DIR)/ars_slice_rcx%.spef: $(VIEWS_SLICE_DB) flow/views_spef.tcl | $(VIEWS_DIR)
	$(call views_build,views-spef,$(VIEWS_SLICE_SPEF_COMMAND),,VIEWS_CORNER_NOTE VIEWS_MACRO_NOTE)

$(VIEWS_TOP_SPEF): $(VIEWS_DIR)/ars_top_rcx%.spef: $(VIEWS_TOP_DB) flow/views_spef.tcl | $(VIEWS_DIR)
	$(call views_build,views-spef,$(VIEWS_TOP_SPEF_COMMAND),,VIEWS_CORNER_NOTE VIEWS_MACRO_NOTE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode as the sign-off runs read it, with the level's shared file
# written in place of its source line, as for the layout's SDC.
VIEWS_INLINE_SDC = awk '/^source .*info script/ { while ((getline line < "$(word 2,$^)") > 0) print line; next } { print }' $< > $@

$(VIEWS_SLICE_SDC): $(VIEWS_DIR)/ars_slice_%.sdc: constraints/ars_slice_%.sdc constraints/ars_slice.sdc | $(VIEWS_DIR)
	$(call views_build,views-sdc,$(VIEWS_INLINE_SDC),,VIEWS_HELPER_NOTE)

$(VIEWS_TOP_SDC): $(VIEWS_DIR)/ars_top_%.sdc: constraints/ars_top_%.sdc constraints/ars_top.sdc | $(VIEWS_DIR)
	$(call views_build,views-sdc,$(VIEWS_INLINE_SDC),,VIEWS_HELPER_NOTE)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-files views-gds views-lef views-lib views-netlist views-spef views-sdc

views-gds:     $(VIEWS_GDS)
views-lef:     $(VIEWS_LEF)
views-lib:     $(VIEWS_SLICE_LIBS) $(VIEWS_TOP_LIBS)
views-netlist: $(VIEWS_SLICE_V) $(VIEWS_TOP_V)
views-sdc:     $(VIEWS_SLICE_SDC) $(VIEWS_TOP_SDC)

views-spef: $(VIEWS_SLICE_SPEF) $(VIEWS_TOP_SPEF)
	$(if $(VIEWS_RCX_MODELS),,$(error views: no DensityModel in $(VIEWS_RCX_RULES), so no SPEF can be extracted))

views-files: views-gds views-lef views-spef views-lib views-netlist views-sdc

# Pairs of inputs that a current run writes in this order. The manifest
# warns of any pair out of order.
VIEWS_ORDER   := $(VIEWS_TOP_DB):$(TOP_RESULTS)/5_route.odb \
                 $(VIEWS_TOP_DB):$(SLICE_WORK)/views/ars_slice.lef \
                 $(TOP_FINAL)/ars_top.gds:$(SLICE_FINAL)/ars_slice.gds \
                 $(foreach view,ars_slice.lef $(notdir $(VIEWS_SLICE_LIBS)),$(SLICE_WORK)/views/$(view):$(VIEWS_SLICE_DB))

# Inputs with the targets that write them
VIEWS_ORIGINS := $(VIEWS_SLICE_DB)=gds-slice $(TOP_FINAL)/ars_top.gds=gds-top $(VIEWS_TOP_DB)=gds-top \
                 $(TOP_RESULTS)/6_final.sdc=gds-top \
                 $(foreach view,ars_slice.lef $(notdir $(VIEWS_SLICE_LIBS)),$(SLICE_WORK)/views/$(view)=views-slice) \
                 $(foreach view,$(VIEWS_TOP_SPEF),$(view)=views-spef)

# The main inputs of each view, by which the manifest tells why a view is
# missing
VIEWS_NEEDS   := $(VIEWS_GDS):$(TOP_FINAL)/ars_top.gds \
                 $(VIEWS_DIR)/ars_slice.lef:$(SLICE_WORK)/views/ars_slice.lef \
                 $(foreach view,$(VIEWS_SLICE_LIBS),$(view):$(SLICE_WORK)/views/$(notdir $(view))) \
                 $(foreach view,$(VIEWS_SLICE_V) $(VIEWS_SLICE_SPEF),$(view):$(VIEWS_SLICE_DB)) \
                 $(foreach view,$(VIEWS_DIR)/ars_top.lef $(VIEWS_TOP_V) $(VIEWS_TOP_SPEF) $(VIEWS_TOP_LIBS),$(view):$(VIEWS_TOP_DB)) \
                 $(foreach view,$(VIEWS_TOP_LIBS),$(view):$(VIEWS_TIMING_SPEF))

# The manifest is written after a failed view too, and lists it as missing,
# so make goes on past failures and the target fails at the end.
views:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k views-files || status=1; \
	$(VIEWS_PYTHON) scripts/views_manifest.py write --root $(ROOT) --records $(VIEWS_RECORDS) \
	  --output $(VIEWS_DIR)/MANIFEST.rst --keep-source /opt/signoff/sdc.tcl \
	  $(addprefix --expect ,$(VIEWS_EXPECT)) $(addprefix --needs ,$(VIEWS_NEEDS)) \
	  $(addprefix --origin ,$(VIEWS_ORIGINS)) \
	  $(addprefix --newer ,$(VIEWS_ORDER)) || status=1; \
	if [ $$status -ne 0 ]; then echo "views: failed, see $(VIEWS_DIR)/MANIFEST.rst" >&2; fi; \
	exit $$status
