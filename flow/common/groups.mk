# Worst slack of each path group, one session a mode and corner, on a final layout and its sign-off parasitics

GROUPS_MODES := func capture mbist shift
GROUPS_CORNERS := SS FF
GROUPS_WORK := build/groups$(PART_SUFFIX)

# The layout, the sign-off run whose parasitics it takes, and the constraints; a run on another layout sets these.
GROUPS_SLICE_DEF ?= $(SLICE_FINAL)/$(SLICE_NAME).def
GROUPS_SLICE_RUN ?= build/signoff/$(SLICE_NAME)
GROUPS_SLICE_SDC ?= $(SDC_DIR)
GROUPS_TOP_DEF ?= $(TOP_FINAL)/$(TOP_NAME).def
GROUPS_TOP_RUN ?= build/signoff/$(TOP_NAME)
GROUPS_TOP_SDC ?= $(TOP_SDC_DIR)

groups_libs = $(if $(filter SS,$(1)),$(2),$(3))

# Time level $(1) in every mode and corner: LEFs $(2), slow and fast libraries $(3) and $(4), DEF, run, SDC folder,
# group file, report name and modes
define groups_level
	@mkdir -p $(GROUPS_WORK)/$(1)/$(9)
	@status=0; \
	for mode in $(10); do for corner in $(GROUPS_CORNERS); do \
	  log=$(GROUPS_WORK)/$(1)/$(9)/$${mode}_$$corner.log; \
	  spef=$(6)/parasitics/$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "$(1): $$spef is missing"; status=1; continue; fi; \
	  if [ $$corner = SS ]; then libs='$(3)'; else libs='$(4)'; fi; \
	  GROUP_LEFS='$(2)' GROUP_LIBS="$$libs" GROUP_DEF=$(5) GROUP_SPEF=$$spef GROUP_SDC=$(7)/$$mode.sdc \
	    GROUP_FILE=$(8) GROUP_STAGE=$${mode}_$$corner $(PNR_RUN) flow/common/groups_corner.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "$(1): $$mode $$corner FAIL"; status=1; continue; }; \
	  grep -c ': group ' $$log > /dev/null || { echo "$(1): $$mode $$corner reported no group"; status=1; }; \
	  grep -E ': (group|hold |clock) ' $$log; \
	done; done; exit $$status
endef

# The modes in which the macros' clocks run at the core period
MACRO_INPUT_MODES := func capture mbist

slice_groups = $(call groups_level,$(SLICE_NAME),$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(LIB_FILES) $(ADDITIONAL_LIBS),\
  $(FAST_LIB_FILES) $(ADDITIONAL_LIBS),$(GROUPS_SLICE_DEF),$(GROUPS_SLICE_RUN),$(GROUPS_SLICE_SDC),$(1),$(2),$(3))
top_groups = $(call groups_level,$(TOP_NAME),$(TOP_LEFS),$(TOP_LIBS) $(TOP_ROB_LIB) $(HGE_SLICE_LIB),\
  $(call top_libs,FF) $(TOP_ROB_LIB) $(HGE_SLICE_FAST_LIB),$(GROUPS_TOP_DEF),$(GROUPS_TOP_RUN),$(GROUPS_TOP_SDC),$(1),$(2),$(3))

.PHONY: hge_slice-groups hge_top-groups hge_slice-macro-inputs hge_top-macro-inputs

hge_slice-groups:
	$(call slice_groups,flow/hge_slice/path_groups.tcl,groups,$(GROUPS_MODES))

hge_top-groups:
	$(call top_groups,flow/hge_top/path_groups.tcl,groups,$(GROUPS_MODES))

# Worst setup slack into each macro's inputs by class, which bounds the skew that its clock may take
hge_slice-macro-inputs:
	$(call slice_groups,flow/hge_slice/macro_inputs.tcl,macro_inputs,$(MACRO_INPUT_MODES))

hge_top-macro-inputs:
	$(call top_groups,flow/hge_top/macro_inputs.tcl,macro_inputs,$(MACRO_INPUT_MODES))

# Every report above in one file that names the commit, for a release
GROUPS_TARGETS := hge_slice-groups hge_top-groups hge_slice-macro-inputs hge_top-macro-inputs

.PHONY: groups-reports
groups-reports:
	@mkdir -p $(GROUPS_WORK)
	@{ echo "# Worst setup slack in ps of the path groups and macro inputs, commit $$(git rev-parse --short HEAD)"; \
	  for target in $(GROUPS_TARGETS); do \
	    echo "## $$target"; $(MAKE) --no-print-directory $$target || exit 1; \
	  done; } > $(GROUPS_WORK)/summary.txt.part || { tail -5 $(GROUPS_WORK)/summary.txt.part; exit 1; }
	@mv $(GROUPS_WORK)/summary.txt.part $(GROUPS_WORK)/summary.txt
	@grep -c ': group ' $(GROUPS_WORK)/summary.txt
