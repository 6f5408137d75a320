# =============================================================================
# grade.mk : tool commands of the 1.1 GHz grade's stages
# =============================================================================
#
# The grade's layout scripts run in laypnr like the release stages, in the
# grade's own folder, on the patched synthesis of release 1.1.

# $(call run_grade_layout,SCRIPT,LOG,ENVIRONMENT)
define run_grade_layout
	@mkdir -p $(GRADE_FLOW)
	FLOW_DIR=$(GRADE_FLOW) SYNTH_DIR=$(ECO_SYNTH) THREADS=$(THREADS) $(3) \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); exit 1; }
endef
