# Worst slack of each path group, one session a mode and corner, on a final layout and its sign-off parasitics

GROUPS_MODES := func capture mbist shift
GROUPS_CORNERS := SS FF
GROUPS_WORK := build/groups

# The layout, the sign-off run whose parasitics it takes, and the constraints; a run on another layout sets these.
GROUPS_SLICE_DEF ?= $(SLICE_FINAL)/hge_slice.def
GROUPS_SLICE_RUN ?= build/signoff/hge_slice
GROUPS_SLICE_SDC ?= constraints/hge_slice
GROUPS_TOP_DEF ?= $(TOP_FINAL)/hge_top.def
GROUPS_TOP_RUN ?= build/signoff/hge_top
GROUPS_TOP_SDC ?= constraints/hge_top

groups_libs = $(if $(filter SS,$(1)),$(2),$(3))

# Time level $(1) in every mode and corner: LEFs $(2), slow and fast libraries $(3) and $(4), DEF, run, SDC folder
define groups_level
	@mkdir -p $(GROUPS_WORK)/$(1)
	@status=0; \
	for mode in $(GROUPS_MODES); do for corner in $(GROUPS_CORNERS); do \
	  log=$(GROUPS_WORK)/$(1)/$${mode}_$$corner.log; \
	  spef=$(6)/parasitics/$$corner.spef; \
	  if [ ! -f $$spef ]; then echo "$(1): $$spef is missing"; status=1; continue; fi; \
	  if [ $$corner = SS ]; then libs='$(3)'; else libs='$(4)'; fi; \
	  GROUP_LEFS='$(2)' GROUP_LIBS="$$libs" GROUP_DEF=$(5) GROUP_SPEF=$$spef GROUP_SDC=$(7)/$$mode.sdc \
	    GROUP_FILE=$(8) GROUP_STAGE=$${mode}_$$corner $(PNR_RUN) flow/common/groups_corner.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "$(1): $$mode $$corner FAIL"; status=1; continue; }; \
	  grep -c ': group ' $$log > /dev/null || { echo "$(1): $$mode $$corner reported no group"; status=1; }; \
	  grep ': group ' $$log; \
	done; done; exit $$status
endef

.PHONY: hge_slice-groups hge_top-groups

hge_slice-groups:
	$(call groups_level,hge_slice,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),$(LIB_FILES) $(ADDITIONAL_LIBS),\
	  $(FAST_LIB_FILES) $(ADDITIONAL_LIBS),$(GROUPS_SLICE_DEF),$(GROUPS_SLICE_RUN),$(GROUPS_SLICE_SDC),flow/hge_slice/path_groups.tcl)

hge_top-groups:
	$(call groups_level,hge_top,$(TOP_LEFS),$(TOP_LIBS) $(TOP_ROB_LIB) $(HGE_SLICE_LIB),\
	  $(call top_libs,FF) $(TOP_ROB_LIB) $(HGE_SLICE_FAST_LIB),$(GROUPS_TOP_DEF),$(GROUPS_TOP_RUN),$(GROUPS_TOP_SDC),flow/hge_top/path_groups.tcl)
